# Clock slew repair
# The tree hangs a few registers, the core reset synchronizer among them,
# straight on branch nets up to 850 um from their driver, where their clock
# slew reached 182 ps at the typical corner against the limit of 150 ps.
# Each such register now gets a buffer beside it. The slow corner's slew is
# about 1.25 times the typical one. The limit keeps 15% for the round's own
# route of every net: in the release run of 570f97e a register under the
# limit before the second round's route read 0.208 ns at the slow corner
# and 162 ps at the typical one after it.
set slew_limit [expr {0.150 * 1.25 * 0.85}]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Find the register clock pins over the limit, by net
set far_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK" || [[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew > $slew_limit} {
      dict lappend far_pins [$net getName] [list $iterm $slew]
      puts [format "eco: %s on %s, clock slew %.3f ns at the slow corner" [get_full_name $pin] [$net getName] $slew]
    }
  }
}
puts "eco: [dict size $far_pins] clock nets with a register clock pin over [format %.3f $slew_limit] ns at the slow corner"

# Drive those pins of each net from a buffer at their centre
dict for {name entries} $far_pins {
  set pins {}
  set x 0.0
  set y 0.0
  foreach entry $entries {
    set iterm [lindex $entry 0]
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {$x / [llength $entries] / $micron}]
  set y [expr {$y / [llength $entries] / $micron}]
  insert_buffer -buffer_cell sg13g2_buf_8 -net $name -load_pins $pins -location [list $x $y] \
    -buffer_name eco_clock_buffer_[llength [$block getInsts]] -net_name ${name}_far
  puts [format "eco: %d clock pins of %s driven from a buffer at (%.1f, %.1f) um" [llength $pins] $name $x $y]
}
