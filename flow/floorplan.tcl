set stage floorplan
source flow/setup.tcl

read_physical
read_libraries
read_verilog $build/$level/synth/$level.v
link_design $level
read_constraints

set block [ord::get_db_block]
array set spans {}
set site_width 0.054
set row_height 0.270

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# The chunker's south and north edges keep clear of the top's M6 straps. The
# grid over a partition runs out to the far side of each M8 strap that its
# edge lies under, up to 2 um past the edge. Where a core M6 strap began in
# that margin, both grids put M6 to M7 vias on the same crossing, too close
# together: four cut spacing faults on V6 that routing could not mend. The
# chunker moves by whole rows, the least way up or down, until no core M6
# strap starts between its edge and 0.3 um past the partition grid's end.
proc strap_spans {layer low high} {
  global power_straps
  lassign [lsearch -inline -index 0 $power_straps $layer] layer width spacing pitch offset
  set spans {}
  for {set k [expr {int(floor(($low - $offset) / $pitch)) - 1}]} {$offset + $k * $pitch < $high + $pitch} {incr k} {
    foreach centre [list [expr {$offset + $k * $pitch}] [expr {$offset + $width + $spacing + $k * $pitch}]] {
      lappend spans [list [expr {$centre - $width / 2}] [expr {$centre + $width / 2}]]
    }
  }
  return $spans
}

proc chunker_edges_clear {bottom top} {
  set m8 [strap_spans M8 [expr {$bottom - 10}] [expr {$top + 10}]]
  set m6 [strap_spans M6 [expr {$bottom - 10}] [expr {$top + 10}]]
  set reach_bottom $bottom
  set reach_top $top
  foreach span $m8 {
    lassign $span low high
    if {$bottom > $low && $bottom < $high} {
      set reach_bottom $low
    }
    if {$top > $low && $top < $high} {
      set reach_top $high
    }
  }
  foreach span $m6 {
    lassign $span low high
    if {$low > $top && $low < $reach_top + 0.3} {
      return 0
    }
    if {$high < $bottom && $high > $reach_bottom - 0.3} {
      return 0
    }
  }
  return 1
}

