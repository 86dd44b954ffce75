# Top power grid
source [file join $::env(FLOW_DIR) fsc_top setup.tcl]
flow_open_stage floorplan

# Connect cells and partitions to the two supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the strip's grid with TopMetal2 straps as the supply pins
# The TopMetal2 straps run the whole width of the die, over the partitions
# too, and reach its west and east edges, where the chip's grid joins them
# past the abstract's obstruction. In the strip and the channels, TopMetal1 straps carry the supplies
# down to the Metal1 rails. The strip has no Metal5 straps, because its
# horizontal tracks are sized for the wires that cross it. The TopMetal1
# straps stand 120 um apart, because their via stacks down to Metal1 take
# Metal3 and Metal5 tracks from those wires, and at 60 um the global route
# overflowed at every strap over the generator port registers.
#
# The partitions' own grids do not join the top's straps, so the TopMetal2
# straps over the north and south rows reach the strip only through a
# TopMetal1 pair in the channel between the partitions. The TopMetal1 offset
# puts one pair in the middle of that channel.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set west_box [[$block findInst u_part0] getBBox]
set east_box [[$block findInst u_part1] getBBox]
set channel_middle [expr {double([$west_box xMax] + [$east_box xMin]) / 2 / $micron}]
set core_west [expr {double([[$block getCoreArea] xMin]) / $micron}]
set strap_offset [expr {fmod($channel_middle - 4.2 - $core_west, 120.0)}]
puts [format "pdn: TopMetal1 pairs every 120 um from %.2f um, one at the channel middle %.2f um" \
  [expr {$core_west + $strap_offset}] $channel_middle]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 120.0 -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width [flow_env SUPPLY_STRAP_WIDTH] -spacing [flow_env SUPPLY_STRAP_SPACING] \
  -pitch [flow_env SUPPLY_STRAP_PITCH] -offset 10.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join the partitions' TopMetal1 supply pins from the TopMetal2 straps
# The core grid's straps stop at this halo plus the layer's spacing. At the
# 10 um placement halo that left no room for a via on the strip's outermost
# VDD rails, 1.3 um outside the halo, which then drew their current along
# Metal1 from the channel's pair alone (13.9 mV at the generator port
# registers). At 8 um the straps reach those rails.
define_pdn_grid -name partition -macro -cells fsc_partition -halo 8
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

flow_save_stage pdn
