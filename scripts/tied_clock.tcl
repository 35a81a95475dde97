# SPARE FLOP CLOCKS
# check_setup lists a register whose clock pin a tie cell holds among the unclocked register pins. Such a register
# is a spare flop, with no clock by design, only when none of its outputs drives a net: a design register that
# keeps its output net and lost its clock to a tie cell is a fault. Used by the landing flow check, the hand-off
# read-back and flat timing, in OpenROAD and in OpenSTA alike.
proc spare_clock_pin { name } {
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } { return 0 }
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if { [llength $drivers] != 1 } { return 0 }
  if { ![string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]] } { return 0 }
  # get_nets gives a NULL object for an open pin, so the pin's own net is asked for.
  foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
    if { [$output net] ni {"" NULL} } { return 0 }
  }
  return 1
}
