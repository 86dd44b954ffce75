# Top global route
source [file join $::env(FLOW_DIR) fsc_top setup.tcl]
source [file join $::env(FLOW_DIR) lib route.tcl]
flow_open_stage clock
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set stage_dir [file join [flow_env BLOCK_BUILD_DIR] groute]

# Put a diode beside every partition input and every gate that a partition drives
# The partition's abstract has no gate areas, so the router cannot see what
# the wires at the partition's edge charge. A diode at each end protects
# the gates on both sides whatever length the top's wires reach.
set diode [[ord::get_db] findMaster [flow_env ANTENNA_CELL]]
set diodes 0
foreach partition [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}] {
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set places [list [$iterm getBBox]]
    } else {
      set places [lmap load [$net getITerms] {
        expr {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] ? [[$load getInst] getBBox] : [continue]}
      }]
    }
    foreach box $places {
      incr diodes
      set inst [odb::dbInst_create $block $diode partition_diode_$diodes]
      [$inst findITerm A] connect $net
      $inst setLocation [$box xMin] [$box yMin]
      $inst setPlacementStatus PLACED
    }
  }
}
global_connect
puts "route: $diodes diodes at the partitions' pins and loads"
detailed_placement
check_placement -verbose

# Route the clock nets at default width and spacing
# The tree gives its root nets a non-default rule. Where the first
# global route still overflows, FastRoute drops that rule one net at a time
# and routes again, and a pass then ran for over 90 minutes without an end.
# Without the rule, 30 rounds took a few minutes.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "route: $ndr_nets clock nets routed without their non-default rule"

# Open the plain channels' vertical layers
# The AXI and shot wires run up the north channel and the scan wires down
# the south one, about 100 and 40 wires in 40 um. At the strip's adjustments
# the channel has about 100 vertical tracks, and the rest went across the
# partitions' obstructions. A region adjustment can only lower a gcell's
# capacity further, so the vertical layers take the channels' adjustment
# everywhere, and the areas east and west of the channels and the strip
# between them are lowered back to the strip's figures. The channels stay
# open 60 um into the strip, where their wires turn.
set channel_adjustment {Metal2 0.1 Metal4 0.05 TopMetal1 0.05}
set partition_boxes {}
foreach name {u_part0 u_part1 u_part2 u_part3} {
  set box [[$block findInst $name] getBBox]
  dict set partition_boxes $name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $micron}}]
}
set die [$block getDieArea]
lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $micron}}] \
  die_west die_south die_east die_north
set channel_west [lindex [dict get $partition_boxes u_part0] 2]
set channel_east [lindex [dict get $partition_boxes u_part1] 0]
set strip_south [lindex [dict get $partition_boxes u_part2] 3]
set strip_north [lindex [dict get $partition_boxes u_part0] 1]
set mouth 60.0
set outside_channels [list \
  [list $die_west $die_south $channel_west $die_north] \
  [list $channel_east $die_south $die_east $die_north] \
  [list $channel_west [expr {$strip_south + $mouth}] $channel_east [expr {$strip_north - $mouth}]]]
dict for {layer adjustment} $channel_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
  set rest [expr {1.0 - (1.0 - [dict get $::route_adjustment $layer]) / (1.0 - $adjustment)}]
  foreach region $outside_channels {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $rest
  }
  puts [format "route: %s adjusted by %.2f in the channels and %.2f beyond them" $layer $adjustment \
    [dict get $::route_adjustment $layer]]
}

# Give the strip's crossing wires more of Metal3
# With the channels open, the strip's horizontal layers ran at 85 to 95% of
# their capacity along its north edge, and the channel's wires overflowed
# onto the partitions where they turn into it.
set_global_routing_layer_adjustment Metal3 0.35
puts "route: Metal3 adjusted by 0.35"

# Route globally and stop on overflow
route_global groute -congestion_iterations 30 \
  -congestion_report_file [file join $stage_dir congestion.rpt]

# Repair on global-route parasitics, then route the repaired netlist afresh
# Inside an incremental global route, repair_design spent 45 minutes on its
# first pass over 23,000 nets without a result, so the top repairs on the
# first routes and routes again once.
estimate_parasitics -global_routing
puts [format "route: before repair, slow-corner setup WNS %.3f ns; fast-corner hold WNS %.3f ns" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
# The test controls are repaired with their case analysis lifted, as in the
# clock stage: held constant, scan_en's one sg13g2_buf_2 drove the four
# partitions' pins and the diodes beside them over the whole die, with
# 2.65 ns of slew at the slow corner against the cells' 2.51 ns.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin [flow_env ROUTE_SETUP_MARGIN] -skip_last_gasp

# Repair setup again by sizing alone
# The stage used to take out chains of rebuffer cells here, since setup
# repair had once strung 72 on the shot cycle counter, which missed by
# 1.60 ns once they were legalized. In the release build of 51a3b4d their
# removal by remove_buffers crashed inside the incremental global route that
# it opens (signal 11 in GlobalRouter::removeNet, 53 chained cells), and
# bypassing them by hand left weak gates on nets of up to 0.46 pF: the stage
# ended at -7.514 ns. With the chains kept it ended at -2.491 ns on the same
# clock-stage database, and the chains stay.
set rebuffers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] rebuffer*]]
puts "route: $rebuffers rebuffer cells kept"
repair_timing -setup -setup_margin [flow_env ROUTE_SETUP_MARGIN] -skip_last_gasp -skip_buffering
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin [flow_env ROUTE_HOLD_MARGIN]
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts [format "route: after repair, slow-corner setup WNS %.3f ns; fast-corner hold WNS %.3f ns" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
# Repair can leave a buffer over a partition, far from any free row
if {[catch {detailed_placement} message]} {
  puts "route: legalizing again with a 1,000 um reach after: $message"
  detailed_placement -max_displacement 1000
}
route_global groute -congestion_iterations 30 \
  -congestion_report_file [file join $stage_dir congestion_repair.rpt]

# Antennas are repaired on the detailed routes
# On the global routes, repair_antennas ran inside an incremental global route
# for over 80 minutes at this size. The route stage checks the detailed routes
# and repairs what they break.

estimate_parasitics -global_routing
flow_report_timing groute
route_report_utilization groute

flow_save_stage groute
