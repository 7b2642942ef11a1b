rtl/pkg/fls_pkg.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
rtl/top/fls_clkgate.sv
rtl/switch/fls_rr_arbiter.sv
rtl/switch/fls_sw_mirror.sv
rtl/switch/fls_sw_alloc.sv
rtl/switch/fls_sw_crossbar.sv
rtl/switch/fls_sw_output.sv
rtl/switch/fls_switch.sv
tests/unit/switch_tb.sv
