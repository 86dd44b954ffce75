# Spare cells

# Cells of one complete cluster, as a list of master and count
proc spare_mix {} {
  set mix {}
  foreach entry [flow_env SPARE_MIX] {
    lassign [split $entry :] master count
    lappend mix $master $count
  }
  return $mix
}

# Every register and latch of the design whose name matches one of the patterns
proc spare_registers {patterns} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend registers $inst
        break
      }
    }
  }
  return $registers
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Choose cluster places until every register lies within the radius of one
# Each new place is the register position, on a grid of bins, that reaches
# the most registers not yet reached. Places already taken count first.
proc spare_cover {registers radius taken} {
  set bin [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set open {}
  foreach inst $registers {
    lassign [spare_centre $inst] x y
    set reached 0
    foreach place $taken {
      if {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]) <= $radius} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      lappend open [list $x $y]
    }
  }
  set chosen {}
  while {[llength $open] > 0} {
    set candidates {}
    foreach point $open {
      lassign $point x y
      dict set candidates [expr {$x / $bin}],[expr {$y / $bin}] $point
    }
    set best {}
    set best_count -1
    dict for {key point} $candidates {
      lassign $point cx cy
      set count 0
      foreach other $open {
        if {abs($cx - [lindex $other 0]) + abs($cy - [lindex $other 1]) <= $radius} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best_count $count
        set best $point
      }
    }
    lappend chosen $best
    lassign $best cx cy
    set open [lmap other $open {
      if {abs($cx - [lindex $other 0]) + abs($cy - [lindex $other 1]) <= $radius} continue
      set other
    }]
  }
  return $chosen
}

# Boxes that a cluster must not overlap: blockages, macros with their halo,
# fixed cells and clusters already placed
proc spare_obstacles {halo} {
  set block [ord::get_db_block]
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc spare_overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      return 1
    }
  }
  return 0
}

# Row heights, lowest first, each as y, orientation and its x ranges
proc spare_rows {} {
  set orients {}
  set ranges {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict set orients [$box yMin] [$row getOrient]
    dict lappend ranges [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set heights {}
  foreach y [lsort -integer [dict keys $orients]] {
    lappend heights [list $y [dict get $orients $y] [dict get $ranges $y]]
  }
  return $heights
}

# Find the nearest free place for a cluster of the given rows of cells
# The search steps a site pitch at a time outward from the wanted place,
# one row up or down for every 5 um along the row.
proc spare_find_place {x y lines rows obstacles} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set pitch [$site getWidth]
  set height [$site getHeight]
  set gap [expr {2 * $pitch}]
  set width 0
  foreach line $lines {
    set line_width [expr {[tcl::mathop::+ 0 {*}[lmap master $line {$master getWidth}]] + $gap * ([llength $line] - 1)}]
    set width [expr {max($width, $line_width)}]
  }
  set first_y [lindex $rows 0 0]
  set base [expr {($y - $first_y) / $height - [llength $lines] / 2}]
  set step [expr {5 * [$block getDbUnitsPerMicron]}]
  set best {}
  set last_reach 40
  for {set reach 0} {$reach <= $last_reach} {incr reach} {
    foreach {row_shift x_shift} [spare_offsets $reach] {
      set low [expr {$base + $row_shift}]
      set high [expr {$low + [llength $lines] - 1}]
      if {$low < 0 || $high >= [llength $rows]} {
        continue
      }
      set x0 [expr {(($x - $width / 2 + $x_shift * $step) / $pitch) * $pitch}]

      # Slide a cluster that overhangs the end of a row into it, as in a
      # channel narrower than the search step
      foreach range [lindex $rows $low 2] {
        lassign $range range_x0 range_x1
        if {$x0 < $range_x1 && $range_x0 < $x0 + $width && $range_x1 - $range_x0 >= $width} {
          set x0 [expr {min(max($x0, $range_x0 + ($pitch - ($range_x0 % $pitch)) % $pitch), $range_x1 - $width)}]
          set x0 [expr {($x0 / $pitch) * $pitch}]
        }
      }
      set x1 [expr {$x0 + $width}]
      set fits 1
      for {set index $low} {$index <= $high} {incr index} {
        set row_fits 0
        foreach range [lindex $rows $index 2] {
          if {[lindex $range 0] <= $x0 && $x1 <= [lindex $range 1]} {
            set row_fits 1
          }
        }
        if {!$row_fits} {
          set fits 0
          break
        }
      }
      set box [list $x0 [lindex $rows $low 0] $x1 [expr {[lindex $rows $high 0] + $height}]]
      if {$fits && ![spare_overlaps $box $obstacles]} {
        set cost [spare_crowding $box]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x0 $low $box]
        }
        set last_reach [expr {min($last_reach, $reach + [flow_env SPARE_SEARCH] / 5)}]
      }
    }
  }
  if {$best eq ""} {
    error "spare: no free place for a cluster near ($x, $y)"
  }
  return [lrange $best 1 end]
}

