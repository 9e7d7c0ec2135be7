# STREAM ACROSS THE ABUTMENTS
# The stream nets between neighbours join pins that touch, so the router draws nothing for them and
# extraction would find no wire at all. Each gets a wire along its two pin shapes, which adds no
# metal to the layout but gives the net its piece of resistance and capacitance.
set block [ord::get_db_block]
set joined 0
foreach net [$block getNets] {
  set pins [$net getITerms]
  if {[llength $pins] != 2 || [llength [$net getBTerms]]} continue
  if {![[[[lindex $pins 0] getInst] getMaster] isBlock] || ![[[[lindex $pins 1] getInst] getMaster] isBlock]} continue
  if {[$net getWire] ne "NULL"} { error "stream net [$net getName] is already routed" }

  set boxes {}
  foreach pin $pins {
    set box [$pin getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [lsort -integer -index 0 $boxes] west east
  if {[lindex $west 1] != [lindex $east 1] || [lindex $west 3] != [lindex $east 3] || [lindex $west 2] != [lindex $east 0]} {
    error "the pins of [$net getName] do not meet"
  }
  set y [expr {([lindex $west 1] + [lindex $west 3]) / 2}]
  set layer [[lindex [[lindex [[[lindex $pins 0] getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]

  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint [expr {([lindex $west 0] + [lindex $west 2]) / 2}] $y
  $encoder addPoint [expr {([lindex $east 0] + [lindex $east 2]) / 2}] $y
  $encoder end
  incr joined
}
puts "ABUTMENT $joined stream nets drawn along their pins"
