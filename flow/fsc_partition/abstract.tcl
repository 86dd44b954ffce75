# Partition abstract views
source [file join $::env(FLOW_DIR) lib flow.tcl]
set_thread_count [flow_env NUM_CORES]
set view [flow_env ABSTRACT_VIEW]
set output_dir [flow_env ABSTRACT_DIR]
set design [flow_env DESIGN_NAME]
file mkdir $output_dir

# Read the views of one corner only
# With several corners loaded, write_timing_model gives the fast view the
# slow corner's clock-to-output, which hides hold misses at the top.
foreach lef [concat [flow_env TECH_LEF] [flow_env SC_LEF] [flow_env MACRO_LEFS]] {
  read_lef $lef
}
if {$view ne "lef"} {
  foreach lib [flow_env [string toupper $view]_LIBS] {
    read_liberty $lib
  }
}
set database [flow_env ABSTRACT_FROM_DB]
puts "abstract: reading $database"
read_db $database

# Write the LEF with the TopMetal1 supply pins
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $output_dir/$design.lef
  set block [ord::get_db_block]

  # Obstruct each occupied layer over the whole outline
  # The bloated obstructions cover the core alone, but the block's own wires
  # also run in the margin round it, where the top's router would otherwise
  # lay wires that touch them. On the pin layers the margin of each side that
  # holds pins is obstructed too, except for a slot at each pin that reaches
  # from the edge to the pin's inner end, so that the top reaches a pin only
  # straight from outside. With the whole margin open, the top's wires met
  # the block's own in it (13 LVS faults and 87 shorts). TopMetal1 keeps its
  # own obstructions, which leave the supply pins free for the top's grid.
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set pin_layers {}
  set pin_sides {}
  set pin_boxes {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $pin_layers} {
          lappend pin_layers $layer
        }
        foreach side {south north west east} inside [list [expr {[$box yMin] < [$core yMin]}] \
            [expr {[$box yMax] > [$core yMax]}] [expr {[$box xMin] < [$core xMin]}] [expr {[$box xMax] > [$core xMax]}]] {
          if {$inside && $side ni $pin_sides} {
            lappend pin_sides $side
          }
          if {$inside} {
            dict lappend pin_boxes "$layer $side" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
  }
  set open_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  foreach side $pin_sides {
    switch $side {
      south {lset open_box 1 [$core yMin]}
      north {lset open_box 3 [$core yMax]}
      west {lset open_box 0 [$core xMin]}
      east {lset open_box 2 [$core xMax]}
    }
  }
  # Cover a pin layer's south margin, less a slot at each pin that keeps the
  # layer's spacing on both sides
  proc pin_margin_boxes {layer} {
    upvar die die core core pin_boxes pin_boxes
    foreach side {north west east} {
      if {[dict exists $pin_boxes "$layer $side"]} {
        error "abstract: pins on the $side side of $layer, where the margin has no slots"
      }
    }
    set spacing [[[ord::get_db_tech] findLayer $layer] getSpacing]
    set pins [lsort -integer -index 0 [dict get $pin_boxes "$layer south"]]
    set depth [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 3}]]
    set boxes [list [list [$die xMin] $depth [$die xMax] [$core yMin]]]
    set x [$die xMin]
    foreach pin $pins {
      set slot_west [expr {[lindex $pin 0] - $spacing}]
      if {$slot_west > $x} {
        lappend boxes [list $x [$die yMin] $slot_west $depth]
      }
      set x [expr {max($x, [lindex $pin 2] + $spacing)}]
    }
    if {$x < [$die xMax]} {
      lappend boxes [list $x [$die yMin] [$die xMax] $depth]
    }
    return $boxes
  }

  set handle [open $output_dir/$design.lef]
  set text [read $handle]
  close $handle
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text obstructions]} {
    error "abstract: $output_dir/$design.lef has no obstructions"
  }
  lassign $obstructions first last
  set layers [regexp -all -inline {LAYER\s+(\S+)\s*;\n((?:\s+RECT[^\n]*\n)+)} [string range $text $first $last]]
  set block_text "\n  OBS\n"
  set widened 0
  foreach {match layer rectangles} $layers {
    append block_text "    LAYER $layer ;\n"
    if {![string match Metal* $layer]} {
      append block_text $rectangles
      continue
    }
    set boxes [list [expr {$layer in $pin_layers ? $open_box : [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]}]]
    if {$layer in $pin_layers} {
      lappend boxes {*}[pin_margin_boxes $layer]
    }
    foreach box $boxes {
      append block_text [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}[lmap value $box {expr {double($value) / $micron}}]]
    }
    incr widened
  }
  append block_text "  END\n"
  if {$widened == 0} {
    error "abstract: $output_dir/$design.lef has no obstruction layers"
  }
  set handle [open $output_dir/$design.lef w]
  puts -nonewline $handle [string replace $text $first $last $block_text]
  close $handle
  puts "abstract: obstructed $widened metal layers over the outline, pin layers [join $pin_layers { }] slotted at the pins on the [join $pin_sides { }] side"
  set supply_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq "TopMetal1"} {
            incr supply_pins
          }
        }
      }
    }
  }
  if {$supply_pins == 0} {
    error "abstract: $database has no TopMetal1 supply pins"
  }
  puts "abstract: wrote $output_dir/$design.lef with $supply_pins TopMetal1 supply shapes"
  exit
}

# Read the constraints without the input drivers and the mode
# write_timing_model adds the driving cell's delay to every arc, so the
# views are written from a copy of the SDC without set_driving_cell. The
# case analysis on scan_en and test_mode is dropped too, so that one view
# carries the scan arcs as well as the functional ones and serves both of
# the top's modes.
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
