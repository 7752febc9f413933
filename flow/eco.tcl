set stage eco
source flow/setup.tcl

open_after_tree route
set block [ord::get_db_block]

# The port budgets count from the mean clock arrival, which the extracted
# wires move by several ps, so the constraints are read again after each
# extraction, as sign-off reads them.
proc misses {} {
  extract_layout
  read_constraints
  free_scan_enable
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set electrical [electrical_violations]
  puts [format "ECO %s: WNS %.1f ps, worst hold %.1f ps, %d slew and load violations" \
    $::level $setup $hold $electrical]
  return [expr {$setup < $::eco_setup_margin || $hold < $::eco_hold_margin || $electrical > 0}]
}

# REPAIR ON THE ROUTED LAYOUT
# Fill comes out first to give the new cells room.
if {[misses]} {
  remove_fillers
  global_route -start_incremental
  repair_electrical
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
extract_layout
report_check_types -max_slew -max_capacitance -violators
puts [format "ECO %s: WNS %.1f ps, worst hold %.1f ps after the ECO, %d router violations" $level \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $violations]
