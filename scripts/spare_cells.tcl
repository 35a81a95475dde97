foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

set block [ord::get_db_block]
set prefix $::env(SPARES)
set failures {}
set figures {}

proc check { name passed detail } {
  puts [format "%-4s %-16s %s" [expr { $passed ? "PASS" : "FAIL" }] $name $detail]
  if { !$passed } { lappend ::failures "$name: $detail" }
}

proc figure { name value } {
  lappend ::figures [format "%-30s %s" $name $value]
}

proc um { dbu } { return [ord::dbu_to_microns $dbu] }

proc area_um2 { master } { return [expr { [um [$master getWidth]] * [um [$master getHeight]] }] }

proc first_names { names } {
  if { ![llength $names] } { return "" }
  set shown ": [join [lrange $names 0 4] {, }]"
  if { [llength $names] > 5 } { append shown " and [expr { [llength $names] - 5 }] more" }
  return $shown
}

proc is_tie { inst } { return [regexp {^TIE(LO|HI)} [[$inst getMaster] getName]] }

# A net counts as tied when its only driver is a tie cell and no port is on it.
proc tied { net } {
  if { $net eq "NULL" || [llength [$net getBTerms]] } { return 0 }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { lappend drivers [$iterm getInst] }
  }
  return [expr { [llength $drivers] == 1 && [is_tie [lindex $drivers 0]] }]
}

proc open_output { iterm } {
  set net [$iterm getNet]
  return [expr { $net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0) }]
}

proc signal_pins { inst direction } {
  lmap iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in { POWER GROUND } || [$mterm getIoType] ne $direction } { continue }
    set iterm
  }
}

# SORT THE CELLS
# Spares are found by name. The logic and the cell area leave out macros, taps, fill and decap. Utilization counts the
# taps too, over the core less its keep-outs and macros, which is the tile floorplan check's measure.
set kinds { nand2 2 nor2 2 inv 2 buf 2 aoi22 1 oai22 1 xor2 1 flop 1 tie 1 }
set masters { nand2 NAND2* nor2 NOR2* inv INV* buf BUF* aoi22 AOI22* oai22 OAI22* xor2 XOR2* flop SDFH* tie TIE* }
set spares {}
set logic {}
set clusters [dict create]
set cluster_kinds [dict create]
set kind_counts [dict create]
set master_counts [dict create]
set unknown {}
set utilized_area 0.0
set cell_area 0.0
set spare_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [um [[$inst getBBox] getDX]] * [um [[$inst getBBox] getDY]] }]
    continue
  }
  if { [regexp {^(FILLER|DECAP)} $master_name] } { continue }
  set utilized_area [expr { $utilized_area + [area_um2 $master] }]
  if { [string match TAPCELL* $master_name] } { continue }
  set cell_area [expr { $cell_area + [area_um2 $master] }]

  if { ![string match ${prefix}_* $name] } {
    lappend logic $inst
    continue
  }
  if { ![regexp "^(${prefix}_c\\d+)_(tie|(\[a-z0-9\]+)_\\d+)\$" $name -> cluster - kind] } {
    lappend unknown $name
    continue
  }
  if { $kind eq "" } { set kind tie }
  if { ![dict exists $kinds $kind] || ![string match [dict get $masters $kind] $master_name] } {
    lappend unknown "$name ($master_name)"
    continue
  }
  lappend spares $inst
  dict lappend clusters $cluster $inst
  dict incr cluster_kinds "$cluster $kind"
  dict incr kind_counts $kind
  dict incr master_counts $master_name
  set spare_area [expr { $spare_area + [area_um2 $master] }]
}
check spare_names [expr { [llength $unknown] == 0 }] "[llength $unknown] cells named as spares but of no known kind[first_names $unknown]"

# CLUSTERS AND MIX
# The placement record lists every cluster that placement made, so a lost cluster shows even where its neighbours
# still cover its cells.
set record [open $::env(PLACED)]
set placed [lmap line [lrange [split [string trim [read $record]] "\n"] 1 end] { lindex $line 0 }]
close $record
if { ![llength $placed] } { error "no clusters in $::env(PLACED)" }
set missing {}
foreach cluster $placed {
  if { ![dict exists $clusters $cluster] } { lappend missing $cluster }
}
set extra {}
foreach cluster [dict keys $clusters] {
  if { $cluster ni $placed } { lappend extra $cluster }
}
check clusters [expr { [llength $missing] == 0 }] \
  "[llength $missing] of [llength $placed] placed clusters missing[first_names $missing]"
