source $::env(AFU_SCRIPTS)/clock_latency.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(AFU_SDC)
set_propagated_clock [all_clocks]

proc eco_report {stage} {
  foreach clock {clk reg_clk} {
    lassign [afu_latency_range [afu_flop_latencies $clock slow]] earliest latest mean
    puts "ECO $stage: $clock flops at [format %.3f $earliest] to [format %.3f $latest] ns, mean [format %.3f $mean] ns at the slow corner"
  }
  puts "ECO $stage: setup WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
    TNS [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns;\
    hold WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns,\
    TNS [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ns"
}

# Extraction with the flow's rules, read for each corner: read once, the fast corner is left with
# the slow one's wiring.
proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} { read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef }
}

