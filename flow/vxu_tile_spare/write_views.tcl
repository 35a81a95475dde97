if { [info exists ::env(LEF)] } {
  # ABSTRACT
  # The tile blocks every layer it uses, so the top routes over it on M7 and above only.
  read_db $::env(DATABASE)
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
} else {
  # TIMING MODEL, ONE CORNER
  # The routed tile is timed on its own clock tree and extracted wires, so that the view carries the insertion
  # delay. The parasitics are read before the SDC, whose port budgets follow the mean clock arrival, and again
  # after it, because a load set after them is not timed until they are read again.
  foreach library $::env(LIBS) { read_liberty $library }
  read_db $::env(DATABASE)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $::env(SPEF)
  write_timing_model -library_name $::env(LIBRARY) -cell_name [[ord::get_db_block] getName] $::env(LIBERTY)

  # REGISTER LATENCY
  # The mean latency of the registers from the clock pin, midway between early and late, which the top balances its
  # own registers onto. The view's clock tree path arcs give only the two ends. Spare flops have their clock pin tied
  # and no clock, so only registers of a clock count.
  if { [info exists ::env(LATENCY)] } {
    set latencies {}
    foreach pin [all_registers -clock [all_clocks] -edge_triggered -clock_pins] {
      if { [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] } { continue }
      lappend latencies [expr { ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 }]
    }
    set file [open $::env(LATENCY) w]
    puts $file [format %.2f [expr { [tcl::mathop::+ {*}$latencies] / [llength $latencies] }]]
    close $file
  }
}
