# Spare cells are fixed where they stand, so that no later placement, repair or routing step moves them.
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match ${spare_prefix}_* [$inst getName]] } { continue }
  $inst setPlacementStatus FIRM
  incr fixed
}
utl::info FLW 954 "$fixed spare cells fixed."
