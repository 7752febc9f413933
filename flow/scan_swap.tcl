# SWAP TO SCAN FLOPS
# The kit's scan flop has other pins than DFFHQN, so each flop is rebuilt under
# its own name with the same nets on D, CLK and QN. SE goes to scan_en at once.
# SI stays open until the chains are stitched after the first placement.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# FLOPS LEFT OUT
# Only the reset synchronizers' asynchronous-clear flops may stay plain, since
# the kit has no scan flop with a clear. Anything else is an error.
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    if {![string match DFFASRHQN* $master_name]} {
      utl::error FLW 20 "[$inst getName] ($master_name) has no scan version"
    }
    lappend unscanned "[$inst getName] $master_name"
  }
}
set listing [open $stage_dir/unscanned.txt w]
puts $listing [join [lsort $unscanned] "\n"]
close $listing
puts "SCAN $level: $swapped flops swapped to SDFH, [llength $unscanned] left out (unscanned.txt)"
