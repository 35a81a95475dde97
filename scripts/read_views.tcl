source [file join [file dirname [info script]] tied_clock.tcl]
set label $::env(READ_LABEL)
set design $::env(READ_DESIGN)
set reports $::env(READ_REPORTS)
file mkdir $reports

proc fail { reason } {
  puts "FAIL read-back $::label: $reason"
  exit 1
}

# Runs one command and fails on any warning or error that it prints.
proc quietly { what args } {
  sta::redirect_string_begin
  set status [catch { {*}$args } result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set messages [regexp -all -line -inline {^(?:Warning|Error).*$} $text]
  if { $status } { fail "$what: $result" }
  if { [llength $messages] } { fail "$what: [llength $messages] warnings, first: [lindex $messages 0]" }
  return $result
}

# INPUTS
set libs $::env(READ_LIBS)
set netlist $::env(READ_NETLIST)
set spef $::env(READ_SPEF)
set sdc $::env(READ_SDC)
set block [expr { [info exists ::env(READ_BLOCK)] ? $::env(READ_BLOCK) : "" }]
set own_lib [expr { [info exists ::env(READ_OWN_LIB)] ? $::env(READ_OWN_LIB) : "" }]

if { ![llength $libs] } { fail "no Liberty given" }
foreach file [concat $libs $own_lib $netlist $spef $sdc] {
  if { ![file readable $file] } { fail "missing input $file" }
}

# LIBRARIES
# The cells' output-port timing groups draw the same warning from every file of the kit.
suppress_msg 1212
foreach lib $libs {
  quietly "Liberty $lib" read_liberty $lib
}

# NETLIST
quietly "netlist $netlist" read_verilog $netlist
if { ![quietly "link of $design" link_design -no_black_boxes $design] } { fail "$design did not link" }
puts "instances: [llength [get_cells *]]"

# BLOCK VIEW
# Each copy of the block must link to its Liberty cell.
if { $block ne "" } {
  set copies [get_cells -quiet -filter "ref_name == $block" *]
  if { ![llength $copies] } { fail "no instance of $block in $netlist" }
  foreach copy $copies {
    if { [get_lib_cells -quiet -of_objects $copy] eq "" } { fail "[get_full_name $copy] has no Liberty cell" }
  }
  puts "$block: [llength $copies] instances"
}

# PARASITICS
quietly "parasitics $spef" read_spef $spef

# CONSTRAINTS
# The chip lacks the sign-off procedures that place the port budgets, so the SDC must stand alone. Input delays are
# noted as it sets them, so that an input without one can be named afterwards.
set file [open $sdc]
set text [read $file]
close $file
if { [regexp -line {^\s*source\s+(\S+)} $text -> sourced] } { fail "$sdc sources $sourced" }

set delayed {}
rename set_input_delay sdc_set_input_delay
proc set_input_delay { args } {
  foreach port [lindex $args end] { dict set ::delayed [get_full_name $port] 1 }
  sdc_set_input_delay {*}$args
}
quietly "constraints $sdc" source $sdc

# ANNOTATION
# Every driver with a load must have parasitics. Unread inputs and open outputs have no wire to extract.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set unannotated {}
foreach line [split $text "\n"] {
  if { ![regexp {^ (\S+)$} $line -> name] } { continue }
  if { [string first / $name] < 0 } {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  }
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

# CONSTRAINED PORTS AND ENDPOINTS
sta::redirect_string_begin
set clean [check_setup -verbose -no_clock -unconstrained_endpoints]
set text [sta::redirect_string_end]
set file [open $reports/check_setup.rpt w]
puts -nonewline $file $text
close $file
# A register whose clock pin is held by a tie cell and whose outputs drive no net (a spare flop) has no clock by
# design. Any other finding fails, as does a finding that lists no pin.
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
  fail "check_setup: [expr { [llength $findings] ? [lindex $findings 0] : [string trim $text] }]"
}
if { $tied } {
  puts "note: $tied clock pins of spare flops held by a tie cell, taken as unclocked by design"
}

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
}
set undelayed {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if { $name in $clock_sources || [dict exists $delayed $name] } { continue }
  if { [sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1} } { continue }
  lappend undelayed $name
}
if { [llength $undelayed] } { fail "[llength $undelayed] inputs without an input delay, first [lindex $undelayed 0]" }

# BLOCK TIMING ARCS
# Paths must cross the block's data pins both ways, or its view has lost its arcs.
if { $block ne "" } {
  set block_inputs [get_pins -of_objects $copies -filter "direction == input && is_clock == 0"]
  set block_outputs [get_pins -of_objects $copies -filter "direction == output"]
  foreach {side pins} [list into $block_inputs out_of $block_outputs] {
    if { ![llength [find_timing_paths -through $pins -path_delay max -group_path_count 1]] } {
      fail "no timed path $side $block"
    }
  }
}

# OWN LIBERTY
# The level's own timing model must carry exactly the ports of its netlist.
if { $own_lib ne "" } {
  quietly "Liberty $own_lib" read_liberty $own_lib
  set cell [get_lib_cells -quiet */$design]
  if { $cell eq "" } { fail "$own_lib has no cell $design" }
  set netlist_ports {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    dict set netlist_ports $name 1
    dict set netlist_ports [regsub {\[\d+\]$} $name {}] 1
  }
  set lib_ports {}
  foreach port [get_lib_pins -of_objects $cell] { dict set lib_ports [get_name $port] 1 }
  set missing {}
  foreach port [dict keys $netlist_ports] {
    if { ![dict exists $lib_ports $port] } { lappend missing $port }
  }
  set extra {}
  foreach port [dict keys $lib_ports] {
    if { ![dict exists $netlist_ports $port] } { lappend extra $port }
  }
  if { [llength $missing] || [llength $extra] } {
    set first [lindex [concat $missing $extra] 0]
    fail "$own_lib lacks [llength $missing] ports of the netlist and has [llength $extra] others, first $first"
  }
  puts "own Liberty: [dict size $lib_ports] ports and buses"
}

# SLACK
# Slack is recorded here and judged by sign-off and flat timing, so a miss does not fail the read-back.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 1 > $reports/hold.rpt

set file [open $reports/summary.tsv w]
set figures [lmap value [list $setup $setup_tns $hold $hold_tns] { format %.1f $value }]
puts $file [join [concat [list $label] $figures] "\t"]
close $file
puts [format "PASS read-back %s: setup %.1f ps, hold %.1f ps" $label $setup $hold]
