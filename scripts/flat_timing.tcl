# Flat timing of the top and its partitions

proc progress {message} {
  puts "flat_timing: $message"
}

source [file join [file dirname [info script]] read_timing.tcl]

set mode [setting FLAT_TIMING_MODE]
set corner [setting FLAT_TIMING_CORNER]
set output_dir [setting FLAT_TIMING_DIR]
start_summary $output_dir $mode.$corner "$mode $corner"
set report_file [file join $output_dir $mode.$corner.rpt]
file delete $report_file
puts "flat_timing: mode $mode, corner $corner"

# Check the inputs
set libraries [setting FLAT_TIMING_LIBS]
set top_netlist [setting FLAT_TIMING_TOP_NETLIST]
set partition_netlist [setting FLAT_TIMING_PARTITION_NETLIST]
set top_spef [setting FLAT_TIMING_TOP_SPEF]
set partition_spef [setting FLAT_TIMING_PARTITION_SPEF]
set sdc [setting FLAT_TIMING_SDC]
check_readable [concat $libraries $top_netlist $partition_netlist $top_spef $partition_spef $sdc]

# Read the corner's cells and SRAMs
read_libraries $libraries

# Link the top with the partitions as real logic
set leaf_count [link_netlists fsc_top [list $partition_netlist $top_netlist]]
set instance_names [linked_partitions [setting FLAT_TIMING_PARTITIONS]]
set partitions [get_cells $instance_names]
puts "flat_timing: linked fsc_top with $leaf_count leaf cells and partitions $instance_names"

# Read the top's parasitics, then the partition's under each instance
read_flat_parasitics $top_spef $partition_spef $instance_names
check_annotation

# Read the mode's constraints with the clocks propagated
# The port budgets count from the mean arrival of the built tree.
puts "flat_timing: reading $sdc"
set ::clock_tree_built 1
without_warnings "read_sdc $sdc" [list read_sdc $sdc]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Stop on unconstrained endpoints and unclocked registers
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set problems [string trim [sta::redirect_string_end]]

# Spare flip-flops have their clock pins tied low on purpose
# (doc/specification.rst, ECO provisions): a list of unclocked pins that
# holds spare clock pins alone is no problem, and is counted instead.
set lines [split $problems \n]
set kept {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^Warning: There are (\d+) unclocked register/latch pins\.$} $line -> count]} {
    set pins [lmap pin [lrange $lines [expr {$index + 1}] [expr {$index + $count}]] {string trim $pin}]
    set spares [lsearch -all -inline -regexp $pins {^([^/]+/)?spare_[a-z]+_\d+_sdfrbpq_1_\d+/CLK$}]
    if {[llength $spares] == $count} {
      puts "flat_timing: $count spare flip-flops have their clock tied off"
      incr index $count
      continue
    }
  }
  lappend kept $line
}
set problems [string trim [join $kept \n]]
if {$problems ne ""} {
  foreach line [split $problems \n] {
    puts "flat_timing: $line"
  }
  fail "check_setup found problems with the constraints"
}
puts "flat_timing: check_setup is clean"

# Measure setup and hold
puts "flat_timing: timing every path"
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]

# Measure the paths across the partition boundary
set boundary_inputs {}
set boundary_outputs {}
foreach pin [get_pins -of_objects $partitions] {
  if {[get_property $pin name] eq "clk"} {
    continue
  }
  if {[get_property $pin direction] eq "input"} {
    lappend boundary_inputs $pin
  } else {
    lappend boundary_outputs $pin
  }
}
puts "flat_timing: [llength $boundary_inputs] partition inputs and [llength $boundary_outputs] outputs"
set boundary {}
foreach side {max min} {
  set slack none
  foreach pins [list $boundary_inputs $boundary_outputs] {
    foreach path_end [find_timing_paths -through $pins -path_delay $side -group_path_count 1] {
      set path_slack [get_property $path_end slack]
      if {$slack eq "none" || $path_slack < $slack} {
        set slack $path_slack
      }
    }
  }
  if {$slack ne "none"} {
    set slack [format %.3f $slack]
  }
  dict set boundary $side $slack
}

# Compare clock arrivals at the top's registers and at each partition's
set skew_lines {}
set worst_skew 0.0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set groups [arrival_groups $clock $instance_names {arrival_min_rise arrival_max_rise}]
  set means {}
  dict for {group times} $groups {
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $group $mean
    lappend skew_lines [format "%-8s %-10s %6d registers, arrival %7.3f to %7.3f ns, mean %7.3f ns" \
      $clock_name $group [expr {[llength $times] / 2}] $early $late $mean]
  }
  if {![dict exists $means top]} {
    continue
  }
  foreach instance $instance_names {
    if {[dict exists $means $instance]} {
      set skew [expr {[dict get $means $instance] - [dict get $means top]}]
      lappend skew_lines [format "%-8s %-10s mean arrival %+.3f ns from the top's registers" $clock_name $instance $skew]
      if {abs($skew) > abs($worst_skew)} {
        set worst_skew $skew
      }
    }
  }
}

# Write the report
set figures [format "setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f, boundary setup %s hold %s, partition skew %+.3f ns" \
  $setup_wns $setup_tns $hold_wns $hold_tns [dict get $boundary max] [dict get $boundary min] $worst_skew]
set handle [open $report_file w]
puts $handle "Flat timing of fsc_top, mode $mode, corner $corner"
puts $handle ""
puts $handle "top netlist        $top_netlist"
puts $handle "partition netlist  $partition_netlist"
puts $handle "top parasitics     $top_spef"
puts $handle "partition parasitics $partition_spef, under [join $instance_names {, }]"
puts $handle "constraints        $sdc"
puts $handle "libraries          [join $libraries "\n                   "]"
puts $handle ""
puts $handle $figures
puts $handle ""
puts $handle "Clock arrival at registers"
puts $handle [join $skew_lines \n]
puts $handle ""
close $handle
puts "flat_timing: writing $report_file"

proc report_section {report_file title args} {
  set handle [open $report_file a]
  puts $handle "\n$title"
  close $handle
  report_checks {*}$args -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 3 >> $report_file
}

report_section $report_file "Setup into the partitions" -through $boundary_inputs -path_delay max -group_path_count 10
report_section $report_file "Hold into the partitions" -through $boundary_inputs -path_delay min -group_path_count 10
report_section $report_file "Setup out of the partitions" -through $boundary_outputs -path_delay max -group_path_count 10
report_section $report_file "Hold out of the partitions" -through $boundary_outputs -path_delay min -group_path_count 10
report_section $report_file "Worst setup paths" -path_delay max -group_path_count 20
report_section $report_file "Worst hold paths" -path_delay min -group_path_count 20

# Judge the slack
puts "flat_timing: $mode $corner $figures"
if {$setup_wns < 0.0 || $hold_wns < 0.0} {
  fail "$figures, negative slack"
}
set handle [open $summary_file w]
puts $handle "$mode $corner PASS $figures"
close $handle
puts "flat_timing: PASS $mode $corner"
