======================
Batura-CSI integration
======================

``csi_engine`` is delivered as one hard ASAP7 block with its clock trees, power grid
and scan chains, and you place it as a single macro. The block is 235.440 x 196.560 um
and contains three matrix engines, 30 SRAMs and the droop-sensor macro at a fixed site.
Signals are routed on M2 to M7 inside it, its signal pins are on M5 (north and south
edges) and M6 (east and west edges), and its supply pins are the M9 straps of its power
mesh. The abstract obstructs M1 to M9 over the whole outline, so none of your wires may
cross the block. The ports, word formats and registers are given in the Batura-CSI
interface document, and the design in the Batura-CSI specification.

All coordinates below are in the block's own frame, with the origin at its south-west
corner and the block in R0. Release 1.6 lays the block out again with the mends of its RTL
(design review, Mends of release 1.6) and release 1.0's pins. A figure marked M7 comes from
the whole sign-off of that layout (run M7, routed DEF ba3b7775), and the clock figures from
``make clock-insertion`` on the layout and the sign-off parasitics of that run
(``runs/clock_report_r16.txt``). A figure marked S6 is release 1.0's (the release run of
commit 25972d3) and was not measured again.

Release 1.1 (commit e8c85e4, release run E5) adds the registers ALARM_COUNT and MARGIN_LOW by
an ECO that keeps the ports, pins, pin order, outline, placement and clock tree of the block.
Release 1.6 lays the ECO into the mended block's routed database again (run M8, routed DEF
50382328). Nothing in these notes changes for you beyond the views, described under Hand-off
views, and a few figures. On M8's sign-off parasitics the ``clk`` insertion at SS is 217.2,
234.4 and 260.4 ps (min, mean and max), late at most 279.8 ps with 44.4 ps of skew
(``runs/clock_report_eco1_r16.txt``), the static IR drop is 1.78% on ``VDD`` and 1.73% on
``VSS``, and the sensor interface's worst hold margin is 16.0 ps
(``runs/sensor_timing_eco1_r16.txt``).

Release 1.2 adds the four-engine derivative ``csi_engine_x4``, a block of its own with
the same ports, pin order, clocks, modes and sensor. What changes for you is given under
Four-engine derivative below.

Release 1.3 adds ``csi_engine_x4_1300``, the derivative's speed grade at 1.3 GHz, which
replaces ``csi_engine_x4`` without any change to your floorplan, routing or bumps. What
changes for you is given under Speed grade at 1.3 GHz below.

Clocks
======

Both clocks are active on the rising edge. In func ``clk`` runs at 1.2 GHz (0.833 ns)
and ``clk_ring`` at 250 MHz (4.0 ns), asynchronous to each other. In shift both come
from the tester at 100 MHz, in phase at the block's pins.

.. list-table:: Clock entries
   :header-rows: 1

   * - Pin
     - Edge of the block
     - Position (um)
     - Layer
     - Pin capacitance, SS to FF (fF, S6 views)
   * - ``clk``
     - North, at the centre
     - x = 117.708
     - M5
     - 2.85 to 3.35
   * - ``clk_ring``
     - South
     - x = 116.172
     - M5
     - 2.75 to 3.24

The insertion delay below runs from each clock pin to every sink of that clock. For
``clk`` these are the 17,534 flops, the clock pins of the 30 SRAMs and the sensor's
clock pin, and for ``clk_ring`` the 408 flops and four lockup latches of the ring.
Each figure is the arrival midway between the early and the late arrival, which with
the block's symmetric 5% derate is the delay without derates. The slow corner (SS) is
0.63 V and 100 C, and the fast corner (FF) 0.77 V and 0 C. A BUFx2_ASAP7_75t_R drives
each clock pin, as for every input.

.. list-table:: Insertion delay in ps (make clock-insertion, M7)
   :header-rows: 1

   * - Clock
     - Corner
     - Minimum
     - Mean
     - Maximum
     - Skew
     - Mean over the flops
   * - ``clk``
     - SS
     - 216.5
     - 233.6
     - 259.7
     - 43.2
     - 233.6
   * - ``clk``
     - FF
     - 139.5
     - 154.3
     - 175.5
     - 35.9
     - 154.3
   * - ``clk_ring``
     - SS
     - 241.9
     - 245.4
     - 250.1
     - 8.2
     - 245.4
   * - ``clk_ring``
     - FF
     - 157.1
     - 160.0
     - 164.8
     - 7.7
     - 160.0

The figures are the same in func and shift. The latest ``clk`` sink is an SRAM clock
pin of engine 2 and the earliest a flop of an engine. With the late derate the largest
``clk`` insertion is 279.1 ps at SS and the skew 44.4 ps, against the block's limits of
380 ps and 60 ps. The mean over the flops is the reference of the port budgets (see
below), and it agrees within 0.2 ps with the clock arrival that M7 measured (233.6 ps and
154.3 ps for ``clk``, 245.6 ps and 160.0 ps for ``clk_ring``, and 181.9 ps and 189.5 ps at
the typical corner). The mean ``clk`` insertion is 3.1 ps earlier at SS and 2.7 ps
earlier at FF than release 1.0's.

