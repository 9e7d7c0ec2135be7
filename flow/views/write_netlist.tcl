# TIMING NETLIST
# The flow's final netlist leaves out every physical-only cell, the antenna diodes too, whose
# pins load their nets like any input. A timer that reads that netlist with the layout's SPEF
# misses their capacitance (4 fF on one net of afu, 15 ps of hold at the typical corner). This
# netlist keeps every cell with a signal pin and leaves out only fill and decap, which have none.
read_db $::env(NETLIST_DB)
set removed {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!$signal} { lappend removed [$master getName] }
  }
}
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $removed} { incr kept }
}
set written $::env(NETLIST_OUT).part
write_verilog -remove_cells $removed $written
file rename -force $written $::env(NETLIST_OUT)
puts "netlist: $kept instances written to $::env(NETLIST_OUT), [llength $removed] masters without a signal pin left out"
