# CLOCK
if {$mode eq "scan"} {
  set period 4000
} else {
  set period 943
}
create_clock -name clk -period $period [get_ports clk]

# TEST CONTROLS
if {$mode eq "scan"} {
  # In scan mode the SRAM read bypass and the reset bypass are selected.
  set_case_analysis 1 [get_ports test_mode]
  set held {test_mode}
} else {
  # Functional and BIST modes run with the test logic off.
  set_case_analysis 0 [get_ports test_mode]
  # Shift is off outside scan mode, where scan_en stays free so that shift and capture are both timed.
  set_case_analysis 0 [get_ports scan_en]
  set held {test_mode scan_en}
}

source [file join [file dirname [info script]] common.tcl]

# PORTS
# Every other port meets a pin flop on both sides, so the partition keeps 30%
# of the period inside and the top gets the rest.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni $held} {
    lappend inputs $port
  }
}
if {$mode eq "scan"} {
  port_budget clk [expr {0.5 * $period}] $inputs [all_outputs]
} else {
  port_budget clk 660 $inputs [all_outputs]
}
