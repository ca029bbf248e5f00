====
Runs
====

Every layout run that decided something is listed here, newest last. Figures are at the slow
corner (SS, 0.63 V, 100 C) in the functional mode, with 5% derates, the 10% SRAM derate and the
specification's clock uncertainty. Area is the standard-cell area of the placed block.

.. list-table::
   :header-rows: 1
   :widths: 7 12 11 9 9 8 9 9 8 9 9

   * - Run
     - Commit
     - Stage
     - Engines
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Placed cells
     - Cell area (um2)
   * - P1
     - 05f86a7
     - placement
     - 4
     - +15.4
     - 0
     - not timed
     - not routed
     - not routed
     - 88,628
     - not recorded
   * - P2
     - 05f86a7
     - placement
     - 3
     - -1.3
     - -1.3
     - not timed
     - not routed
     - not routed
     - 78,801
     - not recorded
   * - P3
     - 0503ab0
     - placement
     - 3
     - +4.2
     - 0
     - not timed
     - not routed
     - not routed
     - 78,666
     - not recorded
   * - S1
     - edd079d
     - sign-off
     - 3
     - +36.5
     - 0
     - +5.3 ps
     - none
     - 0
     - 85,035
     - not recorded
   * - S2
     - ba101a0
     - sign-off
     - 3
     - +2.6
     - 0
     - +11.9 ps
     - none
     - 0
     - 85,035
     - not recorded
   * - S3
     - 2d5e5da
     - sign-off
     - 3
     - +17.3
     - 0
     - +12.0 ps
     - none
     - 0
     - 84,713
     - 12,196.2
   * - S4
     - b39d225
     - sign-off
     - 3
     - +17.3
     - 0
     - +12.0 ps
     - none
     - 0
     - 84,713
     - 12,196.2
   * - S5
     - f1e513f
     - sign-off
     - 3
     - +17.3
     - 0
     - +12.0 ps
     - none
     - 0
     - 84,713
     - 12,196.2
   * - S6
     - 25972d3
     - sign-off, release
     - 3
     - +17.3
     - 0
     - +12.0 ps
     - none
     - 0
     - 84,713
     - 12,196.2
   * - E1
     - b4d11ee and later, uncommitted
     - ECO sign-off, stopped
     - 3
     - not reached
     - not reached
     - not reached
     - none
     - not reached
     - 85,337
     - not recorded
   * - E2
     - b4d11ee and later, uncommitted
     - ECO sign-off
     - 3
     - +17.0
     - 0
     - +12.0 ps
     - none
     - 0
     - 85,335
     - 12,261
   * - E3
     - 123b0d6
     - ECO sign-off
     - 3
     - +17.0
     - 0
     - +12.0 ps
     - none
     - 0
     - 85,323
     - 12,260.0
   * - E4
     - 86520a0
     - ECO sign-off
     - 3
     - +20.1
     - 0
     - +12.0 ps
     - none
     - 0
     - 85,316
     - 12,260.0
   * - E5
     - e8c85e4
     - ECO sign-off, release 1.1
     - 3
     - +20.1
     - 0
     - +12.0 ps
     - none
     - 0
     - 85,316
     - 12,260.0
   * - X1
     - f938962
     - derivative, first full pass
     - 4
     - +9.8
     - 0
     - +12.2 ps
     - not kept
     - 4
     - 97,840
     - 13,815.2
   * - X2
     - b78e94e
     - derivative, sign-off
     - 4
     - +17.9
     - 0
     - +12.0 ps
     - none
     - 0
     - 97,548
     - 13,731.4
   * - X3
     - beb652e
     - derivative, sign-off
     - 4
     - +17.9
     - 0
     - +12.0 ps
     - none
     - 0
     - 97,548
     - 13,731.4
   * - X4
     - fc27edb
     - derivative, clock rebalanced
     - 4
     - +26.5
     - 0
     - +11.7 ps
     - none
     - 0
     - 97,170
     - 13,743
   * - X5
     - 47f4d19
     - derivative, reload fix, recorded
     - 4
     - +6.4
     - 0
     - +12.3 ps
     - none
     - 0
     - 97,023
     - 13,687.6
   * - X6
     - b7350e5
     - derivative, release run of 1.2
     - 4
     - +6.4
     - 0
     - +12.3 ps
     - none
     - 0
     - 97,023
     - 13,687.6
   * - G1
     - 4c05775
     - speed grade, first run at 769 ps
     - 4
     - +11.3
     - 0
     - +12.1 ps
     - not kept
     - 0
     - 96,992
     - 13,714.5
   * - G2
     - 58c1762
     - speed grade, pins, scan inputs, straps
     - 4
     - +14.3
     - 0
     - +11.9 ps
     - none
     - 0
     - 97,387
     - 13,765.4
   * - G3
     - 473899c
     - speed grade, recorded
     - 4
     - +14.3
     - 0
     - +11.9 ps
     - none
     - 0
     - 97,387
     - 13,765.4
   * - G4
     - 6b46e17
     - speed grade, release run of 1.3
     - 4
     - +14.3
     - 0
     - +11.9 ps
     - none
     - 0
     - 97,387
     - 13,765.4
   * - L1
     - 578cfaa
     - low-power revision, SRAM gates and own tree
     - 4
     - +5.7
     - 0
     - +8.0 ps
     - none
     - 0 (router)
     - 96,588 (flow)
     - not measured
   * - L2
     - fcfb85d
     - low-power revision, formatter gate in reset, recorded
     - 4
     - +6.0
     - 0
     - +10.0 ps
     - none
     - 0
     - 96,924
     - 13,682.8
   * - L3
     - 6b27dfb
     - low-power revision, release run of 1.4
     - 4
     - +6.0
     - 0
     - +10.0 ps
     - none
     - 0
     - 96,924
     - 13,682.8
   * - B1
     - 8e1382e
     - spare-cell base, first layout with 104 spare clusters
     - 4
     - +18.5
     - 0
     - +11.9 ps
     - none
     - 0
     - 99,159
     - 13,886
   * - B2
     - 8e1382e
     - spare-cell base, B1's layout signed off and recorded
     - 4
     - +18.5
     - 0
     - +11.9 ps
     - none
     - 0
     - 99,159
     - 13,886
   * - B3
     - 41c3e1c
     - spare-cell base, B1's layout signed off with the release bars
     - 4
     - +18.5
     - 0
     - +11.9 ps
     - none
     - 0
     - 99,159
     - 13,886
   * - C1
     - before d997338
     - ECO 2 stage, gates near the counter, AND into the enable
     - 4
     - -19.0
     - -24.6
     - +11.9 ps
     - none
     - 0
     - 99,159
     - 
   * - C2
     - before d997338
     - ECO 2 stage, AOI22 on the enable's complement
     - 4
     - -269.6
     - -2,335.9
     - +11.9 ps
     - none
     - 0
     - 99,159
     - 
   * - C3
     - before d997338
     - ECO 2 stage, NOR4 pair near the counter, AOI22 near the sinks
     - 4
     - -614.2
     - -5,744.4
     - +11.9 ps
     - none
     - 0
     - 99,159
     - 
   * - C4
     - before d997338
     - ECO 2 stage, AND2 near the counter, NOR2 near the sinks
     - 4
     - -40.9
     - -102.0
     - +11.9 ps
     - none
     - 0
     - 99,159
     - 
   * - C5
     - d997338
     - ECO 2 stage, OR2 on a low enable cut
     - 4
     - +6.4
     - 0
     - +11.9 ps
     - none
     - 0
     - 99,159
     - 
   * - C6
     - 14ae838
     - ECO 2, C5's layout signed off and recorded; frozen fails on M1
     - 4
     - +18.6
     - 0
     - +11.9 ps
     - none
     - 0
     - 99,159
     - 13,886
   * - C7
     - a5a0721
     - ECO 2, C5's layout signed off with the tool row; OPEN on frozen
     - 4
     - +18.6
     - 0
     - +11.9 ps
     - none
     - 0
     - 99,159
     - 13,886
   * - C8
     - 428da2d
     - ECO 2, C5's layout with the release bars; fails on the frozen item alone
     - 4
     - +18.6
     - 0
     - +11.9 ps
     - none
     - 0
     - 99,159
     - 13,886
   * - B4
     - efd52b9
     - spare-cell base with stubs on every spare pin, signed off and recorded
     - 4
     - +17.0
     - 0
     - +11.9 ps
     - none
     - 0
     - 99,153
     - 13,885
   * - B5
     - 67c3d6b
     - spare-cell base, B4's layout signed off with the release bars
     - 4
     - +17.0
     - 0
     - +11.9 ps
     - none
     - 0
     - 99,153
     - 13,885
   * - C9
     - efd52b9
     - ECO 2 on B4's base, pins reached through the base's VIA12s, recorded
     - 4
     - +17.0
     - 0
     - +11.9 ps
     - none
     - 0
     - 99,153
     - 13,885
   * - F1
     - bf38e41
     - mended revision, the block's setup margin of 0
     - 4
     - -4.2
     - -4.7
     - +12.6 ps
     - none
     - 0
     - not counted
     - 13,725
   * - F2
     - 6453f3a
     - mended revision with 10 ps of setup in hand, signed off
     - 4
     - +11.7
     - 0
     - +12.1 ps
     - none
     - 0
     - 97,584
     - 13,739
   * - F3
     - fb40a02
     - mended spare-cell base, signed off
     - 4
     - +16.0
     - 0
     - +12.6 ps
     - none
     - 0
     - 99,084
     - 13,872
   * - F4
     - 4c62842
     - ECO 2 on F3's base, signed off with ``frozen`` passed
     - 4
     - +15.6
     - 0
     - +12.6 ps
     - none
     - 0
     - 99,084
     - 13,872
   * - F5
     - 3eddafb
     - revision, F2's layout with the release bars
     - 4
     - +11.7
     - 0
     - +12.1 ps
     - none
     - 0
     - 97,584
     - 13,739
   * - F6
     - 3eddafb
     - spare-cell base, F3's layout with the release bars
     - 4
     - +16.0
     - 0
     - +12.6 ps
     - none
     - 0
     - 99,084
     - 13,872
   * - F7
     - 3eddafb
     - ECO 2, F4's layout with the release bars
     - 4
     - +15.6
     - 0
     - +12.6 ps
     - none
     - 0
     - 99,084
     - 13,872
   * - M1
     - b385077
     - mended block, flow unchanged, layout timing
     - 3
     - +7.8
     - 0
     - +9.9 ps
     - none
     - 0
     - not counted
     - not counted
   * - M1
     - b385077
     - mended derivative, flow unchanged, layout timing
     - 4
     - +1.2
     - 0
     - +11.9 ps
     - none
     - 2
     - not counted
     - not counted
   * - M1
     - b385077
     - mended speed grade, layout timing
     - 4
     - +10.8
     - 0
     - +12.1 ps
     - none
     - 0
     - not counted
     - not counted
   * - M2
     - c9e27c8 less its pin tables
     - block, 10 ps in hand, layout timing
     - 3
     - +24.7
     - 0
     - +11.8 ps
     - none
     - 0
     - not counted
     - not counted
   * - M2
     - c9e27c8 less its pin tables, with a marked cell moved
     - derivative, 10 ps in hand, layout timing; slack check alone
     - 4
     - +4.8; +10.8
     - 0
     - +11.9 ps; +11.8 ps
     - none
     - 0
     - not counted
     - not counted
   * - M3
     - 58118fc
     - block, release 1.0's pins, layout timing; slack check alone
     - 3
     - +3.6; +9.3
     - 0
     - +12.4 ps; +12.2 ps
     - none
     - 0
     - not counted
     - not counted
   * - M3
     - c9e27c8
     - derivative, release 1.2's pins, layout timing
     - 4
     - +6.0
     - 0
     - +12.2 ps
     - none
     - 0
     - not counted
     - not counted
   * - M3
     - 58118fc
     - ECO 1 on the mended block, layout timing
     - 3
     - +1.0
     - 0
     - +12.4 ps
     - none
     - 0
     - not counted
     - not counted
   * - M4
     - c9e27c8
     - derivative, whole sign-off, failed on the lock
     - 4
     - +10.0
     - 0
     - +12.0 ps
     - none
     - 0
     - 96,480
     - 13,687
   * - M5
     - df286ae
     - speed grade, whole sign-off with the release bars
     - 4
     - +25.1
     - 0
     - +11.7 ps
     - none
     - 0
     - 98,406
     - 13,779
   * - M6
     - 01b5ae8
     - derivative, whole sign-off with the release bars
     - 4
     - +10.0
     - 0
     - +12.0 ps
     - none
     - 0
     - 96,480
     - 13,687
   * - M7
     - b9ce78a
     - block, whole sign-off with the release bars
     - 3
     - +9.3
     - 0
     - +12.2 ps
     - none
     - 0
     - 85,229
     - 12,299
   * - M8
     - b9ce78a
     - ECO 1 on M7's block, whole sign-off with the release bars
     - 3
     - +8.3
     - 0
     - +12.2 ps
     - none
     - 0
     - 85,826
     - 12,362

