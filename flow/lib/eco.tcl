# ECO on a routed block
source [file join $::env(FLOW_DIR) lib route.tcl]
flow_open_stage [flow_env ECO_FROM]
set block [ord::get_db_block]
set stage [flow_env ECO_STAGE]
set stage_dir [file join [flow_env BLOCK_BUILD_DIR] $stage]
set routed [grt::have_detailed_routes]

# Return the slow-corner capacitance of a net, in pF
proc eco_net_load {net} {
  utl::redirectStringBegin
  report_net -corner slow -digits 5 [get_full_name $net]
  set report [utl::redirectStringEnd]
  if {![regexp {Total capacitance: ([\d.]+)} $report -> load]} {
    error "eco: no total capacitance in the net report of [get_full_name $net]"
  }
  return $load
}

# Drive a pin's whole net from a new buffer at the pin
proc eco_buffer_at_pin {pin cell prefix} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set tag [llength [$block getInsts]]
  insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $pin]] \
    -buffer_name ${prefix}_buffer_$tag -net_name ${prefix}_net_$tag \
    -location [list [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]]
}

# Upsize the driver of each pin over its slew or capacitance limit to the
# strongest cell of its kind
proc eco_upsize_electrical {} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set report [utl::redirectStringEnd]
  set drivers {}
  set driver_pins {}
  set input_ports {}
  set pins 0
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $pin_name]
      if {$pin eq ""} {
        error "eco: no pin or port $pin_name in the design"
      }
      # An input port drives its wire from the constraints' driving cell,
      # so it gets a buffer at its pin. Placement had taken one partition
      # input's port buffer 470 um from its pin.
      if {[get_property $pin direction] eq "input"} {
        dict set input_ports $pin_name 1
        incr pins
        continue
      }
    }
    # Leave the clock trees to their own repair: a buffer beside a clock
    # buffer moved the partition's SRAM clocks against their data registers
    # and broke hold at the SRAMs' data pins by up to 0.153 ns.
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      continue
    }
    incr pins
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set driver_name [get_full_name [get_cells -of_objects $driver]]
      # Leave SRAM outputs to eco_buffer_sram_outputs
      if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $driver] ref_name]]} {
        continue
      }
      dict set drivers $driver_name 1
      if {[get_full_name $driver] ni [dict get [dict merge [dict create $driver_name {}] $driver_pins] $driver_name]} {
        dict lappend driver_pins $driver_name [get_full_name $driver]
      }
    }
  }
  set upsized 0
  set buffered 0
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  foreach name [dict keys $input_ports] {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$box xMin], [$core xMax]))}]
    set y [expr {max([$core yMin], min([$box yMin], [$core yMax]))}]
    set tag [llength [$block getInsts]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [[[$block findBTerm $name] getNet] getName] \
      -buffer_name eco_port_buffer_$tag -net_name eco_port_net_$tag \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    incr buffered
    puts "eco: buffered input port $name at its pin"
  }
  # Each cell is found again by name, since the edits invalidate the
  # objects found before them
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> kind drive]} {
      # A macro's output gets a small buffer at its pin, which takes the
      # wire's load off the pin
      foreach output_name [dict get $driver_pins $name] {
        incr buffered
        eco_buffer_at_pin [get_pins $output_name] sg13g2_buf_2 eco_pin
        puts "eco: buffered $output_name ($master)"
      }
      continue
    }
    set best $master
    set best_drive $drive
    foreach lib_cell [get_lib_cells */${kind}_*] {
      set lib_cell_name [get_name $lib_cell]
      if {[regexp {_(\d+)$} $lib_cell_name -> size] && [string equal ${kind}_$size $lib_cell_name]
          && $size > $best_drive} {
        set best $lib_cell_name
        set best_drive $size
      }
    }
    if {$best ne $master} {
      replace_cell $cell [lindex [get_lib_cells */$best] 0]
      puts "eco: $name $master -> $best"
      incr upsized
    } else {
      # A driver that is already the strongest of its kind gets a buffer
      # beside it for its whole net. The cell is found through the timer,
      # since the database keeps escaped names such as load_data\[17\].
      set inst [sta::sta_to_db_inst $cell]
      set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
      set micron [[ord::get_db_block] getDbUnitsPerMicron]
      set box [$inst getBBox]
      incr buffered
      set tag [llength [[ord::get_db_block] getInsts]]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets -of_objects $output]] \
        -buffer_name eco_slew_buffer_$tag -net_name eco_slew_net_$tag \
        -location [list [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]]
      puts "eco: buffered the output of $name ($master)"
    }
  }
  puts "eco: $pins pins over their slew or capacitance limits, upsized $upsized and buffered $buffered of their [dict size $drivers] drivers"
}

