# Top floorplan
source [file join $::env(FLOW_DIR) fsc_top setup.tcl]

# Read the netlist
read_verilog [flow_env SYNTH_NETLIST]
link_design [flow_env DESIGN_NAME]
flow_read_sdc
flow_set_parasitics
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Remove the buffers that ABC inserted
remove_buffers

# Give each group of eight tied pins its own tie cell
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -max_fanout 8 $library/$cell/$port
}

# Swap every flop of the top for its scan twin
# The swap runs before the power grid because scan_replace stops on an IHP
# database that already has one.
scan_replace

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell [flow_env PORT_BUFFER]

# Find the partitions and read their size from the abstract
set partition_master [[ord::get_db] findMaster fsc_partition]
set partitions {}
foreach name {u_part0 u_part1 u_part2 u_part3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getMaster] ne $partition_master} {
    error "floorplan: no partition instance $name"
  }
  lappend partitions $inst
}
set partition_count [llength [lmap inst [$block getInsts] {
  expr {[$inst getMaster] eq $partition_master ? $inst : [continue]}
}]]
if {$partition_count != 4} {
  error "floorplan: found $partition_count partitions, 4 expected"
}
set partition_width [expr {double([$partition_master getWidth]) / $micron}]
set partition_height [expr {double([$partition_master getHeight]) / $micron}]
puts [format "floorplan: partition %.2f x %.2f um" $partition_width $partition_height]

# Count the wires that cross the strip at its busiest cut
# That cut lies at the channel between the west and east columns. It carries
# the result bus on its way to the east partitions, the descriptors of both
# west partitions on their way to the crossbar, the shared load bus and run
# controls, and the result clears, readback data and status of the west
# column on their way to the loader and the shot timer.
proc partition_pins {pattern direction} {
  set master [[ord::get_db] findMaster fsc_partition]
  return [llength [lmap mterm [$master getMTerms] {
    expr {[string match $pattern [$mterm getName]] && [$mterm getIoType] eq $direction ? 1 : [continue]}
  }]]
}
set result_wires [partition_pins res_* INPUT]
set descriptor_wires [expr {2 * ([partition_pins desc_* OUTPUT] + [partition_pins desc_* INPUT])}]
set control_wires [expr {[partition_pins ld_* INPUT] + [partition_pins run_* INPUT]
                         + 2 * ([partition_pins res_clear_* OUTPUT] + [partition_pins ld_* OUTPUT]
                                + [partition_pins run_* OUTPUT])}]
set crossing_wires [expr {$result_wires + $descriptor_wires + $control_wires}]

# Size the strip from the horizontal tracks left after the route adjustments
# The crossing wires take STRIP_TRACK_SHARE of those tracks. With Metal3 and
# Metal5 at 0.42 um pitch and adjustments of 0.5 and 0.15 there are 3.21
# tracks per um, and 950 wires at 0.6 give a strip of about 495 um.
source [file join [flow_env FLOW_DIR] fsc_top fastroute.tcl]
set tech [[ord::get_db] getTech]
set tracks_per_um 0.0
set horizontal_layers {}
set in_range 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getName] eq [flow_env MIN_ROUTING_LAYER]} {
    set in_range 1
  }
  if {$in_range && [$layer getDirection] eq "HORIZONTAL"} {
    set pitch [expr {double([$layer getPitch]) / $micron}]
    set adjustment [dict get $::route_adjustment [$layer getName]]
    set tracks_per_um [expr {$tracks_per_um + (1.0 - $adjustment) / $pitch}]
    lappend horizontal_layers [$layer getName]
  }
  if {[$layer getName] eq [flow_env MAX_ROUTING_LAYER]} {
    set in_range 0
  }
}
set row_height 3.78
set site_width 0.48
set strip_height [expr {ceil($crossing_wires / ($tracks_per_um * [flow_env STRIP_TRACK_SHARE]) / $row_height) * $row_height}]
puts [format "floorplan: %d wires cross the strip (result %d, descriptors %d, load and control %d)" \
  $crossing_wires $result_wires $descriptor_wires $control_wires]
puts [format "floorplan: %.2f tracks per um on %s, strip %.2f um tall" \
  $tracks_per_um [join $horizontal_layers " and "] $strip_height]

