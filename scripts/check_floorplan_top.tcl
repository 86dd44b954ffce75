# Floorplan and scan check of the placed top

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
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::micron}]
}
puts "check_floorplan: checking $database"

# Outline aspect
set die [$block getDieArea]
set aspect [expr {double(max([$die dx], [$die dy])) / min([$die dx], [$die dy])}]
check aspect [expr {$aspect <= 1.4}] [format "%.3f:1 (%.1f x %.1f um), at most 1.4:1" \
  $aspect [um [$die dx]] [um [$die dy]]]

# Partitions: 2 x 2 round the strip, north row R0 and south row MX
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set partitions [$inst getName] $inst
  }
}
set names {u_part0 u_part1 u_part2 u_part3}
check partition_count [expr {[lsort [dict keys $partitions]] eq $names}] \
  "[dict size $partitions] blocks ([lsort [dict keys $partitions]]), $names expected"
foreach name $names {
  if {![dict exists $partitions $name]} {
    puts "check_floorplan: FAIL ($failures)"
    exit 1
  }
}
foreach name $names expected {R0 R0 MX MX} {
  set inst [dict get $partitions $name]
  check orientation/$name [expr {[$inst getOrient] eq $expected}] "[$inst getOrient], $expected expected"
  check placed/$name [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
}
lassign [lmap name $names {[dict get $partitions $name] getBBox}] north_west north_east south_west south_east
check rows [expr {[$north_west yMin] > [$south_west yMax] && [$north_east yMin] > [$south_east yMax]
                  && [$north_west xMax] < [$north_east xMin] && [$south_west xMax] < [$south_east xMin]}] \
  "u_part0 and u_part1 north of u_part2 and u_part3, the first of each row west"
set limit [expr {round(40.0 * $micron)}]
foreach row {north south} west [list $north_west $south_west] east [list $north_east $south_east] {
  set width [expr {[$east xMin] - [$west xMax]}]
  check channel/$row [expr {$width > 0 && $width <= $limit}] [format "%.2f um, at most 40 um" [um $width]]
}
set strip_bottom [expr {max([$south_west yMax], [$south_east yMax])}]
set strip_top [expr {min([$north_west yMin], [$north_east yMin])}]
set channel_west [$north_west xMax]
set channel_east [$north_east xMin]
check strip [expr {$strip_top > $strip_bottom}] [format "central strip %.2f um tall" [um [expr {$strip_top - $strip_bottom}]]]

# Standard cells only in the strip and the channels
set overlapping {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach partition [dict values $partitions] {
    set area [$partition getBBox]
    if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
      lappend overlapping [$inst getName]
    }
  }
}
check cells_outside_partitions [expr {[llength $overlapping] == 0}] \
  "[llength $overlapping] cells over a partition [lrange $overlapping 0 4]"

# Signal pins by edge
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return ""
  }
  return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}
proc edge_of {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}
set edge_rules [list \
  west  {rdo_* clk rst_n} $strip_bottom $strip_top \
  east  {gen_*} $strip_bottom $strip_top \
  north {s_axi_* shot_* ctl_clk ctl_rst_n} $channel_west $channel_east \
  south {scan_* test_mode} $channel_west $channel_east]
set claimed {}
foreach {edge patterns low high} $edge_rules {
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [lmap pattern $patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]] == 0} {
      continue
    }
    lappend claimed $name
    incr count
    set box [pin_box $name]
    if {$box eq ""} {
      lappend wrong $name
      continue
    }
    set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    if {[edge_of $box] ne $edge || $along < $low || $along > $high} {
      lappend wrong $name
    }
  }
  check pins/$edge [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count pins on the $edge edge facing the strip, [llength $wrong] elsewhere [lrange $wrong 0 4]"
}
set signal_count [llength [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1}
}]]
check pins/all [expr {[llength $claimed] == $signal_count}] "[llength $claimed] of $signal_count signal pins have an edge"