# Cell area that global placement put in 10 um bins
# A cluster goes where it displaces the least logic within SPARE_SEARCH of
# the first free place, because a cluster dropped on a dense register group,
# as in the program bank channel, pushes its cells onto the channel's wires.
proc spare_map_cells {} {
  set block [ord::get_db_block]
  set bin [expr {10 * [$block getDbUnitsPerMicron]}]
  set ::spare_bins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [spare_centre $inst] x y
    dict incr ::spare_bins [expr {$x / $bin}],[expr {$y / $bin}] [expr {[$master getWidth] * [$master getHeight]}]
  }
  set ::spare_bin $bin
}

proc spare_crowding {box} {
  lassign $box x0 y0 x1 y1
  set area 0
  for {set column [expr {$x0 / $::spare_bin}]} {$column <= $x1 / $::spare_bin} {incr column} {
    for {set row [expr {$y0 / $::spare_bin}]} {$row <= $y1 / $::spare_bin} {incr row} {
      if {[dict exists $::spare_bins $column,$row]} {
        incr area [dict get $::spare_bins $column,$row]
      }
    }
  }
  return $area
}

# Offsets of one search ring, as row shift and 5 um steps along the row
proc spare_offsets {reach} {
  if {$reach == 0} {
    return {0 0}
  }
  set offsets {}
  for {set rows 0} {$rows <= $reach} {incr rows} {
    set steps [expr {$reach - $rows}]
    foreach row_sign {1 -1} {
      foreach step_sign {1 -1} {
        lappend offsets [expr {$row_sign * $rows}] [expr {$step_sign * $steps}]
      }
    }
  }
  set unique {}
  foreach {rows steps} $offsets {
    dict set unique [list $rows $steps] 1
  }
  return [concat {*}[dict keys $unique]]
}

# Create, tie, place and fix one cluster
# Every input is tied low through a tie cell of at most seven loads, within
# the cells' fanout limit of 8. Outputs stay open. A flip-flop's clock,
# reset and scan pins are tied low too, so that it holds a 0, stays off the
# clock tree and out of the scan chains.
proc spare_place_cluster {name x y rows obstacles} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set masters {}
  foreach {master count} [spare_mix] {
    for {set index 0} {$index < $count} {incr index} {
      lappend masters [$db findMaster $master]
    }
  }
  set inputs 0
  foreach master $masters {
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        incr inputs
      }
    }
  }
  set tie [$db findMaster [flow_env SPARE_TIE_CELL]]
  set ties [expr {($inputs + 6) / 7}]
  set all [concat $masters [lrepeat $ties $tie]]

  # Pack the cells into rows, widest first
  # A cluster that finds no room near its place, as in a narrow channel,
  # is packed into more rows and searched for again.
  set sorted [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $all]
  foreach row_count [list [flow_env SPARE_ROWS] [expr {2 * [flow_env SPARE_ROWS]}] [expr {4 * [flow_env SPARE_ROWS]}]] {
    set lines [lrepeat $row_count {}]
    set widths [lrepeat $row_count 0]
    foreach master $sorted {
      set narrowest 0
      for {set line 1} {$line < $row_count} {incr line} {
        if {[lindex $widths $line] < [lindex $widths $narrowest]} {
          set narrowest $line
        }
      }
      lset lines $narrowest [concat [lindex $lines $narrowest] [list $master]]
      lset widths $narrowest [expr {[lindex $widths $narrowest] + [$master getWidth]}]
    }
    set lines [lsearch -all -inline -not $lines {}]
    if {![catch {spare_find_place $x $y $lines $rows $obstacles} found]} {
      break
    }
  }
  if {[llength $found] != 3} {
    error $found
  }
  lassign $found x0 low box

  # Place the cells
  set pitch [[[lindex [$block getRows] 0] getSite] getWidth]
  set counts {}
  set cells {}
  set tie_insts {}
  foreach line $lines row_index [lsearch -all $lines *] {
    lassign [lindex $rows [expr {$low + $row_index}]] row_y orient
    set cell_x $x0
    foreach master $line {
      set short [regsub {^sg13g2_} [$master getName] ""]
      dict incr counts $short
      set index [dict get $counts $short]
      set inst [odb::dbInst_create $block $master ${name}_${short}_[expr {$index - 1}]]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      foreach mterm [$master getMTerms] {
        switch [$mterm getSigType] {
          POWER {[$inst findITerm [$mterm getName]] connect [$block findNet VDD]}
          GROUND {[$inst findITerm [$mterm getName]] connect [$block findNet VSS]}
        }
      }
      if {$master eq $tie} {
        lappend tie_insts $inst
      } else {
        lappend cells $inst
      }
      set cell_x [expr {$cell_x + [$master getWidth] + 2 * $pitch}]
    }
  }

  # Tie the inputs
  set loads {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        lappend loads $iterm
      }
    }
  }
  foreach inst $tie_insts index [lsearch -all $tie_insts *] {
    set net [odb::dbNet_create $block ${name}_tie_$index]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        [$inst findITerm [$mterm getName]] connect $net
      }
    }
    foreach iterm [lrange $loads [expr {7 * $index}] [expr {7 * $index + 6}]] {
      $iterm connect $net
    }
  }
  foreach inst [concat $cells $tie_insts] {
    $inst setDoNotTouch 1
  }
  foreach index [lsearch -all $tie_insts *] {
    [$block findNet ${name}_tie_$index] setDoNotTouch 1
  }
  return $box
}

