================
Speed grade runs
================

The speed grade ``csi_engine_x4_1300`` was laid out from the derivative's sources and scripts
with its own constraints and settings (``make x4_1300-route``, about seven minutes on eight
threads), and each run is a whole sign-off of ``signoff/csi_engine_x4_1300.toml`` with eight
jobs, about 25 minutes. Figures are sign-off's own, at SS in func unless named.

G1, the first run
=================

G1 (commit 4c05775) is the derivative at 769 ps with nothing else changed: the derivative's
RTL, floorplan, grid and scripts, its constraints with the new period, bounds and budgets, and
synthesis against them. Nothing failed on timing. The thinnest classes were the idle scan
inputs into the first ring registers of chains 6 and 7 under the crossing bound, and
``rpt_ready`` into the formatter:

.. code-block:: text

   scan_in[6] (input)   u_cfg_ring.forward_valid$_SDFF_PP0_/SI (SDFHx2_ASAP7_75t_L)       0.0113
   scan_in[7] (input)   u_cfg_ring.status_copy[22]$_DFFE_PP_/SI (SDFHx2_ASAP7_75t_L)      0.0161
   rpt_ready (input)    u_rpt_format.prefetch_count[1]$_SDFF_PP0_/D (SDFHx3_ASAP7_75t_R)  0.0295

The worst core path into each unit is in ``near_paths_g1.txt``, beside X6's in
``near_paths_x6.txt``: the engines +43.2 ps, the L1 port +53.4, the scheduler +80.2 and the
reduction +86.6, against X6's +36.3, +80.1, +53.2 and +70.4 at 833 ps. Synthesis and repair
against 769 ps recovered the 64 ps that the core paths lost.

Three checks failed. ``power``: "the workload test=workload runs clk at 0.833 ns, and the
mode func signs it off at 0.769 ns", so the configuration now passes the bench
``+period_ns=0.769`` for the workload, and ``ir`` could not run without that power.
``record``: the level had no row yet. With the workload at 769 ps (``--only power,ir``) the
block drew 171.0 mW and dropped 1.90% (13.3 mV) on VDD, at the scheduler's state SRAM, with
the job SRAM, the formatter's buffers and the logic beside them at 9 to 12 mV, all north of
the last bump row.

The drop-in comparison of G1's routed DEF with release 1.2's found the 82 channel-estimator
pins on the west edge 4.864 um lower (``ce_data[0]`` at y = 111.888 um instead of 116.752
um). The placer sets each interface's pins inside its span, and it chose another spot for
this netlist.

G2, the closing run
===================

G2 (layout of commit 58c1762, routed DEF fa6dbddd) made three changes, each for a finding of G1:

* Every signal pin is placed from ``x4_1300/pins.txt``, written by ``scripts/pin_table.py``
  from release 1.2's routed DEF. The floorplan's 273 pins equal release 1.2's.
* A chain input in func counts from the clock of its chain's first register, so the idle
  inputs into ring registers are timed on ``clk_ring`` and are no crossing.
* The M5 straps are doubled over the scheduler's and the formatter's columns and the M6
  straps over the north rows.

Sign-off passed every check but ``record``, for which the level had no row yet:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 477 s
   PASS  ir           2 of 2 items passed, 1083 s
   PASS  drc          3 of 3 items passed, 1397 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL csi_engine_x4_1300 (not signed off): 28 passed; failed: record

The denser straps took the drop from 1.90% to 1.39% on VDD (13.3 to 9.7 mV at the state SRAM)
and from 1.66% to 1.31% on VSS, at 171.4 mW. The sensor's pins drop 0.72% and 0.82%
(``scripts/sensor_ir.py``). With the scan inputs on ``clk_ring``, no bounded or scan-port
path comes within 64 ps (``near_paths_g2.txt``), and the worst crossing has +347.7 ps. The
worst path is now ``rpt_ready`` into the formatter's prefetch count at +14.3 ps, then the
engines' power stage at +22.8 ps (``worst_paths_x4_1300.txt``). The project's checks all
passed on G2's layout and parasitics: the drop-in comparison ("PASS: csi_engine_x4 outline
244.512 x 203.040, 273 pins, 346 shapes and 75 M9 straps as in release 1.2"), the floorplan
checks placed and routed (SLVT share 11.3% of the routed cells), the shift simulation
through all 16 chains, the alarm latency and four-state reset simulations, the views'
read-back (0 of 11 steps failed), the clock insertion over every flop, SRAM and the sensor
pin (late at most 288.4 ps, skew 33.2 ps at SS, ``clock_report_x4_1300.txt``), the sensor
interface (worst hold 18.4 ps at FF, ``sensor_timing_x4_1300.txt``) and the crossbar
(worst 170.8 ps, ``crossbar_x4_1300.txt``).

