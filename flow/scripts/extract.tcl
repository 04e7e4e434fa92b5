# Parasitics of one routed database, extracted as sign-off extracts them, one SPEF a
# corner beside the database. The session never writes the database back, because the
# extraction drops the router's patches.
set database $::env(RESULTS_DIR)/$::env(VFB_EXTRACT_DB)
set stem [file rootname $database]
read_db $database

# Names are written as sign-off writes them, with the tree builder's escaped slashes
# plain and '|' as the divider. With those names plain, a '/' divider made the timer
# skip 1,651 drivers of the top, the clock tree's among them, with no warning.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  if { [regsub -all {\\/} [$object getName] / plain] } {
    $object rename $plain
  }
}

# cut resistances in ohm
# The technology LEF, which the flow's final report extracts with, gives Via1 to TopVia2
# a tenth of sign-off's values, so sign-off's are set here.
set tech [ord::get_db_tech]
foreach entry $::env(VFB_CUT_RESISTANCE) {
  lassign [split $entry =] name ohms
  set layer [$tech findLayer $name]
  if { $layer eq "NULL" } {
    utl::error FLW 960 "cut layer $name is not in the technology"
  }
  $layer setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VFB_RCX_RULES)
write_spef ${stem}_nominal.spef

# The rules are nominal only, so each corner scales the capacitance unit.
set channel [open ${stem}_nominal.spef]
set text [read $channel]
close $channel
file delete ${stem}_nominal.spef
if { ![regsub -line {^\*DIVIDER /$} $text {*DIVIDER |} text] } {
  utl::error FLW 963 "the extraction wrote no divider"
}
foreach entry $::env(VFB_EXTRACT_CORNERS) {
  lassign [split $entry =] corner scale
  if { ![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] } {
    utl::error FLW 961 "the extraction wrote no capacitance unit of 1 PF"
  }
  set channel [open ${stem}_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
}
utl::info FLW 962 "[llength $::env(VFB_EXTRACT_CORNERS)] corners written beside [file tail $database]"
