# Top placement
source [file join $::env(FLOW_DIR) fsc_top setup.tcl]
source [file join $::env(FLOW_DIR) lib scan.tcl]
source [file join $::env(FLOW_DIR) fsc_top scan.tcl]
set_thread_count [flow_env PLACE_THREADS]
flow_open_stage pdn

# Spread the cells round the register arrays, then free the arrays for
# repair and legalization
global_placement -density [flow_env PLACE_DENSITY] -timing_driven
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# Stitch the scan chains through the partitions by location
scan_stitch_top [flow_env SCAN_CHAINS] [flow_env PARTITION_SCAN_CHAINS] \
  [flow_env SCAN_FIRST_STAGE_PATTERN] [flow_env LOCKUP_LATCH]

# Place and fix the spare cells before repair
source [file join $::env(FLOW_DIR) fsc_top spare.tcl]

# Buffer high-fanout nets and repair slew and capacitance
estimate_parasitics -placement
repair_design

# Repair setup by sizing and buffering
repair_timing -setup -skip_last_gasp

# Legalize
if {[catch {detailed_placement} message]} {
  flow_save_stage place-failed
  error $message
}
check_placement -verbose

# Check that every cell and partition reaches both supplies
foreach net {VDD VSS} {
  set report [file join [flow_env BLOCK_BUILD_DIR] place power_$net.rpt]
  if {[catch {check_power_grid -net $net -error_file $report} message]} {
    flow_save_stage place-failed
    error "$message, see $report"
  }
}

# Report the strip's utilization
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $micron / $micron}]
}
lassign [flow_cell_area] cell_area partition_area
puts [format "place: cells %.0f um2 on %.0f um2 of rows in the strip and channels, utilization %.1f%%" \
  $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]

# Check the constraints
# The resets have no input delay, because the constraints bound them with
# set_max_delay alone, so only they may be listed without one.
estimate_parasitics -placement
set findings [flow_setup_findings]
set lines [split $findings "\n"]
if {[regexp {^Warning: There are \d+ input ports missing set_input_delay\.$} [lindex $lines 0]]
    && [lsort [lmap line [lrange $lines 1 end] {string trim $line}]] eq {ctl_rst_n rst_n}} {
  puts "flow: check_setup is clean apart from the reset inputs"
} elseif {$findings ne ""} {
  puts $findings
  error "flow: check_setup found problems with the constraints"
} else {
  puts "flow: check_setup is clean"
}
flow_report_timing place

flow_save_stage place
