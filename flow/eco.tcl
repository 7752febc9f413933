set stage eco
source flow/setup.tcl
source flow/flat_reference.tcl

open_after_tree route
set block [ord::get_db_block]

# The port budgets count from the mean clock arrival, which the extracted
# wires move by several ps, so the constraints are read again after each
# extraction, as sign-off reads them.
# Inputs named in flat_reference_ports are timed against the flat reference
# as well (FLAT REFERENCE below).
proc read_timing {} {
  extract_layout
  read_constraints
  free_scan_enable
  flat_reference_budgets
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
set stripped [flat_reference_hold_buffers]
if {[dict size $padding] || [llength $stripped] || [misses]} {
  eco_round {
    if {[llength $stripped]} {
      remove_named_buffers $stripped
      puts [format "ECO %s: %d hold buffers behind the flat-reference inputs taken out" $level [llength $stripped]]
    }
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
    # The flat reference moves with the padding.
    read_constraints
    free_scan_enable
    flat_reference_budgets
    repair_electrical
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
  } $stage_dir/drc.rpt
  misses
}
save_eco "the ECO"
