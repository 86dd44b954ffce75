# Clock distribution procedures

proc clock_pin_name {iterm} {
  return [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
}

proc clock_location {iterm} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}

proc clock_centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [clock_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Return the output pin of a cell that passes the clock on, or nothing
proc clock_passing_output {inst} {
  switch -glob [[$inst getMaster] getName] {
    sg13g2_buf_* - sg13g2_dlygate* {return [$inst findITerm X]}
    sg13g2_inv_* {return [$inst findITerm Y]}
    sg13g2_slgcp_* - sg13g2_lgcp_* {return [$inst findITerm GCLK]}
  }
  return ""
}

# Collect the clock pins of registers, macros and partitions below a net
# Antenna diodes load the net but take no clock.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      continue
    }
    set output [clock_passing_output $inst]
    if {$output eq ""} {
      lappend sinks $iterm
    } elseif {[$output getNet] ne "NULL"} {
      lappend sinks {*}[clock_sinks [$output getNet]]
    }
  }
  return $sinks
}

# Insert one buffer that drives the given loads of a net, and return it
# insert_buffer appends a number to the names that it is given, so the
# buffer and its net are renamed after it. The tree builder passes over a net
# whose driver is one of its own buffers inserted by timing repair, so each
# buffer is marked as a netlist cell. Names keep only word characters, since
# an escaped bracket breaks the constraints' lists of pins.
proc clock_insert_buffer {net loads cell name location} {
  regsub -all {[^A-Za-z0-9_]+} $name _ name
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -net [$net getName] \
    -load_pins [lmap iterm $loads {clock_pin_name $iterm}] -location $location -buffer_name $name -net_name ${name}_net]]
  if {$inst eq "NULL" || $inst eq ""} {
    error "clock: insert_buffer made no $name"
  }
  set output [[$inst findITerm X] getNet]
  $inst rename $name
  $inst setSourceType NETLIST
  $output rename ${name}_net
  $output setSigType CLOCK
  return $inst
}

# Read a partition view's clock tree latency, the mean of its earliest and latest register
proc clock_view_latency {liberty pin} {
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "clock: $liberty has no pin $pin"
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) \\\{\\s*values\\(\"(\[0-9.\]+)\"\\)" $body match value]} {
      error "clock: $liberty gives no $kind rise for $pin"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Return the arrival of a sink at the slow corner, in ns
# The arrival is the mean of the early and late ones, as the constraints
# measure it for the port budgets. A partition's clock pin counts with the
# latency of its own tree. An SRAM's clock pin, which the constraints do not
# measure, counts with its late arrival taken back by the late derate. The
# worst slack brings every arrival up to date first.
set ::clock_late_derate 1.05
proc clock_sink_arrival {iterm} {
  sta::worst_slack_cmd max
  set pin [get_pins [clock_pin_name $iterm]]
  set clocks [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {[dict size $clocks] == 1} {
    set arrival [expr {[dict get [lindex [dict values $clocks] 0] slow] * 1e9}]
  } elseif {[dict size $clocks] == 0 && [[$iterm getInst] isBlock]} {
    set arrival [expr {[get_property $pin arrival_max_rise] / $::clock_late_derate}]
  } else {
    error "clock: [clock_pin_name $iterm] has [dict size $clocks] clocks"
  }
  set master [[$iterm getInst] getMaster]
  if {[info exists ::clock_block_latency([$master getName])]} {
    set arrival [expr {$arrival + $::clock_block_latency([$master getName])}]
  }
  return $arrival
}

proc clock_mean_arrival {sinks} {
  set total 0.0
  foreach iterm $sinks {
    set total [expr {$total + [clock_sink_arrival $iterm]}]
  }
  return [expr {$total / [llength $sinks]}]
}

# Collect the clock gates directly below a net
proc clock_gates {net} {
  set gates {}
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    set output [clock_passing_output $inst]
    if {$output eq ""} {
      continue
    }
    if {[$output getMTerm] ne "NULL" && [[$output getMTerm] getName] eq "GCLK"} {
      lappend gates $inst
    } elseif {[$output getNet] ne "NULL"} {
      lappend gates {*}[clock_gates [$output getNet]]
    }
  }
  return $gates
}

# Add buffers in series at a cell's pin until its sinks reach a target mean
# At an input pin the chain drives the cell alone, and at an output pin it
# drives the cell's loads. Each buffer is placed a step further along from
# the cell so that legalization keeps the chain as measured. Buffers go in
# in batches sized by the delay that the last batch added each, and the
# first batch counts 1.4 steps a buffer, so that a long chain falls short of
# its target rather than past it. A later batch counts at least 0.8 steps a
# buffer: the first buffer after a clock gate also unloads the gate, so it
# adds little, and a batch sized by it overshot by 0.3 ns.
# A level may size each batch to a share of what its sinks still lack.
set ::clock_delay_share 1.0
proc clock_delay {inst pin sinks target cell step} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set count 0
  set mean [clock_mean_arrival $sinks]
  set each [expr {1.4 * $::clock_delay_step}]
  while {$target - $mean > 0.5 * $::clock_delay_step} {
    set before $mean
    set batch [expr {max(1, int(($target - $mean) / $each * $::clock_delay_share))}]
    for {set added 0} {$added < $batch} {incr added} {
      incr count
      set iterm [$inst findITerm $pin]
      set loads [expr {[$iterm isInputSignal] ? [list $iterm] : [clock_loads [$iterm getNet]]}]
      set location [list [expr {double($x) / $micron + $step * $count}] [expr {double($y) / $micron + $step}]]
      clock_insert_buffer [$iterm getNet] $loads $cell [$inst getName]_delay_$count $location
    }
    estimate_parasitics -placement
    set mean [clock_mean_arrival $sinks]
    set each [expr {max(0.8 * $::clock_delay_step, ($mean - $before) / $batch)}]
  }
  return [list $count $mean]
}

