set stage place
source flow/setup.tcl
set start [clock seconds]

read_libraries
read_db $build/$level/pdn/$level.odb
read_constraints
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

proc cell_count {} {
  set counts [dict create cells 0 slvt 0 cell_area 0.0 macro_area 0.0 block_area 0.0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[lsearch -exact $::block_masters [$master getName]] >= 0} {
      dict set counts block_area [expr {[dict get $counts block_area] + $area}]
    } elseif {[$master isBlock]} {
      dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
    } elseif {![string match TAPCELL* [$master getName]]} {
      dict incr counts cells
      dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
      if {[string match $::slvt_cells [$master getName]]} {
        dict incr counts slvt
      }
    }
  }
  dict set counts slvt_percent [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]
  return $counts
}

# GLOBAL PLACEMENT
# Timing-driven placement buffers nets as it goes. scan_en is kept from it, and
# gets its own tree once its loads have their places.
set_dont_use $slvt_cells
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $place_density
unset_dont_touch [get_nets scan_en]

# SCAN CHAINS
source flow/scan_stitch.tcl
source flow/fanout_tree.tcl

# FENCES
# The fences have held their cells together through global placement. The
# legalizer keeps every other cell out of a fence, which would leave the
# buffers of repair and of the tree far from the fenced cells, so they go now.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# PORT BUFFERS
# At the top every data port gets a buffer at its pin, since some inputs reach
# only a synchronizer or a reset pin, which repair leaves unbuffered. Clock
# ports are left to the tree, and test_mode, under case analysis, which the
# command skips, gets its own. The partitions' ports keep their budgets to the
# pin flops, and repair buffers them.
if {$block_masters ne {}} {
  buffer_ports -inputs -outputs -buffer_cell $port_buffer
  set test_mode_pin [[lindex [[$block findBTerm test_mode] getBPins] 0] getBBox]
  insert_buffer -net test_mode -buffer_cell $port_buffer -buffer_name test_mode_port -net_name test_mode_tree \
    -location [list [microns [$test_mode_pin xCenter]] [microns [$test_mode_pin yCenter]]]
}

# Synthesis leaves scan_en with one driver for every flop. Case analysis holds
# it in the func constraints, which would hide it from repair, so it is lifted
# while the tree is built. Repair also leaves ports under case analysis without
# a buffer, so the pin gets its own.
unset_case_analysis [get_ports scan_en]
set scan_enable_pin [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set scan_enable_buffer [insert_buffer -net scan_en -buffer_cell $scan_enable_port_buffer -buffer_name scan_en_port \
  -net_name scan_en_tree \
  -location [list [microns [$scan_enable_pin xCenter]] [microns [$scan_enable_pin yCenter]]]]
# The port buffer drives a balanced tree, which repair may not change.
set scan_enable_net [[[$block findInst [get_full_name $scan_enable_buffer]] findITerm Y] getNet]
build_fanout_tree [$scan_enable_net getName] {*}$scan_enable_tree scan_en_tree
estimate_parasitics -placement
repair_electrical
read_constraints

# REPAIR AND LEGALIZATION
detailed_placement
estimate_parasitics -placement
reset_dont_use
set_dont_use $barred_cells
repair_timing -setup

# SLVT is held to a quarter of the cells. Above that, SLVT is barred again and
# the spare slack is spent on moving cells back to RVT and LVT.
if {[dict get [cell_count] slvt_percent] > 25.0} {
  puts [format "PLACE %s: SLVT at %.1f%% after repair, recovering" $level \
    [dict get [cell_count] slvt_percent]]
  set_dont_use $slvt_cells
  repair_timing -recover_power 100
}
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair and stitching added cells after the grid was built.
global_connect
check_supplies

# CONSTRAINT CHECK
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set unconstrained [utl::teeStringEnd]
if {[regexp {([0-9]+) unconstrained endpoints?} $unconstrained -> count]} {
  utl::error FLW 50 "$count endpoints are not constrained"
}

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -fields {slew cap fanout}
report_worst_slack -max
report_tns
set counts [cell_count]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set worst_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total_negative [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
dict with counts {
  set free_area [expr {$core_area - $block_area}]
  puts [format "PLACE %s: %d cells, SLVT %.1f%%, cells and SRAMs %.1f%% of the core beside partitions" \
    $level $cells $slvt_percent [expr {100 * ($cell_area + $macro_area) / $free_area}]]
  puts [format "PLACE %s: WNS %.1f ps, TNS %.1f ps at the slow corner" $level $worst_slack $total_negative]
  set record [open $stage_dir/place.json w]
  puts $record [format {{"level": "%s", "cells": %d, "slvt_cells": %d, "cell_area": %.3f, "macro_area": %.3f, "block_area": %.3f, "core_area": %.3f, "wns_ps": %.1f, "tns_ps": %.1f, "seconds": %d}} \
    $level $cells $slvt $cell_area $macro_area $block_area $core_area $worst_slack $total_negative \
    [expr {[clock seconds] - $start}]]
  close $record
  if {$slvt_percent > 25.0} {
    utl::error FLW 51 [format "SLVT is %.1f%% of the cells, above 25%%" $slvt_percent]
  }
}

write_db $stage_dir/$level.odb
write_def $stage_dir/$level.def
write_verilog $stage_dir/$level.v
