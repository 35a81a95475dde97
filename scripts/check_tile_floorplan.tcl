foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

set block [ord::get_db_block]
set failures 0

proc check { name passed detail } {
  puts [format "%-4s %-22s %s" [expr { $passed ? "PASS" : "FAIL" }] $name $detail]
  if { !$passed } { incr ::failures }
}

proc um { dbu } { return [ord::dbu_to_microns $dbu] }

proc near { a b tolerance } { return [expr { abs($a - $b) <= $tolerance }] }

# Lowest and highest routing level of a supply shape, a via or a wire.
proc shape_levels { shape } {
  if { ![$shape isVia] } {
    set level [[$shape getTechLayer] getRoutingLevel]
    return [list $level $level]
  }
  set via [$shape getTechVia]
  if { $via eq "NULL" } { set via [$shape getBlockVia] }
  return [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
}

# OUTLINE
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
check outline [near $width [expr { 2 * $height }] 0.001] "$width x $height um"

# KEEP-OUT
set blockages [$block getBlockages]
check keepout_blockage [expr { [llength $blockages] == 1 }] "[llength $blockages] placement blockage(s)"
set keepout_area 0.0
if { [llength $blockages] == 1 } {
  set keepout [[lindex $blockages 0] getBBox]
  set keepout_x0 [$keepout xMin]
  set keepout_y0 [$keepout yMin]
  set keepout_x1 [$keepout xMax]
  set keepout_y1 [$keepout yMax]
  set centre_x [expr { ([um $keepout_x0] + [um $keepout_x1]) / 2 }]
  set centre_y [expr { ([um $keepout_y0] + [um $keepout_y1]) / 2 }]
  check keepout_size [expr { [near [um [$keepout getDX]] 12.0 0.001] && [near [um [$keepout getDY]] 12.0 0.001] }] \
    "[um [$keepout getDX]] x [um [$keepout getDY]] um"
  check keepout_centre [expr { [near $centre_x [expr { 0.40 * $width }] 0.01] && [near $centre_y [expr { 0.55 * $height }] 0.01] }] \
    "at [format %.1f [expr { 100 * $centre_x / $width }]]% across, [format %.1f [expr { 100 * $centre_y / $height }]]% up"

  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box xMin] == $keepout_x0 && [$box yMin] == $keepout_y0 && [$box xMax] == $keepout_x1 && [$box yMax] == $keepout_y1 } {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  set blocked [lsort $blocked]
  check keepout_layers [expr { $blocked eq {M1 M2 M3 M4} }] "routing blockage on [join $blocked {, }]"

  set intruders 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [$box xMin] < $keepout_x1 && [$box xMax] > $keepout_x0 && [$box yMin] < $keepout_y1 && [$box yMax] > $keepout_y0 } { incr intruders }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMin] < $keepout_x1 && [$box xMax] > $keepout_x0 && [$box yMin] < $keepout_y1 && [$box yMax] > $keepout_y0 } { incr intruders }
  }
  foreach net [$block getNets] {
    if { ![$net isSpecial] } { continue }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if { [lindex [shape_levels $shape] 0] > 4 } { continue }
        if { [$shape xMin] < $keepout_x1 && [$shape xMax] > $keepout_x0 && [$shape yMin] < $keepout_y1 && [$shape yMax] > $keepout_y0 } { incr intruders }
      }
    }
  }
  check keepout_clear [expr { $intruders == 0 }] "$intruders cells, rows or supply shapes on M1 to M4 inside it"

  # Both supplies have an M5 strap over the cut rails within 1.2 um of their ends, on each side of the keep-out.
  set west_end [$die xMin]
  set east_end [$die xMax]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMax] <= $keepout_y0 || [$box yMin] >= $keepout_y1 } { continue }
    if { [$box xMax] <= $keepout_x0 } { set west_end [expr { max($west_end, [$box xMax]) }] }
    if { [$box xMin] >= $keepout_x1 } { set east_end [expr { min($east_end, [$box xMin]) }] }
  }
  set reach [ord::microns_to_dbu 1.2]
  set flanks {}
  foreach net_name { VDD VSS } {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if { [$shape isVia] || [[$shape getTechLayer] getName] ne "M5" } { continue }
        if { [$shape yMin] > $keepout_y0 || [$shape yMax] < $keepout_y1 } { continue }
        if { [$shape xMin] >= $west_end - $reach && [$shape xMax] <= $west_end } { dict set flanks west $net_name 1 }
        if { [$shape xMin] >= $east_end && [$shape xMax] <= $east_end + $reach } { dict set flanks east $net_name 1 }
      }
    }
  }
  set found 0
  foreach side { west east } {
    foreach net_name { VDD VSS } {
      if { [dict exists $flanks $side $net_name] } { incr found }
    }
  }
  check keepout_flanks [expr { $found == 4 }] "$found of 4 supply straps over the cut rail ends"
  set keepout_area [expr { [um [$keepout getDX]] * [um [$keepout getDY]] }]
}

