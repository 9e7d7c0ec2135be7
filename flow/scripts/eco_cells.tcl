# Cells that the ECO added to its start, by master, and their boxes for the layout picture.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START_DB)
set start [dict create]
foreach inst [[[$start_db getChip] getBlock] getInsts] { dict set start [$inst getName] 1 }

read_db $::env(ECO_FINAL_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set kinds [dict create]
set boxes [open $::env(ECO_MARKS) w]
set added 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $start [$inst getName]] || [string match sg13g2_fill_* $master]} continue
  dict incr kinds $master
  incr added
  set box [$inst getBBox]
  puts $boxes [format "%.3f %.3f %.3f %.3f %s" [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
    [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}] [$inst getName]]
}
close $boxes
foreach master [lsort [dict keys $kinds]] { puts [format "ECO CELLS %-22s %4d" $master [dict get $kinds $master]] }
puts "ECO CELLS added $added (fill cells apart)"
