# SCAN ORDER ALONG THE CLOCK TREE
# The chains were stitched by location before the tree existed. A shift hop
# between two flops on different branches of the tree has the whole branch
# below their common buffer outside the common clock path, so the early and
# late derates each count on it, and such hops took nearly all of the hold
# buffers on the chains (on the lane, 2,141 of 2,204 sat on hops whose flops
# met five to seven stages up the tree, under different clock gates, and hops
# between flops of one leaf took none). Each chain keeps its flops, its first
# and its last flop, and takes the others in the order of the tree: by the
# buffers and gates above them from the root down, and by the stitched order
# within a leaf.

# The instances above a flop's clock pin, from the clock port down.
proc clock_ancestry {inst} {
  set path [lindex [clock_path [[$inst findITerm CLK] getNet]] 1]
  return [lreverse [lmap driver $path {$driver getName}]]
}

# A buffer or inverter that drove only a scan input is removed once that input
# has moved, with any others in front of it that fed nothing else.
proc remove_if_unread {inst} {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    return
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
    return
  }
  set input_net [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  if {$input_net ne "NULL" && [llength [$input_net getBTerms]] == 0} {
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_if_unread [$iterm getInst]
      }
    }
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set flops_by_name [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops_by_name [string map {\\ {}} [$inst getName]] $inst
  }
}

set listing [open $build/$level/place/$level.chains]
set listed [dict create]
foreach line [split [read $listing] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "chain\t*" $line]} {
    continue
  }
  lassign [split $line "\t"] index position clock name
  if {![dict exists $flops_by_name $name]} {
    utl::error FLW 43 "chain $index lists $name, which is not a scan flop of $level"
  }
  dict lappend listed $index [list $position $clock [dict get $flops_by_name $name]]
}
close $listing

set moved 0
set ordered_chains {}
dict for {index entries} $listed {
  set entries [lsort -integer -index 0 $entries]
  set clock [lindex $entries 0 1]
  set members [lmap entry $entries {lindex $entry 2}]
  set first [lindex $members 0]
  set last [lindex $members end]
  set keyed {}
  foreach inst [lrange $members 1 end-1] {
    lappend keyed [list [join [clock_ancestry $inst] " "] $inst]
  }
  # Tcl's sort is a merge sort, so the flops of one leaf keep their stitched
  # order.
  set order [concat [list $first] [lmap item [lsort -index 0 $keyed] {lindex $item 1}] [list $last]]

  # The first flop keeps the net from the scan input; each other flop's scan
  # input moves to the output of the flop before it in the new order.
  foreach inst [lrange $order 1 end] previous [lrange $order 0 end-1] {
    set si [$inst findITerm SI]
    set target [[$previous findITerm QN] getNet]
    if {$target eq "NULL"} {
      set target [odb::dbNet_create $block "[$previous getName]_scan"]
      [$previous findITerm QN] connect $target
    }
    set old [$si getNet]
    if {$old eq $target} {
      continue
    }
    $si disconnect
    $si connect $target
    incr moved
    if {$old ne "NULL"} {
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      } else {
        set driver [net_driver $old]
        if {$driver ne ""} {
          remove_if_unread $driver
        }
      }
    }
  }
  lappend ordered_chains [list $index $clock $order]
}

write_chain_list $stage_dir/$level.chains "flow/scan_stitch.tcl after the first global placement\
  of $level and ordered along the clock tree by flow/scan_order.tcl" $ordered_chains
puts [format "SCAN %s: %d chains ordered along the clock tree, %d scan inputs moved" $level \
  [llength $ordered_chains] $moved]
