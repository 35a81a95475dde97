source $::env(TOP4_FLOW_DIR)/outline.tcl

set block [ord::get_db_block]
set die_y1 [[$block getDieArea] yMax]

# Spreads the ports evenly between two points of one edge, in list order from west to east or south to north.
proc spread {names layer edge from to} {
  set block [ord::get_db_block]
  set die_x1 [[$block getDieArea] xMax]
  set die_y1 [[$block getDieArea] yMax]
  set step [expr {double($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "no port $name"
    }
    set along [expr {round($from + ($index + 0.5) * $step)}]
    switch $edge {
      north { set location [microns $along $die_y1] }
      south { set location [microns $along 0] }
      east  { set location [microns $die_x1 $along] }
      west  { set location [microns 0 $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc bits {name from to} {
  set names {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# SLICES PER TILE
# Each tile takes an equal run of neighbouring slices, one a pass, so tile t serves slices 2t and 2t + 1 at four tiles.
set slice_count [expr {[llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {res_par\[*}]] / 16}]
if {$slice_count % $tile_count} {
  error "$slice_count slices do not share out evenly over $tile_count tiles"
}
set slices_per_tile [expr {$slice_count / $tile_count}]

# OPERANDS AND RESULTS
# The slices of one tile interleave bit by bit, each slice in bit order, so that every pin lies directly above or below
# the tile pins of the same bit.
for {set tile 0} {$tile < $tile_count} {incr tile} {
  set slices {}
  for {set pass 0} {$pass < $slices_per_tile} {incr pass} {
    lappend slices [expr {$slices_per_tile * $tile + $pass}]
  }
  set operands {}
  for {set bit 0} {$bit < 128} {incr bit} {
    foreach slice $slices {
      lappend operands "iss_src_a\[[expr {128 * $slice + $bit}]\]" "iss_src_b\[[expr {128 * $slice + $bit}]\]"
    }
  }
  set results {}
  for {set lane 0} {$lane < 16} {incr lane} {
    for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
      foreach slice $slices {
        lappend results "res_data\[[expr {128 * $slice + $bit}]\]"
      }
    }
    foreach slice $slices {
      lappend results "res_par\[[expr {16 * $slice + $lane}]\]"
    }
  }
  set x0 [lindex [dict get $tile_origin $tile] 0]
  set x1 [expr {$x0 + $width_nm}]
  spread $operands M5 north $x0 $x1
  spread $results M5 south $x0 $x1
}

# CLOCK, RESET AND ISSUE CONTROL
# These sit in the channel at the middle of the row, with clk in the centre.
set middle_tile [expr {$tile_count / 2}]
set middle_x0 [expr {[lindex [dict get $tile_origin [expr {$middle_tile - 1}]] 0] + $width_nm}]
set middle_x1 [lindex [dict get $tile_origin $middle_tile] 0]
set clearance [to_nm 2]
set control [concat rst_n iss_valid [bits iss_width 0 2] clk [bits iss_op 0 4]]
spread $control M5 north [expr {$middle_x0 + $clearance}] [expr {$middle_x1 - $clearance}]
spread {res_valid res_chk_valid res_chk_err} M5 south [expr {$middle_x0 + $clearance}] [expr {$middle_x1 - $clearance}]

# REGISTER INTERFACE
# AXI4-Lite and the interrupt face the east band, with s_axi_aclk at the middle of the edge.
set write_side [concat err_irq s_axi_aresetn s_axi_awvalid s_axi_awready [bits s_axi_awaddr 0 7] \
  s_axi_wvalid s_axi_wready [bits s_axi_wdata 0 31] [bits s_axi_wstrb 0 3] \
  s_axi_bvalid s_axi_bready [bits s_axi_bresp 0 1]]
set read_side [concat s_axi_arvalid s_axi_arready [bits s_axi_araddr 0 7] \
  s_axi_rvalid s_axi_rready [bits s_axi_rdata 0 31] [bits s_axi_rresp 0 1]]
set edge_margin [to_nm 4]
set east_middle [expr {$die_y1 / 2}]
spread $write_side M4 east $edge_margin [expr {$east_middle - 500}]
spread s_axi_aclk M4 east [expr {$east_middle - 500}] [expr {$east_middle + 500}]
spread $read_side M4 east [expr {$east_middle + 500}] [expr {$die_y1 - $edge_margin}]

# SCAN
# The tiles' chains, in tile order from the south, then scan_en and the top's own chains, all beside the row.
set chains [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]
set tile_master [[ord::get_db] findMaster vxu_tile]
set chains_per_tile [llength [lsearch -all [lmap mterm [$tile_master getMTerms] { $mterm getName }] {scan_in\[*}]]
set tile_chains [expr {$chains_per_tile * $tile_count}]
set scan_pins {}
for {set chain 0} {$chain < $tile_chains} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend scan_pins scan_en
for {set chain $tile_chains} {$chain < $chains} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread $scan_pins M4 west $tile_y0 $tiles_y1
