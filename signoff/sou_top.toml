include = "signoff/sou_top.limits.toml"
design = "designs/sou_top.json"
patience = 3

[files]
synth = "build/sou_top/synth.v"
def = "build/sou_top/final.def"
gds = "build/sou_top/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "sou_slice"
lef = "build/sou_slice/views/sou_slice.lef"
gds = "build/sou_slice/final.gds"
lib = { slow = "build/sou_slice/views/sou_slice_SS.lib", typical = "build/sou_slice/views/sou_slice_TT.lib", fast = "build/sou_slice/views/sou_slice_FF.lib" }

[[macro]]
name = "sou_admission"
lef = "build/sou_admission/views/sou_admission.lef"
gds = "build/sou_admission/final.gds"
lib = { slow = "build/sou_admission/views/sou_admission_SS.lib", typical = "build/sou_admission/views/sou_admission_TT.lib", fast = "build/sou_admission/views/sou_admission_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sou_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sou_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is asserted at any time and released through a synchronizer in its own domain"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is held for a whole test session and is 0 in functional use"

[[allow]]
what = "unread_input"
names = ["in_data[64]", "in_data[65]", "in_data[66]", "in_data[67]", "in_data[68]", "in_data[69]", "in_data[70]", "in_data[71]"]
reason = "ingress bits 71 to 64 are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register has bits 31 to 24: the widest, INSTALL_BASE, holds a 24-bit PSN, and a counter write clears whatever is written"
