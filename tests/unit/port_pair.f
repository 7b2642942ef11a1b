rtl/pkg/fls_pkg.sv
rtl/models/fakeram7_128x64.sv
rtl/models/fakeregfile_64x64.sv
rtl/port/fls_crc32.sv
rtl/port/fls_sram_64x64.sv
rtl/port/fls_sram_128x64.sv
rtl/port/fls_rx_check.sv
rtl/port/fls_rx_buf.sv
rtl/port/fls_tx_framer.sv
rtl/port/fls_replay_buf.sv
rtl/port/fls_link_ctrl.sv
rtl/port/fls_port.sv
tests/unit/port_pair_tb.sv
