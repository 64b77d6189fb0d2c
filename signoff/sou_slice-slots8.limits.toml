# Tywyn-SOU slice partition with eight slots per connection, placed four times, register-file clocks gated: the specification's targets
kind = "block"
kit = "asap7"
cells = 100000                # twice the eight-slot slice's estimate of 50,000 (49,210 cells at its first synthesis)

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

# the derivative's slice outline at 53% starting utilization from its frozen netlist: 8,610.6 um2 of cells and macros
# give a 174.96 x 92.88 um core at the top's aspect on the placement grid, a 176.04 x 93.96 um die
[[goal]]
figure = "die_area_um2"
max = 16550

# power at TT over the sustained traffic of the eight-slot workload run, one record per cycle, register-file port clocks gated
[[goal]]
figure = "power_mw"
max = 39
