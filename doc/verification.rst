=======================
Batura-CSI verification
=======================

The block is verified at its ports by one self-checking testbench, ``csi_engine_tb``, written
from the specification and the interface document. Its expected results come from the
bit-accurate reference model, which writes each case's stimulus and expected report words into
``tests/cases``. The testbench runs in the sign-off bench check (a two-state simulator) and in the
four-state simulator, from the project root, with the core clock at 0.833 ns and the ring clock at
4 ns.

Testbench runs
==============

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - What it checks
   * - ``test=workload``
     - Eight reports with every engine busy, checked against the model. Prints
       ``FIGURE candidate_cycles``, the engine span over the units finished, read from the
       performance counters over the ring.
   * - ``test=ingest``
     - Port-major and subband-major ingest while every engine reads, with the ingest rate
       printed and port-major held to one beat a cycle with ``ce_ready`` high. Beats pushed
       through the skid buffer behind a full bank.
   * - ``test=snapshot``
     - Trigger before its snapshot, trigger with beats still queued, a beat for a locked slot
       counted in STATUS1, beats before port 0, subband 0 discarded, a partial snapshot
       restarted, and half snapshots that must never complete.
   * - ``test=rank2``
     - Both layers of a rank-2 candidate as separate jobs starting together on two engines,
       and a job whose layers wrap into the next candidate.
   * - ``test=backpressure`` (two seeds)
     - Random gaps on every stream, ``rpt_ready`` toggling every cycle and held low for 4,000
       cycles, every beat and word counted.
   * - ``test=reset_core``
     - A core reset alone in mid-traffic, with inputs held valid across the release, ring
       registers kept and core copies checked by their effect, and a report word waiting on
       a low ``rpt_ready`` at the reset.
   * - ``test=reset_ring``
     - A ring reset alone in mid-traffic and after a lone header, a frame in the first cycle
       after the release, registers back to their reset values and the core copies following.
   * - ``test=ring_transfer``
     - Ring resets 0 to 7 ring cycles after a write, then every core copy checked by effect.
   * - ``test=alarm``
     - Alarms while engines are idle, across a dispatch, at many phases of single-unit jobs
       and during a codebook load, with every result still correct.
   * - ``test=deadline``
     - Omission for lack of CPUs, a trigger for a busy slot, a due symbol across the wrap of
       the symbol count, a drop at the due symbol, the projection's limit exactly met and
       exceeded, a drop while jobs run followed by reuse of the slot 160 cycles after word 1,
       every slot dropped with work queued, EDF order whatever the slot index, and a codebook
       load waiting on a busy half. Then, for two pairs of slots, a report that completes at
       once is triggered one cycle later in each of 40 steps across the other report's drop.
       In each sweep one completion meets the drop in the same cycle, and one trigger waits
       behind the drop.
   * - ``test=ring``
     - Every register written and read, unmapped and read-only addresses, other nodes and
       operations, the sensor margin, the counters saturating and wrapping, and reports held
       across a wrap of the report buffer that must then leave back to back.

Every run also checks at every core edge that no port takes a transfer while ``rst_n`` is low,
and that no control output is unknown after reset. Assertions in the RTL hold the 4-cycle
snapshot read, one reader a bank, no push into a full write queue, no read from the third edge
after an alarm, and no overflow of the reduction's metric buffer. A failed assertion fails the run.

Own simulations
===============

These reach inside the design and are not part of the sign-off bench. ``tests/run_sims.sh``
runs the first two in the four-state simulator, and ``tests/scan/run_shift.py`` the third on a
netlist of the layout.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Simulation
     - What it checks
   * - Alarm latency
     - Runs the alarm case and measures, for every alarm that meets reads in flight, the first
       edge from which no engine issues a read, counting the sensor's output change as edge 0.
       Prints ``alarm latency N cycles`` and fails above 3.
   * - Four-state reset
     - Starts with every flop and input unknown, applies both resets, and checks that
       ``ce_ready``, ``desc_ready``, ``rpt_valid``, ``ring_out_valid`` and ``scan_out`` are
       known after reset.
   * - Scan shift
     - Shifts a pattern through every chain of the netlist in scan mode, with both clocks in
       phase at 10 ns, and checks each ``scan_out`` for the chain's length and inversion.

