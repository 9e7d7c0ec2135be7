source $::env(AFU_ROW_SCRIPTS)/arrangement.tcl

set plan [row_arrangement]
set ::env(DIE_AREA) [lmap value [dict get $plan die] { format %.3f $value }]
set ::env(CORE_AREA) [lmap value [dict get $plan core] { format %.3f $value }]

puts "OUTLINE die $::env(DIE_AREA), core $::env(CORE_AREA)"
puts "OUTLINE $::env(AFU_ROW_COUNT) macros of [format %.2f [dict get $plan afu_w]] x [format %.2f [dict get $plan afu_h]] um from x [format %.2f [lindex [dict get $plan macros] 0]] at y [format %.2f [dict get $plan macro_y]]"
puts "OUTLINE south strip [format %.2f [dict get $plan strip_h]] um, end strips [format %.2f [dict get $plan end_w]] um, TopMetal1 pitch [format %.2f [dict get $plan strap_pitch]] um"
