# PARTITION CLOCK ARRIVALS AND THE FLAT REFERENCE
# Procedures of the top's ECO and hold buffer recovery stages.

proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
  if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    utl::error FLW 80 "no clock arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}
proc partition_figure {master file} {
  set input [open $::build/$master/abstract/$file]
  set figure [string trim [read $input]]
  close $input
  return $figure
}
proc partition_latency {master {corner slow}} {
  return [partition_figure $master ${master}_$corner.latency]
}

# FLAT REFERENCE
# Flat timing counts the budgets of the top's inputs from the register nearest
# the mean clock arrival over every level's registers, most of them in the
# lanes, while the top's own constraints count from its own registers. The
# ingest inputs had been repaired against a fixed 30 ps before the top's
# reference, and hold buffer recovery, which reads the top's own budgets, could
# take out the buffers behind a port buffer; without the crosstalk buffers,
# flat timing read their hold at -6.7 ps (run record "Crosstalk buffers at the
# top"). The inputs in flat_reference_ports therefore also get a minimum delay
# counted from the flat mean at the fast corner and a maximum delay counted
# from it at the slow corner, each with a guard, and the ECO pads them again
# from scratch against both, which recovery leaves alone. The mean is taken
# over the top's registers and each partition's, at its clock pin's arrival
# plus the mean latency that its abstract stage measured at that corner.
proc top_registers {clock} {
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
      incr count
    }
  }
  return $count
}
proc flat_mean_arrival {corner} {
  set count [top_registers clk]
  set sum [expr {$count * [mean_clock_arrival clk $corner]}]
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $::padded_partitions} {
      continue
    }
    set registers [partition_figure $master $master.registers]
    set arrival [expr {[pin_arrival [$inst getName]/clk $corner] + [partition_latency $master $corner]}]
    set sum [expr {$sum + $registers * $arrival}]
    incr count $registers
  }
  return [expr {$sum / $count}]
}
proc flat_reference_budgets {} {
  if {![info exists ::flat_reference_ports]} {
    return
  }
  lassign $::flat_reference_ports ports budget_name
  set budget [set ::$budget_name]
  set reference [at_mean_arrival clk]
  set pin [get_full_name [lindex $reference end]]
  set early [expr {[flat_mean_arrival fast] - [pin_arrival $pin fast] - $::flat_hold_guard}]
  set late [expr {[flat_mean_arrival slow] - [pin_arrival $pin slow] + $::flat_setup_guard}]
  set_input_delay {*}$reference -min $early -add_delay [get_ports $ports]
  set_input_delay {*}$reference -max [expr {$budget + $late}] -add_delay [get_ports $ports]
  puts [format "ECO %s: flat reference %.1f ps from %s at the fast corner, %.1f ps at the slow one" \
    $::level [expr {$early + $::flat_hold_guard}] $pin [expr {$late - $::flat_setup_guard}]]
}

# The hold buffers that the earlier stages put behind these inputs, against
# the top's own reference, are taken out, so that the ECO pads every input
# against the flat one alone.
proc flat_reference_hold_buffers {} {
  if {![info exists ::flat_reference_ports]} {
    return {}
  }
  set found {}
  foreach port [get_ports [lindex $::flat_reference_ports 0]] {
    set nets [list [[$::block findBTerm [get_name $port]] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(hold|input)\d+$} [$inst getName]]} {
          continue
        }
        if {[string match hold* [$inst getName]]} {
          lappend found [$inst getName]
        }
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}
