set level $::env(LEVEL)
set build [file normalize $::env(BUILD_DIR)]
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_THREADS)

set stage_dir $build/$level/$stage
file mkdir $stage_dir

source flow/levels/$level.tcl

# Hooks of the layout tool, from the make include. Where wire_estimates is
# defined, it has the estimates follow extraction in the levels that set
# estimates_follow_extraction. Both set_wire_rc and the platform's setRC.tcl
# take that back, so it is called again after them.
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

proc follow_extraction {} {
  if {[info exists ::estimates_follow_extraction] && $::estimates_follow_extraction &&
      [llength [info procs wire_estimates]]} {
    wire_estimates
  }
}

# CROSSTALK CURES
# The layout tool's repair also buffers nets against crosstalk on its own,
# which no limit asks for. Levels that set crosstalk_cures to 0 turn that off
# through the hook, and the database keeps the setting for later stages.
proc crosstalk_cures {} {
  if {![info exists ::crosstalk_cures] || $::crosstalk_cures} {
    return
  }
  if {![llength [info procs crosstalk_cures_off]]} {
    utl::error FLW 44 "$::level sets crosstalk_cures to 0, and the layout hooks cannot turn them off"
  }
  crosstalk_cures_off
}

# LIBRARIES
set cell_groups {AO INVBUF OA SEQ SIMPLE}
set threshold_flavors {RVT LVT SLVT}

# A session reads one corner unless it names several, as the clock tree and
# routing stages do to repair setup at the slow corner and hold at the fast one.
array set corner_tags {slow SS typical TT fast FF}

proc read_libraries {{corners slow}} {
  global platform cell_groups threshold_flavors macro_masters block_masters build corner_tags
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    set tag $corner_tags($corner)
    foreach flavor $threshold_flavors {
      foreach group $cell_groups {
        read_liberty {*}$option [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${tag}_nldm_*.lib*]
      }
    }
    foreach macro $macro_masters {
      read_liberty {*}$option $platform/lib/NLDM/$macro.lib
    }
    foreach block $block_masters {
      read_liberty {*}$option $build/$block/abstract/${block}_$corner.lib
    }
  }
  set_dont_use $::barred_cells
}

proc read_physical {} {
  global platform threshold_flavors macro_masters block_masters build
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor $threshold_flavors {
    set tag [string range $flavor 0 end-2]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  foreach block $block_masters {
    read_lef $build/$block/abstract/$block.lef
  }
}

# CONSTRAINTS
# The flow times the func mode only. A constraint that matches nothing ends the
# stage, because it would leave paths untimed without a word at sign-off.
# Once the tree is built, the port budgets are read again against the mean
# clock arrival. The earlier delays are removed first, because the SDC adds its
# delays and the old ones, counted from the ideal edge, would stay beside them.
proc read_constraints {{root constraints} {mode func}} {
  global level
  set sdc $root/$level/$mode.sdc
  if {[info exists ::clock_tree_built] && [llength [all_clocks]] > 0} {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      unset_input_delay -clock $name [all_inputs]
      unset_output_delay -clock $name [all_outputs]
    }
  }
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp {STA-\d+\] [^\n]*(not found|does nothing)} $messages]} {
    utl::error FLW 1 "$sdc names objects that are not in the design"
  }
  source $::platform/setRC.tcl
  follow_extraction
}

# EXTRACTION
# The technology LEF gives the cut layers no resistance, so extraction would
# take every via as free, which made long port paths look about 10 ps faster
# than sign-off saw them. The cut layers get the platform's via values first.
proc extract_layout {} {
  set stream [open $::platform/setRC.tcl]
  set text [read $stream]
  close $stream
  set tech [ord::get_db_tech]
  foreach {line layer kilohms} [regexp -all -inline {set_layer_rc -via (\w+) -resistance (\S+)} $text] {
    [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
}

# SUPPLY CHECK
# Every cell and macro must have both supplies on a net, and each net must
# reach all of them through the grid.
proc check_supplies {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "SUPPLY [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    utl::error FLW 30 "$unconnected supply pins are not connected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# CLOCK PATHS
# The clock port above a net and the instances between them, from the net's
# driver up: buffers, inverters and clock gates. The port is empty where the
# net has no clock port above it.
proc clock_path {net} {
  set insts {}
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $insts]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list "" $insts]
    }
    lappend insts $driver
    set next ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return [list "" $insts]
    }
    set net $next
  }
  utl::error FLW 42 "[$net getName] is more than 64 stages below its clock"
}

