==================================
Spare-cell base and ECO 2 runs
==================================

The spare-cell base (``csi_engine_x4_lp_spare``) is the low-power revision laid out again with
104 spare clusters, and ECO 2 (``csi_engine_x4_lp_eco2``) rewires eight of its spares so that
the STATUS3 counters saturate. Figures are the sign-off command's unless a project script is
named, at SS in func for setup and at FF in both modes for hold, and power on the workload at
TT.

B1 and B2: the base
===================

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
views with their read-back.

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
