# Metal-only ECO on spare cells

set ::spare_eco_touched {}
set ::spare_eco_used {}
set ::spare_eco_pins {}

# Free spare cells of one master, as cluster and instance
# A spare is free while every input is on its cluster's tie nets and its
# outputs drive nothing.
proc spare_eco_free {master} {
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![regexp {^(spare_[a-z]+_\d+)_} [$inst getName] -> cluster]
        || [$inst getName] in $::spare_eco_used} {
      continue
    }
    set tied 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$iterm isInputSignal] && ![string match ${cluster}_tie_* [$net getName]]} {
        set tied 0
      }
      if {[$iterm isOutputSignal]} {
        set tied 0
      }
    }
    if {$tied} {
      lappend free $cluster $inst
    }
  }
  return $free
}

proc spare_eco_centre {objects} {
  set x 0
  set y 0
  foreach object $objects {
    set box [$object getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $objects]}] [expr {$y / [llength $objects]}]]
}

# Nearest cluster to a point that still has free cells of every master asked
# for, in the counts asked for
proc spare_eco_cluster {x y needs} {
  set stock {}
  foreach {master count} $needs {
    foreach {cluster inst} [spare_eco_free $master] {
      dict lappend stock $cluster,$master $inst
    }
  }
  set best ""
  foreach cluster [lsort -unique [lmap key [dict keys $stock] {lindex [split $key ,] 0}]] {
    set complete 1
    set cells {}
    foreach {master count} $needs {
      if {![dict exists $stock $cluster,$master] || [llength [dict get $stock $cluster,$master]] < $count} {
        set complete 0
        break
      }
      lappend cells {*}[dict get $stock $cluster,$master]
    }
    if {!$complete} {
      continue
    }
    lassign [spare_eco_centre $cells] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $cluster $distance]
    }
  }
  if {$best eq ""} {
    error "eco: no cluster has free $needs"
  }
  return [lindex $best 0]
}

proc spare_eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::spare_eco_touched [$net getName] $net
  }
}

# Take a free spare of a cluster and free its inputs from the tie nets
proc spare_eco_take {cluster master} {
  foreach {owner inst} [spare_eco_free $master] {
    if {$owner eq $cluster} {
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$iterm isInputSignal]} {
          $net setDoNotTouch 0
          spare_eco_touch $net
          $iterm disconnect
        }
      }
      lappend ::spare_eco_used [$inst getName]
      puts "eco: using [$inst getName]"
      return $inst
    }
  }
  error "eco: $cluster has no free $master"
}

# Connect a pin to a net, and count both nets as touched
proc spare_eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  lappend ::spare_eco_pins $iterm
  spare_eco_touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  spare_eco_touch $net
  puts "eco: [$inst getName]/$pin to [$net getName]"
}

proc spare_eco_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  spare_eco_touch $net
  return $net
}

proc spare_eco_find {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

# Net of a flip-flop's clock, reset or scan enable pin from a port, with
# room for one more load
# The buffers' fanout limit of 8 holds on clock and reset trees too, so the
# nearest leaf net of that port's tree with fewer than eight loads is taken.
proc spare_eco_leaf_net {like_pin port x y} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_*df* [$master getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set iterm [$inst findITerm $like_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getITerms]] > 8 || [spare_eco_root_port $net] ne $port} {
      continue
    }
    lassign [spare_eco_centre [list $inst]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  if {$best eq ""} {
    error "eco: no $like_pin net of $port has room for a load"
  }
  return [lindex $best 0]
}

