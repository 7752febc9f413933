set level $::env(LEVEL)
set build [file normalize $::env(BUILD_DIR)]
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_THREADS)

set stage_dir $build/$level/$stage
file mkdir $stage_dir

source flow/levels/$level.tcl

# LIBRARIES
set cell_groups {AO INVBUF OA SEQ SIMPLE}
set threshold_flavors {RVT LVT SLVT}

proc read_libraries {} {
  global platform cell_groups threshold_flavors macro_masters block_masters build
  foreach flavor $threshold_flavors {
    foreach group $cell_groups {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]
    }
  }
  foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  foreach block $block_masters {
    read_liberty $build/$block/abstract/${block}_slow.lib
  }
  set_dont_use $::barred_cells
}

proc read_physical {} {
  global platform threshold_flavors macro_masters block_masters build
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor $threshold_flavors {
    set tag [string range $flavor 0 end-2]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  foreach block $block_masters {
    read_lef $build/$block/abstract/$block.lef
  }
}

# CONSTRAINTS
# The flow times the func mode only. A constraint that matches nothing ends the
# stage, because it would leave paths untimed without a word at sign-off.
proc read_constraints {} {
  global level
  set sdc constraints/$level/func.sdc
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp {STA-\d+\] [^\n]*(not found|does nothing)} $messages]} {
    utl::error FLW 1 "$sdc names objects that are not in the design"
  }
  source $::platform/setRC.tcl
}

# SUPPLY CHECK
# Every cell and macro must have both supplies on a net, and each net must
# reach all of them through the grid.
proc check_supplies {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "SUPPLY [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    utl::error FLW 30 "$unconnected supply pins are not connected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

# CELL CHOICE
# Repair may use SLVT, but placement and buffering start from RVT and LVT.
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* SDF*}
set slvt_cells {*_ASAP7_75t_SL}
