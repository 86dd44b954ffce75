# Top clock trees
source [file join $::env(FLOW_DIR) fsc_top setup.tcl]
flow_open_stage place
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Buffer the test controls
# The functional constraints hold scan_en and test_mode constant, so port
# buffering and design repair pass over their nets. Each gets a port buffer
# and a fanout tree here, with the case analysis lifted for the repair.
foreach port {scan_en test_mode} {
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set pin [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  insert_buffer -buffer_cell [flow_env PORT_BUFFER] -net $port \
    -location [list [expr {double([$pin xMin]) / $micron}] [expr {double([[$block getCoreArea] yMin]) / $micron}]] \
    -buffer_name ${port}_pin_buffer -net_name ${port}_at_pin
  puts "flow: buffered $port at its pin"
}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# Group the core clock's sinks into taps
# The strip's registers fall in bins along x, each with one tap for its
# registers at the ports, one for its other registers and one for its clock
# gates, since a gated branch arrives a gate and a tree level later and is
# balanced on its own. Each partition's clock pin gets a tap of its own
# beside the pin.
source [file join $::env(FLOW_DIR) lib clock.tcl]
set root_net [[$block findBTerm clk] getNet]

# Put each clock gate among its registers
puts "flow: [clock_place_gates] clock gates moved to their registers"
detailed_placement

# Find the strip between the partitions' rows
set port_y [[[$block findBTerm clk] getBBox] yMin]
set strip_bottom [[$block getCoreArea] yMin]
set strip_top [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] > $port_y} {
      set strip_top [expr {min($strip_top, [$box yMin])}]
    } else {
      set strip_bottom [expr {max($strip_bottom, [$box yMax])}]
    }
  }
}
set strip_bottom [expr {double($strip_bottom) / $micron}]
set strip_top [expr {double($strip_top) / $micron}]
set strip_middle [expr {($strip_bottom + $strip_top) / 2}]

# Sort the sinks into bins
set tap_pitch [flow_env CLOCK_TAP_PITCH]
set port_registers [clock_port_registers]
puts "flow: [dict size $port_registers] registers at the ports"
set register_bins [dict create]
set port_bins [dict create]
set gate_bins [dict create]
set partition_pins {}
foreach iterm [clock_loads $root_net] {
  set master [[$iterm getInst] getMaster]
  lassign [clock_location $iterm] x y
  set bin [expr {int($x / $tap_pitch)}]
  if {[$master isBlock]} {
    lappend partition_pins $iterm
  } elseif {[string match sg13g2_*lgcp* [$master getName]]} {
    dict lappend gate_bins $bin $iterm
  } elseif {[dict exists $port_registers [[$iterm getInst] getName]]} {
    dict lappend port_bins $bin $iterm
  } else {
    dict lappend register_bins $bin $iterm
  }
}

# Place each tap at the centre of its sinks, inside the strip
set strip_taps {}
set partition_taps {}
set tree_nets {}
set sized_nets {}
foreach {kind bins} [list register $register_bins port $port_bins gate $gate_bins] {
  foreach bin [lsort -integer [dict keys $bins]] {
    set sinks [dict get $bins $bin]
    lassign [clock_centroid $sinks] x y
    set location [list $x [expr {min(max($y, $strip_bottom + 20), $strip_top - 20)}]]
    set sized [expr {$kind in {register gate}}]
    set tap [clock_insert_buffer $root_net $sinks [expr {$sized ? "sg13g2_buf_4" : "sg13g2_buf_16"}] \
      clk_${kind}_tap_$bin $location]
    lappend strip_taps $tap
    lappend tree_nets [[[$tap findITerm X] getNet] getName]
    if {$sized} {
      lappend sized_nets [[$tap findITerm X] getNet]
    }
    puts [format "flow: tap %s drives %d %s sinks" [$tap getName] [llength $sinks] $kind]
  }
}
foreach iterm $partition_pins {
  lassign [clock_location $iterm] x y
  set y [expr {$y > $strip_middle ? $y - 15 : $y + 15}]
  set tap [clock_insert_buffer $root_net [list $iterm] sg13g2_buf_16 clk_[[$iterm getInst] getName]_tap [list $x $y]]
  lappend partition_taps $tap
  puts "flow: tap [$tap getName] drives [[$iterm getInst] getName]/clk"
}

