# Spreads pins evenly along one edge, in the order given, between two fractions of that edge.
proc spread_pins { edge layer names from to } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set count [llength $names]
  set length [expr { $edge eq "west" ? $height : $width }]
  set start [expr { $from * $length }]
  set step [expr { ($to - $from) * $length / $count }]
  set i 0
  foreach name $names {
    set along [expr { $start + ($i + 0.5) * $step }]
    switch $edge {
      north { set location [list $along $height] }
      south { set location [list $along 0] }
      west  { set location [list 0 $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr i
  }
}

# NORTH EDGE: OPERANDS
# A and B of each bit sit side by side over the adder column of that bit. Opcode, width and valid sit in the middle, where their fan-out to the whole slice is shortest.
set north {}
for { set bit 0 } { $bit < 128 } { incr bit } {
  if { $bit == 64 } {
    lappend north in_valid
    for { set i 0 } { $i < 5 } { incr i } { lappend north "in_op\[$i\]" }
    for { set i 0 } { $i < 3 } { incr i } { lappend north "in_width\[$i\]" }
  }
  lappend north "in_a\[$bit\]" "in_b\[$bit\]"
}
spread_pins north M5 $north 0.01 0.99

# SOUTH EDGE: RESULTS
# Each byte lane carries its eight result bits, then its parity and check flag.
set south {}
for { set lane 0 } { $lane < 16 } { incr lane } {
  for { set i 0 } { $i < 8 } { incr i } { lappend south "out_data\[[expr { 8 * $lane + $i }]\]" }
  lappend south "out_par\[$lane\]" "out_err\[$lane\]"
}
spread_pins south M5 $south 0.01 0.99

# WEST EDGE: CLOCK, RESET, INJECTION
# The clock pin is at the middle of the edge, the root of the tile's tree.
set injection [list inj_valid]
for { set i 0 } { $i < 3 } { incr i } { lappend injection "inj_unit\[$i\]" }
for { set i 0 } { $i < 7 } { incr i } { lappend injection "inj_bit\[$i\]" }
spread_pins west M4 [list rst_n scan_en] 0.46 0.49
spread_pins west M4 [list clk] 0.49 0.51
spread_pins west M4 $injection 0.51 0.58

# WEST EDGE: SCAN CHAINS
# Chain k covers the k-th quarter of the height from the south, so its two pins sit at the middle of that band.
for { set chain 0 } { $chain < 4 } { incr chain } {
  set middle [expr { ($chain + 0.5) / 4.0 }]
  spread_pins west M4 [list "scan_in\[$chain\]" "scan_out\[$chain\]"] [expr { $middle - 0.02 }] [expr { $middle + 0.02 }]
}