# Driver of a net, through any buffers
proc spare_eco_driver {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Gates in the fan-in of a pin, down to the given depth
proc spare_eco_cone {iterm depth} {
  set cone {}
  set frontier [list [$iterm getNet]]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $frontier {
      foreach driver [$net getITerms] {
        set inst [$driver getInst]
        if {![$driver isOutputSignal] || [[$inst getMaster] isSequential] || $inst in $cone} {
          continue
        }
        lappend cone $inst
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $cone
}

# Port at the root of a net's buffer tree, or an empty string when a gate
# or a register drives it
proc spare_eco_root_port {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Net of the logic that feeds a pin through any buffers, and the load on
# that net that leads to the pin
proc spare_eco_logic_load {iterm} {
  while {1} {
    set net [$iterm getNet]
    set driver [spare_eco_driver_cell $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return [list $net $iterm]
    }
    set iterm [$driver findITerm A]
  }
}

proc spare_eco_driver_cell {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Wires that the detailed router cannot read back
# The router's reader starts a new segment only where a plain point turns
# the path. A point with an extension after a turn, as at some port and
# partition pins, joins the two legs into one diagonal segment, and the
# router stops on DRT-1010.
proc spare_eco_unreadable_wires {} {
  set decoder [odb::dbWireDecoder]
  set paths [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE]
  set vias [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
  set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
  set unreadable {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    set begin ""
    set end ""
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$code in $paths} {
        set begin ""
        set end ""
      } elseif {$code in $vias} {
        if {$end ne ""} {
          set begin $end
        }
        set end ""
      } elseif {$code in $points} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$begin eq ""} {
          set begin $point
        } elseif {$end eq ""} {
          set end $point
        } elseif {$code == $odb::dbWireDecoder_POINT
                  && (([lindex $begin 0] == [lindex $end 0]) != ([lindex $end 0] == [lindex $point 0]))} {
          set begin $end
          set end $point
        } else {
          set end $point
          if {[lindex $begin 0] != [lindex $end 0] && [lindex $begin 1] != [lindex $end 1]} {
            lappend unreadable [$net getName]
          }
        }
      }
    }
  }
  return [lsort -unique $unreadable]
}

# Route the touched nets and keep every other wire as it is
# Each kept net is held as fixed special wiring, shape for shape, while the
# router runs, so that the router neither reads its path nor moves it. Its
# own wire and guides go back once the touched nets are routed. A kept net
# with a Metal1, Via1 or Metal2 shape within reach of a pin that the ECO
# connected, such as a wire over a spare's output, would block that pin's
# access, so it is routed again with the touched nets.
proc spare_eco_route {stage_dir} {
  set block [ord::get_db_block]
  set blockers [spare_eco_pin_blockers [expr {round(0.4 * [$block getDbUnitsPerMicron])}]]
  puts "eco: [llength $blockers] kept nets cross the access of a touched pin and are routed again: $blockers"
  foreach name $blockers {
    spare_eco_touch [$block findNet $name]
  }
  set patches [spare_eco_patches [file join $stage_dir kept.def]]
  set touched [dict values $::spare_eco_touched]
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
  set held [spare_eco_hold $patches]
  puts "eco: [llength $held] nets held as they are, [llength $touched] nets to route"
  global_route -allow_congestion -verbose

  # A touched net's new route can break an antenna rule, and no diode may be
  # added: the global routes of such nets get layer jumpers instead
  repair_antennas -jumper_only
  detailed_route -output_drc [file join $stage_dir drc.rpt] -droute_end_iter [flow_env ROUTE_END_ITER] \
    -no_pin_access -verbose 1
  set violations [drt::detailed_route_num_drvs]
  spare_eco_release $held
  set unrouted [lmap net $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [$net getWire] ne "NULL"} continue
    $net getName
  }]
  puts "eco: detailed route left $violations violations, [llength $unrouted] touched nets without wires"
  set antennas [check_antennas -report_file [file join $stage_dir antenna.rpt]]
  puts "eco: $antennas nets break an antenna rule after the route (antenna.rpt)"
  if {$violations > 0 || [llength $unrouted] > 0} {
    error "eco: the touched nets did not route cleanly: $violations violations, unrouted $unrouted"
  }
  return [llength $touched]
}

# Kept nets with a shape on the pin layers within the given distance of a
# pin that the ECO connected
proc spare_eco_pin_blockers {reach} {
  set bin [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set boxes {}
  foreach iterm $::spare_eco_pins {
    set box [$iterm getBBox]
    set grown [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    for {set column [expr {[lindex $grown 0] / $bin}]} {$column <= [lindex $grown 2] / $bin} {incr column} {
      for {set row [expr {[lindex $grown 1] / $bin}]} {$row <= [lindex $grown 3] / $bin} {incr row} {
        dict lappend boxes $column,$row $grown
      }
    }
  }
  set blockers {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set walker [odb::dbWirePathItr]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $::spare_eco_touched [$net getName]]} {
      continue
    }
    $walker begin $wire
    set found 0
    while {!$found && [$walker getNextPath $path]} {
      while {!$found && [$walker getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        if {[llength [lsearch -all -inline -regexp $layers {^(Metal1|Via1|Metal2)$}]] == 0} {
          continue
        }
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        for {set column [expr {$x0 / $bin}]} {!$found && $column <= $x1 / $bin} {incr column} {
          for {set row [expr {$y0 / $bin}]} {!$found && $row <= $y1 / $bin} {incr row} {
            if {![dict exists $boxes $column,$row]} {
              continue
            }
            foreach box [dict get $boxes $column,$row] {
              lassign $box bx0 by0 bx1 by1
              if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
                set found 1
                break
              }
            }
          }
        }
      }
    }
    if {$found} {
      lappend blockers [$net getName]
    }
  }
  return $blockers
}

