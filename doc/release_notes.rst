==========================
Batura-CSI release notes
==========================

Release 1.6
===========

Release 1.6 mends four faults of the RTL (design review, Mends of release 1.6) in all seven
levels and lays each of them out again. Each keeps its release's cell name, ports, outline, pins,
M9 straps, bumps and constraints, so it is a drop-in replacement for the level it mends. The
mends are patches applied after each level's own (``fixes/``), so the released sources are
unchanged, and the block is now built from a mended copy of them:

* ``csi_engine``, run M7, routed DEF ba3b7775 (``eco/released_def.sha256``);
* ``csi_engine_eco1``, ECO 1's stage run again on M7's block, run M8, routed DEF 50382328;
* ``csi_engine_x4``, run M6, routed DEF e2ef58e3 (``x4/released_def.sha256``);
* ``csi_engine_x4_1300``, run M5, routed DEF 671b51d8 (``x4_1300/released_def.sha256``);
* ``csi_engine_x4_lp``, run F2, routed DEF 2f386650 (``x4_lp/released_def.sha256``);
* ``csi_engine_x4_lp_spare``, run F3, routed DEF e1a14a8c (``x4_lp_spare/released_def.sha256``);
* ``csi_engine_x4_lp_eco2``, ECO 2's stage run again on F3's base, run F4, routed DEF d5bac6dc
  (``eco/eco2/released_def.sha256``).

The unmended layouts are built by their commits: releases 1.0 to 1.3 (routed DEFs 592ff5fb,
be9029bb, db84a718 and fa6dbddd) by commit b6d93a3, the revision of release 1.4 (22e1422e) by
commit 6b27dfb, and the base and ECO 2 of release 1.5 (0c687e93 and a46ea37e) by commit eeba5ef.
The tree now builds the mended levels in their place. ECO 1's stage runs again on the mended
block, so no script or patch of those builds is left unused.

Changes from 1.5
----------------

* ``fixes/patches/10-rtl.patch``: each engine keeps a job owned by its report while the
  scheduler shows the slot ACTIVE or DRAIN (``report_open``), and units of a report that has left
  count in UNITS_DONE only, with their metrics dropped (Z2); the engines' pending cancel follows
  the scheduler's request (Z1); the engines report ``engine_busy`` for the scheduler's choice of
  an idle engine; the read-path assertions ignore the cycles before a core reset (Z3); each held
  word of the ring node loads in every cycle without a transfer in flight, so that only the
  request flop takes a reset as it asserts (Z4).
* ``fixes/patches/30-bench.patch``: the cases ``drain_alarm``, ``slot_reuse`` and
  ``short_resets``, chained after ``rank2``, ``snapshot`` and ``reset_core`` (verification,
  Mends of release 1.6). ECO 2's bench patch no longer carries the chaining, which the mends'
  bench adds.
* ``fixes/three_engine`` and ``fixes/three_engine_eco1``: the same three cases for the benches
  of ``csi_engine`` and ``csi_engine_eco1``. The derivative and the speed grade carry both
  patches of ``fixes/patches`` after their own.
* ``scripts/check_launch.py`` and its test: the held words' load cones, in every level's
  sign-off target and in CI. The crossing rows ``qualified`` and ``reset`` of every level state
  what now holds.
* The block is built from a mended copy (``make src``) and laid out from a folder of its own,
  whose ``flow/`` links the released scripts, with release 1.0's pins placed from a table
  (``block/pins.txt``) and 10 ps of setup in hand (``block/flow/closure.tcl``), which ECO 1 reads
  too (review rows Z10, Z11 and Z13). The derivative places release 1.2's pins from the speed
  grade's table and keeps 10 ps in hand too (``x4/flow/closure.tcl``).
* ECO 1's placement cuts only scan links whose second flop shifts from the first through buffers
  alone (Z14), and its frozen table is written again from its stage on the mended block.
* ``make block-signoff`` signs off the block and ECO 1; ``make signoff`` runs it and the six
  other levels' targets.
* ``x4_lp/flow/closure.tcl``: the revision's repairs keep 10 ps of setup in hand (review row Z7).
* ``scripts/eco_spare_map.py``: a cut may leave a shared inverter on its net and take the
  inverter's in-cone sinks to a new net with the complement (Z8). ECO 2 now rewires nine spares,
  moves eight pins and reroutes 31 nets, and its frozen goal follows.
* The interface, specification and integration notes give the bounds that the RTL meets for the
  status word's age, the status fields' events, writes around a core reset, the ready outputs
  after a short core reset, zero-count triggers and SYMBOL_LEN.

Figures, runs M5 to M8
----------------------

Each of the four earlier levels was signed off with the release bars on a fresh build at the
commit named in ``runs/fixes.rst``, and every project check of its target passed.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - Block (M7)
     - ECO 1 (M8)
     - Derivative (M6)
     - Speed grade (M5)
   * - Sign-off
     - SIGNOFF PASS, 29 checks, record 16 of 16
     - SIGNOFF PASS, 30 checks, ``frozen`` 7 of 7 items, record 16 of 16
     - SIGNOFF PASS, 29 checks, record 16 of 16
     - SIGNOFF PASS, 29 checks, record 16 of 16
   * - Setup, func SS; hold at FF
     - +9.3 ps; +12.2 ps
     - +8.3 ps; +12.2 ps
     - +10.0 ps; +12.0 ps
     - +25.1 ps at 769 ps; +11.7 ps
   * - Power on the workload at TT
     - 147.3 mW
     - 147.4 mW
     - 158.3 mW
     - 171.2 mW
   * - Static IR drop; sensor pins
     - VDD 1.78%, VSS 1.73%; 0.43% and 0.54%
     - VDD 1.78%, VSS 1.73%; 0.43% and 0.55%
     - VDD 1.77%, VSS 1.54%; 0.71% and 0.81%
     - VDD 1.39%, VSS 1.26%; 0.73% and 0.83%
   * - ``clk`` late insertion and skew at SS
     - 279.1 and 44.4 ps
     - 279.8 and 44.4 ps
     - 271.1 and 24.4 ps
     - 292.7 and 22.0 ps
   * - Sensor interface, worst hold at FF
     - 15.9 ps
     - 16.0 ps
     - 15.8 ps
     - 20.0 ps
   * - Cells, synthesized and routed
     - 75,045 and 85,229
     - 74,688 and 85,826 (815 added, 218 removed, 2,003 nets rerouted)
     - 84,819 and 96,480
     - 85,737 and 98,406
   * - SLVT share; utilization routed
     - 8.5%; 62.4%
     - 8.5%; 62.5%
     - 7.9%; 62.5%
     - 7.4%; 62.7%
   * - Scan chains
     - 16 of 1,120 and 1,121 flops
     - 16 of 1,120 to 1,140 flops
     - 16 of 1,219 and 1,220 flops
     - 16 of 1,219 and 1,220 flops
   * - Mutants; coverage of lines and branches
     - 27 of 30 and 19 of 20; 99.7% and 99.7%
     - 26 of 30 and 19 of 20; 99.7% and 99.8%
     - 27 of 30 and 19 of 20; 99.7% and 99.8%
     - 27 of 30 and 19 of 20; 99.7% and 99.8%
   * - Routed DEF; pins
     - ba3b7775; release 1.0's
     - 50382328; the block's
     - e2ef58e3; release 1.2's
     - 671b51d8; release 1.2's

