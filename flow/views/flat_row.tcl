# NETLISTS
# The row is timed either flat, each macro by its final netlist and SPEF, or on the macro's view.
foreach liberty $::env(ROW_LIBERTY) { read_liberty $liberty }
if {$::env(ROW_TIMING) eq "views"} {
  read_liberty $::env(ROW_VIEW)
} else {
  read_verilog $::env(ROW_AFU_NETLIST)
}
read_verilog $::env(ROW_NETLIST)
link_design afu_row
set instances {u_afu0 u_afu1 u_afu2 u_afu3}

# CONSTRAINTS
# On the views, the constraints measure the clock arrival at the macros' pins, so the row's own
# SPEF is read ahead of them too.
if {$::env(ROW_TIMING) eq "views" && $::env(ROW_SPEF) ne ""} { read_spef $::env(ROW_SPEF) }
set ::clock_tree_built 1
read_sdc $::env(ROW_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Read after the constraints, because OpenSTA times a port load set after them as if it were not
# there. The row's own SPEF comes with its routed run.
if {$::env(ROW_SPEF) ne ""} { read_spef $::env(ROW_SPEF) }
if {$::env(ROW_TIMING) eq "flat"} {
  foreach instance $instances { read_spef -path $instance $::env(ROW_AFU_SPEF) }
}

# BOUNDARIES
# A boundary is one interface of one instance, in one direction: from the row's inputs into the
# instance, from the instance to the row's outputs, or along the stream into the next instance.
set families {stream {wi_* eo_*} image {res_*} register {rp_*} scan {scan_*} reset {rst_n reg_rst_n}}
# The port clocks on the views are virtual and have no source.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] { lappend clock_ports [get_full_name $source] }
}
set row_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} { lappend row_inputs $port }
}
set boundaries {}
foreach instance $instances {
  dict for {family patterns} $families {
    set inputs {}
    set outputs {}
    foreach pattern $patterns {
      lappend inputs {*}[get_pins -quiet $instance/$pattern -filter "direction == input"]
      lappend outputs {*}[get_pins -quiet $instance/$pattern -filter "direction == output"]
    }
    if {[llength $inputs]} { lappend boundaries "$family into $instance" [list -from $row_inputs -through $inputs] }
    if {[llength $outputs]} { lappend boundaries "$family out of $instance" [list -through $outputs -to [all_outputs]] }
  }
}
# Flat, both ends of a link are one net, which a second -through would never match.
foreach from [lrange $instances 0 end-1] to [lrange $instances 1 end] {
  lappend boundaries "stream $from to $to" [list -through [get_pins $to/wi_*]]
}

# WORST PATH OF EACH
set report [open $::env(ROW_REPORT).part w]
# The budgets' reference: the mean arrival at the macros' flops, measured flat, or on the views the
# latency of the port clock (constraints/afu_row_ports.tcl).
set reference [expr {[info exists ::afu_row_port_latency(clk)] ? $::afu_row_port_latency(clk) : [mean_clock_arrival clk]}]
puts $report "reference\t-\t[format %.4f $reference]\t-\t-"
# Paths under a set_max_delay -ignore_clock_latency bound (the resets, and the clk to reg_clk
# crossing on scan_in[3]) are kept apart, as NAME (bounded): a view folds the macro's clock
# insertion into its check, which such a bound can't take out again, so only flat timing judges them.
foreach {name arguments} $boundaries {
  foreach check {setup hold} side {max min} {
    set worst [dict create]
    foreach path_end [find_timing_paths {*}$arguments -path_delay $side -group_path_count 100000 -endpoint_path_count 4] {
      if {[$path_end is_unconstrained]} continue
      set kind [expr {[$path_end is_path_delay] ? "$name (bounded)" : $name}]
      if {![dict exists $worst $kind] || [$path_end slack] < [[dict get $worst $kind] slack]} { dict set worst $kind $path_end }
    }
    dict for {kind path_end} $worst {
      set start [get_full_name [[[$path_end path] start_path] pin]]
      set end [get_full_name [$path_end pin]]
      puts $report [join [list $kind $check [format %.4f [expr {[$path_end slack] * 1e9}]] $start $end] \t]
    }
  }
}
close $report
file rename -force $::env(ROW_REPORT).part $::env(ROW_REPORT)
puts "row on $::env(ROW_TIMING): [expr {[llength $boundaries] / 2}] boundaries in $::env(ROW_REPORT)"
