source $::env(TOP4_FLOW_DIR)/outline.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]

# EAST BAND
# The register domain and every core register that it reads sit beside the AXI4-Lite pins, so the wide read paths
# stay short and only narrow error flags come from the tiles.
set axi_registers [all_registers -clock axi_clk -data_pins]
set read_sources [get_fanin -to $axi_registers -startpoints_only -flat]
set irq_sources [get_fanin -to [get_ports err_irq] -startpoints_only -flat]

set region [odb::dbRegion_create $block east_band]
odb::dbBox_create $region [expr {$tiles_x1 + $channel_x / 2}] [$core yMin] [$core xMax] [$core yMax]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region east_band]

foreach cell [get_cells -quiet -of_objects [concat $axi_registers $read_sources $irq_sources]] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst ne "NULL" && [[$inst getMaster] isSequential] && [$inst getGroup] eq "NULL"} {
    $group addInst $inst
  }
}
puts "east_band holds [llength [$group getInsts]] registers"

# ISSUE CONTROL
# The decode of iss_op, iss_width and iss_valid, and the control registers that it loads, stay in the north band
# within 30 um of the issue pins, which stand in the channel at the middle of the row. The clock gates stay out, so
# that each gated tree stays over its own tile.
set middle_tile [expr {$tile_count / 2}]
set channel_x0 [expr {[lindex [dict get $tile_origin [expr {$middle_tile - 1}]] 0] + $width_nm}]
set channel_x1 [lindex [dict get $tile_origin $middle_tile] 0]
set issue_x [expr {($channel_x0 + $channel_x1) / 2}]
set issue_reach [to_nm 30]
set issue_ports [get_ports {iss_valid iss_op[*] iss_width[*]}]

set region [odb::dbRegion_create $block issue_control]
odb::dbBox_create $region [expr {$issue_x - $issue_reach}] $tiles_y1 [expr {$issue_x + $issue_reach}] [$core yMax]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region issue_control]

foreach cell [get_fanout -from $issue_ports -flat -only_cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [$inst getGroup] ne "NULL" || [$inst isBlock]} continue
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  $group addInst $inst
}
puts "issue_control holds [llength [$group getInsts]] cells"

# MIDDLE CHANNEL
# The channel under the issue pins carries the issue control nets, the clock's feed to the root and the operand nets
# of the middle tiles' edge bits. A soft blockage over its northern half keeps operand registers in the north band,
# where in the eight-tile top they overflowed global routing at the channel's mouth.
set blockage [odb::dbBlockage_create $block $channel_x0 [expr {$tiles_y1 - $height_nm / 2}] $channel_x1 $tiles_y1]
$blockage setSoft
puts "soft blockage over the middle channel from [microns [expr {$tiles_y1 - $height_nm / 2}]] to [microns $tiles_y1] um"
