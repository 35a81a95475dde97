proc setting { name } {
  if { ![info exists ::env($name)] } { error "synth.tcl: $name is not set" }
  return $::env($name)
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out

# LIBRARIES
set_thread_count [setting SYNTH_THREADS]
read_liberty {*}[setting SYNTH_LIBS]
set_dont_use [setting SYNTH_DONT_USE]
set_tie_cells -per_port

# DESIGN
read_rtl -top $top -ignore_assertions {*}[setting SYNTH_FILES]

# Registers keep their RTL names and bits, so that the sign-off register match and the scan swap find every one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if { [setting SYNTH_KEEP] ne "" } {
  set_keep_hierarchy {*}[setting SYNTH_KEEP]
}

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# SYNTHESIS
synthesize -effort [setting SYNTH_EFFORT] -stages $out/stages

# RESULTS
write_netlist $out/$top.v
write_register_record $out/registers.txt
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
