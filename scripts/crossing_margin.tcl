# Margins on the crossings between the register domain (axi_clk) and the core (core_clk), register to register, in
# both directions, at one corner: hold and setup of the worst path each way, with the path. The top is read with the
# tile's timing view, as sign-off reads it, from the sign-off run's netlist and parasitics and the block's functional
# constraints. Fails on a missing input, a parasitics warning, a direction without a timed path, or a margin under
# CROSS_MIN_PS.
set corner $::env(CROSS_CORNER)
set min_ps $::env(CROSS_MIN_PS)

proc fail { reason } {
  puts "FAIL crossings $::corner: $reason"
  exit 1
}

set libs $::env(CROSS_LIBS)
set tile_view $::env(CROSS_TILE_VIEW)
set netlist $::env(CROSS_NETLIST)
set spef $::env(CROSS_SPEF)
set sdc $::env(CROSS_SDC)
if { ![llength $libs] } { fail "no cell Liberty given" }
foreach file [concat $libs $tile_view $netlist $spef $sdc] {
  if { ![file readable $file] } { fail "missing input $file" }
}

suppress_msg 1212
foreach lib [concat $libs $tile_view] {
  read_liberty $lib
}
read_verilog $netlist
set design [expr {[info exists ::env(CROSS_DESIGN)] ? $::env(CROSS_DESIGN) : "vxu_top"}]
if { ![link_design -no_black_boxes $design] } { fail "$design did not link" }

sta::redirect_string_begin
set status [catch { read_spef $spef } result]
set text [sta::redirect_string_end]
if { $status || !$result || [regexp -all -line {^(Warning|Error)} $text] } { fail "parasitics $spef: $text $result" }

set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch { source $sdc } result]
set text [sta::redirect_string_end]
if { $status } { fail "$sdc: $result" }
if { [regexp -all -line {^Warning} $text] } { fail "$sdc gave warnings: $text" }

# One line a direction and check, and the worst path of each below.
set failed 0
puts [format "%-26s %-5s %6s %10s  %s" direction check paths "slack ps" "worst path"]
foreach {from to} {axi_clk core_clk core_clk axi_clk} {
  set launch [all_registers -clock $from -clock_pins]
  set capture [all_registers -clock $to -data_pins]
  if { ![llength $launch] || ![llength $capture] } { fail "no registers on $from or $to" }
  foreach {check delay} {hold min setup max} {
    set paths [find_timing_paths -from $launch -to $capture -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    if { ![llength $paths] } {
      puts "FAIL crossings $corner: no timed $check path from $from to $to registers"
      incr failed
      continue
    }
    set worst [lindex $paths 0]
    set slack [expr { [get_property $worst slack] }]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    puts [format "%-26s %-5s %6d %10.2f  %s to %s" "$from to $to" $check [llength $paths] $slack $start $end]
    if { $check eq "hold" && $slack < $min_ps } {
      puts "FAIL crossings $corner: hold from $from to $to is $slack ps, under $min_ps ps"
      incr failed
    }
    if { $check eq "setup" && $slack < 0 } {
      puts "FAIL crossings $corner: setup from $from to $to is $slack ps"
      incr failed
    }
    set ::crossing_path($from,$check) [list $start $end]
  }
}
foreach {from to} {axi_clk core_clk core_clk axi_clk} {
  foreach check {hold setup} {
    if { [info exists ::crossing_path($from,$check)] } {
      puts "\n$check, $from to $to, $corner:"
      lassign $::crossing_path($from,$check) start end
      report_checks -from [get_pins $start] -to [get_pins $end] -path_delay [expr {$check eq "hold" ? "min" : "max"}] \
        -format full_clock_expanded -digits 2
    }
  }
}
if { $failed } {
  exit 1
}
puts "PASS crossings $corner: hold at least $min_ps ps and setup at least 0 in both directions"
