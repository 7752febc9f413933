# FANOUT TREES
# A net with thousands of loads and no timing of its own, such as scan_en in
# the func constraints, is left by repair to a chain of buffers along its
# route: 14 stages in a lane and 33 at the top, about 1.5 ns each, which the
# scan mode's half period cannot hold. Such a net gets a balanced tree here
# instead. Its loads are split in halves across their longer extent until each
# group fits one buffer, the buffer goes to the group's centre, and the
# buffers' inputs are grouped again the same way up to the driver. Every load
# then sits the same few stages from the root.

proc fanout_tree_split {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [fanout_tree_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [fanout_tree_split [lrange $sorted $half end] $limit]]
}

# Builds the tree below the driver of net_name. Leaf buffers (leaf_cell) take
# up to leaf_fanout loads; each stage above takes up to branch_fanout buffers,
# with the next cell of branch_cells (the last one repeating), since the
# stages nearer the root span more of the die. The driver keeps at most
# branch_fanout. The tree's nets are then marked do-not-touch: repair would
# otherwise fold the tree back into chains when it buffers the long nets near
# the root. Returns the buffer count.
proc build_fanout_tree {net_name leaf_fanout leaf_cell branch_fanout branch_cells prefix} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 70 "fanout tree: no net $net_name"
  }
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend items [list $iterm [$box xCenter] [$box yCenter]]
    }
  }
  set loads [llength $items]
  set limit $leaf_fanout
  set cell $leaf_cell
  set count 0
  set stages 0
  set nets [list $net]
  while {[llength $items] > $branch_fanout || ($stages == 0 && [llength $items] > $leaf_fanout)} {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      utl::error FLW 71 "fanout tree: no cell $cell"
    }
    set next {}
    foreach group [fanout_tree_split $items $limit] {
      set x 0
      set y 0
      foreach item $group {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set buffer [odb::dbInst_create $block $master ${prefix}_$count]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${prefix}_net_$count]
      lappend nets $output
      foreach item $group {
        set load [lindex $item 0]
        $load disconnect
        $load connect $output
      }
      foreach term [$buffer getITerms] {
        switch [[$term getMTerm] getIoType] {
          INPUT {set input $term}
          OUTPUT {$term connect $output}
        }
      }
      $input connect $net
      lappend next [list $input $x $y]
      incr count
    }
    set items $next
    set limit $branch_fanout
    set cell [lindex $branch_cells [expr {min($stages, [llength $branch_cells] - 1)}]]
    incr stages
  }
  foreach tree_net $nets {
    $tree_net setDoNotTouch 1
  }
  puts [format "FANOUT %s: %d loads, %d buffers in %d stages below the driver" $net_name $loads $count $stages]
  return $count
}
