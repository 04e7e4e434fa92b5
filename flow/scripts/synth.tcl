source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# coarse synthesis, one netlist module per rtl module
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -run :fine
if { $::env(SYNTH_HIERARCHICAL) } {
  convert_liberty_areas
  keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
}
synth -flatten -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine:check -noabc {*}$synth_args

# Yosys's own generic script starts with SAT sweeping, which took ten minutes on
# each rotator's multipliers; this one keeps the rewriting and choice mapping.
abc -script $::env(VFB_SCRIPTS)/abc_generic.script
opt -fast

chformal -remove
delete t:\$print
renames -wire
opt -purge

techmap -map $::env(LATCH_MAP_FILE)

# load enables become clock gates
# The test enable is tied low here and joined to test_mode in the database, because
# only the top module of the netlist has that port.
clockgate -pos $::env(CLOCK_GATE_CELL) GATE:CLK:GCLK -tie_lo SCE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# flops and logic
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
set abc_script $::env(SCRIPTS_DIR)/abc_speed.script
if { $::env(ABC_AREA) } {
  set abc_script $::env(SCRIPTS_DIR)/abc_area.script
}
set period [string trim [exec cat $::env(SDC_FILE_CLOCK_PERIOD)]]
abc -script $abc_script {*}$lib_args {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $period

# Every flop becomes its scan twin here, with the scan pins tied low, so that the
# database keeps each register's name and the constraints that point at it. The
# scan enable is joined to scan_en in the database and the chains are stitched
# after global placement.
techmap -map $::env(VFB_SCRIPTS)/scan_flops.v

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v

# A hardened block is instantiated without parameters, as the timer reads them.
if { [env_var_exists_and_non_empty SYNTH_BLACKBOXES] } {
  set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
  set text [read $netlist]
  close $netlist
  foreach module $::env(SYNTH_BLACKBOXES) {
    regsub -all "(\\s$module) #\\((?:\[^()\]|\\(\[^()\]*\\))*\\)" $text {\1} text
  }
  set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v w]
  puts -nonewline $netlist $text
  close $netlist
}
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