# Patches of every routed net, as net name and a list of layer and box
# The router's patches (RECT in DEF) are wire entries that the path iterator
# does not return, and the Tcl interface cannot decode them, so they are read
# from a DEF written for the purpose. A patch left out of the held wiring is
# invisible to the router, which then routes into it.
proc spare_eco_patches {def_file} {
  write_def $def_file
  set patches {}
  set in_nets 0
  set net ""
  set count 0
  set file [open $def_file]
  while {[gets $file line] >= 0} {
    if {!$in_nets} {
      set in_nets [regexp {^NETS } $line]
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net $name
    }
    if {[string first RECT $line] < 0} {
      continue
    }
    if {![regexp {(?:\+ ROUTED|NEW) (\S+)(?: TAPER| TAPERRULE \S+| STYLE \d+| MASK \d+)* \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
           $line -> layer x y dx1 dy1 dx2 dy2]} {
      error "eco: unread patch of $net in $def_file: $line"
    }
    dict lappend patches $net [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    incr count
  }
  close $file
  if {!$in_nets} {
    error "eco: no NETS section in $def_file"
  }
  file delete $def_file
  foreach name [dict keys $patches] {
    if {[[ord::get_db_block] findNet $name] eq "NULL"} {
      error "eco: net $name of $def_file is not in the database"
    }
  }
  puts "eco: $count router patches on [dict size $patches] nets read from $def_file"
  return $patches
}

# Hold every routed net that the ECO does not touch as special wiring, its
# router patches included
proc spare_eco_hold {patches} {
  set tech [[ord::get_db] getTech]
  set held {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set walker [odb::dbWirePathItr]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $::spare_eco_touched [$net getName]]} {
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via $x $y COREWIRE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
        }
      }
    }
    if {[dict exists $patches [$net getName]]} {
      foreach patch [dict get $patches [$net getName]] {
        lassign $patch layer x0 y0 x1 y1
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL"} {
          error "eco: patch of [$net getName] on unknown layer $layer"
        }
        odb::dbSBox_create $special $tech_layer $x0 $y0 $x1 $y1 COREWIRE
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $special $guides]
  }
  return $held
}

# Give the held nets their wires and guides back
proc spare_eco_release {held} {
  foreach entry $held {
    lassign $entry net wire special guides
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer box congested jumper to_term
      set made [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $made setIsJumper $jumper
      $made setIsConnectedToTerm $to_term
    }
  }
}

# Route the change, then save and time the ECO database
# The stage takes its name from its folder under the block's build folder.
proc spare_eco_finish {stage_dir} {
  set design [flow_env DESIGN_NAME]
  set stage [file tail $stage_dir]
  set routed [spare_eco_route $stage_dir]
  puts "eco: [llength $::spare_eco_used] spare cells used, $routed nets routed"

  # Keep the used spares out of later repairs too
  foreach name $::spare_eco_used {
    [[ord::get_db_block] findInst $name] setDoNotTouch 1
  }
  flow_save_stage $stage
  write_def [file join $stage_dir $design.def]
  write_verilog [file join $stage_dir $design.v]
  write_verilog -include_pwr_gnd [file join $stage_dir ${design}_power.v]
  route_extract $stage
  flow_check_constraints
  flow_report_timing $stage
}

# Load limits of the standard cells' outputs, as cell/pin and pF
# The Liberty gives some output pins a max_capacitance of their own and
# leaves the rest to the library's default_max_capacitance.
proc spare_eco_load_limits {liberty} {
  set file [open $liberty]
  set text [read $file]
  close $file
  if {![regexp {default_max_capacitance\s*:\s*([\d.]+)} $text -> default]} {
    error "eco: $liberty has no default_max_capacitance"
  }
  set limits [dict create default $default]
  set cell ""
  set pin ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    } elseif {[regexp {^\s*max_capacitance\s*:\s*([\d.]+)} $line -> limit]} {
      if {$cell eq "" || $pin eq ""} {
        error "eco: max_capacitance outside a pin in $liberty: $line"
      }
      dict set limits $cell/$pin $limit
    }
  }
  return $limits
}

