=======================
Release run, S6
=======================

S6 is the run of release 1.0. It ran from a clean clone of commit 25972d3, with ``build`` a
link to an empty scratch folder::

    make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release

The target rebuilt the block from the RTL (synthesis, floorplan, placement, clock tree,
routing, fill and GDS), wrote the hand-off views and read each back, proved the routed netlist
equal to the RTL, ran the whole sign-off with the release bars, and then every project check.
It took 22 minutes. The routed DEF is byte for byte that of S3 to S5 (sha256 592ff5fb...).

First attempt
=============

The first attempt on the same clone passed ``SIGNOFF_ARGS="--release --record"``. The sign-off
command refused the pair before it ran any check::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The project checks that read the sign-off's parasitics then failed for want of them (sensor
timing, worst paths, clock insertion and sensor IR), and the target ended with
``signoff target: 5 check(s) failed``. The layout, the views and their read-back, and the
equivalence proof of that attempt had passed. The release run was then started again from
``make clean`` with ``--release`` alone, so that its figures are compared with the record of
S5 in ``runs/signoff.csv``, which is unchanged.

Result
======

The end of the sign-off and of the target::

    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS csi_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff target: 0 check(s) failed

Nothing was pending (``signoff/pending`` is empty), so the release bars passed with nothing
open. The record check held each of the 16 recorded figures within 2% of S5's. The summary with
its notes is in ``runs/signoff_final.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - S5
     - S6
   * - Setup slack, func, SS
     - +17.3 ps
     - +17.3 ps
   * - Hold slack, FF
     - +12.0 ps
     - +12.0 ps
   * - Die area
     - 46,278.1 um2
     - 46,278.1 um2
   * - Candidate cycles
     - 512
     - 512
   * - Static IR drop, VDD and VSS
     - 1.77%, 1.72%
     - 1.77%, 1.72%
   * - Power, func at TT
     - 146.9 mW
     - 146.9 mW
   * - Mutants caught, default draw
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Lines and branches covered
     - 99.7%, 99.7%
     - 99.7%, 99.7%

Project checks
==============

Every project check in the target passed. The views read-back passed 8 of 8 steps
(``runs/views.rst``). Equivalence of the routed netlist with the RTL ended EQUIVALENT in both
steps. Sensor timing (``runs/sensor_timing.txt``), the worst paths (``runs/worst_paths.txt``)
and the clock insertion on the sign-off parasitics (``runs/clock_report.txt``) gave the figures
of S5. The sensor IR was 0.43% on ``VDD`` and 0.54% on ``VSS``; the scan balance 16 chains of
1,116 or 1,117 flops; the shift simulation passed through every chain; the floorplan check
passed 19 of 19 items on the placed and on the routed block (SLVT share 5.7% placed, 7.2%
routed; utilization 61.1% and 62.1%); the alarm latency simulation gave a worst of 3 cycles
over 37 alarms, and the four-state reset simulation passed.

The notes that the sign-off printed, such as the DRC windows it sampled, the compare points that
its RTL check rests on random cycles, and the estimates behind the SRAM and sensor figures, are
listed as known limits in the release notes.
