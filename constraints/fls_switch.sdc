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

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]

# PORT BUDGETS
# The same in both modes. In shift the pins are driven and captured by the
# same top and port registers, on the same trees, as in the functional mode,
# only on the scan clock.

# Requests from the ports and the local adapter: the mirror's write path holds the route lookup
set_input_delay {*}$outside -max 250 [get_ports {in?_req_*}]
set_input_delay {*}$outside -min 0 [get_ports {in?_req_*}]

# Hold, up and credits: registered at the pins
set_input_delay {*}$outside -max 250 [get_ports {out?_hold out?_up out?_crd_inc*}]
set_input_delay {*}$outside -min 0 [get_ports {out?_hold out?_up out?_crd_inc*}]

# Flits for the crossbar, from a port's output register or the top's repeater
set_input_delay {*}$outside -max 300 [get_ports {in?_flit* in?_valid}]
set_input_delay {*}$outside -min 0 [get_ports {in?_flit* in?_valid}]

# Grants drive a port's receive buffer read address
set_output_delay {*}$outside -max 400 [get_ports {in?_grant_*}]
set_output_delay {*}$outside -min 0 [get_ports {in?_grant_*}]

# Output stage to a port's framer or the top's repeater
set_output_delay {*}$outside -max 300 [get_ports {out?_flit* out?_valid}]
set_output_delay {*}$outside -min 0 [get_ports {out?_flit* out?_valid}]

# Discard events to the registers in the east reserve
set_output_delay {*}$outside -max 500 [get_ports {out?_discard}]
set_output_delay {*}$outside -min 0 [get_ports {out?_discard}]

# Route table and node id come from registers in the east reserve
set_input_delay {*}$outside -max 300 [get_ports {cfg_*}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_*}]

# Reset pipeline register and scan pins, both in the north strip
set_input_delay {*}$outside -max 300 [get_ports {rst_n scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_in*}]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