Balance the registers of each neighbouring interface to the mean over the flops. The
ring ports are timed on ``clk_ring`` alone, so the previous and the next ring node must
launch and capture on ``clk_ring`` as it arrives at the block. In shift, deliver both
clocks in phase at the block's pins. The ring tree is built to the core tree's
insertion for this mode, and the block's shift hold timing relies on the two clocks
arriving together. The block's Liberty views also carry the insertion as a function of
the input transition, in the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
of each clock pin.

Port budgets
============

A budget is the part of the period that your side of an interface uses. It counts from
the clock edge as it arrives at the block's flops on average, which is the mean over
the flops given above. The hand-off SDC names a register near that mean as the
reference pin of every port delay (``u_snap_store.g_bank[10].queue_data[0][16]$_DFFE_PP_/CLK``
for ``clk`` and ``u_cfg_ring.config_hold[68]$_DFFE_PP_/CLK`` for ``clk_ring``, M7). In release
1.0's layout the clock pins of the port registers lay within 15.5 ps of the mean at every
corner in func (S6).

An input must arrive at the pin no later than the budget after the reference edge, and
must not change before that edge. For an output, your side has the budget from the pin
to the next reference edge, setup included, and its hold requirement at the pin is 0
after the edge. Inputs are
driven by BUFx2_ASAP7_75t_R and outputs drive 4 fF, which stands for one input pin of
yours and about 20 um of wire.

.. list-table:: Port budgets (signoff/csi_engine.limits.toml, signoff/csi_engine.toml)
   :header-rows: 1

   * - Ports
     - Clock
     - Mode
     - Input budget
     - Output budget
   * - ``ce_valid``, ``ce_data``, ``ce_tag``, ``ce_ready``
     - ``clk``
     - func and shift
     - 300 ps
     - 300 ps
   * - ``desc_valid``, ``desc_data``, ``desc_ready``
     - ``clk``
     - func and shift
     - 420 ps
     - 420 ps
   * - ``slot_strobe``, ``slot_symbol``
     - ``clk``
     - func and shift
     - 420 ps
     -
   * - ``rpt_valid``, ``rpt_data``, ``rpt_ready``
     - ``clk``
     - func and shift
     - 440 ps
     - 440 ps
   * - ``ring_in``, ``ring_in_valid``, ``ring_out``, ``ring_out_valid``
     - ``clk_ring``
     - func and shift
     - 1.6 ns
     - 1.6 ns
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - func
     - 300 ps
     - 300 ps
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - ``clk``
     - shift
     - 2.0 ns
     - 2.0 ns
   * - ``rst_n`` (``clk``), ``rst_ring_n`` (``clk_ring``)
     - as named
     - shift
     - 2.0 ns
     -

The minimum budget is 0 for every port. In func ``scan_mode`` and ``scan_en`` are held
at 0 and the reset pins are asynchronous, so they carry no budget. In shift
``scan_mode`` is held at 1. Note that ``ce_ready``, ``desc_ready`` and ``rpt_valid``
are masked by the core reset after their registers, and that ``rpt_ready`` drives the
report output register's load enable directly, so the 440 ps of ``rpt_ready`` leave
368 ps inside the block for its fan-out to 33 flops.

Pin order
=========

The pins are placed in interface groups, each in bit order inside a span of one edge,
by ``flow/pins.tcl``. The file ``pin_order.txt`` of the hand-off views lists every pin
with its edge, centre and layer, counterclockwise from the south-west corner. The M5
pins are 0.024 um wide and 0.084 um deep on a 0.096 um pitch, and the M6 pins
0.032 um wide and 0.069 um deep on a 0.128 um pitch.

.. list-table:: Pins by edge, in the order of pin_order.txt
   :header-rows: 1

   * - Edge
     - Pins in order
     - Count
     - Span (um)
     - Layer
   * - South, west to east
     - ``clk_ring``, ``rst_ring_n``, ``ring_in_valid``, ``ring_in[0:15]``,
       ``ring_out_valid``, ``ring_out[0:15]``
     - 36
     - x 116.172 to 119.532
     - M5
   * - East, south to north
     - ``scan_mode``, ``scan_en``, ``scan_in[0:15]``, ``scan_out[0:15]``
     - 34
     - y 92.816 to 97.040
     - M6
   * - North, east to west
     - ``rpt_ready``, ``rpt_data[31:0]``, ``rpt_valid``
     - 34
     - x 145.260 to 142.092
     - M5
   * - North
     - ``clk``, then ``rst_n``
     - 2
     - x 117.708 and 116.652
     - M5
   * - North
     - ``slot_symbol[15:0]``, ``slot_strobe``
     - 17
     - x 109.644 to 108.108
     - M5
   * - North
     - ``desc_ready``, ``desc_data[63:0]``, ``desc_valid``
     - 66
     - x 82.572 to 76.332
     - M5
   * - West, north to south
     - ``ce_ready``, ``ce_data[63:0]``, ``ce_tag[15:0]``, ``ce_valid``
     - 82
     - y 125.072 to 114.704
     - M6

