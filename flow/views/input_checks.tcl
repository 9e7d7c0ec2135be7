# INPUT CHECKS OF AFU
# Shared by the views' writer (write_timing_view.tcl) and their check (compare_views.tcl), so that
# both measure alike. Each check is the data delay from the pin less the capture clock's insertion
# plus the register's own setup, or the reverse for hold, worst over every endpoint, for a rising
# and a falling input. Each input starts from an unclocked arrival at zero, as in write_timing_model,
# and no exception that names a clock applies to it.

# The names of the ports on which a clock is defined.
proc views_clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] { lappend ports [get_full_name $source] }
  }
  return $ports
}

# Reads the constraints without their port delays: write_timing_model sets them aside and times
# each input from an unclocked arrival at zero. OpenSTA can't unset a delay given with a reference
# pin, so the delays are left out as the file is read.
proc views_read_constraints {sdc} {
  rename ::set_input_delay ::views_set_input_delay
  rename ::set_output_delay ::views_set_output_delay
  proc ::set_input_delay {args} {}
  proc ::set_output_delay {args} {}
  try {
    read_sdc $sdc
  } finally {
    rename ::set_input_delay {}
    rename ::set_output_delay {}
    rename ::views_set_input_delay ::set_input_delay
    rename ::views_set_output_delay ::set_output_delay
  }
  set_propagated_clock [all_clocks]
  set clock_ports [views_clock_ports]
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { set_input_delay 0 $port }
  }
  sta::set_use_default_arrival_clock 1
}

# A dict from {setup|hold PIN CLOCK_PORT rising|falling rise|fall} to the check in ns.
proc views_input_checks {} {
  set clock_ports [views_clock_ports]
  set checks [dict create]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    foreach transition {rise fall} {
      foreach path_end [find_timing_paths -${transition}_from $port -path_delay min_max \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$path_end is_output_delay] || [$path_end is_unconstrained]} continue
        set clock_edge [$path_end target_clk_edge]
        if {$clock_edge eq "NULL"} continue
        set data [$path_end data_arrival_time]
        set insertion [$path_end target_clk_delay]
        set margin [$path_end margin]
        set edge [expr {[$clock_edge transition] eq "^" ? "rising" : "falling"}]
        set related [get_full_name [lindex [[$path_end target_clk] sources] 0]]
        if {[$path_end min_max] eq "max"} {
          set key [list setup $name $related $edge $transition]
          set value [expr {($data - $insertion + $margin) * 1e9}]
        } else {
          set key [list hold $name $related $edge $transition]
          set value [expr {($insertion - $data + $margin) * 1e9}]
        }
        if {![dict exists $checks $key] || $value > [dict get $checks $key]} { dict set checks $key $value }
      }
    }
  }
  return $checks
}