Figures, runs F2 to F4
----------------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Revision (F2)
     - Base (F3)
     - ECO 2 (F4)
   * - Sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks, ``frozen`` 16 of 16 items
   * - Setup, func SS; hold at FF
     - +11.7 ps; +12.1 ps
     - +16.0 ps; +12.6 ps
     - +15.6 ps; +12.6 ps
   * - Power on the workload; for IR
     - 71.8 mW; 143.8 mW
     - 71.6 mW; 143.6 mW
     - 71.6 mW; 143.6 mW
   * - Static IR drop; sensor pins
     - VDD 1.19%, VSS 1.10%; 0.70% and 0.79%
     - VDD 1.08%, VSS 1.05%; 0.70% and 0.79%
     - as the base
   * - ``clk`` late insertion and skew at SS
     - 312.0 and 23.4 ps
     - 295.1 and 27.7 ps
     - as the base
   * - Cells
     - 84,710 synthesized, 97,584 routed
     - 84,710 synthesized, 99,084 routed, 2,014 spares in 106 clusters
     - 0 added, removed, moved or resized; 9 spares used
   * - Register to nearest cluster; pin stubs
     - 
     - worst 20.1 um, 95th percentile 16.1 um; 6,360
     - 
   * - Nets rerouted; masks changed
     - 
     - 
     - 31; M2 to M5 and V2 to V4
   * - STATUS3 counters, setup at SS (base, ECO)
     - 
     - +298.7 and +112.8 ps
     - +180.6 and +85.9 ps
   * - SLVT share; utilization routed
     - 9.2%; 62.6%
     - 7.6%; 62.9%
     - 7.6%; 62.9%
   * - Bench, coverage and mutants
     - 12 runs with the mends' cases; 99.7%; 27 of 30 and 19 of 20
     - as the revision
     - 12 runs; 99.7%; 27 of 30 and 19 of 20; 37 of 37 saturation mutants
   * - Abstract against release 1.2
     - equal
     - equal
     - equal

Known limits
------------

* The release run of the seven levels (``make signoff SIGNOFF_ARGS=--release`` on a clean clone)
  was not run, so release 1.6 is not made. Each level was signed off on a fresh build of its
  own: the three low-power levels by their targets (F2 to F4) and again with the release bars on
  those builds (F5 to F7, ``runs/release_bars_r16.txt``), the four earlier levels with the release
  bars (M5 to M8).
* The block's and ECO 1's exceptions cover 8 and 6 more endpoints than in releases 1.0 and 1.1,
  and those figures were recorded again; the likely cause, scan chains that now start on
  ``clk_ring`` in four places rather than two, was not traced endpoint by endpoint. ECO 1's
  setup margin, +8.3 ps on an idle scan input into the ring node, is the thinnest of the seven
  levels.
* The launch check reads the RTL only, and covers the two held words; the receiving side and
  the other crossings rest on the sign-off command's ``crossings`` check.
* The bench's weaknesses for the mends are listed in the verification notes: the late-drop tries
  hold the second report's job back to meet the window, the orphan-metric tries rest on one
  candidate with about 100 cycles of margin, and ``short_resets`` catches the third fault
  through the assertions alone.
* The DRC deck samples windows: the default draw and one seeded draw of each low-power layout
  covered 176 (revision) and 177 (base, ECO 2) of 525 windows with no judged marker, and the
  default draw of each of the four earlier levels' layouts passed; the other windows were not
  checked.
* Every limit of release 1.5 holds for the base and ECO 2, every limit of release 1.4 for the
  revision, and every limit of releases 1.0 to 1.3 for their levels, apart from the four faults.

Release 1.5
===========

Release 1.5 was not made: its levels were built and signed off at commit eeba5ef, and its
release run was not run. Release 1.6 replaces both levels with their mended layouts. Release
1.5 added two levels of the low-power revision, each a drop-in replacement for
``csi_engine_x4`` with release 1.2's cell name, ports, outline, pins, M9 straps, bumps and
constraints:

* ``csi_engine_x4_lp_spare``, the revision laid out again with 104 clusters of spare cells, as
  the base that goes to the fab, with a stub on every spare pin (run B4, routed DEF 0c687e93);
* ``csi_engine_x4_lp_eco2``, that base with one functional change in metal alone: the STATUS3
  counters saturate at 255 in place of wrapping (run C9, routed DEF a46ea37e).

Releases 1.0 to 1.4 are unchanged in it, and their routed DEFs keep the hashes 592ff5fb,
be9029bb, db84a718, fa6dbddd and 22e1422e.

Changes from 1.4
----------------