# Slow-corner load of a net, in pF, the upper end of its range
proc spare_eco_net_load {net} {
  utl::redirectStringBegin
  report_net -corner slow -digits 5 [get_full_name $net]
  set report [utl::redirectStringEnd]
  if {![regexp {Total capacitance: (?:[\d.]+-)?([\d.]+)} $report -> load]} {
    error "eco: no total capacitance in the net report of [get_full_name $net]"
  }
  return $load
}

# Standard-cell outputs whose slow-corner load is above a share of their
# limit, as pin name, load and limit
# The timer lists every output over the share of the lowest limit, and each
# is then held to the share of its own. Outputs of macros and blocks have no
# limit in the list and are only counted.
proc spare_eco_heavy_outputs {share limits} {
  set floor [tcl::mathfunc::min {*}[dict values $limits]]
  set_max_capacitance [expr {$share * $floor}] [current_design]
  utl::redirectStringBegin
  report_check_types -max_capacitance -violators -digits 5
  set report [utl::redirectStringEnd]
  # Give the pins their Liberty limits back
  set_max_capacitance 1000 [current_design]
  set heavy {}
  set unlisted {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set key $master/[get_property $pin lib_pin_name]
    if {![string match sg13g2_* $master]} {
      lappend unlisted $name
      continue
    }
    set limit [expr {[dict exists $limits $key] ? [dict get $limits $key] : [dict get $limits default]}]
    set load [spare_eco_net_load [get_nets -of_objects $pin]]
    if {$load > $share * $limit} {
      lappend heavy $name $load $limit
    }
  }
  if {[llength $unlisted] > 0} {
    puts "eco: [llength $unlisted] outputs of macros and blocks over [expr {$share * $floor}] pF, not judged here,\
      such as [lrange $unlisted 0 2]"
  }
  return $heavy
}

proc spare_eco_pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Give the far loads of each output near its load limit to a spare buffer
# The nearest cluster with a free sg13g2_buf_4 lends it. The buffer takes
# every load, ports included, that lies farther from the driver than the
# buffer's input does, and the nearer loads stay on the driver. An antenna
# diode goes with the loads at its distance. Returns the number of outputs
# split.
proc spare_eco_split_heavy_loads {share liberty} {
  set block [ord::get_db_block]
  set heavy [spare_eco_heavy_outputs $share [spare_eco_load_limits $liberty]]
  set split 0
  foreach {name load limit} $heavy {
    set driver [sta::sta_to_db_pin [get_pins $name]]
    set net [$driver getNet]
    if {[$net getSigType] eq "CLOCK"} {
      puts "eco: $name drives a clock net at [format %.4f $load] of $limit pF, left to the tree's repair"
      continue
    }
    lassign [spare_eco_pin_centre $driver] x y
    set cluster [spare_eco_cluster $x $y {sg13g2_buf_4 1}]
    foreach {owner inst} [spare_eco_free sg13g2_buf_4] {
      if {$owner eq $cluster} {
        break
      }
    }
    lassign [spare_eco_pin_centre [$inst findITerm A]] bx by
    set reach [expr {abs($bx - $x) + abs($by - $y)}]
    set far_pins {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver && [$iterm isInputSignal]} {
        lassign [spare_eco_pin_centre $iterm] lx ly
        if {abs($lx - $x) + abs($ly - $y) > $reach} {
          lappend far_pins $iterm
        }
      }
    }
    set far_ports {}
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      if {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) > $reach} {
        lappend far_ports $bterm
      }
    }
    if {[llength $far_pins] + [llength $far_ports] == 0} {
      puts "eco: $name is at [format %.4f $load] of $limit pF, with no load beyond the nearest spare buffer [$inst getName]"
      continue
    }
    set micron [$block getDbUnitsPerMicron]
    puts [format "eco: %s at %.4f of %s pF gives %d loads to the spare buffer %.1f um away" \
      $name $load $limit [expr {[llength $far_pins] + [llength $far_ports]}] [expr {double($reach) / $micron}]]
    set buffer [spare_eco_take $cluster sg13g2_buf_4]
    set far_net [spare_eco_new_net spare_load_net_[incr split]]
    spare_eco_connect $buffer A $net
    spare_eco_connect $buffer X $far_net
    foreach iterm $far_pins {
      spare_eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $far_net
    }
    foreach bterm $far_ports {
      $bterm disconnect
      $bterm connect $far_net
      puts "eco: port [$bterm getName] to [$far_net getName]"
    }
    $buffer setDoNotTouch 1
  }
  return $split
}