P1 and P2 ran on 05f86a7 with the configuration ring's RTL as it stood before its commit
(48f4944), which changed it only in the register write of the report shapes. P3 likewise ran
before that commit. From S1 on, WNS and hold are the sign-off command's own figures over
both modes and all three corners, overflow counts the gcell edges that the global router
leaves short of tracks, and DRC counts the router's markers and the deck's violations. S3 to S6
ended global routing with 24 edges over the router's derated capacity, each with free tracks,
and the ECO's global routing in E1 to E5 with 44. E1 to E5 are whole sign-offs of the ECO'd
block (``signoff/csi_engine_eco1.toml``). X1 to X3 are whole sign-offs of the four-engine
derivative (``signoff/csi_engine_x4.toml``), and X6 is the release run of release 1.2 from a clean
clone, which gave X5's routed DEF (db84a718) again; X1's global routing log was not kept, X2's and
X3's ended with 21 edges over the derated capacity and X5's with 25, each with free tracks. X4's
global routing log was overwritten by X5's.
G1 to G3 are whole sign-offs of the 1.3 GHz speed grade (``signoff/csi_engine_x4_1300.toml``),
and G4 is the release run of release 1.3 from a clean clone, which gave G2's routed DEF
(fa6dbddd) again;
G1's global routing log was overwritten by G2's, which ended with 18 edges over the derated
capacity, each with free tracks.
L1 and L2 are sign-offs of the low-power revision (``signoff/csi_engine_x4_lp.toml``): L1 ran
only part of the checks (``x4_lp.rst``), so its cell count is the flow's and its DRC the router's,
L2 is a whole sign-off from a fresh build, and L3 is the release run of release 1.4 from a
clean clone, which gave L2's routed DEF (22e1422e) again. Their global routing ended with 9 and 20 edges
over the derated capacity, each with free tracks.
B1 to B3 are the spare-cell base (``signoff/csi_engine_x4_lp_spare.toml``): B1 the first layout
and its whole sign-off, which failed only on ``record``, B2 its recorded sign-off and B3 its
sign-off with the release bars. Its global
routing ended with 13 edges over the derated capacity, each with free tracks. C1 to C5 are runs of
ECO 2's stage on B2's routed database, whose figures are the stage's own on the router's
extraction, C6 is the whole sign-off of C5's layout, C7 the same with the frozen item's
``tool:`` row in place, which ended in SIGNOFF OPEN, and C8 the same with the release bars, which
failed on that item alone (``x4_lp_spare.rst``). B4 is the base with stubs on every spare pin,
signed off and recorded, B5 the same with the release bars, and C9 ECO 2 on it, signed off and recorded with ``frozen`` passed;
they supersede B1 to B3 and C1 to C8. The ECO's routing of
its changed nets ended with 10 edges over the derated capacity, each with free tracks.
F1 to F4 are the levels of release 1.6, laid out again with the mends (``fixes.rst``): F1 the
revision's first layout, whose whole sign-off failed only on setup, F2 the revision with its
repairs keeping 10 ps in hand, F3 the spare-cell base and F4 ECO 2 on F3's base, each a whole
sign-off from a fresh build; they supersede L2, B4, B5 and C9 for these levels. F2's global
routing ended with 56 edges over the derated capacity and F3's with 21, each with free tracks.
F1's placed-cell count was not kept; its build was replaced by F2's. F5 to F7 are F2 to F4's layouts signed off
again with the release bars.
M1 to M8 lay the four earlier levels out again with the mends (``fixes.rst``): M1 to M3 are the
layouts of the block and the derivative, judged on the layout's timing and on the sign-off
command's slack check alone, M1 with the flow unchanged, M2 with 10 ps of setup in hand and M3
with the released pins, which the sign-offs took; M4 is the derivative's first whole sign-off,
which failed only on the lock, and M5 to M8 the whole sign-offs with the release bars (M7 after a
first run of the block that failed only on the record of its excepted endpoints). The
global routing of the final layouts ended with 20 (block), 9 (derivative), 15 (speed grade) and
41 (ECO 1) edges over the derated capacity, each with free tracks.
Cell area is the sign-off command's standard-cell area of the routed block, and placed cells its
count of the routed block's instances from S1 on.

