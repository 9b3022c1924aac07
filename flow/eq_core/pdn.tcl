# ==========================================================================
# pdn.tcl : eq_core power grid, pins on TopMetal1
# ==========================================================================

source flow/common/load.tcl
source flow/common/checks.tcl

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on Metal1, straps on TopMetal1; the top joins the straps from
# TopMetal2, so they are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2  -pitch 37.8 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
pdngen

check_supplies unplaced
write_db $::env(STAGE_OUT)
