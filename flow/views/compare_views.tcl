# TOLERANCE
# An arc agrees when it is within 3% of the macro's own figure, or within 5 ps where 3% is less,
# so that a check near zero (a hold margin of 20 ps) is not held to a fraction of a picosecond.
set relative 0.03
set floor 0.005

# VIEW ARCS
# Each arc is a key {kind pin clock edge transition} with the view's figure, a number or, for a
# clock-to-output arc, the load index and the delays.
set file [open $::env(VIEWS_LIB)]
set text [read $file]
close $file
set view [dict create]
set pin ""
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    set index {}
  } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> numbers]} {
    set index [split [string map {" " ""} $numbers] ,]
  } elseif {[regexp {^\s*values\("([^"]+)"\)} $line -> numbers]} {
    set values [split [string map {" " ""} $numbers] ,]
    set transition [expr {[string match rise* $table] || [string match *_rise $table] ? "rise" : "fall"}]
    switch -regexp -matchvar match -- $type {
      {^(setup|hold)_(rising|falling)$} {
        set key [list [lindex $match 1] $pin $related [lindex $match 2] $transition]
        dict set view $key [lindex $values 0]
      }
      {^(rising|falling)_edge$} {
        if {[string match cell_* $table]} {
          dict set view [list output $pin $related [lindex $match 1] $transition] [list $index $values]
        }
      }
      {^(min|max)_clock_tree_path$} {
        dict set view [list insertion_[lindex $match 1] $pin $pin rising $transition] [lindex $values 0]
      }
      default {
        dict set view [list $type $pin $related - $transition] $values
      }
    }
  }
}
puts "view $::env(VIEWS_LIB): [dict size $view] arcs"

# MACRO AT THE SAME CORNER
foreach liberty $::env(VIEWS_LIBERTY) { read_liberty $liberty }
read_verilog $::env(VIEWS_NETLIST)
link_design afu
set ::clock_tree_built 1

# CONSTRAINTS WITHOUT PORT DELAYS
source [file join [file dirname [info script]] input_checks.tcl]
views_read_constraints $::env(VIEWS_SDC)
set clock_ports [views_clock_ports]
# The parasitics come after the constraints, because OpenSTA times a port load set after them as
# if it were not there.
read_spef $::env(VIEWS_SPEF)

# INPUT CHECKS
# With the constraints' derates, as the writer puts them into the view (input_checks.tcl).
set measured [views_input_checks]
proc keep_worst {key value} {
  global measured
  if {![dict exists $measured $key] || $value > [dict get $measured $key]} { dict set measured $key $value }
}

# write_timing_model sets derates aside for the rest, and the level above derates the view's
# clock-to-output arcs as a whole.
unset_timing_derate
# The output arrivals below are read from the graph, which only a search brings up to date.
find_timing_paths -path_delay max -group_path_count 1

# CLOCK TO OUTPUT
# The latest and the earliest arrival at each output for each launching clock edge, at the load
# the constraints put on the port. The view has one table for both, so it must match both.
proc keep_least {key value} {
  global measured
  if {![dict exists $measured $key] || $value < [dict get $measured $key]} { dict set measured $key $value }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  foreach transition {rise fall} {
    foreach side {max min} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](max|min) (\S+) ([v^]) } [$path tag] -> tag_side clock mark]} continue
        if {$tag_side ne $side} continue
        set source [lindex [get_clocks -quiet $clock] 0]
        if {$source eq ""} continue
        set related [get_full_name [lindex [$source sources] 0]]
        set edge [expr {$mark eq "^" ? "rising" : "falling"}]
        set arrival [expr {([$path arrival] - [$source time [expr {$mark eq "^" ? "rise" : "fall"}]]) * 1e9}]
        if {$side eq "max"} {
          keep_worst [list output $name $related $edge $transition] $arrival
        } else {
          keep_least [list output_early $name $related $edge $transition] $arrival
        }
      }
      $paths finish
    }
  }
}
set load [expr {[sta::port_ext_pin_cap [lindex [all_outputs] 0] max] * 1e12}]

