============
Release runs
============

Release 1.4, run L3
===================

L3 is the run of release 1.4. It ran from a clean clone of commit 6b27dfb, with ``build`` a
link to an empty scratch folder::

    make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release

The target rebuilt releases 1.0 to 1.3 and signed each off with the release bars, as in G4,
and then did the same for the low-power revision: a fresh build from its patched sources
through routing and the GDS, the check of its DEF hash against ``x4_lp/released_def.sha256``,
its feed points, its views, their read-back and their copy under the level's name, the
comparison of its abstract and M9 straps with the derivative's, the equivalence of its routed
netlist with its RTL, its whole sign-off with the release bars, and every project check on it,
the SRAM gate check and the clock gate bench among them. It took 165 minutes on 8 threads. The
five routed DEFs have the hashes of their releases: 592ff5fb... (1.0), be9029bb... (1.1),
db84a718... (1.2), fa6dbddd... (1.3) and 22e1422e... (1.4), the last equal to L2's.

The ends of the five sign-offs and of the target::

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

Nothing was pending, so the release bars passed with nothing open at any level. Each record
check held its figures within 2%: the four earlier levels' as in G4, and the revision's 17 of
L2, whose figures L3 repeated exactly (setup +6.0 ps, hold +10.0 ps, 143.6 mW for the IR
analysis and 71.6 mW on the workload, 85,106 synthesized cells). Releases 1.0 to 1.3 gave the
figures of G4 again, with every project check passed.

On the revision every project check passed, with the figures of L2 (``x4_lp.rst``): the views
read back in 11 of 11 steps and were copied under the level's name, the abstract equals release
1.2's, the routed netlist was proved equal to its RTL, the feed points equal
``signoff/csi_engine_x4_lp_power.toml``, the clock insertion is late at most 294.8 ps with 36.9
ps of skew at SS and 201.2 ps with 39.0 ps at FF, the sensor pins drop 0.70% and 0.80%, the
floorplan check passed on the placed and the routed DEF (SLVT share 4.4% and 8.4%), every SRAM
clock pin is on a gate of its own, the 16 chains shift, the alarm latency and four-state reset
simulations pass, and the clock gate bench passes its four runs. The command's summary of L2,
``signoff_x4_lp.txt``, and its reports hold for L3's identical layout and parasitics.

Release 1.3, run G4
===================

G4 is the run of release 1.3. It ran from a clean clone of commit 6b46e17, with ``build`` a
link to an empty scratch folder::

    make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release

The target rebuilt release 1.0, the ECO of release 1.1 and the derivative of release 1.2 and
signed each off with the release bars, as in X6, and then did the same for the speed grade: a
fresh build from its sources through routing and the GDS, the check of its DEF hash against
``x4_1300/released_def.sha256``, its feed points, its views, their read-back and their copy
under the level's name, the comparison of its abstract and M9 straps with the derivative's,
the equivalence of its routed netlist with its RTL, its whole sign-off with the release bars,
and every project check on it. It took 105 minutes on 8 threads. The four routed DEFs have the
hashes of their releases: 592ff5fb... (1.0), be9029bb... (1.1), db84a718... (1.2) and
fa6dbddd... (1.3), the last equal to G2's.

The ends of the four sign-offs and of the target::

    SIGNOFF PASS csi_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    released DEF: PASS: sha256 592ff5fb072c3f5e395d59f1cf7d5721a2ec83079fc3041f2e366c6e8c64d473 as at release 1.0
    SIGNOFF PASS csi_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    derivative DEF: PASS: sha256 db84a718cb661c1bd6f8996ee977c127135af51b3697f22b3c5b70d68125ea9b as at release 1.2
    SIGNOFF PASS csi_engine_x4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    derivative sign-off: 0 check(s) failed
    speed grade DEF: PASS: sha256 fa6dbddd179c657f0275f39d6ba1fde31d2e8c8bb077d33150560b3c28c3038f as at release 1.3
    abstract check: PASS: csi_engine_x4 outline 244.512 x 203.040, 273 pins, 346 shapes and 75 M9 straps as in release 1.2
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS csi_engine_x4_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    speed grade sign-off: 0 check(s) failed
    signoff target: 0 check(s) failed

