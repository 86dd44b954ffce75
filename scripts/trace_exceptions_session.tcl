# Exception trace of one mode

proc progress {message} {
  puts "trace_exceptions: $::mode: $message"
  flush stdout
}

source [file join [file dirname [info script]] read_timing.tcl]

set mode [setting TRACE_MODE]
set output_dir [file normalize [setting TRACE_DIR]]
start_summary $output_dir result $mode
cd $output_dir

# Check the inputs
set design [setting TRACE_DESIGN]
set libraries [setting TRACE_LIBS]
set netlist [setting TRACE_NETLIST]
set spef [setting TRACE_SPEF]
set resolved_sdc [file normalize [setting TRACE_RESOLVED_SDC]]
set written_sdc [file normalize [setting TRACE_WRITTEN_SDC]]
check_readable [concat $libraries $netlist $spef $resolved_sdc $written_sdc]

# Read the layout at the corner
read_libraries $libraries
set leaf_count [link_netlists $design [list $netlist]]
progress "linked $design with $leaf_count leaf cells"
progress "reading $spef"
read_parasitics $spef
check_annotation

# Hold back the path exceptions
# Each call is kept with the file and line it came from, and applied later
# through the real command, one at a time.
namespace eval ::trace {
  variable held {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups unset_path_exceptions}
  variable real {}
  variable site unknown
  variable calls {}
}

proc ::trace::hold {command args} {
  variable site
  variable calls
  if {$site eq "resolved"} {
    set where [info script]:$::sta::include_line
  } else {
    set where $site
  }
  lappend calls [list $command $where $args]
}

# Run a call as one list at level 0. The timer finds an SDC line by reading
# every proc frame's command as a list, which fails on a frame with {*}.
proc ::trace::apply {command arguments} {
  variable real
  uplevel #0 [linsert $arguments 0 [dict get $real $command]]
}

# Keep each real command in its own namespace, where its body finds the
# timer's own procs.
foreach command $::trace::held {
  set origin [namespace origin ::$command]
  if {$origin ne "::$command"} {
    rename ::$command {}
  }
  set moved [namespace qualifiers $origin]::trace_real_$command
  rename $origin $moved
  dict set ::trace::real $command $moved
  interp alias {} ::$command {} ::trace::hold $command
  if {$origin ne "::$command"} {
    interp alias {} $origin {} ::trace::hold $command
  }
}

# Read the resolved constraints, holding back their exceptions
progress "reading $resolved_sdc"
set ::trace::site resolved
without_warnings "read_sdc $resolved_sdc" [list read_sdc $resolved_sdc]
set resolved_calls $::trace::calls
set ::trace::calls {}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
progress "[llength $resolved_calls] path exceptions in the resolved SDC"

# Count the path exceptions that the timer holds
proc held_exceptions {name} {
  write_sdc -no_timestamp $name
  set handle [open $name]
  set count [regexp -all -line {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_clock_groups)} [read $handle]]
  close $handle
  return $count
}

if {[set stray [held_exceptions bare.sdc]] > 0} {
  fail "$stray path exceptions reached the timer past the hold"
}

# Read the written exceptions, each at its own line
# Only the path exception commands are run. The rest of the written SDC
# reaches the timer through the resolved SDC, with its port budgets placed.
set handle [open $written_sdc]
set lines [split [read $handle] \n]
close $handle
set text ""
set first 0
set number 0
foreach line $lines {
  incr number
  if {$text eq ""} {
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    set first $number
  }
  append text $line \n
  if {![info complete $text] || [string index $line end] eq "\\"} {
    continue
  }
  regexp {^\s*(\S+)} $text -> word
  if {$word in $::trace::held} {
    set ::trace::site $written_sdc:$first
    if {[catch {namespace eval ::written $text} message]} {
      fail "cannot read $written_sdc:$first: $message"
    }
  } elseif {[regexp {(^|[\s\[\{;])(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_clock_groups|unset_path_exceptions)\M} $text]} {
    fail "$written_sdc:$first holds a path exception inside another command, which the trace cannot place"
  }
  set text ""
}
if {$text ne ""} {
  fail "$written_sdc:$first: incomplete command at the end of the file"
}
set written_calls $::trace::calls
progress "[llength $written_calls] path exceptions written in $written_sdc"
foreach call [concat $resolved_calls $written_calls] {
  lassign $call command site
  if {$command eq "unset_path_exceptions"} {
    fail "$site: unset_path_exceptions is not traced"
  }
}

# Find the endpoints of every timed path at both delay sides
proc ends {side args} {
  find_timing_paths -path_delay $side -group_path_count 100000000 {*}$args
}

proc pin_name {path_end} {
  get_full_name [$path_end pin]
}

# Record each endpoint's worst paths by side, check and start
proc signatures {} {
  set found [dict create]
  foreach side {max min} {
    foreach path_end [ends $side] {
      set start [get_full_name [get_property $path_end startpoint]]
      set slack [format %.6f [get_property $path_end slack]]
      dict lappend found [pin_name $path_end] "$side [$path_end check_role] $start [$path_end is_path_delay] $slack"
    }
  }
  dict map {pin rows} $found { lsort $rows }
}

# Return the pins whose worst paths differ between two signatures
proc differences {before after} {
  set changed {}
  foreach pin [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $pin] ? [dict get $before $pin] : {}}]
    set new [expr {[dict exists $after $pin] ? [dict get $after $pin] : {}}]
    if {$old ne $new} {
      lappend changed $pin
    }
  }
  return $changed
}

