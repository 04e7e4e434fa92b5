# functional mode
# scan and test controls are held inactive outside the test modes
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# clock drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_clk capture_clk ring_clk}]

source constraints/vfb_subaperture/flow.sdc
