foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)
read_sdc $::env(SDC)
source [file join [file dirname [info script]] tied_clock.tcl]

set level $::env(LEVEL)
set stage $::env(STAGE)
set block [ord::get_db_block]
set failures 0

proc check { name passed detail } {
  puts [format "%-4s %-20s %s" [expr { $passed ? "PASS" : "FAIL" }] $name $detail]
  if { !$passed } { incr ::failures }
}

proc first_names { names } {
  set shown [join [lrange $names 0 4] ", "]
  if { [llength $names] > 5 } { append shown " and [expr { [llength $names] - 5 }] more" }
  return $shown
}

# PENDING
# Rows LEVEL.flow.ITEM excuse a negative slack of the flow. Sign-off reads every key with a colon as its own, so these
# keys have none. A row that excuses nothing fails, as sign-off's own do.
set pending {}
if { [file exists $::env(PENDING)] } {
  set file [open $::env(PENDING)]
  foreach line [split [read $file] "\n"] {
    if { ![regexp {^\s*([^#\s]\S*)\s*(.*)$} $line -> key reason] } { continue }
    if { ![regexp {^([^.:]+)\.flow\.([^:]*)$} $key -> name item] } { continue }
    if { ![string match $name $level] } { continue }
    if { $item eq "" || [string trim $reason] eq "" } {
      check pending_row 0 "$key needs an item, a figure and a reason"
      continue
    }
    dict set pending $key [list $item 0]
  }
  close $file
}

proc pending_key { item } {
  foreach key [dict keys $::pending] {
    if { [string match [lindex [dict get $::pending $key] 0] $item] } {
      dict set ::pending $key [list [lindex [dict get $::pending $key] 0] 1]
      return $key
    }
  }
  return ""
}

# CONSTRAINTS
# check_setup returns 1 when it finds nothing. A register whose clock pin a tie cell holds and whose outputs drive
# no net (a spare flop) has no clock by design, and any other finding fails, as does a finding that lists no pin.
sta::redirect_string_begin
set clean [check_setup -verbose]
set text [sta::redirect_string_end]
puts -nonewline $text
set tied 0
set findings {}
set counts [dict create]
set section ""
foreach line [split [string trim $text] "\n"] {
  if { [regexp {^Warning: } $line] } {
    set section $line
    dict set counts $section 0
    continue
  }
  set pin [string trim $line]
  if { [string match "*unclocked register/latch pins*" $section] } {
    if { [spare_clock_pin $pin] } {
      incr tied
      continue
    }
  }
  dict incr counts $section
  if { [dict get $counts $section] == 1 } { lappend findings "$section $pin" }
}
dict for {section count} $counts {
  if { $count == 0 && ![string match "*unclocked register/latch pins*" $section] } { lappend findings $section }
}
check constrained [expr { $clean == 1 || ([llength $findings] == 0 && $tied > 0) }] \
  "check_setup on $::env(SDC)[expr { $tied ? ", $tied clock pins of spare flops held by a tie cell" : "" }]"

# FLOW REPORTS
set figures {}
if { [file exists $::env(FINDINGS)] } {
  set file [open $::env(FINDINGS)]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^#} $line] } {
      puts "     $line"
      continue
    }
    if { [regexp {^(\S+)\s+(\S+)\s*(.*)$} $line -> item value detail] } {
      lappend figures [list $item $value $detail]
    }
  }
  close $file
} else {
  check flow_reports 0 "no findings file $::env(FINDINGS)"
}

set seen {}
foreach figure $figures {
  lassign $figure item value detail
  lappend seen $item
  if { $item eq "missing" } {
    check flow_reports 0 "missing $detail"
  } elseif { $item eq "sdc_warnings" } {
    check sdc_matches [expr { $value == 0 }] "$value warning(s) while the constraints were read"
  } elseif { $item eq "router_drc" } {
    check router_drc [expr { $value == 0 }] "$value violation(s) $detail"
  } elseif { [regexp {^(setup|hold)_} $item] } {
    if { ![string is double -strict $value] } {
      check $item 0 "unparsed figure '$value'"
    } elseif { $value >= 0 } {
      check $item 1 "$value $detail"
    } else {
      set key [pending_key $item]
      if { $key ne "" } {
        check $item 1 "$value $detail, pending as $key"
      } else {
        check $item 0 "$value $detail"
      }
    }
  } else {
    check flow_reports 0 "unknown finding $item"
  }
}
foreach item [list sdc_warnings setup_$stage hold_$stage] {
  if { [lsearch -exact $seen $item] < 0 && [lsearch -exact $seen missing] < 0 } {
    check flow_reports 0 "no figure $item"
  }
}
if { $stage eq "final" && [lsearch -exact $seen router_drc] < 0 && [lsearch -exact $seen missing] < 0 } {
  check flow_reports 0 "no router DRC count"
}

# MACROS
# A macro must be placed, inside the core, clear of every other macro, on the manufacturing grid and on the rows'
# site grid, and in the orientation that the floorplan requires.
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_y0 [lindex [[lindex $rows 0] getOrigin] 1]
foreach row $rows { set row_y0 [expr { min($row_y0, [lindex [$row getOrigin] 1]) }] }
set orientation $::env(MACRO_ORIENTATION)

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { lappend macros $inst }
}
set illegal {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if { ![$inst isPlaced] } { lappend illegal "$name unplaced" }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend illegal "$name outside the core"
  }
  if { $x % $grid || $y % $grid } { lappend illegal "$name off the manufacturing grid" }
  if { ($x - [$core xMin]) % $site_width || ($y - $row_y0) % $row_height } { lappend illegal "$name off the site grid" }
  if { $orientation ne "" && [$inst getOrient] ne $orientation } { lappend illegal "$name in [$inst getOrient]" }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend illegal "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
check macros [expr { [llength $illegal] == 0 }] \
  [expr { [llength $illegal] ? [first_names $illegal] : "[llength $macros] macro(s), all legal" }]

# SUPPLY PINS
set unconnected {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if { $type ne "POWER" && $type ne "GROUND" } { continue }
    incr supply_pins
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check supply_pins [expr { $supply_pins > 0 && [llength $unconnected] == 0 }] \
  [expr { [llength $unconnected] ? "[llength $unconnected] unconnected: [first_names $unconnected]" : "$supply_pins connected" }]

set unwired {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] == 0 } { lappend unwired [$net getName] }
}
check supply_wires [expr { [llength $unwired] == 0 }] \
  [expr { [llength $unwired] ? "no wires on [first_names $unwired]" : "every supply net has wires" }]

# ROUTING
if { $stage eq "final" } {
  set unrouted {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } { continue }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } { continue }
    if { [$net getWire] eq "NULL" } { lappend unrouted [$net getName] }
  }
  check routed_nets [expr { [llength $unrouted] == 0 }] \
    [expr { [llength $unrouted] ? "[llength $unrouted] unrouted: [first_names $unrouted]" : "every signal net is routed" }]
}

foreach key [dict keys $pending] {
  if { ![lindex [dict get $pending $key] 1] } {
    check pending_row 0 "$key excuses nothing that fails, so the row must go"
  }
}

puts "$level $stage: $failures check(s) failed"
if { $failures } { exit 1 }
