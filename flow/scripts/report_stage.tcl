source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VFB_STAGE).odb $::env(VFB_STAGE).sdc
if { [file exists $::env(RESULTS_DIR)/$::env(VFB_STAGE).spef] } {
  read_spef $::env(RESULTS_DIR)/$::env(VFB_STAGE).spef
}
source $::env(VFB_SCRIPTS)/placed_timing.tcl