# Size the die from the 2 x 2 array, the strip and the channels
# The channel is rounded down to the site grid, because the limit is a maximum.
set channel [expr {floor([flow_env CHANNEL_WIDTH] / $site_width) * $site_width}]
set core_width [expr {ceil((2 * $partition_width + $channel) / $site_width) * $site_width}]
set core_height [expr {ceil((2 * $partition_height + $strip_height) / $row_height) * $row_height}]
set margin_x [expr {ceil([flow_env CORE_MARGIN] / $site_width) * $site_width}]
set margin_y [expr {ceil([flow_env CORE_MARGIN] / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: die %.2f x %.2f um (%.3f:1), channels %.2f um" \
  $die_width $die_height [expr {max($die_width, $die_height) / min($die_width, $die_height)}] $channel]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the partitions round the strip
# The north row is placed R0 and the south row MX, so that the port edge of
# every partition faces the strip.
set east_x [expr {$margin_x + $partition_width + $channel}]
set north_y [expr {$margin_y + $partition_height + $strip_height}]
foreach inst $partitions x [list $margin_x $east_x $margin_x $east_x] \
    y [list $north_y $north_y $margin_y $margin_y] orientation {R0 R0 MX MX} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at (%.2f, %.2f)" [$inst getName] $orientation \
    [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]]
}
flow_set_routing

# Keep the top's cells out of the partitions and a halo round them
set halo [flow_env PARTITION_HALO]
foreach inst $partitions {
  set box [$inst getBBox]
  create_blockage -region [list [expr {double([$box xMin]) / $micron - $halo}] [expr {double([$box yMin]) / $micron - $halo}] \
    [expr {double([$box xMax]) / $micron + $halo}] [expr {double([$box yMax]) / $micron + $halo}]]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Place the ports at the middle of each edge
# Readout and the core clock enter at the west end of the strip and the
# generator lines leave at its east end, line 0 northmost. The AXI and shot
# ports reach the strip through the north channel, and the scan ports
# through the south channel.
proc ports {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}
set strip_bottom [expr {$margin_y + $partition_height}]
set strip_top [expr {$strip_bottom + $strip_height}]
set channel_west [expr {$margin_x + $partition_width}]
set channel_east [expr {$channel_west + $channel}]
set west_ports {}
foreach lane {0 1 clock 2 3} {
  if {$lane eq "clock"} {
    lappend west_ports clk rst_n
    continue
  }
  lappend west_ports rdo_valid_i\[$lane\] rdo_ack_o\[$lane\] rdo_value_i\[$lane\]
  for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
    lappend west_ports rdo_qubit_i\[$bit\]
  }
}
set line_ports {}
for {set line 0} {$line < 8} {incr line} {
  set fields {}
  for {set bit [expr {101 * $line}]} {$bit <= 101 * $line + 100} {incr bit} {
    lappend fields gen_desc_o\[$bit\]
  }
  lappend line_ports [concat gen_valid_o\[$line\] gen_ready_i\[$line\] $fields]
}
set east_ports [concat {*}$line_ports]
set north_ports [concat [ports s_axi_*] [ports shot_*] ctl_clk ctl_rst_n]
set south_ports [concat scan_en test_mode [ports scan_in*] [ports scan_out*]]
set placed [concat $west_ports $east_ports $north_ports $south_ports]
foreach port [lmap port [get_ports *] {get_name $port}] {
  if {$port ni $placed} {
    error "floorplan: port $port has no place on an edge"
  }
}
if {[llength $placed] != [llength [get_ports *]]} {
  error "floorplan: [llength $placed] pin places for [llength [get_ports *]] ports"
}
# Spread the readout pins evenly over the strip, lane 0 northmost, so that
# each capture flop can sit next to its pin
set pitch [expr {floor(($strip_height - 2 * $halo) / [llength $west_ports] / 0.42) * 0.42}]
set y [expr {round(($strip_top - $halo - $pitch / 2) / 0.42) * 0.42}]
foreach port $west_ports {
  place_pin -pin_name $port -layer Metal3 -location [list 0.5 $y] -pin_size {1.0 0.2}
  set y [expr {$y - $pitch}]
}

# Give each generator line an eighth of the strip, line 0 northmost. A pin
# group must fit on one layer, so the lines are bands rather than groups.
set band [expr {$strip_height / 8}]
foreach ports $line_ports line {0 1 2 3 4 5 6 7} {
  set band_top [expr {$strip_top - $line * $band}]
  set_io_pin_constraint -region right:[expr {$band_top - $band}]-$band_top -pin_names $ports
}
set_io_pin_constraint -region top:$channel_west-$channel_east -pin_names $north_ports
set_io_pin_constraint -region bottom:$channel_west-$channel_east -pin_names $south_ports
place_pins -hor_layers [flow_env PIN_LAYERS_HORIZONTAL] -ver_layers [flow_env PIN_LAYERS_VERTICAL] \
  -min_distance 1 -min_distance_in_tracks

# Place the port registers next to their pins and the latest-result register
# at the west end
# Each array is placed in bit order and held FIRM while global placement
# spreads the logic round it. The readout capture flops and their port
# buffers fit within reach of the west pins. The generator port registers are
# too many for that reach, so their array at the east end is as deep as their
# area needs at ARRAY_DENSITY. The latest-result register lies in a band
# across the middle of the strip, each flop under the result pins that it
# drives in the west partitions, so that its write logic stays beside it and
# only its bus runs east.
source [file join [flow_env FLOW_DIR] fsc_top registers.tcl]
set density [flow_env ARRAY_DENSITY]
set reach [flow_env PORT_REGISTER_REACH]
set array_bottom [expr {$strip_bottom + $halo}]
set array_top [expr {$strip_top - $halo}]

set capture [register_port_cells [concat [ports rdo_valid_i*] [ports rdo_qubit_i*] [ports rdo_value_i*] [ports rdo_ack_o*]]]
set core_east [expr {$margin_x + $core_width}]
lassign [register_array readout_capture $capture [list $margin_x $array_bottom $core_east $array_top] $density rows_from_west] \
  capture_west capture_east
if {$capture_east > $reach} {
  error "floorplan: the readout capture array reaches $capture_east um, more than $reach um from its pins"
}

set generator [register_port_cells [concat [ports gen_valid_o*] [ports gen_desc_o*]]]
lassign [register_array generator_ports $generator [list $margin_x $array_bottom $core_east $array_top] $density rows_from_east] \
  generator_west generator_east

# Place the crossbar's input buffers just west of the generator port registers
# Each buffer loads when its partition's head is granted a line whose port is
# open, and a port is open when gen_ready_i is high, which arrives 3.75 ns into
# the cycle at the east edge. Left to the placer, the buffers lay beside their
# partitions' descriptor pins, up to 1.5 mm west of the generator pins, and
# their load enables missed setup by 0.643 ns after repair at global route.
# At the east end the enables stay local, and the descriptors cross the strip
# from the partitions' registers into the buffers' registers instead. The
# north partitions' buffers take the north rows, in partition and bit order.
set buffers {}
foreach partition {0 1 2 3} {
  set pattern [format {^u_crossbar\.g_buffer\\?\[%d\\?\]\.(first|second)_(data|line)} $partition]
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && [register_is_flop $inst]} {
      lappend buffers $inst
    }
  }
}
if {[llength $buffers] == 0} {
  error "floorplan: the crossbar has no input buffer registers"
}
set buffer_keys {}
set buffer_pitch [expr {($array_top - $array_bottom) * $micron / [llength $buffers]}]
set index 0
foreach inst $buffers {
  lappend buffer_keys [list $inst [expr {round($array_top * $micron - ($index + 0.5) * $buffer_pitch)}]]
  incr index
}
register_array crossbar_buffers $buffer_keys \
  [list $margin_x $array_bottom [expr {$generator_west - [flow_env BUFFER_ARRAY_GAP]}] $array_top] \
  [flow_env BUFFER_ARRAY_DENSITY] rows_from_east

set result [register_partition_drivers [$block findInst u_part0] res_*]
register_array latest_result $result [list $reach $array_bottom $channel_west $array_top] $density band

flow_save_stage floorplan