# Return the kit SRAM input pins whose slew at a corner is over its limit
# limits is a list of corner and slew pairs. The kit's SRAM views accept
# input slews up to the last point of their tables, 0.38 ns at the fast
# corner and 0.5952 ns at the slow one, and sign-off holds the pins to them.
proc eco_sram_input_slews {limits} {
  set cells [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
  set over {}
  set checked 0
  foreach pin [get_pins -quiet -of_objects $cells -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} {
      continue
    }
    incr checked
    foreach {corner limit} $limits {
      utl::redirectStringBegin
      report_slews -corner $corner -digits 4 $pin
      set report [utl::redirectStringEnd]
      if {![regexp {\^ [\d.]+:([\d.]+) v [\d.]+:([\d.]+)} $report -> rise fall]} {
        error "eco: no slews in the report of [get_full_name $pin]: $report"
      }
      if {max($rise, $fall) > $limit} {
        puts [format "eco: %s slew %.4f ns at the %s corner, over %.3f ns" [get_full_name $pin] \
          [expr {max($rise, $fall)}] $corner $limit]
        lappend over [get_full_name $pin]
        break
      }
    }
  }
  if {$checked == 0} {
    error "eco: no SRAM input pin to check"
  }
  puts "eco: [llength $over] of $checked SRAM input pins over their slew limits"
  return $over
}

# Drive each kit SRAM input pin over its slew limit from a buffer beside it
# The slew at such a pin comes from a long wire that the pin shares with
# other loads, so a stronger driver leaves most of it.
proc eco_buffer_sram_inputs {limits} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set pins [eco_sram_input_slews $limits]
  foreach name $pins {
    set pin [get_pins $name]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set tag [llength [$block getInsts]]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
      -buffer_name eco_sram_input_buffer_$tag -net_name eco_sram_input_net_$tag \
      -location [list [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]]
    puts "eco: buffered $name"
  }
  puts "eco: [llength $pins] SRAM input pins buffered"
}

# Return each kit SRAM output pin with its net's slow-corner capacitance
proc eco_sram_output_loads {} {
  set loads {}
  set cells [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
  foreach name [lmap pin [get_pins -quiet -of_objects $cells -filter "direction == output"] {get_full_name $pin}] {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    lappend loads $name [eco_net_load $net]
  }
  return $loads
}

# Buffer each kit SRAM output whose load is within a margin of its limit
# The SRAMs' outputs allow 64 fF at the slow corner. Each ECO round judges
# the loads before it routes again, and the new route moved one frame bank
# output from under the limit to 64.5 fF here and 64.9 fF at sign-off. Every
# output over ECO_SRAM_OUTPUT_LOAD gets a small buffer at its pin, which
# takes the wire's load off the SRAM.
proc eco_buffer_sram_outputs {} {
  set limit [flow_env ECO_SRAM_OUTPUT_LOAD]
  set buffered 0
  foreach {name load} [eco_sram_output_loads] {
    if {$load <= $limit} {
      continue
    }
    eco_buffer_at_pin [get_pins $name] sg13g2_buf_2 eco_sram
    puts [format "eco: buffered %s at %.2f fF" $name [expr {$load * 1000}]]
    incr buffered
  }
  puts [format "eco: %d SRAM outputs over %.1f fF buffered" $buffered [expr {$limit * 1000}]]
}

# Buffer each weak driver of a heavy net on a path near the setup limit
# On a routed database repair_timing builds its buffer trees from global
# routes, which the guides of a routed net do not always give back: the top's
# repair reported RSZ-0075 for every net that it tried to buffer and stopped
# on RSZ-0074. A level that repairs by sizing alone buffers here instead:
# every cell short of the strongest sizes that drives more than load_limit
# (pF, slow corner) on a path within slack_limit (ns) of the setup limit
# gets an sg13g2_buf_8 beside it, which takes the whole net.
proc eco_buffer_critical_loads {slack_limit load_limit} {
  set drivers {}
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $slack_limit]
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match sg13g2_* $master] || [regexp {_(8|16)$} $master]} {
        continue
      }
      set load [eco_net_load [get_nets -of_objects $pin]]
      if {$load > $load_limit} {
        dict set drivers [get_full_name $pin] [list $master [expr {$load * 1000}]]
      }
    }
  }
  dict for {name entry} $drivers {
    eco_buffer_at_pin [get_pins $name] sg13g2_buf_8 eco_load
    puts [format "eco: buffered %s (%s) at %.1f fF" $name {*}$entry]
  }
  puts [format "eco: %d weak drivers over %.0f fF on %d paths within %.3f ns of the setup limit buffered" \
    [dict size $drivers] [expr {$load_limit * 1000}] [llength $paths] $slack_limit]
}

