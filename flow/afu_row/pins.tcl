source $::env(AFU_ROW_SCRIPTS)/arrangement.tcl

set block [ord::get_db_block]
set plan [row_arrangement]
set afu [row_find_master $::env(AFU_ROW_MACRO)]
set macros [dict get $plan macros]
set macro_y [dict get $plan macro_y]
set die_w [lindex [dict get $plan die] 2]
set afu_w [dict get $plan afu_w]

# Each row pin sits on the layer of the macro pin that it feeds. The stream pins keep the macros'
# y, so the row abuts a neighbour row as the macros abut each other. Every other pin lies on the
# south edge below its macro pin, and the shared pins below the middle of the row, each at its
# offset from the macro's centre, so that their trees are alike.
set middle [expr {[lindex $macros 0] + [llength $macros] * $afu_w / 2.0}]
set counts [dict create west 0 east 0 south 0 shared 0]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lassign [row_port_target $port] index pin
  lassign [row_macro_pin $afu $pin] layer x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2.0}]
  set y [expr {($y1 + $y2) / 2.0}]

  if {[string match wi_* $port]} {
    place_pin -pin_name $port -layer $layer -location [list 0 [expr {$macro_y + $y}]] -pin_size [list 1.0 [expr {$y2 - $y1}]] -force_to_die_boundary
    dict incr counts west
  } elseif {[string match eo_* $port]} {
    place_pin -pin_name $port -layer $layer -location [list $die_w [expr {$macro_y + $y}]] -pin_size [list 1.0 [expr {$y2 - $y1}]] -force_to_die_boundary
    dict incr counts east
  } elseif {$y1 != 0} {
    error "macro pin $pin of $port is not on the south edge"
  } elseif {$index eq "shared"} {
    place_pin -pin_name $port -layer $layer -location [list [expr {$middle + $x - $afu_w / 2.0}] 0] -pin_size [list [expr {$x2 - $x1}] 1.0] -force_to_die_boundary
    dict incr counts shared
  } else {
    place_pin -pin_name $port -layer $layer -location [list [expr {[lindex $macros $index] + $x}] 0] -pin_size [list [expr {$x2 - $x1}] 1.0] -force_to_die_boundary
    dict incr counts south
  }
}

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} { incr placed }
}
if {$placed != [llength [$block getBTerms]]} {
  error "[expr {[llength [$block getBTerms]] - $placed}] ports have no pin place"
}
puts "PINS [dict get $counts west] west, [dict get $counts east] east, [dict get $counts south] south under their macros, [dict get $counts shared] shared under the middle at x [format %.2f $middle]"