Place your port registers close to these pins, or the budgets no longer hold.

Resets
======

``rst_n`` resets the core domain and ``rst_ring_n`` the ring domain. Both are active
low. You can assert them asynchronously, and each is released through a two-flop
synchronizer on its own clock, so its clock must run for the release. A domain's
synchronized reset ends at the second rising edge of its clock after the pin rises,
and the domain first acts on inputs sampled at the third edge, or the fourth when the
pin rises close to an edge. The ring node therefore discards the ring words of two
ring cycles after ``rst_ring_n`` rises, or three. The core reset reaches ``ce_ready``,
``desc_ready`` and ``rpt_valid`` at once, so all three fall as ``rst_n`` falls, before
the next ``clk`` edge.

Assert both resets at power-up, because the hold register and the request of the
configuration crossing are reset only when both are.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The core is cleared. Report slots, job and write queues and the report buffer
       are emptied, and every status field returns to 0. Everything accepted and not
       yet sent is lost, and a report whose word 0 has been sent loses its word 1.
       The ring registers and ring traffic are untouched. The core copies of the
       configuration are reloaded through the crossing before ``ce_ready`` and
       ``desc_ready`` rise, as the Batura-CSI interface gives under Ready after a
       power-up. SRAM contents are kept, but a codebook half whose load the reset cut
       must be loaded again.
   * - ``rst_ring_n`` alone
     - The ring registers return to their reset values and ring words arriving
       during the reset are discarded, with ``ring_out_valid`` at 0. The core keeps
       running, and the next transfer brings the reset values to the core copies.
       Because REPORT_SHAPE returns to its reset value too, assert the ring reset
       alone only when no report whose shape differs from it is in progress.

While ``scan_mode`` is 1 each reset passes straight from its pin past its
synchronizer, so the tester must hold both pins inactive during shift.

Scan chains
===========

The block has 16 chains, from ``scan_in[n]`` to ``scan_out[n]``. They hold every flop
but the 18 synchronizer flops, 17,924 in all. Chains 0 to 3 hold 1,121 flops and the others
1,120, so a load takes 1,121 shift cycles. Chains 6, 8, 9 and 10 start on ``clk_ring`` flops
and pass to ``clk`` flops through a lockup latch each (``scan_lockup_6``, ``scan_lockup_8``,
``scan_lockup_9`` and ``scan_lockup_10``, DLLx1_ASAP7_75t_R on ``clk_ring``, transparent while
it is low), which adds no shift cycle. The chains are stitched through the flops' inverting
outputs, so chains 0 to 3 give out the complement of the bits shifted in and the others give
them out true. ``build/csi_engine/scan_chains.txt`` lists every chain position
with its instance, clock and parity.

Shift with ``scan_mode`` and ``scan_en`` at 1 and both clocks at 100 MHz in phase. The
sensor is disabled while ``scan_mode`` is 1. The shift simulation of the routed netlist
passes through every chain, and shift hold closes with 12.2 ps to spare at FF (M7; the
shift simulation is described in ``runs/scan_shift.rst``).

Power
=====

The supply pins are ``VDD`` and ``VSS``, 36 vertical M9 straps each, 2.0 um wide and
running the core height from y = 2.151 um. The ``VSS`` straps are centred at
x = 5.16 + 6.4k um and the ``VDD`` straps at x = 8.36 + 6.4k um (k = 0 to 35). Connect
your supply to these straps from above.

.. list-table:: Grid of the block (flow/settings.tcl, flow/power.tcl), in um
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Spacing in a pair
     - Pitch of a pair
   * - M1, M2
     - Followpins on the cell rows
     - 0.018
     -
     - row
   * - M5
     - Straps
     - 0.12
     - 0.072
     - 5.4
   * - M6
     - Straps
     - 0.288
     - 0.096
     - 5.4
   * - M7
     - Straps over every other M5 pair
     - 0.544
     - 0.192
     - 10.8
   * - M8
     - Horizontal mesh
     - 2.0
     - 1.2
     - 6.4
   * - M9
     - Vertical mesh, the supply pins
     - 2.0
     - 1.2
     - 6.4
   * - M5 over the macros
     - Straps onto the SRAM and sensor M4 supply pins
     - 0.216
     - 0.096
     - 2.16

The IR figures assume flip-chip bumps of 16 um in rows 43.2 um apart from y = 10.8 um,
and along each row a bump every 21.6 um from x = 10.8 um, alternately ``VDD`` and
``VSS`` with ``VDD`` first. That gives five rows of 11 bumps, 30 on ``VDD`` and 25 on
``VSS``. The static analysis feeds each rail at every strap of its own under each of
its bumps, 75 points on ``VDD`` and 60 on ``VSS`` (``scripts/power_sources.py``,
``signoff/csi_engine_power.toml``). With these feeds and 147.3 mW (the workload run,
func, typical corner) the drop is 1.78% (12.4 mV) on ``VDD`` at the job SRAM and 1.73%
(12.1 mV) on ``VSS`` at the report-state SRAM, against a limit of 2% (M7). The sensor's
supply pins drop 0.43% and 0.54%. The limit
counts from the M9 pins inward, so the drop of your grid up to the pins comes on top.
If your bumps lie differently, the drop must be checked again with your feed points.

