source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

remove_fillers

set ::all_args [list -output_drc $::env(REPORTS_DIR)/6_0_antenna_drc.rpt \
  -verbose 1]
source $::env(VFB_SCRIPTS)/antenna_margin.tcl
check_antennas -report_file $::env(REPORTS_DIR)/6_0_antenna.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