Mutants and coverage
====================

The sign-off mutants check draws 30 mutants over all modules and 20 in control logic. A mutant
that only changes a RAM's idle pins, reads that no output uses, or scan mode is set aside and
drawn again. These figures come from the mutants check (signoff 1.6d) on commit 9620b99, and the
whole sign-offs of runs S5 (commit f1e513f) and S6 (commit 25972d3, the release run) gave the same for the default draw:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Run
     - All modules
     - Control logic
   * - Mutants check, default draw
     - 27 of 30
     - 19 of 20
   * - Mutants check, seed 2 (``--seed 2``)
     - 28 of 30
     - 18 of 20

The coverage check on the same commit reaches 99.7% of the lines (1,767 of 1,772) and 99.7% of
the branches (785 of 787). The two branches left are the accumulator clear in ``mx_engine`` for
a window that starts without a read, which no window does, and the clear of the port register
in ``snap_ingest`` while ``ce_ready`` is low.

Each survivor was examined. None of these can change what the ports show, for the reason given:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Reason
   * - Reset lost on the first stage of the configuration acknowledge synchronizer
     - Its reset needs both reset pins low, and the core clears the acknowledge at its next
       edge. The stage resamples at every ring edge while its output is still held in reset,
       so it holds the value a reset flop would by the time the output samples it.
   * - Reset lost on the scheduler's issue run counter of an engine
     - The engine's started flag is reset, and the first issue after a reset reloads the
       counter, so its old value never reaches ENGINE_SPAN.
   * - Bit 2 of the drain counter inverted at the input of its increment
     - The mutated count only reorders values within each block of eight. It still reaches
       64 at exactly the 64th step, and it is compared only with 64.
   * - Reset lost on ``magnitude_valid`` in an engine's power stage
     - A core reset spans at least two core edges, and the first clears the count that the
       flag follows, so the flag is 0 from the second edge on. The stages behind it are reset
       at both edges, so the stale flag reaches nothing.
   * - (seed 2) Bit 9 of the best sum that the reduction forwards between completions
     - The forwarded sum is used only when two candidates of one report and rank complete on
       consecutive cycles. With three engines the engines' windows end at least 10 cycles
       apart, so no two metrics reach the reduction that close together.
   * - (seed 2) An engine's accumulator clear for a window that starts without a read, never
       taken
     - The branch is never reached, because the first column of every window is read. Port 0
       is below every report's port count.
   * - (seed 2) The reduction's clock gate enable without the reset term
     - The gate is closed during a reset only when no metric, start, pick or complete report
       is in flight. The flops it then leaves as they were (started flags, candidate counts,
       written flags and completion counts) are read for a report only after its next start,
       which rewrites or clears them.
   * - (seed 2) Reset lost on entry 5 of the scheduler's output order queue
     - The queue's pointers are reset to the same value and every entry is written before it
       is read, so the old value never leaves the queue. The same-cycle completion and drop,
       which writes two entries at once, is checked in ``test=deadline``.

Not covered
===========

A report that completes after its due symbol gives the same words as one dropped at its due
symbol, so the late-completion path has no case of its own. Full-rate ingest is measured only for
16 subbands; for 11 to 15 subbands it is derived. The copy latency, the reload time after a reset
and the status age given in the interface document come from a simulation of the configuration
ring alone, not from the testbench.

Release 1.1
===========

