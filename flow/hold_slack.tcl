set stage eco
source flow/setup.tcl
set mode $::env(HOLD_MODE)

# HOLD BUFFERS IN ONE MODE
# Each hold buffer's worst hold slack and its own delay at both corners, on
# the extracted layout, with the constraints of one mode as sign-off reads
# them. The recovery that follows reads one such table for each mode.
read_libraries {slow fast}
read_db $stage_dir/$level.odb
set ::clock_tree_built 1
read_constraints constraints $mode
extract_layout

# The earliest time of each edge over the clocks that reach the pin, or an
# empty list where none does.
proc earliest_edges {report pin corner} {
  with_output_to_variable text {$report -scene $corner -digits 3 $pin}
  set rise {}
  set fall {}
  foreach {line r f} [regexp -all -inline {r (-?[0-9.]+):\S+ f (-?[0-9.]+):\S+} $text] {
    lappend rise $r
    lappend fall $f
  }
  if {![llength $rise]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$rise] [tcl::mathfunc::min {*}$fall]]
}

# Hold repair names its buffers hold followed by a number. A buffer that
# reaches more than 64 timing ends is left alone.
set hold_buffer_pattern hold*
set endpoint_limit 64
set buffers [open $stage_dir/hold_buffers_$mode.tsv w]
set count 0
array set endpoints {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match $hold_buffer_pattern $name]} {
    continue
  }
  set driver -
  set input_net [[$inst findITerm A] getNet]
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  foreach bterm [$input_net getBTerms] {
    set driver port:[$bterm getName]
  }
  set reached [lmap pin [get_fanout -from [get_pins $name/Y] -endpoints_only] {get_full_name $pin}]
  if {[llength $reached] > $endpoint_limit} {
    set reached many
  }
  foreach pin $reached {
    set endpoints($pin) 1
  }
  set row [list $name $driver]
  foreach corner {slow fast} {
    set input [earliest_edges report_arrival [get_pins $name/A] $corner]
    set output [earliest_edges report_arrival [get_pins $name/Y] $corner]
    if {![llength $input] || ![llength $output]} {
      lappend row -
      continue
    }
    lappend row [format %.3f [expr {max([lindex $output 0] - [lindex $input 0], [lindex $output 1] - [lindex $input 1])}]]
  }
  lappend row [join $reached ,]
  puts $buffers [join $row \t]
  incr count
}
close $buffers

# Each end's hold slack, or - where no hold check times it in this mode.
set ends [open $stage_dir/hold_ends_$mode.tsv w]
foreach pin [array names endpoints] {
  if {$pin eq "many"} {
    continue
  }
  set row [list $pin]
  foreach corner {slow fast} {
    set object [get_pins -quiet $pin]
    if {![llength $object]} {
      set object [get_ports $pin]
    }
    set slack [earliest_edges report_slack $object $corner]
    lappend row [expr {[llength $slack] ? [tcl::mathfunc::min {*}$slack] : "-"}]
  }
  puts $ends [join $row \t]
}
close $ends
puts "HOLD SLACK $level: $count hold buffers and [array size endpoints] ends timed in $mode mode"
