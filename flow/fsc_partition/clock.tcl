# Partition clock tree
source [file join $::env(FLOW_DIR) fsc_partition setup.tcl]
flow_open_stage place
set block [ord::get_db_block]

# Buffer the test controls
# The functional constraints hold scan_en and test_mode constant, so port
# buffering and design repair pass over their nets: test_mode drives its
# loads straight from the pin and scan_en drives every flop from one buffer.
# Each gets a port buffer and a fanout tree here, with the case analysis
# lifted for the repair.
set pin [lindex [[lindex [[$block findBTerm test_mode] getBPins] 0] getBoxes] 0]
set micron [$block getDbUnitsPerMicron]
insert_buffer -buffer_cell [flow_env PORT_BUFFER] -net test_mode \
  -location [list [expr {double([$pin xMin]) / $micron}] [expr {double([[$block getCoreArea] yMin]) / $micron}]] \
  -buffer_name test_mode_port_buffer -net_name test_mode_buffered
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# Find the bank channels
# Registers and SRAM clock pins between a facing pair of banks hang on a tap
# at the channel's east mouth. No vertical layer crosses a bank, so a tree
# laid across the macro column detours round it: the routed root nets of
# such a tree ran two to three times their estimated length.
source [file join $::env(FLOW_DIR) lib clock.tcl]
set root_net [[$block findBTerm clk] getNet]
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
  [lmap inst [$block getInsts] {if {![[$inst getMaster] isBlock]} continue; set inst}]]
set channels {}
foreach lower [lrange $banks 0 end-1] upper [lrange $banks 1 end] {
  set bottom [expr {double([[$lower getBBox] yMax]) / $micron}]
  set top [expr {double([[$upper getBBox] yMin]) / $micron}]
  if {$top - $bottom > 2 * [flow_env MACRO_HALO] + 10} {
    set east [expr {double(min([[$lower getBBox] xMax], [[$upper getBBox] xMax])) / $micron}]
    lappend channels [list $bottom $top $east]
    puts [format "flow: bank channel from %.1f to %.1f um, mouth at x = %.1f um" $bottom $top $east]
  }
}
set macro_east [expr {double([tcl::mathfunc::max {*}[lmap bank $banks {[$bank getBBox] xMax}]]) / $micron}]

# Put each clock gate among its registers
puts "flow: [clock_place_gates] clock gates moved to their registers"
detailed_placement

# Group the clock's sinks into taps
# Outside the channels the sinks fall in square bins, each with one tap for
# its registers at the ports, one for its other registers and one for its
# clock gates, since a gated branch arrives a gate and a tree level later
# and is balanced on its own.
set tap_pitch [flow_env CLOCK_TAP_PITCH]
set port_registers [clock_port_registers]
puts "flow: [dict size $port_registers] registers at the ports"
set groups [dict create]
foreach iterm [clock_loads $root_net] {
  set master [[$iterm getInst] getMaster]
  if {[string match sg13g2_antenna* [$master getName]]} {
    continue
  }
  lassign [clock_location $iterm] x y
  set group ""
  foreach channel $channels {
    lassign $channel bottom top east
    if {$y > $bottom - 5 && $y < $top + 5 && $x < $east + 10} {
      set group [list channel [format %.0f $bottom] $east [expr {($bottom + $top) / 2}]]
    }
  }
  if {$group eq ""} {
    if {[string match sg13g2_*lgcp* [$master getName]]} {
      set kind gate
    } elseif {[dict exists $port_registers [[$iterm getInst] getName]]} {
      set kind port
    } else {
      set kind register
    }
    set group [list $kind [expr {int($x / $tap_pitch)}]_[expr {int($y / $tap_pitch)}]]
  }
  dict lappend groups $group $iterm
}
set taps {}
set tree_nets {}
set sized_nets {}
foreach group [lsort [dict keys $groups]] {
  set sinks [dict get $groups $group]
  if {[lindex $group 0] eq "channel"} {
    lassign $group kind name east middle
    set location [list [expr {$east - 20}] $middle]
  } else {
    lassign $group kind name
    set location [clock_centroid $sinks]
  }
  set sized [expr {$kind in {register gate}}]
  set tap [clock_insert_buffer $root_net $sinks [expr {$sized ? "sg13g2_buf_4" : "sg13g2_buf_16"}] \
    clk_${kind}_tap_$name $location]
  lappend taps $tap
  lappend tree_nets [[[$tap findITerm X] getNet] getName]
  if {$sized} {
    lappend sized_nets [[$tap findITerm X] getNet]
  }
  puts [format "flow: tap %s at %.0f %.0f um drives %d sinks" [$tap getName] {*}$location [llength $sinks]]
}

