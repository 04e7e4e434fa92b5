# memory bist mode
# the TAP runs the engines while scan and test controls stay inactive
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/vfb_top/flow.sdc