* The spare-cell base, with its specification (Spare-cell base), its integration notes and spare
  map, its review rows (Y1 to Y9) and its sign-off configuration and locked limits
  (``signoff/csi_engine_x4_lp_spare.toml``). The spare stage (``x4_lp_spare/flow/spares.tcl``)
  runs inside placement after scan stitching; ``scripts/check_spares.py`` checks the spares'
  mix, keep-outs, ties, chains and placement and every register's reach to a cluster.
* ECO 2, with its RTL, model and bench patches (``eco/eco2/patches``), its specification (ECO 2),
  its sign-off configuration, frozen table and locked limits
  (``signoff/csi_engine_x4_lp_eco2.toml``), its mapping onto spares
  (``scripts/eco_spare_map.py``), its edit, routing and final stages (``eco/eco2/flow``), the
  splice of the rerouted nets (``scripts/eco_splice.py``), the layer comparison of the merged
  layouts (``scripts/compare_masks.py``), the spare report (``scripts/spare_usage.py``) and its
  saturation mutants (``eco/eco2/tests/saturation_mutants.py``).
* STATUS3 in ECO 2: reports sent and reports omitted saturate at 255, each on its own
  (Batura-CSI interface, Configuration ring). The bench of ECO 2 expects the saturating values in
  the ring case and adds the case ``report_counts``.
* The scan shift test counts spare flops apart from the chains.
* Stubs on the spare pins: the base's routing stage draws a VIA12 and M2 stub on every M1 pin of
  every spare (``x4_lp_spare/flow/stubs.tcl``, with the base's own detailed-routing and final
  scripts), and ECO 2 reaches the pins of its changed nets through the base's VIA12s, so that M1
  and V1 keep their masks and the ``frozen`` check passes (review row Y9). The spare check gains
  the rule "pin stubs"; the wiring count (``tools/layout_hooks.tcl``) sets apart the faults at a
  level's listed stub joints; ``scripts/power_parts.py`` splits a run's workload power by part.

Figures of the new levels, runs B4 and C9
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Base (B4)
     - ECO 2 (C9)
   * - Sign-off
     - SIGNOFF PASS, 28 checks; with the release bars (B5) 29
     - SIGNOFF PASS, 29 checks, ``frozen`` 16 of 16 items
   * - Setup, func SS; hold at FF
     - +17.0 ps; +11.9 ps
     - +17.0 ps; +11.9 ps
   * - Power on the workload; for IR
     - 71.9 mW; 143.9 mW
     - 71.9 mW; 143.9 mW
   * - Static IR drop; sensor pins
     - VDD 0.99%, VSS 1.06%; 0.70% and 0.80%
     - as the base
   * - ``clk`` late insertion and skew at SS
     - 284.0 and 25.5 ps
     - as the base
   * - Cells
     - 85,106 synthesized, 99,153 routed, 1,976 of them spares
     - 0 added, removed, moved or resized; 8 spares used
   * - Register to nearest cluster; pin stubs
     - worst 20.0 um, 95th percentile 16.1 um; 6,240
     - 
   * - Nets rerouted; masks changed
     - 
     - 30; M2 to M5 and V2 to V4
   * - STATUS3 counters, setup at SS (base, ECO)
     - +194.2 and +244.4 ps
     - +142.5 and +171.1 ps
   * - SLVT share; utilization
     - 8.2%; 62.9% routed
     - 8.2%; 62.9% routed
   * - Abstract against release 1.2
     - outline, 273 pins with 346 shapes and 75 M9 straps equal
     - outline, 273 pins with 346 shapes and 75 M9 straps equal

Known limits
------------

* **Faults mended in release 1.6.** This release, as its commit builds it, has them (design
  review, Mends of release 1.6), and release 1.6 mends them in every level:
  a slot dropped just before or during an alarm and taken again under it loses its next report
  (Z1); a report taken on a slot while the previous report's unit still runs can be dropped as
  late, its drop abandons that unit, and such a unit's metric of a candidate beyond its own
  report's count can reach the next report (Z2); the read-path assertions fire in simulation
  after a core reset of one to three cycles (Z3); and a reset pin that falls at a handshake's
  launch edge can tear the configuration or status word that the transfer carries (Z4).
* The release run of the seven levels has not been run, so the release is not made. ECO 2 was
  not signed off with the release bars.
* The DRC deck samples windows: five draws covered 269 of the base's 525 windows and three
  draws 217 of ECO 2's, with no judged marker; the other windows were not checked.
* The base holds 104 clusters and 1,976 spares, more than the 90 to 100 clusters and 1,500 cells
  first estimated, because 74 tiles have half their rows free and each cluster holds 19 cells.
* Two spare flops are clocked by ``clk_ring``, and the tree builder did not always hang a spare
  flop on its nearest leaf (the farthest lies 33.2 um from its leaf buffer).
* The ECO stage stops on a changed net that has wiring above M5, where it should keep that
  wiring and route only the new branch; none of ECO 2's 30 changed nets has such wiring, so the
  case was not needed and is not built. It routes each changed net anew from the base's VIA12s.
* The stubs' open ends and the router's wires laid over them are faults of wiring by design
  (5,458 in the base); the wiring count sets them apart by the base's stub list.
* ``scripts/spare_usage.py`` does not flag a pin that a DEF puts on two nets.
* ECO 2's bench reads STATUS3 only between reports, its two counts never saturate on the same
  report, and its new case runs after the ring case in one run.
* Every limit of release 1.4 holds for both levels.

Release 1.4
===========

Release 1.4 is commit 6b27dfb. It adds ``csi_engine_x4_lp``, the four-engine derivative's low-power revision at 1.2
GHz, as a drop-in replacement for ``csi_engine_x4``: the same function, cell name, ports,
outline, pins, M9 supply straps, bumps and constraints, with each SRAM's clock gated by its
enable. It draws 71.6 mW on the workload against release 1.2's 157.8 mW. The revision is built
from the derivative's sources with two patches of ``x4_lp/patches`` and laid out from
``x4_lp/flow`` after the derivative's settings. Releases 1.0 to 1.3 are unchanged in it: their
routed DEFs keep the hashes 592ff5fb, be9029bb, db84a718 and fa6dbddd, and ``make x4_lp-route``
builds the revision's, whose hash ``x4_lp/released_def.sha256`` held at that commit (22e1422e).