Release 1.1 is verified on the patched copy that ``make eco-src`` builds, with the same twelve
bench runs. The bench patch adds two script operations, a level that toggles low and high on
successive core edges and a read held to be made as the next reset ends, and replaces 0x18 by 0x1A
among the unmapped addresses that the register check reads. The model patch models both
registers and the sensor pipeline from the core's enable copy, and generates the expected values.
Every value below is polled and then read once more 64 cycles later, so a count that overshoots
also fails.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Checks of ALARM_COUNT and MARGIN_LOW
   * - ``test=reset_core``
     - Five alarm pulses in mid-traffic give 5 and 0x18. A core reset then reads ALARM_COUNT 5
       with its data word in the first ring cycle after ``rst_n`` rises and 0 at the tenth, and
       afterwards 0 and 0xB0, which shows the clear and the zero codes ignored. A higher code
       leaves MARGIN_LOW at 0x10. An alarm held through a second reset counts once more. A
       third, short reset with the sensor off reads MARGIN_LOW 0x18 in ring cycle 1, ALARM_COUNT
       0 in cycle 10 and MARGIN_LOW 0xFF in cycle 12.
   * - ``test=reset_ring``
     - MARGIN_LOW stays 0xFF through the first three cycles after the enable is written. Six
       pulses give 6 and 0x18, kept across a ring reset in mid-traffic and while the sensor is
       off, and a second ring reset reads both in the first ring cycle that takes words.
       Counting goes on after the enable is written again: 9 and 0x08.
   * - ``test=alarm``
     - 0 and 0xFF after the enable. An idle alarm gives 1 and 0x20, an alarm held for 700
       cycles counts once, and bursts of pulses 1 to 90 cycles long give exactly 42, 72 and 84.
       65,450 level toggles bring the count to 0xFFFE, one more to 0xFFFF, and three more leave
       it there.
   * - ``test=ring``
     - Writes to 0x18 and 0x19 are ignored, and after power-up with the sensor off they read
       0x0000 and 0x00FF.

Each new check was seen to fail once on a bad input. A copy of the patched RTL with MARGIN_LOW's
reset value changed to 0xFE fails ``test=reset_core``, ``test=reset_ring``, ``test=alarm`` and
``test=ring`` ("register 19 reads 00fe, expected 00ff"), and each check fails alone when the
model's expectation for it is corrupted.

The saturation run makes 131,000 more core cycles, which costs about 80 s a start in the gate
simulation of the final netlist. A count that runs from power-up can't be shared between runs.

The 1.0 bench had a latent fault that the 1.1 bench removes: the frame sent right after a ring
reset could draw a random idle gap, so that its data word landed after the discarded cycles and
the node took it as a header, misaligning every later frame. The 1.0 bench passes because its
random stream never draws that gap there. The 1.1 bench sends that frame back to back.

The sign-off mutants check on the patched copy caught 28 of 30 mutants in the default draw and
19 of 20 in control logic, one of them in ``droop_stats``, and the coverage check reached 99.7%
of lines (1,791 of 1,796) and 99.8% of branches (797 of 799) (run E5). The survivors are those
of release 1.0 listed above, with the same reasons.

Four-engine derivative
======================

The derivative is verified on the copy that ``make x4-src`` builds, with the twelve bench runs of
release 1.1. The case generator takes the engine count from the copy's top, so every expected
result is the model's for four engines. Two changes come with the derivative's bench patch.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Checks added for the derivative
   * - ``test=workload``
     - UNITS_DONE and ENGINE_SPAN are read after 1, 2, 4, 8 and 12 unit periods from the
       first accepted job. With W the core cycles from that job to the ring edge that takes
       the read's last word, three engines can finish at most 3 x floor(W/512) units and add
       at most 3 x W cycles of span, because no unit ends within 512 cycles of its job and an
       engine adds at most one span cycle a cycle. Both readings must exceed those bounds, so
       all four engines must have finished units. The run prints each reading and its rate.
   * - ``test=reset_core``
     - Two more power-ups with the core and ring resets ending about 3,000 core cycles
       apart, core first and then ring first. In the first, a snapshot and a trigger are
       offered from the first core cycle after ``rst_n`` is released and nothing transfers
       until the ring reset ends, a ring word sent during the ring reset is dropped without
       upsetting the framing, and reads in the first ring cycles that take words return the
       reset values, the completed snapshot and the model's report. In the second, the ring
       registers and unmapped addresses are read back while the core is still in reset, and
       a beat and a trigger in the core's first cycle give the model's drop count and an
       omitted report against the reset CPU total. A monitor fails any ``ce_ready`` or
       ``desc_ready`` while the ring reset is held after a power-up.

