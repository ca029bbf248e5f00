# Four-engine derivative: the block's limits, with the estimate for the planned four-engine configuration and its own outline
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
max_delay_ns = 0.833

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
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

[[timing.port]]
name = "ce_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "desc_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "slot_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = "rpt_*"
modes = ["func", "shift"]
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

# Outline fixed at RTL freeze: 244.512 x 203.040 um, 1.2 wide by 1 high at 62% utilization
[[goal]]
figure = "die_area_um2"
max = 49646
