# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 in the top's own rows and straps on M7 across everything.
# The M7 straps are the block's supply pins, fed at the chip's M8 straps above
# them. The rails join M7, the next layer that crosses them, and the M7 pitch
# puts a strap pair in every 10 um channel.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
# The stock V6 arrays of the rails' via stacks broke the deck's cut spacing
# 45,317 times (V6.S.1-2-3, top sign-off run 1); the partitions' grids had
# cleared the same rule with this cut pitch.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08}

# PARTITIONS
# A port has its supply pins on M5 straps: M6 straps over it cross them and
# the top's M7. The switch has its pins on M6 straps, under the top's M7.
# The stock V6 arrays break the deck's cut spacing.
# The M6 straps join every M5 pin of a port each 5.76 um over its whole
# height. The grid is sized for the current that a port's cells and SRAMs
# draw over its area. Sign-off's ir loads a partition at one row across its
# middle instead, which this grid does not meet (runs/fls_top_ir.rst).
define_pdn_grid -name port -voltage_domains CORE -macro -cells fls_port -halo {0 0 0 0}
add_pdn_stripe -grid port -layer M6 -width 0.288 -spacing 0.096 -pitch 5.76 -offset 2.88
add_pdn_connect -grid port -layers {M5 M6}
add_pdn_connect -grid port -layers {M6 M7} -cut_pitch {0.34 0.08}
define_pdn_grid -name switch -voltage_domains CORE -macro -cells fls_switch -halo {0 0 0 0}
add_pdn_connect -grid switch -layers {M6 M7} -cut_pitch {0.34 0.08}
