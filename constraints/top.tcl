# CLOCKS
if {$mode eq "scan"} {
  set core_period 4000
  set cfg_period 4000
} else {
  set core_period 943
  set cfg_period 5000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

# TEST CONTROLS
if {$mode eq "scan"} {
  # In scan mode the SRAM read bypass and the reset bypass are selected.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Functional and BIST modes run with the test logic off.
  set_case_analysis 0 [get_ports test_mode]
  # Shift is off outside scan mode, where scan_en stays free so that shift and capture are both timed.
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] common.tcl]

# INGEST, WEST
set inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tid[*] s_axis_tlast s_axis_tuser}]
if {$mode eq "scan"} {
  port_budget clk [expr {0.5 * $core_period}] $inputs [get_ports s_axis_tready]
} else {
  set ingest_budget 613
  port_budget clk $ingest_budget $inputs [get_ports s_axis_tready]
}

# DESCRIPTORS, EAST
if {$mode eq "scan"} {
  port_budget clk [expr {0.5 * $core_period}] [get_ports desc_ready] [get_ports {desc_valid desc_data[*]}]
} else {
  port_budget clk 425 [get_ports desc_ready] [get_ports {desc_valid desc_data[*]}]
}

# REGISTER PORT, NORTH
set inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
if {$mode eq "scan"} {
  port_budget cfg_clk [expr {0.5 * $cfg_period}] $inputs [get_ports {cfg_ack cfg_rdata[*]}]
} else {
  port_budget cfg_clk 2000 $inputs [get_ports {cfg_ack cfg_rdata[*]}]
}

# SCAN, SOUTH
# The tester's half period in scan mode. Outside it scan_en is held at 0 and
# the chains carry no data, so a tenth of the period only bounds the paths
# and leaves the partitions' pin budgets intact. The last chain is the
# register port's and runs on cfg_clk, all others on clk.
if {$mode eq "scan"} {
  set scan_share 0.5
} else {
  set scan_share 0.1
}
set last [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_in {}
set core_out {}
for {set chain 0} {$chain < $last} {incr chain} {
  lappend core_in [get_ports "scan_in\[$chain\]"]
  lappend core_out [get_ports "scan_out\[$chain\]"]
}
port_budget clk [expr {$scan_share * $core_period}] $core_in $core_out
port_budget cfg_clk [expr {$scan_share * $cfg_period}] [get_ports "scan_in\[$last\]"] [get_ports "scan_out\[$last\]"]
if {$mode eq "scan"} {
  port_budget clk [expr {0.5 * $core_period}] [get_ports scan_en] {}
  port_budget cfg_clk [expr {0.5 * $cfg_period}] [get_ports scan_en] {}
}

# RESETS
# rst_n and cfg_rst_n are asserted asynchronously. Each clears its reset
# synchronizer and gates its domain's handshake output at the pin
# (s_axis_tready and desc_valid, or cfg_ack), so these paths are bounded by
# one period of their clock in every mode and get no hold check. In scan mode
# the bound also covers the synchronizer bypass.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $cfg_period -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# The second stage of each synchronizer rises on a clock edge only at the end
# of a reset, when the handshake register behind the same pin gate has been
# held low by the synchronous reset, so the output cannot change. It falls
# only by its clear, which the bound above times from the reset pin. These
# paths are false in every mode, and an assertion in the bench
# (reset_release_check) shows the register low at each release.
set_false_path -from [get_pins {u_core_reset.u_stages.u_stage2/CLK}] -to [get_ports {s_axis_tready desc_valid}]
set_false_path -from [get_pins {u_cfg_reset.u_stages.u_stage2/CLK}] -to [get_ports cfg_ack]

# CROSSINGS
# The register port's request and answer cross through two-flop
# synchronizers, and the access fields and read data stay held until the
# synchronized handshake has arrived. One core period bounds every such path
# and keeps the skew between the held bits well inside the two-flop delay.
# In scan mode the tester drives both clocks in phase at 4 ns, so paths
# between them are timed as within one clock there.
if {$mode ne "scan"} {
  set_max_delay -ignore_clock_latency 943 -from [get_clocks cfg_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
  set_max_delay -ignore_clock_latency 943 -from [get_clocks clk] -to [get_clocks cfg_clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
}