# Place clusters region by region, then add clusters where registers are
# densest until the spare area reaches its share of the cell area
proc spare_place {regions} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set radius [expr {round([flow_env SPARE_RADIUS] * $micron)}]
  set taken {}
  set labels {}
  set patterns {}
  foreach {region region_patterns} $regions {
    lappend patterns {*}$region_patterns
    foreach place [spare_cover [spare_registers $region_patterns] $radius $taken] {
      lappend taken $place
      lappend labels $region
    }
  }
  set all [spare_registers *]
  foreach place [spare_cover $all $radius $taken] {
    lappend taken $place
    lappend labels other
  }
  set covering [llength $taken]

  # Area of a cluster, ties included
  set db [ord::get_db]
  set cluster_area 0.0
  set inputs 0
  foreach {master count} [spare_mix] {
    set cell [$db findMaster $master]
    set cluster_area [expr {$cluster_area + $count * double([$cell getWidth]) * [$cell getHeight]}]
    foreach mterm [$cell getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        incr inputs $count
      }
    }
  }
  set tie [$db findMaster [flow_env SPARE_TIE_CELL]]
  set cluster_area [expr {($cluster_area + (($inputs + 6) / 7) * double([$tie getWidth]) * [$tie getHeight]) / $micron / $micron}]
  lassign [flow_cell_area] cell_area
  set wanted [expr {[flow_env SPARE_AREA_SHARE] * $cell_area * [flow_env SPARE_CELL_GROWTH]}]
  set count [expr {max($covering, int(ceil($wanted / $cluster_area)))}]

  # Extra clusters go where the registers are densest at half the radius
  set half [expr {$radius / 2}]
  set dense [spare_cover $all $half $taken]
  foreach place [lrange $dense 0 [expr {$count - $covering - 1}]] {
    lappend taken $place
    lappend labels dense
  }
  puts [format "spare: %d clusters reach every register within %.0f um, %d in all for %.0f um2 of spares (%.1f um2 a cluster)" \
    $covering [flow_env SPARE_RADIUS] [llength $taken] [expr {[llength $taken] * $cluster_area}] $cluster_area]

  # Place the clusters, numbered within each region
  # A cluster that found no room at its place can leave registers out of
  # reach, so those get clusters of their own until none is left.
  set rows [spare_rows]
  spare_map_cells
  set obstacles [spare_obstacles [expr {round([flow_env SPARE_HALO] * $micron)}]]
  set numbers {}
  set placed {}
  for {set pass 0} {[llength $taken] > 0} {incr pass} {
    if {$pass == 3} {
      error "spare: registers still out of reach after $pass passes"
    }
    foreach place $taken label $labels {
      dict incr numbers $label
      set name spare_${label}_[expr {[dict get $numbers $label] - 1}]
      set box [spare_place_cluster $name {*}$place $rows $obstacles]
      lappend obstacles $box
      lassign $box x0 y0 x1 y1
      set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      lappend placed $centre
      puts [format "spare: %s at (%.1f, %.1f), %.1f um from its place" $name \
        [expr {[lindex $centre 0] / double($micron)}] [expr {[lindex $centre 1] / double($micron)}] \
        [expr {(abs([lindex $centre 0] - [lindex $place 0]) + abs([lindex $centre 1] - [lindex $place 1])) / double($micron)}]]
    }
    set taken [spare_cover $all $radius $placed]
    set labels [lrepeat [llength $taken] reach]
  }
  puts "spare: [llength $placed] clusters placed"
}
