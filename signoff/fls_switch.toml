include = "signoff/fls_switch.limits.toml"
design = "designs/fls_switch.json"
name = "fls_switch"

[files]
synth = "build/flow/fls_switch/results/asap7/fls_switch/base/1_2_yosys.v"
odb = "build/flow/fls_switch/results/asap7/fls_switch/base/6_final.odb"
gds = "build/flow/fls_switch/results/asap7/fls_switch/base/6_final.gds"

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

# Port budgets at the partition pins, split from the top's paths (specification, port budgets)
[[timing.port]]
name = ["in0_req_*", "in1_req_*", "in2_req_*", "in3_req_*", "in4_req_*", "out0_hold", "out1_hold", "out2_hold", "out3_hold", "out4_hold", "out0_up", "out1_up", "out2_up", "out3_up", "out4_up", "out0_crd_inc", "out1_crd_inc", "out2_crd_inc", "out3_crd_inc", "out4_crd_inc"]
modes = ["func"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = ["in0_flit", "in1_flit", "in2_flit", "in3_flit", "in4_flit", "in0_valid", "in1_valid", "in2_valid", "in3_valid", "in4_valid", "cfg_*", "rst_n", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["in0_grant_*", "in1_grant_*", "in2_grant_*", "in3_grant_*", "in4_grant_*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["out0_flit", "out1_flit", "out2_flit", "out3_flit", "out4_flit", "out0_valid", "out1_valid", "out2_valid", "out3_valid", "out4_valid", "scan_out"]
modes = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["out0_discard", "out1_discard", "out2_discard", "out3_discard", "out4_discard"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
against = "pin"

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
