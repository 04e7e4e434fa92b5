source $::env(VFB_SCRIPTS)/checks.tcl

check_supplies