The release run, L3, ran ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of
6b27dfb. It rebuilds and signs off releases 1.0 to 1.3 as before, then builds the revision
from scratch, checks its DEF hash, writes its views, reads them back and copies them under the
level's name, compares its abstract with release 1.2's, proves its routed netlist equal to its
RTL, signs it off with the release bars and runs every project check on it. It ended in:

.. code-block:: text

   SIGNOFF PASS csi_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   released DEF: PASS: sha256 592ff5fb072c3f5e395d59f1cf7d5721a2ec83079fc3041f2e366c6e8c64d473 as at release 1.0
   SIGNOFF PASS csi_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   derivative DEF: PASS: sha256 db84a718cb661c1bd6f8996ee977c127135af51b3697f22b3c5b70d68125ea9b as at release 1.2
   SIGNOFF PASS csi_engine_x4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   derivative sign-off: 0 check(s) failed
   speed grade DEF: PASS: sha256 fa6dbddd179c657f0275f39d6ba1fde31d2e8c8bb077d33150560b3c28c3038f as at release 1.3
   abstract check: PASS: csi_engine_x4 outline 244.512 x 203.040, 273 pins, 346 shapes and 75 M9 straps as in release 1.2
   SIGNOFF PASS csi_engine_x4_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   speed grade sign-off: 0 check(s) failed
   revision DEF: PASS: sha256 22e1422eea4045f882e6d046f17b0b47196a58da4b09cae94e32471cff21a865 as at release 1.4
   abstract check: PASS: csi_engine_x4 outline 244.512 x 203.040, 273 pins, 346 shapes and 75 M9 straps as in release 1.2
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS csi_engine_x4_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   revision sign-off: 0 check(s) failed
   signoff target: 0 check(s) failed

``runs/release.rst`` records the run, ``runs/x4_lp.rst`` the revision's runs, and
``runs/signoff_x4_lp.txt`` holds the command's summary of the revision.

Changes from 1.3
----------------

* The revision, with its specification (Low-power revision), its integration notes, its review
  rows (W1 to W7), its sign-off configuration and locked limits
  (``signoff/csi_engine_x4_lp.toml``), whose power goal is the workload power, at most 80 mW,
  and whose IR analysis adds the specification's SRAM assumption (72 mW) on top.
* Patch 70 puts the ``clock_gate`` wrapper in front of every SRAM macro, enabled by its
  ``ce``. Patch 75 adds the core reset to the formatter's datapath gate enable, so that every
  gate passes its clock in reset; the gated registers have no reset, so no function changes.
* The revision's clock tree script keeps each SRAM on its gate, moves the gate to the SRAM's
  pin and sizes it from ``ICGx2`` to ``ICGx5`` to the registers' arrival, and frees only the
  sensor's clock pin. ``scripts/check_sram_gates.py`` checks that every SRAM clock pin has a
  gate of its own.
* A clock gate bench (``x4_lp/tb/clock_gate_tb.sv``) checks at every SRAM clock pin and every
  register gate that the clock stops when idle and passes when needed, in the workload, across
  each reset alone and in scan shift. Its 19 mutants, each with one enable held, all fail it.
* ``scripts/gate_timing.tcl`` reports each gate's enable slack and the arrival and slew at what
  it drives, and ``scripts/ir_columns.py`` gives the drop column by column.
* Signal pins and the grid come from the speed grade's scripts (release 1.2's pin table, no
  added straps).

Figures of the revision, runs L2 and L3
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - L2 and L3
   * - Power on the workload, at TT
     - 71.6 mW (goal at most 80 mW): SRAMs and sensor 22.4, registers 27.7, clock tree 11.8,
       combinational 9.8 mW, of which leakage 4.2 mW; release 1.2 157.8 mW
   * - Power for the IR analysis
     - 143.6 mW, with 72 mW of SRAM assumption on top
   * - Setup slack, both modes, all corners
     - +6.0 ps (func, SS, ``rpt_ready`` into the formatter); TNS 0
   * - Hold slack
     - +10.0 ps (FF), both modes
   * - ``clk`` insertion and skew
     - late at most 294.8 ps and skew 36.9 ps at SS, 201.2 and 39.0 ps at FF, over every
       flop, SRAM and the sensor pin
   * - Static IR drop
     - VDD 0.99%, VSS 1.11%; sensor pins 0.70% and 0.80%
   * - Die area and utilization
     - 49,645.7 um2, the derivative's outline; 61.5% placed, 62.5% routed
   * - Cells
     - 85,106 standard cells synthesized; 96,924 routed (limit 164,000); standard-cell area
       13,682.8 um2
   * - SLVT share
     - 8.4% of the routed cells
   * - Abstract against release 1.2
     - outline, 273 pins with 346 shapes and 75 M9 straps equal

Known limits
------------

* **Faults mended in release 1.6.** This release, as its commit builds it, has them (design
  review, Mends of release 1.6), and release 1.6 mends them in every level:
  a slot dropped just before or during an alarm and taken again under it loses its next report
  (Z1); a report taken on a slot while the previous report's unit still runs can be dropped as
  late, its drop abandons that unit, and such a unit's metric of a candidate beyond its own
  report's count can reach the next report (Z2); the read-path assertions fire in simulation
  after a core reset of one to three cycles (Z3); and a reset pin that falls at a handshake's
  launch edge can tear the configuration or status word that the transfer carries (Z4).
* The setup margin is +6.0 ps, on ``rpt_ready`` into the formatter, and the idle scan inputs
  into the ring's first registers come next (+5.7 ps in L1). The skid buffer named in review
  row V3 would relieve the first; it is not applied, since the path meets the clock.
* The DRC deck samples windows: five draws covered 268 of the revision's 525 windows, with no
  judged marker, and 257 windows were not checked.