# Return the nets that have a pin outside all of their guides
# Each pin is judged by its own shapes, since a cell that straddles a guide's
# edge can have its pin in the next gcell.
proc eco_stale_nets {nets} {
  set stale {}
  foreach net $nets {
    set boxes [lmap guide [$net getGuides] {$guide getBox}]
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      set inside 0
      foreach box $boxes {
        if {[$box xMin] <= [$pin xMax] && [$pin xMin] <= [$box xMax]
            && [$box yMin] <= [$pin yMax] && [$pin yMin] <= [$box yMax]} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        puts "eco: [[$iterm getInst] getName] lies outside the [llength $boxes] guides of [$net getName]"
        lappend stale $net
        break
      }
    }
  }
  return $stale
}

# Join each pin of a net that lies outside its guides to the nearest guide
proc eco_join_guides {net} {
  set tech [[ord::get_db] getTech]
  set guides [$net getGuides]
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    set nearest ""
    set best -1
    foreach guide $guides {
      set box [$guide getBox]
      set dx [expr {max(0, max([$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax]))}]
      set dy [expr {max(0, max([$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax]))}]
      if {$dx == 0 && $dy == 0} {
        set nearest ""
        break
      }
      if {$best < 0 || $dx + $dy < $best} {
        set best [expr {$dx + $dy}]
        set nearest $box
      }
    }
    if {$nearest eq ""} {
      continue
    }
    set joint [odb::Rect]
    $joint init [expr {min([$nearest xMin], [$pin xMin])}] [expr {min([$nearest yMin], [$pin yMin])}] \
      [expr {max([$nearest xMax], [$pin xMax])}] [expr {max([$nearest yMax], [$pin yMax])}]
    foreach name {Metal1 Metal2 Metal3} {
      set layer [$tech findLayer $name]
      odb::dbGuide_create $net $layer $layer $joint 0
    }
    puts "eco: joined [[$iterm getInst] getName] to the guides of [$net getName] across [expr {$best / double([[ord::get_db_block] getDbUnitsPerMicron])}] um"
  }
}

# Move the least input delay of one clock's inputs earlier by a margin
# OpenSTA can't replace or remove an input delay that has a reference pin, so
# each such delay is set again from the constraints as written, with the
# same clock and reference pin, and the tighter value holds for the rest of
# the round. Only the hold repair and the round's own reports see it.
proc eco_tighten_input_holds {clock margin} {
  set file [file join [flow_env BLOCK_BUILD_DIR] [flow_env ECO_STAGE] constraints_before_hold.sdc]
  write_sdc $file
  set written [open $file]
  set lines [split [read $written] "\n"]
  close $written
  set tightened 0
  foreach line $lines {
    if {![regexp {^set_input_delay ([-\d.]+) -clock \[get_clocks \{(\S+)\}\] -min (.*)$} $line -> value name rest]
        || $name ne $clock} {
      continue
    }
    eval "set_input_delay [format %.4f [expr {$value - $margin}]] -clock \[get_clocks {$clock}\] -min $rest"
    incr tightened
  }
  if {$tightened == 0} {
    error "eco: no least input delay of $clock in the written constraints"
  }
  puts [format "eco: %d least input delays of %s moved %.3f ns earlier for the hold repair" $tightened $clock $margin]
}


# Note the worst hold path of each endpoint under a margin, with the pins of
# its nets, while every unchanged net still has its extracted parasitics
proc eco_hold_paths {margin} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    set pins [lmap pin [[$path_end path] pins] {get_full_name $pin}]
    dict set paths [get_full_name [$path_end pin]] [list [expr {[$path_end slack] * 1e9}] $pins [eco_path_nets $pins]]
  }
  return $paths
}

