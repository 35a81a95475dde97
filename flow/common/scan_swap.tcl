set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } { utl::error FLW 910 "No scan_en net to join the scan flops to." }

# SWAP
# Every DFFHQN becomes the SDFH of the same drive and threshold, under the same name. Both store D and drive its
# complement on QN, so the logic is unchanged. SI stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt] } { continue }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $scan_master eq "NULL" } { utl::error FLW 911 "No SDFHx${drive}_ASAP7_75t_$vt in the libraries." }

  set name [$inst getName]
  set nets {}
  foreach pin { CLK D QN } {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  $inst rename ${name}_unswapped

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for { pin net } $nets {
    if { $net ne "NULL" } { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if { $status ne "NONE" && $status ne "UNPLACED" } {
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  odb::dbInst_destroy $inst
  incr swapped
}

# CHECK
set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]] } {
    utl::warn FLW 912 "[$inst getName] ([$master getName]) has no scan twin."
    incr left
  }
}
utl::info FLW 913 "Swapped $swapped flops for scan flops, $left left without one."
