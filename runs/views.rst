===============================
Hand-off views and read-back
===============================

The views of the release run, S6, were written and read back by ``make signoff`` from a clean
clone of commit 25972d3, which runs ``make views`` and ``make views-check`` after routing. The
routed DEF is byte for byte that of S3 to S5 (sha256 592ff5fb...). The figures below are that
run's; they equal those of the earlier build of the views on the same layout.

Views
=====

``build/csi_engine/views`` holds these files:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - View
   * - ``csi_engine.gds``
     - Merged layout of the block (143 MB)
   * - ``csi_engine.lef``
     - Abstract, 235.440 x 196.560 um, 273 pins
   * - ``csi_engine_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Port timing at each corner, each written in a session of its own
   * - ``csi_engine.v``
     - Routed netlist without fill and tap cells, 84,744 instances
   * - ``csi_engine_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Parasitics, 88,649 nets
   * - ``csi_engine_func.sdc``, ``csi_engine_shift.sdc``
     - Constraints of each mode
   * - ``droop_sensor.lef``, ``.gds``, ``.v``, ``droop_sensor_env.sv``,
       ``droop_sensor_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Sensor abstract, placeholder layout, model with its package, and Liberty
   * - ``pin_order.txt``
     - Pins of each edge in order

Each block Liberty opens with a header that says it is an estimate, because the SRAMs are timed
with their typical arcs and the SDC's 10% derate at every corner, and its library comment reads
``Estimate: SRAM arcs from typical-corner models at every corner``.

Read-back
=========

``make views-check`` ran eight steps, and all passed:

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Step
     - Reader
     - Seen
   * - LEF against the routed DEF, and the sensor's LEF against its Liberty
     - router
     - 10 passed. Name ``csi_engine``, 235.440 x 196.560 um in both, 273 pins alike in
       direction, use, layer and shape (155 on M5, 116 on M6, VDD and VSS on M9). The sensor's
       23 signal pins agree with each of its three Liberty files.
   * - Block GDS against the LEF
     - KLayout
     - 7 passed. One top cell ``csi_engine``, die area 235.44 x 196.56 um at the origin, every
       pin labelled on its LEF layer inside its LEF shape, no extra label.
   * - Sensor GDS against its LEF
     - KLayout
     - 7 passed. Boundary 10 x 6 um, 23 signal labels on M3 and the two supply labels on M4.
   * - Sensor model against its LEF
     - synthesis
     - 3 passed. 23 port bits, names and directions as in the LEF.
   * - Netlist against the LEF, SPEFs against the netlist
     - router's timer
     - 11 passed. Every instance linked, 271 ports equal to the LEF's signal pins. Each SPEF
       reads without a warning and annotates every loaded net; 60 drivers have no load.
   * - Liberty of each corner in a top under ``constraints/func.sdc``
     - router's timer
     - 9 passed at each corner. The top links to the corner's own library, the model has the
       LEF's 271 signal pins, and check_setup finds nothing unconstrained beyond the reset pins.

The key lines of the slow corner::

    views check: pass: u_block links to csi_engine of library csi_engine_slow (found 'csi_engine_slow')
    views check: pass: the model's 271 pins match the LEF's 271 signal pins in name and direction
    views check: bounded by set_max_delay alone: rst_n rst_ring_n u_block/rst_n u_block/rst_ring_n
    views check: 530 port paths timed, worst of each in build/csi_engine/views_check/views_top_slow.rpt
    views check: timing slow: 9 passed, 0 failed
    views check: 0 of 8 steps failed

The reset pins have no input delay because the SDC bounds them only by ``set_max_delay 833``,
and the top times them under that bound.

Port figures
============

