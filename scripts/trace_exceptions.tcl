# Timing exception trace

proc progress {message} {
  puts "trace_exceptions: $message"
  flush stdout
}

proc usage {} {
  puts stderr "usage: tclsh scripts/trace_exceptions.tcl SIGNOFF_OUT RESOLVED_DIR WORK_DIR -libs LIBRARIES\
    ?-design NAME? ?-corner CORNER? ?-baseline OLD_WORK_DIR? ?MODE=SDC ...?"
  exit 2
}

proc stop {message} {
  progress "FAIL $message"
  exit 1
}

proc read_lines {file} {
  set handle [open $file]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  return $lines
}

proc sdc_lines {file} {
  variable sdc_cache
  if {![info exists sdc_cache($file)]} {
    set sdc_cache($file) [read_lines $file]
  }
  return $sdc_cache($file)
}

# Return the command that starts at a line, joined onto one line
proc command_at {file line} {
  set lines [sdc_lines $file]
  set text ""
  for {set index [expr {$line - 1}]} {$index < [llength $lines]} {incr index} {
    append text [lindex $lines $index] \n
    if {[info complete $text] && [string index [lindex $lines $index] end] ne "\\"} {
      break
    }
  }
  regsub -all {\\?\n\s*} [string trim $text] { } text
  return $text
}

