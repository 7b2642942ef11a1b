rtl/pkg/fls_pkg.sv
rtl/models/fakeregfile_64x64.sv
rtl/port/fls_sram_64x64.sv
rtl/port/fls_crc32.sv
rtl/port/fls_rx_check.sv
rtl/port/fls_rx_buf.sv
tests/unit/rx_tb.sv
