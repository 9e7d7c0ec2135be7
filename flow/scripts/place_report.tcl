# PLACED TIMING
# Setup binds at the slow corner and hold at the fast one. Scan flops, clock gates, derates and
# uncertainty are all in.
set report $::env(REPORTS_DIR)/3_afu_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 >> $report
puts "PLACED setup WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, TNS [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns; hold WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
puts "PLACED timing report in $report"
