source $::env(VFB_SCRIPTS)/checks.tcl

source $::env(VFB_PINS_TCL)

check_constraints floorplan