Droop sensor
============

The sensor (``u_droop_if.u_sensor``, cell ``droop_sensor``) is inside the block, so
you have nothing to place for it. It is 10 x 6 um and fixed in R0 at (100.944,
105.120), with its centre at 45% of the width and 55% of the height. A hard placement
blockage of 4 um on every side, from (96.944, 101.120) to (114.944, 115.120), and a
halo of the same size keep cells and taps out (``flow/macros.tcl``). Its view blocks
M1, and M2 to M4 except a strip 0.144 um wide along its west edge, from 1.296 um to
4.824 um up that edge, where its signal pins on M3 are reached. Its ``VDD`` and ``VSS``
pins are M4 bars along its north side, fed by the macro straps on M5.

The sensor is clocked by ``clk`` and its pin is one of the sinks in the insertion
table. Its Liberty views hold the 60 ps from that pin to its sampling clock inside
every arc. Its inputs need 90 ps setup and 20 ps hold at every corner, and its outputs
are valid 150 ps (slow), 120 ps (typical) and 90 ps (fast) after the clock pin. In
shift ``en`` is held at 0 through ``scan_mode``, so only 12 of its 13 input pins are
timed there.

.. list-table:: Sensor interface slack in ps (M7, runs/sensor_timing_r16.txt)
   :header-rows: 1

   * - Mode
     - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - func
     - SS
     - 568.8
     - 65.7
     - 564.9
     - 121.4
   * - func
     - FF
     - 649.6
     - 15.9
     - 670.0
     - 67.8
   * - shift
     - SS
     - 9735.8
     - 65.7
     - 9731.9
     - 121.4
   * - shift
     - FF
     - 9816.6
     - 15.9
     - 9837.0
     - 67.8

Hand-off views
==============

Build the views from a clean checkout with ``make route views THREADS=4``, and read
each one back with ``make views-check`` (``runs/views.rst``). The release run is
``make signoff``, which rebuilds the block, writes and reads back the views and runs
the sign-off. ``make clock-insertion`` then times the clock trees on that run's
parasitics and stops if the run did not read the current layout. Each corner's
Liberty and SPEF are written in a session of their own, from an SDC without the port
drivers, so that the drivers are not counted into the port arcs. ``make views``
writes the following files into ``build/csi_engine/views``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``csi_engine.gds``
     - The routed block, merged with the standard-cell layouts and the sensor's
       placeholder. The kit has no SRAM layouts, so the SRAMs stay empty cells with
       their macro names.
   * - ``csi_engine.lef``
     - Abstract with the outline, the signal pins, the ``VDD`` and ``VSS`` straps on
       M9 and obstructions of M1 to M9 over the whole outline
   * - ``csi_engine.v``
     - Routed netlist with the scan chains and clock trees, without fill, tap and
       decap cells
   * - ``csi_engine_slow.lib``, ``csi_engine_typical.lib``, ``csi_engine_fast.lib``
     - Timing model of the routed block at SS, TT (0.70 V, 25 C) and FF, with the
       port timing in func and the clock-tree insertion, each written in a session
       of its own corner
   * - ``csi_engine_slow.spef``, ``csi_engine_typical.spef``, ``csi_engine_fast.spef``
     - Parasitics of the routed block from the router's extraction, one file a
       corner
   * - ``csi_engine_func.sdc``, ``csi_engine_shift.sdc``
     - The block's constraints of each mode, written out whole with the budgets'
       reference pins
   * - ``droop_sensor.lef``
     - Sensor abstract
   * - ``droop_sensor_ss.lib``, ``droop_sensor_tt.lib``, ``droop_sensor_ff.lib``
     - Sensor timing at each corner
   * - ``droop_sensor.v``
     - Sensor behavioural model
   * - ``droop_sensor_env.sv``
     - The package that sets the sensor model's droop level, which the model needs
   * - ``droop_sensor.gds``
     - Placeholder layout of the sensor
   * - ``pin_order.txt``
     - The pin order described above

The Liberty's port arcs include the block's clock insertion, which its
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs give. The port budgets of the
SDC count from the mean clock arrival at the block's registers, so a top that times the
block from its Liberty must clock the neighbouring registers with that insertion, as
described under Clocks. The written SDC names a register clock pin of the netlist as the
reference of each budget, so it serves the netlist with its SPEF. With the Liberty, read
``constraints/func.sdc`` instead, as ``make views-check`` does. The scan chain order stays
in ``build/csi_engine/scan_chains.txt``.

