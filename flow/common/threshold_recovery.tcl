# Cells with more than 20 ps of slack go from SLVT back to their LVT twin, 50 at a time with the slacks read
# again in between, until SLVT is down to the share that the caller sets in slvt_target.
set db [ord::get_db]
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $master] } { continue }
  incr cells
  if { [string match *_SL $master] } { incr slvt }
}
set target [expr { int($slvt_target * $cells) }]

while { $slvt > $target } {
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![string match *_ASAP7_75t_SL $master] } { continue }
    set twin [$db findMaster [string range $master 0 end-2]L]
    if { $twin eq "NULL" } { continue }
    set worst 1e9
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] } { continue }
      set worst [expr { min($worst, [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]) }]
    }
    if { $worst > 20 } { lappend candidates [list $inst $twin $worst] }
  }
  if { ![llength $candidates] } { break }
  set chosen [lrange [lsort -real -decreasing -index 2 $candidates] 0 [expr { min(50, $slvt - $target) - 1 }]]
  foreach candidate $chosen {
    [lindex $candidate 0] swapMaster [lindex $candidate 1]
  }
  incr slvt -[llength $chosen]
}
utl::info FLW 940 "SLVT on $slvt of $cells cells after threshold recovery."