# Run the trunk from the clock port to the middle of the strip
# From there one branch reaches the partitions' taps and a second one the
# strip's taps, each running west and east along the middle of the strip.
# The partitions' registers sit a partition tree's latency behind their
# clock pins, so the strip's branch is delayed at its root to match, and
# both ends of each branch lie about as far from the middle.
set trunk_pitch [flow_env CLOCK_TRUNK_PITCH]
set core_west [expr {double([[$block getCoreArea] xMin]) / $micron}]
set core_east [expr {double([[$block getCoreArea] xMax]) / $micron}]
set middle [expr {($core_west + $core_east) / 2}]
set stations {}
for {set x [expr {$core_west + 10}]} {$x < $middle - $trunk_pitch / 2} {set x [expr {$x + $trunk_pitch}]} {
  lappend stations [list $x $strip_middle [expr {[llength $stations] - 1}] ""]
}
set hub [llength $stations]
lappend stations [list $middle $strip_middle [expr {$hub - 1}] ""]
foreach group {partition strip} offset {10 -10} {
  set branch_root [llength $stations]
  lappend stations [list $middle [expr {$strip_middle + $offset}] $hub $group]
  foreach direction {-1 1} {
    set parent $branch_root
    for {set step 1} {$middle + $direction * ($step - 0.5) * $trunk_pitch > $core_west \
        && $middle + $direction * ($step - 0.5) * $trunk_pitch < $core_east} {incr step} {
      lappend stations [list [expr {$middle + $direction * $step * $trunk_pitch}] [expr {$strip_middle + $offset}] $parent $group]
      set parent [expr {[llength $stations] - 1}]
    }
  }
  set ${group}_root $branch_root
}
set trunk [clock_trunk $root_net $stations [dict create partition $partition_taps strip $strip_taps] sg13g2_buf_16 clk_trunk]
clock_check_root $root_net [list [lindex $trunk 0]]
set strip_root [lindex $trunk $strip_root]
puts [format "flow: trunk of %d buffers to x = %.1f um, along y = %.1f um" [llength [lsearch -all -not $trunk ""]] $middle $strip_middle]

# List the trees below the taps, the clock gates and the control clock
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend gates $inst
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[$block findBTerm ctl_clk] getNet] getName]

# Build the trees without dummy loads
# The cells' fanout limit of 8 holds on clock nets too, so each leaf buffer
# drives at most eight sinks. The builder otherwise hangs dummy loads on
# light leaf buffers. In the first builds of these trees it hung 224 at the
# top and 107 in each partition, which drew clock power, since the taps
# already keep each tree small.
# The builder also moves a root's driver to the middle of its sinks unless
# it is fixed, which stretches the trunk's nets to the taps, so the strip's
# taps and the gates are held while the trees are built.
clock_hold_roots [concat $strip_taps $gates] FIRM
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -sink_clustering_buffer sg13g2_buf_8 -balance_levels -distance_between_buffers 100 -dont_use_dummy_load
repair_clock_nets
clock_hold_roots [concat $strip_taps $gates] PLACED

# Split clock buffers that drive more than eight loads
flow_split_clock_buffers
detailed_placement

# Read the constraints again so that port budgets count from the tree's mean arrival
flow_mark_clock_tree
flow_read_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Size the free-running trees of the plain registers and clock gates
# A buffer's internal energy barely changes with its load or input slew, so
# smaller cells draw less clock power. Each buffer of these trees takes
# sg13g2_buf_8 where that holds 100 ps of slew at the slow corner. The port
# registers' trees keep the builder's sg13g2_buf_16, for the port budgets.
set sized [clock_size_buffers $sized_nets {sg13g2_buf_8 sg13g2_buf_16} 0.100]
puts "flow: free-running trees sized to [join [lmap {cell count} $sized {string cat $count " " $cell}] {, }]"

# Size the trees below the clock gates whose registers are not at the ports
# The builder gave these trees sg13g2_buf_16 throughout, five buffers for a
# gate's 16 registers, and in a global-route trial they made 570 of the 642
# tree buffers, about 26,000 um2 of cell area. Each buffer takes the
# smallest of sg13g2_buf_4, sg13g2_buf_8 and sg13g2_buf_16 that holds 100 ps
# of slew at the slow corner. A gate that clocks a port register keeps its
# tree.
set gated_nets {}
set port_gates 0
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  set at_port 0
  set queue [list $net]
  while {$queue ne {} && !$at_port} {
    set next [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [clock_loads $next] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      } elseif {[dict exists $port_registers [$inst getName]]} {
        set at_port 1
      }
    }
  }
  if {$at_port} {
    incr port_gates
  } else {
    lappend gated_nets $net
  }
}
set sized [clock_size_buffers $gated_nets {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} 0.100]
puts "flow: trees below [llength $gated_nets] clock gates sized to [join [lmap {cell count} $sized {string cat $count " " $cell}] {, }]; $port_gates gates clock port registers and keep their trees"
detailed_placement
estimate_parasitics -placement

