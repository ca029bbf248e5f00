=====================
Alarm latency on RTL
=====================

The specification requires that an alarm stops new reads at every engine at most three core
edges after the sensor edge. ``tests/run_sims.sh`` checks this in the four-state simulator on
the RTL. The figures below are from commit 9284722, and ``make signoff`` of runs S5 (commit
f1e513f) and S6, the release run (commit 25972d3), printed the same 37 lines. It runs the bench's ``test=alarm`` case at the signed-off period
(0.833 ns) and watches the sensor macro's ``alarm`` output and the engines' read strobes
inside it. From each rising alarm it counts core edges until the last read issues, and it
measures only alarms that meet reads in flight and last long enough to see the stop. The run
fails when fewer than 20 alarms are measured or when any latency is over three edges.

Result
======

All 37 measured alarms stopped the reads in exactly three edges. The first lines and the
summary of the run::

    == alarm_latency
    alarm latency 3 cycles, sensor alarm at 5570.521 ns, reads in flight on engines 100
    alarm latency 3 cycles, sensor alarm at 5693.805 ns, reads in flight on engines 111
    alarm latency 3 cycles, sensor alarm at 5737.954 ns, reads in flight on engines 111
    ...
    alarm latency 3 cycles, sensor alarm at 12495.250 ns, reads in flight on engines 001
    alarm latency worst 3 cycles over 37 alarms with reads in flight, limit 3
    PASS: alarm_latency

.. list-table::
   :header-rows: 1

   * - Reads in flight at the alarm (engines 2 to 0)
     - Alarms
     - Worst latency
   * - All three engines (111)
     - 27
     - 3 cycles
   * - Engine 0 only (001)
     - 9
     - 3 cycles
   * - Engine 2 only (100)
     - 1
     - 3 cycles

The measured alarms fall in two groups of the case's pulse trains, from 5,571 to 8,704 ns and
from 11,469 to 12,495 ns.

Failure on a bad input
======================

In a copy of the commit, an extra register stage was put between the sensor's ``alarm`` output
and the alarm register of ``droop_if``. Every alarm then took four edges, and the run failed::

    ERROR: tests/sim/alarm_latency_tb.sv:51: alarm latency 4 cycles is over the limit of 3
    alarm latency worst 4 cycles over 37 alarms with reads in flight, limit 3
    ALARM LATENCY FAIL: 37 alarms over the limit
    FAIL: alarm_latency (log in build/sims/alarm_latency.log)

The bench's own ``test=alarm`` still printed BENCH PASS on that copy, because the engines'
assertion checks only the stage after the alarm copy. The latency limit is therefore held by
this simulation alone.

A second copy with the alarm register of ``droop_if`` removed passed with a latency of two
edges for all 37 alarms, which is within the limit. Note that the simulation bounds the latency
from above only.
