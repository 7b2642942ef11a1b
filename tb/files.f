tb/fls_tb_pkg.sv
tb/fls_tb_partner.sv
tb/fls_tb_engine.sv
tb/fls_tb.sv
