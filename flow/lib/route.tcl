# Routing procedures

# Run global_route with the given options and count the overflow that it
# leaves. Overflow stops the stage unless ROUTE_ALLOW_OVERFLOW is 1, and the
# database is saved for a look at the congestion either way.
proc route_global {stage args} {
  # FastRoute prints its overflow table only when verbose
  if {"-use_cugr" ni $args} {
    lappend args -verbose
  }
  utl::redirectStringBegin
  set failed [catch {global_route -allow_congestion {*}$args} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error "route: global route failed at $stage: $message"
  }
  set overflow ""
  foreach line [split $log "\n"] {
    if {[regexp {^Total wire overflow:\s+(\d+)} $line -> total]
        || [regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s+/\s+\d+\s+/\s+(\d+)} $line -> total]} {
      set overflow $total
    }
  }
  if {$overflow eq ""} {
    error "route: the global route's log at $stage gives no overflow figure"
  }
  if {$overflow == 0 && [string match {*GRT-0115*} $log]} {
    error "route: the global route at $stage reports congestion (GRT-0115) with an overflow figure of 0"
  }
  puts "route: $stage global route overflow $overflow"
  if {$overflow > 0} {
    flow_save_stage $stage-overflow
    if {[flow_env ROUTE_ALLOW_OVERFLOW] != 1} {
      error "route: global route overflows by $overflow at $stage"
    }
  }
}

# Extract the routed parasitics and read them at both corners
# The kit's rules are nominal. The capacitance is scaled by 1.12 for the slow
# corner and 0.88 for the fast one, as the sign-off extraction does. A nominal
# copy is kept for the typical timing view.
proc route_extract {stage} {
  set dir [file join [flow_env BLOCK_BUILD_DIR] $stage]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [flow_env RCX_RULES]
  set nominal [file join $dir nominal.spef]
  write_spef $nominal
  set in [open $nominal]
  set text [read $in]
  close $in
  foreach corner {slow typ fast} scale {1.12 1 0.88} {
    set spef [file join $dir $corner.spef]
    set out [open $spef w]
    puts -nonewline $out [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $out
    if {$corner ne "typ"} {
      read_spef -corner $corner $spef
    }
  }
  file delete $nominal
  puts "route: $stage parasitics extracted"
}

# Report cell utilization over the core, fill left out
proc route_report_utilization {stage} {
  lassign [flow_cell_area] cell_area macro_area
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
  puts [format "route: %s cells %.0f um2, macros %.0f um2, utilization %.1f%%" $stage \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

# Check antennas on the detailed routes and return the number of bad nets
proc route_antenna_nets {stage} {
  set report [file join [flow_env BLOCK_BUILD_DIR] $stage antenna.rpt]
  check_antennas -report_file $report
  set nets [ant::antenna_violation_count]
  puts "route: $stage antenna violations on $nets nets"
  return $nets
}

# Mark every guide uncongested, as a full global route with congestion
# allowed does
# A block whose global route passes overflow needs its ECO's incremental
# route and its antenna repair to pass it too, where it stopped on GRT-0116.
# With -allow_congestion the incremental route still marks the guides
# congested, and the detailed router then refuses them (DRT-0352). Antenna
# repair's own incremental route marks them again.
proc route_clear_congested_guides {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    set guides [$net getGuides]
    if {[lsearch -exact [lmap guide $guides {$guide isCongested}] 1] < 0} {
      continue
    }
    foreach guide $guides {
      set box [$guide getBox]
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      set layers [list [$guide getLayer] [$guide getViaLayer]]
      odb::dbGuide_destroy $guide
      odb::dbGuide_create $net {*}$layers $rect 0
      incr cleared
    }
  }
  puts "route: $cleared congested guides marked uncongested"
}
