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
#
# The top drives each input but rst_n and scan_in from one of its registers,
# with no logic between, and balances its tree to the partitions' mean clock
# arrival. The partition pads its input paths for hold from 45 ps after that
# arrival, somewhat less than a scan flop's clock to output and the inverter
# after it take at the fast corner (58 ps on the path read in the run record
# Third size reduction); the top pads any input whose data would come
# earlier, because its own timing reads each partition's timing view, and
# flat timing across the levels checks both sides together. Padded from the
# mean itself, the lane held 1,574 hold buffers behind its inputs, and flat
# timing then found at least 66 ps of hold slack on each. rst_n and scan_in can
# come from the top's ports in scan mode, and keep the mean itself.
set early_inputs {}
set inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_name $port]
  if {$name in $held} {
    continue
  } elseif {$name eq "rst_n" || [string match scan_in* $name]} {
    lappend early_inputs $port
  } else {
    lappend inputs $port
  }
}
set pin_flop_earliest 45
if {$mode eq "scan"} {
  set budget [expr {0.5 * $period}]
} else {
  set budget 660
}
port_budget clk $budget $inputs [all_outputs] $pin_flop_earliest
port_budget clk $budget $early_inputs {}
