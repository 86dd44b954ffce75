# Integration figures of the top

proc fail {message} {
  puts "integration_figures: FAIL $message"
  exit 1
}

set mode $::env(FIGURES_MODE)
set corner $::env(FIGURES_CORNER)
set table $::env(FIGURES_TABLE)
file delete $table
puts "integration_figures: $mode mode, $corner corner"

# Check the inputs
set libraries $::env(FIGURES_LIBS)
set netlist $::env(FIGURES_NETLIST)
set spef $::env(FIGURES_SPEF)
set sdc $::env(FIGURES_SDC)
foreach file [concat $libraries $netlist $spef $sdc] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

# Read the corner's cells, the partition view and the top's layout
foreach library $libraries {
  puts "integration_figures: reading $library"
  read_liberty $library
}
puts "integration_figures: reading $netlist and $spef"
read_verilog $netlist
link_design fsc_top
read_spef $spef

# Read the mode's constraints on the built tree
# The port budgets count from the tree's mean arrival, which the
# constraints measure only with this flag set.
puts "integration_figures: reading $sdc"
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1

# Keep the worst of the paths found as one table line
# A reset bound counts only paths under a set_max_delay, so that a lost
# exception leaves the figure without a path.
set lines {}
proc worst {figure kind args} {
  global mode corner lines
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    if {$kind eq "max_delay" && ![$path is_path_delay]} {
      continue
    }
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    fail "no $kind path for $figure"
  }
  lappend lines [format "%-20s %-5s %-6s %-9s %8.3f  %s  %s" $figure $mode $corner $kind [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  puts "integration_figures: [lindex $lines end]"
}

# Time the paths between the two clocks
if {[llength [get_clocks -quiet {clk ctl_clk}]] != 2} {
  fail "$sdc does not create both clk and ctl_clk"
}
foreach {from to} {clk ctl_clk ctl_clk clk} {
  worst $from->$to setup -from [get_clocks $from] -to [get_clocks $to] -path_delay max
  worst $from->$to hold -from [get_clocks $from] -to [get_clocks $to] -path_delay min
}

# Time the bound on each reset pin
foreach reset {rst_n ctl_rst_n} {
  if {![llength [get_ports -quiet $reset]]} {
    fail "no port $reset"
  }
  worst $reset max_delay -from [get_ports $reset] -path_delay max
}

# Time each port group, inputs and outputs apart
foreach patterns {rdo_* gen_* shot_* s_axi_* {scan_* test_mode}} {
  foreach pattern $patterns {
    if {![llength [get_ports -quiet $pattern]]} {
      fail "no port matches $pattern"
    }
  }
  foreach {direction side} {input -from output -to} {
    set ports [get_ports -quiet -filter "direction == $direction" $patterns]
    if {![llength $ports]} {
      fail "no ${direction}s match $patterns"
    }
    set figure [join $patterns ,].[string range $direction 0 end-3]
    worst $figure setup $side $ports -path_delay max
    worst $figure hold $side $ports -path_delay min
  }
}

# Write the session's lines
set handle [open $table w]
puts $handle [join $lines \n]
close $handle
puts "integration_figures: [llength $lines] figures in $table"
