source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_closure_in.odb 5_closure_in.sdc
source $::env(AFU_SCRIPTS)/eco_common.tcl
set report $::env(REPORTS_DIR)/6_closure_timing.rpt

# SIGN-OFF PARASITICS
# The routed block is repaired on the parasitics that sign-off extracted from it, read for each
# corner. The timer has no wiring for the nets that the repair adds or changes (it falls back to the
# wire-load model, EST-0027), which the setup margin and the second round cover.
foreach {corner file} [list slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef] {
  read_spef -corner $corner $::env(AFU_CLOSURE_PARASITICS)/$file
}
eco_report "sign-off parasitics"
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $report

remove_fillers
set places [eco_snapshot]
global_route -start_incremental

# FLOPS ON INNER TREE NETS
# The tree builder can hang a flop on an inner net, one that also drives two or more buffers of the
# next level. Its clock pin then sees that net's slow edge (163.6 ps at the typical corner against
# 150, run r04) one level early. Such a flop gets a buffer of its own beside it.
set hung 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set buffers 0
  set flops {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set master [[$pin getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} { incr buffers } elseif {[[$pin getMTerm] getName] eq "CLK"} { lappend flops $pin }
  }
  if {$buffers < 2} continue
  foreach pin $flops {
    set inst [$pin getInst]
    set box [$inst getBBox]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [$inst getName]/[[$pin getMTerm] getName]] \
      -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
      -buffer_name clkbuf_own_$hung -net_name clknet_own_$hung
    incr hung
  }
}
utl::info FLW 931 "$hung flops on inner clock tree nets got a buffer of their own."

# SRAM READ DATA
# A read-data pin that drives its load over a long wire along the pin row breaks the SRAM's
# 64 fF limit on coupling that the global routes do not show (up to 82 fF after the closure's
# routing, run r05). Each read-data pin gets a buffer at its foot, just outside the halo, that
# takes all of its loads.
set dbu [$block getDbUnitsPerMicron]
set footed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    set loads {}
    foreach load [[$pin getNet] getITerms] {
      if {$load ne $pin} { lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] }
    }
    if {![llength $loads]} continue
    # A pin that an earlier round gave its buffer keeps it.
    set first [[lindex [lsearch -all -inline -not -exact [[$pin getNet] getITerms] $pin] 0] getInst]
    if {[llength $loads] == 1 && [string match *sram_dout_buffer_* [$first getName]]} continue
    set pin_box [$pin getBBox]
    set x [expr {[$pin_box xCenter] / double($dbu)}]
    set y [expr {[$pin_box yCenter] / double($dbu)}]
    set out [expr {$::env(AFU_SRAM_HALO) + 2.0}]
    set edges [list [expr {[$pin_box yCenter] - [$box yMin]}] bottom [expr {[$box yMax] - [$pin_box yCenter]}] top \
                    [expr {[$pin_box xCenter] - [$box xMin]}] left [expr {[$box xMax] - [$pin_box xCenter]}] right]
    set edge [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
    switch $edge {
      bottom { set y [expr {[$box yMin] / double($dbu) - $out}] }
      top { set y [expr {[$box yMax] / double($dbu) + $out}] }
      left { set x [expr {[$box xMin] / double($dbu) - $out}] }
      right { set x [expr {[$box xMax] / double($dbu) + $out}] }
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [list $x $y] \
      -buffer_name sram_dout_buffer_$footed -net_name sram_dout_net_$footed
    incr footed
  }
}
utl::info FLW 934 "$footed SRAM read-data pins got a buffer at their foot."

# PORT BUFFERS
# The flow's buffer_ports leaves ports under case analysis alone: the scan ports get a buffer at
# the port that drives only it (outputs) or takes only it (inputs). scan_in[3] reaches a flop of
# the register-port front end, whose clock in test mode runs late, and misses hold in shift mode
# (-0.273 ns, run r04): its buffer is a delay cell.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
  set net [$bterm getNet]
  set pins [$net getITerms]
  set single [expr {[llength $pins] == 1 && [string match sg13g2_buf_* [[[[lindex $pins 0] getInst] getMaster] getName]]}]
  if {[$bterm getIoType] eq "INPUT"} {
    set loads {}
    foreach pin $pins {
      if {![string match sg13g2_antenna* [[[$pin getInst] getMaster] getName]]} { lappend loads $pin }
    }
    if {[llength $loads] == 1 && [string match sg13g2_dlygate* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    if {$single} continue
    set cell [expr {[string match {scan_in?3?} $name] ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_4"}]
    set load_pins {}
    foreach pin $loads { lappend load_pins [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] }
  } else {
    if {[llength $pins] == 1 && [[lindex $pins 0] isOutputSignal] && [string match sg13g2_buf_* [[[[lindex $pins 0] getInst] getMaster] getName]]} continue
    set cell sg13g2_buf_4
    set load_pins [list [sta::get_port_pin [get_ports $name]]]
  }
  set box [$bterm getBBox]
  set location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yMin] / 1000.0 + 2.0}]]
  set stem [string map {[ _ ] {}} $name]
  insert_buffer -buffer_cell $cell -load_pins $load_pins \
    -location $location -buffer_name ${stem}_port_buffer -net_name ${stem}_port_net
  utl::info FLW 932 "Port buffer $cell at $name."
}

# REPAIR
# The typical corner is not loaded here. Its SRAM input limit (0.476 ns) is 80% of the slow
# corner's (0.595 ns), and a slew at the slow corner is no less than at the typical one, so slew is
# repaired to 80% of each limit (AFU_CLOSURE_SLEW_MARGIN).
repair_design -slew_margin $::env(AFU_CLOSURE_SLEW_MARGIN) -cap_margin $::env(AFU_CLOSURE_CAP_MARGIN)
eco_report "slew and capacitance repaired"
repair_timing -setup -hold -setup_margin $::env(AFU_CLOSURE_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
eco_report "timing repaired"
detailed_placement
global_route -end_incremental

# ROUTING AGAIN
# Only the nets that the repair touched are routed again, along their new guides, so that the
# parasitics that the repair read stay those of every other net.
eco_remove_touched_wires $places
if {[catch {eco_detailed_route 6_closure} message]} {
  utl::warn FLW 936 "Routing of the touched nets stopped ($message): every signal wire is removed and the block is routed again."
  eco_remove_wires
  eco_detailed_route 6_closure
}
eco_report "routed again, flow extraction"
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $report