Nothing was pending, so the release bars passed with nothing open at any level. Each record
check held its 16 figures within 2%: release 1.0's of S6, the ECO's of E4, the derivative's of
X5 and the speed grade's of G3, whose figures G4 repeated exactly (setup +14.3 ps, hold +11.9
ps, 171.4 mW, 85,254 synthesized cells with the macros). Releases 1.0, 1.1 and 1.2 gave the
figures of S6, E5 and X6 again, with every project check passed.

On the speed grade every project check passed: the views read back in 11 of 11 steps and were
copied under the level's name, the abstract equals release 1.2's, the routed netlist was
proved equal to its RTL in 34 s, the feed points equal ``signoff/csi_engine_x4_1300_power.toml``,
the clock insertion on the run's parasitics is late at most 288.4 ps with 33.2 ps of skew at
SS and 193.5 ps with 33.4 ps at FF, the sensor pins drop 0.72% and 0.82%, the floorplan check
passed 19 of 19 on the placed and the routed DEF (SLVT share 6.8% and 11.3%), the 16 chains of
1,214 and 1,215 flops shift, the alarm latency is 3 cycles over 28 alarms, the four-state reset
passes, and the crossbar's stage 4 keeps at least 170.8 ps. The command's summary is
``signoff_x4_1300.txt``, and the reports of G2, ``clock_report_x4_1300.txt``,
``sensor_timing_x4_1300.txt``, ``crossbar_x4_1300.txt`` and ``worst_paths_x4_1300.txt``, hold
for G4's identical layout and parasitics.

Release 1.2, run X6
===================

X6 is the run of release 1.2. It ran from a clean clone of commit b7350e5, with ``build`` a
link to an empty scratch folder::

    make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release

The target rebuilt release 1.0 and the ECO of release 1.1 and signed both off with the
release bars, as in E5, and then did the same for the four-engine derivative: a fresh build
from its patched sources through routing and the GDS, the check of its DEF hash against
``x4/released_def.sha256``, its feed points, its views and their read-back, the equivalence of
its routed netlist with its RTL, its whole sign-off with the release bars, and every project
check on it. It took 91 minutes on 8 threads. The three routed DEFs have the hashes of their
releases: 592ff5fb... (1.0), be9029bb... (1.1) and db84a718... (1.2), the last equal to X5's.

The ends of the three sign-offs and of the target::

    SIGNOFF PASS csi_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    released DEF: PASS: sha256 592ff5fb072c3f5e395d59f1cf7d5721a2ec83079fc3041f2e366c6e8c64d473 as at release 1.0
    SIGNOFF PASS csi_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    derivative DEF: PASS: sha256 db84a718cb661c1bd6f8996ee977c127135af51b3697f22b3c5b70d68125ea9b as at release 1.2
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS csi_engine_x4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    derivative sign-off: 0 check(s) failed
    signoff target: 0 check(s) failed

Nothing was pending, so the release bars passed with nothing open at any level. Each record
check held its 16 figures within 2%: release 1.0's of S6, the ECO's of E4 and the
derivative's of X5, whose figures X6 repeated exactly (setup +6.4 ps, hold +12.3 ps, 157.8 mW,
85,112 synthesized cells). Release 1.0 and 1.1 gave the figures of S6 and E5 again, with every
project check passed, the views read back in 8 and 11 steps and both routed netlists proved
equal to their RTL.