Records
=======

* ``sizing.rst``: P1 to P3, the choice of three engines and the CQI threshold path.
* ``first_signoff.rst``: S1 to S3, the netlist name clash, the reset bypass that let the raw
  reset through, and the power grid and feed points.
* ``scan_shift.rst``: the shift simulation on the routed netlist, and its failure on a broken
  chain.
* ``closing.rst``: S4 and S5, the sign-off of the frozen outline and what changed since S3.
* ``worst_paths.rst``: the worst setup, hold and crossing paths of S6 and what limits each.
* ``alarm_latency.rst``: the alarm latency simulation and its failure on an extra alarm stage.
* ``views.rst``: the hand-off views, their read-back and its failure on a damaged LEF, and the
  sensor timing in the router's timer.
* ``release.rst``: S6, the release run of release 1.0, E5, the release run of release 1.1,
  X6, the release run of release 1.2, G4, the release run of release 1.3, and L3, the release run
  of release 1.4, each with the
  release bars (``signoff_x4_1300.txt`` holds G4's summary of the speed grade).
* ``x4.rst``: X1 to X5, the four-engine derivative's trial synthesis, placement, first full pass,
  sign-off, clock rebalancing and reload fix, with its placed and routed pictures (``place_x4.png``, ``route_x4.png``).
* ``x4_1300.rst``: G1 to G3, the speed grade's first run at 769 ps, its closing run and its
  recorded sign-off, with
  the before-and-after table and the near-failing paths of X6, G1 and G2 (``near_paths_x6.txt``,
  ``near_paths_g1.txt``, ``near_paths_g2.txt``) and its routed picture (``route_x4_1300.png``).
* ``x4_lp.rst``: L1 and L2, the low-power revision's first run and its recorded sign-off, with
  the power parts against X6, the clock report (``clock_report_x4_lp.txt``), the gates' enable
  timing (``gate_timing_x4_lp.txt``), the drop by column (``ir_columns_x4_lp_l1.txt``,
  ``ir_columns_x4_lp.txt``), the sensor timing, crossbar and worst paths
  (``sensor_timing_x4_lp.txt``, ``crossbar_x4_lp.txt``, ``worst_paths_x4_lp.txt``), the
  command's summary (``signoff_x4_lp.txt``) and the routed picture (``route_x4_lp.png``).
* ``x4_lp_spare.rst``: B1 to B4, the spare-cell base with its tables against L2 and before the
  stubs, and C1 to C9,
  ECO 2's mappings and its sign-offs, with the summaries (``signoff_x4_lp_spare.txt``,
  ``signoff_eco2.txt``), the spare check and map (``spares_x4_lp_spare.txt``,
  ``spares_x4_lp_spare.png``), the base's timing and clock reports (``timing_x4_lp_spare.txt``,
  ``clock_report_x4_lp_spare.txt``, ``ir_columns_x4_lp_spare.txt``), ECO 2's mapping, counter
  timing, masks and spares used (``map_eco2.txt``, ``masks_eco2.txt``, ``spares_eco2.txt``) and
  its pictures (``eco2_nets.png``, ``eco2_nets_zoom.png``).
