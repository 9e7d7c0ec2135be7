source $::env(AFU_ROW_SCRIPTS)/arrangement.tcl

set plan [row_arrangement]
set macro_y [dict get $plan macro_y]

# ABUTTED MACROS
# The macros reach the north edge of the die, above the core's last whole row, where place_macro
# refuses them, so they are placed by the database.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [row_macros] x [dict get $plan macros] {
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($macro_y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts "MACRO [$inst getName] R0 at [format %.3f $x] [format %.3f $macro_y]"
}

# Each macro's east stream pins must touch the next one's west pins.
set afu [row_find_master $::env(AFU_ROW_MACRO)]
set afu_w [dict get $plan afu_w]
set touching 0
foreach mterm [$afu getMTerms] {
  set name [$mterm getName]
  if {![string match eo_* $name]} continue
  lassign [row_macro_pin $afu $name] layer x1 y1 x2 y2
  lassign [row_macro_pin $afu [regsub {^eo_} $name wi_]] west_layer west_x1 west_y1 west_x2 west_y2
  if {$layer ne $west_layer || $y1 != $west_y1 || $y2 != $west_y2 || $x2 != $afu_w || $west_x1 != 0} {
    error "$name and [regsub {^eo_} $name wi_] of $::env(AFU_ROW_MACRO) do not meet across the abutment"
  }
  incr touching
}
puts "MACRO $touching stream pins meet across each abutment"
