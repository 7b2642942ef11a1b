# Units: ps and fF (ASAP7 Liberty). SIGNOFF_MODE selects func or shift; func by default.
# Budgets at this partition's pins are the top's paths split at the pin (see the specification, port budgets).
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set views_only [expr {[info exists ::env(FLS_VIEWS)] && $::env(FLS_VIEWS)}]

# CLOCK
if {$mode eq "func"} {
  create_clock -name fab_clk -period 909 [get_ports clk]
  # Scan shift is off in the functional mode.
  set_case_analysis 0 [get_ports scan_en]
  set clock_name fab_clk
} else {
  create_clock -name scan_clk -period 10000 [get_ports clk]
  # Every scan flop takes its scan input while shifting.
  set_case_analysis 1 [get_ports scan_en]
  set clock_name scan_clk
}
set_clock_uncertainty -setup 27 [get_clocks $clock_name]
set_clock_uncertainty -hold 8 [get_clocks $clock_name]

# DRIVERS, LOADS, DERATES
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
if {!$views_only} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 5 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM Liberty views are typical only, so their cells carry a 10% derate.
foreach macro {fakeram7_128x64 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]

# In shift, the switch and the top's registers are this partition's neighbours
# on the same trees as in func, so the budgets of their pins are the same. The
# PHY and scan pins meet the top's pins, which the tester drives and strobes
# against the scan clock (2.5 ns budgets at the pin, see the specification's
# interface budgets). Counted from the ideal edge at the partition pin, the
# inputs missed hold by the partition's whole insertion delay (sign-off runs 4
# of fls_port and 3 of fls_switch: 818 and 5,421 endpoints).

# PHY PCS
if {$mode eq "func"} {
  # The top's 320 ps plus the top's wire to the pins above it
  set_input_delay {*}$outside -max 500 [get_ports {phy_rx_flit* phy_rx_valid}]
  set_output_delay {*}$outside -max 500 [get_ports {phy_tx_flit* phy_tx_valid}]
} else {
  set_input_delay {*}$outside -max 2500 [get_ports {phy_rx_flit* phy_rx_valid}]
  set_output_delay {*}$outside -max 2500 [get_ports {phy_tx_flit* phy_tx_valid}]
}
set_input_delay {*}$outside -min 0 [get_ports {phy_rx_flit* phy_rx_valid}]
set_output_delay {*}$outside -min 0 [get_ports {phy_tx_flit* phy_tx_valid}]

# SWITCH
# Grants drive the receive buffer's read address directly
set_input_delay {*}$outside -max 250 [get_ports {sw_grant_valid sw_grant_vn*}]
set_input_delay {*}$outside -min 0 [get_ports {sw_grant_valid sw_grant_vn*}]

# Flits to transmit, from the switch's output stage or the top's repeater
set_input_delay {*}$outside -max 250 [get_ports {sw_in_flit* sw_in_valid}]
set_input_delay {*}$outside -min 0 [get_ports {sw_in_flit* sw_in_valid}]

# Received flits into the crossbar or the top's repeater
set_output_delay {*}$outside -max 500 [get_ports {sw_out_flit* sw_out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {sw_out_flit* sw_out_valid}]

# Requests, hold, up and credits, registered at the switch's pins
set_output_delay {*}$outside -max 450 [get_ports {sw_out_req_* sw_hold sw_up sw_crd_inc*}]
set_output_delay {*}$outside -min 0 [get_ports {sw_out_req_* sw_hold sw_up sw_crd_inc*}]

# REGISTERS
# Configuration and events travel to the east reserve
set_input_delay {*}$outside -max 450 [get_ports {cfg_*}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_*}]
set_output_delay {*}$outside -max 500 [get_ports {ev_*}]
set_output_delay {*}$outside -min 0 [get_ports {ev_*}]

# RESET AND SCAN
# The reset pipeline register stands in the north strip
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
if {$mode eq "func"} {
  set_input_delay {*}$outside -max 300 [get_ports scan_in*]
  set_output_delay {*}$outside -max 300 [get_ports scan_out*]
} else {
  set_input_delay {*}$outside -max 2500 [get_ports scan_in*]
  set_output_delay {*}$outside -max 2500 [get_ports scan_out*]
}
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
