# Spare cell check

set stage [setting CHECK_STAGE]
if {$stage ni {placed finished}} {
  puts "check_floorplan: FAIL CHECK_STAGE is $stage, placed or finished expected"
  exit 1
}
set spare_block [ord::get_db_block]
set spare_micron [expr {double([$spare_block getDbUnitsPerMicron])}]

# Read the cluster mix
set mix {}
foreach entry [setting SPARE_MIX] {
  if {![regexp {^([^:]+):([1-9][0-9]*)$} $entry -> master count]} {
    puts "check_floorplan: FAIL SPARE_MIX entry $entry is not master:count"
    exit 1
  }
  if {[[ord::get_db] findMaster $master] eq "NULL"} {
    puts "check_floorplan: FAIL SPARE_MIX names $master, which no library holds"
    exit 1
  }
  dict incr mix [regsub {^sg13g2_} $master ""] $count
}
set tie_master [setting SPARE_TIE_CELL]
set tie_short [regsub {^sg13g2_} $tie_master ""]

# Sort the cells into spares by cluster and the level's own cells
set own_area 0.0
set spare_area 0.0
set spares {}
set ties {}
set strays {}
set cluster_cells {}
set cluster_boxes {}
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $spare_micron / $spare_micron}]
  set name [$inst getName]
  if {![string match spare_* $name]} {
    set own_area [expr {$own_area + $area}]
    continue
  }
  set spare_area [expr {$spare_area + $area}]
  set short [regsub {^sg13g2_} [$master getName] ""]
  if {(![dict exists $mix $short] && $short ne $tie_short)
      || ![regexp "^(spare_.+_\[0-9\]+)_${short}_\[0-9\]+\$" $name -> cluster]} {
    lappend strays $name
    continue
  }
  if {$short eq $tie_short} {
    lappend ties $inst
  } else {
    lappend spares $inst
  }
  dict set cluster_cells $cluster $short [expr {[dict exists $cluster_cells $cluster $short]
    ? [dict get $cluster_cells $cluster $short] + 1 : 1}]
  set box [$inst getBBox]
  if {[dict exists $cluster_boxes $cluster]} {
    lassign [dict get $cluster_boxes $cluster] x0 y0 x1 y1
    dict set cluster_boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set cluster_boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
puts "check_floorplan: checking [dict size $cluster_cells] spare clusters, each of [tcl::mathop::+ {*}[dict values $mix]] cells of the mix and its $tie_master cells"

# Count clusters and cells, and the spare area against the level's own cells
check spare_names [expr {[llength $strays] == 0}] \
  "[llength $strays] spare cells not named after a cluster and a cell of the mix or $tie_master [lrange $strays 0 4]"
check spare_count [expr {[dict size $cluster_cells] > 0}] \
  "[dict size $cluster_cells] clusters, [expr {[llength $spares] + [llength $ties]}] spare cells of which [llength $ties] tie cells"
set share [expr {$own_area > 0 ? 100.0 * $spare_area / $own_area : 0.0}]
check spare_area [expr {$share >= 1.0 && $share <= 3.0}] \
  [format "%.0f um2 of spares, %.2f%% of the level's own %.0f um2 of standard cells, 1 to 3%% expected" \
    $spare_area $share $own_area]

# Sort complete clusters from incomplete ones
set complete {}
set incomplete {}
dict for {cluster cells} $cluster_cells {
  set faults {}
  dict for {short count} $mix {
    set found [expr {[dict exists $cells $short] ? [dict get $cells $short] : 0}]
    if {$found != $count} {
      lappend faults "$found $short"
    }
  }
  if {![dict exists $cells $tie_short]} {
    lappend faults "no $tie_short"
  }
  if {[llength $faults] == 0} {
    lassign [dict get $cluster_boxes $cluster] x0 y0 x1 y1
    dict set complete $cluster [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  } else {
    lappend incomplete "$cluster ([join $faults {, }])"
  }
}
check spare_clusters [expr {[dict size $complete] > 0 && [llength $incomplete] == 0}] \
  "[dict size $complete] complete, [llength $incomplete] incomplete [join [lrange $incomplete 0 4] {; }]"

# Measure each register to its nearest complete cluster
# SPARE_REACH can set the limit for a trial, and the check holds 200 um
# otherwise.
set reach [expr {[info exists ::env(SPARE_REACH)] && $::env(SPARE_REACH) ne "" ? $::env(SPARE_REACH) : 200}]
if {![string is double -strict $reach] || $reach <= 0} {
  puts "check_floorplan: FAIL SPARE_REACH is $reach, a distance in um expected"
  exit 1
}
set distances {}
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest ""
  set distance Inf
  dict for {cluster centre} $complete {
    set d [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$d < $distance} {
      set distance $d
      set nearest $cluster
    }
  }
  lappend distances [list [$inst getName] [expr {$distance / $spare_micron}] $nearest]
}
set distances [lsort -real -decreasing -index 1 $distances]
set offenders [lmap entry $distances {
  expr {[lindex $entry 1] > $reach ? [format "%s (%.1f um)" {*}[lrange $entry 0 1]] : [break]}
}]
if {[llength $distances] == 0} {
  check spare_reach 0 "no register found"
} else {
  lassign [lindex $distances 0] worst_name worst_distance worst_cluster
  check spare_reach [expr {$worst_distance <= $reach}] \
    [format "%d registers, the farthest %s %.1f um from %s, at most %s um%s" \
      [llength $distances] $worst_name $worst_distance \
      [expr {$worst_cluster eq "" ? "any complete cluster" : $worst_cluster}] $reach \
      [expr {[llength $offenders] ? ", [llength $offenders] beyond: [join [lrange $offenders 0 9] {, }]" : ""}]]
}

# Hold the spares fixed and untouchable
set loose {}
set touchable {}
foreach inst [concat $spares $ties] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend loose "[$inst getName] [$inst getPlacementStatus]"
  }
  if {![$inst isDoNotTouch]} {
    lappend touchable [$inst getName]
  }
}
check spare_fixed [expr {[llength $loose] == 0}] \
  "[llength $loose] spare cells neither FIRM nor LOCKED [join [lrange $loose 0 4] {, }]"