check cluster_record [expr { [llength $extra] == 0 }] "[llength $extra] clusters not in the placement record[first_names $extra]"

set short {}
dict for { cluster insts } $clusters {
  dict for { kind least } $kinds {
    set count [expr { [dict exists $cluster_kinds "$cluster $kind"] ? [dict get $cluster_kinds "$cluster $kind"] : 0 }]
    if { $count < $least } { lappend short "$cluster $kind $count" }
  }
}
check cluster_mix [expr { [llength $short] == 0 }] "[llength $short] kinds short of the minimum[first_names $short]"

# WORST DISTANCE
# Manhattan distance from each logic cell's centre to the centre of the nearest cluster's bounding box.
set limit $::env(LIMIT)
set centres {}
set spans {}
set cluster_members {}
dict for { cluster insts } $clusters {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr { min($x0, [um [$box xMin]]) }]
    set y0 [expr { min($y0, [um [$box yMin]]) }]
    set x1 [expr { max($x1, [um [$box xMax]]) }]
    set y1 [expr { max($y1, [um [$box yMax]]) }]
  }
  lappend centres [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]
  lappend spans [expr { ($x1 - $x0 + $y1 - $y0) / 2 }]
  if { ![info exists widest] || $x1 - $x0 + $y1 - $y0 > [lindex $widest 1] + [lindex $widest 2] } {
    set widest [list $cluster [expr { $x1 - $x0 }] [expr { $y1 - $y0 }]]
  }
  set members [dict create]
  foreach inst $insts {
    if { ![regexp {_([a-z0-9]+)_\d+$} [$inst getName] -> kind] || ![dict exists $kinds $kind] } { continue }
    set box [$inst getBBox]
    dict lappend members $kind [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  lappend cluster_members $members
}
# By kind, the same measure to the nearest spare of that kind, centre to centre, for an ECO that needs one kind more
# than a cluster holds. These are figures: the limit is set on the distance to a cluster. A spare lies within its
# cluster's span of the cluster's centre, so only clusters whose centre is within the nearest cluster's distance and
# the two largest spans can hold a nearer one, and only those are searched.
set max_span [expr { [llength $spans] ? [tcl::mathfunc::max {*}$spans] : 0.0 }]
set kind_worst [dict create]
set kind_beyond [dict create]
set worst 0.0
set worst_cell none
foreach inst $logic {
  set box [$inst getBBox]
  set x [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set nearest Inf
  set distances {}
  foreach { cx cy } $centres {
    set d [expr { abs($x - $cx) + abs($y - $cy) }]
    lappend distances $d
    set nearest [expr { min($nearest, $d) }]
  }
  if { $nearest > $worst } {
    set worst $nearest
    set worst_cell [$inst getName]
  }
  set bound [expr { $nearest + 2 * $max_span }]
  set kind_nearest [dict create]
  foreach d $distances members $cluster_members {
    if { $d > $bound } { continue }
    dict for { kind points } $members {
      set best [expr { [dict exists $kind_nearest $kind] ? [dict get $kind_nearest $kind] : Inf }]
      foreach { px py } $points {
        set best [expr { min($best, abs($x - $px) + abs($y - $py)) }]
      }
      dict set kind_nearest $kind $best
    }
  }
  dict for { kind best } $kind_nearest {
    if { $best > $limit } { dict incr kind_beyond $kind }
    if { ![dict exists $kind_worst $kind] || $best > [lindex [dict get $kind_worst $kind] 0] } {
      dict set kind_worst $kind [list $best [$inst getName]]
    }
  }
}
if { [llength $centres] && [llength $logic] } {
  check distance [expr { $worst <= $limit }] [format "%.2f um from %s to the nearest cluster, limit %.1f um" $worst $worst_cell $limit]
} else {
  check distance 0 "[llength $logic] logic cells and [dict size $clusters] clusters to measure"
}

# INPUTS TIED, OUTPUTS OPEN
set floating {}
set driven {}
set connected {}
foreach inst $spares {
  if { [is_tie $inst] } { continue }
  foreach iterm [signal_pins $inst INPUT] {
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if { [$iterm getNet] eq "NULL" } {
      lappend floating $pin
    } elseif { ![tied [$iterm getNet]] } {
      lappend driven "$pin ([[$iterm getNet] getName])"
    }
  }
  foreach iterm [signal_pins $inst OUTPUT] {
    if { ![open_output $iterm] } { lappend connected "[$inst getName]/[[$iterm getMTerm] getName] ([[$iterm getNet] getName])" }
  }
}
check spare_inputs [expr { [llength $floating] == 0 }] "[llength $floating] floating[first_names $floating]"
check spare_ties [expr { [llength $driven] == 0 }] "[llength $driven] inputs on a net that no tie cell drives alone[first_names $driven]"
check spare_outputs [expr { [llength $connected] == 0 }] "[llength $connected] outputs connected[first_names $connected]"

# SCAN
# The spare flop's clock is tied as well, so it stays off the clock tree.
set chained {}
foreach inst $spares {
  if { ![string match {*_flop_*} [$inst getName]] } { continue }
  foreach pin { SI SE CLK } {
    if { ![tied [[$inst findITerm $pin] getNet]] } { lappend chained "[$inst getName]/$pin not tied" }
  }
  if { ![open_output [$inst findITerm QN]] } { lappend chained "[$inst getName]/QN connected" }
}
set nets {}
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![tied $net] } { dict set nets $net 1 }
  }
}
foreach net [dict keys $nets] {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "SI" } { lappend chained "[$net getName] reaches [[$iterm getInst] getName]/SI" }
  }
}
check spare_scan [expr { [llength $chained] == 0 }] "[llength $chained] scan connections[first_names $chained]"

