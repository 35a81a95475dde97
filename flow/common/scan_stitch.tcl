set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# A port's net on the inside of its port buffer, or the port net itself if it has no buffer.
proc inner_net { port_net direction } {
  foreach iterm [$port_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { ![string match BUF* [$master getName]] } { continue }
    if { $direction eq "input" && [$iterm isInputSignal] } { return [[[$iterm getInst] findITerm Y] getNet] }
    if { $direction eq "output" && [$iterm isOutputSignal] } { return [[[$iterm getInst] findITerm A] getNet] }
  }
  return $port_net
}

# FLOPS BY PLACE
# The caller may name the flops of one clock domain in scan_flops and the port index of their first chain in
# scan_first_chain. Without them every scan flop is stitched, from chain 0.
if { ![info exists scan_flops] } {
  set scan_flops {}
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } { lappend scan_flops $inst }
  }
}
if { ![info exists scan_first_chain] } { set scan_first_chain 0 }
set flops {}
foreach inst $scan_flops {
  lappend flops [list $inst {*}[inst_centre $inst]]
}
set total [llength $flops]
set per_chain [expr { ($total + $scan_chains - 1) / $scan_chains }]
if { $per_chain > $scan_chain_limit } {
  utl::error FLW 930 "$total scan flops need chains of $per_chain, over the limit of $scan_chain_limit."
}
set flops [lsort -integer -index 2 $flops]

# CHAINS
# The k-th chain takes the k-th horizontal band of flops from the south and runs east and back west in strips, so
# that it starts and ends at the west edge, beside its ports.
set strips 4
for { set chain 0 } { $chain < $scan_chains } { incr chain } {
  set band [lrange $flops [expr { $chain * $per_chain }] [expr { ($chain + 1) * $per_chain - 1 }]]
  set port [expr { $scan_first_chain + $chain }]
  set strip_size [expr { ([llength $band] + $strips - 1) / $strips }]
  set order {}
  for { set strip 0 } { $strip < $strips } { incr strip } {
    set members [lsort -integer -index 1 [lrange $band [expr { $strip * $strip_size }] [expr { ($strip + 1) * $strip_size - 1 }]]]
    if { $strip % 2 == 1 } { set members [lreverse $members] }
    lappend order {*}$members
  }

  # An input that the RTL leaves unread has no port buffer yet, so it gets one here.
  set port_net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set previous [inner_net $port_net input]
  set first [lindex $order 0 0]
  if { $previous eq $port_net } {
    set previous [odb::dbNet_create $block scan_chain_input_$port]
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$port]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $previous
    $buffer setLocation [[$first getBBox] xMin] [[$first getBBox] yMin]
    $buffer setPlacementStatus PLACED
  }
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if { [$output getNet] eq "NULL" } { $output connect [odb::dbNet_create $block scan_chain_${port}_[$inst getName]] }
    set previous [$output getNet]
  }

  # The RTL ties scan_out low. The tie goes, and the last flop drives the port through a buffer.
  set port_net [[$block findBTerm "scan_out\[$port\]"] getNet]
  set output_net [inner_net $port_net output]
  foreach iterm [$output_net getITerms] {
    if { [$iterm isOutputSignal] } { odb::dbInst_destroy [$iterm getInst] }
  }
  set last [lindex $order end 0]
  if { $output_net ne $port_net } {
    foreach iterm [$output_net getITerms] {
      $iterm disconnect
      $iterm connect $previous
    }
    odb::dbNet_destroy $output_net
  } else {
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$port]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 931 "Scan chain $port: [llength $order] flops."
}

# The port buffers above are new since the power grid was built.
global_connect