# UTILIZATION
# Cells and taps over the core less the keep-out. The outline is sized for 68% with the clock tree and hold buffers in, so placement lands a few points lower.
set core [$block getCoreArea]
set core_area [expr { [um [$core dx]] * [um [$core dy]] - $keepout_area }]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] } { continue }
  set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
}
set utilization [expr { 100 * $cell_area / $core_area }]
check utilization [expr { $utilization >= 62.0 && $utilization <= 70.0 }] [format "%.1f%% placed, for 68%% when routed" $utilization]

# MACROS
set macros 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { incr macros }
}
check macros [expr { $macros == 0 }] "$macros block instances"

# ROUTING LAYERS
set config [open $::env(CONFIG)]
set settings [read $config]
close $config
regexp -line {^export MIN_ROUTING_LAYER\s*=\s*(\S+)} $settings -> lowest
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $settings -> highest
check routing_layers [expr { [info exists lowest] && [info exists highest] && $highest eq "M6" }] \
  "signal routing [expr { [info exists lowest] ? $lowest : "?" }] to [expr { [info exists highest] ? $highest : "?" }]"

set top_supply 0
foreach net [$block getNets] {
  if { ![$net isSpecial] } { continue }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set top_supply [expr { max($top_supply, [lindex [shape_levels $shape] 1]) }]
    }
  }
}
check supply_layers [expr { $top_supply == 6 }] "supply grid up to M$top_supply"

set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni { POWER GROUND } } { continue }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } { incr unpowered }
  }
}
check supply_pins [expr { $unpowered == 0 }] "$unpowered cell supply pins off VDD and VSS"

# PINS
# in_* on the north edge and out_* on the south edge, each bus in bit order from the west; the rest on the west edge.
set misplaced {}
set layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  set pin_layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  dict set layers [$pin_layer getName] 1
  if { [$bterm getSigType] in { POWER GROUND } } { continue }
  if { [string match in_* $name] } {
    set side north
    set on_side [expr { [$box yMax] == [$die yMax] }]
  } elseif { [string match out_* $name] } {
    set side south
    set on_side [expr { [$box yMin] == [$die yMin] }]
  } else {
    set side west
    set on_side [expr { [$box xMin] == [$die xMin] }]
  }
  if { !$on_side } { lappend misplaced $name }
  if { [regexp {^(.+)\[(\d+)\]$} $name -> bus bit] } {
    set along [expr { $side eq "west" ? [$box yMin] : [$box xMin] }]
    dict set buses $bus $bit $along
  }
}
check pin_sides [expr { [llength $misplaced] == 0 }] "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"

set disordered {}
dict for { bus bits } $buses {
  if { ![string match in_* $bus] && ![string match out_* $bus] } { continue }
  set previous -1
  foreach bit [lsort -integer [dict keys $bits]] {
    set along [dict get $bits $bit]
    if { $along <= $previous } { lappend disordered "$bus\[$bit\]" }
    set previous $along
  }
}
check pin_order [expr { [llength $disordered] == 0 }] "[llength $disordered] bits out of order [lrange $disordered 0 4]"

set signal_layers [lsort [lsearch -all -inline -not [dict keys $layers] M6]]
check pin_layers [expr { $signal_layers eq {M4 M5} && [dict exists $layers M6] }] "signal pins on [join $signal_layers {, }], supply pins on M6"