The top's timer reads these figures from each Liberty. Setup and hold are the largest over the
block's data inputs, and clock to output is the latest and the earliest over its outputs, all in ps
with the SDC's drivers and 4 fF loads:

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Corner
     - Clock
     - Setup
     - Hold
     - Clock to output, latest
     - Clock to output, earliest
   * - slow
     - clk
     - 96.9
     - 165.5
     - 614.1
     - 322.0
   * - slow
     - clk_ring
     - 80.6
     - 178.4
     - 593.4
     - 427.9
   * - typical
     - clk
     - 43.3
     - 125.2
     - 448.6
     - 236.6
   * - typical
     - clk_ring
     - 28.6
     - 146.9
     - 421.8
     - 316.0
   * - fast
     - clk
     - 13.9
     - 106.6
     - 363.0
     - 187.9
   * - fast
     - clk_ring
     - -0.1
     - 132.1
     - 336.8
     - 253.9

The fast view has its own clock to output (187.9 ps earliest against 322.0 ps at slow), so the
corners did not mix. The hold and clock-to-output figures hold the block's clock insertion,
which in S6 was 239.3 ps on average at SS and 155.2 ps at FF for ``clk`` on the layout tool's
parasitics (``build/csi_engine/reports/6_final_clock.txt``), and 236.7 and 157.0 ps on the
sign-off parasitics (``runs/clock_report.txt``). An earlier version of this record gave 258.2
and 166.4 ps here, figures that the S6 report does not show. Because the top clocks the port delays at the
block's pins, its worst input hold slack was -156.6 ps at slow and -112.0 ps at fast, and its
worst output setup slack on ``clk`` was -129.8 ps at slow. A top that clocks the neighbouring
registers with the block's insertion, as the integration notes require, gains that insertion on
both.

Failure on a bad input
======================

A copy of the views folder whose LEF lacked pin ``ce_valid`` was read with
``make views-check VIEWS_CHECKED=/tmp/h_views_bad THREADS=4``. Six of the eight steps failed,
and make exited with status 2::

    views check: FAIL: every DEF pin is in the LEF (missing: 1 ce_valid)
    views check: FAIL: no label names a pin that the LEF lacks (1: ce_valid)
    views check: FAIL: the netlist's 271 ports match the LEF's 270 signal pins in name and direction
    views check: FAIL: the model's 271 pins match the LEF's 270 signal pins in name and direction
    views check: 6 of 8 steps failed

A second copy, with one ``*D_NET`` of the slow SPEF renamed and the fast Liberty removed, failed
two steps. The router's timer still found the renamed net by its pins, so only its warning
failed the SPEF step, and the missing Liberty failed the fast timing step as a check that could
not run.

Sensor timing in the router's timer
===================================

``scripts/sensor_timing.tcl`` ran in OpenROAD and in the router's timer on the same DEF, Liberty
and sign-off SPEFs. Both found the same start and end points for every worst path:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode and corner
     - Check
     - OpenROAD (ps)
     - Router (ps)
     - Difference (ps)
   * - func SS
     - input setup
     - 566.23
     - 566.20
     - -0.03
   * - func SS
     - input hold
     - 61.44
     - 61.47
     - +0.03
   * - func FF
     - input hold
     - 14.87
     - 14.88
     - +0.01
   * - shift SS
     - input setup
     - 9737.88
     - 9737.87
     - -0.01
   * - shift FF
     - output hold
     - 70.58
     - 70.59
     - +0.01

The other eleven checks differed by 0.03 ps at most. A run took 4 s in the router against 90 to
110 s in OpenROAD, so ``make sensor-timing`` now runs in the router. The rounded input hold at SS
reads 61.5 ps where ``runs/sensor_timing.txt`` has 61.4 ps.

Open items
==========

* The three SPEFs differ only in rounding, because the kit's extraction rules have one RC corner.
* The Liberty is written for func alone. Shift has no timing model.
* The written SDCs refer each port budget to a register clock pin of the netlist, so they do not
  apply to the Liberty, and the Liberty check reads ``constraints/func.sdc``.
* The timing read-back runs in the router's timer, which wrote the views. No second timer read
  them.
* The GDS check covers the outline and the pins. DRC and LVS of the layout are left to
  sign-off.
