set stage cts
source flow/setup.tcl

read_libraries {slow fast}
read_db $build/$level/place/$level.odb
crosstalk_cures
read_constraints
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The platform prices clock wires at 51 ohm/um, and the tree runs on M5 with
# about 19, so the tree would otherwise be built for wires three times slower.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well
# before the registers. Their clock pins are taken off the clock before the
# tree is built and hung on the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin [$pin getNet]
    $pin disconnect
  }
}

# TREE
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew -buf_list $clock_buffers \
  -sink_clustering_max_diameter $clock_cluster_span

proc drives_registers {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The net above a chain of tree buffers: the clock port's net, or a clock
# gate's output.
proc tree_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]] && [drives_registers $inst]} {
    lappend leaves $inst [tree_root [[$inst findITerm A] getNet]]
  }
}

# Each SRAM gets a buffer of its own beside its pin, fed from the input of the
# nearest leaf buffer on its own clock. Its 25 fF pin would slow that leaf's
# registers.
set db [ord::get_db]
set sram_driver [$db findMaster $sram_clock_buffer]
foreach {pin net} $sram_clock_pins {
  set inst [$pin getInst]
  set pin_box [$pin getBBox]
  set pin_x [$pin_box xCenter]
  set pin_y [$pin_box yCenter]
  set nearest ""
  set best_distance 1e30
  foreach {leaf root} $leaves {
    if {$root ne $net} {
      continue
    }
    set box [$leaf getBBox]
    set distance [expr {abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $leaf
    }
  }
  set name [string map {. _} [$inst getName]]
  set driver [odb::dbInst_create $block $sram_driver ${name}_clock_driver]
  set sram_net [odb::dbNet_create $block ${name}_clock]
  $sram_net setSigType CLOCK
  [$driver findITerm A] connect [[$nearest findITerm A] getNet]
  [$driver findITerm Y] connect $sram_net
  $pin connect $sram_net
  $driver setLocation [expr {$pin_x - [$sram_driver getWidth]}] $pin_y
  $driver setPlacementStatus PLACED
  puts [format "CTS %s: %s clocked beside %s, %.1f um away" $level [$inst getName] [$nearest getName] \
    [microns $best_distance]]
}
detailed_placement

# INSERTION DELAY
# Partitions pad the root up to the fixed target, so that the top can balance
# its own registers against one known latency. Each step puts one buffer right
# behind the clock port.
set ::clock_tree_built 1
set clock_port_net [[$block findBTerm clk] getNet]
estimate_parasitics -placement
set latency [mean_clock_arrival clk slow]
if {[info exists insertion_target]} {
  set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set step 0
  while {$latency < $insertion_target - $insertion_tolerance && $step < 12} {
    insert_buffer -net [$clock_port_net getName] -buffer_cell $insertion_buffer \
      -buffer_name clock_delay_$step -net_name clock_delay_net_$step \
      -location [list [microns [$port_box xCenter]] [microns [$port_box yMax]]]
    incr step
    detailed_placement
    estimate_parasitics -placement
    set latency [mean_clock_arrival clk slow]
  }
  puts [format "CTS %s: %d delay buffers at the root, mean latency %.1f ps for a target of %.1f ps" \
    $level $step $latency $insertion_target]
}

# The top pads cfg_clk to the core clock's latency, because the scan mode
# runs the two clocks in phase and times the register port's crossings.
if {[info exists padded_clocks]} {
  foreach {clock reference} $padded_clocks {
    set target [mean_clock_arrival $reference slow]
    set port_net [[$block findBTerm $clock] getNet]
    set port_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set latency [mean_clock_arrival $clock slow]
    set step 0
    while {$latency < $target - $insertion_tolerance && $step < 40} {
      insert_buffer -net [$port_net getName] -buffer_cell $insertion_buffer \
        -buffer_name ${clock}_delay_$step -net_name ${clock}_delay_net_$step \
        -location [list [microns [$port_box xCenter]] [microns [$port_box yMax]]]
      incr step
      detailed_placement
      estimate_parasitics -placement
      set latency [mean_clock_arrival $clock slow]
    }
    puts [format "CTS %s: %d delay buffers at the %s root, mean latency %.1f ps against %.1f ps of %s" \
      $level $step $clock $latency $target $reference]
  }
}

# CROSSING DELAY
# Repair works against the func constraints, which leave the register port's
# crossings without a hold check, but scan mode runs cfg_clk in phase with
# clk. Delay cells in front of each synchronizer's first flop give those
# paths their hold margin there, and the func bound of one period is far off.
if {[info exists crossing_delay_pins]} {
  set step 0
  foreach pin [get_pins $crossing_delay_pins] {
    for {set cell 0} {$cell < $crossing_delay_cells} {incr cell} {
      set buffer [insert_buffer -load_pins $pin -buffer_cell $crossing_delay_cell \
        -buffer_name crossing_delay_$step -net_name crossing_delay_net_$step]
      set_dont_touch $buffer
      incr step
    }
  }
  detailed_placement
  puts [format "CTS %s: %d delay cells in front of %d synchronizer inputs" $level $step \
    [llength [get_pins $crossing_delay_pins]]]
}
report_clock_latency
report_clock_skew
source flow/scan_order.tcl

# REPAIR AGAINST THE TREE
# Shift paths get hold repair too, so scan_en is left free as in the scan mode.
read_constraints
free_scan_enable
set_wire_rc -clock -layer M5
follow_extraction
if {[info exists repair_on_global_routes] && $repair_on_global_routes} {
  set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
  global_route
  estimate_parasitics -global_routing
  puts [format "CTS %s: WNS %.1f ps, worst hold %.1f ps, mean clock arrival %.1f ps on global routes" $level \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [mean_clock_arrival clk slow]]
  global_route -start_incremental
} else {
  estimate_parasitics -placement
}
repair_electrical
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
if {[info exists repair_on_global_routes] && $repair_on_global_routes} {
  global_route -end_incremental
}
check_placement -verbose
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
foreach corner {slow fast} {
  puts [format "CTS %s: mean clock arrival %.1f ps at the %s corner" $level [mean_clock_arrival clk $corner] $corner]
}
puts [format "CTS %s: WNS %.1f ps, worst hold %.1f ps, %d cells" $level \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [llength [$block getInsts]]]

write_db $stage_dir/$level.odb
write_def $stage_dir/$level.def
