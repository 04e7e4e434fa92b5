add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails, TopMetal1 straps where no partition is, and TopMetal2 straps across
# the whole block that carry the supply from the edges
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 45.36 -offset 11.34
add_pdn_stripe -grid core -layer TopMetal2 -width 8.0 -pitch 60.48 -offset 15.12 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions bring their supply up on TopMetal1 straps
define_pdn_grid -name partitions -macro -cells vfb_subaperture -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# state macros: Metal5 straps across their upright Metal4 supply pins
define_pdn_grid -name state -macro -cells RM_IHPSG13_1P_1024x64_c2_bm_bist \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid state -layer Metal5 -width 3.0 -pitch 30.0 -offset 10.0
add_pdn_connect -grid state -layers {Metal4 Metal5}
add_pdn_connect -grid state -layers {Metal5 TopMetal1}
