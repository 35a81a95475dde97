# Slack at the least-slack ends of a layout, hold at the fast corner and setup at the slow one, as read by the
# router's timer from the flow's database and constraints or in a flow step's own session, or by the sign-off timer
# from sign-off's netlist, parasitics and constraints for one mode and corner. Writes one line an end to CORR_OUT:
# check, corner, end, start, launch and capture clock, slack in ps. With CORR_ENDS, the ends listed there are read as
# well, and with CORR_PATHS the paths listed there are reported in full.
set ::timer $::env(CORR_TIMER)
set count $::env(CORR_COUNT)
set out_file $::env(CORR_OUT)

proc fail {reason} {
  puts "FAIL correlation: $reason"
  exit 1
}

# LOAD
# Sign-off's own constraints, as it wrote them, are in ns.
proc read_constraints {sdc} {
  set ::clock_tree_built 1
  set sign_off_units [string match *effective.sdc $sdc]
  if {$sign_off_units} { set_cmd_units -time ns }
  uplevel #0 [list source $sdc]
  if {$sign_off_units} { set_cmd_units -time ps }
}

if {$::timer eq "session"} {
  set checks {hold fast setup slow}
} elseif {$::timer eq "flow"} {
  set corners [expr {[info exists ::env(CORR_CORNERS)] ? $::env(CORR_CORNERS) : "slow fast"}]
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(CORR_LIBS_[string toupper $corner]) { read_liberty -corner $corner $lib }
  }
  read_db $::env(CORR_DB)
  read_constraints $::env(CORR_SDC)
  # Parasitics: the flow's own estimate from the global routes, as its repair reads them, or extracted ones
  if {$::env(CORR_SPEF_SLOW) eq "global_routing"} {
    source $::env(CORR_WIRE_RC)
    set_extraction_rules_file $::env(CORR_RULES)
    if {[info exists ::env(CORR_ESTIMATE_TCL)] && $::env(CORR_ESTIMATE_TCL) ne ""} { source $::env(CORR_ESTIMATE_TCL) }
    estimate_parasitics -global_routing
  } else {
    foreach corner $corners {
      set spef $::env(CORR_SPEF_[string toupper $corner])
      if {![file readable $spef]} { fail "missing $spef" }
      read_spef -corner $corner $spef
    }
  }
  set checks {}
  if {"fast" in $corners} { lappend checks hold fast }
  if {"slow" in $corners} { lappend checks setup slow }
} else {
  set corner $::env(CORR_CORNER)
  foreach lib $::env(CORR_LIBS) { read_liberty $lib }
  read_verilog $::env(CORR_NETLIST)
  set design [expr {[info exists ::env(CORR_DESIGN)] ? $::env(CORR_DESIGN) : "vxu_top"}]
  if {![link_design $design]} { fail "$design did not link" }
  if {![read_spef $::env(CORR_SPEF)]} { fail "parasitics $::env(CORR_SPEF) not read" }
  read_constraints $::env(CORR_SDC)
  set checks [dict get {FF {hold FF} SS {setup SS}} $corner]
}
foreach name {core_outside axi_outside} {
  if {[info exists $name]} {
    set words [set $name]
    puts "$name reference [get_full_name [lindex $words 3]]"
  }
}

# ENDS
proc corner_args {corner} {
  if {$::timer ne "signoff"} { return [list -corner $corner] }
  return {}
}

proc path_line {check corner path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  set slack [get_property $path slack]
  format "%s\t%s\t%s\t%s\t%s\t%s\t%.2f" $check $corner [get_full_name $end] [get_full_name $start] \
    [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}] $slack
}

set lines {}
foreach {check corner} $checks {
  set delay [dict get {hold min setup max} $check]
  set paths [find_timing_paths -path_delay $delay {*}[corner_args $corner] -group_path_count $count \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  if {![llength $paths]} { fail "no $check path at $corner" }
  foreach path [lrange $paths 0 [expr {$count - 1}]] {
    lappend lines "worst\t[path_line $check $corner $path]"
  }

  # A few ends of each kind, so that kinds with more slack are compared too
  set kinds [list \
    [list -from [all_inputs]] \
    [list -to [all_outputs]] \
    [list -from [all_registers -clock axi_clk -clock_pins] -to [all_registers -clock core_clk -data_pins]] \
    [list -from [all_registers -clock core_clk -clock_pins] -to [all_registers -clock axi_clk -data_pins]] \
    [list -to [get_pins -quiet */SI]]]
  foreach selection $kinds {
    set paths [find_timing_paths {*}$selection -path_delay $delay {*}[corner_args $corner] -group_path_count 5 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    foreach path [lrange $paths 0 4] {
      lappend lines "kind\t[path_line $check $corner $path]"
    }
  }
}

if {[info exists ::env(CORR_ENDS)] && $::env(CORR_ENDS) ne ""} {
  set file [open $::env(CORR_ENDS)]
  foreach line [split [string trim [read $file]] "\n"] {
    lassign [split $line "\t"] check name
    foreach {wanted corner} $checks {
      if {$wanted ne $check} continue
      set pins [get_pins -quiet $name]
      if {![llength $pins]} { set pins [get_ports -quiet $name] }
      if {![llength $pins]} { fail "no pin or port $name" }
      set delay [dict get {hold min setup max} $check]
      set paths [find_timing_paths -to $pins -path_delay $delay {*}[corner_args $corner]]
      if {![llength $paths]} {
        lappend lines "listed\t$check\t$corner\t$name\t-\t-\t-\tuntimed"
      } else {
        lappend lines "listed\t[path_line $check $corner [lindex $paths 0]]"
      }
    }
  }
  close $file
}

# Paths taken apart, one line each in CORR_PATHS: check, start, end
if {[info exists ::env(CORR_PATHS)] && $::env(CORR_PATHS) ne ""} {
  set file [open $::env(CORR_PATHS)]
  set report [open [file rootname $out_file].paths w]
  foreach line [split [string trim [read $file]] "\n"] {
    lassign [split $line "\t"] check start end
    foreach {wanted corner} $checks {
      if {$wanted ne $check} continue
      set from [get_pins -quiet $start]
      if {![llength $from]} { set from [get_ports $start] }
      set to [get_pins -quiet $end]
      if {![llength $to]} { set to [get_ports $end] }
      sta::redirect_string_begin
      report_checks -from $from -to $to -path_delay [dict get {hold min setup max} $check] {*}[corner_args $corner] \
        -format full_clock_expanded -fields {cap slew} -digits 2
      puts $report "### $check $corner $start -> $end\n[sta::redirect_string_end]"
    }
  }
  close $file
  close $report
}

set file [open $out_file w]
puts $file [join $lines "\n"]
close $file
puts "PASS correlation: [llength $lines] ends written to $out_file"
