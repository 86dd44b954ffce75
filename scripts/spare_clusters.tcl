# Spare clusters of a database

# Read the database
foreach name {SPARE_DB SPARE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "spare_clusters: FAIL $name is not set"
    exit 1
  }
}
set database $::env(SPARE_DB)
if {![file readable $database]} {
  puts "spare_clusters: FAIL cannot read $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
puts "spare_clusters: read $database"

# Gather the spares by cluster
set clusters {}
set strays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set short [regsub {^sg13g2_} [[$inst getMaster] getName] ""]
  if {[regexp "^(spare_.+_\[0-9\]+)_${short}_\[0-9\]+\$" $name -> cluster]} {
    dict lappend clusters $cluster $inst
  } else {
    lappend strays $name
  }
}
if {[llength $strays]} {
  puts "spare_clusters: [llength $strays] cells named spare_* outside any cluster, such as [lrange $strays 0 4]"
}
if {[dict size $clusters] == 0} {
  puts "spare_clusters: FAIL no spare cluster in $database"
  exit 1
}

# Decide which cells are in use
# A tie cell always drives its own tie net, so its output counts only once
# the net reaches a cell outside the cluster other than an antenna diode.
proc in_use {inst cluster} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set tied [expr {$net ne "NULL" && [string match ${cluster}_tie_* [$net getName]]}]
    if {[$mterm getIoType] eq "INPUT" && !$tied} {
      return 1
    }
    if {[$mterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    if {!$tied} {
      return 1
    }
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {![string match ${cluster}_\[a-z\]* [$load_inst getName]]
          && [[$load_inst getMaster] getType] ne "CORE_ANTENNACELL"} {
        return 1
      }
    }
  }
  return 0
}

# Write each cluster's box, cell count and cells in use
set handle [open $::env(SPARE_OUT).new w]
set used_clusters 0
set used_cells 0
foreach cluster [lsort -dictionary [dict keys $clusters]] {
  set cells [dict get $clusters $cluster]
  set boxes [lmap inst $cells {$inst getBBox}]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set used 0
  foreach inst $cells {
    incr used [in_use $inst $cluster]
  }
  puts $handle [format "%s %.2f %.2f %.2f %.2f %d %d" $cluster \
    [expr {$x0 / $micron}] [expr {$y0 / $micron}] [expr {$x1 / $micron}] [expr {$y1 / $micron}] [llength $cells] $used]
  if {$used} {
    incr used_clusters
    incr used_cells $used
    puts "spare_clusters: $cluster has $used of [llength $cells] cells in use"
  }
}
close $handle
file rename -force $::env(SPARE_OUT).new $::env(SPARE_OUT)
puts "spare_clusters: wrote $::env(SPARE_OUT), [dict size $clusters] clusters, $used_clusters with $used_cells cells in use"
