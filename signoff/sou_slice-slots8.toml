include = "signoff/sou_slice-slots8.limits.toml"
design = "build/slots8/src/designs/sou_slice.json"

[files]
synth = "build/sou_slice-slots8/synth.v"
def = "build/sou_slice-slots8/eco.def"
gds = "build/sou_slice-slots8/eco.gds"

# power over the workload's traffic, from its first measured record to its
# last, as make traffic-window-slots8 measures it on the derivative's bench.
# The workload takes one record in every cycle from the same cycle on, so the
# window is release 1.4's, though its ranges now fill eight slots
[power]
from_ns = 7740.501
to_ns = 20744.501

# a gate that stops an enabled edge of a port's clock must fail the bench
[[fault]]
name = "write_clock_stopped"
build = "python3 scripts/port_clock_fault.py write build/slots8/src/rtl/sou_sram_128x64.sv"
fails = "bench"

[[fault]]
name = "read_clock_stopped"
build = "python3 scripts/port_clock_fault.py read build/slots8/src/rtl/sou_sram_128x64.sv"
fails = "bench"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sou_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sou_slice.shift.sdc"]

# partition port budgets from the crossing budget: 270 ps launch (700 ps output
# delay) and 370 ps capture (600 ps input delay), counted from the mean clock arrival
[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.7]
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
