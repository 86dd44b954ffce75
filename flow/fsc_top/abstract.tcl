# Top abstract views
source [file join $::env(FLOW_DIR) lib flow.tcl]
set_thread_count [flow_env NUM_CORES]
set view [flow_env ABSTRACT_VIEW]
set output_dir [flow_env ABSTRACT_DIR]
set design [flow_env DESIGN_NAME]
file mkdir $output_dir

# Read the views of one corner only, the partition's among them
# With several corners loaded, write_timing_model gives the fast view the
# slow corner's clock-to-output, which hides hold misses at chip level.
foreach lef [concat [flow_env TECH_LEF] [flow_env SC_LEF] [flow_env MACRO_LEFS] [flow_env PARTITION_LEF]] {
  read_lef $lef
}
if {$view ne "lef"} {
  foreach lib [flow_env [string toupper $view]_LIBS] {
    read_liberty $lib
  }
  read_liberty [file join [flow_env PARTITION_DIR] fsc_partition_$view.lib]
}
set database [flow_env ABSTRACT_FROM_DB]
puts "abstract: reading $database"
read_db $database

# Write the LEF with the TopMetal2 supply pins
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $output_dir/$design.lef
  set block [ord::get_db_block]
  set supply_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq "TopMetal2"} {
            incr supply_pins
          }
        }
      }
    }
  }
  if {$supply_pins == 0} {
    error "abstract: $database has no TopMetal2 supply pins"
  }
  puts "abstract: wrote $output_dir/$design.lef with $supply_pins TopMetal2 supply shapes"
  exit
}

# Read the constraints without the input drivers and the mode
# write_timing_model adds the driving cell's delay to every arc, so the
# views are written from a copy of the SDC without set_driving_cell. The
# case analysis on scan_en and test_mode is dropped too, so that one view
# carries the scan arcs as well as the functional ones.
set handle [open [flow_env SDC_FILE]]
set constraints [read $handle]
close $handle
set dropped [regexp -all -line {^\s*set_driving_cell\M} $constraints]
if {$dropped == 0} {
  error "abstract: [flow_env SDC_FILE] has no set_driving_cell to drop"
}
regsub -all -line {^\s*set_driving_cell\M.*$} $constraints {} constraints
set mode_pattern {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+(scan_en|test_mode)\]\s*$}
set dropped [regexp -all -line $mode_pattern $constraints]
if {$dropped != 2} {
  error "abstract: [flow_env SDC_FILE] has $dropped case analyses on scan_en and test_mode, 2 expected"
}
regsub -all -line $mode_pattern $constraints {} constraints
set view_sdc $output_dir/${design}_views.sdc
set handle [open $view_sdc w]
puts -nonewline $handle $constraints
close $handle
set ::env(SDC_FILE) $view_sdc
set ::clock_tree_built [expr {[odb::dbBoolProperty_find [ord::get_db_block] clock_tree_built] ne "NULL"}]
flow_read_sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
# Time the top's own wires on the extracted parasitics of the database's stage
# Placement estimates gave arcs up to 0.70 ns off the extracted ones.
flow_set_parasitics
set spef [file join [file dirname $database] $view.spef]
if {[file exists $spef]} {
  read_spef $spef
  puts "abstract: read the extracted parasitics $spef"
} else {
  estimate_parasitics -placement
  puts "abstract: estimated placement parasitics, since $spef is missing"
}

# Write the timing view of this corner
set library ${design}_$view
write_timing_model -library_name $library -cell_name $design $output_dir/$library.lib
puts "abstract: wrote $output_dir/$library.lib from [expr {$::clock_tree_built ? "the built clock tree" : "ideal clocks"}]"