proc chunker_row {y height} {
  global row_height
  for {set step 0} {$step < 40} {incr step} {
    set shift [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $row_height}]
    set candidate [expr {$y + $shift}]
    if {[chunker_edges_clear $candidate [expr {$candidate + $height}]]} {
      return $candidate
    }
  }
  utl::error FLW 51 "no row within 20 of $y keeps the chunker's edges clear of the M6 straps"
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# NETLIST AREA
set cell_area 0.0
set macro_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $block_masters [$master getName]] >= 0} {
    set block_area [expr {$block_area + [master_area $master]}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set own_area [expr {($cell_area + $macro_area) / $utilization}]
puts [format "FLOORPLAN %s: cells %.1f um2, SRAMs %.1f um2, at %.0f%% %.1f um2" \
  $level $cell_area $macro_area [expr {100 * $utilization}] $own_area]

# OUTLINE
if {$block_masters eq {}} {
  if {[info exists die_height]} {
    set core_height [snap [expr {$die_height - 2 * $core_margin}] $row_height]
  } else {
    set core_height [snap [expr {sqrt($own_area / $aspect)}] $row_height]
  }
  set core_width [snap [expr {$own_area / $core_height}] $site_width]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  set core [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  set macro_region $core
  puts [format "FLOORPLAN %s: core %.3f x %.3f um, die %.3f x %.3f um" \
    $level $core_width $core_height $die_width $die_height]
} else {
  # TOP OUTLINE
  # The lanes sit at the corners with their bus edges towards the spine, which
  # holds u_chunker, the context SRAMs and the top's own logic. The spine is as
  # wide as that area needs once the channels and the east strip are counted.
  set db [ord::get_db]
  set lane [$db findMaster hash_lane]
  set lane_width [microns [$lane getWidth]]
  set lane_height [microns [$lane getHeight]]
  set chunker [$db findMaster chunker]
  set chunker_width [microns [$chunker getWidth]]
  set chunker_height [microns [$chunker getHeight]]

  set die_height [expr {floor((2 * $lane_height + $channel) / $row_height) * $row_height}]
  set north_y [expr {$die_height - $lane_height}]
  set side_area [expr {2 * $lane_width * $channel + (2 * $channel + $strip_width) * $die_height}]
  set spine_for_area [expr {($own_area + $chunker_width * $chunker_height - $side_area) / $die_height}]
  set spine_for_macros [expr {$spine_macro_width + 2 * ($macro_halo + $hold_room)}]
  set spine_width [snap [expr {max($spine_for_area, $spine_for_macros, $chunker_width + 2 * $macro_halo,
    $spine_for_routing)}] $site_width]
  set die_width [expr {2 * ($lane_width + $channel) + $spine_width + $strip_width}]
  puts [format "FLOORPLAN %s: spine %.1f um for area, %.1f um for the SRAM pairs, %.3f um taken" \
    $level $spine_for_area $spine_for_macros $spine_width]
  puts [format "FLOORPLAN %s: die %.3f x %.3f um, lanes %.3f x %.3f um, chunker %.3f x %.3f um" \
    $level $die_width $die_height $lane_width $lane_height $chunker_width $chunker_height]

  set core [list 0 0 $die_width $die_height]

  # The chunker's M5 straps continue the top's, so that its south pins, which
  # keep clear of its own straps, also keep clear of the top's in the channel.
  set strap_pitch [lindex [lsearch -inline -index 0 $power_straps M5] 3]
  set chunker_x [expr {$lane_width + $channel + ($spine_width - $chunker_width) / 2}]
  set chunker_x [expr {round(($chunker_x + $partition_core_margin) / $strap_pitch) * $strap_pitch - $partition_core_margin}]
  set spine_x0 [expr {$lane_width + $channel}]
  set spine_x1 [expr {$spine_x0 + $spine_width}]
  set east_x1 [expr {$die_width - $strip_width}]
  set macro_region [list $spine_x0 0 $spine_x1 $die_height]
  array set spans [list \
    spine [format "%.3f-%.3f" $spine_x0 $spine_x1] \
    west_channel [format "%.3f-%.3f" $lane_height $north_y]]
  array set corners [list \
    NW [list 0 $north_y] \
    NE [list [expr {$east_x1 - $lane_width}] $north_y] \
    SW [list 0 0] \
    SE [list [expr {$east_x1 - $lane_width}] 0] \
    C [list $chunker_x [chunker_row [snap [expr {($die_height - $chunker_height) / 2}] $row_height] \
      $chunker_height]]]
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area $core -site asap7sc7p5t
set core_box [$block getCoreArea]
set core [lmap value [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]] {microns $value}]
source $platform/openRoad/make_tracks.tcl

# MACROS
# The router reaches a macro pin only if it lies on a track of its layer, so
# every macro and partition is placed by the command that moves it onto them.
proc place_on_tracks {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Each slot gives a vertical line and a side of it. An R0 macro hangs west of
# its line and an MY macro east of it, so that the pin edges face away from the
# line into open logic.
set macros {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] >= 0} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != [llength $macro_slots]} {
  utl::error FLW 2 "[llength $macros] SRAMs found for [llength $macro_slots] slots"
}

lassign $macro_region area_x0 area_y0 area_x1 area_y1
set pin_side_boxes {}
foreach inst $macros slot $macro_slots {
  lassign $slot line_share height_share orient
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set line [expr {$area_x0 + [snap [expr {$line_share * ($area_x1 - $area_x0)}] $site_width]}]
  set rows_below [expr {int($height_share * ($area_y1 - $area_y0 - $height) / $row_height)}]
  set y [expr {$area_y0 + $rows_below * $row_height}]
  switch $orient {
    R0 {
      set x [expr {$line - $width}]
      set room [list [expr {$x - $macro_halo - $hold_room}] $y [expr {$x - $macro_halo}] [expr {$y + $height}]]
    }
    MY {
      set x $line
      set room [list [expr {$x + $width + $macro_halo}] $y \
        [expr {$x + $width + $macro_halo + $hold_room}] [expr {$y + $height}]]
    }
    default {
      utl::error FLW 3 "[$inst getName]: SRAM orientation $orient is not R0 or MY"
    }
  }
  place_on_tracks $inst $x $y $orient
  lappend pin_side_boxes $room
  puts [format "MACRO %s %s at %.3f %.3f %s" [$inst getName] [$master getName] \
    [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] yMin]] $orient]
}

# SCAN FLOPS
source flow/scan_swap.tcl

