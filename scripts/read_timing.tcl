# Reading levels for STA

# Stop with a FAIL line, and keep it in the summary file once there is one
proc fail {message} {
  progress "FAIL $message"
  if {[info exists ::summary_file]} {
    set handle [open $::summary_file w]
    puts $handle "$::summary_label FAIL $message"
    close $handle
  }
  exit 1
}

# Start a session's summary file, dropping the one from the last run
proc start_summary {output_dir name label} {
  file mkdir $output_dir
  set ::summary_label $label
  set ::summary_file [file join $output_dir $name.summary]
  file delete $::summary_file
}

# Return a setting from the environment
proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

# Run a command, keep its messages in the log, and stop on any warning
proc without_warnings {what command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} result]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    fail "$what: $result"
  }
  set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $log]
  if {[llength $warnings] > 0} {
    foreach warning [lrange $warnings 0 9] {
      progress $warning
    }
    fail "$what gave [llength $warnings] warnings"
  }
  return $result
}

# Stop on a missing input
proc check_readable {files} {
  foreach file $files {
    if {![file readable $file]} {
      fail "missing $file"
    }
  }
}

# Read a corner's libraries
proc read_libraries {libraries} {
  foreach library $libraries {
    progress "reading $library"
    without_warnings "read_liberty $library" [list read_liberty $library]
  }
}

# Link a level from its netlists, with every leaf on a Liberty cell
proc link_netlists {top netlists} {
  foreach netlist $netlists {
    progress "reading $netlist"
    without_warnings "read_verilog $netlist" [list read_verilog $netlist]
  }
  if {![without_warnings "link_design $top" [list link_design -no_black_boxes $top]]} {
    fail "$top did not link"
  }
  set unlinked 0
  set leaf_count 0
  foreach instance [get_cells -hierarchical *] {
    if {![$instance is_leaf]} {
      continue
    }
    incr leaf_count
    if {[$instance liberty_cell] eq "NULL"} {
      progress "[get_full_name $instance] ([get_property $instance ref_name]) has no Liberty cell"
      incr unlinked
    }
  }
  if {$unlinked > 0} {
    fail "$unlinked instances have no Liberty cell"
  }
  return $leaf_count
}

# Return the names of the top's partition instances, each linked as real logic
proc linked_partitions {expected} {
  set partitions [get_cells -filter "ref_name == fsc_partition" *]
  set names [lsort [lmap instance $partitions { get_full_name $instance }]]
  if {$names ne [lsort $expected]} {
    fail "the top holds partitions $names, not $expected"
  }
  foreach instance $partitions {
    if {[$instance is_leaf]} {
      fail "[get_full_name $instance] is not linked to the partition netlist"
    }
  }
  return $names
}

# Read one SPEF file
# A flat layout whose names hold slashes is written with another divider,
# so each file is read with the divider that it declares.
proc read_parasitics {spef args} {
  set handle [open $spef]
  set divider /
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $handle
  sta::set_path_divider $divider
  without_warnings "read_spef $args $spef" [list read_spef {*}$args $spef]
  sta::set_path_divider /
}

# Read the top's parasitics, then the partition's under each instance
proc read_flat_parasitics {top_spef partition_spef instance_names} {
  progress "reading $top_spef"
  read_parasitics $top_spef
  foreach instance $instance_names {
    progress "reading $partition_spef under $instance"
    read_parasitics $partition_spef -path $instance
  }
}

# Stop on a loaded net without parasitics
# Floating outputs, such as clock-tree dummy loads and the unused read data
# of a write port, have no wire and are left out. A top port's net is found
# by its name, because the port's pin gives none.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set driver [sta::find_pin $name]
    if {$driver eq "NULL"} {
      fail "report_parasitic_annotation names $name, which is not in the netlist"
    }
    set net [$driver net]
    if {$net eq "NULL"} {
      set net [get_nets -quiet $name]
    }
    if {$net eq ""} {
      continue
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads > 0} {
      progress "$name drives $loads pins without parasitics"
      incr unannotated
    }
  }
  if {$unannotated > 0} {
    fail "$unannotated loaded nets without parasitics"
  }
  progress "every loaded net is annotated"
}

# Collect arrivals at a clock's register clock pins by partition instance,
# with the top's own registers under top, and the pins of the cells named
# in cell_groups under the group given there
proc arrival_groups {clock partition_names properties {cell_groups {}}} {
  set groups {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    set group top
    set name [get_full_name $pin]
    foreach instance $partition_names {
      if {[string first $instance/ $name] == 0} {
        set group $instance
        break
      }
    }
    if {[dict exists $cell_groups $cell]} {
      set group [dict get $cell_groups $cell]
    }
    foreach property $properties {
      dict lappend groups $group [get_property $pin $property]
    }
  }
  return $groups
}