On the derivative every project check passed: the views read back in 11 of 11 steps, the
routed netlist was proved equal to its RTL in 47 s, the feed points equal
``signoff/csi_engine_x4_power.toml``, the clock insertion on the run's parasitics is late at
most 278.7 ps with 29.7 ps of skew at SS and 189.7 ps with 34.0 ps at FF, the sensor pins drop
0.71% and 0.81%, the floorplan check passed 19 of 19 on the placed and the routed DEF, the 16
chains of 1,214 and 1,215 flops shift, the alarm latency is 3 cycles over 28 alarms, the
four-state reset passes, and the crossbar's stage 4 keeps at least 103.9 ps. The command's
summary is ``signoff_x4.txt``, and the reports of X5, ``clock_report_x4.txt``,
``sensor_timing_x4.txt``, ``crossbar_x4.txt`` and ``worst_paths_x4.txt``, hold for X6's
identical layout and parasitics.

Release 1.1, run E5
===================

E5 is the run of release 1.1. It ran from a clean clone of commit e8c85e4, with ``build`` a
link to an empty scratch folder::

    make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release

The target rebuilt release 1.0 and signed it off with the release bars, checked the released
DEF's hash, ran the ECO stage on the released database, compared the generated frozen table
with the committed one, wrote and read back the 1.1 views, proved the ECO's routed netlist
equal to the patched RTL, signed off the ECO'd block with the release bars, and ran every
project check on it. It took 42 minutes. The released DEF kept its hash (592ff5fb...), and the ECO'd block's routed
DEF equals that of E4 (sha256 be9029bb...).

The ends of the two sign-offs and of the target::

    SIGNOFF PASS csi_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    released DEF: PASS: sha256 592ff5fb072c3f5e395d59f1cf7d5721a2ec83079fc3041f2e366c6e8c64d473 as at release 1.0
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 280 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS csi_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff target: 0 check(s) failed

Nothing was pending, so the release bars passed with nothing open for either configuration,
and each record check held its 16 figures within 2%: release 1.0's of S6, the ECO's of E4.
The release 1.0 sign-off gave S6's figures. For the ECO'd block, every project check passed:
the frozen table equalled the committed one, the 1.1 views read back in 11 of 11 steps, the
ECO's routed netlist was proved equal to the patched RTL, and sensor timing
(``runs/sensor_timing_eco1.txt``, worst hold 14.9 ps at FF), the worst paths
(``runs/worst_paths_eco1.txt``), the clock insertion (``runs/clock_report_eco1.txt``, late at
most 276.6 ps and skew 35.2 ps at SS), the sensor IR (0.43% and 0.55%), the scan balance and
shift through every chain, the floorplan check (19 of 19), the feed points, and the alarm latency
(worst 3 cycles over 37 alarms with reads in flight, as for release 1.0) and four-state
reset simulations. The worst setup path of the
ECO'd block is now ``scan_in[10]`` into ``u_cfg_ring.config_hold[4]`` at +20.1 ps, another idle
scan input behind shift-mode hold buffers.

A first attempt ran from a clone in a scratch folder from which the locked limits can't be
reached, so the lock check was not applicable in its release 1.0 sign-off. It was stopped
during the ECO's sign-off and started again from a clone in the project's usual place, where
the lock check runs.

Release 1.0, run S6
===================

S6 is the run of release 1.0. It ran from a clean clone of commit 25972d3, with ``build`` a
link to an empty scratch folder::

    make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release

The target rebuilt the block from the RTL (synthesis, floorplan, placement, clock tree,
routing, fill and GDS), wrote the hand-off views and read each back, proved the routed netlist
equal to the RTL, ran the whole sign-off with the release bars, and then every project check.
It took 22 minutes. The routed DEF is byte for byte that of S3 to S5 (sha256 592ff5fb...).

First attempt of S6
-------------------

The first attempt on the same clone passed ``SIGNOFF_ARGS="--release --record"``. The sign-off
command refused the pair before it ran any check::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The project checks that read the sign-off's parasitics then failed for want of them (sensor
timing, worst paths, clock insertion and sensor IR), and the target ended with
``signoff target: 5 check(s) failed``. The layout, the views and their read-back, and the
equivalence proof of that attempt had passed. The release run was then started again from
``make clean`` with ``--release`` alone, so that its figures are compared with the record of
S5 in ``runs/signoff.csv``, which is unchanged.

Result of S6
------------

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

Project checks of S6
--------------------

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
