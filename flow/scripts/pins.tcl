source $::env(AFU_SCRIPTS)/arrangement.tcl

# Ports matching a pattern, bus bits in index order.
proc afu_ports {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    set index 0
    regexp {\[(\d+)\]$} $name -> index
    lappend found [list [regsub {\[\d+\]$} $name {}] $index $name]
  }
  if {![llength $found]} { error "no port matches $pattern" }
  return [lmap entry [lsort -index 1 -integer -decreasing [lsort -index 0 $found]] { lindex $entry 2 }]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set plan [afu_arrangement {*}[lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($dbu)} }]]
set die_w [expr {[$die xMax] / double($dbu)}]

# STREAM PINS
# The 35 west and east pins share their y and order, so the east pins of one instance touch the
# west pins of the next. They are centred on the stream row, four Metal3 tracks apart.
set west [concat [afu_ports wi_i*] [afu_ports wi_q*] [afu_ports wi_valid] [afu_ports wi_sop] [afu_ports wi_eod]]
set east [concat [afu_ports eo_i*] [afu_ports eo_q*] [afu_ports eo_valid] [afu_ports eo_sop] [afu_ports eo_eod]]
set pitch [expr {4 * 0.42}]
set first [expr {round(([dict get $plan stream_y] - ([llength $west] - 1) * $pitch / 2.0) / 0.42) * 0.42}]
set y $first
foreach west_pin $west east_pin $east {
  place_pin -pin_name $west_pin -layer Metal3 -location [list 0 $y] -pin_size {1.0 0.2} -force_to_die_boundary
  place_pin -pin_name $east_pin -layer Metal3 -location [list $die_w $y] -pin_size {1.0 0.2} -force_to_die_boundary
  set y [expr {$y + $pitch}]
}

# SOUTH PINS
# Register port to the west of the clocks and resets, image output and scan to the east, all centred
# on the gap between the south banks. Neighbours alternate between Metal2 and Metal4.
set register_port [concat [afu_ports rp_rdata*] [afu_ports rp_ack] [afu_ports rp_done] \
  [afu_ports rp_wdata*] [afu_ports rp_addr*] [afu_ports rp_write] [afu_ports rp_req]]
set clocks {reg_rst_n reg_clk clk rst_n}
set image [concat [afu_ports res_ready] [afu_ports res_valid] [afu_ports res_data*]]
set scan [concat [afu_ports scan_en] [afu_ports test_mode] [afu_ports scan_in*] [afu_ports scan_out*]]
set south [concat $register_port $clocks $image $scan]

lassign [dict get $plan south] gap_left gap_right
set slot 0.48
set west_count [expr {[llength $register_port] + 2}]
set east_count [expr {[llength $south] - $west_count}]
set slots [expr {max(1, int(0.4 * ($gap_right - $gap_left) / max($west_count, $east_count) / $slot))}]
set centre [expr {($gap_left + $gap_right) / 2.0}]
set left [expr {round(($centre - $west_count * $slots * $slot) / $slot) * $slot}]
set x $left
set layers {Metal2 Metal4}
set count 0
foreach pin $south {
  place_pin -pin_name $pin -layer [lindex $layers [expr {$count % 2}]] -location [list $x 0] -pin_size {0.2 1.0} -force_to_die_boundary
  set x [expr {$x + $slots * $slot}]
  incr count
}

if {$left < $gap_left || $x > $gap_right} {
  error "south pins from $left to $x leave the gap between the south banks, $gap_left to $gap_right"
}

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} { incr placed }
}
if {$placed != [llength [$block getBTerms]]} {
  error "[expr {[llength [$block getBTerms]] - $placed}] ports have no pin place"
}
puts "PINS [llength $west] west and east from y [format %.2f $first] at [format %.2f $pitch] um"
puts "PINS [llength $south] south from x [format %.2f $left] at [format %.2f [expr {$slots * $slot}]] um, gap [format %.1f $gap_left] to [format %.1f $gap_right]"
