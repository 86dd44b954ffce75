# Partition placement
source [file join $::env(FLOW_DIR) fsc_partition setup.tcl]
source [file join $::env(FLOW_DIR) lib scan.tcl]
flow_open_stage pdn

# Spread the cells
global_placement -density [flow_env PLACE_DENSITY] -timing_driven -routability_driven

# Put each instruction register bit and its bank mux between the two read pins
# The read data reach the register late in the cycle, from the two banks'
# pins on either side of the program channel. Global placement pulled muxes
# and registers towards their loads in the east, and the read then crossed
# the partition. Each mux goes back to the middle of its two read pins, with
# its register on top of it, and legalization finds both a site nearby.
set block [ord::get_db_block]
set read_pins {}
foreach bank {u_fetch.u_bank0.u_sram u_fetch.u_bank1.u_sram} {
  foreach pin [[$block findInst $bank] getITerms] {
    if {[string match A_DOUT* [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
      set box [$pin getBBox]
      lappend read_pins [$pin getNet] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
set muxes {}
foreach {net place} $read_pins {
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![string match RM_* [[[$load getInst] getMaster] getName]]} {
      dict lappend muxes [$load getInst] $place
    }
  }
}
set moved {}
dict for {mux places} $muxes {
  set x [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / double([llength $places]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double([llength $places]))}]
  $mux setLocation $x $y
  # Follow the mux output through any buffers to the register
  set outputs [lsearch -all -inline -not [lmap iterm [$mux getITerms] {
    expr {[$iterm isOutputSignal] ? [$iterm getNet] : "NULL"}
  }] NULL]
  while {[llength $outputs] > 0} {
    set net [lindex $outputs 0]
    set outputs [lrange $outputs 1 end]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && $inst ni $moved} {
        $inst setLocation $x $y
        lappend moved $inst
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$load isInputSignal]} {
        $inst setLocation $x $y
        lappend outputs [[$inst findITerm X] getNet]
      }
    }
  }
}
puts "place: [dict size $muxes] bank muxes and [llength $moved] instruction register bits moved between their read pins"

# Stitch the scan chains by location
scan_stitch [flow_env SCAN_CHAINS] [flow_env SCAN_FIRST_STAGE_PATTERN]

# Place and fix the spare cells before repair
source [file join $::env(FLOW_DIR) fsc_partition spare.tcl]

# Rebuild the buffer trees behind the instruction register
# Timing-driven placement keeps the buffers of its first repair, made while
# the cells were still spread far from their final places, and leaves the
# condition select of the branch behind a chain of small buffers across the
# port band. They are removed here, so that repair_design builds the trees
# again from the final placement.
set chain_buffers {}
set frontier {}
foreach inst [[ord::get_db_block] getInsts] {
  set output [$inst findITerm Q]
  if {[string match {instruction\\\[*} [$inst getName]] && $output ne "NULL"} {
    lappend frontier [$output getNet]
  }
}
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
          && [$inst getName] ni $chain_buffers} {
        lappend chain_buffers [$inst getName]
        lappend next [[$inst findITerm X] getNet]
      }
    }
  }
  set frontier $next
}
puts "place: removing [llength $chain_buffers] buffers behind the instruction register"
if {[llength $chain_buffers] > 0} {
  remove_buffers {*}$chain_buffers
}

# Buffer high-fanout nets and repair slew and capacitance
estimate_parasitics -placement
repair_design

# Repair setup by sizing and buffering
repair_timing -setup -skip_last_gasp

# Lift the partial blockage over the program channel, then legalize
# It steers global placement only. The detailed placer reads every blockage as
# a full one and would clear the channel of its own logic.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
if {[catch {detailed_placement} message]} {
  flow_save_stage place-failed
  error $message
}
check_placement -verbose

# Check that every cell and macro reaches both supplies
check_power_grid -net VDD
check_power_grid -net VSS

# Report utilization and slack
lassign [flow_cell_area] cell_area macro_area
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
puts [format "place: cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
estimate_parasitics -placement
flow_check_constraints
flow_report_timing place

flow_save_stage place