# FIGURES
# Soft blockages take cells, so only hard ones come off the core.
set core [$block getCoreArea]
set blocked_area 0.0
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } { continue }
  set box [$blockage getBBox]
  set blocked_area [expr { $blocked_area + [um [$box getDX]] * [um [$box getDY]] }]
}
set free_area [expr { [um [$core dx]] * [um [$core dy]] - $blocked_area - $macro_area }]

figure design [$block getName]
figure def $::env(DEF)
figure clusters [dict size $clusters]
figure spare_cells [llength $spares]
foreach kind [dict keys $kinds] {
  figure "kind $kind" [expr { [dict exists $kind_counts $kind] ? [dict get $kind_counts $kind] : 0 }]
}
foreach master [lsort [dict keys $master_counts]] {
  figure "master $master" [dict get $master_counts $master]
}
figure spare_area_um2 [format %.2f $spare_area]
figure cell_area_um2 [format "%.2f (every cell but macros, taps, fill and decap, spares in)" $cell_area]
figure spare_share [format %.2f%% [expr { 100 * $spare_area / $cell_area }]]
figure utilization [format "%.1f%% (cells and taps over the core less keep-outs and macros)" \
  [expr { 100 * $utilized_area / $free_area }]]
figure logic_cells [llength $logic]
figure worst_distance_um [format "%.2f at %s, limit %.1f" $worst $worst_cell $limit]
if { [info exists widest] } {
  figure largest_cluster_box_um [format "%.2f x %.2f (%s), cell edge to cell edge" \
    [lindex $widest 1] [lindex $widest 2] [lindex $widest 0]]
}
foreach kind [dict keys $kinds] {
  if { $kind eq "tie" } { continue }
  if { [dict exists $kind_worst $kind] } {
    lassign [dict get $kind_worst $kind] distance cell
    set beyond [expr { [dict exists $kind_beyond $kind] ? [dict get $kind_beyond $kind] : 0 }]
    figure "worst_distance_um $kind" \
      [format "%.2f at %s, to the nearest spare of the kind; cells beyond %.1f: %d" $distance $cell $limit $beyond]
  } else {
    figure "worst_distance_um $kind" "none: no spare of the kind"
  }
}

set report [open $::env(REPORT) w]
puts $report [join $figures "\n"]
puts $report "failures [llength $failures]"
foreach failure $failures { puts $report "  $failure" }
close $report

if { [llength $failures] } {
  puts "spare cell check: [llength $failures] failed"
  exit 1
}
puts "spare cell check: all passed"
