set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(REPORT_DIR)
set spef_files $::env(SPEF_FILES)
set levels {chunker hash_lane dedup_top}
set partitions {u_chunker chunker u_lane0 hash_lane u_lane1 hash_lane u_lane2 hash_lane u_lane3 hash_lane}

# INPUTS
foreach level $levels {
  foreach path [list $build/$level/$stage/$level.v [dict get $spef_files $level]] {
    if {![file exists $path]} {
      puts "FLAT ERROR $path is missing"
      exit 1
    }
  }
}

# LIBRARIES
# One corner a session. The cells come first because the first Liberty sets
# the units, and the kit's SIMPLE group has two FF views, of which the older
# matches the other groups.
set process [dict get {slow SS fast FF} $corner]
foreach flavor {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${process}_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeram7_64x28 fakeram_256x128 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# NETLISTS
foreach level $levels {
  read_verilog $build/$level/$stage/$level.v
}
# OpenROAD flattens the netlist unless told to keep the hierarchy, and
# read_spef -path needs the partition instances. sta keeps it anyway.
if {[info commands ord::get_db] ne ""} {
  link_design -hier dedup_top
} else {
  link_design dedup_top
}

# CONSTRAINTS
# Port budgets follow the mean clock arrival once the tree is built.
set built [expr {$stage in {cts route final}}]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc constraints/dedup_top/$mode.sdc
if {$mode eq "mbist"} {
  # Each partition's own mbist mode holds its March select at 1 as well.
  foreach {instance level} $partitions {
    set_case_analysis 0 [get_pins $instance/u_bist.bist_sel*/QN]
  }
}
if {$built} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
read_spef [dict get $spef_files dedup_top]
foreach {instance level} $partitions {
  read_spef -path $instance [dict get $spef_files $level]
}

# RESULTS
file mkdir $reports
set summary {}
foreach {side check} {max setup min hold} {
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded > $reports/$check.rpt
  lappend summary ${check}_wns [format %.1f [worst_slack -$side]] ${check}_tns [format %.1f [total_negative_slack -$side]]
}
puts "FLAT $mode $corner $stage $summary"
