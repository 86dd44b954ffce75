# Broken spare clusters for the spare check's own test

read_db $::env(BREAK_FROM)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reach [expr {round(200 * $micron)}]
set shift [expr {round(300 * $micron)}]

# Clear dont_touch on a spare and its tie nets
# odb refuses to destroy or rewire a cell or net that has it.
proc release {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}

# Gather the clusters and their centres
set clusters {}
foreach inst [$block getInsts] {
  set short [regsub {^sg13g2_} [[$inst getMaster] getName] ""]
  if {[regexp "^(spare_.+_\[0-9\]+)_${short}_\[0-9\]+\$" [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
if {[dict size $clusters] < 3} {
  puts "break_spares: found [dict size $clusters] spare clusters, at least 3 needed"
  exit 1
}
set centres {}
dict for {cluster cells} $clusters {
  set boxes [lmap inst $cells {$inst getBBox}]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  dict set centres $cluster [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $x0 $y0 $x1 $y1]
}

# Find registers that only one cluster reaches
# The register whose second nearest cluster lies farthest away is tried
# first, so that the moved cluster leaves a clear gap behind.
set lonely {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set near {}
  dict for {cluster centre} $centres {
    lappend near [list $cluster [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]]
  }
  lassign [lsort -integer -index 1 $near] first second
  if {[lindex $first 1] <= $reach && [lindex $second 1] > $reach} {
    lappend lonely [list [lindex $first 0] [$inst getName] $x $y [lindex $second 1]]
  }
}

# Move one such cluster 300 um away from its register
# The move goes in x or y, whichever keeps the cluster in the core and off
# the macros and partitions, so that only the spare checks see it.
set core [$block getCoreArea]
set blocks [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set moved ""
foreach candidate [lsort -integer -decreasing -index 4 $lonely] {
  lassign $candidate cluster register rx ry
  lassign [dict get $centres $cluster] cx cy x0 y0 x1 y1
  set dx [expr {$cx >= $rx ? $shift : -$shift}]
  set dy [expr {$cy >= $ry ? $shift : -$shift}]
  foreach offset [list [list $dx 0] [list 0 $dy]] {
    lassign $offset ox oy
    set nx0 [expr {$x0 + $ox}]
    set nx1 [expr {$x1 + $ox}]
    set ny0 [expr {$y0 + $oy}]
    set ny1 [expr {$y1 + $oy}]
    if {$nx0 < [$core xMin] || $nx1 > [$core xMax] || $ny0 < [$core yMin] || $ny1 > [$core yMax]} {
      continue
    }
    set clear 1
    foreach box $blocks {
      if {$nx0 < [$box xMax] && [$box xMin] < $nx1 && $ny0 < [$box yMax] && [$box yMin] < $ny1} {
        set clear 0
      }
    }
    if {$clear} {
      set moved $cluster
      break
    }
  }
  if {$moved ne ""} {
    break
  }
}
if {$moved eq ""} {
  puts "break_spares: no cluster that alone reaches a register can move 300 um within the core"
  exit 1
}
foreach inst [dict get $clusters $moved] {
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {[lindex [$inst getLocation] 0] + $ox}] [expr {[lindex [$inst getLocation] 1] + $oy}]
  $inst setPlacementStatus FIRM
}
puts [format "break_spares: moved %s by (%.0f, %.0f) um, away from %s" $moved \
  [expr {$ox / double($micron)}] [expr {$oy / double($micron)}] $register]

# Remove a cell from another cluster
set others [lsearch -all -inline -not -exact [lsort [dict keys $clusters]] $moved]
set short_cluster [lindex $others 0]
set removed [lindex [lsearch -all -inline -not [lmap inst [dict get $clusters $short_cluster] {$inst getName}] *_tielo_*] 0]
dict set clusters $short_cluster [lmap inst [dict get $clusters $short_cluster] {
  expr {[$inst getName] eq $removed ? [continue] : $inst}
}]
release [$block findInst $removed]
odb::dbInst_destroy [$block findInst $removed]
puts "break_spares: removed $removed from $short_cluster"

# Put an input of a third cluster on a clock net, and leave that cell loose
set clock_net ""
foreach inst [$block getInsts] {
  set iterm [$inst findITerm CLK]
  if {![string match spare_* [$inst getName]] && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set clock_net [$iterm getNet]
    break
  }
}
if {$clock_net eq ""} {
  puts "break_spares: found no clock net"
  exit 1
}
set loose_cluster [lindex $others 1]
set loose [lindex [lsearch -all -inline -not [lmap inst [dict get $clusters $loose_cluster] {$inst getName}] *_tielo_*] 0]
set loose_inst [$block findInst $loose]
release $loose_inst
foreach iterm [$loose_inst getITerms] {
  if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
    $iterm disconnect
    $iterm connect $clock_net
    puts "break_spares: moved $loose/[[$iterm getMTerm] getName] onto clock net [$clock_net getName]"
    break
  }
}
$loose_inst setPlacementStatus PLACED
puts "break_spares: left $loose PLACED without dont_touch"
write_db $::env(BREAK_TO)
puts "break_spares: wrote $::env(BREAK_TO)"

# Remove whole clusters until the spares fall under 1% of the cells
set own 0.0
set spare 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[string match spare_* [$inst getName]]} {
    set spare [expr {$spare + $area}]
  } else {
    set own [expr {$own + $area}]
  }
}
set dropped 0
foreach cluster [lsort [dict keys $clusters]] {
  if {$spare < 0.009 * $own} {
    break
  }
  foreach inst [dict get $clusters $cluster] {
    set master [$inst getMaster]
    set spare [expr {$spare - double([$master getWidth]) * [$master getHeight]}]
    release $inst
    odb::dbInst_destroy $inst
  }
  foreach net [$block getNets] {
    if {[string match ${cluster}_tie_* [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
  incr dropped
}
puts [format "break_spares: removed %d clusters, leaving spares at %.2f%% of the cells" $dropped [expr {100.0 * $spare / $own}]]
write_db $::env(BREAK_THIN_TO)
puts "break_spares: wrote $::env(BREAK_THIN_TO)"