# Run the trunk from the clock port up the east side of the macro column
# and west along the port band
set trunk_pitch [flow_env CLOCK_TRUNK_PITCH]
set port_x [expr {double([[[$block findBTerm clk] getBBox] xMin]) / $micron}]
set band_y [expr {double([[$block getCoreArea] yMin]) / $micron + 15}]
set spine_x [expr {$macro_east + 35}]
set north 0
set west $port_x
foreach tap $taps {
  lassign [clock_location [$tap findITerm A]] x y
  set north [expr {max($north, $y)}]
  set west [expr {min($west, $x)}]
}
set stations [list [list $port_x $band_y -1 tap]]
for {set y [expr {$band_y + $trunk_pitch}]} {$y < $north + $trunk_pitch / 2} {set y [expr {$y + $trunk_pitch}]} {
  lappend stations [list $spine_x $y [expr {[llength $stations] - 1}] tap]
}
set parent 0
for {set x [expr {$port_x - $trunk_pitch}]} {$x > $west - $trunk_pitch / 2} {set x [expr {$x - $trunk_pitch}]} {
  lappend stations [list $x $band_y $parent tap]
  set parent [expr {[llength $stations] - 1}]
}
# Each station keeps one load of the fanout limit free for a diode: the
# route stage's antenna repair hung one on clk_trunk_1, which then drove 9
# loads against the cells' limit of 8.
set ::clock_trunk_fanout 7
set trunk [clock_trunk $root_net $stations [dict create tap $taps] sg13g2_buf_16 clk_trunk]
clock_check_root $root_net [list [lindex $trunk 0]]
puts "flow: trunk of [llength $stations] stations"

# List the trees below the taps and the clock gates
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend gates $inst
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# Build the trees without dummy loads
# The cells' fanout limit of 8 holds on clock nets too, so each leaf buffer
# drives at most eight sinks. The builder otherwise hangs dummy loads on
# light leaf buffers. In the first builds of these trees it hung 224 at the
# top and 107 in each partition, which drew clock power, since the taps
# already keep each tree small.
# The builder also moves a root's driver to the middle of its sinks unless
# it is fixed. It took the bank channel taps from the channels' mouths to
# the SRAM clock pins, 380 um inside, and the tap nets that reached them
# there routed at twice their estimated load, so the taps and gates are
# held while the trees are built.
clock_hold_roots [concat $taps $gates] FIRM
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -sink_clustering_buffer sg13g2_buf_8 -balance_levels -distance_between_buffers 100 -dont_use_dummy_load
repair_clock_nets
clock_hold_roots [concat $taps $gates] PLACED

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
# sg13g2_buf_8 where that holds 100 ps of slew at the slow corner. Leaves of
# sg13g2_buf_2 and sg13g2_buf_4 saved another 0.15 mW, but their branches
# routed 0.35 ns after the estimate, and global routing then repaired hold
# with 209 delay cells. The trees below the gates keep the builder's cells:
# they toggle with their enables alone and draw little, and sized alike they
# made the latest branch 0.3 ns later, so every other branch took three
# more delay stages. The port registers and SRAMs keep sg13g2_buf_16 above
# their leaves: with sg13g2_buf_8 there, the port band's registers arrived
# 0.73 ns after the mean once routed, and the SRAMs' hold and the
# registers' clock-to-output times grow with the clock's slew.
set sized [clock_size_buffers $sized_nets {sg13g2_buf_8 sg13g2_buf_16} 0.100]
puts "flow: free-running trees sized to [join [lmap {cell count} $sized {string cat $count " " $cell}] {, }]"
detailed_placement
estimate_parasitics -placement

# Delay each tap and clock gate to the latest mean arrival
# An sg13g2_buf_1 stage adds 0.10 ns at the slow corner for 1.7 uW, against
# 0.125 ns and 4.2 uW for sg13g2_buf_4.
set ::clock_delay_step 0.1
clock_balance $taps sg13g2_buf_1 4.0
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast

# Report the spread of register arrivals, late at the slow corner and early
# at the fast one
# report_clock_skew counts the clock gates' own pins, so it reads far more
# skew than the registers see. The spare flip-flops' clocks are tied off.
foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![string match *slgcp* [get_property $cell ref_name]] && ![string match spare_* [get_full_name $cell]]} {
      lappend arrivals [get_property $pin $property]
    }
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "flow: %s-corner register clock arrival %.3f to %.3f ns, mean %.3f ns" \
    $corner [lindex $arrivals 0] [lindex $arrivals end] $mean]
}

# Repair setup, then hold with a small margin
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0.03
if {[catch {detailed_placement} message]} {
  flow_save_stage clock-failed
  error $message
}
check_placement -verbose

estimate_parasitics -placement
flow_check_constraints
flow_report_timing clock

flow_save_stage clock