# Return the sinks of the latest unit below any of the given taps
proc clock_latest_sinks {units means taps} {
  set latest ""
  set sinks {}
  foreach unit $units mean $means {
    if {[lindex $unit 0] in $taps && ($latest eq "" || $mean > $latest)} {
      set latest $mean
      set sinks [lindex $unit 2]
    }
  }
  return $sinks
}

# Delay each tap, and then each clock gate below it, to the latest mean arrival
# A common root, given with the taps below it, is delayed first by what all
# of those taps lack. A tap is then delayed by what all of its gated branches
# lack, and each gate by what its own registers still lack.
proc clock_balance {taps cell step {common {}}} {
  set units {}
  foreach tap $taps {
    set net [[$tap findITerm X] getNet]
    set gates [clock_gates $net]
    if {$gates eq {}} {
      lappend units [list $tap "" [clock_sinks $net]]
    }
    foreach gate $gates {
      lappend units [list $tap $gate [clock_sinks [[$gate findITerm GCLK] getNet]]]
    }
  }

  # Delay in two passes to the latest mean, the second for what the first left short
  set buffers 0
  set target ""
  foreach pass {1 2} {
    set means [lmap unit $units {clock_mean_arrival [lindex $unit 2]}]
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}$means]
    }
    puts [format "flow: pass %d balances %d taps and %d branches from %.3f ns to %.3f ns" $pass \
      [llength $taps] [llength $units] [tcl::mathfunc::min {*}$means] $target]
    foreach {root members} $common {
      set latest [clock_latest_sinks $units $means $members]
      lassign [clock_delay $root A $latest $target $cell $step] count
      incr buffers $count
      puts [format "flow: %s delays %d taps with %d buffers" [$root getName] [llength $members] $count]
    }
    foreach tap $taps {
      set latest [clock_latest_sinks $units $means [list $tap]]
      lassign [clock_delay $tap A $latest $target $cell $step] count
      incr buffers $count
    }
    foreach unit $units {
      lassign $unit tap gate sinks
      if {$gate ne ""} {
        lassign [clock_delay $gate GCLK $sinks $target $cell $step] count
        incr buffers $count
      }
    }
  }

  # Report each branch
  foreach unit $units {
    lassign $unit tap gate sinks
    set label [expr {$gate eq "" ? [$tap getName] : [$gate getName]}]
    set arrivals [lmap iterm $sinks {clock_sink_arrival $iterm}]
    puts [format "flow: %s %d sinks, arrival %.3f to %.3f ns, mean %.3f ns" $label [llength $sinks] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [clock_mean_arrival $sinks]]
  }
  puts "flow: $buffers delay buffers"
}

