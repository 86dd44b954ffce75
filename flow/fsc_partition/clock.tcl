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

# Build the tree
# The cells' fanout limit of 8 holds on clock nets too, so each leaf buffer
# drives at most eight sinks. Leaves are sg13g2_buf_8, which drive a cluster
# of eight with a sharp edge, and the levels are balanced across the gated
# branches so that the result registers along the port edge stay near the
# mean arrival.
#
# The tree takes sg13g2_buf_16 for every level above the leaves and for its
# delay buffers. With sg13g2_buf_8 there instead, the clock cells took 9,400
# um2 less, but after routing the port band's registers arrived 0.73 ns
# after the mean at the slow corner (port skew limit 0.5 ns), and two gated
# leaves had a clock slew of 328 ps at the typical corner.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -sink_clustering_buffer sg13g2_buf_8 -balance_levels -distance_between_buffers 100
repair_clock_nets

# Split clock buffers that drive more than eight loads
flow_split_clock_buffers
detailed_placement

# Read the constraints again so that port budgets count from the tree's mean arrival
flow_mark_clock_tree
flow_read_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast

# Report the spread of register arrivals, late at the slow corner and early
# at the fast one
# report_clock_skew counts the clock gates' own pins, so it reads far more
# skew than the registers see.
foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![string match *slgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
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
