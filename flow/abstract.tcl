set stage abstract
source flow/setup.tcl

read_libraries
read_db $build/$level/place/$level.odb
read_constraints

write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef

# The timing view carries placement estimates only. It lets the top place and
# time its own logic until the routed views replace it.
estimate_parasitics -placement
write_timing_model -library_name ${level}_slow -cell_name $level $stage_dir/${level}_slow.lib