# PARTITIONS
if {$block_masters ne {}} {
  foreach {name master place orient} $block_slots {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      utl::error FLW 9 "no partition $name of $master"
    }
    lassign $corners($place) x y
    place_on_tracks $inst $x $y $orient
    lappend macros $inst
    puts [format "PARTITION %s %s at %.3f %.3f %s" $name $master $x $y $orient]
  }

  # OUTPUT STRIP AND INGEST STAGE
  # The descriptor output stage is fenced into the east strip. The flops that
  # the ingest pins feed are fenced into the mouth of the west channel, since
  # the input delay leaves them little more than a third of the period.
  set strip [odb::dbRegion_create $block east_strip]
  odb::dbBox_create $strip [dbu $east_x1] 0 [dbu $die_width] [dbu $die_height]
  foreach inst [$block getInsts] {
    if {[string match $strip_instances [$inst getName]]} {
      $strip addInst $inst
    }
  }
  set mouth [odb::dbRegion_create $block ingest_mouth]
  odb::dbBox_create $mouth 0 [dbu $lane_height] [dbu $ingest_depth] [dbu $north_y]
  foreach port [get_ports $ingest_ports] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        $mouth addInst [$iterm getInst]
      }
    }
  }
  puts "FLOORPLAN $level: [llength [$strip getRegionInsts]] cells in the east strip,\
    [llength [$mouth getRegionInsts]] ingest flops at the west pins"
}

# PIN FLOPS
# A partition's port budget leaves 30% of the period between an input pin and
# its flop, which the plan puts next to the pin. Where a level names a depth,
# the flops fed straight from its west-edge input ports are fenced into a
# strip of that depth along the west edge of the core through global
# placement, so that logic elsewhere cannot pull them away from their pins.
if {[info exists pin_flop_depth]} {
  lassign $core core_x0 core_y0 core_x1 core_y1
  set pin_strip [odb::dbRegion_create $block pin_flops]
  odb::dbBox_create $pin_strip [dbu $core_x0] [dbu $core_y0] [dbu [expr {$core_x0 + $pin_flop_depth}]] [dbu $core_y1]
  set west_patterns [dict get $pin_sides left]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set name [$bterm getName]
    if {![llength [lmap pattern $west_patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        $pin_strip addInst [$iterm getInst]
      }
    }
  }
  puts [format "FLOORPLAN %s: %d input flops fenced within %.1f um of the west pins" $level \
    [llength [$pin_strip getRegionInsts]] $pin_flop_depth]
}

# LEGALITY
# SRAMs and partitions must lie inside the core and clear of each other.
foreach inst $macros {
  set box [$inst getBBox]
  lassign $core core_x0 core_y0 core_x1 core_y1
  if {[microns [$box xMin]] < $core_x0 - 1e-6 || [microns [$box yMin]] < $core_y0 - 1e-6 ||
      [microns [$box xMax]] > $core_x1 + 1e-6 || [microns [$box yMax]] > $core_y1 + 1e-6} {
    utl::error FLW 4 "[$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 5 "[$inst getName] overlaps [$other getName]"
    }
  }
}

# TAPS
# Rows are cut at the halo, and the hold room in front of each pin edge is a
# soft blockage: global placement keeps logic out of it, while the legalizer
# may still put hold buffers there.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
lassign $core core_x0 core_y0 core_x1 core_y1
foreach room $pin_side_boxes {
  lassign $room x0 y0 x1 y1
  set x0 [expr {max($x0, $core_x0)}]
  set x1 [expr {min($x1, $core_x1)}]
  if {$x1 > $x0} {
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
  }
}

# PINS
proc edge_span {side} {
  global spans
  if {![regexp {^(left|right|top|bottom)(:(.*))?$} $side -> edge - span]} {
    utl::error FLW 6 "pin side $side is not an edge"
  }
  if {$span eq ""} {
    return "$edge:*"
  }
  if {[info exists spans($span)]} {
    return "$edge:$spans($span)"
  }
  return "$edge:$span"
}