# Generator lines from north to south, line 0 northmost
set ordered 1
for {set line 0} {$line < 7} {incr line} {
  set lowest [expr {[[pin_box gen_valid_o\[$line\]] yMin]}]
  set highest_next [[pin_box gen_valid_o\[[expr {$line + 1}]\]] yMax]
  for {set bit [expr {101 * $line}]} {$bit <= 101 * $line + 100} {incr bit} {
    set lowest [expr {min($lowest, [[pin_box gen_desc_o\[$bit\]] yMin])}]
  }
  set lowest [expr {min($lowest, [[pin_box gen_ready_i\[$line\]] yMin])}]
  for {set bit [expr {101 * ($line + 1)}]} {$bit <= 101 * ($line + 1) + 100} {incr bit} {
    set highest_next [expr {max($highest_next, [[pin_box gen_desc_o\[$bit\]] yMax])}]
  }
  if {$lowest <= $highest_next} {
    set ordered 0
  }
}
check line_order $ordered "generator lines grouped and ordered from line 0 in the north to line 7"

# Routing layers: signals up to TopMetal1, supplies on TopMetal2
set tech [[ord::get_db] getTech]
check routing_layer [expr {[setting MAX_ROUTING_LAYER] eq "TopMetal1"}] "signals route up to [setting MAX_ROUTING_LAYER]"
set top_level [[$tech findLayer TopMetal1] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check signal_pins [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above TopMetal1"
source [file join [file dirname [info script]] signal_wires.tcl]
set wires_above [signal_wire_shapes_above $block $top_level]
check signal_wires [expr {$wires_above == 0}] "$wires_above signal wire shapes above TopMetal1"
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  check supply_pins/$name [expr {$layers eq "TopMetal2"}] "supply pins on [expr {$layers eq "" ? "no layer" : $layers}]"
}

# Readout capture flops within reach of their pins
proc registers_behind {port_pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $port_pattern [$bterm getName]]} {
      continue
    }
    set nets [list [$bterm getNet]]
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend ::port_buffers [$iterm getInst]
        foreach other [[$iterm getInst] getITerms] {
          if {[$other getNet] ne "NULL" && [$other getNet] ne [$bterm getNet] && [$other getSigType] ni {POWER GROUND}} {
            lappend nets [$other getNet]
          }
        }
      }
    }
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master findMTerm SCD] ne "NULL" && ([$bterm getIoType] eq "INPUT" ? [[$iterm getMTerm] getName] eq "D" : [[$iterm getMTerm] getName] eq "Q")} {
          lappend found [list [$bterm getName] [$iterm getInst]]
        }
      }
    }
  }
  return $found
}
proc farthest {pairs} {
  set worst 0
  foreach pair $pairs {
    lassign $pair port inst
    set pin [pin_box $port]
    set box [$inst getBBox]
    set dx [expr {max(0, max([$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax]))}]
    set worst [expr {max($worst, $dx + $dy)}]
  }
  return [um $worst]
}
set reach [setting PORT_REGISTER_REACH]
set pairs [registers_behind rdo_*]
set distance [farthest $pairs]
check reach/readout_capture [expr {[llength $pairs] > 0 && $distance <= $reach}] \
  [format "%d registers, the farthest %.1f um from its pin, at most %s um" [llength $pairs] $distance $reach]

# Generator port registers as near their pins as their area allows
# Their area and that of their port buffers at ARRAY_DENSITY in the strip,
# less its halos, gives the depth of their array, counted from the core's
# edge. Legalization may push a register out by a tenth, and each row takes
# whole pairs of a register and its buffer, so one more pair is allowed.
set port_buffers {}
set pairs [registers_behind gen_*]
set area 0.0
foreach inst [lsort -unique [concat $port_buffers [lmap pair $pairs {lindex $pair 1}]]] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set widest_buffer 0
foreach inst $port_buffers {
  set widest_buffer [expr {max($widest_buffer, [[$inst getMaster] getWidth])}]
}
set widest_register 0
foreach pair $pairs {
  set widest_register [expr {max($widest_register, [[[lindex $pair 1] getMaster] getWidth])}]
}
set widest_pair [expr {[um [expr {$widest_buffer + $widest_register}]] / [setting ARRAY_DENSITY]}]
set height [expr {[um [expr {$strip_top - $strip_bottom}]] - 2 * [setting PARTITION_HALO]}]
set depth [expr {1.1 * $area / $height / [setting ARRAY_DENSITY] + $widest_pair}]
set core_east [[$block getCoreArea] xMax]
set west_most $core_east
foreach pair $pairs {
  set west_most [expr {min($west_most, [[[lindex $pair 1] getBBox] xMin])}]
}
set spread [um [expr {$core_east - $west_most}]]
check reach/generator_ports [expr {[llength $pairs] > 0 && $spread <= $depth}] \
  [format "%d registers within %.1f um of the core's east edge, at most %.1f um, the farthest %.1f um from its pin" \
    [llength $pairs] $spread $depth [farthest $pairs]]

