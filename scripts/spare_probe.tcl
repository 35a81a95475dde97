foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

set block [ord::get_db_block]
set prefix $::env(SPARES)
set case $::env(CASE)

proc drop_wire { net } {
  if { [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
}

set clusters {}
foreach inst [$block getInsts] {
  if { [regexp "^(${prefix}_c\\d+)_" [$inst getName] -> cluster] } { lappend clusters $cluster }
}
set clusters [lsort -unique $clusters]
if { [llength $clusters] < 2 } { error "fewer than two spare clusters in $::env(DEF)" }
set first [lindex $clusters 0]

# BAD COPIES
switch $case {
  unchanged {}
  cluster_removed {
    set cluster [lindex $clusters [expr { [llength $clusters] / 2 }]]
    foreach inst [$block getInsts] {
      if { [string match ${cluster}_* [$inst getName]] } { odb::dbInst_destroy $inst }
    }
    odb::dbNet_destroy [$block findNet ${cluster}_tie]
    puts "removed $cluster"
  }
  input_floating {
    set pin [[$block findInst ${first}_nand2_0] findITerm A]
    drop_wire [$pin getNet]
    $pin disconnect
    puts "disconnected ${first}_nand2_0/A"
  }
  scan_chain {
    # Cut the first link found between two scan flops and route the chain through the spare flop.
    set spare [$block findInst ${first}_flop_0]
    set link ""
    foreach inst [$block getInsts] {
      if { ![string match SDFH* [[$inst getMaster] getName]] || [string match ${prefix}_* [$inst getName]] } { continue }
      set net [[$inst findITerm QN] getNet]
      if { $net eq "NULL" } { continue }
      foreach iterm [$net getITerms] {
        if { [[$iterm getMTerm] getName] eq "SI" && ![string match ${prefix}_* [[$iterm getInst] getName]] } {
          set link [list $inst $net $iterm]
          break
        }
      }
      if { $link ne "" } { break }
    }
    if { $link eq "" } { error "no flop drives another flop's SI directly" }
    lassign $link driver chain_net next_si

    set spare_si [$spare findITerm SI]
    drop_wire [$spare_si getNet]
    drop_wire $chain_net
    $spare_si disconnect
    $spare_si connect $chain_net
    $next_si disconnect
    set spare_net [odb::dbNet_create $block ${first}_flop_0_scan]
    [$spare findITerm QN] connect $spare_net
    $next_si connect $spare_net
    puts "chain [$driver getName]/QN -> [$spare getName]/SI, QN -> [[$next_si getInst] getName]/SI"
  }
  clock_floating {
    set pin [[$block findInst ${first}_flop_0] findITerm CLK]
    drop_wire [$pin getNet]
    $pin disconnect
    puts "disconnected ${first}_flop_0/CLK"
  }
  design_clock_tied {
    # A design register keeps its output net and loses its clock to a spare cluster's tie cell.
    set register ""
    foreach inst [$block getInsts] {
      if { ![string match SDFH* [[$inst getMaster] getName]] || [string match ${prefix}_* [$inst getName]] } { continue }
      set clock [$inst findITerm CLK]
      if { [$clock getNet] eq "NULL" || [[$inst findITerm QN] getNet] eq "NULL" } { continue }
      set register $inst
      break
    }
    if { $register eq "" } { error "no clocked design register with an output net" }
    set clock [$register findITerm CLK]
    drop_wire [$clock getNet]
    $clock disconnect
    set tie [$block findNet ${first}_tie]
    if { $tie eq "NULL" } { error "no net ${first}_tie" }
    drop_wire $tie
    $clock connect $tie
    puts "connected [$register getName]/CLK to ${first}_tie"
  }
  default { error "unknown case $case" }
}

write_def $::env(OUT)
