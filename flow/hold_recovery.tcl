set stage eco
source flow/setup.tcl
source flow/flat_reference.tcl

open_after_tree eco
set block [ord::get_db_block]

# HOLD BUFFER RECOVERY
# The tree and routing stages repair hold on global routes, whose estimates
# put the top's clock about 60 ps late at the fast corner, so most of their
# buffers leave far more hold slack on the extracted layout than the margin
# asks. A buffer is taken out while every
# timing end that it reaches keeps hold_recovery_floor of slack after all
# the delays taken out before it, in every mode at both corners. Buffers fed
# from a port through other hold buffers stay, because the ports' budgets
# count from another level's clock in flat timing. The floor of 20 ps holds
# the 8 ps by which flat timing read hold worse inside a level, and room for
# the nets that are routed again.
set hold_recovery_floor 20.0
set modes {func scan mbist}
array set driver {}
array set cost {}
array set reach {}
array set budget {}
foreach mode $modes {
  set stream [open $stage_dir/hold_ends_$mode.tsv]
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] pin slow fast
    foreach corner {slow fast} slack [list $slow $fast] {
      if {$slack ne "-"} {
        set budget($pin,$mode,$corner) [expr {$slack - $hold_recovery_floor}]
      }
    }
  }
  close $stream
  set stream [open $stage_dir/hold_buffers_$mode.tsv]
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] name from slow fast reached
    set driver($name) $from
    foreach corner {slow fast} delay [list $slow $fast] {
      set cost($name,$mode,$corner) [expr {$delay eq "-" ? 0.0 : $delay}]
    }
    set reach($name,$mode) [split $reached ,]
  }
  close $stream
}

proc fed_from_port {name} {
  while {[info exists ::driver($::driver($name))]} {
    set name $::driver($name)
  }
  return [string match port:* $::driver($name)]
}

set order {}
foreach name [array names driver] {
  set largest 0.0
  foreach mode $modes {
    foreach corner {slow fast} {
      set largest [expr {max($largest, $cost($name,$mode,$corner))}]
    }
  }
  lappend order [list $name $largest]
}

set removed {}
set kept_at_ports 0
set flat_reference_buffers [flat_reference_hold_buffers]
foreach entry [lsort -real -index 1 $order] {
  set name [lindex $entry 0]
  if {[fed_from_port $name] || $name in $flat_reference_buffers} {
    incr kept_at_ports
    continue
  }
  set fits 1
  foreach mode $modes {
    if {$reach($name,$mode) eq "many"} {
      set fits 0
      break
    }
    foreach pin $reach($name,$mode) {
      foreach corner {slow fast} {
        if {[info exists budget($pin,$mode,$corner)] && $cost($name,$mode,$corner) > $budget($pin,$mode,$corner)} {
          set fits 0
        }
      }
    }
  }
  if {!$fits} {
    continue
  }
  foreach mode $modes {
    foreach pin $reach($name,$mode) {
      foreach corner {slow fast} {
        if {[info exists budget($pin,$mode,$corner)]} {
          set budget($pin,$mode,$corner) [expr {$budget($pin,$mode,$corner) - $cost($name,$mode,$corner)}]
        }
      }
    }
  }
  lappend removed $name
}
puts [format "RECOVERY %s: %d of %d hold buffers taken out, %d fed from ports kept" \
  $level [llength $removed] [array size driver] $kept_at_ports]

# REMOVAL AND ROUTING
if {[llength $removed]} {
  extract_layout
  eco_round {
    remove_named_buffers $removed
    repair_electrical
  } $stage_dir/drc_recovery.rpt
}

# HOLD ON THE NEW WIRES
# Nets without wires would time faster than routed ones, so hold is repaired
# only once the merged nets are routed and extracted.
extract_layout
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "RECOVERY %s: worst hold %.1f ps on the new wires" $level $hold]
if {$hold < $eco_hold_margin} {
  eco_round {
    repair_timing -hold -hold_margin $eco_hold_margin
  } $stage_dir/drc_recovery_hold.rpt
}
save_eco "hold buffer recovery"
