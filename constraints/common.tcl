# UNCERTAINTY
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views are typical only, so their own delays get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells -quiet */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells -quiet */fakeram*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers once the tree is
# built, and from the clock's edge before that. An input's data changes no
# earlier than the given earliest delay after that arrival.
source /opt/signoff/sdc.tcl

proc port_budget {clock budget inputs outputs {earliest 0}} {
  set arrival [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$arrival -max $budget $inputs -add_delay
    set_input_delay {*}$arrival -min $earliest $inputs -add_delay
  }
  if {[llength $outputs]} {
    set_output_delay {*}$arrival -max $budget $outputs -add_delay
    set_output_delay {*}$arrival -min 0 $outputs -add_delay
  }
}
