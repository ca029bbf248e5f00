=============================
Batura-CSI integration notes
=============================

``csi_engine`` is delivered as one hard block with its clock tree, power grid
and scan chains. With its default of three matrix engines it contains 30 SRAMs and
the droop-sensor macro at a fixed site, and you place it as a single macro. Its
outline, derived from the three-engine netlist, is 235.440 x 196.560 um, and it is
frozen at RTL freeze. Signals use M1 to M7 inside the block, and its supply pins are
the M9 straps of its power mesh. The ports, formats and registers are specified in
the Batura-CSI interface document, and the block's design in the Batura-CSI
specification.

Clocks
======

``clk`` enters at the centre of the north edge and ``clk_ring`` at the south edge.
In func they run at 1.2 GHz and 250 MHz and are asynchronous to each other. The
block's insertion delay to any sink is at most 380 ps with at most 60 ps of skew,
and each port budget counts from the mean clock arrival at the block's registers,
so you must balance the neighbouring registers of each interface to the same
insertion. The ring ports are timed on ``clk_ring`` alone, so the previous and next
ring nodes must launch and capture with ``clk_ring`` as it arrives at the block's
pin, or with its phase.

In shift, deliver both clocks from the tester at 100 MHz and in phase at the
block's pins. The block builds its ring tree to the core tree's insertion for this
mode, and its hold timing relies on the two clocks arriving together.

Resets
======

``rst_n`` and ``rst_ring_n`` are active low. You can assert and release them
asynchronously, because each is synchronized inside the block. Assert both at
power-up, since the configuration crossing is initialised only then. Each can later
be asserted on its own, with the effects listed under Resets in the Batura-CSI
interface document. Note that ``ce_ready``, ``desc_ready`` and ``rpt_valid`` fall
as soon as ``rst_n`` falls, without waiting for a clock edge, and that the ring
node ignores ring words for the first ring cycles after ``rst_ring_n`` rises.
While ``scan_mode`` is 1 each reset passes straight from its pin, so the tester must
hold both pins inactive during shift.

A typical bring-up runs as follows:

1. Assert both resets, then release them.
2. Write the configuration registers over the ring.
3. Wait for ``ce_ready`` and ``desc_ready`` to rise, which shows that the core has
   its copies.
4. Load the codebook halves, then send triggers, snapshots and jobs.

Pins and boundary conditions
============================

The channel-estimator stream is on the west edge at mid-height, and the descriptor
stream and the slot strobe are on the north edge west of the clock. The report
stream is on the north edge east of the clock, the ring on the south edge and the
scan ports on the east edge. The pin order file lists the pins of each edge in
order, with the position and layer of each.

The block's timing assumes that each input is driven by BUFx2_ASAP7_75t_R and that
each output drives 4 fF, which stands for one neighbour input and about 20 um of
wire. Place the neighbouring blocks so that their port registers sit close to these
pins, or the budgets in the Batura-CSI specification no longer hold.

The static IR-drop limit of 2% a rail is taken by the block from its M9 supply pins
inward. The drop of the chip grid up to those pins adds to it, so the chip's own
share of the rail budget must be held separately.

The ring
========

The block is one node on the configuration ring, with node id 6'h01 (parameter
``RING_NODE``). Set another id when you instantiate it if the ring already has a
node 6'h01. The node adds one ``clk_ring`` cycle of latency and forwards all
frames, so a read frame returns to its sender with the register value in its data
word. A frame on the ring must be two words, since the node pairs words by
counting them.

Rules for L1 software
=====================

The L1 software must keep the two sequencing rules in the Batura-CSI interface document: send a
report's jobs only once SNAP_COMPLETE shows its snapshot complete, and send a
codebook load only when HALF_BUSY shows its half idle. Neither rule affects the
results, but breaking either can hold the descriptor port and delay triggers of more
urgent reports. It must also send at most eight jobs for a report and write
REPORT_SHAPE of a slot only while the slot is idle. The channel estimator must start
each snapshot with the beat for port 0, subband 0.

Hand-off views
==============

``make views`` builds every view from a clean checkout into ``build/csi_engine/views``, and
``make views-check`` reads each one back as you would (``runs/views.rst``). Each corner's
Liberty and SPEF are written in a session of their own, from an SDC without the port drivers,
so that the drivers are not counted into the port arcs.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - View
     - Contents
     - File
   * - GDS
     - The routed block, merged with the standard-cell layouts and the sensor's
       placeholder layout. The kit has no SRAM layouts, so the SRAMs stay empty
       cells with their macro names.
     - ``csi_engine.gds``
   * - LEF
     - The abstract with the outline, the pins and the obstructions of every layer in use.
     - ``csi_engine.lef``
   * - Liberty
     - The port timing of the routed block at the slow, typical and fast corners, in
       functional mode.
     - ``csi_engine_slow.lib``, ``csi_engine_typical.lib``, ``csi_engine_fast.lib``
   * - Netlist
     - The routed netlist with scan chains and clock tree, without fill and tap cells.
     - ``csi_engine.v``
   * - SPEF
     - Parasitics of the routed block for each corner.
     - ``csi_engine_slow.spef``, ``csi_engine_typical.spef``, ``csi_engine_fast.spef``
   * - SDC
     - The block's constraints for func and for shift, with the port budgets taken from
       the registers of the routed clock tree.
     - ``csi_engine_func.sdc``, ``csi_engine_shift.sdc``
   * - Sensor views
     - LEF, Liberty for each corner, Verilog model with the package that sets its droop
       level, and placeholder layout of ``droop_sensor``. The LEF leaves a narrow strip open
       on M2 to M4 along the west edge for access to the signal pins.
     - ``droop_sensor.*``, ``droop_sensor_env.sv``
   * - Pin order
     - The pins of each edge in order, with their positions and layers.
     - ``pin_order.txt``
   * - DEF
     - The routed block with its placement, wiring and pins, outside the views folder.
     - ``build/csi_engine/6_final.def``

The SRAM views of the kit are characterised at the typical corner only. The block's
Liberty and all timing and power figures that involve an SRAM are therefore
estimates, made with a 10% derate on the SRAM arcs. Each Liberty says so in its
``comment`` attribute and in a header.

The Liberty's port arcs include the block's clock insertion, which its
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs give. The port budgets of the
SDC count from the mean clock arrival at the block's registers, so a top that times the
block from its Liberty must clock the neighbouring registers with that insertion, as
described under Clocks. The written SDC names a register clock pin of the netlist as the
reference of each budget, so it serves the netlist with its SPEF. With the Liberty, read
``constraints/func.sdc`` instead, as ``make views-check`` does.
