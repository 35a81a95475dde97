set label $::env(READ_LABEL)
set listing_file $::env(READ_LISTING)

proc fail { reason } {
  puts "FAIL physical netlist read-back $::label: $reason"
  exit 1
}

# Each instance with its master and every connected pin, supply pins included, as {name master {pin net ...}}.
# The Verilog reader keeps a divider inside an escaped name as "\/", where the database holds a plain "/".
proc instance_listing { block } {
  set listing {}
  foreach inst [$block getInsts] {
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" } { continue }
      lappend connections [[$iterm getMTerm] getName] [string map {\\/ /} [$net getName]]
    }
    set name [string map {\\/ /} [$inst getName]]
    dict set listing $name [list [[$inst getMaster] getName] [lsort -stride 2 $connections]]
  }
  return $listing
}

switch $::env(READ_STEP) {
  database {
    # ROUTED DATABASE
    # The router alone reads the flow's database, so its instances are listed here for the netlist session.
    if { ![file readable $::env(DATABASE)] } { fail "missing input $::env(DATABASE)" }
    read_db $::env(DATABASE)
    set listing [instance_listing [ord::get_db_block]]
    set file [open $listing_file w]
    dict for {name entry} $listing { puts $file [list $name {*}$entry] }
    close $file
    puts "listed [dict size $listing] instances of [[ord::get_db_block] getName]"
  }

  netlists {
    set design $::env(READ_DESIGN)
    set reports $::env(READ_REPORTS)
    file mkdir $reports
    set physical $::env(READ_PHYSICAL)
    set plain $::env(READ_NETLIST)
    set final $::env(READ_FINAL)
    foreach file [concat $::env(READ_LEFS) $::env(READ_LIBS) $physical $plain $final $listing_file] {
      if { ![file readable $file] } { fail "missing input $file" }
    }

    # Runs one command and returns its warnings and errors.
    proc messages { what args } {
      utl::teeStringBegin
      set status [catch { {*}$args } result]
      set text [utl::teeStringEnd]
      set found [regexp -all -line -inline {^\[(?:WARNING|ERROR|CRITICAL)[^\n]*$} $text]
      if { $status } { fail "$what: [lindex [concat [lsearch -all -inline $found {\[ERROR*}] [list $result]] 0]" }
      return $found
    }

    proc quietly { what args } {
      set found [messages $what {*}$args]
      if { [llength $found] } { fail "$what: [llength $found] warnings, first: [lindex $found 0]" }
    }

    # Reads and links one netlist, and allows only physical cells without a timing model.
    proc read_netlist { netlist } {
      quietly "netlist $netlist" read_verilog $netlist
      foreach message [messages "link of $netlist" link_design $::design] {
        if { [regexp {ORD-2011\] LEF master (\S+) has no liberty cell} $message -> name] && [physical_only $name] } {
          continue
        }
        fail "link of $netlist: $message"
      }
      set block [ord::get_db_block]
      if { $block eq "NULL" || [$block getName] ne $::design } { fail "$netlist did not link as $::design" }
      return [instance_listing $block]
    }

    proc physical_only { master_name } {
      foreach term [[[ord::get_db] findMaster $master_name] getMTerms] {
        if { [$term getSigType] ni {POWER GROUND} } { return 0 }
      }
      return 1
    }

    proc class { master_name } {
      set master [[ord::get_db] findMaster $master_name]
      if { [$master isBlock] } { return block }
      switch [$master getType] {
        CORE_WELLTAP { return tap }
        CORE_SPACER { return [expr { [string match DECAP* $master_name] ? "decap" : "fill" }] }
      }
      return logic
    }

    # Compares two listings, every pin of every instance, or the signal pins of the instances that have any.
    proc compare { what expected found scope } {
      set missing {}
      set extra {}
      set differ {}
      dict for {name entry} $expected {
        lassign $entry master connections
        if { $scope eq "signals" } {
          if { [physical_only $master] } { continue }
          set connections [signal_connections $master $connections]
        }
        if { ![dict exists $found $name] } {
          lappend missing $name
          continue
        }
        lassign [dict get $found $name] found_master found_connections
        if { $scope eq "signals" } { set found_connections [signal_connections $found_master $found_connections] }
        if { $found_master ne $master || $found_connections ne $connections } {
          lappend differ "$name: $found_master {$found_connections}, expected $master {$connections}"
        }
      }
      dict for {name entry} $found {
        if { ![dict exists $expected $name] } { lappend extra $name }
      }
      set file [open $::reports/[string map {" " _} $what].rpt w]
      foreach name $missing { puts $file "missing $name" }
      foreach name $extra { puts $file "extra $name" }
      foreach line $differ { puts $file "differs $line" }
      close $file
      if { [llength $missing] || [llength $extra] || [llength $differ] } {
        set first [lindex [concat $missing $extra $differ] 0]
        set counts "[llength $missing] instances missing, [llength $extra] extra, [llength $differ] differ"
        fail "$what: $counts, first $first"
      }
    }

    proc signal_connections { master_name connections } {
      set master [[ord::get_db] findMaster $master_name]
      set signals {}
      foreach {pin net} $connections {
        if { [[$master findMTerm $pin] getSigType] in {POWER GROUND} } { continue }
        lappend signals $pin $net
      }
      return $signals
    }

    # LIBRARIES
    # The kit's cells come from their LEF, and their timing from the slow corner's Liberty. Fill, tap and decap
    # cells have no Liberty. The cells' output-port timing groups draw the same warning from every file of the kit.
    suppress_message STA 1212
    foreach lef $::env(READ_LEFS) { quietly "LEF $lef" read_lef $lef }
    foreach lib $::env(READ_LIBS) { quietly "Liberty $lib" read_liberty $lib }

    # DATABASE LISTING
    set file [open $listing_file]
    set database {}
    foreach line [split [string trimright [read $file] "\n"] "\n"] {
      dict set database [lindex $line 0] [lrange $line 1 2]
    }
    close $file

    # PLAIN AND FINAL NETLISTS
    # The plain netlist must be the flow's final netlist, instance for instance and net for net. The physical netlist
    # is read last, because replacing its design takes a minute.
    set plain_listing [read_netlist $plain]
    set final_listing [read_netlist $final]
    compare "plain against final" $final_listing $plain_listing all

    # PHYSICAL NETLIST
    # It must hold exactly the database's instances, each of the same master and on the same nets, supply pins
    # included, and every cell with signal pins must be the plain netlist's, on the same signal nets.
    set physical_listing [read_netlist $physical]
    compare "physical against database" $database $physical_listing all
    compare "plain against physical" $physical_listing $plain_listing signals
    set counts {}
    dict for {name entry} $physical_listing { dict incr counts [class [lindex $entry 0]] }
    set summary [lmap kind {logic block tap fill decap} {
      if { ![dict exists $counts $kind] } { continue }
      format "%d %s" [dict get $counts $kind] $kind
    }]

    puts "PASS physical netlist read-back $label: [dict size $physical_listing] instances ([join $summary {, }]),\
      [dict size $plain_listing] in the plain netlist"
  }
}
