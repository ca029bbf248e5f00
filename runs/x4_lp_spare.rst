==================================
Spare-cell base and ECO 2 runs
==================================

The spare-cell base (``csi_engine_x4_lp_spare``) is the low-power revision laid out again with
104 spare clusters, and ECO 2 (``csi_engine_x4_lp_eco2``) rewires eight of its spares so that
the STATUS3 counters saturate. Figures are the sign-off command's unless a project script is
named, at SS in func for setup and at FF in both modes for hold, and power on the workload at
TT.

B1 to B4: the base
==================

B1 is the first run, through routing, from the files of commit 8e1382e (``make
x4_lp_spare-route``, then ``signoff run -j 8 signoff/csi_engine_x4_lp_spare.toml``). Every
check passed but ``record``, which needs a recorded run, so B2 is the same routed DEF
(4e8593ae) signed off again with ``--record``: ``SIGNOFF PASS csi_engine_x4_lp_spare: 28
passed`` (``signoff_x4_lp_spare.txt``). The project's checks passed on it: the floorplan
checks at placement and after routing, the spare check (``spares_x4_lp_spare.txt``), the SRAM
gate check, equivalence with the RTL through the synthesized netlist, the scan balance and the
shift simulation through all 16 chains, the alarm latency and four-state reset simulations,
the clock gate bench, the sensor timing and IR, the crossbar and the worst paths
(``timing_x4_lp_spare.txt``), the clock report (``clock_report_x4_lp_spare.txt``) and the hand-off
views with their read-back. B3 signed off the same layout with the release bars (``signoff run -j 8
signoff/csi_engine_x4_lp_spare.toml --release --out build/signoff/xls_release`` at commit
41c3e1c): ``SIGNOFF PASS csi_engine_x4_lp_spare: 29 passed``, with ``record`` passed against B2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - L2 (revision, release 1.4)
     - B2 (base)
   * - Cells: synthesized, placed, routed
     - 85,106; 91,397; 96,924
     - 85,106; 93,375; 99,159
   * - Spares
     - none
     - 104 clusters, 1,976 cells, 192.6 um2
   * - Utilization, placed and routed
     - 61.5% and 62.5%
     - 61.9% and 62.9%
   * - Setup, func SS; TNS
     - +6.0 ps (``rpt_ready``); 0
     - +18.5 ps (``scan_in[5]`` into ``u_cfg_ring.forward_valid``); 0
   * - Hold at FF, func and shift
     - +10.0 ps
     - +11.9 ps
   * - ``clk`` insertion at SS, min, mean and max (project's clock report)
     - 238.4, 251.1 and 272.6 ps; late max 294.8, late skew 36.9 ps
     - 238.0, 248.4 and 264.6 ps; late max 283.7, late skew 25.6 ps
   * - ``clk`` insertion at FF, late max and late skew
     - 201.2 and 39.0 ps
     - 193.0 and 31.7 ps
   * - Workload power
     - 71.6 mW
     - 71.9 mW
   * - SRAMs and sensor; registers; clock tree; combinational
     - 22.4; 27.7; 11.8; 9.8 mW
     - 22.4; 27.8; 11.9; 9.8 mW
   * - Leakage (in the parts above)
     - 4.2 mW
     - 4.2 mW
   * - Power for the IR analysis (``power_mw``)
     - 143.6 mW
     - 143.9 mW
   * - IR drop, VDD and VSS; sensor pins
     - 0.99% and 1.11%; 0.70% and 0.80%
     - 0.99% and 1.06%; 0.70% and 0.80%
   * - SLVT share, routed
     - 8.4%
     - 8.2%
   * - Register to nearest cluster (project's spare check)
     - 
     - worst 20.0 um, 95th percentile 16.1 um (limit 25 um)

The 1,976 spares draw 0.15 mW in all on the workload, almost all of it the clock of the 104
spare flops, and their leakage at TT is 0.2 uW. The placer's result moved with the spare
stage, which is why setup and the tree's skew came out better than L2's; no spare sits on a
timed path. The drop by column is in ``ir_columns_x4_lp_spare.txt``, under 1.02% on VDD and
1.06% on VSS in every column. The spare map is ``spares_x4_lp_spare.png``, with the spares
marked over the placed base.

Two spare flops (clusters c082, over the ring node, and c083, added for reach beside it) are on
``clk_ring``, since their nearest register is. The tree builder clustered the spare flops with their neighbours, not
always on the nearest leaf: the farthest lies 33.2 um from its leaf buffer
(``spare_c001_flop``), so an ECO that uses it must time its clock as routed.

B4: the base with stubs on the spare pins
-----------------------------------------

B1 to B3 are the base before the stubs (routed DEF 4e8593ae), on which ECO 2 failed the
``frozen`` check on M1 (C6 to C8, below). B4 is the base with a VIA12 and M2 stub on every M1
pin of every spare (specification, Pin stubs), from a clean build of commit efd52b9's files:
``make x4_lp_spare-signoff SIGNOFF_ARGS=--record``. Placement, the tree and global routing are
B2's to the bit (the same global-route summary); detailed routing places 6,240 stubs, 724 of
them off their pin's preferred access point, and the final stage routes again the 22 nets whose
87 stubs its repair had moved. Routed DEF 0c687e93, rebuilt equal by the run's own DEF-hash
check. ``SIGNOFF PASS csi_engine_x4_lp_spare: 28 passed`` (``signoff_x4_lp_spare.txt``), and
every project check passed, the spare check with its new rule ``pin stubs`` among them
(``spares_x4_lp_spare.txt``). B5 signed off the same layout with the release bars (``signoff run
-j 8 signoff/csi_engine_x4_lp_spare.toml --release --out build/signoff/xls_release`` at commit
67c3d6b): ``SIGNOFF PASS csi_engine_x4_lp_spare: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, with ``record`` passed against B4.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - B2 (no stubs)
     - B4 (stubs)
   * - Cells: placed; routed
     - 93,375; 99,159
     - 93,375; 99,153
   * - Utilization, placed and routed; SLVT share routed
     - 61.9% and 62.9%; 8.2%
     - 61.9% and 62.9%; 8.2%
   * - Setup, func SS; TNS
     - +18.5 ps; 0
     - +17.0 ps (``scan_in[5]`` into ``u_cfg_ring.forward_valid``); 0
   * - Hold at FF, func and shift
     - +11.9 ps
     - +11.9 ps
   * - ``clk`` insertion at SS, min, mean and max; late max and skew
     - 238.0, 248.4 and 264.6 ps; 283.7 and 25.6 ps
     - 238.3, 248.6 and 264.8 ps; 284.0 and 25.5 ps
   * - ``clk`` at FF, late max and late skew
     - 193.0 and 31.7 ps
     - 193.0 and 31.6 ps
   * - Workload power; for IR
     - 71.9 mW; 143.9 mW
     - 71.9 mW; 143.9 mW
   * - IR drop, VDD and VSS; sensor pins
     - 0.99% and 1.06%; 0.70% and 0.80%
     - 0.99% and 1.06%; 0.70% and 0.80%
   * - Sensor interface, worst hold at FF
     - 17.2 ps
     - 17.3 ps
   * - Wire length (signal nets)
     - 663,050 um
     - 663,283 um
   * - Wiring faults away from the listed stub joints; router markers
     - 0; 0
     - 0 (5,458 at the joints); 0

``python3 scripts/power_parts.py build/signoff/csi_engine_x4_lp_spare/power/instances.tsv`` on
B4 splits the workload's instances into SRAMs and sensor 21.87 mW, registers 27.67, clock tree
and gates 11.59, combinational 10.08 and spares 0.15 mW, with 4.22 mW of leakage in them; the
power check adds the sensor's stated 0.5 mW to reach 71.9 mW. The clock report is
``clock_report_x4_lp_spare.txt``, the sensor, crossbar and worst paths
``timing_x4_lp_spare.txt`` and the drop by column ``ir_columns_x4_lp_spare.txt``, all of B4.

C1 to C9: ECO 2
===============

C1 to C5 are runs of the ECO stage on B2's routed database (``make eco2-final``), each judged on
the stage's own timing on the router's extraction. C1 to C4 ran with earlier forms of the mapping
script, before commit d997338, and C5 with that commit's. Every one routed its changed nets on M2 to M5
with no marker; they differ in where the saturation gates sit and which gates they are.

.. list-table::
   :header-rows: 1
   :widths: 6 44 14 14 22

   * - Run
     - Mapping
     - Setup through the new gates
     - Setup of the block
     - Cause
   * - C1
     - NOR4, NOR4, NAND2 and AND2 of one cluster near the counter, ANDed into the enable net
     - -19.0 ps
     - -19.0 ps
     - the enable's inverter drove the long wire to the cluster and back (113 ps), and the
       AND2 took 133 ps
   * - C2
     - as C1, with an AOI22 on the enable's complement in place of NAND2 and AND2
     - -269.6 ps
     - -269.6 ps
     - the register's own QN pin drove about 95 um to both clusters (224 ps clock to output)
   * - C3
     - NOR4 pair near the counter, AOI22 near the enable's sinks
     - -614.2 ps
     - -614.2 ps
     - each NOR4xp25 drove a 70 um wire (477 ps)
   * - C4
     - NOR4 pair and AND2 near the counter, NOR2 on the complement near the sinks
     - -40.9 ps
     - -40.9 ps
     - the AND2 and the NOR2 still cost 201 ps on the counter's own path
   * - C5
     - NOR4 pair and AND2 near the counter, OR2 on a low enable cut near its sinks
     - +141.6 ps
     - +6.4 ps (the base's)
     - one OR2x2 on the enable; only the AND2x2's output crosses the distance

The low enable cut replaces the rebuffered inverter's role on the counter's path, so the OR2
adds one gate and no inverter. The mapping is in ``map_eco2.txt``: reports sent cut at
``_054010_`` (three sinks), full from cluster c041 and the OR2 of c082; reports omitted cut at
``_053834_`` (one sink), full from c081 and the OR2 of c062. Twelve cells are rewired: the
eight spares (two NOR4, an AND2 and an OR2 for each counter) and four base cells whose input
moves to a new enable (``_121633_``, ``_121634_``, ``_141693_`` and ``rebuffer4995``). The 16
counter flops gain a load on their QN nets, and 30 nets are rerouted. The stage rebuilt
C5's routed DEF (753907ec) from a fresh patched synthesis and a fresh edit, so it repeats.

C6 is the whole sign-off of C5's layout with ``--record``: 28 checks passed, and ``frozen``
failed on ``layer/M1`` alone, with 27 new VIA12s on the pins that the ECO
reaches. The M1 mask is the base's all the same: the layer comparison of the merged layouts finds
nine more M1 shapes, each an enclosure inside a pin's M1, and no change of the merged M1 area
(``masks_eco2.txt``). A metal-only change cannot reach a spare's pins without new VIA12s, so the
item stands as a ``tool:`` row of ``signoff/pending``, added after C6 started, and the layer
comparison stands in for it. C7 signed off the same layout again with the row in place
(``signoff_eco2.txt``): ``SIGNOFF OPEN csi_engine_x4_lp_eco2: 29 passed; open: frozen``, with
``record`` passed against C6's figures. C8 ran it with the release bars (``--release --out
build/signoff/e2_release`` at commit 428da2d), which leave nothing open: ``SIGNOFF FAIL
csi_engine_x4_lp_eco2: 29 passed; failed: frozen``, the same item alone. Until the row is
settled, the release run fails at this level.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - B2 (base)
     - C6 (ECO 2)
   * - Cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0 (``frozen`` base layers and clock tree unchanged)
   * - Spares used
     - 0 of 1,976
     - 8 of 1,976 (``spares_eco2.txt``)
   * - Nets rerouted
     - 
     - 30 (goal at most 30), on M2 to M5 alone
   * - Changed masks
     - 
     - M2, M3, M4, M5, V1, V2, V3, V4
   * - Setup, func SS
     - +18.5 ps
     - +18.6 ps (``scan_in[5]``, as in the base)
   * - Hold at FF, both modes
     - +11.9 ps
     - +11.9 ps
   * - Reports sent, worst setup at SS and hold at FF into its bits
     - +192.9 and +41.5 ps
     - +141.6 and +47.8 ps
   * - Reports omitted, worst setup at SS and hold at FF into its bits
     - +237.7 and +34.9 ps
     - +168.2 and +40.2 ps
   * - Workload power; for IR
     - 71.9 mW; 143.9 mW
     - 71.9 mW; 143.9 mW
   * - IR drop, VDD and VSS; sensor pins
     - 0.99% and 1.06%; 0.70% and 0.80%
     - 0.99% and 1.06%; 0.70% and 0.80%
   * - ``clk`` late insertion and skew at SS
     - 283.7 and 25.6 ps
     - 283.7 and 25.6 ps
   * - Coverage, lines and branches; mutants
     - 1,793 of 1,798 and 797 of 799; 28 of 30 and 19 of 20
     - 1,794 of 1,799 and 799 of 801; 28 of 30 and 19 of 20; 37 of 37 saturation mutants
       (``make eco2-mutants``)

The counters' figures come from ``make eco2-counter-timing``, on the router's extraction. The
project's checks passed on C6's layout: equivalence with the patched RTL through its
synthesis, the spare check with the used spares let off their ties, the SRAM gate check, the
mask comparison, the sensor timing and IR, the crossbar, the worst paths, the clock report, the
alarm latency and four-state reset simulations and the clock gate bench on the patched RTL.
``eco2_nets.png`` shows the 30 rerouted nets and the used spares over the base, and
``eco2_nets_zoom.png`` their area.

C9: ECO 2 on the base with pin stubs
------------------------------------

C6 to C8 showed that the ``frozen`` item ``layer/M1`` judges M1 shapes by place: of the 30
changed nets, the three whose new VIA12 landed where the base had a via were not counted, and
27 were. The ``tool:`` row that C7 and C8 ran with was therefore not a fault of the command, and
it is removed. The cause was the base (review row Y9), which B4 mends with a stub on every
spare pin; the ECO stage now reaches every pin of its changed nets on M2 through the base's
VIA12s, and a new net that a spare drives keeps that output's stub net name (``spare_c041_nor4_0_y``
and so on; the mapping report still gives the mapping's own names, ``eco2_*``).

C9 is ``make eco2-signoff SIGNOFF_ARGS=--record`` at commit efd52b9's files on B4's routed
database: a fresh patched synthesis, mapping, edit, routing of the 30 changed nets (252 pin
connections met by block pins on the base's VIA12s) and the whole sign-off. Routed DEF
a46ea37e. ``SIGNOFF PASS csi_engine_x4_lp_eco2: 29 passed`` (``signoff_eco2.txt``), with
``frozen`` passing all 16 items, and every project check passed: equivalence with the patched
RTL through its synthesis, the spare check (6,208 stubs of the unused spares in place), the
mask comparison, the SRAM gate check, scan shift, the sensor timing and IR, the crossbar, the
worst paths, the clock report, the simulations, the clock gate bench and the 37 saturation
mutants.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - B4 (base)
     - C9 (ECO 2)
   * - Cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - ``frozen`` items; nets rerouted
     - 
     - 16 of 16; 30 (goal at most 30), on M2 to M5 alone
   * - Changed masks
     - 
     - M2, M3, M4, M5, V2, V3, V4 (M1 and V1 unchanged, ``masks_eco2.txt``)
   * - Spares used
     - 0 of 1,976
     - 8 of 1,976 (``spares_eco2.txt``)
   * - Setup, func SS; hold at FF
     - +17.0 ps; +11.9 ps
     - +17.0 ps; +11.9 ps
   * - Reports sent, worst setup at SS and hold at FF into its bits
     - +194.2 and +41.5 ps
     - +142.5 and +47.7 ps
   * - Reports omitted, worst setup at SS and hold at FF into its bits
     - +244.4 and +34.9 ps
     - +171.1 and +40.4 ps
   * - Workload power; for IR
     - 71.9 mW; 143.9 mW
     - 71.9 mW; 143.9 mW

The counters' figures come from ``make eco2-counter-timing`` on the router's extraction
(``map_eco2.txt``). ``eco2_nets.png`` and ``eco2_nets_zoom.png`` are C9's rerouted nets over
the base. C9 was not run with the release bars.

DRC draws
=========

The sign-off's DRC deck runs on 105 of the die's 525 windows, drawn by its seed. On B4's routed
DEF (0c687e93) four further draws ran, each as::

    signoff run -j 3 signoff/csi_engine_x4_lp_spare.toml --only drc --seed N --out build/signoff/xls_drc_seedN

for N = 1 to 4, and on C9's (a46ea37e) two, with ``signoff/csi_engine_x4_lp_eco2.toml`` and
``--out build/signoff/e2_drc_seedN``. ``scripts/drc_windows.py`` tells the windows apart by the
box around the via cuts of each window layout that the deck read (``drc/window*.gds`` of each
run). The draws take the same windows on every layout of this outline; B2's five draws (before
the stubs) covered the same 269.

.. list-table::
   :header-rows: 1
   :widths: 22 16 20 42

   * - Draw
     - Windows (new)
     - Judged markers
     - Markers in rules that stock blocks break
   * - B4 (default seed)
     - 105 (105)
     - 0
     - 103,115 in 15 rules
   * - B4, seed 1
     - 105 (73)
     - 0
     - 107,653 in 15 rules
   * - B4, seed 2
     - 105 (39)
     - 0
     - 102,792 in 15 rules
   * - B4, seed 3
     - 105 (32)
     - 0
     - 104,774 in 15 rules
   * - B4, seed 4
     - 105 (20)
     - 0
     - 105,591 in 15 rules
   * - C9 (default seed), seeds 1 and 2
     - 105, 105, 105 (105, 73, 39)
     - 0
     - 103,115, 107,653 and 102,792 in 15 rules, the base's counts

Together the base's five draws covered 269 of the 525 windows and ECO 2's three 217, and none
found a marker of a class that a stock block doesn't break. The other 256 windows of the base
and 308 of ECO 2 were not checked by the deck, and whether ECO 2's draws hold its rerouted nets
was not checked.

Not checked
===========

* Every DRC window outside the draws above.
* ECO 2's stage timing (C1 to C5) is the router's extraction, not sign-off's; C6 and C7 give
  sign-off's figures for the block, and the counters' own figures are the router's.
* The spare flops are not timed as used, since none is; an ECO that uses one must time its clock
  as routed.