Release 1.1 is handed off from the ECO'd block. ``make eco-views`` writes the same files
into ``build/csi_engine_eco1/views``, and adds ``csi_engine_shift_slow.lib``,
``csi_engine_shift_typical.lib`` and ``csi_engine_shift_fast.lib``: timing models of
the block in shift, with ``scan_mode`` at 1 and both clocks at 100 MHz, each written
from ``constraints/shift.sdc`` without the port drivers in a session of its own
corner. Time scan shift at your top with these, and func with the others. ``make
eco-views-check`` reads every view back, the shift models under the shift SDC, in
eleven steps. The chain order of release 1.1 is
``build/csi_engine_eco1/scan_chains.txt``.

Four-engine derivative
======================

``csi_engine_x4`` (release 1.2) has four matrix engines and 32 SRAMs. You integrate it
as the block above, with the differences below. Release 1.6 lays it out again with the mends
of its RTL (design review, Mends of release 1.6), with release 1.2's pins. Its figures come
from run M6, the derivative's sign-off on the routed DEF that release 1.6 holds (sha256
e2ef58e3), with the clock figures from ``make x4-clock-insertion`` on that run's parasitics
(``runs/clock_report_x4_r16.txt``).

The outline is 244.512 x 203.040 um (49,646 um2), 9.072 um wider and 6.48 um taller than
the block's. Every pin is on the same edge and layer as in the block and in the same
order. Each interface keeps its span, measured from the middle of its edge, and the
placer sets the pins inside it, so take the positions from the derivative's own
``pin_order.txt``:

.. list-table:: Pin ranges along each edge, in um
   :header-rows: 1

   * - Edge
     - Pins
     - ``csi_engine``
     - ``csi_engine_x4``
   * - North (x)
     - 119
     - 76.332 to 145.260
     - 85.932 to 162.252
   * - South (x)
     - 36
     - 116.172 to 119.532
     - 102.348 to 105.708
   * - West (y)
     - 82
     - 114.704 to 125.072
     - 114.576 to 124.944
   * - East (y)
     - 34
     - 92.816 to 97.040
     - 81.552 to 85.776

``clk`` is at x = 122.268 um on the north edge and ``clk_ring`` at x = 102.348 um on
the south edge.

The clock tree has the block's structure, with its branches balanced on the wire values
of the layers that the upper tree is routed on. Balance your interface registers to
these insertion figures over the flops:

.. list-table:: Insertion in ps, over every flop, SRAM and the sensor pin (M6)
   :header-rows: 1

   * - Clock
     - Corner
     - Min
     - Mean
     - Max
   * - ``clk``
     - SS
     - 229.4
     - 238.3
     - 252.4
   * - ``clk``
     - FF
     - 148.7
     - 159.2
     - 173.2
   * - ``clk_ring``
     - SS
     - 235.6
     - 241.1
     - 241.9
   * - ``clk_ring``
     - FF
     - 158.8
     - 161.6
     - 163.0

With the late derate the largest ``clk`` insertion is 271.1 ps at SS and the skew
24.4 ps. The latest sink is a sum SRAM and the earliest a flop of an engine. The mean ``clk``
insertion is 0.3 ps earlier at SS and 2.1 ps later at FF than release 1.2's. The
ring tree is built to the core tree's insertion, as in the block. The SDC's budgets are the
block's, and it names registers near the means as their reference pins
(``u_snap_store.g_bank[13].head[1]$_SDFFE_PP0P_/CLK`` for ``clk`` and
``u_cfg_ring.config_request$_DFFE_PP_/CLK`` for ``clk_ring``). The Liberty views carry the
insertion in their clock-tree arcs.

The supply pins are the M9 straps at the block's pitch and offsets, 37 on ``VDD``
(x = 8.36 + 6.4k um, k = 0 to 36) and 38 on ``VSS`` (x = 5.16 + 6.4k um, k = 0 to 37),
running the core height from y = 2.151 um. The grid is the block's, except that the M7
strap pairs start 5.7 um from the core edge instead of 0.3 um, so that no pair runs
beside the clock trunk on this outline's centre line. The IR figures assume the block's
bump pattern, which on this outline gives five rows of 11 bumps again, 30 on ``VDD``
and 25 on ``VSS``, fed at 75 and 60 points (``signoff/csi_engine_x4_power.toml``). With
158.3 mW the drop is 1.77% on ``VDD`` at the report-state SRAM and 1.54% on ``VSS`` at
a report buffer. The job and report-state SRAMs stand on the last bump row, where a
``VSS`` bump meets a ``VDD`` bump, because at the north edge, 19 um beyond that row,
the job SRAM dropped 2.11%.

The sensor and its views are unchanged. Its site is at 45% of the width and 55% of the
height, 110.0 um and 111.7 um from the south-west corner, with the same 4 um keep-out
and blockages. Its supply pins drop 0.71% and 0.81%, and its interface's worst hold
margin is 15.8 ps at FF (``runs/sensor_timing_x4_r16.txt``).

