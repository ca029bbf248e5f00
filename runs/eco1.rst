===========
ECO 1 runs
===========

ECO 1 adds ALARM_COUNT and MARGIN_LOW to release 1.0 by a scripted stage on its routed
database (``make eco``). The stage was built and judged on one machine, and four whole
sign-off runs of ``signoff/csi_engine_eco1.toml`` decided it. E1 and E2 ran on uncommitted
trees between the commits named, E3 on the tree of 123b0d6 and E4 on that of 86520a0. The
release run of 1.1, E5, is in ``runs/release.rst`` and gave E4's figures on the same routed
DEF (sha256 be9029bb).

Judging the edit at global route
================================

The first stage read the new cones and placed them in about a minute. At global route the
layout timer gave the new alarm counter 302 ps of setup miss before repair: the copied cone
was placed around fixed neighbours and kept its synthesized drive. Repair of slew, load and
setup closed it, and func SS setup stood at +10.6 ps against the release's +11.2 ps at the
same stage. Hold repair at global route added 324 buffers, 98 of them on released status
copies whose hold the extracted release meets, so hold now waits for the extracted wires,
and the added cells fell from 970 to 853. Global routing ended with 44 gcell edges over the
router's derated capacity and none short of tracks (the release: 24 and none), and detailed
routing of the changed nets ended with no marker in under a minute.

Sign-off runs
=============

.. list-table::
   :header-rows: 1
   :widths: 6 14 80

   * - Run
     - Verdict
     - Cause and fix
   * - E1
     - stopped
     - ``frozen`` failed on 44 released cells moved by one site and one clock buffer moved,
       all by the legalization of repair on extracted wires. ``parasitics`` found 197 nets
       without full parasitics, the nets of those moved cells. ``power`` and ``ir`` could
       not map the parasitics, because new instances were created without the database's
       escapes of bus brackets. The ``eco1_*`` exception matched nothing, since the check
       counts new cells only as clock sinks. The run was stopped after ``ir``. Fixes:
       released cells locked through that repair, names escaped, exceptions cut to the new
       registers and the removed cells.
   * - E2
     - FAIL
     - ``frozen``: 17 released cells moved by one site, this time by repair at global route.
       ``record``: no rows yet. Everything else passed, setup +16.97 ps. Fix: released cells
       locked from the start of that repair too.
   * - E3
     - PASS
     - With ``--record``. Setup +17.04 ps, 0.27 ps below the release's worst path, the idle
       ``scan_in[9]`` into the ring node's scan flop. The new sinks moved the core clock's
       mean arrival that the port budget counts from.
   * - E4
     - PASS
     - With ``--record``. The stage takes one of the three hold buffers off that path and
       keeps repair off its nets, which a trial showed putting two buffers back. Setup
       +20.1 ps.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 222 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 888 s
   SIGNOFF PASS csi_engine_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Before and after
================

Release 1.0 is run S6. Insertion and skew are the layout tool's timer on each run's sign-off
parasitics over every flop, SRAM and the sensor pin (``make clock-insertion`` and ``make
eco-clock-insertion``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (S6)
     - ECO'd block (E4)
   * - Cells added, removed, moved, resized
     - none
     - 835, 232, 0, 0
   * - Nets rerouted
     - none
     - 1,887
   * - Setup WNS, func SS
     - +17.3 ps
     - +20.1 ps
   * - Hold WNS, FF
     - +12.0 ps
     - +12.0 ps
   * - clk late insertion and skew, SS
     - 276.5 ps, 35.3 ps
     - 276.6 ps, 35.2 ps
   * - clk mean insertion, SS and FF
     - 236.7 ps, 157.0 ps
     - 236.9 ps, 157.1 ps
   * - Static IR drop, VDD and VSS
     - 1.77%, 1.72%
     - 1.77%, 1.72%
   * - IR drop at the sensor's VDD and VSS pins
     - 0.43%, 0.54%
     - 0.43%, 0.55%
   * - Power
     - 146.9 mW
     - 147.0 mW
   * - Router markers and deck violations
     - 0, 0 (96 of 480 windows)
     - 0, 0 (96 of 480 windows)
   * - Utilization, SLVT share
     - 62.1%, 7.2%
     - 62.3%, 7.2%
   * - Scan chains
     - 1,116 to 1,117 flops
     - 1,116 to 1,137 flops
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20

What went unchecked
===================

The runs sampled 96 of the die's 480 DRC windows, as at release, and LVS traced metal to the
cells' pins. The equivalence check of sign-off and ``make eco-equiv`` compare in func with
``scan_en`` at 0; the chains are checked by the shift simulation. The hold buffer taken off
rests on its hold on the sign-off parasitics (26.2 ps at FF in shift in E5, timed by the
layout tool's timer), not on the layout tool's repair view of it.
