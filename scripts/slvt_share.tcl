foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

# CELLS BY UNIT AND THRESHOLD
# Taps, fill and decap cells are left out. A cell belongs to the unit instance that its hierarchical name begins with.
set limit 32.0
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $master] } { continue }
  set path [split [$inst getName] /]
  set unit [expr { [llength $path] > 1 ? [lindex $path 0] : "tile" }]
  dict incr units $unit
  incr total
  if { [string match *_SL $master] } {
    incr slvt
    dict incr slvt_units $unit
  }
}

puts [format "%-20s %8s %8s" unit cells SLVT]
foreach unit [lsort [dict keys $units]] {
  set count [dict get $units $unit]
  set share [expr { [dict exists $slvt_units $unit] ? [dict get $slvt_units $unit] : 0 }]
  puts [format "%-20s %8d %7.1f%%" $unit $count [expr { 100.0 * $share / $count }]]
}
set share [expr { 100.0 * $slvt / $total }]
puts [format "%-20s %8d %7.1f%%" all $total $share]

if { $share > $limit } {
  puts [format "FAIL slvt_share %.1f%% of cells, over %.0f%%" $share $limit]
  exit 1
}
puts [format "PASS slvt_share %.1f%% of cells, at most %.0f%%" $share $limit]
