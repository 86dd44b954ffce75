# Signal wire shapes of a block above a routing level
# Shared by the floorplan checks of both levels. Wires are decoded entry by
# entry, since the Tcl interface has no shape list of a wire; a path point
# and a router patch each count as a shape on their layer.
proc signal_wire_shapes_above {block top_level} {
  set above 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]
          && [[$decoder getLayer] getRoutingLevel] > $top_level} {
        incr above
      }
    }
  }
  return $above
}