* The second lever of the plan, clock gates on register groups that are not gated yet, was
  not taken, because the SRAM gates alone met the goal; it is worth less than 7.7 mW.
* In shift the SRAM gates' test enable is tied low, so an SRAM is clocked only when the scan
  data sets its ``ce``.
* The clock gate bench runs on the RTL with zero delay, and judges a unit drained 64 cycles
  after its last visible activity, so a gate that stays open up to 64 cycles too long is not
  caught. Two sum SRAMs are used in the workload but not in the reset cases, where they are
  checked idle only. It runs in the project's sign-off target, not in the sign-off command,
  whose benches may not reach inside the design.
* Every limit of release 1.2 holds for the revision too: typical-only SRAM views and one RC
  corner, LVS traced only, equivalence partly sampled, the mutant survivors, and the ready
  bound checked in part.


Release 1.3
===========

Release 1.3 is commit 6b46e17. It adds ``csi_engine_x4_1300``, the four-engine
derivative's speed grade at 1.3 GHz (769 ps at SS), as a drop-in replacement for
``csi_engine_x4``: the same function, cell name, ports, outline, pins, M9 supply straps and
bumps, with its own constraints, layout settings and views. The speed grade is built from the
derivative's sources without an RTL patch, and laid out from ``x4_1300/flow`` after the
derivative's settings. Releases 1.0, 1.1 and 1.2 are unchanged in it: their routed DEFs keep
the hashes 592ff5fb, be9029bb and db84a718, and ``make x4_1300-route`` builds the speed
grade's, whose hash ``x4_1300/released_def.sha256`` holds (fa6dbddd).

The release run, G4, ran ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of
6b46e17. It rebuilds and signs off releases 1.0, 1.1 and 1.2 as before, then builds the
speed grade from scratch, checks its DEF hash, writes its views, reads them back and copies
them under the level's name, compares its abstract with release 1.2's, proves its routed
netlist equal to its RTL, signs it off with the release bars and runs every project check on
it. It ended in:

.. code-block:: text

   SIGNOFF PASS csi_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   released DEF: PASS: sha256 592ff5fb072c3f5e395d59f1cf7d5721a2ec83079fc3041f2e366c6e8c64d473 as at release 1.0
   SIGNOFF PASS csi_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   derivative DEF: PASS: sha256 db84a718cb661c1bd6f8996ee977c127135af51b3697f22b3c5b70d68125ea9b as at release 1.2
   SIGNOFF PASS csi_engine_x4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   speed grade DEF: PASS: sha256 fa6dbddd179c657f0275f39d6ba1fde31d2e8c8bb077d33150560b3c28c3038f as at release 1.3
   abstract check: PASS: csi_engine_x4 outline 244.512 x 203.040, 273 pins, 346 shapes and 75 M9 straps as in release 1.2
   SIGNOFF PASS csi_engine_x4_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   speed grade sign-off: 0 check(s) failed
   signoff target: 0 check(s) failed

``runs/release.rst`` records the run, ``runs/x4_1300.rst`` the speed grade's runs, and
``runs/signoff_x4_1300.txt`` holds the command's summary of the speed grade.

Changes from 1.2
----------------

* The speed grade, with its specification (Speed grade at 1.3 GHz), its integration notes,
  its review rows (V1 to V5), its sign-off configuration and locked limits
  (``signoff/csi_engine_x4_1300.toml``) and its constraints (``x4_1300/constraints``): 769
  ps, the crossing and reset bounds at 769 ps, and the func port budgets at their share of the
  cycle (277, 388 and 407 ps).
* In func each idle scan input counts from the clock of its chain's first register, so an
  input into ring registers is no crossing.
* Every signal pin is placed from release 1.2's pin table (``x4_1300/pins.txt``), and
  ``scripts/check_abstract.py`` compares the LEF and the M9 straps with release 1.2's.
* The M5 straps are doubled over the scheduler's and the formatter's columns and the M6 straps
  over the north rows, which took the drop at 1.3 GHz from 1.90% to 1.39% on ``VDD``.
* ``make x4_1300-handoff`` writes the views, reads them back and copies them under the
  level's name. The Makefile's ``LEVEL`` names a level's build and sign-off folders apart from
  its top.
* The derivative's sensor timing record gives 12 timed input pins in shift, as its report
  does.

