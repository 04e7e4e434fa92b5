# One timing path of a variant's final database, with every stage's load, slew and delay:
# the database, the extraction of the variant at the one corner loaded, and the mode's
# sign-off constraints. VFB_FROM and VFB_TO name the start pin (a register's clock pin or
# an input) and the end pin. Written to trace a slack that moved between two rounds.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set path_corner $::env(CORNERS)
if { [llength $path_corner] != 1 } {
  utl::error FLW 1120 "one corner at a time, not '$path_corner'"
}
set spef $::env(RESULTS_DIR)/6_final_$path_corner.spef
if { ![file exists $spef] } {
  utl::error FLW 1121 "no extraction $spef: run make parasitics-top VARIANT=... first"
}

read_db $::env(RESULTS_DIR)/6_final.odb
set ::env(SIGNOFF_MODE) $::env(VFB_MODE)
cd $::env(VFB_ROOT)
read_sdc constraints/$::env(DESIGN_NAME)/$::env(VFB_MODE).sdc
set_propagated_clock [all_clocks]
read_spef $spef

set from [get_pins -quiet $::env(VFB_FROM)]
if { [llength $from] == 0 } { set from [get_ports -quiet $::env(VFB_FROM)] }
set to [get_pins -quiet $::env(VFB_TO)]
if { [llength $to] == 0 } { set to [get_ports -quiet $::env(VFB_TO)] }
if { [llength $from] != 1 || [llength $to] != 1 } {
  utl::error FLW 1122 "VFB_FROM and VFB_TO must each name one pin or port"
}
report_checks -path_delay $::env(VFB_DELAY) -from $from -to $to \
  -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 4
