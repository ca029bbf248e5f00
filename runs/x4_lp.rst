============================
Low-power revision runs
============================

The revision ``csi_engine_x4_lp`` is the four-engine derivative at 1.2 GHz with each SRAM's
clock gated by its enable. Its runs are listed in *Runs* as L1 and L2. Figures are the sign-off
command's unless a project script is named, at SS in func for setup and at FF for hold, with
power on the workload at TT.

L1: SRAM gates and the revision's tree script
=============================================

L1 is the revision's first routed run, with patch 70 (each SRAM's clock through the
``clock_gate`` wrapper, enabled by ``ce``) and the revision's own tree script, and nothing else
changed from release 1.2: the derivative's constraints, macro placement and settings, release
1.2's pin table and grid. It ran from the files of commit 578cfaa before they were committed,
through routing (routed DEF 32551fa5), and then through the sign-off checks ``lock``,
``design``, ``bench``, ``structure``, ``electrical``, ``parasitics``, ``slack``, ``corners``,
``power``, ``ir``, ``clocks``, ``sdc``, ``constrained`` and ``goals`` (``--out
build/signoff/lp_l1``).

The tree script put each SRAM gate on the net that feeds the nearest leaf buffer, sized as
``ICGx3`` to ``ICGx5``, within -9.6 to +3.5 ps of the registers' mean arrival::

    clock tree: 32 SRAMs on their own gates
    clock tree: branches arrive at 215.5 to 271.6 ps
    clock tree: u_csi_reduce.g_rank\[3\].u_sum.u_clock_gate.u_cell on clknet_1_2_0_clock_tap_sw_out as ICGx5_ASAP7_75t_SL, -9.6 ps from the target
    clock tree: u_csi_sched.u_state_ram.u_clock_gate.u_cell on clknet_1_4_0_clock_tap_nw_out as ICGx4_ASAP7_75t_SL, 1.4 ps from the target

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - X6 (release 1.2)
     - L1
   * - Power on the workload
     - 157.8 mW
     - 71.8 mW (goal at most 80 mW)
   * - SRAMs and sensor
     - 108.1 mW
     - 22.4 mW (72 mW more in the IR analysis)
   * - Registers
     - 27.7 mW
     - 27.7 mW
   * - Clock tree
     - 12.3 mW
     - 11.8 mW
   * - Combinational logic
     - 9.8 mW
     - 9.9 mW
   * - Leakage
     - 4.2 mW
     - 4.2 mW
   * - Power for the IR analysis (``power_mw``)
     - 157.8 mW
     - 143.8 mW
   * - Setup, func SS; TNS
     - +6.4 ps; 0
     - +5.7 ps (``scan_in[4]`` into ``u_cfg_ring.forward_valid``); 0
   * - Hold at FF, func and shift
     - +12.3 ps
     - +8.0 ps (``ce_data[13]`` into ``u_snap_ingest``)
   * - ``clk`` insertion at SS, min, mean and max (project's clock report)
     - 
     - 238.8, 255.6 and 268.4 ps; late max 289.8 ps, late skew 32.4 ps
   * - SRAM clock pins at SS (``scripts/gate_timing.tcl``)
     - 
     - 267.8 to 279.8 ps, slew 44 to 71 ps
   * - Gate enable slack
     - 
     - +144.5 ps at SS (report buffer ``pong``), hold +83.0 ps at FF
   * - IR drop, VDD and VSS
     - 1.76% and 1.53%
     - 1.02% and 1.10%; sensor pins 0.71% and 0.81%
   * - Router DRC markers; global routing
     - 0; no edge short
     - 0; no edge short (9 edges over the derated capacity)

The power figures are the sign-off command's parts: ``macro_power_mw`` less the 72 mW that the
configuration adds, ``sequential_power_mw``, ``clock_power_mw``, ``combinational_power_mw`` and
``leakage_power_mw``, whose sum without leakage is the workload power. The 32 gates draw 0.1 mW
together. The drop by column is in ``ir_columns_x4_lp_l1.txt``: every 20.4 um column stays under
1.02% on VDD and 1.10% on VSS, the worst at flops and leaf buffers beside the west banks, so no
strap was added.

The setup figure is an idle scan input in func into the ring's first register under the
crossing bound, the class that was X6's worst (+6.4 ps there). The ``goals`` check failed on
L1 only because ``die_area_um2`` comes from the ``placement`` check, which L1 did not run;
``workload_power_mw`` was 71.774, within its goal.

The clock gate bench failed on L1's RTL at the formatter's gate, which stayed closed in 37 of
38 power-up reset cycles, since its enable had no reset term. Patch 75 adds the term; the
formatter's gated registers have no reset, so no function changes.

L2: the formatter's gate in reset, signed off and recorded
==========================================================

L2 adds patch 75 (``!rst_n`` in the formatter's gate enable) and is a whole sign-off from a
fresh build: ``make x4_lp-signoff SIGNOFF_ARGS=--record`` at commit fcfb85d, 35 minutes on
eight threads. The routed DEF (22e1422e) was built twice from the same files, in the layout
run ahead of the sign-off and in the sign-off's own fresh build, with the same hash, which
``x4_lp/released_def.sha256`` now holds. The command ended in::

    SIGNOFF PASS csi_engine_x4_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote the level's 15 figures to ``signoff.csv``. The project's checks on it all passed
(``revision sign-off: 0 check(s) failed``): the views and their read-back in 11 of 11 steps,
the abstract against release 1.2's, equivalence of the routed netlist with the RTL, the sensor
timing, the worst paths, the clock report, the crossbar, the floorplan checks at placement and
after routing, the SRAM gate check, the scan balance and the shift simulation, the alarm
latency and four-state reset simulations, the clock gate bench and the sensor pins' drop.
``signoff_x4_lp.txt`` holds the command's summary.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - L1
     - L2
   * - Power on the workload
     - 71.8 mW
     - 71.6 mW (goal at most 80 mW)
   * - SRAMs and sensor, registers, clock tree, combinational, leakage
     - 22.4, 27.7, 11.8, 9.9 and 4.2 mW
     - 22.4, 27.7, 11.8, 9.8 and 4.2 mW
   * - Power for the IR analysis
     - 143.8 mW
     - 143.6 mW
   * - Setup, func SS; TNS
     - +5.7 ps (``scan_in[4]``); 0
     - +6.0 ps (``rpt_ready`` into ``u_rpt_format.word_select``); 0
   * - Hold at FF, func and shift
     - +8.0 ps
     - +10.0 ps (inside ``u_csi_reduce``)
   * - ``clk`` insertion at SS and FF, late max and late skew
     - 289.8 and 32.4 ps at SS
     - 294.8 and 36.9 ps at SS, 201.2 and 39.0 ps at FF (``clock_report_x4_lp.txt``)
   * - SRAM clock pins at SS, arrival and slew
     - 267.8 to 279.8 ps, 44 to 71 ps
     - 258.0 to 289.2 ps, 45 to 72 ps (``gate_timing_x4_lp.txt``)
   * - Gate enable slack at SS; hold at FF
     - +144.5 ps; +83.0 ps
     - +142.8 ps (engine 2's gate), SRAM gates +214.2 ps; +64.9 ps
   * - IR drop, VDD and VSS; sensor pins
     - 1.02% and 1.10%; 0.71% and 0.81%
     - 0.99% and 1.11%; 0.70% and 0.80% (``ir_columns_x4_lp.txt``)
   * - Sensor interface, worst hold at FF
     - not run
     - 13.9 ps, both modes (``sensor_timing_x4_lp.txt``)
   * - Crossbar, worst setup
     - not run
     - +109.7 ps, engine 1 stage 4 (``crossbar_x4_lp.txt``)
   * - Cells: synthesized, routed; utilization
     - 96,588 routed (flow's count)
     - 85,106 synthesized, 96,924 routed; 62.5% routed
   * - SLVT share (project's floorplan check)
     - not run
     - 4.4% placed, 8.4% routed
   * - Scan chains
     - 
     - 16 of 1,214 and 1,215 flops; shift simulation passes

The thinnest setup path moved from the idle scan input (L1) to the ``rpt_ready`` port path
into the formatter, which the new enable term loads: X6 had +29.5 ps there and G2 +14.3 ps at
769 ps. Both are met. Hold at FF rose to +10.0 ps, against X6's +12.3 ps.

DRC draws
=========

The sign-off's DRC deck runs on 105 of the die's 525 windows, drawn by its seed. On L2's routed
DEF (22e1422e) four further draws ran, each as::

    signoff run -j 3 signoff/csi_engine_x4_lp.toml --only drc --seed N --out build/signoff/lp_drc_seedN

for N = 1 to 4. Each window was told apart by the bounding box of its V1 shapes in the window
layout that the deck read (``drc/window*.gds`` of each run, read with KLayout); each draw gave
105 distinct windows.

.. list-table::
   :header-rows: 1
   :widths: 22 16 20 42

   * - Draw
     - Windows
     - Judged markers
     - Markers in rules that stock blocks break
   * - L2 (default seed)
     - 105
     - 0
     - 102,397 in 15 rules
   * - Seed 1
     - 105
     - 0
     - 106,478 in 15 rules
   * - Seed 2
     - 105
     - 0
     - 102,692 in 15 rules
   * - Seed 3
     - 105
     - 0
     - 104,087 in 15 rules
   * - Seed 4
     - 105
     - 0
     - 104,903 in 15 rules

Together the five draws covered 268 of the 525 windows, and none found a marker of a class
that a stock block doesn't break. The rules are release 1.2's 15 (LIG.LISD.S.7, LIG.S.4-5,
LIG.SDT.S.8, M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5, V0.S.1, V1.S.4, V2.M3.AUX.2 and
V4.M5.AUX.2 to V7.M8.AUX.2). The other 257 windows were not checked by the deck.

Not checked
===========

The clock gate bench runs on the RTL only, in ``make signoff`` and CI; the sign-off command's
gate-level simulation runs release 1.2's bench on both netlists, which passes whether a gate is
open or not. Sign-off's ``ir`` check needs routed nets, so the drop was read on routed runs
only. The second power lever (register gates) was not built, so its saving is the bound given
in the specification, not a measured figure.