``make x4-views`` writes the same views as release 1.1 into
``build/csi_engine_x4/views``, named ``csi_engine_x4``, with a Liberty of each mode at
each corner, and ``make x4-views-check`` reads them back in eleven steps. The scan
chains are 16 of 1,219 and 1,220 flops, in ``build/csi_engine_x4/scan_chains.txt``.

After a power-up the ready outputs rise later than in the block, because the
derivative's core copies open the ports only on a configuration transfer that left the
ring after the core reset ended. The Batura-CSI interface gives the bounds under Ready
after a power-up.

Speed grade at 1.3 GHz
======================

``csi_engine_x4_1300`` (release 1.3) is ``csi_engine_x4`` with its core clock at 1.3 GHz
(769 ps in func). You take it in place of the four-engine derivative without changing the
chip's floorplan, routing or bumps. Release 1.6 lays it out again with the mends of its RTL
(design review, Mends of release 1.6). Its figures come from run M5, on the routed DEF that
release 1.6 holds (sha256 671b51d8), with the clock figures from ``make
x4_1300-clock-insertion`` on that run's parasitics (``runs/clock_report_x4_1300_r16.txt``).

These stay as in release 1.2:

* the cell name ``csi_engine_x4``, its ports and its function,
* the outline of 244.512 x 203.040 um, and every signal pin on release 1.2's layer and
  rectangle, so ``pin_order.txt`` is release 1.2's,
* the supply pins, which are the M9 straps, and the bump pattern that the IR figures assume,
* the droop sensor, its site and its views,
* the shift mode, with both clocks at 100 MHz and the tester budgets.

These change, and come from the speed grade's own views:

* the Liberty of each mode at each corner, with ``clk`` at 769 ps and the port budgets
  below,
* the SDC of each mode, with the 769 ps period, the crossing and reset bounds at 769 ps,
  and the scan inputs in func timed from the clock of their chain's first register,
* the netlist and the SPEF, and the power.

.. list-table:: Port budgets on ``clk`` in func, in ps
   :header-rows: 1

   * - Interface
     - Release 1.2
     - Speed grade
   * - Channel estimator (``ce_*``), west
     - 300
     - 277
   * - L1 control processor (``desc_*``) and modem timer (``slot_*``), north
     - 420
     - 388
   * - Uplink control encoder (``rpt_*``), north
     - 440
     - 407

Each neighbour keeps its share of the cycle, rounded up so that the block takes the
rounding. The ring budgets of 1.6 ns and all shift budgets are release 1.2's. Balance your
interface registers to these insertion figures over every flop, SRAM and the sensor pin:

.. list-table:: Insertion in ps, over every flop, SRAM and the sensor pin (M5)
   :header-rows: 1

   * - Clock
     - Corner
     - Min
     - Mean
     - Max
   * - ``clk``
     - SS
     - 250.5
     - 258.0
     - 272.6
   * - ``clk``
     - FF
     - 157.3
     - 169.3
     - 186.2
   * - ``clk_ring``
     - SS
     - 258.4
     - 262.0
     - 264.4
   * - ``clk_ring``
     - FF
     - 171.2
     - 174.9
     - 178.7

With the late derate the largest ``clk`` insertion is 292.7 ps at SS and the skew 22.0 ps.
The mean ``clk`` insertion is 12.9 ps later at SS and 8.4 ps later at FF than release 1.3's,
and 19.7 ps and 10.1 ps later than the derivative's (M6), so balance your interface registers
to the grade that you place.