check spare_dont_touch [expr {[llength $touchable] == 0}] \
  "[llength $touchable] spare cells without dont_touch [lrange $touchable 0 4]"

# Find the nets that the tie cells drive
set tie_nets {}
foreach inst $ties {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      dict set tie_nets [[$iterm getNet] getName] 1
    }
  }
}

# Find inputs off the tie nets and cells in use
# A tie cell is in use once a cell other than a spare or an antenna diode
# takes its net.
set inputs 0
set untied {}
set driving 0
set in_use {}
foreach inst $spares {
  set moved {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
      if {$net eq "NULL" || ![dict exists $tie_nets [$net getName]]} {
        lappend untied "[$inst getName]/[$mterm getName]"
        lappend moved [$mterm getName]
      }
    } elseif {$net ne "NULL"} {
      lappend outputs [$net getName]
    }
  }
  if {[llength $outputs]} {
    incr driving
  }
  if {[llength $moved] || [llength $outputs]} {
    dict set in_use [$inst getName] [format "%s, untied inputs %s, output %s" [[$inst getMaster] getName] \
      [expr {[llength $moved] ? [join $moved ,] : "none"}] [expr {[llength $outputs] ? [join $outputs ,] : "open"}]]
  }
}
foreach inst $ties {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    set outside [lmap load [$net getITerms] {
      set load_inst [$load getInst]
      expr {[string match spare_* [$load_inst getName]] || [[$load_inst getMaster] getType] eq "CORE_ANTENNACELL"
        ? [continue] : [$load_inst getName]}
    }]
    if {[llength $outside]} {
      dict set in_use [$inst getName] "$tie_master, net [$net getName] to [lrange $outside 0 4]"
    }
  }
}

# Hold placed spares tied and open, and report the finished ones in use
if {$stage eq "placed"} {
  check spare_tied [expr {$inputs > 0 && [llength $untied] == 0}] \
    "$inputs spare inputs, [llength $untied] not on a spare tie net [lrange $untied 0 4]"
  check spare_unused [expr {[dict size $in_use] == 0}] \
    "[dict size $in_use] spare cells in use, $driving of them driving a net [lrange [dict keys $in_use] 0 4]"
} else {
  check spare_tied [expr {$inputs > 0}] \
    "$inputs spare inputs, [llength $untied] no longer tied, [dict size $in_use] spare cells in use"
  dict for {name use} $in_use {
    check spare_in_use/$name 1 $use
  }
}

# Trace the clock nets back from every clock pin
# Nets are followed through clock gates and through cells of one signal
# input, such as buffers and inverters. The spares' own clock pins are left
# out, because their tie nets are not clocks.
set pending {}
foreach net [$spare_block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend pending $net
  }
}
foreach inst [$spare_block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}
set clock_nets {}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set clock_inputs {}
    set signal_inputs {}
    foreach input [[$iterm getInst] getITerms] {
      set mterm [$input getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$input getNet] eq "NULL"} {
        continue
      }
      switch [$mterm getSigType] {
        CLOCK {lappend clock_inputs [$input getNet]}
        SIGNAL {lappend signal_inputs [$input getNet]}
      }
    }
    if {[llength $clock_inputs]} {
      lappend pending {*}$clock_inputs
    } elseif {[llength $signal_inputs] == 1} {
      lappend pending {*}$signal_inputs
    }
  }
}

# Keep the spares off the clock nets
set on_clock {}
foreach inst [concat $spares $ties] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [dict exists $clock_nets [[$iterm getNet] getName]]} {
      lappend on_clock "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set clock_detail "[dict size $clock_nets] clock nets, [llength $on_clock] spare pins on them [lrange $on_clock 0 4]"
if {$stage eq "placed"} {
  check spare_clock [expr {[dict size $clock_nets] > 0 && [llength $on_clock] == 0}] $clock_detail
} else {
  check spare_clock [expr {[dict size $clock_nets] > 0}] $clock_detail
}
