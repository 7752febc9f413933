set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set stage $::env(STAGE)
set platform $::env(PLATFORM_DIR)
set spef $::env(SPEF)
set partitions {}
if {$level eq "dedup_top"} {
  set partitions {chunker hash_lane}
}

# VIEWS
# The first Liberty sets the units of time and capacitance, so the cells come
# before the SRAMs, whose views are in nanoseconds and picofarads.
foreach flavor {RVT LVT SLVT} {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_SS_nldm_2*.lib*]] {
    read_liberty $library
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram7_64x28 fakeram_256x128 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach partition $partitions {
  read_lef $build/$partition/abstract/$partition.lef
  read_liberty $build/$partition/abstract/${partition}_slow.lib
}

# ESTIMATE
read_def $build/$level/$stage/$level.def
source $platform/setRC.tcl
file mkdir [file dirname $spef]
estimate_parasitics -placement -spef_file $spef
puts "PARASITICS $level: estimated from the $stage placement into $spef"