The block draws 171.2 mW in func at TT against the derivative's 158.3 mW, because dynamic power
follows the clock. Inside the block the M5 straps are doubled over the scheduler's and the
formatter's columns and the M6 straps over the north rows, so the drop is 1.39% on ``VDD``
and 1.26% on ``VSS`` with the same bumps (``signoff/csi_engine_x4_1300_power.toml`` holds
the same feed points as release 1.2's). The sensor's supply pins drop 0.73% and 0.83%, and
its interface's worst hold margin is 20.0 ps at FF (``runs/sensor_timing_x4_1300_r16.txt``).
The LEF's obstructions differ from release 1.2's over the denser straps.

``make x4_1300-handoff`` writes the views into ``build/csi_engine_x4_1300/views`` under
the cell's name, reads them back in eleven steps, and copies them into
``build/csi_engine_x4_1300/handoff`` under the level's name
(``csi_engine_x4_1300.lef``, ``csi_engine_x4_1300_slow.lib``,
``csi_engine_x4_1300_shift_fast.lib`` and so on), so that both grades' views can stand in
one folder. ``make x4_1300-abstract-check`` compares the LEF's outline and every pin shape,
and the routed M9 straps, with the derivative's, which are release 1.2's. The scan chains are
16 of 1,219 and 1,220 flops, in ``build/csi_engine_x4_1300/scan_chains.txt``.

Low-power revision
==================

``csi_engine_x4_lp`` (release 1.4) is ``csi_engine_x4`` at 1.2 GHz with each SRAM's clock
gated by its enable. You take it in place of the four-engine derivative without changing the
chip's floorplan, routing, bumps or constraints. Release 1.6 lays it out again with the mends of
its RTL (design review, Mends of release 1.6). Its figures come from run F2, on the routed DEF
that release 1.6 holds (sha256 2f386650).

These stay as in release 1.2:

* the cell name ``csi_engine_x4``, its ports and its function, cycle by cycle at the ports,
* the outline of 244.512 x 203.040 um, every signal pin on release 1.2's layer and rectangle,
  the supply pins (the M9 straps) and the bump pattern,
* the constraints of both modes, the port budgets and the shift mode,
* the droop sensor, its site and its views.

These change, and come from the revision's own views: the Liberty of each mode at each
corner, the netlist, the SPEF and the power.

The block draws 71.8 mW on the workload at TT, against release 1.2's 157.8 mW, because each
SRAM is clocked only in the cycles that read or write it (22.3 mW for the 32 SRAMs and the
sensor, against 108.1 mW). For the chip's IR analysis the block is signed off at 143.8 mW, which
counts each SRAM at the specification's assumption (3 mW for each 256x64 SRAM, 1.5 mW for each
smaller one) on top of its workload power. At that power the drop is 1.19% on ``VDD`` and 1.10%
on ``VSS`` with release 1.2's bumps, and 0.70% and 0.79% at the sensor's supply pins. The
block's current moves with its workload more than release 1.2's did: an idle block draws
little SRAM power, and a burst of snapshot reads draws several banks' 3.4 mW at once.

Each SRAM's clock passes through an integrated clock gate (``ICGx2`` to ``ICGx5``) next to its
clock pin, which takes the place of release 1.2's leaf buffer there. The gates' test enable is
tied low, so in shift an SRAM is clocked only in cycles with its ``ce`` set, which the scan
data decides, as in release 1.2 the SRAMs' contents are not kept across shift. The three older
gates on register groups pass the clock whenever ``scan_en`` is high, so every chain shifts as
in release 1.2: 16 chains of 1,219 and 1,220 flops (``build/csi_engine_x4_lp/scan_chains.txt``).
The insertion you balance to is over every flop, SRAM and the sensor pin:

.. list-table:: Insertion in ps, over every flop, SRAM and the sensor pin (F2)
   :header-rows: 1

   * - Clock
     - Corner
     - Min
     - Mean
     - Max
   * - ``clk``
     - SS
     - 267.0
     - 275.5
     - 288.4
   * - ``clk``
     - FF
     - 166.3
     - 180.8
     - 201.2

With the late derate the largest ``clk`` insertion is 312.0 ps at SS and the skew 23.4 ps
(``runs/clock_report_x4_lp_r16.txt``). The mean is 36.9 ps later at SS and 23.7 ps later at FF
than release 1.2's, and 24.4 and 14.2 ps later than release 1.4's layout of the revision, so a
chip that balanced its interface registers to either must time its interfaces again with the
revision's Liberty, or move its registers' clock by that much. The sensor interface's worst hold
margin is 16.8 ps at FF (``runs/sensor_timing_x4_lp_r16.txt``).

``make x4_lp-handoff`` writes the views into ``build/csi_engine_x4_lp/views``, reads them back
in eleven steps and copies them into ``build/csi_engine_x4_lp/handoff`` under the level's name
(``csi_engine_x4_lp.lef``, ``csi_engine_x4_lp_slow.lib`` and so on). ``make
x4_lp-abstract-check`` compares the LEF's outline and every pin shape, and the routed M9
straps, with release 1.2's.

Spare-cell base and ECO 2
=========================

``csi_engine_x4_lp_spare`` (release 1.5) is the low-power revision laid out again with spare
cells, and ``csi_engine_x4_lp_eco2`` (release 1.5) is that base with the STATUS3 counters made
to saturate in metal alone. Both replace ``csi_engine_x4`` at the chip as the revision does: the
cell name, the ports, the outline, every pin's layer and rectangle, the M9 straps, the bumps,
the constraints and the sensor stay as in release 1.2, and each level's LEF equals release
1.2's. Release 1.6 lays both out again with the mends of the RTL: the base's figures come from
run F3 (routed DEF e1a14a8c) and the ECO's from run F4 (routed DEF d5bac6dc).

Function
--------

The base behaves as the revision does. In ECO 2, STATUS3's two counts stop at 255 in place of
wrapping at 256 (Batura-CSI interface, Configuration ring): reports sent counts every report
whose word 1 has transferred until it reads 0xFF, and reports omitted counts the omitted ones
on its own until it reads 0xFF. Software that took differences of wrapped counts must read a
count of 0xFF as "255 or more". Nothing else changes at the ports.

Spare map
---------