The four-engine check was seen to fail on a copy with three engines, whose workload fails at
the first reading ("UNITS_DONE 3 after 812 cycles is within what 3 engines can end (3)") while
the other eleven runs pass. Three engines meet the bound exactly at every reading, so it is
tight. The reset case was seen to fail on copies with ``ce_ready`` no longer gated by the
configuration copies, and with the ring node's frame phase not reset by the ring reset.

The interface says that ENGINE_SPAN grows by up to one a cycle for each engine, which holds
for the total since the first issue. Between two reads the register can step by an engine's
idle gap at its next issue, so the four-engine check compares totals counted from the first
job, never the difference of two reads.

The sustained workload gives the same candidate figure as the three-engine block, 512 engine
cycles a candidate over 67 units, with 34,304 cycles of ENGINE_SPAN in both. Four engines
finish 7.81 units every 1,000 cycles, against 5.86 for the three-engine block, from the
figure and the engine count, and 7.17 against 5.63 from the first job to the last report. The
derivative's bench, coverage and mutants ran on the sign-off command: 12 runs pass, coverage
99.7% of lines and 99.7% of branches, mutants 28 of 30 and 19 of 20. The three survivors are
listed above for release 1.0: the acknowledge synchronizer's first stage, the scheduler's issue
run counter and an engine's ``magnitude_valid``, with the same reasons.

The project's own simulations run on the derivative too (``make x4-sims``): the alarm latency
is 3 cycles over 27 alarms with reads in flight, and no control output is unknown after a
power-up from an unknown state.

Reset cases
-----------

Three more checks in ``test=reset_core`` cover what the Batura-CSI interface states under
Configuration ring and Resets: a ring write during a held core reset, the ready rise after a
power-up and the first status read after the undefined window. They run on the derivative's
bench only, on the two split power-ups of the bench patch, and check the behaviour of release
1.2. The released benches are unchanged, and nothing here checks the release 1.0 and 1.1 rows
of the interface.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - How ``test=reset_core`` makes it
   * - Ring write during a held core reset
     - In the ring-first power-up, CPU_TOTAL is written from 8 to 16 while the core reset is
       held, and reads back 16 at once. A trigger for 12 CPUs with no rank enabled is offered
       from the core's first cycle and is the first descriptor that the core takes. The case
       generator takes its outcome from the model's report slots with the written total, so
       it must be reported at once with rank 1. Against the reset total it would be omitted
       for lack of CPUs. It replaces the trigger that the bench patch checks against the reset
       total.
   * - Ready rise after the later reset
     - A monitor samples ``ce_ready`` and ``desc_ready`` after every core edge from the rise
       of the pin released last, and fails once the last edge of the interface's "At the
       latest" chain for release 1.2 has passed without both up. It counts the edges of each
       clock strictly after the last edge of the stage before, and prints the rise with the
       time of the chain without allowance and of the bound. It takes the place of the hang
       guard of 400 cycles.
   * - First status read after the undefined window
     - The read whose data word lands in ring cycle 6 after the later pin stays unchecked. The
       read in ring cycle 10 must return the reset value of a register that the status copy
       held at another value before the power-up. With the core released first that is
       STATUS2, after a rejected job has set it to 0x0100, and with the ring released first it
       is UNITS_DONE, after the third report. ALARM_COUNT, MARGIN_LOW and UNITS_DONE are read
       in ring cycles 12 and 14 as before. The case generator refuses a checked status read
       before ring cycle 10 or on the pin released first.

.. list-table:: Ready rise in ``test=reset_core``
   :header-rows: 1
   :widths: 20 20 30 30

   * - Released last
     - Ready rose
     - Chain without allowance
     - Bound
   * - ``rst_ring_n``
     - 26.37 ns, core edge 32
     - 26.37 ns
     - 35.53 ns
   * - ``rst_n``
     - 18.02 ns, core edge 22
     - 18.02 ns
     - 23.01 ns

