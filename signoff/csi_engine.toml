include = ["signoff/csi_engine.limits.toml", "signoff/csi_engine_power.toml"]
design = "build/csi_engine/src/design.json"

[files]
synth = "build/csi_engine/synth/csi_engine.v"
def = "build/csi_engine/6_final.def"
gds = "build/csi_engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# In functional mode the chains are idle, and their ports keep the core clock's tightest budget.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.300]

# The tester drives scan_en and the chain inputs and strobes the chain outputs at 100 MHz, with a fifth of
# the shift period on each side of the block.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# In scan mode the resets bypass their synchronizers and reach the registers as tester data.
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "rst_ring_n"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

[[macro]]
name = "droop_sensor"
lef = "views/droop_sensor.lef"
gds = "build/views/droop_sensor.gds"
lib = { slow = "views/droop_sensor_ss.lib", typical = "views/droop_sensor_tt.lib", fast = "views/droop_sensor_ff.lib" }
model = ["views/droop_sensor.v"]

# The feed points under the package bumps are generated from the routed DEF by scripts/power_sources.py
# into their own file, because they follow the M9 straps.

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_ring.config_request", "u_cfg_ring.config_ack", "u_cfg_ring.cfg_valid", "u_cfg_ring.status_request", "u_cfg_ring.status_ack"]
reason = "toggle requests and acknowledges of the configuration and status handshakes, and the core's copies-valid level, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_ring.config_hold", "u_cfg_ring.status_hold"]
reason = "held words, loaded by the sending side in every cycle without a transfer in flight and by the receiving side only when its synchronized request toggles, so never changed while a transfer is in flight, and loaded at a launch edge from the same state whether or not a reset is asserted at it (scripts/check_launch.py)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset pins, asserted at once and released through the two-flop reset synchronizers. Of each handshake, only the request flop takes a reset as it asserts, so a transfer launched at that edge leaves whole or not at all"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_ring_n"]
modes = ["shift"]
reason = "in scan mode the tester drives each reset straight past its synchronizer and holds it inactive during shift"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from ring-clock to core-clock flops. Each is transparent while the ring clock is low, so the shifted bit crosses the clock change without a race."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched by location after placement"