Figures of the speed grade, run G4
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - G4
   * - Setup slack, both modes, all corners
     - +14.3 ps (func, SS, ``rpt_ready`` into the formatter's prefetch count); engines
       +22.8 ps; TNS 0
   * - Hold slack
     - +11.9 ps (FF), both modes
   * - Die area and utilization
     - 49,645.7 um2, the derivative's outline; 61.5% placed, 62.7% routed
   * - Cells
     - 85,121 standard cells synthesized; 97,387 routed (limit 164,000); standard-cell
       area 13,765.4 um2
   * - SLVT share
     - 11.3% of the routed cells
   * - Power, func at TT
     - 171.4 mW
   * - Static IR drop
     - VDD 1.39%, VSS 1.31%; sensor pins 0.72% and 0.82%
   * - ``clk`` insertion and skew at SS
     - late at most 288.4 ps, skew 33.2 ps, over every flop, SRAM and the sensor pin
   * - Abstract against release 1.2
     - outline, 273 pins with 346 shapes and 75 M9 straps equal

Known limits
------------

* **Faults mended in release 1.6.** This release, as its commit builds it, has them (design
  review, Mends of release 1.6), and release 1.6 mends them in every level:
  a slot dropped just before or during an alarm and taken again under it loses its next report
  (Z1); a report taken on a slot while the previous report's unit still runs can be dropped as
  late, its drop abandons that unit, and such a unit's metric of a candidate beyond its own
  report's count can reach the next report (Z2); the read-path assertions fire in simulation
  after a core reset of one to three cycles (Z3); and a reset pin that falls at a handshake's
  launch edge can tear the configuration or status word that the transfer carries (Z4).
* The speed grade's setup margin is +14.3 ps, on ``rpt_ready`` into the formatter. Its
  repair, a two-entry skid buffer behind the report handshake, is named in the design review
  (V3) and not applied, since the path meets the clock.
* The DRC deck samples windows: five draws covered 272 of the speed grade's 525 windows, with
  no judged marker, and 253 windows were not checked.
* Sign-off's IR check needs routed nets, so the drop was not estimated at placement.
* The design description of the speed grade's copy keeps the derivative's clock of 0.833 ns,
  because its bench runs are release 1.2's, which run at that period, and sign-off wants some
  run at each stated period. The locked limits and the SDC give 769 ps, and the workload for
  the power figure runs at 769 ps.
* Every limit of release 1.2 holds for the speed grade too: typical-only SRAM views and one
  RC corner, LVS traced only, equivalence partly sampled, the mutant survivors, and the ready
  bound checked in part.


Release 1.2
===========

Release 1.2 is commit b7350e5. It adds the four-engine derivative ``csi_engine_x4``, the
specification's planned configuration: release 1.1's function with four matrix engines
and 32 SRAMs, as a block of its own at 244.512 x 203.040 um, with the block's ports, pin
order, clocks, modes and sensor. The derivative is built from the released sources with
release 1.1's patches and those of ``x4/patches``, and laid out from ``x4/flow``. Releases
1.0 and 1.1 are unchanged in it: ``make`` and ``make eco`` rebuild their routed DEFs with
their hashes (592ff5fb and be9029bb), and ``make x4-route`` builds the derivative's, whose
hash ``x4/released_def.sha256`` holds (db84a718).

The release run, X6, ran ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of
b7350e5. It rebuilds and signs off releases 1.0 and 1.1 as for release 1.1, then builds the
derivative from scratch, checks its DEF hash, writes and reads back its views, proves its
routed netlist equal to its RTL, signs it off with the release bars and runs every project
check on it. It ended in:

.. code-block:: text

   SIGNOFF PASS csi_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   released DEF: PASS: sha256 592ff5fb072c3f5e395d59f1cf7d5721a2ec83079fc3041f2e366c6e8c64d473 as at release 1.0
   SIGNOFF PASS csi_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   derivative DEF: PASS: sha256 db84a718cb661c1bd6f8996ee977c127135af51b3697f22b3c5b70d68125ea9b as at release 1.2
   SIGNOFF PASS csi_engine_x4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff target: 0 check(s) failed

``runs/release.rst`` records the run, ``runs/x4.rst`` the derivative's runs, and
``runs/signoff_x4.txt`` holds the command's summary of the derivative.

Changes from 1.1
----------------

* The derivative, with its specification (Four-engine derivative), its integration notes,
  its views and its own sign-off configuration and limits (``signoff/csi_engine_x4.toml``).
* Its clock tree balances the branches with the wire values of M7, the layer of the upper
  tree, because the placement estimate prices clock nets with the signal wire's values.
  The late skew at SS fell from 48.0 ps to 29.7 ps.
* Its core copies of the writable registers turn valid only on a configuration transfer
  that left the ring after the core reset ended, so a ring write made during a held core
  reset is in effect when the ports open. The ready outputs rise one round trip of the
  crossing later than in the block (Batura-CSI interface, Ready after a power-up). The
  released blocks keep their behaviour, which the interface now states.
* The derivative's bench adds the reset cases: a ring write during a held core reset, the
  ready rise held to its bound in both orders of the resets, and the first status read
  after the undefined window.
* ``make x4-views`` and ``make x4-views-check`` write the derivative's views, with a
  Liberty of each mode at each corner, and read them back in eleven steps.

Figures of the derivative, run X6
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - X6
   * - Setup slack, both modes, all corners
     - +6.4 ps (func, SS, ``scan_in[6]`` into the ring's hold register); +29.4 ps inside
       ``clk``; TNS 0
   * - Hold slack
     - +12.3 ps (FF)
   * - Die area and utilization
     - 49,645.7 um2 (goal at most 49,646); 61.5% placed, 62.5% routed
   * - Cells
     - 85,112 standard cells synthesized; 97,023 routed (limit 164,000); standard-cell
       area 13,687.6 um2
   * - SLVT share
     - 5.7% of the routed cells
   * - Power, func at TT
     - 157.8 mW
   * - Static IR drop
     - VDD 1.76%, VSS 1.53%; sensor pins 0.71% and 0.81%
   * - ``clk`` insertion and skew at SS
     - late at most 278.7 ps, skew 29.7 ps, over every flop, SRAM and the sensor pin
   * - Scan chains
     - 16 chains of 1,214 and 1,215 flops; shift simulation passes
   * - Alarm latency
     - 3 cycles over 28 alarms
   * - Candidate cycles
     - 512 (goal at most 512)
   * - Mutants caught; coverage
     - 28 of 30 and 19 of 20; 99.7% of lines and branches

Known limits of 1.2
-------------------

The known limits of releases 1.0 and 1.1 below hold for the derivative too, and these are
its own or its figures:

* **Faults mended in release 1.6.** This release, as its commit builds it, has them (design
  review, Mends of release 1.6), and release 1.6 mends them in every level:
  a slot dropped just before or during an alarm and taken again under it loses its next report
  (Z1); a report taken on a slot while the previous report's unit still runs can be dropped as
  late, its drop abandons that unit, and such a unit's metric of a candidate beyond its own
  report's count can reach the next report (Z2); the read-path assertions fire in simulation
  after a core reset of one to three cycles (Z3); and a reset pin that falls at a handshake's
  launch edge can tear the configuration or status word that the transfer carries (Z4).
* **SRAM views are typical only**, as for the block, so the derivative's SRAM timing and
  power, the SRAM arcs of its Liberty and its IR drop are estimates.
* **One RC corner.** The three SPEF files differ only in rounding.
* **DRC draws.** The deck ran on 105 of the 525 windows in each draw. Five draws on the
  release layout, the default and seeds 1 to 4, covered 271 windows together with no judged
  marker. The other 254 windows were not checked (``runs/x4.rst``, DRC draws).
* **LVS traced only.** The kit has no LVS deck, so the LVS check traced the GDS's metal and
  vias to the cells' pins without extracting devices. The SRAMs are black boxes taken as
  their LEF pins, and the sensor is traced to its pins only.
* **Equivalence partly sampled.** The sign-off's RTL check rests about 1,010 of 60,583
  compare points, bits of the engines' products, on 20,000 random cycles. ``make
  x4-equiv`` proves the routed netlist equal to the RTL through the synthesized netlist
  with ``scan_en`` held at 0.
* **Mutant survivors.** The three survivors of the default draw are release 1.0's, with
  the reasons in the verification document.
* **Thin setup margin.** The worst setup path, +6.4 ps, is the idle ``scan_in[6]`` port
  in func into a ring-node scan flop, behind two hold buffers of shift mode. The worst
  path inside ``clk`` has +29.4 ps.
* **Ready rise bound checked in part.** The bench checks the ready rise only for resets
  that end about 3,000 cycles apart, and its simulation shows no metastability, so the
  bound's extra edge for each synchronizer is derived, not seen.

Release 1.1
===========

Release 1.1 is commit e8c85e4. It is release 1.0 with the block's first functional ECO,
which adds two read-only registers for the sensor's characterization on silicon. The
release 1.0 design, bench, constraints and flow are unchanged in it, ``make`` still
rebuilds the 1.0 database with its routed DEF hash (592ff5fb), and ``make eco`` lays the
ECO into that database. Later commits change only the run records and the documents.

The release run, E5, ran ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of
e8c85e4. It rebuilds and signs off release 1.0, checks the released DEF's hash, builds the
ECO, writes and reads back the 1.1 views, proves the ECO's netlist equal to the patched RTL,
signs off the ECO'd block and runs every project check on it. It ended in:

.. code-block:: text

   SIGNOFF PASS csi_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   released DEF: PASS: sha256 592ff5fb072c3f5e395d59f1cf7d5721a2ec83079fc3041f2e366c6e8c64d473 as at release 1.0
   PASS  frozen       7 of 7 items passed, 280 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS csi_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff target: 0 check(s) failed

``runs/release.rst`` records the run, ``runs/eco1.rst`` the ECO's runs, and
``runs/signoff_eco1.txt`` holds the command's summary of the ECO'd block.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Address
     - Name
     - Fields
   * - 0x18
     - ALARM_COUNT
     - [15:0] rising edges of the registered alarm since the last core reset, saturating
       at 0xFFFF. Reset 0x0000.
   * - 0x19
     - MARGIN_LOW
     - [7:0] lowest margin code since the last core reset, counted in a cycle in which
       the core's copy of the sensor enable is 1 and was 1 three cycles earlier. Reset
       0x00FF.

Both reach the ring through the status handshake and are cleared by a core reset only. The
Batura-CSI interface document gives the edge at which each is updated and what a read returns
around each reset. In release 1.0 both addresses are unmapped and read 0. Nothing else seen at
the ports and registers changes.

Frozen figures
--------------

The ECO's sign-off configuration starts from the 1.0 routed DEF and keeps ports, pins, pin
order, outline, placement and the clock tree. Its goals follow from the patch's synthesized
size, as the specification derives them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Goal
     - E5
   * - Cells added
     - at most 1,104
     - 835
   * - Cells removed
     - at most 232
     - 232 (the old read select and one hold buffer)
   * - Cells moved, cells resized
     - 0, 0
     - 0, 0
   * - Nets rerouted
     - at most 2,079
     - 1,887

Figures of run E5
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - E5
   * - Setup slack, both modes, all corners
     - +20.1 ps (func, SS); TNS 0
   * - Hold slack
     - +12.0 ps (FF)
   * - Die area and utilization
     - 46,278.1 um2, unchanged; 62.3% routed
   * - Cells
     - 74,850 synthesized (patched RTL); standard-cell area 12,260.0 um2
   * - Power, func at TT
     - 147.0 mW
   * - Static IR drop
     - VDD 1.77%, VSS 1.72%; sensor pins 0.43% and 0.55%
   * - ``clk`` insertion and skew at SS
     - late at most 276.6 ps, skew 35.2 ps, over every flop (the 76 new ones included),
       SRAM and the sensor pin
   * - Scan chains
     - 16 chains of 1,116 to 1,137 flops; shift simulation passes
   * - Mutants caught; coverage
     - 28 of 30 and 19 of 20; 99.7% of lines

Known limits of 1.1
-------------------

The known limits of release 1.0 below still hold, apart from the missing shift Liberty, which
``make eco-views`` now writes for each corner. Release 1.1 adds these:

* **Faults mended in release 1.6.** This release, as its commit builds it, has them (design
  review, Mends of release 1.6), and release 1.6 mends them in every level:
  a slot dropped just before or during an alarm and taken again under it loses its next report
  (Z1); a report taken on a slot while the previous report's unit still runs can be dropped as
  late, its drop abandons that unit, and such a unit's metric of a candidate beyond its own
  report's count can reach the next report (Z2); the read-path assertions fire in simulation
  after a core reset of one to three cycles (Z3); and a reset pin that falls at a handshake's
  launch edge can tear the configuration or status word that the transfer carries (Z4).
* **Status after power-up.** The status copy has no reset, so status reads are undefined until
  ten ring cycles after the later of the two resets ends.
* **Scan tests.** Scan shift loads pattern data into both registers; assert both resets after a
  scan test before you read any register.
* **Reads around a core reset.** A read returns the values sampled before a core reset until
  the first status transfer after it lands, as for every status word.
* **Repair kept off one path.** The hold buffer taken off ``scan_in[9]`` rests on 26.2 ps of
  hold at FF in shift, timed on E5's sign-off parasitics; the layout tool's repair view, with its wider ring
  hold uncertainty, would pad that path again.
* **Gate-level bench time.** The saturation check adds 131,000 core cycles to ``test=alarm``,
  about 80 s a start in the gate simulation of the final netlist.
* **Two resets ending far apart** have no bench case.

Release 1.0
===========

Release 1.0 is commit 25972d3. The RTL and the outline are those frozen after
run S3, and the commit builds the signed-off block. Later commits change only the run records
and the documents.

The release run, S6, ran ``make signoff SIGNOFF_ARGS=--release`` from a clean clone
of 25972d3. That target rebuilds the block from the RTL, writes and reads back every hand-off
view, runs the whole sign-off with the release bars and then every project check. It ended in:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS csi_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff target: 0 check(s) failed

``runs/release.rst`` records the run, and ``runs/signoff_final.txt`` holds the command's summary.

Contents
========

* The RTL of ``csi_engine`` (``rtl/``), its constraints for the func and shift modes
  (``constraints/``), and the flow that takes them to a routed, filled GDS (``flow/``,
  ``Makefile``).
* The hand-off views, which ``make views`` writes into ``build/csi_engine/views``: the merged
  GDS, the abstract LEF, a Liberty for the slow, typical and fast corners, the routed netlist,
  the SPEF of each corner, the SDC of each mode, the droop sensor's LEF, Liberty for each
  corner, Verilog model and placeholder GDS, and the pin order. ``make views-check`` reads each
  view back (``runs/views.rst``).
* The integration notes for the chip team (``doc/integration.rst``): clock entry and insertion,
  port budgets, pin order, resets, scan chains, supply and grid, the droop sensor, the views and
  the estimates.
* The testbench with its reference model, the scan shift, reset and alarm latency simulations,
  and the project's checks of the floorplan, clock insertion, sensor timing and IR, and scan
  balance.

Figures of run S6
=================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - S6
   * - Setup slack, both modes, all corners
     - +17.3 ps (func, SS); TNS 0
   * - Hold slack
     - +12.0 ps (FF)
   * - Die area and utilization
     - 46,278.1 um2 (235.440 x 196.560 um); 61.1% placed, 62.1% routed
   * - Cells
     - 74,472 synthesized; 79,616 placed and 84,713 routed instances; standard-cell area 12,196.2 um2
   * - SLVT share
     - 7.2% of the routed cells (limit 28%)
   * - Power, func at TT
     - 146.9 mW
   * - Static IR drop
     - VDD 1.77%, VSS 1.72% (limit 2%); sensor pins 0.43% and 0.54%
   * - Clock insertion of ``clk``, min, mean and max
     - 221.7, 236.7 and 257.6 ps at SS (skew 35.8 ps); 141.2, 157.0 and 176.8 ps at FF
   * - Candidate cycles
     - 512 (goal at most 512)
   * - Mutants caught, default draw; coverage
     - 27 of 30 and 19 of 20; 99.7% of lines and branches

Known limits
============

* **Faults mended in release 1.6.** This release, as its commit builds it, has them (design
  review, Mends of release 1.6), and release 1.6 mends them in every level:
  a slot dropped just before or during an alarm and taken again under it loses its next report
  (Z1); a report taken on a slot while the previous report's unit still runs can be dropped as
  late, its drop abandons that unit, and such a unit's metric of a candidate beyond its own
  report's count can reach the next report (Z2); the read-path assertions fire in simulation
  after a core reset of one to three cycles (Z3); and a reset pin that falls at a handshake's
  launch edge can tear the configuration or status word that the transfer carries (Z4).
* **Engine count.** The block has three matrix engines and 30 SRAMs, not the planned four and
  32, because the sizing rule takes the engine count whose placed size after repair is nearest
  82,000 cells (``runs/sizing.rst``). Throughput still meets 512 engine cycles a candidate.
* **SRAM views are typical only.** The kit's SRAMs have typical-corner Liberty alone. Every
  path through an SRAM carries a further 10% derate, and all SRAM timing and power figures, the
  SRAM arcs of the block's slow and fast Liberty, and the IR drop that rests on them are
  estimates. Each block Liberty says so in its header and its ``comment`` attribute.
* **Assumed bump pattern.** The IR figures assume the bump pattern given under Power in the
  integration notes. A different package needs its own feed points and a new IR analysis.
* **One RC corner.** The kit's extraction rules have one RC corner, so the three SPEF files
  differ only in rounding, and the corners differ only in their cells.
* **No shift Liberty.** The block's Liberty times the func mode alone; shift mode has no
  timing model. Release 1.1 adds one.
* **Liberty port slacks at a top.** The Liberty's port arcs include the block's clock
  insertion. A top that clocks the port budgets at the block's pins, without that insertion on
  the neighbouring registers, shows negative port slacks (``runs/views.rst``, Port figures).
* **Droop sensor views.** The sensor's LEF and Liberty are hand-written, its GDS is a
  placeholder, and the IR analysis takes its power as a stated 0.5 mW.
* **Thin setup margin.** Core setup slack is +17.3 ps; ``runs/worst_paths.rst`` names the
  change to make first if margin is needed.
* **Two timers.** On the ``rpt_ready`` input path the sign-off timer and the layout tool's timer
  differ by 6.6 ps: the layout tool's timer reads 18.3 ps of slack where the sign-off reads
  24.9 ps, on the same parasitics and constraints (``runs/worst_paths.rst``).
* **Mutant survivors.** The survivors listed in ``doc/verification.rst`` remain, each with the
  reason no port can observe it.
* **Sign-off equivalence is partly sampled.** The sign-off command's RTL check rests 774 of its
  55,731 compare points, bits of the engines' products, on 20,000 random cycles instead of a
  proof (``runs/signoff_final.txt``). ``make equiv`` proves the routed netlist equal to the RTL
  through the synthesized netlist with ``scan_en`` held at 0, glitches on clocks and resets
  unchecked, and the scan outputs left out.
* **DRC and LVS coverage.** The sign-off's DRC deck ran on 96 of the die's 480 windows, drawn
  by its seed, and left unjudged 97,100 markers in 14 rules that the kit's stock blocks also
  break. The kit has no LVS deck, so the LVS check traced the GDS's metal and vias to the cells'
  pins without extracting devices; the SRAMs are black boxes taken as their LEF pins, and the
  sensor is traced to its pins only (``runs/signoff_final.txt``).