The base holds 106 clusters of 19 cells (two NOR4, NAND4, NAND2, NOR2, AND2, OR2, AOI22,
OAI22, AO22, XOR2, XNOR2, two inverters, two buffers, a hold buffer, a scan flop and a tie
cell, all RVT), 2,014 cells in all. Every register lies within 20.1 um of a cluster (95% within
16.1 um). ``build/csi_engine_x4_lp_spare/spares.txt`` lists every spare with its cluster, region,
master and place, and ``runs/spares_x4_lp_spare_r16.png`` shows them on the placed base (F3).

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Region
     - Clusters
     - Where
   * - Tile
     - 74
     - one in each 20 x 20 um tile whose rows are at least half free
   * - Scheduler, pick, formatter, ring node
     - 5, 1, 1, 2
     - over each module's registers, one for each 400
   * - Channel
     - 23
     - at registers still over 20 um from a cluster, in the gaps between banks and at the
       pin channels' ends

Every M1 pin of a spare has a stub in the base: a VIA12 on the pin and 27 nm of M2, spaced so
that it stays legal once its pin is on a net of its own. An output's stub sits on a net of its
own, ``spare_cNNN_ROLE_PIN``; an input's and the tie cell's output's are part of the tie net.
``build/csi_engine_x4_lp_spare/spare_stubs.txt`` lists them (instance, pin, net, via place and
far end, in database units). The scan flop's D, SI and SE are M2 pins and need none.

To use a spare in a later ECO, clear ``dont_touch`` on it in the base's database, take its
inputs off the cluster's tie net ``spare_cNNN_tie`` and connect them and its output, letting a
new net that the spare drives keep the output's stub net name, and route the changed nets to
the stubs on M2 and above, with the base's VIA12s kept, as ``eco/eco2/flow/edit.tcl`` and
``eco/eco2/flow/route.tcl`` do. M1 and V1 then keep their masks. Unused inputs of a gate stay on the tie net, which is low,
so a NAND or AND that needs fewer inputs takes a net twice. The spare flop is clocked already,
from a leaf of ``clk`` (``clk_ring`` in two clusters beside the ring node), so it needs no tree
work; its scan pins are tied, so a flop that must be in a chain needs rewiring of the chain as
well. A gate whose outputs an ECO leaves with no load is disconnected and set ``dont_touch`` as
a new spare.

Figures
-------

Both levels draw 71.6 mW on the workload at TT and are signed off at 143.6 mW for the chip's IR
analysis, with a drop of 1.08% on ``VDD`` and 1.05% on ``VSS`` and 0.70% and 0.79% at the
sensor's pins. The ``clk`` insertion over every flop, SRAM and the sensor pin is 247.3 to 273.5
ps at SS (late at most 295.1 ps, skew 27.7 ps) and 153.8 to 188.4 ps at FF, and the sensor
interface's worst hold margin is 16.6 ps at FF (``runs/clock_report_x4_lp_spare_r16.txt``,
``runs/signoff_x4_lp_spare_r16.txt``). ECO 2 leaves the clock
tree and every pin as the base has them, so its interface timing is the base's; take its Liberty
and SPEF for the counters' paths. ``make x4_lp_spare-handoff`` and ``make eco2-handoff`` write the
views under each level's name into ``build/csi_engine_x4_lp_spare/handoff`` and
``build/csi_engine_x4_lp_eco2/handoff``, and ``make x4_lp_spare-abstract-check`` and ``make
eco2-abstract-check`` compare each LEF and the M9 straps with release 1.2's.

ECO 2's masks
-------------

ECO 2 uses nine spares (two NOR4, an AND2 and an OR2 for each counter, and a NOR2 for the
reports sent count, whose enable's inverter also drives ``sent_seen``) and moves eight pins.
Its merged layout differs from the base's on M2, M3, M4, M5 and V2 to V4 only
(``scripts/compare_masks.py``, ``make eco2-mask-check``). A spin of the base to ECO 2 needs new
masks for those seven layers and keeps every other mask: the base layers, M1, V0, V1, and V5 to
M9.

Estimates
=========

The following figures are estimates, for the reasons given.

* The kit's SRAM views are characterised at the typical corner only. Every path
  through an SRAM carries a further 10% derate, and all SRAM timing and power figures,
  the SRAM arcs of the block's slow and fast Liberty among them, are estimates. Each of the block's Liberty files says so in its
  ``comment`` attribute and in its header.
* One set of extraction rules serves every corner, so the three SPEF files hold the
  same parasitics and the corners differ only in their cells. The views' SPEF comes
  from the router's extraction and the sign-off figures from the sign-off extraction,
  which sets the via resistances itself.
* The bump pattern is assumed, not taken from a package. The IR figures hold only for
  bumps laid as described under Power.
* The sensor's LEF and Liberty views are hand-written, the IR analysis takes its power
  as a stated 0.5 mW, and its GDS is a placeholder. Replace the placeholder with the
  sensor's real layout, cell ``droop_sensor``, before you check the chip.
* The kit has no SRAM layouts, so the SRAMs are empty cells with their macro names in
  the GDS.
* The power comes from a simulation without cell delays, so glitch power is left out.
* The insertion figures leave out on-chip variation, as described under Clocks.
