===========================
Four-engine derivative runs
===========================

The derivative ``csi_engine_x4`` was synthesized, placed and taken to GDS on one machine, and
two whole sign-off runs of ``signoff/csi_engine_x4.toml`` decided its first pass. A third
repeated the second from a fresh build. Each run's
layout is the full flow from the floorplan (``make x4-route``, about four minutes on eight
threads), and each sign-off took about 24 minutes with eight jobs.

Trial synthesis and placement
=============================

The patched copy with four engines synthesized to 85,249 cells: 85,216 standard cells, of
which 19,456 are registers, and the 32 SRAMs and the sensor. The derivative's estimate is
89,000 cells, so synthesis came 4.2% under it, and 10,744 cells over release 1.0's 74,472
with three engines. The synthesis estimate missed the clock by 3.7% on ideal clocks and
fan-out wires, on a port path from the core reset synchronizer to ``desc_ready``, which is
timed from the mean clock arrival once the tree is built.

Placement with the scan flops swapped in, the clock gates, 5% OCV and the uncertainties gave
91,650 cells at 61.5% utilization and +28.6 ps of setup at SS, inside engine 1's multiplier
(``weight`` to ``product_ii``). The crossbar's stage-4 paths had 108 to 150 ps, the codebook
reads 252 to 352 ps and the alarm copies 316 ps, so no path of the derivative's sources needed
work before routing.

Sign-off runs
=============

