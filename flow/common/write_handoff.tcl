switch $::env(VIEW) {
  netlist {
    # NETLISTS
    # Fill, tap and decap cells have no signal pins. They are left out of the logical netlist and kept, with every
    # supply connection, in the physical one.
    read_db $::env(DATABASE)
    set physical_masters {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        set signal_terms [lmap term [$master getMTerms] {
          if { [$term getSigType] in {POWER GROUND} } { continue }
          set term
        }]
        if { ![llength $signal_terms] } { lappend physical_masters [$master getName] }
      }
    }
    write_verilog -remove_cells $physical_masters $::env(NETLIST)
    write_verilog -include_pwr_gnd $::env(PHYSICAL_NETLIST)
  }

  parasitics {
    # PARASITICS, ONE CORNER
    # The via resistances come from the database, where the flow set them. ASAP7 has one set of extraction rules,
    # so the three corners' files hold the same values.
    read_db $::env(DATABASE)
    define_process_corner -ext_model_index 0 $::env(CORNER)
    extract_parasitics -ext_model_file $::env(RULES)
    write_spef $::env(SPEF)
  }

  constraints {
    # CONSTRAINTS OF ONE MODE
    # All three corners are loaded, so that the port budgets refer to the register nearest the mean clock arrival
    # at every corner, which is the one reference that the chip can use at each of them.
    set corners $::env(CORNERS)
    define_corners {*}$corners
    foreach corner $corners {
      foreach library $::env(LIBS_$corner) { read_liberty -corner $corner $library }
    }
    read_db $::env(DATABASE)
    foreach corner $corners {
      read_spef -corner $corner $::env(SPEF_$corner)
    }
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    write_sdc -no_timestamp $::env(SDC_OUT)

    # write_sdc names the library of the first corner in every set_driving_cell, which a session at another corner
    # can't find, so the name is taken out and the cell is found in whichever library is loaded.
    set file [open $::env(SDC_OUT)]
    set text [read $file]
    close $file
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
    set file [open $::env(SDC_OUT) w]
    puts -nonewline $file $text
    close $file
  }
}
