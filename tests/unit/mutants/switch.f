build/mutant_check/rtl/pkg/fls_pkg.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
build/mutant_check/rtl/top/fls_clkgate.sv
build/mutant_check/rtl/switch/fls_rr_arbiter.sv
build/mutant_check/rtl/switch/fls_sw_mirror.sv
build/mutant_check/rtl/switch/fls_sw_alloc.sv
build/mutant_check/rtl/switch/fls_sw_crossbar.sv
build/mutant_check/rtl/switch/fls_sw_output.sv
build/mutant_check/rtl/switch/fls_switch.sv
tests/unit/switch_tb.sv
