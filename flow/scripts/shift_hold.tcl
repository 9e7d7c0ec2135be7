# SHIFT MODE
# The flow times functional mode with scan_en free. In scan shift the register-port front end runs
# on clk through its clock mux, later than the flops that feed its chain, and its hold is repaired
# here, on the parasitics that sign-off extracted from the closure's layout. Slew at the SRAM pins
# and the SRAM clock lead are mended here too, on the same parasitics.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_shift_hold_in.odb 5_shift_hold_in.sdc
source $::env(AFU_SCRIPTS)/eco_common.tcl
source $::env(AFU_SCRIPTS)/arrangement.tcl
foreach {corner file} [list slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef] {
  read_spef -corner $corner $::env(AFU_SHIFT_HOLD_PARASITICS)/$file
}
proc shift_report {stage} {
  puts "SHIFT $stage: hold WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns,\
    TNS [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ns;\
    setup WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
}
shift_report "sign-off parasitics"
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/6_shift_hold.rpt

# PIN SLEW ON THE PARASITICS
# repair_design judges each net by its own wire estimate, not by the parasitics read (EST-0027):
# in run r08 it left u_env's A_DIN[30] at 0.5967 ns against its 0.5952 ns limit at the slow corner,
# over a 63 fF wire from a flop of the smallest drive. Pins are found here by OpenSTA's slew check
# on the parasitics read. At the slow corner a pin over its limit less the margin gets its driver
# one drive strength up (the SRAM inputs' limit at the typical corner, which is not loaded, is 80%
# of the slow corner's); at the fast corner a pin over its limit does.

# Pins of one corner over their limit less a margin in percent: a list of {pin slew limit over}.
# The report gives slew and limit to 10 ps and whether the pin is over; a line not read fails.
proc shift_slew_pins {corner margin} {
  sta::redirect_string_begin
  sta::report_slew_checks "NULL" 1000000 0 0 [sta::find_scenes $corner] max
  set text [sta::redirect_string_end]
  set pins {}
  set read 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} continue
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit slew slack status]} {
      error "slew check line not read: $line"
    }
    incr read
    if {$status eq "VIOLATED" || $slew > $limit * (1.0 - $margin / 100.0)} {
      lappend pins [list $pin $slew $limit [expr {$status eq "VIOLATED"}]]
    }
  }
  if {$read == 0} { error "the slew check reported no pin at the $corner corner" }
  return $pins
}

# The next drive strength of a cell's family (NAME_N), or "" if it has none.
proc shift_next_size {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} { return "" }
  set next ""
  foreach cell [get_lib_cells -quiet "*/${family}_*"] {
    if {[regexp {_([0-9]+)$} [get_name $cell] -> other] && [get_name $cell] eq "${family}_$other" && $other > $size
        && ($next eq "" || $other < $next)} { set next $other }
  }
  return [expr {$next eq "" ? "" : "${family}_$next"}]
}

proc shift_repair_pin_slew {} {
  set margins [dict create slow $::env(AFU_SHIFT_HOLD_SLEW_MARGIN) fast 0]
  set tried [dict create]
  set resized 0
  for {set round 0} {$round < 3} {incr round} {
    set changed 0
    dict for {corner margin} $margins {
      foreach item [shift_slew_pins $corner $margin] {
        lassign $item pin slew limit over
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"] {
          set cell [get_cells -of_objects $driver]
          set name [get_full_name $cell]
          if {[dict exists $tried $name]} continue
          dict set tried $name 1
          set master [get_property $cell ref_name]
          set next [shift_next_size $master]
          if {$next eq ""} {
            puts "SHIFT slew: $pin $slew ns (limit $limit ns, $corner), driver $name $master has no larger size"
            continue
          }
          replace_cell $cell $next
          puts "SHIFT slew: $pin $slew ns (limit $limit ns, $corner), driver $name $master -> $next"
          incr resized
          incr changed
        }
      }
    }
    if {!$changed} break
  }
  set over 0
  foreach corner {slow fast} {
    foreach item [shift_slew_pins $corner 0] {
      puts "SHIFT slew: [lindex $item 0] still over its limit at the $corner corner"
      incr over
    }
  }
  puts "SHIFT slew: $resized drivers resized, $over pins over their limit"
}

# SRAM CLOCK LEAD
# The closure rounds move the flops' clock and not the SRAM branches, so an SRAM's lead can end
# under the planned window: u_hist1 led its flops by 0.596 ns against 0.6 ns in run r08. Each step
# gives the cell of the SRAM's branch whose next drive strength lengthens the lead most that
# strength, until the lead clears the floor by the margin.
proc shift_lead {sram} {
  lassign [afu_sram_lead $sram clk slow] registers arrival flops
  return [expr {$registers - $arrival}]
}

proc shift_repair_sram_lead {} {
  set target [expr {$::env(AFU_SRAM_LEAD_FLOOR) + $::env(AFU_SHIFT_HOLD_LEAD_MARGIN)}]
  dict for {role sram} [afu_srams] {
    set lead [shift_lead $sram]
    puts "SHIFT lead: $role [format %.3f $lead] ns at the slow corner"
    while {$lead < $target} {
      set best ""
      foreach cell [get_cells -quiet "sram_clock_${role}_*"] {
        set master [get_property $cell ref_name]
        set next [shift_next_size $master]
        if {$next eq ""} continue
        replace_cell $cell $next
        set tried [shift_lead $sram]
        replace_cell $cell $master
        if {$tried > $lead + 0.001 && ($best eq "" || $tried > [lindex $best 2])} {
          set best [list $cell $next $tried $master]
        }
      }
      if {$best eq ""} { error "the clock branch of $role cannot lengthen its lead of [format %.3f $lead] ns" }
      lassign $best cell next lead master
      replace_cell $cell $next
      set lead [shift_lead $sram]
      puts "SHIFT lead: $role [get_full_name $cell] $master -> $next, lead [format %.3f $lead] ns"
    }
  }
}

# REPAIR
remove_fillers
set places [eco_snapshot]
global_route -start_incremental
shift_repair_pin_slew
shift_repair_sram_lead
shift_report "pin slew and SRAM lead repaired"

# repair_design still serves the nets that its own estimate finds over. After the hold repair it
# stops on the hold buffers' missing global routes (RSZ-0074), so it runs first.
repair_design -slew_margin $::env(AFU_SHIFT_HOLD_SLEW_MARGIN) -cap_margin $::env(AFU_SHIFT_HOLD_CAP_MARGIN)
shift_report "slew and capacitance repaired"
repair_timing -hold -hold_margin $::env(AFU_SHIFT_HOLD_MARGIN)
shift_report "hold repaired"
detailed_placement
global_route -end_incremental

# ROUTING
# Only the touched nets are routed again. The closure's layouts read back without DRT-1010, so the
# SRAM pins' nets keep their wires.
eco_remove_touched_wires $places 0
eco_detailed_route 6_shift_hold
file copy -force $::env(RESULTS_DIR)/5_shift_hold_func.sdc $::env(RESULTS_DIR)/5_route.sdc