# Buffer a trunk through its stations and hang each tap on the nearest one
# Each station is {x y parent group}, with parents listed ahead of their
# children and the first station's parent -1. A tap hangs only on a station
# of its own group, given as a dict of group and taps, and a station of
# group "" carries the trunk alone. The trunk is built from its leaves, so
# that each station drives its own taps and its child stations, and the root
# net is left driving the first station. A station with nothing to drive is
# left out. The buffers are returned in the order of the stations.
set ::clock_trunk_fanout 8
proc clock_trunk {root_net stations taps cell prefix} {
  set count [llength $stations]
  set loads [lrepeat $count {}]

  # Leave room for the next stations within the fanout limit, 8 unless a
  # level keeps some room free
  set room [lrepeat $count $::clock_trunk_fanout]
  foreach station $stations {
    set parent [lindex $station 2]
    if {$parent >= 0} {
      lset room $parent [expr {[lindex $room $parent] - 1}]
    }
  }

  dict for {group members} $taps {
    foreach tap $members {
      lassign [clock_location [$tap findITerm A]] x y
      set best -1
      set best_distance inf
      for {set station 0} {$station < $count} {incr station} {
        lassign [lindex $stations $station] station_x station_y parent station_group
        set distance [expr {abs($x - $station_x) + abs($y - $station_y)}]
        if {$station_group eq $group && [llength [lindex $loads $station]] < [lindex $room $station]
            && $distance < $best_distance} {
          set best $station
          set best_distance $distance
        }
      }
      if {$best < 0} {
        error "clock: no trunk station with room for the $group tap [$tap getName]"
      }
      lset loads $best [concat [lindex $loads $best] [list [$tap findITerm A]]]
    }
  }
  set buffers [lrepeat $count ""]
  for {set station [expr {$count - 1}]} {$station >= 0} {incr station -1} {
    lassign [lindex $stations $station] x y parent
    if {[lindex $loads $station] eq {}} {
      continue
    }
    set buffer [clock_insert_buffer $root_net [lindex $loads $station] $cell ${prefix}_$station [list $x $y]]
    lset buffers $station $buffer
    if {$parent >= 0} {
      lset loads $parent [concat [lindex $loads $parent] [list [$buffer findITerm A]]]
    }
  }
  return $buffers
}

# Stop unless a root net drives nothing but the given trunk roots
proc clock_check_root {root_net roots} {
  set left [lmap iterm [clock_loads $root_net] {
    if {[$iterm getInst] in $roots || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
    clock_pin_name $iterm
  }]
  if {$left ne {}} {
    error "clock: [llength $left] loads of [$root_net getName] left off the trunks: [lrange $left 0 4]"
  }
}

# Return the registers at the block's ports
# A register is at a port when its output reaches an output port, or its
# data input is reached from an input port, through buffers alone.
proc clock_port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      while {[set driver [$net getFirstDriverInst]] ne "NULL"} {
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
          if {[$driver findITerm CLK] ne "NULL"} {
            dict set found [$driver getName] 1
          }
          break
        }
        set net [[$driver findITerm A] getNet]
      }
    } elseif {[$bterm getIoType] eq "INPUT"} {
      set nets [list $net]
      while {$nets ne {}} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [clock_loads $net] {
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[string match sg13g2_buf_* $master]} {
            lappend nets [[$inst findITerm X] getNet]
          } elseif {[$inst findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] in {D SCD}} {
            dict set found [$inst getName] 1
          }
        }
      }
    }
  }
  return $found
}

# Move each clock gate to the centre of its registers
# The tree builder would move a gate there itself, after the taps were
# chosen, and leave the tap's net to reach it across the block. Moving it
# first puts it in the tap of the region that it serves.
proc clock_place_gates {} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      continue
    }
    set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
    if {$sinks eq {}} {
      continue
    }
    lassign [clock_centroid $sinks] x y
    $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $inst setPlacementStatus PLACED
    incr moved
  }
  return $moved
}

# Hold the taps and gates where the flow put them while the trees are built
proc clock_hold_roots {insts status} {
  foreach inst $insts {
    $inst setPlacementStatus $status
  }
}

# Size each buffer below the given nets to the smallest cell that holds
# its output slew at the slow corner within a limit, leaves first
# Clock gates and registers end the walk. A buffer that no cell holds
# within the limit keeps the largest.
proc clock_size_buffers {nets cells limit} {
  set buffers {}
  set queue $nets
  while {$queue ne {}} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [clock_loads $net] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  set scenes [list [sta::find_scene slow]]
  set sized [dict create]
  foreach inst [lreverse $buffers] {
    foreach cell $cells {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      set vertex [lindex [[get_pins [$inst getName]/X] vertices] 0]
      set slew [expr {max([$vertex slew_scenes_string rise $scenes max 0 6], [$vertex slew_scenes_string fall $scenes max 0 6])}]
      if {$slew <= $limit} {
        break
      }
    }
    dict incr sized $cell
  }
  return $sized
}
