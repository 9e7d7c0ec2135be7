# SETUP REPAIR
# Setup only. Hold is left for after the clock tree, which feeds the SRAM clock pins ahead of their
# registers, so a repair now would pad the SRAM inputs for misses that the tree removes.
repair_timing -setup -repair_tns 100
detailed_placement

# REBUFFER CHAINS
# repair_timing strings dozens of rebuffer cells on a side path here, stacked at one point, and
# legalization spreads them into a nanosecond of delay. Every rebuffer that feeds or is fed by
# another is removed, and the path is repaired again. The cells go to the resizer as instances:
# remove_buffers reads its arguments as patterns, in which the escaped brackets of the lanes'
# names match nothing, and with nothing matched it strips every buffer.
set block [ord::get_db_block]
set chained {}
foreach inst [$block getInsts] {
  if {![string match *rebuffer* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set driver [$input getFirstOutput]
  set fed_by_chain [expr {$driver ne "NULL" && [string match *rebuffer* [[$driver getInst] getName]]}]
  set loads {}
  foreach pin [[[$inst findITerm X] getNet] getITerms] {
    if {![$pin isOutputSignal]} { lappend loads [[$pin getInst] getName] }
  }
  if {$fed_by_chain || ([llength $loads] == 1 && [string match *rebuffer* [lindex $loads 0]])} {
    set found [sta::find_instance [$inst getName]]
    if {$found eq "NULL" || $found eq ""} {
      utl::error FLW 902 "Rebuffer [$inst getName] is not found in the timing network."
    }
    lappend chained $found
  }
}
utl::info FLW 901 "Removing [llength $chained] chained rebuffer cells."
if {[llength $chained]} {
  rsz::remove_buffers_cmd $chained
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100
  detailed_placement
}

optimize_mirroring
utl::info FLW 900 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement

source $::env(AFU_SCRIPTS)/place_report.tcl
