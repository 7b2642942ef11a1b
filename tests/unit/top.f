rtl/pkg/fls_pkg.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
rtl/top/fls_clkgate.sv
rtl/top/fls_sync.sv
rtl/top/fls_clkmux.sv
rtl/top/fls_clkrst.sv
rtl/top/fls_local.sv
rtl/top/fls_regs.sv
tests/unit/top_tb.sv
