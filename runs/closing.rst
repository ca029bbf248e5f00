=====================================
Sign-off of the frozen outline, S4 S5
=====================================

The RTL and the outline were frozen at commit 2d5e5da, after run S3. The die area then joined
the locked limits as a goal of at most 46,279 um2, beside the throughput goal of at most 512
engine cycles a candidate.

What changed since S3
=====================

* The flow settings now hold the outline (``die_size``, 235.440 x 196.560 um), so the floorplan
  no longer derives it from the netlist. It still records the netlist's sizing beside it.
* The ``test=deadline`` run gained a sweep that meets a completion with another report's drop
  in the same cycle (``doc/verification.rst``).
* The floorplan check leaves out filler cells and also runs on the routed block.
* New reports: the clock insertion at SS and FF on the sign-off parasitics, the worst setup,
  hold and crossing paths, and the read-back of every hand-off view. ``make signoff`` runs
  them all.
* The sensor interface timing moved from OpenROAD to the layout tool's timer, which reads the
  input hold at SS as 61.5 ps where OpenROAD read 61.4 ps.
* No RTL, constraint or layout setting changed, so the routed DEF of S4 and S5 is byte for byte
  that of S3 (sha256 592ff5fb...).

Runs
====

S4 ran ``make signoff`` from a clean clone of b39d225, the first commit with the frozen outline
in the settings. S5 ran it from a clean clone of f1e513f, with every change above. Both ended in
SIGNOFF PASS with both goals met, and every project check in the target passed::

    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS csi_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff target: 0 check(s) failed

.. list-table::
   :header-rows: 1

   * - Figure
     - S3
     - S4
     - S5
   * - Setup slack, func, SS
     - +17.3 ps
     - +17.3 ps
     - +17.3 ps
   * - Hold slack, FF
     - +12.0 ps
     - +12.0 ps
     - +12.0 ps
   * - Die area
     - 46,278.1 um2
     - 46,278.1 um2
     - 46,278.1 um2
   * - Candidate cycles
     - 512
     - 512
     - 512
   * - Static IR drop, VDD and VSS
     - 1.77%, 1.72%
     - 1.77%, 1.72%
     - 1.77%, 1.72%
   * - Mutants caught, default draw
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Lines and branches covered
     - 99.6%, 99.5%
     - 99.6%, 99.5%
     - 99.7%, 99.7%

Nothing failed in S4 or S5, so there was nothing to burn down. The earlier record of 26 of 30
mutants in the verification document came from a partial run before S3, and S3 itself caught 27.
