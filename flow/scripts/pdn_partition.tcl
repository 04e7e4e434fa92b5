add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and the TopMetal1 straps that are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 45.36 -offset 11.34 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The banks' supplies are upright Metal4 pins (VDD! and VDDARRAY! on VDD, VSS! on
# VSS). Metal5 straps cross them, at a pitch that puts a VDD strap over the 47 um
# of VDD! at the foot of each bank, and meet the TopMetal1 straps above.
define_pdn_grid -name banks -macro -cells RM_IHPSG13_2P_1024x32_c2_bm_bist \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid banks -layer Metal5 -width 3.0 -pitch 30.0 -offset 10.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
