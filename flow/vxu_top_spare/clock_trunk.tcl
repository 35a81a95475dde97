source $::env(SPARE_TOP_TRUNK_TCL)

# SLVT OPERAND STAGE GATES
# The gates' enable from iss_valid missed setup at SS by 7 ps in the first eight-tile build on the spare tile (the
# respin's gates are RVT). As in the derivative, they take the SLVT cell, whose enable setup is about 23 ps shorter.
foreach cell [get_fanout -from [get_ports iss_valid] -flat -only_cells] {
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  if {$inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} continue
  set fast_gate [[ord::get_db] findMaster [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_SL]]
  if {$fast_gate eq "NULL"} {
    error "no SLVT cell for [$inst getName]"
  }
  $inst swapMaster $fast_gate
}

# HELD CELLS MADE LEGAL
# The trunk holds its buffers and each operand stage gate where it draws them, with no check against the spares or,
# in the eight-tile trunk, against its neighbours. On the first eight-tile build two slices' gates landed on one site
# and a third on a tap cell, so the held trunk cells are legalized around the fixed spares and then held again.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
  if {[string match spare_* [$inst getName]]} continue
  $inst setPlacementStatus PLACED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus FIRM
}
check_placement
puts "[llength $held] held trunk cells legalized"
