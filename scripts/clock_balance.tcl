# Sourced by flat_timing.tcl once the whole block is linked, annotated and constrained, at one corner.

# WINDOW
# Sign-off holds every register on a port path within 5% of the period of the mean clock arrival (34 ps in func,
# 500 ps in shift), and the same window is applied here across both levels, to the port registers of the top and of
# every tile.
set balance_clock core_clk
set balance_period [get_property [get_clocks $balance_clock] period]
set balance_window [expr {0.05 * $balance_period}]

proc balance_fail { reason } {
  puts "FAIL balance $::mode $::corner: $reason"
  set ::balance_failed 1
}
set ::balance_failed 0

# Latency of a register's clock pin, midway between the early and the late arrival, as sign-off takes it.
proc clock_latency { pin } {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { $early eq "" || $late eq "" } { return "" }
  expr { ($early + $late) / 2.0 }
}

# The cell that owns a pin, unless it is a clock gate.
proc register_of { pin } {
  if { [catch { get_cells -quiet -of_objects $pin } cell] || $cell eq "" } { return "" }
  if { [string match ICG* [get_property $cell ref_name]] } { return "" }
  return [get_full_name $cell]
}

# REGISTERS
set latencies [dict create]
foreach pin [all_registers -rise_clock $balance_clock -edge_triggered -clock_pins] {
  set cell [register_of $pin]
  if { $cell eq "" } { continue }
  set time [clock_latency $pin]
  if { $time eq "" } { balance_fail "no clock arrival at [get_full_name $pin]"; continue }
  dict set latencies $cell $time
}
if { ![dict size $latencies] } { balance_fail "no register on $balance_clock" }

# PORT REGISTERS
# Registers that start or end the worst paths through the given pins, so the first register behind an input and the
# last one ahead of an output.
proc path_registers { side per_endpoint args } {
  set found [dict create]
  foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 100000 -endpoint_path_count $per_endpoint] {
    set register [register_of [get_property $path $side]]
    if { [dict exists $::latencies $register] } { dict set found $register 1 }
  }
  return [dict keys $found]
}

# The first register behind each of the top's core-domain inputs and the last one ahead of each output. Scan ports
# are left out, since they are timed at the shift rate.
set top_inputs [get_ports {iss_valid iss_op[*] iss_width[*] iss_src_a[*] iss_src_b[*] rst_n}]
set top_outputs [get_ports {res_valid res_data[*] res_par[*] res_chk_valid res_chk_err err_irq}]
set top_ports [path_registers endpoint 1 -from $top_inputs]
set top_ports [lsort -unique [concat $top_ports [path_registers startpoint 8 -to $top_outputs]]]

# A tile's port registers end the paths through its data inputs and start those through its outputs.
set tile_inputs [get_pins -of_objects $tiles -filter "direction == input && name != clk && name != scan_en"]
set tile_inputs [lmap pin $tile_inputs { if { [string match */scan_in* [get_full_name $pin]] } continue; set pin }]
set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]
set tile_outputs [lmap pin $tile_outputs { if { [string match */scan_out* [get_full_name $pin]] } continue; set pin }]
set tile_ports [path_registers endpoint 1 -through $tile_inputs]
set tile_ports [lsort -unique [concat $tile_ports [path_registers startpoint 8 -through $tile_outputs]]]
if { ![llength $top_ports] } { balance_fail "no port register found at the top's ports" }
if { ![llength $tile_ports] } { balance_fail "no port register found at the tiles' pins" }

# GROUPS
proc group_of { register } {
  if { [regexp {^(g_tile\[\d+\])\.u_tile/} $register -> tile] } { return $tile }
  return top
}
set groups [dict create]
dict for {register time} $latencies {
  dict lappend groups [group_of $register] $time
}
set port_groups [dict create]
foreach register [concat $top_ports $tile_ports] {
  dict lappend port_groups "[group_of $register] ports" [dict get $latencies $register]
}

set all_times [dict values $latencies]
set flat_mean [expr { [tcl::mathop::+ {*}$all_times] / [llength $all_times] }]
set top_mean [expr { [tcl::mathop::+ {*}[dict get $groups top]] / [llength [dict get $groups top]] }]

# REPORT
set file [open $reports/clock_balance.tsv w]
puts $file [join {mode corner group registers min_ps mean_ps max_ps mean_from_flat_ps worst_from_flat_ps} "\t"]
foreach {name times} [concat [dict get $groups] [dict get $port_groups]] {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  set worst [expr { max(abs($low - $flat_mean), abs($high - $flat_mean)) }]
  puts $file [join [list $mode $corner [string map {" " _} $name] [llength $times] [format %.1f $low] [format %.1f $mean] \
    [format %.1f $high] [format %+.1f [expr { $mean - $flat_mean }]] [format %.1f $worst]] "\t"]
  puts [format "%-18s %6d registers  %7.1f %7.1f %7.1f ps  mean %+6.1f ps from the flat mean, worst %5.1f ps" \
    $name [llength $times] $low $mean $high [expr { $mean - $flat_mean }] $worst]
  if { [string match "* ports" $name] && $worst > $balance_window } {
    balance_fail [format "%s: a register %.1f ps from the flat mean %.1f ps, over %.1f ps" $name $worst $flat_mean $balance_window]
  }
}
close $file

# The top's own sign-off counts its port budgets from its own registers alone, and the flat session from every
# register of the block. The difference between the two means is what the flat budgets move by.
puts [format "flat mean %.1f ps, top's own mean %.1f ps, difference %+.1f ps" $flat_mean $top_mean [expr { $flat_mean - $top_mean }]]
set file [open $reports/clock_balance.tsv a]
puts $file [join [list $mode $corner reference [llength $all_times] {} [format %.1f $flat_mean] {} \
  [format %+.1f [expr { $top_mean - $flat_mean }]] {}] "\t"]
close $file

if { !$::balance_failed } {
  puts [format "PASS balance %s %s: port registers within %.1f ps of the flat mean %.1f ps" $mode $corner $balance_window $flat_mean]
}
