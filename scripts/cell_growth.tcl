# Cell growth from placement to sign-off

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "cell_growth: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
}

proc is_passing {master} {
  return [expr {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]}]
}

# Read both databases into databases of their own
foreach name {PLACED FINISHED} {
  set path [setting GROWTH_${name}_DB]
  if {![file readable $path]} {
    puts "cell_growth: FAIL cannot read $path"
    exit 1
  }
  set database($name) [odb::dbDatabase_create]
  odb::read_db $database($name) $path
  set block($name) [[$database($name) getChip] getBlock]
}

# Note each placed cell's master
set placed {}
set placed_area 0.0
foreach inst [$block(PLACED) getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  dict set placed [$inst getName] [$master getName]
  set placed_area [expr {$placed_area + [master_area $master]}]
}

# Find the endpoint class of a hold cell from the first load that passes nothing on
proc hold_class {inst} {
  set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[string match sg13g2_antenna* [$master getName]]} {
        continue
      }
      if {[is_passing $master]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        return "macro data pins"
      }
      if {$pin eq "SCD"} {
        return "scan data pins"
      }
      if {$pin eq "D" && [port_driven $iterm]} {
        return "input port registers"
      }
      return "other endpoints"
    }
    if {[llength [$net getBTerms]] > 0} {
      return "output ports"
    }
  }
  return "other endpoints"
}

# Tell whether a pin's net is driven from an input port through buffers and delay cells
proc port_driven {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_passing [[$driver getInst] getMaster]]} {
      return 0
    }
    set inputs [lmap input [[$driver getInst] getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}]
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# Sort the finished cells into classes
# The tree's dummy loads drive nothing, so they are found by name.
set classes {}
proc add {class area} {
  global classes
  dict update classes $class entry {
    lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count sum
    set entry [list [incr count] [expr {$sum + $area}]]
  }
}
set finished_area 0.0
foreach inst [$block(FINISHED) getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [master_area $master]
  set finished_area [expr {$finished_area + $area}]
  set name [$inst getName]
  if {[dict exists $placed $name]} {
    set before [dict get $placed $name]
    if {$before ne [$master getName]} {
      set old [master_area [$database(PLACED) findMaster $before]]
      add "resized cells" [expr {$area - $old}]
    }
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {[string match sg13g2_antenna* [$master getName]]} {
    add "antenna diodes" $area
  } elseif {[string match clkload* $name]
      || ($output ne "" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK")} {
    add "clock tree" $area
  } elseif {[string match hold* $name]} {
    add "hold: [hold_class $inst]" $area
  } else {
    add "setup and electrical repair" $area
  }
}

# Count cells that placement had and sign-off has not
foreach name [dict keys $placed] {
  if {[$block(FINISHED) findInst $name] eq "NULL"} {
    add "removed cells" [expr {-[master_area [$database(PLACED) findMaster [dict get $placed $name]]]}]
  }
}

# Report
puts [format "cell_growth: placed %.0f um2, finished %.0f um2, growth %.0f um2 (%.1f%%)" \
  $placed_area $finished_area [expr {$finished_area - $placed_area}] \
  [expr {100.0 * ($finished_area / $placed_area - 1)}]]
set total 0.0
foreach class [lsort [dict keys $classes]] {
  lassign [dict get $classes $class] count area
  set total [expr {$total + $area}]
  puts [format "cell_growth: %-34s %6d cells %9.0f um2 %5.1f%%" $class $count $area \
    [expr {100.0 * $area / ($finished_area - $placed_area)}]]
}
if {abs($total - ($finished_area - $placed_area)) > 1.0} {
  puts [format "cell_growth: FAIL the classes sum to %.0f um2" $total]
  exit 1
}
