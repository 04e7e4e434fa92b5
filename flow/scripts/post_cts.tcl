# Port budgets count from the mean clock arrival at the registers, so the
# constraints are read again now that the tree exists, and timing is repaired after.
set ::clock_tree_built 1
read_sdc $::env(VFB_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
