source $::env(TOP_FLOW_DIR)/outline.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]

# EAST BAND
# The register domain and every core register that it reads sit beside the AXI4-Lite pins, so the wide read paths
# stay short and only narrow error flags come from the tiles. S and R need no region, because their ports and the
# tiles' pins hold them in the north and south bands, and a region there pushed the port buffers into the channels.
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
# within 30 um of the issue pins. Left free, the placer drew them 100 um east along the row gap, towards the error
# collection, and the input cycle lost about 150 ps to wire. The S to T0 cycle has room for the run from the middle
# to the outer columns. The clock gates stay out, so that each gated tree stays over its own column.
set issue_x [expr {[lindex [dict get $tile_origin 4] 0] - $channel_x / 2}]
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
# The channel under the issue pins carries the issue control nets, the clock root's feed and the operand nets of the
# inner columns' edge bits. Operand registers that the full north band pushed into its northern half overflowed
# global routing there, so a soft blockage keeps the global placer out of that half. Buffers and the legalizer may
# still use it.
set channel_x0 [expr {[lindex [dict get $tile_origin 2] 0] + $width_nm}]
set channel_x1 [lindex [dict get $tile_origin 4] 0]
set channel_y0 [expr {$tiles_y1 - $height_nm / 2}]
set blockage [odb::dbBlockage_create $block $channel_x0 $channel_y0 $channel_x1 $tiles_y1]
$blockage setSoft
puts "soft blockage over the middle channel from [microns $channel_y0] to [microns $tiles_y1] um"