Both outputs rose together, at the last edge of the chain without allowance, in both orders.

Each check was seen to fail in ``test=reset_core`` on a bad copy.

* The derivative's sources without the RTL patch fail the write check ("report mismatch, got
  report 6 omitted 1 reason 1 rank 1 pmi 0 cqi 0 sum 0 due 7, expected report 6 omitted 0
  reason 0 rank 1 pmi 0 cqi 0 sum 0 due 7") and the STATUS3 poll that counts it ("register
  13 reads 0101, expected 0001 under mask ffff after 200 reads"), because the first trigger
  meets the CPU_TOTAL from before the write. The ready monitor passes on them, since the ready
  outputs rise earlier, at core edge 18 (14.40 ns) after ``rst_ring_n`` and core edge 6
  (4.69 ns) after ``rst_n``. A copy whose core reset leaves the stale flag clear fails the
  same two checks with the same messages and the same rise.
* A copy that sets the copies valid only on the third transfer after a core reset fails the
  ready check in both orders ("ce_ready 0 desc_ready 0 at core edge 5 after ring edge 4 after
  core edge 4 after ring edge 4 after rst_ring_n rose, the bound" and "ce_ready 0 desc_ready
  0 at core edge 5 after ring edge 4 after core edge 6 after rst_n rose, the bound"), and no
  other check of the run fails on it. So does the bench with the last stage of both bounds
  set one edge below the chain without allowance ("ce_ready 0 desc_ready 0 at core edge 3
  after ring edge 3 after core edge 5 after rst_n rose, the bound").
* A copy with DESC_REJECTED reset to 1 fails the first status read after the window
  ("register 12 reads 0100, expected 0000 under mask ffff"), and no other check of
  ``test=reset_core`` fails on it.

Some weaknesses remain. The bench releases each pin well away from a clock edge and the RTL
simulation has no metastability, so the runs show the chain without allowance, and a design up
to one edge slower at each synchronizer would still pass the ready check. The monitor bounds
the rise from above only, so a design that opens the ports too early passes it, and only the
write check catches that. The ready bound is checked only for resets ending about 3,000 core
cycles apart. Pins that rise within a few cycles of each other and a core reset alone keep the
hang guard of 400 cycles. The write is checked for one register, in the ring-first power-up,
and not for a core reset alone. The scheduler judges a trigger a few core cycles after it
transfers, so a design whose copies took the written value within those cycles after the ready
rise would still pass. Status reads before ring cycle 10 after the later pin are not checked,
as the interface leaves them undefined.

With the reset cases and the RTL patch, the design, bench, coverage and mutants checks of the
sign-off command pass on the derivative: 12 runs pass, coverage reaches 99.7% of lines (1,793 of
1,798) and 99.7% of branches (797 of 799), and the mutants check catches 28 of 30 and 19 of 20,
with the same three survivors. No mutant of that draw falls on the new stale flag.

Speed grade at 1.3 GHz
======================

The speed grade runs release 1.2's bench and cases unchanged on the derivative's RTL, which
it does not patch. Only the workload for the power figure runs the core clock at the speed
grade's period (``+period_ns=0.769``); every other run keeps the bench's default. In run G2
the design, bench, coverage, mutants and gatesim checks of the sign-off command pass as for
the derivative: 12 runs pass, on the RTL and on both netlists from three random starts and
from all ones, coverage reaches 99.7% of lines (1,793 of 1,798) and of branches (797 of
799), and the mutants check catches 28 of 30 and 19 of 20. No bench item of the speed grade is
pending.

The drop-in check, ``scripts/check_abstract.py``, has a test of its own,
``tests/abstract``. It passes an unchanged copy of release 1.2's LEF and routed DEF, and
fails, naming what moved, on three copies: one signal pin (``ce_data[0]``), one ``VDD``
shape of the LEF and one M9 strap of the DEF, each moved by one track (0.048 um). The check
also fails on an unreadable file, a LEF without exactly one macro or without pins, a line
that it cannot parse inside a pin, and a DEF that ends early.

Low-power revision
==================

The revision runs release 1.2's bench and cases unchanged on the derivative's RTL with patches
70 and 75. In run L2 the design, bench, coverage, mutants and gatesim checks of the sign-off
command pass: 12 runs pass, on the RTL and on both netlists from three random starts and from
all ones, coverage reaches 99.7% of lines (1,793 of 1,798) and of branches (797 of 799), and the
mutants check catches 28 of 30 (one set aside as a RAM-pin change) and 19 of 20. Release 1.2's
bench cannot see a gate that stays open, because an SRAM clocked with ``ce`` low does nothing,
so the revision has a bench of its own beside it.

Clock gate bench
----------------

``x4_lp/tb/clock_gate_tb.sv`` runs ``csi_engine_tb`` inside it and watches the 32 SRAM clock
pins, with their ``ce``, and the gated clocks of the six register gates (four engines, the
reduction and the formatter), sampled 0.1 ns after each core edge. ``make x4_lp-gate-bench``
runs it four times in the four-state simulator, in about 5 s together.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it checks
   * - ``workload``
     - Each SRAM's clock pin rises at every edge where its ``ce`` is set and stays low at every
       other; all 32 SRAMs are seen both enabled and idle. Each register gate passes its clock
       within 3 cycles of its unit taking work and in every reset cycle, and stops it once its
       unit has been drained for 64 cycles, in a stretch of at least 64 cycles.
   * - ``scan_shift``
     - The workload, with ``scan_en`` and ``scan_mode`` forced high for 256 cycles in traffic
       and for 64 cycles with every unit drained. Every register gate must pass its clock in
       every such cycle, and each SRAM still follows its ``ce``.
   * - ``reset_core``
     - Lone core resets in traffic and elsewhere: every register gate passes its clock while
       the reset is held, and every SRAM pin is checked in the first cycle after it ends.
   * - ``reset_ring``
     - Lone ring resets in traffic, with the first core cycle after each checked at all 32 SRAM
       pins.

``make x4_lp-gate-mutants`` makes 19 copies of the RTL, each with one enable held: each SRAM
wrapper's ``ce`` held at 1 or 0 (10), each register gate's enable held at 1 or 0 (6) and each
register gate's test enable held at 0 (3). It requires the unchanged RTL to pass and every copy
to fail the bench by a check that the unchanged RTL passes. All 19 were killed, and every check
of the bench was seen to fail at least once. A workload run asked for lone resets and scan
windows that it never reaches fails all four scenario checks.

On patch 70 alone the bench failed at the formatter's gate, which stayed closed in 37 of 38
power-up reset cycles, because its enable had no reset term. Its registers have no reset, so
nothing was lost, but the requirement holds for every gate, and patch 75 adds the term.

Weaknesses remain. The bench runs on the RTL with zero delay, so a glitch inside one time step
is not seen. A unit counts as drained 64 cycles after its last visible activity, so a gate left
open up to 64 cycles too long is not caught. In ``reset_core`` the third sum SRAM, and in
``reset_ring`` the third and fourth, are never enabled, so they are checked idle only there;
the workload checks all 32. Scan shift is forced at the ports of an RTL without chains. The
bench reaches inside the design, which the sign-off command's benches may not, so it runs in
``make signoff`` and CI rather than in the command.

The SRAM gate check, ``scripts/check_sram_gates.py``, has a test of its own, ``tests/gates``.
It passes the revision's placed DEF and fails on release 1.2's routed DEF (all 32 SRAMs on
``clock_macro`` buffers) and on copies with two SRAMs on one gate, an SRAM on a buffer, and a
gate's enable tied to a ``TIEHI`` cell.

Spare-cell base and ECO 2
=========================

The spare-cell base has the revision's RTL and bench, so it runs release 1.2's bench and cases
unchanged. In run B2 the design, bench, coverage, mutants and gatesim checks pass: 12 runs pass
on the RTL and on both netlists, coverage reaches 99.7% of lines (1,793 of 1,798) and of
branches (797 of 799), and the mutants check catches 28 of 30 and 19 of 20, as in the revision.
The clock gate bench and the alarm latency and four-state reset simulations pass on its RTL.
The spares hold no timed path and no chain, and the equivalence checks pass with them in the
netlist (the spare flops are constant registers that no output reads).

ECO 2's bench
-------------

ECO 2 changes a rule that release 1.2's bench tests, so it is signed off on its own copy of
the bench (``eco/eco2/patches/90-bench.patch``), as ECO 1 was. The model's counters saturate
(``85-model.patch``, with six new model tests, 78 in all), and the cases take STATUS3 from it.

.. list-table:: STATUS3 reads of the case ``report_counts``
   :header-rows: 1

   * - When
     - Sent, omitted so far
     - STATUS3
   * - after power-up
     - 0, 0
     - 0x0000
   * - sent count one below full
     - 254, 214
     - 0xD6FE
   * - sent count full
     - 255, 214
     - 0xD6FF
   * - sent count full, omitted one below
     - 295, 254
     - 0xFEFF
   * - omitted count full
     - 296, 255
     - 0xFFFF
   * - both full, 16 reports later
     - 312, 263
     - 0xFFFF
   * - after a core reset, an omitted trigger held through the release
     - 1, 1
     - 0x0101
   * - one more of each kind
     - 3, 2
     - 0x0203

Each read is a poll for the model's value and a second read 64 cycles later. The report
after the core reset leaves 34 cycles after the reset is released, as early as the block takes
a descriptor. The case runs after the ring case in the same run (``+test=ring
+next=report_counts``), because the sign-off command takes at most 12 runs; the bench resets the
block and its own state between the two, and fails a run whose script cannot be read.

On a copy with the wrapping RTL (``80-rtl.patch`` left out) the case fails (``register 13 reads
fe27, expected feff under mask ffff after 200 reads``), and so does the ring run. ``make
eco2-mutants`` (``eco/eco2/tests/saturation_mutants.py``) runs the case on 37 copies of the RTL,
each with one line of the saturation logic changed: each compare inverted or stuck, each bit of
both limits flipped, the omitted flag inverted or stuck, the AND inverted, stuck or made an OR,
each reset lost or set to 0xFF and each step changed. It requires the unchanged copy to pass
and every copy to end in the bench's own failure; all 37 are killed in about 26 s. The sign-off
command's draw of mutants held none in the new lines, which is why the project has this test.

Weaknesses remain. STATUS3 is read only when no report is in flight, so a wrong value in
between is not seen, and the two counts never reach 255 on the same report. The case's computed
reports use no engine; fully computed reports with both counts full are covered only by the
ring case's section that fills the report buffer. The second case of the ring run starts with
the first case's SRAM contents.

Spare and mask checks
---------------------

``scripts/check_spares.py`` has a test of its own (``tests/spares/test_check_spares.py``). The
base passes, and each rule fails on a broken copy: a spare in the sensor keep-out or a macro
halo, a spare output connected, an input off its tie net or on another cluster's, a flop's
clock tied, a spare flop in a chain, the clusters near one register removed (1,021 registers
over 25 um), a spare moved 10 um, resized, renamed to ``xp33``, missing or unlisted; on the
routed base, a tie stub's VIA12 taken off, an output's stub net renamed and a stub left out of
the list each fail the rule "pin stubs" (20 tests in all). ``make x4_lp_spare-wiring-test``
(``tests/wiring/wiring_count.tcl``) runs the wiring count with the stubs' joints on the routed
base, which gives 0 faults away from them, and on broken inputs: a list without one stub counts
that stub's two open ends, a dangling M2 piece on a signal net counts, and a list without its
net column stops the count.
``scripts/compare_masks.py`` passes a layout against itself and a copy with one M2 shape moved,
naming M2, and fails a copy with one M6 shape moved (``tests/masks``). ``scripts/spare_usage.py``
finds no spare used in the base against itself and one in a copy that rewires one, and fails on
a moved cell (``tests/spares/test_spare_usage.py``). With the stubs, the rewiring copy must take
the spare's output off its stub net first: a copy that left it there put one pin on two nets, and
the report named only the moved input (CI on commit b14b545). The script does not flag a pin on
two nets; that weakness stands. The scan shift test counts the 104 spare
flops apart and shifts through all 16 chains of the base and of the ECO.

Mends of release 1.6
====================

Every level carries the mends' bench, whose three cases run after existing ones in the same run,
since the sign-off command takes at most 12 runs. The four-engine levels take
``fixes/patches/30-bench.patch``; ``csi_engine`` and ``csi_engine_eco1`` take the same cases
ported to their benches (``fixes/three_engine`` and ``fixes/three_engine_eco1``), which differ
only where the older benches lack a helper or the droop model.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - What it checks
   * - ``test=rank2 +next=drain_alarm``
     - Twelve tries over the eight slots: a slot dropped under the alarm or just before it,
       then taken again under the alarm with three CPUs and a two-unit job. Each try checks
       TRIGGERS_REJECTED, the CPUs and HALF_BUSY[0] while the alarm holds, the report's words
       after the alarm falls, and UNITS_DONE grown by two.
   * - ``test=snapshot +next=slot_reuse``
     - Sixteen tries of a report taken 33 cycles after the previous report's word 1 while that
       report's unit still runs (slack of 1 to 12 symbols, the first unit started in every
       bank), eight tries of the same with the second report dropped at once, where UNITS_DONE
       must still count the first report's unit, and eight tries in which the first report's
       job runs past its count into the second report's candidates, whose result must be the
       second report's own.
   * - ``test=reset_core +next=short_resets``
     - Twenty core resets of 1 to 20 cycles, each away from both clocks' edges, while two
       reports run and a third snapshot streams in. After each, the ready outputs fall and
       rise again, STATUS0 to STATUS3 and UNITS_DONE are cleared, and a new report gives its
       result.

On the unmended RTL of every level the three runs fail and the other nine pass (runs F0 and M0
in *Runs of the mends*, ``runs/bench_fixes_before.txt`` and ``runs/bench_mends_before.txt``). On
the three-engine levels ``slot_reuse`` first shows a report sent omitted where a valid one is
due, and its UNITS_DONE check fails after it. With the engines' drop of unowned metrics changed
back, ``slot_reuse`` fails alone (F0). Over eight seeds each case failed every time without the
mend and passed every time with it, on the revision and on both three-engine levels.
The bench's script gains operations for a short core reset, whose pin changes keep at least
0.1 ns from every edge of both clocks, and for a mark on UNITS_DONE.

``scripts/check_launch.py`` covers the fourth mend, which no zero-delay simulation can show. It
reads a level's RTL, traces the load cone of every bit of the two held words and fails where the
output of a reset synchronizer or a reset pin reaches it, other than the power-up reset that
resets the word together with its request. Its test (``tests/launch/run_launch.py``, 13 cases)
runs it on a small node with the fault and one without, on the released three-engine RTL, which
must fail, and on six one-line faults of the mended node, and requires it to stop on a missing
tool, file or register. Each level's sign-off target and CI run it on the level's mended copy.

Weaknesses remain. The late-drop tries of ``slot_reuse`` hold the second report's job back until
the first report's unit ends between the trigger and the job, because with the job sent straight
after the beats the drop came in only 1 of 16 tries. In the sign-off command's simulator
``read_latency`` fires only for resets that span one or two core edges, and the run stops at the
first assertion, so the checks after later resets are not reached on the unmended RTL. Run with
the assertions allowed to continue, the other 18 resets pass on the unmended RTL, so
``short_resets`` catches the third fault through the assertions alone. The
orphan-metric tries catch the fault through the second report's candidate 2 alone, with a margin
of about 100 cycles in the widest of their shapes (four subbands). The launch check is structural
and reads the RTL only: it does not see a synthesized netlist, the receiving side, or any other
crossing.