# Balance on clock wires of the resistance of the layers that they are routed on
# The platform's clock wire has about the resistance of Metal2, 2.49 ohm/um,
# but global routing takes the trunk's 400 um station nets to Metal3,
# Metal4 and Metal5, which average 0.95 ohm/um. On the platform's figure the
# western stations ran 0.15 ns slower than routed, the taps there were
# given too little delay, and the strip's western registers arrived 0.1 ns
# early once routed. The flow's estimate returns after the balance.
foreach corner {slow fast} scale {1.42 1.12} {
  set_wire_rc -corner $corner -clock -resistance 0.953E-03 -capacitance [expr {1.44812E-04 * $scale}]
}
estimate_parasitics -placement

# Delay each tap until its sinks reach the latest tap's mean arrival
# A partition's registers count from its clock pin with the mean of the
# earliest and latest register latency that its slow view gives.
set ::clock_block_latency(fsc_partition) [clock_view_latency [flow_env PARTITION_SLOW_LIB] clk]
set ::clock_delay_step 0.1
# Each batch of delay buffers covers half of what its sinks still lack. With
# whole batches three of the crossbar's port gates came 0.19 ns past the
# target in a global-route trial, and their registers set the spread.
set ::clock_delay_share 0.5
puts [format "flow: partition clock latency %.3f ns from its slow view" $::clock_block_latency(fsc_partition)]
clock_balance [concat $strip_taps $partition_taps] sg13g2_buf_4 4.0 [list $strip_root $strip_taps]
detailed_placement
flow_set_parasitics
estimate_parasitics -placement

# Return the mean register arrival of a clock at the slow corner
proc clock_mean {clock} {
  return [mean_clock_arrival $clock slow]
}

# Delay the control tree to the core tree's mean insertion delay
# The core tree reaches the partitions' registers through their own trees,
# so its registers are clocked late, and the control tree of a few hundred
# registers is far shorter. Buffers go in series at its root, down the
# channel from the port, each in a place of its own so that legalization
# leaves the delay as measured. Delay cells would scale differently from the
# core tree's buffers between the corners.
set core_mean [clock_mean clk]
set control_mean [clock_mean ctl_clk]
puts [format "flow: tree built, mean insertion delay clk %.3f ns, ctl_clk %.3f ns" $core_mean $control_mean]
set pin [lindex [[lindex [[$block findBTerm ctl_clk] getBPins] 0] getBoxes] 0]
set delays 0
while {$core_mean - $control_mean > 0.03 && $delays < 40} {
  incr delays
  set location [list [expr {double([$pin xMin]) / $micron}] \
    [expr {double([[$block getCoreArea] yMax]) / $micron - 10.0 - 4.0 * $delays}]]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [[[$block findBTerm ctl_clk] getNet] getName] -location $location \
    -buffer_name ctl_clk_delay_$delays -net_name ctl_clk_delayed_$delays
  estimate_parasitics -placement
  set control_mean [clock_mean ctl_clk]
}
detailed_placement
estimate_parasitics -placement
set core_mean [clock_mean clk]
set control_mean [clock_mean ctl_clk]
puts [format "flow: %d delay buffers at the ctl_clk root" $delays]
puts [format "flow: slow-corner mean insertion delay clk %.3f ns, ctl_clk %.3f ns, difference %.3f ns" \
  $core_mean $control_mean [expr {$control_mean - $core_mean}]]
set core_fast [mean_clock_arrival clk fast]
set control_fast [mean_clock_arrival ctl_clk fast]
puts [format "flow: fast-corner mean insertion delay clk %.3f ns, ctl_clk %.3f ns, difference %.3f ns" \
  $core_fast $control_fast [expr {$control_fast - $core_fast}]]

# Report the spread of each clock's register arrivals
foreach clock {clk ctl_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set late [lmap {pin corners} $pins {dict get $corners slow}]
  puts [format "flow: %s register arrival %.3f to %.3f ns at the slow corner over %d registers" $clock \
    [expr {[tcl::mathfunc::min {*}$late] * 1e9}] [expr {[tcl::mathfunc::max {*}$late] * 1e9}] [llength $late]]
}

# Report where the partitions' own registers are clocked
# Their clock pins lead the top's registers by the partitions' internal
# latency when the tree is balanced.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [get_pins [$inst getName]/clk]
    puts [format "flow: %s/clk arrival %.3f ns late, %.3f ns early" [$inst getName] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}

# Repair setup, then hold with the scan controls free
# Lifting the case analysis for hold lets the repair see the shift paths
# through the chains and the partitions' scan pins too.
repair_timing -setup -skip_last_gasp
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.03
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {[catch {detailed_placement} message]} {
  flow_save_stage clock-failed
  error $message
}
check_placement -verbose

estimate_parasitics -placement
flow_report_timing clock

flow_save_stage clock