# Return the path filters of one exception call
# A clock group excepts the paths from each of its groups to every other
# clock, or to the other groups when there are several.
proc filters {command arguments} {
  set filter {}
  set groups {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {[regexp {^-(rise_|fall_)?(from|through|to)$} $word]} {
      lappend filter $word [lindex $arguments [incr index]]
    } elseif {$word eq "-group"} {
      lappend groups [sta::get_clocks_warn clocks [lindex $arguments [incr index]]]
    } elseif {$word in {-comment -name}} {
      incr index
    } elseif {[string match -* $word] && ![string is double $word]
              && $word ni {-setup -hold -rise -fall -start -end -ignore_clock_latency -reset_path
                           -asynchronous -logically_exclusive -physically_exclusive -allow_paths}} {
      error "option $word is not traced"
    }
  }
  if {$command ne "set_clock_groups"} {
    return [list $filter]
  }
  if {[llength $groups] == 1} {
    lappend groups [lmap clock [all_clocks] {
      if {$clock in [lindex $groups 0]} continue
      set clock
    }]
  }
  set filters {}
  foreach one $groups {
    foreach other $groups {
      if {$one ne $other && [llength $other] > 0} {
        lappend filters [list -from $one -to $other]
      }
    }
  }
  return $filters
}

# Return the endpoints of the paths that one exception call selects
proc matches {call} {
  lassign $call command site arguments
  if {[catch {filters $command $arguments} filters]} {
    fail "$site: $filters"
  }
  set pins {}
  foreach filter $filters {
    if {[catch {ends min_max {*}$filter} found]} {
      fail "$site: $found"
    }
    foreach path_end $found {
      lappend pins [pin_name $path_end]
    }
  }
  return [lsort -unique $pins]
}

proc union {first second} {
  lsort -unique [concat $first $second]
}

# Time the mode without path exceptions
progress "timing without path exceptions"
set bare [signatures]
progress "[dict size $bare] timed endpoints"

# Time the mode with the resolved exceptions, as any other tool reads them
set resolved_matches {}
foreach call $resolved_calls {
  lappend resolved_matches [matches $call]
}
foreach call $resolved_calls {
  lassign $call command site arguments
  progress "applying $command at [file tail $site]"
  ::trace::apply $command $arguments
}
set as_resolved [signatures]
set index 0
foreach call $resolved_calls {
  lset resolved_matches $index [union [lindex $resolved_matches $index] [matches $call]]
  incr index
}

# Remove the resolved exceptions again
foreach call $resolved_calls {
  lassign $call command site arguments
  if {$command eq "set_clock_groups"} {
    set kind [lsearch -inline -regexp $arguments {^-(asynchronous|logically_exclusive|physically_exclusive)$}]
    set name [lsearch -exact $arguments -name]
    set which [expr {$name >= 0 ? [list -name [lindex $arguments $name+1]] : "-all"}]
    if {[catch {unset_clock_groups $kind {*}$which} message]} {
      fail "$site: cannot remove the clock groups: $message"
    }
    continue
  }
  set points {}
  foreach filter [filters $command $arguments] {
    lappend points {*}$filter
  }
  if {[catch {::trace::apply unset_path_exceptions $points} message]} {
    fail "$site: cannot remove the exception: $message"
  }
}
if {[set left [held_exceptions cleared.sdc]] > 0} {
  fail "$left resolved path exceptions are left after their removal"
}

# Apply the written exceptions one at a time
set latest $bare
set written_matches {}
set written_changes {}
foreach call $written_calls {
  lassign $call command site arguments
  progress "applying $command at [file tail $site]"
  set matched [matches $call]
  if {[catch {::trace::apply $command $arguments} message]} {
    fail "$site: $message"
  }
  set matched [union $matched [matches $call]]
  set after [signatures]
  lappend written_matches $matched
  lappend written_changes [differences $latest $after]
  set latest $after
}
set as_written $latest
if {[held_exceptions written.sdc] == 0 && [llength $written_calls] > 0} {
  fail "the written exceptions did not reach the timer"
}

# Write each written exception's matches and changes
set explained {}
set exceptions [open exceptions.tsv w]
set endpoints [open endpoints.tsv w]
set unexplained [open unexplained.tsv w]
foreach call $written_calls matched $written_matches changed $written_changes {
  lassign $call command site arguments
  regexp {^(.*):(\d+)$} $site -> file line
  puts $exceptions [join [list $command $file $line [llength $matched] [llength $changed]] \t]
  foreach pin $matched {
    dict set explained $pin 1
    set effect [expr {$pin in $changed ? "changed" : "unchanged"}]
    puts $endpoints [join [list $command $file $line $pin $effect] \t]
  }
  foreach pin $changed {
    if {$pin ni $matched} {
      puts $unexplained "$pin\t$command at [file tail $site] changes its timing but does not select it"
    }
  }
}

# Compare the resolved exceptions with the written ones, endpoint by endpoint
set disagree [differences $as_resolved $as_written]
foreach pin $disagree {
  set sites {}
  foreach call $resolved_calls matched $resolved_matches {
    if {$pin in $matched} {
      lappend sites "[lindex $call 0] at [file tail [lindex $call 1]]"
    }
  }
  if {[llength $sites] > 0} {
    puts $unexplained "$pin\ttimed otherwise than under the resolved SDC, where [join $sites { and }] select it"
  } else {
    puts $unexplained "$pin\ttimed otherwise than under the resolved SDC"
  }
}
close $exceptions
close $endpoints
close $unexplained
progress "[dict size $explained] endpoints selected by written exceptions, [llength $disagree] timed otherwise than under the resolved SDC"

set handle [open $summary_file w]
puts $handle "$mode PASS [dict size $bare] timed endpoints"
close $handle
progress "done"
