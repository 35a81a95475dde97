source [file join [file dirname [info script]] tied_clock.tcl]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
file mkdir $reports

proc fail { reason } {
  puts "FAIL flat $::mode $::corner: $reason"
  exit 1
}

# Reads one parasitics file, and fails on any name that it can't place in the netlist.
proc read_parasitics { args } {
  sta::redirect_string_begin
  set status [catch { read_spef {*}$args } result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set warnings [regexp -all -line {^(Warning|Error)} $text]
  if { $status || !$result || $warnings } {
    fail "parasitics [lindex $args end] read with $warnings warnings: $result"
  }
}

# INPUTS
set libs $::env(FLAT_LIBS)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set sdc $::env(FLAT_SDC)

if { ![llength $libs] } { fail "no cell Liberty given" }
foreach file [concat $libs $top_netlist $top_spef $tile_netlist $tile_spef $sdc] {
  if { ![file readable $file] } { fail "missing input $file" }
}

# LIBRARIES
# The cells' output-port timing groups draw the same warning from every file of the kit.
suppress_msg 1212
foreach lib $libs {
  if { [string match *vxu_tile* [file tail $lib]] } { fail "$lib is a tile view, and the tile is read as its netlist here" }
  read_liberty $lib
}

# NETLISTS
read_verilog $tile_netlist
read_verilog $top_netlist
set design $::env(FLAT_DESIGN)
if { ![link_design -no_black_boxes $design] } { fail "$design did not link" }

set tiles [get_cells -quiet -filter "ref_name == vxu_tile" *]
if { ![llength $tiles] } { fail "no instance of vxu_tile in $top_netlist" }
puts "tiles: [llength $tiles], [llength [get_cells -hierarchical *]] instances"

# PARASITICS
read_parasitics $top_spef
foreach tile $tiles {
  read_parasitics -path [get_full_name $tile] $tile_spef
}

# CONSTRAINTS
# The budgets in the SDC follow the built tree, and they are measured here over the tiles' registers as well.
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch { source $sdc } result]
set text [sta::redirect_string_end]
puts -nonewline $text
if { $status } { fail "$sdc: $result" }
if { [regexp -all -line {^Warning} $text] } { fail "$sdc gave warnings" }

# Port budgets count from the register nearest the mean arrival, which here may lie inside a tile.
if { [array exists ::clock_arrival::chosen] } {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "budget reference: [join [split $key ,] { at }]"
  }
}

# ANNOTATION
# Every driver with a load must have parasitics. Unread inputs and open outputs have no wire to extract.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set unannotated {}
foreach line [split $text "\n"] {
  if { ![regexp {^ (\S+)$} $line -> name] } { continue }
  if { [string first / $name] < 0 } {
    set driver [get_ports -quiet $name]
    set net [get_nets -quiet $name]
  } else {
    set driver [get_pins -quiet $name]
    set net [get_nets -quiet -of_objects $driver]
  }
  if { ![llength $driver] } { fail "unannotated driver $name not found in the netlist" }
  if { $net in {{} NULL} } { continue }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if { [llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] } {
    lappend unannotated $name
  }
}
set file [open $reports/unannotated.rpt w]
puts $file [join $unannotated "\n"]
close $file
if { [llength $unannotated] } {
  fail "[llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
}

# CLOCKS
# A clock gate whose enable is held at 1 passes no rising edge here, so its registers show up as unconstrained.
# A register whose clock pin a tie cell holds and whose outputs drive no net (a spare flop) has no clock by design.
# Any other finding fails, as does a finding that lists no pin.
sta::redirect_string_begin
set clean [check_setup -verbose -no_clock -unconstrained_endpoints]
set text [sta::redirect_string_end]
set tied 0
set findings {}
set counts [dict create]
set section ""
foreach line [split [string trim $text] "\n"] {
  if { [regexp {^Warning: } $line] } {
    set section [regsub {^Warning: (.*)\.$} $line {\1}]
    dict set counts $section 0
    continue
  }
  set pin [string trim $line]
  if { [string match "*unclocked register/latch pins*" $section] } {
    if { [spare_clock_pin $pin] } {
      incr tied
      continue
    }
  }
  dict incr counts $section
  if { [dict get $counts $section] == 1 } { lappend findings "$section, first $pin" }
}
dict for {section count} $counts {
  if { $count == 0 && ![string match "*unclocked register/latch pins*" $section] } { lappend findings $section }
}
if { !$clean && ([llength $findings] || !$tied) } {
  fail "registers without a clock or unconstrained endpoints: [expr { [llength $findings] ? [lindex $findings 0] : [string trim $text] }]"
}
if { $tied } {
  puts "note: $tied clock pins of spare flops held by a tie cell, taken as unclocked by design"
}

# SLACK
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
set setup_count [sta::endpoint_violation_count max]
set hold_count [sta::endpoint_violation_count min]

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 \
  -fields {slew cap fanout} > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 \
  -fields {slew cap fanout} > $reports/hold.rpt

# TILE BOUNDARY
# Paths into a tile cross one of its data inputs, and paths out of it one of its outputs. The clock pin is left out,
# since every register path passes it.
set tile_inputs [get_pins -of_objects $tiles -filter "direction == input && name != clk"]
set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]
set boundary {}
foreach {side pins} [list into $tile_inputs out_of $tile_outputs] {
  foreach check {max min} {
    set ends [find_timing_paths -through $pins -path_delay $check -group_path_count 1 -endpoint_path_count 1]
    if { ![llength $ends] } { fail "no timed path $side the tiles" }
    dict set boundary $side $check [sta::time_sta_ui [[lindex $ends 0] slack]]
    report_checks -through $pins -path_delay $check -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
      -digits 1 -fields {slew cap fanout} > $reports/${side}_tiles_$check.rpt
  }
}

# SUMMARY
set file [open $reports/summary.tsv w]
puts $file [join [list mode corner setup_ps setup_tns_ps setup_endpoints hold_ps hold_tns_ps hold_endpoints \
  into_tiles_setup_ps into_tiles_hold_ps out_of_tiles_setup_ps out_of_tiles_hold_ps] "\t"]
puts $file [join [list $mode $corner [format %.1f $setup] [format %.1f $setup_tns] $setup_count \
  [format %.1f $hold] [format %.1f $hold_tns] $hold_count \
  [format %.1f [dict get $boundary into max]] [format %.1f [dict get $boundary into min]] \
  [format %.1f [dict get $boundary out_of max]] [format %.1f [dict get $boundary out_of min]]] "\t"]
close $file

puts [format "setup %8.1f ps  tns %10.1f ps  %6d endpoints" $setup $setup_tns $setup_count]
puts [format "hold  %8.1f ps  tns %10.1f ps  %6d endpoints" $hold $hold_tns $hold_count]
dict for {side checks} $boundary {
  puts [format "%-6s tiles  setup %8.1f ps  hold %8.1f ps" $side [dict get $checks max] [dict get $checks min]]
}

# CLOCK BALANCE
source [file join [file dirname [info script]] clock_balance.tcl]

if { $setup < 0 || $hold < 0 } {
  fail [format "setup %.1f ps, hold %.1f ps" $setup $hold]
}
puts [format "PASS flat %s %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
