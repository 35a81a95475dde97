set label $::env(READ_LABEL)
set lef $::env(READ_LEF)
set reports $::env(READ_REPORTS)
file mkdir $reports

proc fail { reason } {
  puts "FAIL LEF read-back $::label: $reason"
  exit 1
}

foreach file [list $::env(DATABASE) $lef] {
  if { ![file readable $file] } { fail "missing input $file" }
}

# ROUTED DATABASE
read_db $::env(DATABASE)
set block [ord::get_db_block]
set design [$block getName]
set die [$block getDieArea]
if { [llength [$block getDieAreaPolygon]] > 4 } { fail "the die of $design is not a rectangle" }

# LEF TEXT
# The reader passes over some statements without a word, so every line must be one that is compared below, and the
# pins and rectangles that the reader returns are counted against the text.
set file [open $lef]
set lines [split [read $file] "\n"]
close $file
set known {
  {^VERSION \S+ ;$} {^BUSBITCHARS "\S+" ;$} {^DIVIDERCHAR "\S" ;$} {^UNITS$} {^DATABASE MICRONS \d+ ;$} {^END UNITS$}
  {^MACRO \S+$} {^FOREIGN \S+( \S+ \S+)? ;$} {^CLASS BLOCK ;$} {^ORIGIN \S+ \S+ ;$} {^SIZE \S+ BY \S+ ;$}
  {^PIN \S+$} {^DIRECTION (INPUT|OUTPUT|INOUT) ;$} {^USE (SIGNAL|CLOCK|POWER|GROUND) ;$} {^PORT$} {^LAYER \S+ ;$}
  {^RECT \S+ \S+ \S+ \S+ ;$} {^OBS$} {^END( \S+)?$} {^END LIBRARY$}
}
set text_pins 0
set text_rects 0
set text_macros 0
set ended 0
set number 0
foreach line $lines {
  incr number
  set statement [regsub -all {\s+} [string trim $line] " "]
  if { $statement eq "" || [string index $statement 0] eq "#" } { continue }
  if { $ended } { fail "line $number follows END LIBRARY: $statement" }
  set matched 0
  foreach pattern $known {
    if { [regexp $pattern $statement] } {
      set matched 1
      break
    }
  }
  if { !$matched } { fail "unparsed line $number: $statement" }
  switch -regexp -- $statement {
    {^PIN } { incr text_pins }
    {^RECT } { incr text_rects }
    {^MACRO } { incr text_macros }
    {^END LIBRARY$} { set ended 1 }
  }
}
if { $text_macros != 1 } { fail "$text_macros macros in $lef, not one" }

