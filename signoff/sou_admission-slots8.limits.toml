# Tywyn-SOU admission partition of the eight-slot unit, placed once, register-file clocks gated: the specification's targets
kind = "block"
kit = "asap7"
cells = 38000                 # twice the estimate of 19,000

[[corner]]
name = "SS"
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 1.0              # partition's share of the 3% rail budget; the top grid keeps 2%

[power]
macro_mw = { fakeregfile_128x64 = 1.5 }

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

# the admission strip of release 1.4, whose netlist the derivative keeps: 18.576 x 161.46 um, 53% starting utilization, macros counted
[[goal]]
figure = "die_area_um2"
max = 3000

# power at TT over the sustained traffic of the eight-slot workload run, one record per cycle, register-file port clocks gated
[[goal]]
figure = "power_mw"
max = 22