# Return the comment block that heads the group of commands holding a line
# A heading of several lines reads as the label and then its sentences.
proc reason {file line} {
  set lines [sdc_lines $file]
  set index [expr {$line - 2}]
  while {$index >= 0 && [string trim [lindex $lines $index]] ne ""
         && ![string match #* [string trim [lindex $lines $index]]]} {
    incr index -1
  }
  set block {}
  while {$index >= 0 && [string match #* [string trim [lindex $lines $index]]]} {
    set block [linsert $block 0 [string trim [string trimleft [string trim [lindex $lines $index]] #]]]
    incr index -1
  }
  if {[llength $block] > 1 && ![string match *. [lindex $block 0]]} {
    return "[lindex $block 0]: [join [lrange $block 1 end] { }]"
  }
  return [join $block { }]
}

# Read the arguments
set arguments $argv
set options [dict create -libs "" -design fsc_top -corner slow_1p08V_125C -baseline ""]
foreach option [dict keys $options] {
  if {[set index [lsearch -exact $arguments $option]] >= 0} {
    if {$index + 1 >= [llength $arguments]} {
      usage
    }
    dict set options $option [lindex $arguments $index+1]
    set arguments [lreplace $arguments $index $index+1]
  }
}
if {[llength $arguments] < 3 || [dict get $options -libs] eq ""} {
  usage
}
lassign $arguments signoff_out resolved_dir work_dir
set signoff_out [file normalize $signoff_out]
set resolved_dir [file normalize $resolved_dir]
set work_dir [file normalize $work_dir]
set design [dict get $options -design]
set corner [dict get $options -corner]
set baseline [dict get $options -baseline]
set libraries [lmap library [dict get $options -libs] { file normalize $library }]
set root [file dirname [file dirname [file normalize [info script]]]]
set session [file join $root scripts trace_exceptions_session.tcl]
set modes {func shift}
set written [dict create]
foreach mode $modes {
  dict set written $mode [file join $root constraints ${design}_$mode.sdc]
}
foreach pair [lrange $arguments 3 end] {
  if {![regexp {^([^=]+)=(.+)$} $pair -> mode file]} {
    usage
  }
  if {$mode ni $modes} {
    stop "no mode $mode, only [join $modes { and }]"
  }
  dict set written $mode [file normalize $file]
  progress "$mode exceptions read from $file"
}

# Check the inputs
set netlist [file join $signoff_out layout final.v]
set spef [file join $signoff_out parasitics $corner.spef]
set report [file join $signoff_out report.json]
set inputs [concat $libraries [list $netlist $spef $report]]
foreach mode $modes {
  lappend inputs [file join $resolved_dir ${design}_${mode}_resolved.sdc] [dict get $written $mode]
}
foreach file $inputs {
  if {![file readable $file]} {
    stop "missing $file"
  }
}

# Take the sign-off's figure, for comparison only
if {![regexp {"excepted_endpoints"\s*:\s*(\d+)} [join [read_lines $report] \n] -> figure]} {
  stop "$report holds no excepted_endpoints figure"
}
progress "sign-off figure excepted_endpoints $figure in $report"

# Run one timer session per mode
file mkdir $work_dir
set failed 0
foreach mode $modes {
  set output [file join $work_dir $mode]
  file delete -force $output
  file mkdir $output
  progress "$mode at $corner"
  set ::env(TRACE_MODE) $mode
  set ::env(TRACE_DIR) $output
  set ::env(TRACE_DESIGN) $design
  set ::env(TRACE_LIBS) $libraries
  set ::env(TRACE_NETLIST) $netlist
  set ::env(TRACE_SPEF) $spef
  set ::env(TRACE_RESOLVED_SDC) [file join $resolved_dir ${design}_${mode}_resolved.sdc]
  set ::env(TRACE_WRITTEN_SDC) [dict get $written $mode]
  set log [open [file join $work_dir $mode.log] w]
  set pipe [open "|timeout 1800 sta -threads 8 -no_init -no_splash -exit [list $session] 2>@1"]
  while {[gets $pipe line] >= 0} {
    puts $log $line
    if {[string match trace_exceptions:* $line] || [regexp {^(Error|\[ERROR)} $line]} {
      puts $line
      flush stdout
    }
  }
  if {[catch {close $pipe}]} {
    progress "FAIL $mode: the timer session failed, see $work_dir/$mode.log"
    set failed 1
  }
  close $log
  set result [file join $output result.summary]
  if {![file readable $result] || ![regexp {^\S+ PASS} [lindex [read_lines $result] 0]]} {
    progress "FAIL $mode: the session gave no pass, see $work_dir/$mode.log"
    set failed 1
  }
}
if {$failed} {
  stop "the trace did not run"
}

# Tabulate each written exception with its reason
set total 0
set unexplained {}
set distinct [dict create]
set attribution [open [file join $work_dir attribution.tsv] w]
puts ""
puts [format "%-6s %-24s %9s %8s  %s" mode exception endpoints changed command]
foreach mode $modes {
  set output [file join $work_dir $mode]
  foreach row [read_lines [file join $output exceptions.tsv]] {
    if {$row eq ""} continue
    lassign [split $row \t] command file line count changed
    incr total $count
    set why [reason $file $line]
    if {$why eq ""} {
      set why "NO WRITTEN REASON"
    }
    puts [format "%-6s %-24s %9s %8s  %s" $mode [file tail $file]:$line $count $changed [command_at $file $line]]
    puts [format "%-51s reason: %s" "" $why]
  }
  foreach row [read_lines [file join $output endpoints.tsv]] {
    if {$row eq ""} continue
    lassign [split $row \t] command file line pin effect
    puts $attribution [join [list $mode $pin $command [file tail $file]:$line $effect] \t]
    dict set distinct $mode $pin 1
    dict set distinct all $pin 1
    if {[reason $file $line] eq ""} {
      lappend unexplained "$mode $pin ($command at [file tail $file]:$line has no written reason)"
    }
  }
  foreach row [read_lines [file join $output unexplained.tsv]] {
    if {$row ne ""} {
      lassign [split $row \t] pin why
      lappend unexplained "$mode $pin ($why)"
    }
  }
}
close $attribution
puts ""
foreach mode $modes {
  set count [expr {[dict exists $distinct $mode] ? [dict size [dict get $distinct $mode]] : 0}]
  progress "$mode: $count distinct endpoints selected by written exceptions"
}
set count [expr {[dict exists $distinct all] ? [dict size [dict get $distinct all]] : 0}]
progress "total $total endpoints, on $count distinct pins, counted once for each exception that selects one"
progress "sign-off excepted_endpoints $figure, traced total $total"
if {$total != $figure} {
  progress "the traced total $total differs from the sign-off's excepted_endpoints $figure"
}

# Compare with an earlier trace
if {$baseline ne ""} {
  set old [file join [file normalize $baseline] attribution.tsv]
  if {![file readable $old]} {
    progress "FAIL missing $old"
    set failed 1
  } else {
    set before [dict create]
    set after [dict create]
    foreach row [read_lines $old] {
      dict set before $row 1
    }
    foreach row [read_lines [file join $work_dir attribution.tsv]] {
      dict set after $row 1
    }
    set changes {}
    foreach row [lsort [dict keys $after]] {
      if {![dict exists $before $row]} {
        lappend changes "new [join [split $row \t] { }]"
      }
    }
    foreach row [lsort [dict keys $before]] {
      if {![dict exists $after $row]} {
        lappend changes "gone [join [split $row \t] { }]"
      }
    }
    set handle [open [file join $work_dir baseline.txt] w]
    foreach row $changes {
      puts $handle $row
    }
    close $handle
    foreach row [lrange $changes 0 39] {
      progress "against $baseline: $row"
    }
    if {[llength $changes] > 40} {
      progress "against $baseline: [expr {[llength $changes] - 40}] more in $work_dir/baseline.txt"
    }
    set new [llength [lsearch -all $changes new*]]
    progress "$new rows new and [expr {[llength $changes] - $new}] gone against $baseline"
  }
}

# Judge the trace
set handle [open [file join $work_dir unexplained.txt] w]
foreach row $unexplained {
  puts $handle $row
}
close $handle
foreach row [lrange $unexplained 0 19] {
  progress "unexplained: $row"
}
if {[llength $unexplained] > 20} {
  progress "unexplained: [expr {[llength $unexplained] - 20}] more in $work_dir/unexplained.txt"
}
if {[llength $unexplained] > 0} {
  progress "FAIL [llength $unexplained] endpoints are not explained by a written exception"
  set failed 1
}
if {$failed} {
  progress FAIL
  exit 1
}
progress PASS
