# Floorplan and scan check of a partition

set failures 0
proc check {name ok detail} {
  global failures
  if {$ok} {
    puts "check_floorplan: PASS $name: $detail"
  } else {
    puts "check_floorplan: FAIL $name: $detail"
    incr failures
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_floorplan: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

set database [setting CHECK_DB]
if {![file readable $database]} {
  puts "check_floorplan: FAIL cannot read $database"
  exit 1
}
foreach lef [concat [setting TECH_LEF] [setting SC_LEF] [setting MACRO_LEFS]] {
  read_lef $lef
}
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
puts "check_floorplan: checking $database"

# Utilization of cells and macros over the core
set target [expr {100.0 * [setting CORE_UTILIZATION]}]
set tolerance 1.5
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
set utilization [expr {100.0 * $used / $core_area}]

# Hold the finished database to the target, and the placed one as projected
# to sign-off by the growth measured from placement to sign-off
if {[setting CHECK_STAGE] eq "finished"} {
  check utilization [expr {abs($utilization - $target) <= $tolerance}] \
    [format "%.1f%% at sign-off against %.1f +/- %.1f%%" $utilization $target $tolerance]
} else {
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set growth [setting SIGNOFF_GROWTH]
  set projected [expr {100.0 * (($used - $macro_area) * $growth + $macro_area) / $core_area}]
  check utilization [expr {abs($projected - $target) <= $tolerance}] \
    [format "%.1f%% placed, %.1f%% projected to sign-off by %.2f, against %.1f +/- %.1f%%" \
      $utilization $projected $growth $target $tolerance]
}

# Outline aspect
set die [$block getDieArea]
set aspect [expr {double(max([$die dx], [$die dy])) / min([$die dx], [$die dy])}]
check aspect [expr {$aspect <= 1.4}] [format "%.3f:1 (%.1f x %.1f um), at most 1.4:1" \
  $aspect [expr {[$die dx] / double($micron)}] [expr {[$die dy] / double($micron)}]]

# Macros: one column on the west edge, each pair one R0 and one MX, each with
# a keep-out
set halo [expr {round([setting MACRO_HALO] * $micron)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check macro_count [expr {[llength $macros] == 4}] "[llength $macros] macros, 4 expected"
foreach master [setting MACROS] {
  set orientations [lsort [lmap inst $macros {
    expr {[[$inst getMaster] getName] eq $master ? [$inst getOrient] : [continue]}
  }]]
  check orientation/$master [expr {$orientations eq {MX R0}}] "orientations $orientations, MX and R0 expected"
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set offset [expr {[$box xMin] - [$core xMin]}]
  check column/$name [expr {$offset >= 0 && $offset < $halo}] \
    [format "west edge %.2f um from the core's" [expr {([$box xMin] - [$core xMin]) / double($micron)}]]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage getMaxDensity] == 0 && [$area xMin] <= max([$box xMin] - $halo, [$core xMin])
        && [$area yMin] <= [$box yMin] - $halo && [$area xMax] >= [$box xMax] + $halo
        && [$area yMax] >= [$box yMax] + $halo} {
      set covered 1
    }
  }
  check keep_out/$name $covered "placement blockage of [setting MACRO_HALO] um round the macro"
  check placed/$name [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
}
foreach master [setting MACROS] {
  set lefts [lsort -unique [lmap inst $macros {
    expr {[[$inst getMaster] getName] eq $master ? [[$inst getBBox] xMin] : [continue]}
  }]]
  check aligned/$master [expr {[llength $lefts] == 1}] "pair at x = [lmap x $lefts {expr {$x / double($micron)}}] um"
}
lassign [setting MACROS] program_master frame_master
set program_top [tcl::mathfunc::max {*}[lmap inst $macros {
  expr {[[$inst getMaster] getName] eq $program_master ? [[$inst getBBox] yMax] : [continue]}
}]]
set frame_bottom [tcl::mathfunc::min {*}[lmap inst $macros {
  expr {[[$inst getMaster] getName] eq $frame_master ? [[$inst getBBox] yMin] : [continue]}
}]]
check pair_order [expr {$program_top < $frame_bottom}] "program pair below the frame pair"

# Signal pins on the south edge, on the routing layers
set top_layer [setting MAX_ROUTING_LAYER]
check routing_layer [expr {$top_layer eq "Metal5"}] "signals route up to $top_layer"
set top_level [[[[ord::get_db] getTech] findLayer Metal5] getRoutingLevel]
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$box yMin] != [$die yMin] || $level > $top_level} {
        lappend misplaced [$bterm getName]
      }
    }
  }
}
check south_pins [expr {$signal_pins > 0 && [llength $misplaced] == 0}] \
  "$signal_pins signal pins, [llength $misplaced] off the south edge or above Metal5 [lrange $misplaced 0 4]"
source [file join [file dirname [info script]] signal_wires.tcl]
set wires_above [signal_wire_shapes_above $block $top_level]
check signal_wires [expr {$wires_above == 0}] "$wires_above signal wire shapes above Metal5"

# Every flop a scan flop, in exactly the expected chains
# Buffers and the delay cells of hold repair pass a chain on
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]
        || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[loads_through_buffers [$output getNet]]
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

# Spare flops stay out of the chains, with their scan pins tied low
set plain_flops 0
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    if {[$master isSequential]} {
      incr spare_flops
    }
  } elseif {[$master findMTerm SCD] ne "NULL"} {
    incr scan_flops
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match *gcp* [$master getName]]} {
    incr plain_flops
  }
}
check scan_flops [expr {$scan_flops > 0 && $plain_flops == 0}] "$scan_flops scan flops, $plain_flops flops without scan, $spare_flops spare flops left out"

set chained 0
set first_stage [setting SCAN_FIRST_STAGE_PATTERN]
for {set chain 0} {$chain < [setting SCAN_CHAINS]} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    check chain/$chain 0 "no net on scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set ending ""
  while {1} {
    set next ""
    foreach load [loads_through_buffers $net] {
      if {[string match *BTerm* $load]} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set ending [$load getName]
        }
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        set next [$load getInst]
      }
    }
    if {$next eq "" || $length > $scan_flops} {
      break
    }
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  set ends_badly [expr {$last ne "" && [string match $first_stage [$last getName]]}]
  check chain/$chain [expr {$length > 0 && $ending ne "" && !$ends_badly}] \
    "$length flops from scan_in\[$chain\] to [expr {$ending eq "" ? "no scan output" : $ending}][expr {$ends_badly ? ", ending on a synchronizer's first stage" : ""}]"
  incr chained $length
}
check chained_flops [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops in chains"

# Spare cells
source [file join [file dirname [info script]] check_spares.tcl]

if {$failures > 0} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
