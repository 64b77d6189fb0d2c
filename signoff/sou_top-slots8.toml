include = "signoff/sou_top-slots8.limits.toml"
design = "build/slots8/src/designs/sou_top.json"
patience = 3

[files]
synth = "build/sou_top-slots8/synth.v"
def = "build/sou_top-slots8/eco.def"
gds = "build/sou_top-slots8/eco.gds"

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

[[macro]]
name = "sou_slice"
lef = "build/sou_slice-slots8/views/sou_slice.lef"
gds = "build/sou_slice-slots8/eco.gds"
lib = { slow = "build/sou_slice-slots8/views/sou_slice_SS.lib", typical = "build/sou_slice-slots8/views/sou_slice_TT.lib", fast = "build/sou_slice-slots8/views/sou_slice_FF.lib" }
report = "build/signoff/sou_slice-slots8/report.json"

[[macro]]
name = "sou_admission"
lef = "build/sou_admission-slots8/views/sou_admission.lef"
gds = "build/sou_admission-slots8/eco.gds"
lib = { slow = "build/sou_admission-slots8/views/sou_admission_SS.lib", typical = "build/sou_admission-slots8/views/sou_admission_TT.lib", fast = "build/sou_admission-slots8/views/sou_admission_FF.lib" }
report = "build/signoff/sou_admission-slots8/report.json"

[[mode]]
name = "func"
sdc = ["constraints/sou_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sou_top.shift.sdc"]

# clocks, resets, test and scan ports have no budget in the specification;
# scan ports carry nothing in functional use and keep 200 ps there, while
# their shift-mode delays and the functional ports' delays in shift mode are
# no smaller than the functional budgets
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_admission.rst_n", "u_slice0.rst_n", "u_slice1.rst_n", "u_slice2.rst_n", "u_slice3.rst_n"]
reason = "each partition releases rst_n through its own reset synchronizer, which the partition's own run checks as a reset crossing"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is asserted at any time and released through a synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_core.core_done", "u_bridge_core.core_ready", "u_bridge_reg.req_level"]
reason = "the register bridge's request, done and core-ready levels each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_core.core_rdata"]
to = ["u_bridge_reg.reg_rdata"]
reason = "read data is held from before done rises until the request falls, and is captured only when the synchronized done is high"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_reg.hold_write", "u_bridge_reg.hold_addr", "u_bridge_reg.hold_wdata"]
to = ["u_bridge_core.acc_write", "u_bridge_core.acc_addr", "u_bridge_core.acc_wdata"]
reason = "the request fields are held while the request level is high, and the core captures them only once the synchronized request is high"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is held for a whole test session and is 0 in functional use"


[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register stores bits 31 to 24 of a write: the widest written field, INSTALL_BASE, holds a 24-bit PSN, and a counter write reads bit 0 alone"

[[allow]]
what = "constant_output"
names = ["cpl_data[30]", "cpl_data[31]"]
reason = "the completion word's two top bits are zero by its format"
