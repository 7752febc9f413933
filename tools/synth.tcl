lassign $argv level out partitions
set root [file normalize [file join [file dirname [info script]] ..]]

proc lines {path} {
  set channel [open $path]
  set text [string trim [read $channel]]
  close $channel
  return [split $text \n]
}

# LIBRARIES
foreach lib [lines [file join $out libs.txt]] {
  read_liberty $lib
}

# CELLS
# DFFHQx4 and DFFLQx4 have no scan twin, latches can't be scanned, and scan
# flops and clock gates are placed by the scan step and the wrappers only.
# The rest follows the platform's own list, so repair and synthesis agree.
set_dont_use {DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# SOURCES
set rtl [lmap file [lines [file join $out files.txt]] {file join $root $file}]
set boxes {}
foreach partition $partitions {
  lappend boxes -blackbox $partition
}
read_rtl -top $level {*}$boxes -ignore_assertions {*}$rtl

# STRUCTURE
# Registers keep their names and values so that the RTL check can pair them,
# and the hierarchy is kept as name prefixes so the floorplan finds its units.
set_keep_hierarchy -all -across
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count 4

read_sdc -read_dir /opt/signoff -read_dir [file join $root constraints] [file join $root constraints $level func.sdc]

# Sign-off counts port budgets from the mean clock arrival at the registers, so
# the estimated depth of the clock tree must not come off them here.
set_clock_latency 0 [all_clocks]

# BUILD
# High effort builds at medium too and keeps the better. On the lane it gave
# 28,737 cells against 29,828 at medium, with the worst ideal-clock slack at
# -57.9 ps against -79.6, and the placed lane came out 1,474 cells smaller;
# maximum effort and four tries gave the same netlist.
synthesize -effort high -stages [file join $out stages]
report_results
report_estimate > [file join $out estimate.txt]
report_cell_usage -flat > [file join $out usage.txt]
write_netlist -flat -paths [file join $out $level.v]
write_register_record -flat [file join $out registers.tsv]
write_reference [file join $out $level.ref.v]

# COUNTS
# Taken from the cell usage, which matches the written netlist, because the
# design's own cell list also holds the buffers that are left to layout.
# Buffers and ties are left out of the logic cells, as sign-off counts them.
foreach kind {all partition macro register buffer tie logic slvt} {
  set count($kind) 0
}
set area(cells) 0.0
set area(macros) 0.0
foreach line [lines [file join $out usage.txt]] {
  lassign $line number size master
  if {[llength $line] != 3 || ![string is integer $number] || ![string is double $size] || $master eq "cells"} {
    continue
  }
  incr count(all) $number
  if {$master in $partitions} {
    incr count(partition) $number
  } elseif {[string match fakeram* $master]} {
    incr count(macro) $number
    set area(macros) [expr {$area(macros) + $size}]
  } else {
    set area(cells) [expr {$area(cells) + $size}]
    if {[string match *_ASAP7_75t_SL $master]} {
      incr count(slvt) $number
    }
    if {[string match BUF* $master]} {
      incr count(buffer) $number
    } elseif {[string match TIE* $master]} {
      incr count(tie) $number
    } else {
      incr count(logic) $number
    }
    if {[regexp {^(DFF|SDF)} $master]} {
      incr count(register) $number
    }
  }
}

set report [open [file join $out cells.txt] w]
puts $report "level $level"
puts $report "instances $count(all)"
puts $report "logic_cells $count(logic)"
puts $report "registers $count(register)"
puts $report "buffers $count(buffer)"
puts $report "ties $count(tie)"
puts $report "slvt_cells $count(slvt)"
puts $report "srams $count(macro)"
puts $report "partitions $count(partition)"
puts $report [format "cell_area_um2 %.1f" $area(cells)]
puts $report [format "sram_area_um2 %.1f" $area(macros)]
puts $report [format "ideal_clock_slack_ps %.1f" [worst_slack -max]]
close $report