proc eco_path_nets {pins} {
  set nets {}
  foreach name $pins {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq ""} { continue }
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL"} { continue }
    lappend nets [$db_net getName] [lsort [lmap iterm [$db_net getITerms] {
      format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return $nets
}

# Give a delay cell of its own to each endpoint whose path the repair left as
# it was but still reads over the margin
# Output ports are left to the repair, since a delay cell needs a load pin.
# A repair that tries a move on a net and takes it back leaves that net on a
# placement estimate, which for a long net overstates the wire delay. In the
# release 1.2 run the second round read the frame bank's A_DIN[26] at
# +0.112 ns through the estimated load_data[50] net, where its extraction
# said +0.052 ns, and routing gave +0.040 ns. A path whose cells and net pins
# are unchanged keeps its extracted slack.
proc eco_recheck_hold {paths margin} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set delayed 0
  dict for {name entry} $paths {
    lassign $entry slack pins nets
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set path_end [lindex [find_timing_paths -path_delay min -corner fast -to $pin] 0]
    set now [expr {[$path_end slack] * 1e9}]
    set now_pins [lmap path_pin [[$path_end path] pins] {get_full_name $path_pin}]
    if {$now < $margin || $now_pins ne $pins || [eco_path_nets $now_pins] ne $nets} {
      continue
    }
    set cell [expr {$margin - $slack > 0.05 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set tag [llength [$block getInsts]]
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -buffer_name eco_hold_delay_$tag -net_name eco_hold_delay_net_$tag \
      -location [list [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]]
    puts [format "eco: %s reads %+.3f ns with its path unchanged, %+.3f ns extracted; %s at its pin" \
      $name $now $slack $cell]
    incr delayed
  }
  puts "eco: $delayed endpoints got a delay cell after the hold repair"
}

# Time a routed database on its extracted parasitics
if {$routed} {
  route_extract $stage
  # Estimate each net that an edit or a repair touches, where the level asks
  # With the extracted parasitics alone, a driver whose net a new buffer
  # splits keeps its routed load in the timer until the next extraction. In
  # the release run of cfe514e the partition's second round buffered the
  # load_data[40] register's 0.24 pF net, judged its hold to the program
  # bank's A_DIN[40] at +0.061 ns, and read -0.090 ns once routed. With the
  # parasitics marked as placement estimates, the timer estimates each
  # touched net again from its pins' places, and the other nets keep their
  # extracted parasitics.
  if {[info exists ::eco_estimate_touched_nets] && $::eco_estimate_touched_nets} {
    est::set_parasitics_src placement
    puts "eco: nets that the round touches are estimated from placement"
  }
} else {
  estimate_parasitics -placement
}

# Note each cell, its master and its place before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Track the nets that the edits touch
# The incremental global route gives new guides to the nets whose pins the
# edits change, and every other net keeps its guides, so that the detailed
# router lays it again as before. It has to start before the edits: started
# after them, it gave the changed nets no new guides.
if {$routed} {
  remove_fillers
  global_route -start_incremental
}

# Apply the edits, then repair
# An edit script, when one is given, runs first. The ECO then repairs what
# the extracted timing still misses: slew and capacitance, then setup, then
# hold in both modes.
set script [expr {[info exists ::env(ECO_SCRIPT)] ? $::env(ECO_SCRIPT) : ""}]
if {$script ne ""} {
  puts "eco: applying $script"
  source $script
}
puts "eco: repairing the remaining misses"
# Tighten the slew limit where the level asks for a margin
if {[info exists ::eco_max_transition]} {
  set_max_transition $::eco_max_transition [current_design]
  puts "eco: slew repaired to $::eco_max_transition ns"
}
if {[info exists ::eco_max_capacitance]} {
  set_max_capacitance $::eco_max_capacitance [current_design]
  puts "eco: load repaired to $::eco_max_capacitance pF"
}

# repair_design is left out: on the partition's routed database it counted
# up to 17 loads on the bank address drivers, where sign-off counts at most
# 5, and it chained sg13g2_buf_1 cells into the branch loop for them
# (-0.182 ns).
# The drivers of slew and capacitance misses are upsized instead.
# The SRAM outputs are buffered first. A buffered net keeps its extracted
# load until it is routed again, so the upsizing pass, which reads it, would
# buffer it a second time.
eco_buffer_sram_outputs
if {[info exists ::eco_sram_input_slews]} {
  eco_buffer_sram_inputs $::eco_sram_input_slews
}
eco_upsize_electrical
# A level that repairs setup by sizing alone buffers its heavy nets first
set setup_moves [expr {[info exists ::eco_setup_moves] ? $::eco_setup_moves : {}}]
if {[info exists ::eco_critical_loads]} {
  eco_buffer_critical_loads {*}$::eco_critical_loads
}
# Buffer removal crashes on the extracted database (UnbufferMove).
repair_timing -setup -setup_margin [flow_env ECO_SETUP_MARGIN] -skip_last_gasp -skip_buffer_removal {*}$setup_moves

# Keep hold repair off the reset trees
# repair_timing weighs setup but not recovery, and a delay cell that it put
# on the reset trunk for a removal check cost 512 result registers 1 ns of
# recovery (-0.153 ns). Every net from a reset pin back through buffers to
# its source is held for the hold repair.
set reset_nets {}
set pending {}
foreach inst [$block getInsts] {
  set reset [$inst findITerm RESET_B]
  if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
    lappend pending [$reset getNet]
  }
}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $reset_nets [$net getName]]} {
    continue
  }
  dict set reset_nets [$net getName] $net
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^sg13g2_(buf|dlygate|inv)} [[[$driver getInst] getMaster] getName]]} {
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
      }
    }
  }
}
set held [get_nets [dict keys $reset_nets]]
if {[llength $held] != [dict size $reset_nets]} {
  error "eco: [llength $held] of [dict size $reset_nets] reset tree nets found by name"
}
set_dont_touch $held
puts "eco: [llength $held] reset tree nets held for the hold repair"
unset_case_analysis [get_ports {scan_en test_mode}]
# Repair the inputs' hold with a margin where the level asks for one
if {[info exists ::eco_input_hold_margin]} {
  eco_tighten_input_holds {*}$::eco_input_hold_margin
}
set hold_paths [eco_hold_paths [flow_env ECO_HOLD_MARGIN]]
repair_timing -hold -hold_margin [flow_env ECO_HOLD_MARGIN] -setup_margin [flow_env ECO_SETUP_MARGIN]
eco_recheck_hold $hold_paths [flow_env ECO_HOLD_MARGIN]
puts [format "eco: after repair, hold WNS %.3f ns fast, %.3f ns slow, in both modes" \
  [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
unset_dont_touch $held

# Delay the reset at the registers that still miss removal
# Each reset net's missing pins get one delay cell of their own, which
# leaves the trunk, and so the other registers' recovery, as it was.
set margin [flow_env ECO_HOLD_MARGIN]
set late_pins {}
foreach inst [$block getInsts] {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL" || [[$reset getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  set pin [get_pins [$inst getName]/RESET_B]
  if {[get_property $pin slack_min] < $margin} {
    dict lappend late_pins [[$reset getNet] getName] $pin
  }
}
set micron [$block getDbUnitsPerMicron]
dict for {name pins} $late_pins {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {$x + [$box xMin] / double($micron) / [llength $pins]}]
    set y [expr {$y + [$box yMin] / double($micron) / [llength $pins]}]
  }
  set tag [llength [$block getInsts]]
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_full_name [get_nets $name]] -load_pins $pins \
    -location [list $x $y] -buffer_name eco_reset_delay_$tag -net_name eco_reset_delay_net_$tag
}
puts [format "eco: %d registers on %d reset nets got a delay cell for removal; hold WNS %.3f ns fast" \
  [llength [concat {*}[dict values $late_pins]]] [dict size $late_pins] [sta::worst_slack -min -corner fast]]
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts [format "eco: after hold repair, slow-corner setup WNS %.3f ns" [sta::worst_slack -max -corner slow]]
repair_timing -setup -setup_margin [flow_env ECO_SETUP_MARGIN] -skip_last_gasp -skip_buffer_removal {*}$setup_moves
puts [format "eco: after repair, slow-corner setup WNS %.3f ns; fast-corner hold WNS %.3f ns" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

# Put a diode beside every new gate that a hardened block drives
# A block's abstract has no diffusion or gate areas, so antenna repair
# cannot see the charge that a block-driven wire puts on a gate added here.
# Diodes placed at global route protect only the gates that were there.
set diode [[ord::get_db] findMaster [flow_env ANTENNA_CELL]]
set eco_diodes 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || [$inst getMaster] eq $diode} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set driven 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] isBlock]} {
        set driven 1
      }
    }
    if {$driven} {
      incr eco_diodes
      set box [$inst getBBox]
      set protection [odb::dbInst_create $block $diode eco_${stage}_diode_$eco_diodes]
      [$protection findITerm A] connect $net
      $protection setLocation [$box xMin] [$box yMin]
      $protection setPlacementStatus PLACED
    }
  }
}
global_connect
puts "eco: $eco_diodes diodes beside new gates that a block drives"

