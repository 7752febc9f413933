set stage eco
source flow/setup.tcl

open_after_tree route
set block [ord::get_db_block]

proc misses {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  puts [format "ECO %s: WNS %.1f ps, worst hold %.1f ps, %d slew and %d load violations" \
    $::level $setup $hold $slews $loads]
  return [expr {$setup < 0.0 || $hold < 0.0 || $slews > 0 || $loads > 0}]
}

# REPAIR ON THE ROUTED LAYOUT
# Fill comes out first to give the new cells room.
if {[misses]} {
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
  misses
}
set violations [router_violations]

write_db $stage_dir/$level.odb
write_def $stage_dir/$level.def

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_check_types -max_slew -max_capacitance -violators
puts [format "ECO %s: WNS %.1f ps, worst hold %.1f ps after the ECO, %d router violations" $level \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $violations]
