include = "signoff/fls_port.limits.toml"
design = "designs/fls_port.json"
name = "fls_port"

[files]
synth = "build/flow/fls_port/results/asap7/fls_port/base/1_2_yosys.v"
odb = "build/flow/fls_port/results/asap7/fls_port/base/6_final.odb"
gds = "build/flow/fls_port/results/asap7/fls_port/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fls_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fls_port.sdc"]

# SRAM macros: the kit's LEF, its Liberty without power groups (make sram-views),
# the project's simulation models
[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "build/sram/fakeram7_128x64.lib" }
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/sram/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.sv"]

# Port budgets at the partition pins, split from the top's paths (specification,
# port budgets). The switch and the top's registers are the same neighbours in
# both modes; the PHY and scan pins meet the top's pins, which the tester times
# in shift.
[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["sw_grant_*", "sw_in_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = ["sw_out_flit", "sw_out_valid"]
modes = ["func", "shift"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["sw_out_req_*", "sw_hold", "sw_up", "sw_crd_inc"]
modes = ["func", "shift"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["cfg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["ev_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
against = "mean"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan chains are stitched after placement; in func mode scan_en is held at 0.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains stitched after global placement"

# The overlay (bits 287:263) of a fabric flit is zero everywhere but on a link
# (specification, Flit formats): the port sends the switch flits with it zero
# and does not read it in the flits that the switch sends.
[[allow]]
what = "constant_output"
names = ["sw_out_flit[263]", "sw_out_flit[264]", "sw_out_flit[265]", "sw_out_flit[266]", "sw_out_flit[267]", "sw_out_flit[268]", "sw_out_flit[269]", "sw_out_flit[270]", "sw_out_flit[271]", "sw_out_flit[272]", "sw_out_flit[273]", "sw_out_flit[274]", "sw_out_flit[275]", "sw_out_flit[276]", "sw_out_flit[277]", "sw_out_flit[278]", "sw_out_flit[279]", "sw_out_flit[280]", "sw_out_flit[281]", "sw_out_flit[282]", "sw_out_flit[283]", "sw_out_flit[284]", "sw_out_flit[285]", "sw_out_flit[286]", "sw_out_flit[287]"]
reason = "the overlay of a fabric flit, zero inside the block (specification, Flit formats)"

[[allow]]
what = "unread_input"
names = ["sw_in_flit[263]", "sw_in_flit[264]", "sw_in_flit[265]", "sw_in_flit[266]", "sw_in_flit[267]", "sw_in_flit[268]", "sw_in_flit[269]", "sw_in_flit[270]", "sw_in_flit[271]", "sw_in_flit[272]", "sw_in_flit[273]", "sw_in_flit[274]", "sw_in_flit[275]", "sw_in_flit[276]", "sw_in_flit[277]", "sw_in_flit[278]", "sw_in_flit[279]", "sw_in_flit[280]", "sw_in_flit[281]", "sw_in_flit[282]", "sw_in_flit[283]", "sw_in_flit[284]", "sw_in_flit[285]", "sw_in_flit[286]", "sw_in_flit[287]"]
reason = "the overlay of a fabric flit, zero inside the block; the transmitter fills it from its own state"