# Every top flop a scan flop, and sixteen chains through the partitions
# Chains and clocks are traced through buffers and delay cells, which the
# finished database has on scan paths (hold repair) and in the clock tree.
proc next_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[next_loads $output]
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}
proc clock_port {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match *gcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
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
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match *gcp* [$master getName]]
            && [$master getName] ne [setting LOCKUP_LATCH]} {
    incr plain_flops
  }
}
check scan_flops [expr {$scan_flops > 0 && $plain_flops == 0}] "$scan_flops scan flops, $plain_flops flops without scan, $spare_flops spare flops left out"

set first_stage [setting SCAN_FIRST_STAGE_PATTERN]
set partition_chains [setting PARTITION_SCAN_CHAINS]
set chained 0
for {set chain 0} {$chain < [setting SCAN_CHAINS]} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    check chain/$chain 0 "no net on scan_in\[$chain\]"
    continue
  }
  set expected_partition u_part[expr {$chain / $partition_chains}]
  set expected_pin [expr {$chain % $partition_chains}]
  set net [$bterm getNet]
  set length 0
  set through ""
  set clock ""
  set bad_mix 0
  set last ""
  set ending ""
  set steps 0
  while {[incr steps] < 100000} {
    set loads [next_loads $net]
    set next ""
    foreach load $loads {
      if {[string match *BTerm* $load]} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set ending [$load getName]
        }
        continue
      }
      set inst [$load getInst]
      set pin [[$load getMTerm] getName]
      if {[[$inst getMaster] isBlock] && $pin eq "scan_in\[$expected_pin\]"} {
        set next $load
      } elseif {$pin eq "SCD" || ($pin eq "D" && [[$inst getMaster] getName] eq [setting LOCKUP_LATCH])} {
        set next $load
      }
    }
    if {$next eq "" || $ending ne ""} {
      break
    }
    set inst [$next getInst]
    if {[[$inst getMaster] isBlock]} {
      set through [$inst getName]
      set clock clk
      set net [[$inst findITerm scan_out\[$expected_pin\]] getNet]
    } elseif {[[$inst getMaster] getName] eq [setting LOCKUP_LATCH]} {
      set clock lockup
      set net [[$inst findITerm Q] getNet]
    } else {
      set flop_clock [clock_port $inst CLK]
      if {$clock ne "" && $clock ne "lockup" && $flop_clock ne $clock} {
        set bad_mix 1
      }
      set clock $flop_clock
      incr length
      set last $inst
      set net [[$inst findITerm Q] getNet]
    }
    if {$net eq "NULL"} {
      break
    }
  }
  set ends_badly [expr {$last ne "" && [string match $first_stage [$last getName]]}]
  set ok [expr {$through eq $expected_partition && $length > 0 && $ending ne "" && !$ends_badly && !$bad_mix}]
  set detail "through [expr {$through eq "" ? "no partition" : $through}] and $length top flops to [expr {$ending eq "" ? "no scan output" : $ending}]"
  if {$ends_badly} {
    append detail ", ending on a synchronizer's first stage"
  }
  if {$bad_mix} {
    append detail ", clocks mixed without a lockup latch"
  }
  check chain/$chain $ok $detail
  incr chained $length
}
check chained_flops [expr {$chained == $scan_flops}] "$chained of $scan_flops top scan flops in chains"

# Spare cells
source [file join [file dirname [info script]] check_spares.tcl]

if {$failures > 0} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
