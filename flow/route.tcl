set stage route
source flow/setup.tcl
set start [clock seconds]

open_after_tree cts
set block [ord::get_db_block]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

# GLOBAL ROUTE
# The router stops the stage if overflow is left, and the congestion report
# then shows where.
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_electrical
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 30 -format end
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ROUTE %s: WNS %.1f ps, worst hold %.1f ps on global routes" $level $worst_setup $worst_hold]
if {$worst_setup < $route_slack_floor} {
  utl::error FLW 60 [format "setup misses by %.1f ps on global routes, too far for detailed routing" $worst_setup]
}

# FILL
# The rows are filled before detailed routing, so that the router sees the
# decap cells' metal.
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter 64 -verbose 1
set violations [router_violations]

# The database is written before extraction, which drops the router's patches.
write_db $stage_dir/$level.odb
write_def $stage_dir/$level.def

# REPORTS
extract_layout
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -violators
puts [format "ROUTE %s: WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps, %d router violations, %d s" $level \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] $violations [expr {[clock seconds] - $start}]]