# READ
set libraries_before [[ord::get_db] getLibs]
utl::teeStringBegin
set status [catch { read_lef $lef } result]
set messages [utl::teeStringEnd]
set warnings [regexp -all -line -inline {^\[(?:WARNING|ERROR|CRITICAL)[^\n]*$} $messages]
if { $status } { fail "read_lef: [lindex [concat $warnings [list $result]] 0]" }
if { [llength $warnings] } { fail "read_lef: [llength $warnings] warnings, first: [lindex $warnings 0]" }
set new_libraries [lmap library [[ord::get_db] getLibs] {
  if { $library in $libraries_before } { continue }
  set library
}]
set masters [concat {*}[lmap library $new_libraries { $library getMasters }]]
if { [llength $masters] != 1 } { fail "$lef gave [llength $masters] macros" }
set master [lindex $masters 0]
if { [$master getName] ne $design } { fail "the macro is [$master getName], not $design" }

set read_pins [llength [$master getMTerms]]
set read_rects [llength [$master getObstructions]]
foreach term [$master getMTerms] {
  foreach mpin [$term getMPins] { incr read_rects [llength [$mpin getGeometry]] }
}
if { $read_pins != $text_pins || $read_rects != $text_rects } {
  fail "the reader took $read_pins pins and $read_rects rectangles of the $text_pins and $text_rects in the text"
}

set report [open $reports/lef.rpt w]

# OUTLINE
# A LEF shape moved by the macro's origin must land where the database's shape lies from the die's lower-left corner.
if { [$master getType] ne "BLOCK" } { fail "class [$master getType], not BLOCK" }
if { [$master getWidth] != [$die dx] || [$master getHeight] != [$die dy] } {
  fail "size [$master getWidth] by [$master getHeight], die [$die dx] by [$die dy] (database units)"
}
lassign [$master getOrigin] origin_x origin_y
set shift_x [expr { [$die xMin] + $origin_x }]
set shift_y [expr { [$die yMin] + $origin_y }]
puts $report "size [$master getWidth] [$master getHeight] origin $origin_x $origin_y die [$die xMin] [$die yMin]"

proc shape { layer x1 y1 x2 y2 } {
  return [list $layer [expr { $x1 - $::shift_x }] [expr { $y1 - $::shift_y }] [expr { $x2 - $::shift_x }] \
    [expr { $y2 - $::shift_y }]]
}

proc box_shape { box what } {
  set layer [$box getTechLayer]
  if { [$box isVia] || $layer eq "NULL" } { fail "$what has a via, which is not compared" }
  return [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# PINS
# Name, direction, use, and each port's shapes by layer, position and size.
set compared 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set term [$master findMTerm $name]
  if { $term eq "NULL" } { fail "no pin $name" }
  if { [$term getIoType] ne [$bterm getIoType] } { fail "pin $name is [$term getIoType], not [$bterm getIoType]" }
  if { [$term getSigType] ne [$bterm getSigType] } {
    fail "pin $name is used as [$term getSigType], not [$bterm getSigType]"
  }
  set expected [lsort [lmap bpin [$bterm getBPins] {
    lsort [lmap box [$bpin getBoxes] {
      shape {*}[box_shape $box "pin $name in the database"]
    }]
  }]]
  set found [lsort [lmap mpin [$term getMPins] {
    lsort [lmap box [$mpin getGeometry] { box_shape $box "pin $name" }]
  }]]
  if { $found ne $expected } {
    fail "pin $name: LEF ports {$found}, database {$expected} (database units from the origin)"
  }
  incr compared
}
foreach term [$master getMTerms] {
  if { [$block findBTerm [$term getName]] eq "NULL" } { fail "pin [$term getName] is not a port of $design" }
}
puts $report "pins $compared"

# OBSTRUCTIONS
# Every routing and implant layer that the layout draws on must be obstructed, and only those. The layout's shapes are
# the signal wires and their vias, the special wires and their vias, routing obstructions, fill, and each placed
# instance's pins and obstructions, taken as the bounding box of its master's shapes on the layer. Each must lie
# inside the union of the layer's obstructions. Cut layers are not compared, because a via's cut lies inside its
# metal, and placement blockages have no layer.
set obstructions {}
foreach box [$master getObstructions] {
  lassign [box_shape $box obstruction] layer x1 y1 x2 y2
  if { [[[ord::get_db_tech] findLayer $layer] getType] eq "CUT" } { fail "obstruction on the cut layer $layer" }
  dict lappend obstructions $layer [list $x1 $y1 $x2 $y2]
}

# Cuts a rectangle out of a list of rectangles.
proc subtract { pieces cut } {
  lassign $cut cx1 cy1 cx2 cy2
  set left {}
  foreach piece $pieces {
    lassign $piece x1 y1 x2 y2
    if { $cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1 } {
      lappend left $piece
      continue
    }
    if { $y1 < $cy1 } { lappend left [list $x1 $y1 $x2 $cy1] }
    if { $cy2 < $y2 } { lappend left [list $x1 $cy2 $x2 $y2] }
    set low [expr { max($y1, $cy1) }]
    set high [expr { min($y2, $cy2) }]
    if { $x1 < $cx1 } { lappend left [list $x1 $low $cx1 $high] }
    if { $cx2 < $x2 } { lappend left [list $cx2 $low $x2 $high] }
  }
  return $left
}

set drawn {}
set uncovered {}
proc check_shape { layer_object x1 y1 x2 y2 what } {
  if { [$layer_object getType] eq "CUT" } { return }
  lassign [shape [$layer_object getName] $x1 $y1 $x2 $y2] layer x1 y1 x2 y2
  dict incr ::drawn $layer
  if { [dict exists $::obstructions $layer] } {
    set rects [dict get $::obstructions $layer]
    foreach rect $rects {
      lassign $rect ox1 oy1 ox2 oy2
      if { $x1 >= $ox1 && $y1 >= $oy1 && $x2 <= $ox2 && $y2 <= $oy2 } { return }
    }
    set pieces [list [list $x1 $y1 $x2 $y2]]
    foreach rect $rects {
      set pieces [subtract $pieces $rect]
    }
    if { ![llength $pieces] } { return }
  }
  if { ![dict exists $::uncovered $layer] } { dict set ::uncovered $layer "$what at $x1 $y1 $x2 $y2" }
}

proc check_via { via x y what } {
  foreach box [$via getBoxes] {
    check_shape [$box getTechLayer] [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
      [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }] $what
  }
}

# Signal wires
set iterator [odb::dbWireShapeItr]
set wire_shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire eq "NULL" } { continue }
  $iterator begin $wire
  while { [$iterator next $wire_shape] } {
    if { [$wire_shape isVia] } {
      set via [$wire_shape getTechVia]
      if { $via eq "NULL" } { set via [$wire_shape getVia] }
      check_via $via {*}[$wire_shape getViaXY] "via of [$net getName]"
    } else {
      check_shape [$wire_shape getTechLayer] [$wire_shape xMin] [$wire_shape yMin] [$wire_shape xMax] \
        [$wire_shape yMax] "wire of [$net getName]"
    }
  }
}

