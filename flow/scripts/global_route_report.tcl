source $::env(AFU_SCRIPTS)/clock_latency.tcl

# ROUTED ESTIMATE
# Parasitics are those of the global routes, so the clock figures here already see the real wiring.
set report $::env(REPORTS_DIR)/5_afu_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $report
foreach clock {clk reg_clk} {
  lassign [afu_latency_range [afu_flop_latencies $clock slow]] earliest latest mean
  puts "ROUTED $clock flops at [format %.3f $earliest] to [format %.3f $latest] ns, mean [format %.3f $mean] ns at the slow corner"
}
puts "ROUTED setup WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, TNS [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns; hold WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns, TNS [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ns"
puts "ROUTED timing report in $report"
