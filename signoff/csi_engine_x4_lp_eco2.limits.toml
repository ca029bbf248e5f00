# ECO 2 on the spare-cell base: the same limits as csi_engine_x4_lp_spare
kind = "block"
kit = "asap7"
cells = 164000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# The specification's assumption for the IR analysis: 0.5 mW for the sensor, 3 mW for each 256x64 SRAM and 1.5 mW for
# each smaller one, all reading. Gated SRAM clocks draw less on the workload, so the assumption is added to every SRAM
# on top of its workload power: 16 x 3 + 16 x 1.5 = 72 mW in power_mw.
[power]
macro_mw.droop_sensor = 0.5
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram7_64x28 = 1.5
macro_mw.fakeram_32x46 = 1.5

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

# The derivative's outline, exactly 244.512 x 203.040 um (49,645.7 um2), kept so that the revision is a drop-in replacement
[[goal]]
figure = "die_area_um2"
min = 49645
max = 49646

# Power on the workload at 833 ps, without the 72 mW of SRAM power that the IR assumption adds: at most 80 mW, against
# 157.8 mW in release 1.2
[[goal]]
figure = "workload_power_mw"
value = "power_mw - 72.0"
max = 80
