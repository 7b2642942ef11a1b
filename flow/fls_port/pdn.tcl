source $::env(LEVEL_DIR)/geometry.tcl
source $::env(FLOW_COMMON)/straps.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5, which are the block's supply pins; the top
# joins them from M6.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::strap_m5_width \
  -spacing $::strap_m5_spacing -pitch $::strap_m5_pitch -offset $::strap_m5_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM GRID
# The macros' M4 rails are strapped by the M5 straps that cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells [list $::port_outer_master $::port_inner_master] -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}
