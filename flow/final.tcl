set stage final
source flow/setup.tcl

read_libraries {slow fast}
read_db $build/$level/eco/$level.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# FILL AND SUPPLIES
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
set violations [router_violations]

write_db $stage_dir/$level.odb
write_def $stage_dir/$level.def
write_verilog $stage_dir/$level.v

# RECORD
# The port budgets count from the mean clock arrival, which the extracted
# wires move, so the constraints are read again once the wires are known.
extract_layout
write_spef $stage_dir/$level.spef
read_constraints
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set die [$block getDieArea]
set record [dict create level $level cells $cells cell_area $cell_area \
  die_area [expr {[microns [$die dx]] * [microns [$die dy]]}] router_violations $violations]
foreach corner {slow fast} {
  foreach {side name} {max setup min hold} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    dict set record ${name}_${corner}_ps [format %.1f $slack]
  }
  dict set record tns_${corner}_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]]]
}
set stream [open $stage_dir/final.json w]
puts $stream "{[join [lmap {key value} $record {format {"%s": "%s"} $key $value}] {, }]}"
close $stream
puts "FINAL $level: $record"