# Legalize only new and resized cells
# The repairs shift over a thousand unchanged cells by a site or a row to
# make room, and the incremental global route does not follow a moved cell,
# so its nets kept guides that missed its pins. Unchanged cells go back to
# their places and orientations, and are locked around detailed placement,
# then released. A cell put back without its orientation lay mirrored in its
# row and shorted the supply rails.
set locked {}
set restored 0
dict for {name place} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"
      && [[$inst getMaster] getName] eq [lindex $place 0]} {
    if {[$inst getLocation] ne [lrange $place 1 2] || [$inst getOrient] ne [lindex $place 3]} {
      $inst setOrient [lindex $place 3]
      $inst setLocation {*}[lrange $place 1 2]
      incr restored
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: $restored unchanged cells moved back to their places"
puts "eco: [expr {[llength [$block getInsts]] - [llength $locked]}] cells new, resized or not movable"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the repaired netlist again on the kept guides
# The touched nets lose their wires and get new guides from the incremental
# global route. The detailed router then routes every net that has guides,
# and against wires left in place it started from 196,000 violations, so
# every signal wire is removed and all nets are routed again on their guides.
if {$routed} {
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
        || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      # A moved cell's nets are not marked for the incremental route, so
      # every pin of a new, resized or moved cell is connected again
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          $iterm disconnect
          $iterm connect $net
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {[flow_env ROUTE_ALLOW_OVERFLOW] == 1} {
    global_route -end_incremental -allow_congestion
    route_clear_congested_guides
  } else {
    global_route -end_incremental
  }

  # Every pin of a touched net must lie in one of its new guides
  # The incremental route can leave a touched net on its old guides, such as
  # the port net of a delay cell that legalization moved a row away from
  # where repair put it. Each pin outside them gets guides on Metal1 to
  # Metal3 that join it to the net's nearest guide.
  set stale [eco_stale_nets [dict values $touched]]
  foreach net $stale {
    eco_join_guides $net
  }
  set stale [eco_stale_nets $stale]
  if {[llength $stale] > 0} {
    error "eco: [llength $stale] touched nets have pins outside their guides"
  }
  set missing 0
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      incr missing
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco: [dict size $touched] nets touched, $cleared signal nets cleared for routing, $missing without guides"
  if {$missing > 0} {
    error "eco: $missing signal nets have no global-route guides"
  }
  detailed_route -output_drc [file join $stage_dir drc.rpt] \
    -droute_end_iter [flow_env ROUTE_END_ITER] -verbose 1
  for {set round 1} {$round <= [flow_env ROUTE_ANTENNA_ROUNDS] && [route_antenna_nets $stage] > 0} {incr round} {
    repair_antennas [flow_env ANTENNA_CELL] -iterations 5 -ratio_margin 10
    check_placement -verbose
    if {[flow_env ROUTE_ALLOW_OVERFLOW] == 1} {
      route_clear_congested_guides
    }
    detailed_route -output_drc [file join $stage_dir drc_antenna_$round.rpt] \
      -droute_end_iter [flow_env ROUTE_END_ITER] -verbose 1
  }
  puts "eco: detailed route left [drt::detailed_route_num_drvs] violations"
}

flow_save_stage $stage

if {$routed} {
  route_extract $stage
} else {
  estimate_parasitics -placement
}
set worst 0.0
foreach {name load} [eco_sram_output_loads] {
  set worst [expr {max($worst, $load)}]
}
puts [format "eco: worst SRAM output load %.2f fF after the round" [expr {$worst * 1000}]]
flow_check_constraints
flow_report_timing $stage
