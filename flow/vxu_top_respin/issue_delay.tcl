# The operand inputs have a minimum delay of 0 at the mean clock arrival. Their reference register gets no credit
# for the clock path that it shares with the capture register, so each misses hold at the fast corner by the early
# and late derates on the whole tree (about 22 ps) and the skew between the two registers. Each operand input
# already has its own port buffer, so that buffer becomes the smallest delay cell that covers the miss. Where the
# largest delay cell is not enough, one more delay cell goes behind it, sized the same way. Both are kept from the
# repair's own sizing, which otherwise turned them into fast buffers for setup slack that these paths do not need.
# The issue control inputs feed the decode, whose setup is short, and are left to the repair.
set ::delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set ::issue_setup_aim $::env(SETUP_SLACK_MARGIN)

# Sizes CELL up through the delay cells until PIN meets the hold aim, or the next size would break setup.
proc size_for_hold {cell pin} {
  foreach master $::delay_cells {
    set previous [get_property $cell ref_name]
    if {[lsearch $::delay_cells $previous] >= [lsearch $::delay_cells $master]} continue
    replace_cell $cell $master
    if {[get_property $pin slack_max] < $::issue_setup_aim} {
      replace_cell $cell $previous
      return
    }
    if {[get_property $pin slack_min] >= $::issue_hold_aim} return
  }
}

set chosen_cells {}
set outputs {}
set second_cells 0
foreach port [get_ports {iss_src_a[*] iss_src_b[*]}] {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  if {[llength $loads] != 1} {
    error "[get_full_name $port] drives [llength $loads] pins, not one port buffer"
  }
  set buffer [get_cells -of_objects $loads]
  if {![regexp {^(BUF|HB)} [get_property $buffer ref_name]]} continue
  unset_dont_touch $buffer
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  if {[get_property $output slack_min] < $::issue_hold_aim} {
    size_for_hold $buffer $output
  }

  # Second delay cell, kept from an earlier step or new
  set name issue_delay_[regsub -all {[^A-Za-z0-9]+} [get_full_name $port] _]
  set delay ""
  set next [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  if {[llength $next] == 1 && [string match ${name}* [get_full_name [get_cells -of_objects $next]]]} {
    set delay [get_cells -of_objects $next]
    unset_dont_touch $delay
  }
  if {$delay eq "" && [get_property $output slack_min] < $::issue_hold_aim
      && [get_property $output slack_max] >= $::issue_setup_aim} {
    set delay [insert_buffer -buffer_cell [lindex $::delay_cells 0] -net [get_nets -of_objects $output] \
      -buffer_name $name -net_name $name]
    set delay [get_cells [get_full_name $delay]]
  }
  if {$delay ne ""} {
    set delay_output [get_pins -of_objects $delay -filter "direction == output"]
    if {[get_property $delay_output slack_min] < $::issue_hold_aim} {
      size_for_hold $delay $delay_output
    }
    incr second_cells
    set output $delay_output
    set_dont_touch $delay
  }
  if {[string match HB* [get_property $buffer ref_name]]} {
    set_dont_touch $buffer
  }
  dict incr chosen_cells [get_property $buffer ref_name]
  lappend outputs $output
}
detailed_placement
puts "operand port buffers: $chosen_cells; $second_cells second delay cells"

set histogram {}
foreach output $outputs {
  dict incr histogram [expr {int(floor([get_property $output slack_min] / 4.0)) * 4}]
}
puts "operand input hold slack after the delay cells, 4 ps bins: [lsort -integer -stride 2 -index 0 $histogram]"
