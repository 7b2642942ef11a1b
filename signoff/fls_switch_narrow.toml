include = "signoff/fls_switch.limits.toml"
design = "designs/fls_switch.json"
name = "fls_switch-narrow"

# The narrow revision (eco/narrow/): base's netlist, placed and routed again in
# a shorter outline. Settings below the files follow signoff/fls_switch.toml.
# The stage read as the layout; an earlier one (-D stage=4_cts) serves frozen
# and placement ahead of the route.
[vars]
stage = "6_final"

[files]
synth = "build/flow/fls_switch/results/asap7/fls_switch/base/1_2_yosys.v"
odb = "build/flow/fls_switch/results/asap7/fls_switch/narrow/$stage.odb"
gds = "build/flow/fls_switch/results/asap7/fls_switch/narrow/6_final.gds"

# Base's routed netlist, scan chains included, is frozen by the late change.
[frozen]
start = "build/flow/fls_switch/results/asap7/fls_switch/base/6_final.odb"
keep = ["logic"]

# The revision's own targets: base's die-area goal scaled from 46% to 51%
# utilization (10,400 x 46 / 51), and 51% utilization within the 2 points
# that make measure-utilization allows.
[[goal]]
figure = "die_area_um2"
max = 9380.0

[[goal]]
figure = "utilisation_pct"
min = 49.0
max = 53.0

[[mode]]
name = "func"
sdc = ["constraints/fls_switch.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fls_switch.sdc"]

