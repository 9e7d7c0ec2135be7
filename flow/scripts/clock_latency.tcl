# Clock arrival of a rising source edge at one pin and corner, in ns: {early late}, or {} when unclocked.
proc afu_pin_latency {pin clock corner} {
  # the path search runs only on demand
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set vertex [lindex [$pin vertices] 0]
  set early {}
  set late {}
  foreach edge {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock]} continue
        if {$path_corner ne $corner || $path_clock ne $clock} continue
        set time [expr {[$path arrival] * 1e9}]
        if {$side eq "min"} { lappend early $time } else { lappend late $time }
      }
      $paths finish
    }
  }
  if {![llength $early] || ![llength $late]} { return {} }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# Latency of every flop of a clock, midway between early and late: a dict of clock pin name to ns.
# Clock gates and SRAMs are no flops of the tree.
proc afu_flop_latencies {clock corner} {
  set latencies [dict create]
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *lgcp* $cell] || [[[ord::get_db] findMaster $cell] isBlock]} continue
    set times [afu_pin_latency $pin $clock $corner]
    if {![llength $times]} continue
    dict set latencies [get_full_name $pin] [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
  }
  if {![dict size $latencies]} { error "no flop of $clock has a propagated clock at $corner" }
  return $latencies
}

# Smallest, largest and mean of a latency dict.
proc afu_latency_range {latencies} {
  set values [dict values $latencies]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# Flops on the SRAM's interface: those that drive its inputs, also through one buffer or inverter, and
# those that take its read data. Tied inputs have none.
proc afu_sram_registers {sram} {
  set flops [dict create]
  foreach pin [$sram getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [[$pin getMTerm] getSigType] ni {SIGNAL}} continue
    if {[[$pin getMTerm] getName] eq "A_CLK"} continue
    if {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[[$load getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} { dict set flops [$inst getName] $inst }
      }
      continue
    }
    set driver [$net getFirstOutput]
    for {set depth 0} {$depth < 2 && $driver ne "NULL"} {incr depth} {
      set inst [$driver getInst]
      if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
        dict set flops [$inst getName] $inst
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set driver [[$input getNet] getFirstOutput]
    }
  }
  return [dict values $flops]
}

# Mean latency of the SRAM's interface flops and the arrival at its clock pin, in ns.
proc afu_sram_lead {sram clock corner} {
  set times {}
  foreach flop [afu_sram_registers $sram] {
    set latency [afu_pin_latency [sta::find_pin "[$flop getName]/CLK"] $clock $corner]
    if {[llength $latency]} { lappend times [expr {([lindex $latency 0] + [lindex $latency 1]) / 2.0}] }
  }
  if {![llength $times]} { error "[$sram getName] has no clocked interface flop" }
  set arrival [afu_pin_latency [sta::find_pin "[$sram getName]/A_CLK"] $clock $corner]
  if {![llength $arrival]} { error "[$sram getName]/A_CLK has no propagated $clock" }
  set registers [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $registers [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}] [llength $times]]
}
