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
# The tree gives its 165 root nets a non-default rule. Where the first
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

# Open the plain channels' lower layers
# The AXI and shot wires run up the north channel and the scan wires down
# the south one, about 120 wires in 40 um. At the strip's adjustments the
# channel had about 100 vertical tracks, so the router laid the rest across
# the partitions' obstructions (3,141 of 3,476 overflow after 30 rounds).
# Only repeaters stand in the channels, so their pins need little access,
# and Metal2 and Metal4 there are left almost whole.
set partition_boxes {}
foreach name {u_part0 u_part1 u_part2 u_part3} {
  set box [[$block findInst $name] getBBox]
  dict set partition_boxes $name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $micron}}]
}
foreach {west east} {u_part0 u_part1 u_part2 u_part3} {
  lassign [dict get $partition_boxes $west] - y1 x1 y2
  lassign [dict get $partition_boxes $east] x2
  foreach layer {Metal2 Metal4} {
    set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer $layer -adjustment 0.05
  }
  puts [format "route: channel %.1f to %.1f um opened on Metal2 and Metal4" $x1 $x2]
}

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
repair_design
repair_timing -setup -setup_margin [flow_env ROUTE_SETUP_MARGIN] -skip_last_gasp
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
