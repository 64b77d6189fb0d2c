include = "signoff/sou_admission-speed.limits.toml"
design = "build/speed/designs/sou_admission.json"

[files]
synth = "build/sou_admission-speed/synth.v"
def = "build/sou_admission-speed/eco.def"
gds = "build/sou_admission-speed/eco.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sou_admission-speed.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sou_admission-speed.shift.sdc"]

# partition port budgets from the grade's crossing budget: 240 ps launch (639 ps
# output delay) and 349 ps capture (530 ps input delay), counted from the mean
# clock arrival
[[timing.port]]
name = "*"
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.639]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted at any time and released through the partition's own synchronizer"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is held for a whole test session and is 0 in functional use"

[[allow]]
what = "unread_input"
names = ["in_data[64]", "in_data[65]", "in_data[66]", "in_data[67]", "in_data[68]", "in_data[69]", "in_data[70]", "in_data[71]"]
reason = "ingress bits 71 to 64 are reserved and ignored"
