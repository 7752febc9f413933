set stage eco
source flow/setup.tcl

open_after_tree route
set block [ord::get_db_block]

# The port budgets count from the mean clock arrival, which the extracted
# wires move by several ps, so the constraints are read again after each
# extraction, as sign-off reads them.
# Inputs named in input_hold_extra are repaired against an earlier minimum
# input delay than their budget.
proc read_timing {} {
  extract_layout
  read_constraints
  free_scan_enable
  if {[info exists ::input_hold_extra]} {
    dict for {ports extra} $::input_hold_extra {
      set_input_delay {*}[at_mean_arrival clk] -min [expr {-$extra}] -add_delay [get_ports $ports]
    }
  }
}

proc misses {} {
  read_timing
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set electrical [electrical_violations]
  puts [format "ECO %s: WNS %.1f ps, worst hold %.1f ps, %d slew and load violations" \
    $::level $setup $hold $electrical]
  return [expr {$setup < $::eco_setup_margin || $hold < $::eco_hold_margin || $electrical > 0}]
}

# PARTITION CLOCK PINS
# The tree builder left the partitions' registers 23 to 60 ps earlier than the
# top's at the slow corner. Flat timing counts the port budgets from the mean
# over all registers, most of them in the lanes, so the top's inputs missed
# hold there at the fast corner. Each partition's clock pin gets the number of
# delay cells nearest to what its pin latency plus the partition's own mean
# latency lacks of the top's mean at the slow corner.
proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
  if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    utl::error FLW 80 "no clock arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}
proc partition_latency {master} {
  set input [open $::build/$master/abstract/${master}_slow.latency]
  set latency [string trim [read $input]]
  close $input
  return $latency
}
set padding {}
if {[info exists padded_partitions]} {
  read_timing
  set top_mean [mean_clock_arrival clk slow]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $padded_partitions} {
      continue
    }
    set pin [$inst getName]/clk
    set late [expr {$top_mean - [partition_latency $master] - [pin_arrival $pin slow]}]
    set cells [expr {max(0, int(round($late / $partition_pad_step)))}]
    puts [format "ECO %s: %s clocked %.1f ps early, %d delay cells" $level [$inst getName] $late $cells]
    if {$cells > 0} {
      dict set padding $pin $cells
    }
  }
}
if {[dict size $padding] || [misses]} {
  eco_round {
    set step 0
    dict for {pin cells} $padding {
      for {set cell 0} {$cell < $cells} {incr cell} {
        set buffer [insert_buffer -load_pins [get_pins $pin] -buffer_cell $insertion_buffer \
          -buffer_name partition_clock_delay_$step -net_name partition_clock_delay_net_$step]
        incr step
      }
    }
    if {$step} {
      detailed_placement
    }
    repair_electrical
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
  } $stage_dir/drc.rpt
  misses
}
save_eco "the ECO"