# SRAMs of the port partitions, which the top's bench simulates around this partition
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Port budgets at the partition pins, split from the top's paths (specification, port budgets).
# Shift takes the same budgets, since the same registers on the same trees drive and capture the pins.
[[timing.port]]
name = ["in0_req_*", "in1_req_*", "in2_req_*", "in3_req_*", "in4_req_*", "out0_hold", "out1_hold", "out2_hold", "out3_hold", "out4_hold", "out0_up", "out1_up", "out2_up", "out3_up", "out4_up", "out0_crd_inc", "out1_crd_inc", "out2_crd_inc", "out3_crd_inc", "out4_crd_inc"]
modes = ["func", "shift"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = ["in0_flit", "in1_flit", "in2_flit", "in3_flit", "in4_flit", "in0_valid", "in1_valid", "in2_valid", "in3_valid", "in4_valid", "cfg_*", "rst_n", "scan_in"]
modes = ["func", "shift"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["in0_grant_*", "in1_grant_*", "in2_grant_*", "in3_grant_*", "in4_grant_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["out0_flit", "out1_flit", "out2_flit", "out3_flit", "out4_flit", "out0_valid", "out1_valid", "out2_valid", "out3_valid", "out4_valid", "scan_out"]
modes = ["func", "shift"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["out0_discard", "out1_discard", "out2_discard", "out3_discard", "out4_discard"]
modes = ["func", "shift"]
output_ns = [0.0, 0.500]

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
# (specification, Flit formats), so the switch neither carries nor drives it.
[[allow]]
what = "constant_output"
names = ["out0_flit[263]", "out0_flit[264]", "out0_flit[265]", "out0_flit[266]", "out0_flit[267]", "out0_flit[268]", "out0_flit[269]", "out0_flit[270]", "out0_flit[271]", "out0_flit[272]", "out0_flit[273]", "out0_flit[274]", "out0_flit[275]", "out0_flit[276]", "out0_flit[277]", "out0_flit[278]", "out0_flit[279]", "out0_flit[280]", "out0_flit[281]", "out0_flit[282]", "out0_flit[283]", "out0_flit[284]", "out0_flit[285]", "out0_flit[286]", "out0_flit[287]", "out1_flit[263]", "out1_flit[264]", "out1_flit[265]", "out1_flit[266]", "out1_flit[267]", "out1_flit[268]", "out1_flit[269]", "out1_flit[270]", "out1_flit[271]", "out1_flit[272]", "out1_flit[273]", "out1_flit[274]", "out1_flit[275]", "out1_flit[276]", "out1_flit[277]", "out1_flit[278]", "out1_flit[279]", "out1_flit[280]", "out1_flit[281]", "out1_flit[282]", "out1_flit[283]", "out1_flit[284]", "out1_flit[285]", "out1_flit[286]", "out1_flit[287]", "out2_flit[263]", "out2_flit[264]", "out2_flit[265]", "out2_flit[266]", "out2_flit[267]", "out2_flit[268]", "out2_flit[269]", "out2_flit[270]", "out2_flit[271]", "out2_flit[272]", "out2_flit[273]", "out2_flit[274]", "out2_flit[275]", "out2_flit[276]", "out2_flit[277]", "out2_flit[278]", "out2_flit[279]", "out2_flit[280]", "out2_flit[281]", "out2_flit[282]", "out2_flit[283]", "out2_flit[284]", "out2_flit[285]", "out2_flit[286]", "out2_flit[287]", "out3_flit[263]", "out3_flit[264]", "out3_flit[265]", "out3_flit[266]", "out3_flit[267]", "out3_flit[268]", "out3_flit[269]", "out3_flit[270]", "out3_flit[271]", "out3_flit[272]", "out3_flit[273]", "out3_flit[274]", "out3_flit[275]", "out3_flit[276]", "out3_flit[277]", "out3_flit[278]", "out3_flit[279]", "out3_flit[280]", "out3_flit[281]", "out3_flit[282]", "out3_flit[283]", "out3_flit[284]", "out3_flit[285]", "out3_flit[286]", "out3_flit[287]", "out4_flit[263]", "out4_flit[264]", "out4_flit[265]", "out4_flit[266]", "out4_flit[267]", "out4_flit[268]", "out4_flit[269]", "out4_flit[270]", "out4_flit[271]", "out4_flit[272]", "out4_flit[273]", "out4_flit[274]", "out4_flit[275]", "out4_flit[276]", "out4_flit[277]", "out4_flit[278]", "out4_flit[279]", "out4_flit[280]", "out4_flit[281]", "out4_flit[282]", "out4_flit[283]", "out4_flit[284]", "out4_flit[285]", "out4_flit[286]", "out4_flit[287]"]
reason = "the overlay of a fabric flit, zero inside the block (specification, Flit formats)"

[[allow]]
what = "unread_input"
names = ["in0_flit[263]", "in0_flit[264]", "in0_flit[265]", "in0_flit[266]", "in0_flit[267]", "in0_flit[268]", "in0_flit[269]", "in0_flit[270]", "in0_flit[271]", "in0_flit[272]", "in0_flit[273]", "in0_flit[274]", "in0_flit[275]", "in0_flit[276]", "in0_flit[277]", "in0_flit[278]", "in0_flit[279]", "in0_flit[280]", "in0_flit[281]", "in0_flit[282]", "in0_flit[283]", "in0_flit[284]", "in0_flit[285]", "in0_flit[286]", "in0_flit[287]", "in1_flit[263]", "in1_flit[264]", "in1_flit[265]", "in1_flit[266]", "in1_flit[267]", "in1_flit[268]", "in1_flit[269]", "in1_flit[270]", "in1_flit[271]", "in1_flit[272]", "in1_flit[273]", "in1_flit[274]", "in1_flit[275]", "in1_flit[276]", "in1_flit[277]", "in1_flit[278]", "in1_flit[279]", "in1_flit[280]", "in1_flit[281]", "in1_flit[282]", "in1_flit[283]", "in1_flit[284]", "in1_flit[285]", "in1_flit[286]", "in1_flit[287]", "in2_flit[263]", "in2_flit[264]", "in2_flit[265]", "in2_flit[266]", "in2_flit[267]", "in2_flit[268]", "in2_flit[269]", "in2_flit[270]", "in2_flit[271]", "in2_flit[272]", "in2_flit[273]", "in2_flit[274]", "in2_flit[275]", "in2_flit[276]", "in2_flit[277]", "in2_flit[278]", "in2_flit[279]", "in2_flit[280]", "in2_flit[281]", "in2_flit[282]", "in2_flit[283]", "in2_flit[284]", "in2_flit[285]", "in2_flit[286]", "in2_flit[287]", "in3_flit[263]", "in3_flit[264]", "in3_flit[265]", "in3_flit[266]", "in3_flit[267]", "in3_flit[268]", "in3_flit[269]", "in3_flit[270]", "in3_flit[271]", "in3_flit[272]", "in3_flit[273]", "in3_flit[274]", "in3_flit[275]", "in3_flit[276]", "in3_flit[277]", "in3_flit[278]", "in3_flit[279]", "in3_flit[280]", "in3_flit[281]", "in3_flit[282]", "in3_flit[283]", "in3_flit[284]", "in3_flit[285]", "in3_flit[286]", "in3_flit[287]", "in4_flit[263]", "in4_flit[264]", "in4_flit[265]", "in4_flit[266]", "in4_flit[267]", "in4_flit[268]", "in4_flit[269]", "in4_flit[270]", "in4_flit[271]", "in4_flit[272]", "in4_flit[273]", "in4_flit[274]", "in4_flit[275]", "in4_flit[276]", "in4_flit[277]", "in4_flit[278]", "in4_flit[279]", "in4_flit[280]", "in4_flit[281]", "in4_flit[282]", "in4_flit[283]", "in4_flit[284]", "in4_flit[285]", "in4_flit[286]", "in4_flit[287]"]
reason = "the overlay of a fabric flit, zero inside the block; the switch carries flits without it"

[[allow]]
what = "unread_input"
names = ["in0_valid", "in1_valid", "in2_valid", "in3_valid", "in4_valid"]
reason = "an input's flit is taken on the grant that the switch gave, so its valid is read only by the switch's assertion that the two agree"
