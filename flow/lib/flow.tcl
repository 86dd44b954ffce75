# Flow procedures

proc flow_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flow: $name is not set"
  }
  return $::env($name)
}

proc flow_stage_db {stage} {
  return [file join [flow_env BLOCK_BUILD_DIR] $stage [flow_env DESIGN_NAME].odb]
}

# Read the run-time platform at the slow and fast corners
proc flow_read_platform {} {
  foreach lef [concat [flow_env TECH_LEF] [flow_env SC_LEF] [flow_env MACRO_LEFS]] {
    read_lef $lef
  }
  define_corners slow fast
  set ::flow_corners {slow fast}
  foreach lib [flow_env SLOW_LIBS] {
    read_liberty -corner slow $lib
  }
  foreach lib [flow_env FAST_LIBS] {
    read_liberty -corner fast $lib
  }
}

# Set the wire parasitics that placement, repair and global routing estimate
# The platform's values were fitted on small, sparse designs. On the routed
# partition, the kit's extraction gave 1.27 times their wire capacitance on
# nets above 30 fF, before the corner scaling of 1.12 (slow) and 0.88 (fast)
# that the sign-off extraction applies, so the estimate undersized the long
# nets of the branch loop. The routed clock nets of both levels came out
# 1.27 times over the platform's clock wire too, so the signal layers' and the
# clock wire's capacitance are scaled to match at each corner. Resistance
# keeps the platform's values.
proc flow_set_parasitics {} {
  source [flow_env PLATFORM_DIR]/setRC.tcl
  set signal_layers {
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05
  }
  set signal_range [flow_env MIN_ROUTING_LAYER]-[flow_env MAX_ROUTING_LAYER]
  set clock_layers {}
  if {[flow_env CLOCK_ROUTING_LAYERS] ne $signal_range} {
    lassign [split [flow_env CLOCK_ROUTING_LAYERS] -] lowest highest
    set tech [ord::get_db_tech]
    set levels [list [[$tech findLayer $lowest] getRoutingLevel] [[$tech findLayer $highest] getRoutingLevel]]
    foreach layer [$tech getLayers] {
      set level [$layer getRoutingLevel]
      if {$level >= [lindex $levels 0] && $level <= [lindex $levels 1] && $level > 0} {
        lappend clock_layers [$layer getName]
      }
    }
  }
  if {[info exists ::flow_corners]} {
    foreach corner $::flow_corners scale {1.42 1.12} {
      foreach {layer resistance capacitance} $signal_layers {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance \
          -capacitance [expr {$capacitance * $scale}]
      }
      set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]

      # Estimate clock wires on their own layers when they have a range of their own
      if {$clock_layers ne {}} {
        set_wire_rc -corner $corner -clock -layers $clock_layers
      } else {
        set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
      }
    }
  } elseif {$clock_layers ne {}} {
    set_wire_rc -clock -layers $clock_layers
  }
  set_dont_use [flow_env DONT_USE_CELLS]
}

proc flow_set_routing {} {
  set_routing_layers -signal [flow_env MIN_ROUTING_LAYER]-[flow_env MAX_ROUTING_LAYER] \
    -clock [flow_env CLOCK_ROUTING_LAYERS]
  source [file join [flow_env FLOW_DIR] [flow_env DESIGN_NAME] fastroute.tcl]
}

# Read the functional constraints and stop on any name that matches nothing
proc flow_read_sdc {} {
  utl::redirectStringBegin
  set failed [catch {read_sdc [flow_env SDC_FILE]} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error $message
  }
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|no valid objects)} $log]
  if {$unmatched > 0} {
    error "flow: $unmatched constraints in [flow_env SDC_FILE] match nothing"
  }
}

# Stop on unconstrained endpoints, unclocked registers and timing loops
# Findings of check_setup, apart from the spare flip-flops
# A spare flip-flop's clock pin is tied low until an ECO uses it, so it is
# listed as unclocked. The finding is dropped when it lists spares alone.
proc flow_setup_findings {} {
  utl::redirectStringBegin
  check_setup -verbose
  set lines [split [string trim [utl::redirectStringEnd]] "\n"]
  set kept {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^Warning: There are (\d+) unclocked register/latch pins\.$} $line -> count]} {
      set pins [lmap pin [lrange $lines [expr {$index + 1}] [expr {$index + $count}]] {string trim $pin}]
      if {[llength [lsearch -all -inline -glob $pins spare_*/CLK]] == $count} {
        puts "flow: $count spare flip-flops have their clock tied off"
        incr index $count
        continue
      }
    }
    lappend kept $line
  }
  return [string trim [join $kept "\n"]]
}

proc flow_check_constraints {} {
  set log [flow_setup_findings]
  if {$log ne ""} {
    puts $log
    error "flow: check_setup found problems with the constraints"
  }
  puts "flow: check_setup is clean"
}

# Open the database that a stage wrote, with the functional constraints.
# Once the database holds a clock tree, the clocks are propagated and the
# port budgets count from the tree's mean arrival.
proc flow_open_stage {stage} {
  set db [flow_stage_db $stage]
  puts "flow: reading $db"
  read_db $db
  set ::clock_tree_built [expr {[odb::dbBoolProperty_find [ord::get_db_block] clock_tree_built] ne "NULL"}]
  flow_read_sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  flow_set_parasitics
  flow_set_routing
}

proc flow_mark_clock_tree {} {
  odb::dbBoolProperty_create [ord::get_db_block] clock_tree_built 1
  set ::clock_tree_built 1
}

proc flow_save_stage {stage} {
  set db [flow_stage_db $stage]
  file mkdir [file dirname $db]
  write_db $db
  puts "flow: wrote $db"
}

# Report setup slack at the slow corner and hold at the fast corner
proc flow_report_timing {stage} {
  set report [file join [flow_env BLOCK_BUILD_DIR] $stage timing.rpt]
  set wns [format %.3f [sta::worst_slack -max -corner slow]]
  set tns [format %.3f [sta::total_negative_slack -max -corner slow]]
  set hold [format %.3f [sta::worst_slack -min -corner fast]]
  puts "flow: $stage slow-corner setup WNS $wns ns, TNS $tns ns; fast-corner hold WNS $hold ns"
  report_checks -scenes slow -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 3 > $report
  report_checks -scenes fast -path_delay min -group_path_count 5 -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  puts "flow: paths in $report"
  return [list $wns $tns $hold]
}

# Sum the area of standard cells and of macros
proc flow_cell_area {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Split each clock buffer that drives more than eight loads
# The cells' fanout limit of 8 holds on clock nets too, and level balancing
# can leave a gated tree's root with two groups of eight. Each group gets a
# buffer of its own, so every sink of that tree sees the same added stage.
proc flow_split_clock_buffers {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    if {[llength $loads] <= 8} {
      continue
    }
    set groups [expr {([llength $loads] + 7) / 8}]
    puts "flow: splitting the [llength $loads] loads of [$net getName] into $groups groups"
    for {set group 0} {$group < $groups} {incr group} {
      insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
        -load_pins [lrange $loads [expr {8 * $group}] [expr {8 * $group + 7}]] \
        -buffer_name clksplit_${group}_[$net getName]
    }
  }
}
