source $::env(VFB_SCRIPTS)/checks.tcl

check_macros $::env(VFB_MACRO_ORIENTATIONS) $::env(VFB_HALO)
