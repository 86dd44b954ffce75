# Partition global route
source [file join $::env(FLOW_DIR) fsc_partition setup.tcl]
source [file join $::env(FLOW_DIR) lib route.tcl]
flow_open_stage clock
set block [ord::get_db_block]

# Put a diode on every input next to its pin
# The top sees this block through an abstract without gate areas, so its
# router cannot protect the gates behind these pins. A diode inside the
# block protects them whatever the top routes.
set diode [[ord::get_db] findMaster [flow_env ANTENNA_CELL]]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [string map {[ _ ] _} [$bterm getName]]_pin_diode
  set inst [odb::dbInst_create $block $diode $name]
  [$inst findITerm A] connect [$bterm getNet]
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [$diode getWidth]))}]
  $inst setLocation $x [$core yMin]
  $inst setPlacementStatus PLACED
  incr diodes
}
global_connect
puts "route: $diodes input diodes"

# Put a diode beside each SRAM input that logic drives from afar
# OpenROAD's antenna check leaves out the SRAM pin's own Metal2, which takes
# up to 85 of the allowed ratio, so a long net into a bank can pass the check
# and break the rule in the GDS.
set micron [$block getDbUnitsPerMicron]
set sram_diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set pin [$iterm getBBox]
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {(abs($driver_x - [$pin xMin]) + abs($driver_y - [$pin yMin])) / double($micron)}]
    if {$distance <= [flow_env SRAM_DIODE_DISTANCE]} {
      continue
    }
    set diode_inst [odb::dbInst_create $block $diode [$inst getName]_[string map {[ _ ] _} [[$iterm getMTerm] getName]]_diode]
    [$diode_inst findITerm A] connect $net
    $diode_inst setLocation [$pin xMin] [$pin yMin]
    $diode_inst setPlacementStatus PLACED
    incr sram_diodes
  }
}
global_connect
puts "route: $sram_diodes SRAM input diodes"
detailed_placement
check_placement -verbose

# Route globally
# CUGR leaves a third of FastRoute's overflow at the mouth of the program
# bank channel, where every net of the channel leaves to the east.
route_global groute -use_cugr

# Repair on global-route parasitics
# FastRoute's incremental mode refuses a congested start, so the repaired
# netlist is routed afresh at the start of the next stage.
estimate_parasitics -global_routing
puts [format "route: before repair, slow-corner setup WNS %.3f ns; fast-corner hold WNS %.3f ns" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
repair_design
# Buffer removal is left out: on the second attempt's RTL the setup repair
# crashed here (signal 11 in the resizer's tree stitching, which it calls to
# judge a buffer's removal), as the closure rounds' repairs already avoid.
repair_timing -setup -setup_margin [flow_env ROUTE_SETUP_MARGIN] -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin [flow_env ROUTE_HOLD_MARGIN]
detailed_placement
check_placement -verbose

flow_check_constraints
flow_report_timing groute
route_report_utilization groute

flow_save_stage groute