* ``fixes.rst``: F0 to F7 and M0 to M8, the mends of release 1.6: the tests before the mend
  (``bench_mends_before.txt`` for the four earlier levels), the earlier levels' sign-offs with
  their summaries, clock and sensor reports and routed pictures (``*_r16.txt``,
  ``route_*_r16.png``), and for the low-power levels the tests before the mend
  (``bench_fixes_before.txt``, ``launch_check.txt``), the revision's, the base's and ECO 2's
  sign-offs with their summaries (``signoff_x4_lp_r16.txt``, ``signoff_x4_lp_spare_r16.txt``,
  ``signoff_eco2_r16.txt``) and F5 to F7 with the release bars (``release_bars_r16.txt``), clock, IR, sensor and crossbar reports (``*_r16.txt``), the spare
  check, ECO 2's mapping, masks and spares used (``spares_x4_lp_spare_r16.txt``,
  ``map_eco2_r16.txt``, ``masks_eco2_r16.txt``, ``spares_eco2_r16.txt``) and the pictures
  (``route_x4_lp_r16.png``, ``eco2_nets_r16.png``, ``eco2_nets_zoom_r16.png``).
* ``eco1.rst``: E1 to E4, the ECO that adds the droop statistics registers, with the block before
  and after it and its pictures (``route_eco1.png``, and ``route_eco1_area.png`` with the ECO's
  cells marked).
