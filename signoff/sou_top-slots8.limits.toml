# Tywyn-SOU top level of the eight-slot unit, register-file clocks gated: the specification's targets
kind = "block"
kit = "asap7"
cells = 20000                  # twice the top's own logic estimate of 10,000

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
ir_drop_pct = 2.0              # top grid's share of the 3% rail budget; each partition keeps 1%
# the register files sit inside the partitions: each partition copy counts at its own run's power, 1.5 mW a macro included
# the power goal is four slices at 39 mW, the admission at 22 mW and 3 mW of the top's own logic

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.01, 0.03]
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

# ingress, west edge: in_valid and in_data in, in_ready out
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# completion, east edge: cpl_valid and cpl_data out, cpl_ready in
[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# progress, east edge
[[timing.port]]
name = "prg_*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# register port, north edge: 40% of the reg_clk period both ways
[[timing.port]]
name = "reg_req"
modes = ["func"]
input_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
[[timing.port]]
name = "reg_write"
modes = ["func"]
input_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
[[timing.port]]
name = "reg_addr*"
modes = ["func"]
input_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
[[timing.port]]
name = "reg_wdata*"
modes = ["func"]
input_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
[[timing.port]]
name = "reg_ack"
modes = ["func"]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
[[timing.port]]
name = "reg_rdata*"
modes = ["func"]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# sustained workload of the top-level testbench
[[goal]]
figure = "bench_records_per_cycle"
min = 1.0
[[goal]]
figure = "bench_latency_max_cycles"
max = 15

# the derivative's 2:1 outline: two slice rows of 93.96 um, the 11.88 um central channel and 4.32 um margins, on the 2.16 um grid,
# give 419.04 x 209.52 um; the merge strip keeps release 1.2's width
[[goal]]
figure = "die_area_um2"
max = 87800

# power at TT over the sustained traffic of the eight-slot workload run, one record per cycle, register-file port clocks gated
[[goal]]
figure = "power_mw"
max = 181
