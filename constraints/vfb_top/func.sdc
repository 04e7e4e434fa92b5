# functional mode
# scan and test controls are held inactive outside the test modes
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/vfb_top/flow.sdc
