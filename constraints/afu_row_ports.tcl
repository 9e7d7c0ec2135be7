# PORT CLOCKS OF THE ROW
# Sourced by afu_row_func.sdc and afu_row_shift.sdc, after /opt/signoff/sdc.tcl.
#
# The row's port budgets are the macro's, and count as the macro's do: from the mean clock arrival
# at the macros' flops, 2.1 to 2.7 ns inside their clock pins. Timed flat, at_mean_arrival finds
# those flops. On the macro's views the flops are hidden, and the budgets count from a virtual clock
# whose latency is the mean arrival at the macros' clock pins plus the macro's own mean insertion
# delay at the corner of the session, late for setup and early for hold as a reference register's
# would be, which make views writes beside each view (afu_CORNER_latency.tcl), in AFU_ROW_VIEWS or
# AFU_VIEWS, else build/afu_views. The corner is sign-off's SIGNOFF_ROLE, or AFU_ROW_CORNER, else
# slow.

set ::afu_row_root [file normalize [file join [file dirname [info script]] ..]]

proc afu_row_views_corner {} {
  foreach name {SIGNOFF_ROLE AFU_ROW_CORNER} {
    if {[info exists ::env($name)]} {
      return [dict get {slow slow typical typ typ typ fast fast} $::env($name)]
    }
  }
  return slow
}

proc afu_row_port_clock {clock period hold setup} {
  set macros [get_cells {u_afu0 u_afu1 u_afu2 u_afu3}]
  if {[llength $macros] != 4} { error "afu_row_port_clock: the row has [llength $macros] of its 4 macros" }
  if {[get_property [lindex $macros 0] is_hierarchical]} { return [at_mean_arrival $clock] }

  set name ${clock}_ports
  set clock_pin [get_lib_pins -of_objects [get_lib_cells -of_objects [lindex $macros 0]] -filter "name == $clock"]
  if {![get_property $clock_pin is_register_clock]} {
    # Before the macro's views exist (an early run), its cell has no timing and its clock pin
    # clocks nothing, so nothing inside the macros is timed and the port clock has no latency.
    create_clock -name $name -period $period
    set_clock_uncertainty -setup $setup [get_clocks $name]
    set_clock_uncertainty -hold $hold [get_clocks $name]
    puts "afu_row_port_clock: $name with no latency, since the clock pin of afu clocks nothing here"
    return [list -clock $name]
  }

  set views [file join $::afu_row_root build afu_views]
  foreach variable {AFU_VIEWS AFU_ROW_VIEWS} {
    if {[info exists ::env($variable)]} { set views $::env($variable) }
  }
  set file [file join $views afu_[afu_row_views_corner]_latency.tcl]
  if {![file exists $file]} { error "afu_row_port_clock: $file is missing (make views writes it)" }
  source $file
  foreach array {afu_clock_latency_late afu_clock_latency_early} {
    if {![info exists ${array}($clock)]} { error "afu_row_port_clock: $file gives no $array for $clock" }
  }

  # A register taken as reference gives a budget its late clock arrival in setup and its early one
  # in hold, and so does the port clock: late and early each at the macros' pins and inside them.
  # Before the row's tree is built the clock is ideal and reaches the macro pins at its edge.
  set late 0.0
  set early 0.0
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks $clock]
    # OpenSTA crashes (a segmentation fault) when a pin's arrival is read before any search has
    # run, so one path search comes first.
    find_timing_paths -path_delay max -group_path_count 1
    foreach macro $macros {
      set pin [get_pins [get_full_name $macro]/$clock]
      set late [expr {$late + [get_property $pin arrival_max_rise] / 4.0}]
      set early [expr {$early + [get_property $pin arrival_min_rise] / 4.0}]
    }
  }
  set latency_late [expr {$late + $afu_clock_latency_late($clock)}]
  set latency_early [expr {$early + $afu_clock_latency_early($clock)}]
  set latency [expr {($latency_late + $latency_early) / 2.0}]
  set ::afu_row_port_latency($clock) $latency

  create_clock -name $name -period $period
  set_clock_uncertainty -setup $setup [get_clocks $name]
  set_clock_uncertainty -hold $hold [get_clocks $name]
  set_clock_latency -max $latency_late [get_clocks $name]
  set_clock_latency -min $latency_early [get_clocks $name]
  puts "afu_row_port_clock: $name at [format %.3f $latency_early] to [format %.3f $latency_late] ns,\
    [format %.3f $early] to [format %.3f $late] at the macros' $clock pins and\
    $afu_clock_latency_early($clock) to $afu_clock_latency_late($clock) inside them ([afu_row_views_corner] corner)"
  return [list -clock $name]
}
