# TARGETS
set floor 2.1
set ceiling 2.7
set skew_limit 0.6
set lead_range {0.6 1.0}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} { puts "ok   $message" }

if {[catch {
  source $::env(AFU_SCRIPTS)/arrangement.tcl
  source $::env(AFU_SCRIPTS)/clock_latency.tcl

  # SESSION OF ONE CORNER
  # The window and the SRAM lead are targets at the slow corner; at the fast corner the figures are
  # printed and only the skew is judged.
  set corner [expr {[info exists ::env(AFU_CORNER)] ? $::env(AFU_CORNER) : "slow"}]
  set judged [expr {$corner eq "slow"}]
  puts "corner $corner[expr {[info exists ::env(AFU_SPEF)] ? ", parasitics $::env(AFU_SPEF)" : ", estimated wiring"}]"
  define_corners $corner
  foreach liberty $::env(AFU_LIBERTY) { read_liberty -corner $corner $liberty }
  read_db $::env(AFU_CLOCK_DB)
  set ::clock_tree_built 1
  read_sdc $::env(AFU_SDC)
  source $::env(AFU_RC)
  set_propagated_clock [all_clocks]
  if {[info exists ::env(AFU_SPEF)]} {
    read_spef $::env(AFU_SPEF)
  } else {
    estimate_parasitics -placement
  }

  # INSERTION DELAY AND SKEW
  foreach clock {clk reg_clk} {
    set latencies [afu_flop_latencies $clock $corner]
    lassign [afu_latency_range $latencies] earliest latest mean
    set ranked [lsort -real -stride 2 -index 1 $latencies]
    set early_names [lmap {pin time} [lrange $ranked 0 5] { format "%s %.3f" $pin $time }]
    set late_names [lmap {pin time} [lrange $ranked end-5 end] { format "%s %.3f" $pin $time }]
    set outside 0
    dict for {pin time} $latencies {
      if {$time < $floor || $time > $ceiling} { incr outside }
    }
    set skew [expr {$latest - $earliest}]
    set message [format "%s: %d flops at %.3f to %.3f ns, mean %.3f, skew %.3f ns" $clock [dict size $latencies] $earliest $latest $mean $skew]
    if {!$judged} {
      puts "info $message"
    } elseif {$outside} {
      fail "$message, $outside outside $floor to $ceiling ns"
    } else {
      pass "$message, within $floor to $ceiling ns"
    }
    if {$skew > $skew_limit} { fail "$clock skew [format %.3f $skew] ns over $skew_limit ns" } else { pass "$clock skew within $skew_limit ns" }
    puts "     earliest: [join $early_names {; }]"
    puts "     latest: [join $late_names {; }]"
  }

  # SRAM CLOCK LEAD
  dict for {role sram} [afu_srams] {
    lassign [afu_sram_lead $sram clk $corner] registers arrival flops
    set lead [expr {$registers - $arrival}]
    set message [format "%s clock pin at %.3f ns, %.3f ns ahead of its %d interface flops" $role $arrival $lead $flops]
    if {!$judged} {
      puts "info $message"
    } elseif {$lead < [lindex $lead_range 0] || $lead > [lindex $lead_range 1]} {
      fail "$message, outside [join $lead_range { to }] ns"
    } else {
      pass $message
    }
  }
} message]} {
  puts "FAIL the check could not run: $message"
  incr failures
}

if {$failures} {
  puts "CLOCK TREE CHECK FAILED: $failures"
  exit 1
}
puts "CLOCK TREE CHECK PASSED"
