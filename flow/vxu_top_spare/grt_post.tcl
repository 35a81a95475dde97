# PORT BUFFERS
# Setup repair behind the tree took out the buffer at s_axi_arvalid on the first eight-tile build with spares, and
# sign-off requires a buffer between every port and the logic. A port that meets logic directly gets a buffer
# again, held from repair, ahead of the final global route.
set block [ord::get_db_block]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![regexp {^(BUF|HB|TIE)} [$master getName]]} { set bare 1 }
  }
  if {!$bare} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name port_buffer_$added -net_name port_net_$added
  set_dont_touch [get_cells port_buffer_$added*]
  puts "buffer added at port [$bterm getName]"
  incr added
}
if {$added} {
  detailed_placement
  check_placement
}

source $::env(SPARE_TOP_GRT_POST_TCL)
