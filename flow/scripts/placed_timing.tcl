# placed timing by corner, and each clock's worst paths at the slow corner
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/[expr { [info exists ::env(VFB_STAGE)] ? $::env(VFB_STAGE) : "3_place" }]_timing.txt
set channel [open $report w]
foreach corner $::env(CORNERS) {
  puts $channel [format "%-5s setup wns %8.3f ns  tns %9.3f ns  hold wns %8.3f ns" $corner \
    [expr { 1e9 * [sta::worst_slack_scene $corner max] }] \
    [expr { 1e9 * [sta::total_negative_slack_scene_cmd $corner max] }] \
    [expr { 1e9 * [sta::worst_slack_scene $corner min] }]]
}
close $channel
report_checks -scenes slow -path_delay max -group_path_count 3 -format end >> $report
report_checks -scenes slow -path_delay max -group_path_count 1 -fields {fanout cap slew} \
  -format full_clock_expanded >> $report
utl::info FLW 980 "placed timing in [file tail $report]"
