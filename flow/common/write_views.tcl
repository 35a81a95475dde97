if { [info exists ::env(LEF)] } {
  # ABSTRACT
  # The tile blocks every layer it uses, so the top routes over it on M7 and above only.
  read_db $::env(DATABASE)
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
} else {
  # TIMING MODEL, ONE CORNER
  foreach library $::env(LIBS) { read_liberty $library }
  read_db $::env(DATABASE)
  read_sdc $::env(SDC)
  source $::env(RC_SETTINGS)
  estimate_parasitics -placement
  write_timing_model -library_name $::env(LIBRARY) -cell_name [[ord::get_db_block] getName] $::env(LIBERTY)
}
