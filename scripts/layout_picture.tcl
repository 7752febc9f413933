set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram7_64x28 fakeram_256x128 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "dedup_top"} {
  foreach partition {chunker hash_lane} {
    read_lef $build/$partition/abstract/$partition.lef
  }
}
read_def $build/$level/final/$level.def

# Standard cells are drawn only where a pixel is smaller than about a cell, so
# the image is taken at 0.1 um a pixel and scaled down afterwards. Supply
# wires would cover the cells and stay hidden.
set die_width [lindex [ord::get_die_area] 2]
save_image -width [expr {min(6000, int(10 * $die_width))}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  $build/$level/picture/${level}_full.png
