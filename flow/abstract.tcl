set stage abstract
source flow/setup.tcl
set corner $::env(CORNER)

# One corner a session. With several loaded, every view gets the slow
# corner's clock-to-output, which hides hold at the top.
read_libraries $corner
read_db $build/$level/final/$level.odb

# The views are timed from a copy of the constraints without set_driving_cell,
# because the model would count the clock port's driver into every arc.
set sdc_root $stage_dir/sdc_$corner
file delete -force $sdc_root
foreach source [concat [glob constraints/*.tcl] [glob constraints/$level/*.sdc]] {
  set target $sdc_root/[string range $source [string length constraints/] end]
  file mkdir [file dirname $target]
  set input [open $source]
  set lines [lsearch -all -inline -not -regexp [split [read $input] "\n"] {^\s*set_driving_cell\s}]
  close $input
  set output [open $target w]
  puts -nonewline $output [join $lines "\n"]
  close $output
}
set ::clock_tree_built 1
read_constraints $sdc_root
extract_layout

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $stage_dir/${level}_$corner.lib

# The top pads the partition's clock pin against this latency.
set latency [mean_clock_arrival clk]
set output [open $stage_dir/${level}_$corner.latency w]
puts $output [format %.1f $latency]
close $output

# The top weighs the partition's latency by its registers in the flat mean.
set registers 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {![get_property [$pin instance] is_macro]} {
    incr registers
  }
}
set output [open $stage_dir/$level.registers w]
puts $output $registers
close $output
puts [format "ABSTRACT %s: %s view, mean clock arrival %.1f ps, %d registers" $level $corner $latency $registers]