G3, the recorded run
====================

G3 (commit 473899c) signed off G2's layout again with ``--record``, which wrote the speed
grade's row into ``signoff.csv``. Every figure equals G2's:

.. code-block:: text

   SIGNOFF PASS csi_engine_x4_1300: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

G4, the release run of release 1.3 from a clean clone of 6b46e17, rebuilt G2's routed DEF
(fa6dbddd) and repeated every figure with the release bars (``release.rst``,
``signoff_x4_1300.txt``).

Before and after
================

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - X6 (833 ps)
     - G1 (769 ps)
     - G2 (769 ps)
   * - WNS, func SS
     - +6.4 ps
     - +11.3 ps
     - +14.3 ps
   * - TNS
     - 0
     - 0
     - 0
   * - Failing endpoints
     - none
     - none
     - none
   * - Scan inputs (crossing bound)
     - +6.4 ps
     - +11.3 ps
     - no crossing
   * - Port paths (``rpt_ready``)
     - +29.5 ps
     - +29.5 ps
     - +14.3 ps
   * - Engine datapath
     - +36.3 ps
     - +43.2 ps
     - +22.8 ps
   * - Hold, FF, both modes
     - +12.3 ps
     - +12.1 ps
     - +11.9 ps
   * - Power
     - 157.8 mW
     - 171.0 mW
     - 171.4 mW
   * - IR drop, VDD and VSS
     - 1.76%, 1.53%
     - 1.90%, 1.66%
     - 1.39%, 1.31%
   * - Routed cells
     - 97,023
     - 96,992
     - 97,387
   * - Pins as in release 1.2
     - 273
     - 191
     - 273

DRC draws
=========

The sign-off's DRC deck runs on 105 of the die's 525 windows, drawn by its seed. On G2's
routed DEF (fa6dbddd, the layout of G3) four further draws ran, each as::

    signoff run -j 3 signoff/csi_engine_x4_1300.toml --only drc --seed N --out build/signoff/x13_drc_seedN

for N = 1 to 4. Each window was told apart by the bounding boxes of its V1 shapes, or of its
other local shapes where it had no V1, in the window layout that the deck read
(``drc/window*.gds`` of each run, read with KLayout); each draw gave 105 distinct windows.

.. list-table::
   :header-rows: 1
   :widths: 22 16 20 42

   * - Draw
     - Windows
     - Judged markers
     - Markers in rules that stock blocks break
   * - G3 (default seed)
     - 105
     - 0
     - 113,653 in 15 rules
   * - Seed 1
     - 105
     - 0
     - 113,698 in 16 rules
   * - Seed 2
     - 105
     - 0
     - 110,469 in 16 rules
   * - Seed 3
     - 105
     - 0
     - 114,494 in 16 rules
   * - Seed 4
     - 105
     - 0
     - 112,505 in 16 rules

Together the five draws covered 272 of the 525 windows, and none found a marker of a class
that a stock block doesn't break. The rules are release 1.2's 15 (LIG.LISD.S.7, LIG.S.4-5,
LIG.SDT.S.8, M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5, V0.S.1, V1.S.4, V2.M3.AUX.2 and
V4.M5.AUX.2 to V7.M8.AUX.2) and, in the four seeded draws, GATE.S.1. The other 253 windows
were not checked by the deck.

Not checked
===========

Sign-off's ``ir`` check needs routed nets ("extraction found no routed net" on the placed
DEF), so the drop was not estimated at placement. Every run was routed, and the drop of each
is its routed figure.