# SCAN
# A chain runs from scan_in[k] through buffers to an SI pin, from each flop's QN to the next SI, and from the last QN to scan_out[k].
proc is_repeater { inst } {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc repeater_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } { return [$iterm getNet] }
  }
  return NULL
}

# Scan inputs and ports reached from a net through buffers and inverters only.
proc scan_loads { net } {
  set found {}
  set pending [list $net]
  while { [llength $pending] } {
    set pending [lassign $pending current]
    if { $current eq "NULL" } { continue }
    foreach bterm [$current getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } { lappend found [$bterm getName] }
    }
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SI" } {
        lappend found $inst
      } elseif { [is_repeater $inst] } {
        lappend pending [repeater_output $inst]
      }
    }
  }
  return $found
}

# Spare flops, named by SPARE_PATTERN on a level that has them, stay off the chains and the clock by design.
set spare_pattern [expr { [info exists ::env(SPARE_PATTERN)] ? $::env(SPARE_PATTERN) : "" }]
set flops {}
set plain 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $spare_pattern ne "" && [string match $spare_pattern [$inst getName]] } {
    if { [string match SDFH* $master] } { incr spare_flops }
    continue
  }
  if { [string match SDFH* $master] } { lappend flops $inst }
  if { [string match DFF* $master] } { incr plain }
}
check scan_flops [expr { $plain == 0 && [llength $flops] > 0 }] \
  "[llength $flops] scan flops, $plain plain flops[expr { $spare_pattern ne "" ? ", $spare_flops spare flops aside" : "" }]"

set chains 0
set longest 0
set reached 0
set broken {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain] } { continue }
  incr chains
  set length 0
  set loads [scan_loads [$bterm getNet]]
  while { 1 } {
    if { [llength $loads] != 1 } { lappend broken "$chain at $length"; break }
    set next [lindex $loads 0]
    if { $next eq "scan_out\[$chain\]" } { break }
    if { [string match scan_out* $next] || [string match scan_in* $next] } { lappend broken "$chain ends at $next"; break }
    incr length
    if { $length > [llength $flops] } { lappend broken "$chain loops"; break }
    set loads [scan_loads [[$next findITerm QN] getNet]]
  }
  set longest [expr { max($longest, $length) }]
  incr reached $length
}
check scan_chains [expr { $chains == 4 && [llength $broken] == 0 }] "$chains chains [join $broken {, }]"
check scan_length [expr { $longest <= 1000 && $reached == [llength $flops] }] "longest $longest flops, $reached of [llength $flops] flops on chains"

# Every flop and clock gate is clocked from clk, through buffers, inverters and clock gates.
set clocked {}
set pending [list [[$block findBTerm clk] getNet]]
while { [llength $pending] } {
  set pending [lassign $pending current]
  foreach iterm [$current getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK" } {
      lappend pending [[$inst findITerm GCLK] getNet]
    } elseif { [is_repeater $inst] } {
      lappend pending [repeater_output $inst]
    } elseif { [[$iterm getMTerm] getName] eq "CLK" } {
      dict set clocked $inst 1
    }
  }
}
set unclocked 0
foreach inst $flops {
  if { ![dict exists $clocked $inst] } { incr unclocked }
}
check scan_clock [expr { $unclocked == 0 }] "$unclocked scan flops not clocked from clk"

# The enable reaches every SE pin through a buffer tree, with no net over 64 loads.
set enables 0
set widest 0
set pending [list [[$block findBTerm scan_en] getNet]]
while { [llength $pending] } {
  set pending [lassign $pending current]
  set loads 0
  foreach iterm [$current getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    incr loads
    set inst [$iterm getInst]
    if { [is_repeater $inst] } {
      lappend pending [repeater_output $inst]
    } elseif { [[$iterm getMTerm] getName] eq "SE" } {
      incr enables
    }
  }
  set widest [expr { max($widest, $loads) }]
}
set gates 0
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } { incr gates }
}
check scan_enable [expr { $enables == [llength $flops] + $gates && $widest <= 64 }] \
  "$enables of [expr { [llength $flops] + $gates }] SE pins, widest net $widest loads"

if { $failures } {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