.. list-table::
   :header-rows: 1
   :widths: 6 14 80

   * - Run
     - Verdict
     - Cause and fix
   * - X1
     - FAIL
     - The first full pass, with the outline derived from the netlist and the scheduler's
       SRAMs at the north edge. 25 checks passed, setup +9.8 ps and hold +12.2 ps.
       ``ir``: "drop/VDD: 2.1089 % (at most 2), 14.8 mV at u_csi_sched.u_job_ram.u_macro
       (73.843, 197.52)". On this outline the north edge is 19.4 um beyond the last bump
       row (the block's: 13 um), and the job SRAM stood between two VDD bumps. ``routing``:
       "rules/Rect_Only/M7: 4 ... clock_root_out at 122.624 126.288 um". The trunk, with its
       wide rule, ran on the M7 track beside a strap pair that lies on this outline's centre
       line (the strap edge 0.23 um away), and jogged by one track at 126.3 um and again at
       102.0 um, which the rule forbids for that width. Which shape made the router jog was
       not found; with the straps moved by half a pitch, X2 has no marker. ``lock``: the layout had been made through
       edits to the block's flow scripts, which are held as released; the derivative now
       lays out from a folder of its own with those scripts unchanged. ``record``: no row.
   * - X2
     - PASS
     - With ``--record``. The job and state SRAMs stand on the last bump row where a VSS
       bump meets a VDD bump, the M7 straps move by half their pitch, the outline is frozen,
       and the review's floorplan findings are fixed (sum channels of 15.4 um, 4 um beside
       the codebook pairs). 28 checks passed: setup +17.9 ps (func SS), hold +12.0 ps (FF),
       IR 1.76% and 1.54%, no router marker, no deck violation in the sampled windows,
       LVS clean, 97,548 cells at 62.6% utilization, 158.4 mW.
   * - X3
     - PASS
     - ``make x4-signoff`` on the tree of beb652e: a fresh build, the whole sign-off and
       every project check in one target. The routed DEF equals X2's (sha256 046486c1), the
       ``record`` check found all 16 figures as X2 recorded them, 29 checks passed, and the
       target's own checks all passed. It took 33 minutes.
   * - X4
     - PASS
     - The clock branches balanced with the trunk layer's wire values (``x4/flow/cts.tcl``),
       on the tree of fc27edb. On X2 the branches' mean arrivals at SS lay 40 ps apart once
       routed, from 259.8 ps under the report formatter's clock gate to 299.2 ps under
       engine 2's, although the tree had padded them to within 6 ps. The placement estimate
       prices the nets above the leaves, which run on M6 and M7, with the signal wire's
       values, and the farther a clock gate or tap stood from the centre buffer, the later
       it looked: 31.6 ps too late at the report formatter's gate, 26.6 ps at engine 1's.
       Priced with M7's values the same database came within 6.2 ps of the sign-off
       parasitics at every gate and tap. The rebalanced tree keeps its insertion under the
       limit. 29 checks passed, with the record of X2 held: setup +26.5 ps, hold +11.7 ps,
       IR 1.76% and 1.54%. The router's extraction gave a late skew of 35.9 ps at SS, where
       X2's gave 59.4 ps.
   * - X5
     - PASS
     - With ``--record``, on the tree of 47f4d19: the RTL patch that opens the ports only on
       a configuration transfer that left the ring after the core reset ended, with X4's
       clock tree. The reset case's write check, run on the earlier RTL, saw the first
       trigger after a held core reset judged against the CPU_TOTAL from before the write
       (*Batura-CSI verification*, Reset cases). Synthesis gave 85,112 standard cells, and
       the layout 97,023 cells at 62.5%. 28 checks passed: setup +6.4 ps (func SS, on
       ``scan_in[6]`` into the ring's hold register, behind two hold buffers of shift mode),
       the worst path inside ``clk`` +29.4 ps, hold +12.3 ps (FF), IR 1.76% and 1.53%, no
       router marker, 157.8 mW. The bench of this run had the patches up to 50 and the RTL
       patch, because the reset cases were being rewritten for the patched RTL; with them,
       ``--only design,bench,coverage,mutants`` passed on the same RTL (12 runs, coverage
       99.7%, mutants 28 of 30 and 19 of 20). Every project check passed on its layout and
       parasitics.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - X1
     - X2
     - X5
     - Limit or target
   * - Setup, func SS
     - +9.8 ps
     - +17.9 ps
     - +6.4 ps
     - >= 0
   * - Hold, FF, both modes
     - +12.2 ps
     - +12.0 ps
     - +12.3 ps
     - >= 0
   * - VDD and VSS drop
     - 2.11%, 1.72%
     - 1.76%, 1.54%
     - 1.76%, 1.53%
     - 2%
   * - Sensor pins, VDD and VSS
     - 0.66%, 0.75%
     - 0.72%, 0.82%
     - 0.71%, 0.81%
     - 2%
   * - Router markers
     - 4
     - 0
     - 0
     - 0
   * - Clock late skew at SS over every sink (sign-off parasitics)
     - not measured
     - 48.0 ps
     - 29.7 ps
     - 45 ps target, 60 ps limit
   * - Clock late insertion at SS, largest
     - not measured
     - 307.2 ps
     - 278.7 ps
     - 380 ps
   * - Power
     - 158.8 mW
     - 158.4 mW
     - 157.8 mW
     -
   * - Crossbar stage 4, worst engine
     - 123.6 ps
     - 98.8 ps
     - 103.9 ps
     - >= 0

Project checks on X5
====================

Each ran on the routed block of X5 and, where timing is involved, on the parasitics of its
sign-off run. X2's figures, which these replace, are in the table above.

* Floorplan check on the placed and the routed DEF: 19 of 19 passed, utilization 61.5% and
  62.5%, SLVT 4.8% placed and 5.7% routed, pins on their edges, M7 the top signal layer.
* Scan balance and shift: 16 chains of 1,214 and 1,215 flops, and the shift simulation of the
  routed netlist passes through every chain.
* Clock insertion and skew over every flop, SRAM and the sensor pin: at SS at most 278.7 ps
  late insertion and 29.7 ps late skew, at FF 189.7 ps and 34.0 ps
  (``clock_report_x4.txt``). The latest sink is still a sum SRAM.
* IR at the sensor pins: 0.71% (VDD) and 0.81% (VSS).
* Sensor interface in both modes: input hold at least 16.4 ps (FF), setup at least 536.6 ps
  (SS); output hold at least 69.1 ps (``sensor_timing_x4.txt``).
* Equivalence of the routed netlist with the derivative's RTL: proved in 74 s.
* Alarm latency on the derivative's RTL: 3 cycles over 28 alarms with reads in flight, and
  no control output unknown after a power-up from unknown state (``make x4-sims``).
* Crossbar timing: stage 1 at least 131.4 ps and stage 4 at least 103.9 ps over the four
  engines (``crossbar_x4.txt``).
* Hand-off views and their read-back: 0 of 11 steps failed (``make x4-views-check``).
* The routed DEF's hash, db84a718, is the one that ``x4/released_def.sha256`` holds for
  release 1.2 (``make x4-released-check``).

The scan shift and reset simulations now take the top's name. Each was seen to fail on a bad
one: the shift test given ``csi_engine`` for the derivative's netlist stops with "netlist module
is csi_engine_x4, not csi_engine", and the reset simulation given a top that doesn't exist fails
``reset_x``. The crossbar report is a report only, and fails only when it finds no engine.

Hand-off views
==============

``make x4-views`` wrote the derivative's views from X5's routed database, and ``make
x4-views-check`` read them back in 11 of 11 steps, as X6 did again from its clean clone. The
LEF is 244.512 x 203.040 um with 273 pins, equal to the DEF in outline, names, directions,
layers and shapes (155 pins on M5, 116 on M6, VDD and VSS on M9). The GDS has one top cell
``csi_engine_x4`` at the origin with every pin labelled on its LEF layer inside its LEF shape.
The netlist links with 271 ports equal to the LEF's signal pins, and each SPEF annotates every
loaded net. Each corner's Liberty, func and shift, links in a top of its own and has the LEF's
271 signal pins. The top's timer read these port figures from the func Liberty, in ps:

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Corner
     - Clock
     - Setup, largest
     - Hold, largest
     - Clock to output, latest
     - Clock to output, earliest
   * - slow
     - clk
     - 86.4
     - 130.2
     - 689.3
     - 329.5
   * - slow
     - clk_ring
     - 177.5
     - 161.2
     - 678.2
     - 420.5
   * - typical
     - clk
     - 36.4
     - 106.3
     - 509.6
     - 242.5
   * - fast
     - clk
     - 12.0
     - 103.2
     - 411.1
     - 193.0

The hold and clock-to-output figures hold the clock insertion, as for the block. The slow
Liberty's ``clk`` tree arcs run from 206.6 to 238.1 ps (min) and 251.1 to 282.6 ps (max) over
its input transitions, against sign-off's 230.0 ps min and 259.8 ps max at SS without
derates. The views are written on the router's extraction, not on sign-off's, and no step
compares the Liberty's arcs with sign-off's port paths number by number. Not read back
either: the two written SDC files, for which the timing steps read ``constraints/func.sdc``
and ``constraints/shift.sdc``, and ``pin_order.txt``, a copy of the floorplan's table.

The views are those of the block with a shift-mode Liberty of each corner added, as release
1.1 has them, and ``make x4-views-check`` reads them back in the block's eight steps and three
more for the shift models. On a copy of the views without the slow shift model the target
failed with "views check: shift slow: can't read build/x4_views_bad/csi_engine_x4_shift_slow.lib"
and "views check: 1 of 11 steps failed".

DRC draws on the release layout
===============================

The sign-off's DRC deck runs on 105 of the die's 525 windows, drawn by its seed. On the
routed DEF of release 1.2 (sha256 db84a718, run X5) four further draws ran, each as::

    signoff run -j 3 signoff/csi_engine_x4.toml --only drc --seed N --out build/signoff/x4_drc_seedN

for N = 1 to 4. Each window was identified by the centre of the V1 shapes in the window
layout that the deck read (``drc/window*.gds`` of each run, read with KLayout).

.. list-table::
   :header-rows: 1
   :widths: 22 16 20 42

   * - Draw
     - Windows
     - Judged markers
     - Markers in rules that stock blocks break
   * - X5 (default seed)
     - 105
     - 0
     - 100,987
   * - Seed 1
     - 105
     - 0
     - 107,105
   * - Seed 2
     - 105
     - 0
     - 102,626
   * - Seed 3
     - 105
     - 0
     - 105,931
   * - Seed 4
     - 105
     - 0
     - 104,495

Together the five draws covered 271 of the 525 windows, and none found a marker of a class
that a stock block doesn't break. Every draw's markers lie in the same 15 rules:
LIG.LISD.S.7, LIG.S.4-5, LIG.SDT.S.8, M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5, V0.S.1, V1.S.4
and the via enclosure rules V2.M3.AUX.2 and V4.M5.AUX.2 to V7.M8.AUX.2. The other 254 windows
were not checked by the deck.
