# SCAN FLOPS BY CLOCK
# A flop belongs to the clock port that its clock pin traces back to, through
# buffers, inverters and clock gates.
proc clock_port {net} {
  return [lindex [clock_path $net] 0]
}

set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_chains $clock]} {
      utl::error FLW 40 "[$inst getName] is clocked from '$clock', which has no chains"
    }
    dict lappend flops_by_clock $clock $inst
  }
}

proc split_evenly {items count} {
  set parts {}
  set total [llength $items]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    lappend parts [lrange $items $first $last]
  }
  return $parts
}

proc is_first_stage {inst} {
  foreach pattern $::sync_first_stages {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# CHAINS BY LOCATION
# Each chain takes one strip of flops running away from the scan pins' edge,
# with equal counts in every strip. It winds through its strip in bands about
# 2 um deep, from the far end back to the edge, so that it ends next to its
# scan output: that last hop is timed in the func mode too.
set band_depth 2.0
set die [$block getDieArea]
set chains {}
dict for {clock flops} $flops_by_clock {
  lassign [dict get $scan_chains $clock] first_port last_port
  set count [expr {$last_port - $first_port + 1}]

  set ports {}
  for {set index $first_port} {$index <= $last_port} {incr index} {
    set pin [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
    lappend ports [list $index [microns [$pin xCenter]] [microns [$pin yCenter]]]
  }
  set x_values [lmap port $ports {lindex $port 1}]
  set y_values [lmap port $ports {lindex $port 2}]
  set x_spread [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values]}]
  set y_spread [expr {[tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]}]
  if {$x_spread >= $y_spread} {
    set along 1
    set edge [expr {[lindex $y_values 0] > [microns [$die yCenter]] ? [microns [$die yMax]] : [microns [$die yMin]]}]
  } else {
    set along 2
    set edge [expr {[lindex $x_values 0] > [microns [$die xCenter]] ? [microns [$die xMax]] : [microns [$die xMin]]}]
  }
  set ports [lsort -real -index $along $ports]

  set points {}
  foreach inst $flops {
    set box [$inst getBBox]
    set centre [list [microns [$box xCenter]] [microns [$box yCenter]]]
    set position [lindex $centre [expr {$along - 1}]]
    set depth [expr {abs([lindex $centre [expr {2 - $along}]] - $edge)}]
    lappend points [list $inst $position $depth]
  }
  set strips {}
  foreach strip [split_evenly [lsort -real -index 1 $points] $count] {
    set order {}
    foreach point $strip {
      lassign $point inst position depth
      set band [expr {int($depth / $band_depth)}]
      lappend order [list $inst [expr {$band % 2 ? -$position : $position}] $band]
    }
    set order [lsort -integer -decreasing -index 2 [lsort -real -index 1 $order]]
    lappend strips [lmap item $order {lindex $item 0}]
  }

  foreach port $ports members $strips {
    if {[llength $members] > $scan_chain_limit} {
      utl::error FLW 41 "chain [lindex $port 0] of $clock would hold [llength $members] flops"
    }
    # A chain never ends on a synchronizer's first stage, whose output would
    # then reach a port straight from a crossing.
    if {[is_first_stage [lindex $members end]]} {
      set position [expr {[llength $members] - 2}]
      while {$position > 0 && [is_first_stage [lindex $members $position]]} {
        incr position -1
      }
      set members [concat [lreplace $members $position $position] [list [lindex $members $position]]]
    }
    lappend chains [list [lindex $port 0] $clock $members]
  }
}

proc remove_unread {inst} {
  if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
    return
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return
    }
    lappend nets $net
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    if {[llength $iterms] == 1} {
      remove_unread [[lindex $iterms 0] getInst]
    } elseif {[llength $iterms] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# STITCHING
# Chains run from SI to QN. SDFH has QN only, so the data inverts at each
# stage. A buffer drives each scan output.
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
foreach chain $chains {
  lassign $chain index clock members
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }

  # The tie cell and buffers that held the output low are removed once nothing
  # else reads them. Where synthesis shared that net with logic inputs, the
  # port moves to a net of its own instead.
  set port [$block findBTerm "scan_out\[$index\]"]
  set port_net [$port getNet]
  set loads [llength [lsearch -all -inline [lmap iterm [$port_net getITerms] {$iterm isInputSignal}] 1]]
  if {$loads > 0} {
    set port_net [odb::dbNet_create $block "scan_out_${index}_port"]
    $port connect $port_net
  } else {
    foreach iterm [$port_net getITerms] {
      set tie_driver [$iterm getInst]
      $iterm disconnect
      remove_unread $tie_driver
    }
  }
  set driver [odb::dbInst_create $block $buffer_master "scan_out_driver_$index"]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $port_net
  set pin [[lindex [$port getBPins] 0] getBBox]
  $driver setLocation [$pin xMin] [$pin yMin]
  $driver setPlacementStatus PLACED
}

# CHAIN LIST
write_chain_list $stage_dir/$level.chains \
  "flow/scan_stitch.tcl after the first global placement of $level" $chains
set lengths [lmap chain $chains {llength [lindex $chain 2]}]
puts "SCAN $level: [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to\
  [tcl::mathfunc::max {*}$lengths] flops ($level.chains)"