# Special wires
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        foreach via_shape [$sbox getViaBoxes] {
          check_shape [$via_shape getTechLayer] [$via_shape xMin] [$via_shape yMin] [$via_shape xMax] \
            [$via_shape yMax] "via of [$net getName]"
        }
      } else {
        check_shape [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] "strap of [$net getName]"
      }
    }
  }
}

# Routing obstructions and fill
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  check_shape [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "routing obstruction"
}
foreach fill [$block getFills] {
  set rect [$fill getRect]
  check_shape [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] "fill"
}

# Instances, from the bounding box of each master's shapes on each layer
set master_layers {}
proc master_layers { cell } {
  set name [$cell getName]
  if { [dict exists $::master_layers $name] } { return [dict get $::master_layers $name] }
  set boxes [$cell getObstructions]
  foreach term [$cell getMTerms] {
    foreach mpin [$term getMPins] { lappend boxes {*}[$mpin getGeometry] }
  }
  set extents {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if { [$box isVia] || $layer eq "NULL" } { fail "master $name has a via, which is not compared" }
    set key [$layer getName]
    if { [dict exists $extents $key] } {
      lassign [dict get $extents $key] object x1 y1 x2 y2
      dict set extents $key [list $layer [expr { min($x1, [$box xMin]) }] [expr { min($y1, [$box yMin]) }] \
        [expr { max($x2, [$box xMax]) }] [expr { max($y2, [$box yMax]) }]]
    } else {
      dict set extents $key [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set ::master_layers $name [dict values $extents]
  return [dict values $extents]
}
set rect [odb::Rect]
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } { fail "instance [$inst getName] is not placed" }
  set transform [$inst getTransform]
  foreach extent [master_layers [$inst getMaster]] {
    lassign $extent layer x1 y1 x2 y2
    $rect init $x1 $y1 $x2 $y2
    $transform apply $rect
    check_shape $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] "instance [$inst getName]"
  }
}

# Layers
set problems {}
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  if { [$layer getType] eq "CUT" } { continue }
  set shapes [expr { [dict exists $drawn $name] ? [dict get $drawn $name] : 0 }]
  set rects [expr { [dict exists $obstructions $name] ? [llength [dict get $obstructions $name]] : 0 }]
  if { !$shapes && !$rects } { continue }
  puts $report "layer $name [$layer getType] shapes $shapes obstructions $rects"
  lappend layers $name
  if { $shapes && !$rects } {
    lappend problems "$name holds $shapes shapes and has no obstruction"
  } elseif { !$shapes } {
    lappend problems "$name is obstructed but holds no shape"
  } elseif { [dict exists $uncovered $name] } {
    lappend problems "$name: [dict get $uncovered $name] lies outside the obstruction"
  }
}
close $report
if { [llength $problems] } { fail "[llength $problems] layers differ, first: [lindex $problems 0]" }

puts "PASS LEF read-back $label: $compared pins, outline and obstructions on [join $layers { }]"
