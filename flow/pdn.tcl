set stage pdn
source flow/setup.tcl

read_libraries
read_db $build/$level/floorplan/$level.odb
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc add_connects {grid connects} {
  foreach connect $connects {
    lassign $connect lower upper cut_pitch
    if {$cut_pitch eq ""} {
      add_pdn_connect -grid $grid -layers [list $lower $upper]
    } else {
      add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
  }
}

# STANDARD CELL GRID
if {$supply_pin_layers eq {}} {
  define_pdn_grid -name core -voltage_domains CORE
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
}
foreach strap $power_straps {
  lassign $strap layer width spacing pitch offset
  if {$width eq "followpins"} {
    add_pdn_stripe -grid core -layer $layer -width $spacing -followpins
  } else {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
      -pitch $pitch -offset $offset
  }
}

# BUMP STRAPS
# M9 straps under each bump column, with the array centred on the die. VDD and
# VSS bumps alternate along each row and each column, so every column carries
# straps of both nets, and no point of a partition lies more than half a bump
# pitch across from a strap of either net. The deck allows M9 2 um wide at
# most, so each column has several straps side by side. The array holds every
# bump whose pad lies on the die.
if {[info exists bump_pitch]} {
  set die_width [microns [[$block getDieArea] dx]]
  set die_height [microns [[$block getDieArea] dy]]
  set columns [expr {int(($die_width - $bump_pad) / $bump_pitch) + 1}]
  set rows [expr {int(($die_height - $bump_pad) / $bump_pitch) + 1}]
  set first_column [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
  set first_row [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
  # One stripe command lays all the straps of a column. Straps from separate
  # commands within a few microns of each other were dropped without a word.
  add_pdn_stripe -grid core -layer M9 -nets $bump_strap_nets -width $bump_strap_width \
    -spacing $bump_strap_spacing -pitch $bump_pitch \
    -offset [expr {$first_column - ([llength $bump_strap_nets] - 1) * ($bump_strap_width + $bump_strap_spacing) / 2}]
}
add_connects core $power_connects

# SRAM GRIDS
# The SRAM supply pins are thin M4 bars, so M5 straps cross them densely and
# each bar carries its current only a short way to a via.
# The core straps stop closer to an SRAM than the cells do. Cut at the
# placement halo, they ended just short of the first rail beyond it, whose
# row then drew its current along the rail from beyond the SRAMs.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $macro_masters \
  -halo [lrepeat 4 $strap_halo]
foreach strap $macro_power_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid srams -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_connects srams $macro_power_connects

# PARTITION GRIDS
if {$block_masters ne {}} {
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $block_masters \
    -grid_over_boundary
  foreach strap $block_power_straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid partitions -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  add_connects partitions $block_power_connects
}

pdngen

# BUMPS
# Each bump stands on the centre lines of its net's straps in its column, at
# the rows of the bump array: VDD where column and row add up to an even
# number, VSS where odd. Sign-off feeds the grid at these points.
if {[info exists bump_pitch]} {
  set bumps [open $stage_dir/bumps.tsv w]
  puts $bumps "net\tlayer\tx_um\ty_um"
  set count 0
  foreach net_name {VDD VSS} parity {0 1} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
          continue
        }
        set x [microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
        set column [expr {int(round(($x - $first_column) / $bump_pitch))}]
        for {set row 0} {$row < $rows} {incr row} {
          if {($column + $row) % 2 != $parity} {
            continue
          }
          puts $bumps [format "%s\tM9\t%.3f\t%.3f" $net_name $x [expr {$first_row + $row * $bump_pitch}]]
          incr count
        }
      }
    }
  }
  close $bumps
  puts "PDN $level: $count bumps on a $bump_pitch um pitch (bumps.tsv)"
}

check_supplies

write_db $stage_dir/$level.odb
write_def $stage_dir/$level.def