# SCAN CHAIN LISTS
# One line a chain position: chain, position from the scan input, clock and
# flop, under a line saying which scripts made the list.
proc write_chain_list {path origin chains} {
  set listing [open $path w]
  puts $listing "# Generated by $origin."
  puts $listing "chain\tposition\tclock\tinstance"
  foreach chain [lsort -integer -index 0 $chains] {
    lassign $chain index clock members
    set position 0
    foreach inst $members {
      puts $listing "$index\t$position\t$clock\t[string map {\\ {}} [$inst getName]]"
      incr position
    }
  }
  close $listing
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

# CELL CHOICE
# Repair may use SLVT, but placement and buffering start from RVT and LVT.
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* SDF*}
set slvt_cells {*_ASAP7_75t_SL}

# ROUTER CHECK
proc router_violations {} {
  utl::teeStringBegin
  detailed_route -check_only
  set messages [utl::teeStringEnd]
  if {![regexp {Number of violations = ([0-9]+)} $messages -> count]} {
    utl::error FLW 61 "the router's check gave no count"
  }
  return $count
}

# SCAN ENABLE
# Repair runs on the func constraints with scan_en free, so that shift paths
# get hold repair. The pin keeps the scan mode's early arrival for its own hold
# checks, at the mean clock arrival as there.
proc free_scan_enable {} {
  set scan_enable [get_ports scan_en]
  unset_case_analysis $scan_enable
  foreach clock [all_clocks] {
    if {[get_name $clock] eq "clk"} {
      set_input_delay -min 0 {*}[at_mean_arrival clk] $scan_enable
    }
  }
}

# ELECTRICAL REPAIR
# A net under case analysis gets no slew in timing, so the test_mode tree
# would keep the slow edges that sign-off measures. It is repaired with the
# pin free and held at 0 again for timing.
proc repair_electrical {} {
  set test_mode [get_ports test_mode]
  unset_case_analysis $test_mode
  repair_design
  set_case_analysis 0 $test_mode
}

proc electrical_violations {} {
  set test_mode [get_ports test_mode]
  unset_case_analysis $test_mode
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 $test_mode
  return $count
}

# STAGES AFTER THE TREE
# Both corners, port budgets against the built tree, scan_en free for repair.
proc open_after_tree {previous} {
  global build level signal_layers clock_layers
  read_libraries {slow fast}
  read_db $build/$level/$previous/$level.odb
  set ::clock_tree_built 1
  read_constraints
  free_scan_enable
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# ECO ROUNDS
# Edits on a routed layout run inside an incremental global route, with the
# fillers out, and the nets that they touch are routed again.
proc eco_round {edits drc_report} {
  remove_fillers
  global_route -start_incremental
  uplevel 1 $edits
  detailed_placement
  global_route -end_incremental
  filler_placement $::fill_cells
  global_connect
  detailed_route -output_drc $drc_report -verbose 1
}

# Inside an ECO round: buffers taken out by name, and every net that loses one
# routed again from its global route. An empty list takes out nothing.
proc remove_named_buffers {names} {
  if {![llength $names]} {
    return
  }
  set block [ord::get_db_block]
  set touched {}
  foreach name $names {
    set inst [$block findInst $name]
    lappend touched [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
  }
  remove_buffers {*}[lmap name $names {get_cells $name}]
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# The database is written before extraction, which drops the router's patches.
proc save_eco {step} {
  global stage_dir level
  set violations [router_violations]
  write_db $stage_dir/$level.odb
  write_def $stage_dir/$level.def
  extract_layout
  report_check_types -max_slew -max_capacitance -violators
  puts [format "ECO %s: WNS %.1f ps, worst hold %.1f ps after %s, %d router violations" $level \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $step $violations]
}
