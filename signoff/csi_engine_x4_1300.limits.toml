# Speed grade of the four-engine derivative: 1.3 GHz core clock, port budgets at their share of the cycle, the derivative's outline
kind = "block"
kit = "asap7"
cells = 164000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

[power]
macro_mw.droop_sensor = 0.5

[timing]
max_delay_ns = 0.769

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.769
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.1]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_ring"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.1]

# Budgets of the neighbours on clk in func: 36.0%, 50.4% and 52.8% of the period, rounded up
[[timing.port]]
name = "ce_*"
modes = ["func"]
input_ns = [0.0, 0.277]
output_ns = [0.0, 0.277]

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.388]
output_ns = [0.0, 0.388]

[[timing.port]]
name = "slot_*"
modes = ["func"]
input_ns = [0.0, 0.388]

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.407]
output_ns = [0.0, 0.407]

# Shift keeps release 1.2's budgets, since its clock does not change
[[timing.port]]
name = "ce_*"
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "slot_*"
modes = ["shift"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_candidate_cycles"
max = 512

# The derivative's outline, exactly 244.512 x 203.040 um (49,645.7 um2), kept so that the speed grade is a drop-in replacement
[[goal]]
figure = "die_area_um2"
min = 49645
max = 49646