# A spread side gets its pins at even steps along the whole edge, in bit
# order. The placer puts the other groups where their logic is.
lassign $pin_layers horizontal_layer vertical_layer
set placed_ports {}
foreach {side patterns} $pin_sides {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {$names eq {}} {
    utl::error FLW 7 "no port matches the $side group"
  }
  if {$side in $spread_sides} {
    set corner_room 2.0
    set step [expr {($die_height - 2 * $corner_room) / [llength $names]}]
    set x [expr {$side eq "left" ? 0.0 : $die_width}]
    set position 0
    foreach name [lsort -dictionary $names] {
      place_pin -pin_name $name -layer $horizontal_layer -force_to_die_boundary \
        -location [list $x [expr {$corner_room + ($position + 0.5) * $step}]]
      incr position
    }
  } else {
    set_io_pin_constraint -pin_names $names -region [edge_span $side]
  }
  set placed_ports [concat $placed_ports $names]
}
foreach port [get_ports *] {
  if {[lsearch -exact $placed_ports [get_full_name $port]] < 0} {
    utl::error FLW 8 "port [get_full_name $port] has no side"
  }
}

# Pins on the north and south edges keep clear of each strap pair of the pin
# layer. At the top the straps run out to the die edge, and the chunker's
# straps line up with the top's, which end at its edge in the channel.
set strap_gaps {}
lassign $core core_x0 core_y0 core_x1 core_y1
foreach strap $power_straps {
  lassign $strap layer width spacing pitch offset
  if {$layer ne $vertical_layer || $width eq "followpins"} {
    continue
  }
  if {[info exists pin_gap_pitch]} {
    set pitch $pin_gap_pitch
  }
  for {set centre [expr {$core_x0 + $offset}]} {$centre < $core_x1} {set centre [expr {$centre + $pitch}]} {
    set from [expr {max(0.0, $centre - $width / 2 - $pin_strap_clearance)}]
    set to [expr {min($die_width, $centre + 1.5 * $width + $spacing + $pin_strap_clearance)}]
    foreach edge {top bottom} {
      lappend strap_gaps -exclude [format "%s:%.3f-%.3f" $edge $from $to]
    }
  }
}
place_pins -hor_layers $horizontal_layer -ver_layers $vertical_layer {*}$strap_gaps

# RECORD
# The outline and the settings that the floorplan check holds to the limits.
proc json_strings {items} {
  return "\[[join [lmap item $items {format {"%s"} $item}] {, }]\]"
}

set sides {}
foreach {side patterns} $pin_sides {
  lappend sides [format {"%s": %s} $side [json_strings $patterns]]
}
set span_list {}
foreach span [array names spans] {
  lappend span_list [format {"%s": "%s"} $span $spans($span)]
}
set chain_list {}
foreach {clock range} $scan_chains {
  lappend chain_list [format {"%s": [%d, %d]} $clock {*}$range]
}
set slot_list {}
if {$block_masters ne {}} {
  foreach {name master place orient} $block_slots {
    lappend slot_list [json_strings [list $name $master $place $orient]]
  }
}
set record [open $stage_dir/floorplan.json w]
puts $record "{"
puts $record [format {  "level": "%s",} $level]
puts $record [format {  "die": [%.3f, %.3f],} $die_width $die_height]
puts $record [format {  "core": [%s],} [join $core {, }]]
puts $record [format {  "cell_area": %.3f, "macro_area": %.3f, "block_area": %.3f,} \
  $cell_area $macro_area $block_area]
puts $record [format {  "utilization": %s, "macro_halo": %s, "hold_room": %s,} \
  $utilization $macro_halo $hold_room]
puts $record [format {  "macro_masters": %s,} [json_strings $macro_masters]]
puts $record [format {  "signal_layers": %s,} [json_strings $signal_layers]]
puts $record [format {  "supply_pin_layers": %s,} [json_strings $supply_pin_layers]]
puts $record [format {  "pin_sides": {%s},} [join $sides {, }]]
puts $record [format {  "spread_sides": %s,} [json_strings $spread_sides]]
puts $record [format {  "spans": {%s},} [join $span_list {, }]]
puts $record [format {  "blocks": [%s],} [join $slot_list {, }]]
if {[info exists channel]} {
  puts $record [format {  "channel": %s, "strip_width": %s,} $channel $strip_width]
}
puts $record [format {  "scan_chains": {%s},} [join $chain_list {, }]]
puts $record [format {  "scan_chain_limit": %d,} $scan_chain_limit]
puts $record [format {  "sync_first_stages": %s} [json_strings $sync_first_stages]]
puts $record "}"
close $record

write_db $stage_dir/$level.odb
write_def $stage_dir/$level.def