# CLOCK INSERTION
foreach clock [all_clocks] {
  set related [get_full_name [lindex [$clock sources] 0]]
  sta::redirect_string_begin
  report_clock_latency -clocks $clock -digits 5
  set report [sta::redirect_string_end]
  set transition ""
  foreach line [split $report \n] {
    regexp {^(rise|fall) -> } $line -> transition
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} $line -> earliest latest]} {
      dict set measured [list insertion_min $related $related rising $transition] $earliest
      dict set measured [list insertion_max $related $related rising $transition] $latest
    }
  }
}

# COMPARISON
proc interpolate {index values load} {
  for {set i 1} {$i < [llength $index] - 1 && $load > [lindex $index $i]} {incr i} {}
  set low [lindex $index $i-1]
  set share [expr {($load - $low) / ([lindex $index $i] - $low)}]
  return [expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]
}
set pairs {}
dict for {key figure} $view {
  lappend pairs $key $key
  if {[lindex $key 0] eq "output"} { lappend pairs [lreplace $key 0 0 output_early] $key }
}
dict for {key figure} $measured {
  if {[lindex $key 0] ni {output output_early} && ![dict exists $view $key]} { lappend pairs $key $key }
  if {[lindex $key 0] in {output output_early} && ![dict exists $view [lreplace $key 0 0 output]]} { lappend pairs $key $key }
}
set rows {}
set misses 0
set unmatched 0
foreach {key arc} $pairs {
  set kind [lindex $key 0]
  if {![dict exists $view $arc]} {
    lappend rows [list $key - [format %.4f [dict get $measured $key]] - - "no arc in the view"]
    incr unmatched
    continue
  }
  if {![dict exists $measured $key]} {
    lappend rows [list $key [dict get $view $arc] - - - "not found in the macro"]
    incr unmatched
    continue
  }
  set figure [dict get $view $arc]
  if {$kind in {output output_early}} {
    set figure [interpolate {*}$figure $load]
  } elseif {$kind ni {setup hold insertion_min insertion_max}} {
    lappend rows [list $key $figure - - - "arc kind not compared"]
    incr unmatched
    continue
  }
  set macro [dict get $measured $key]
  set difference [expr {$figure - $macro}]
  set limit [expr {max($floor, $relative * abs($macro))}]
  set status [expr {abs($difference) > $limit ? "MISS" : "ok"}]
  if {$status eq "MISS"} { incr misses }
  lappend rows [list $key [format %.4f $figure] [format %.4f $macro] [format %+.4f $difference] [format %.4f $limit] $status]
}

# REPORT
set table [open $::env(VIEWS_TABLE) w]
puts $table [join {kind pin clock edge transition view_ns macro_ns difference_ns limit_ns status} \t]
foreach row $rows { puts $table [join [concat [lindex $row 0] [lrange $row 1 end]] \t] }
close $table

set ranked {}
foreach row $rows {
  lassign $row key figure macro difference limit
  lappend ranked [list [expr {$limit eq "-" ? 1e9 : abs($difference) / $limit}] $row]
}
puts [format "%-13s %-14s %-8s %-7s %-4s %9s %9s %9s %8s  %s" kind pin clock edge tr view macro diff limit status]
foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 11] {
  lassign [lindex $entry 1] key figure macro difference limit status
  lassign $key kind pin related edge transition
  puts [format "%-13s %-14s %-8s %-7s %-4s %9s %9s %9s %8s  %s" $kind $pin $related $edge $transition $figure $macro $difference $limit $status]
}
set counts [dict create]
foreach key [dict keys $view] { dict incr counts [lindex $key 0] }
puts "arcs by kind: $counts, output load [format %.4f $load] pF, full table in $::env(VIEWS_TABLE)"

if {$misses || $unmatched} {
  puts "VIEWS CHECK FAILED: $misses arcs beyond tolerance and $unmatched arcs without a counterpart, [llength $rows] compared"
  exit 1
}
puts "VIEWS CHECK PASSED: [llength $rows] arcs within 3% or 5 ps"
