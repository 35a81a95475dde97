set block [ord::get_db_block]
set db [ord::get_db]

proc to_um { dbu } { ord::dbu_to_microns $dbu }

proc centre_um { inst } {
  set box [$inst getBBox]
  list [to_um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [to_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# LOGIC TO COVER
# The caller sets spare_prefix, spare_kinds ({kind master count} each), spare_tie and spare_radius (um).
# Every placed standard cell counts except taps, fill, decap and earlier spares.
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } { continue }
  if { [string match ${spare_prefix}_* [$inst getName]] } { continue }
  lappend logic [centre_um $inst]
}
if { ![llength $logic] } {
  utl::error FLW 950 "No logic to place spare cells over."
}

# ROWS TO COVER
# With spare_rows set, every row is covered too, sampled every 2 um, and every sample is held to the radius. In the
# tops the logic stands sparse along the bands and channels, and repair behind the clusters put buffers on long
# wires where no cell stood, 23 um from the nearest cluster.
if { [info exists spare_rows] && $spare_rows } {
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [to_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    for { set x [expr { [to_um [$box xMin]] + 1.0 }] } { $x < [to_um [$box xMax]] } { set x [expr { $x + 2.0 }] } {
      lappend logic [list $x $y]
    }
  }
}

# CLUSTER SITES
# The fewest cell positions that leave no cell of the level's logic farther than spare_radius (Manhattan) from one,
# chosen greedily on the legal placement. Global placement still spreads the top's cells over the tiles, which would
# ask for twice the clusters.
set cells_file $::env(RESULTS_DIR)/spare_cells_logic.txt
set sites_file $::env(RESULTS_DIR)/spare_cells_sites.txt
set file [open $cells_file w]
foreach point $logic { puts $file $point }
close $file
set options [expr { [info exists spare_rows] && $spare_rows ? "--exact" : "" }]

# FREE ROW SPACE
# With spare_fixed_logic set, a site must stand in a free stretch of row at least spare_gap um long, so that its
# cluster is legalized beside it without moving the logic.
if { [info exists spare_fixed_logic] && $spare_fixed_logic } {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || [string match ${spare_prefix}_* [$inst getName]] } { continue }
    set box [$inst getBBox]
    for { set y [$box yMin] } { $y < [$box yMax] } { incr y $row_height } {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
  set free_file $::env(RESULTS_DIR)/spare_cells_free.txt
  set file [open $free_file w]
  set gap [ord::microns_to_dbu $spare_gap]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spans [expr { [dict exists $taken [$box yMin]] ? [lsort -integer -index 0 [dict get $taken [$box yMin]]] : {} }]
    set x [$box xMin]
    foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
      lassign $span start end
      set stop [expr { min($start, [$box xMax]) }]
      for { set left $x } { $stop - $left >= $gap } { incr left [ord::microns_to_dbu 2] } {
        puts $file "[to_um [expr { $left + $gap / 2 }]] [to_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]"
      }
      set x [expr { max($x, $end) }]
    }
  }
  close $file
  lappend options --free $free_file
}
puts [exec python3 flow/common/spare_sites.py --cells $cells_file --radius $spare_radius --out $sites_file {*}$options]
set file [open $sites_file]
set sites [lmap line [split [string trim [read $file]] \n] { string trim $line }]
close $file

# CLUSTERS
# Two rows of cells at each site, gates in one and the wide cells with the tie cell in the other, or one row where
# the site is a free stretch of row. The detailed placer legalizes them next to the site. Every input takes the
# cluster's tie-low net, so nothing toggles, and every output stays open for a metal-only change to pick up.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tie_master [$db findMaster $spare_tie]
set cluster 0
set spares 0
set joined 0
set report [open $::env(REPORTS_DIR)/3_spare_cells.txt w]

# A fence region (INCLUSIVE) keeps every cell that is not in its group out, so the legalizer would push a cluster
# sited inside it over the fence's edge, up to 14 um from its site, or split it. With spare_fence_groups set, a
# cluster whose site lies in such a region joins the region's group and is legalized inside it.
proc site_group { block x y } {
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  foreach region [$block getRegions] {
    if { [$region getRegionType] ne "INCLUSIVE" } { continue }
    foreach box [$region getBoundaries] {
      if { $x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax] } { continue }
      foreach group [$block getGroups] {
        if { [$group getRegion] eq $region } { return $group }
      }
      utl::error FLW 955 "Region [$region getName] has no group for the spares sited in it."
    }
  }
  return ""
}
puts $report "cluster x_um y_um"
foreach site $sites {
  set name [format "%s_c%02d" $spare_prefix $cluster]
  lassign $site x y
  set tie_net [odb::dbNet_create $block ${name}_tie]
  set tie [odb::dbInst_create $block $tie_master ${name}_tie_0]
  [$tie findITerm L] connect $tie_net

  set gates {}
  set wide [list $tie]
  foreach kind $spare_kinds {
    lassign $kind label master_name count
    set master [$db findMaster $master_name]
    if { $master eq "NULL" } {
      utl::error FLW 952 "No spare master $master_name."
    }
    for { set index 0 } { $index < $count } { incr index } {
      set inst [odb::dbInst_create $block $master ${name}_${label}_$index]
      foreach iterm [$inst getITerms] {
        if { [$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND} } { $iterm connect $tie_net }
      }
      if { [$master getWidth] > 2 * $row_height } { lappend wide $inst } else { lappend gates $inst }
      incr spares
    }
  }

  set group [expr { [info exists spare_fence_groups] && $spare_fence_groups ? [site_group $block $x $y] : "" }]
  if { $group ne "" } {
    foreach inst [concat $gates $wide] { $group addInst $inst }
    incr joined
  }

  set row_y [expr { [ord::microns_to_dbu $y] - $row_height / 2 }]
  set rows [list $gates $wide]
  if { [info exists spare_fixed_logic] && $spare_fixed_logic } { set rows [list [concat $gates $wide]] }
  foreach row $rows {
    set width 0
    foreach inst $row { incr width [[$inst getMaster] getWidth] }
    set left [expr { [ord::microns_to_dbu $x] - $width / 2 }]
    foreach inst $row {
      $inst setLocation $left $row_y
      $inst setPlacementStatus PLACED
      set_dont_touch [get_cells [$inst getName]]
      incr left [[$inst getMaster] getWidth]
    }
    incr row_y $row_height
  }
  set_dont_touch [get_nets ${name}_tie]
  puts $report [format "%s %.2f %.2f" $name $x $y]
  incr cluster
  incr spares
}
close $report

# SUPPLY AND LEGAL PLACES
# With spare_fixed_logic set, every other cell is held while the spares are legalized, so that they take the free
# sites nearest their own and the logic does not move.
global_connect
set held {}
if { [info exists spare_fixed_logic] && $spare_fixed_logic } {
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ne "PLACED" || [string match ${spare_prefix}_* [$inst getName]] } { continue }
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
utl::info FLW 953 "$spares spare cells in $cluster clusters, $joined of them in the group of the fence region at their site."
