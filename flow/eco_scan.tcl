set stage eco
source flow/setup.tcl

# SCAN-MODE HOLD
# Repair works against the func constraints, which keep cfg_clk apart from
# clk. Scan mode runs the two in phase, so the paths between them get their
# hold repair here, on the scan constraints. Paths within one clock were
# repaired on the func constraints and are left out, so that no hold buffer
# lands on a path that only the test-mode muxes open.
if {![info exists scan_hold_clocks]} {
  puts "ECO $level: one clock, no scan-mode hold repair"
  exit
}
read_libraries {slow fast}
read_db $stage_dir/$level.odb
set ::clock_tree_built 1
read_constraints constraints scan
foreach clock $scan_hold_clocks {
  set_false_path -hold -from [get_clocks $clock] -to [get_clocks $clock]
}
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
extract_layout
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO %s: worst hold %.1f ps between clocks in scan mode" $level $hold]

if {$hold < $eco_hold_margin} {
  eco_round {
    repair_timing -hold -hold_margin $eco_hold_margin
  } $stage_dir/drc_scan.rpt
  save_eco "scan-mode hold repair"
}
