========================
Batura-CSI design review
========================

The plan was checked before design work by working concrete cases through it, and
each fault that could be shown with a failing case is kept here. Rows R1 to R13
are the faults found in the plan. Rows S1 to S4 are further cases, each fixed in
the specification. A test marked pending has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - One FIFO for all ingest writes, with port-major ingest. The head waits for a
       bank under read and then for the next bank, which the rotation has just
       reached, so the FIFO drains one beat every 32 cycles. A 512-beat snapshot
       takes about 16,000 cycles with ``ce_ready`` low 97% of the time.
     - Serious
     - A write queue of depth four for each bank, with writes leaving in any order
       across banks. The depth is derived for full-rate port-major ingest.
     - Testbench run with port-major and subband-major ingest while every engine
       reads, checking the ingest rate (bench run ``test=ingest``).
   * - R2
     - The slot was locked at the trigger. An aperiodic report's beats arrive after
       its trigger and were dropped, and beats still queued at the trigger were read
       by the engines before they reached the banks, so candidates used old data.
     - Serious
     - Dispatch waits until the snapshot is complete, with every beat written and
       none queued. The slot is locked from completion until the report is sent, and
       CPUs are still counted from the trigger.
     - Testbench cases with the trigger before the snapshot, the trigger while beats
       are queued, and a beat for a locked slot (bench run ``test=snapshot``).
   * - R3
     - Every engine took its port from the same count, so all metrics reached the
       reduction in one cycle. Two layers of a rank-2 candidate on two engines
       updated one row of a single-port sum SRAM together, and one update was lost.
     - Serious
     - Engine ``e`` runs ``e*floor(32/Ne)`` cycles ahead, which keeps the rotation
       conflict-free. The reduction has an Ne-entry metric buffer and forwards
       same-row updates.
     - Testbench case with both layers of a rank-2 candidate starting together on
       two engines, checked against the model, and an assertion that the metric
       buffer never overflows (bench run ``test=rank2``, assertion in
       ``csi_reduce``).
   * - R4
     - With a registered ready and a queue flagged full only when full, one or two
       beats already on their way were lost. A registered ``rpt_ready`` told the
       formatter of a transfer one cycle late, so a word was sent twice or lost.
     - Serious
     - Two-entry skid buffers on the ingest and descriptor streams. ``rpt_ready``
       drives the output register's load enable directly.
     - Testbench run with random back-pressure on every stream, ``rpt_ready``
       toggling each cycle and held low for long periods, and all words counted
       by the scoreboard (bench runs ``test=backpressure``, with two seeds).
   * - R5
     - The reset synchronizers were on the scan chains, so each 0 shifted through
       them reset a whole domain during shift. ASAP7 scan flops have no reset pin.
     - Serious
     - Flops use the synchronized reset synchronously. Only the synchronizer flops
       are reset asynchronously, and they are off the chains. In ``scan_mode`` each
       reset comes from its pin through a bypass mux.
     - Scan shift simulation through every chain of the routed netlist with a known
       pattern (``make scan-shift``), and the sign-off crossing check of the resets in
       func (see the run record of the first whole sign-off).
   * - R6
     - In shift both clocks run in phase. ``clk_ring`` drives a small tree at the
       south edge (about 80 ps) against about 330 ps for ``clk``, so every
       ring-to-core path failed hold by 150 to 200 ps at the fast corner.
     - Serious
     - The ring tree is built to the core tree's insertion, and hold is repaired in
       both modes.
     - Sign-off timing in shift at the fast corner, and the insertion report for
       both clocks (``make clock-check``), in the first whole sign-off runs.
   * - R7
     - The sensor pin was aimed at the early edge so that its internal clock, 60 ps
       later, would also fall inside the window. With 45 ps of skew it lands 15 ps
       outside, and handing the 60 ps to the tree builder gives about 82 ps of skew.
     - Serious
     - The sensor pin is balanced like any other sink. Its Liberty arcs are written
       against the pin with the 60 ps inside them, and it gives the tree builder no
       internal insertion.
     - Insertion and skew report over all flops, SRAMs and the sensor pin, at each
       corner (``make clock-check``).
   * - R8
     - The size ceiling of 164,000 cells lets the size check pass up to 246,000
       synthesized cells, well past the 110,000 that sign-off can take in one ASAP7
       level.
     - Serious
     - None to the ceiling. It stays at twice the 82,000-cell estimate, because
       synthesis settings alone move the count by half. The size is set instead by
       the rule that the placed count after repair comes nearest 82,000, with the
       parameter lowered above 110,000 synthesized cells.
     - Trial synthesis and placement counts recorded in ``runs/``, with the
       parameter choice derived from them.
   * - R9
     - Comparing a synthesized count with the 82,000 placed estimate would pick five
       engines and 34 SRAMs.
     - Minor
     - The placed count after repair is compared with 82,000.
     - As R8.
   * - R10
     - The IR analysis added 3 mW for each 256x64 SRAM and 1.5 mW for each smaller
       one on top of the 3.4 mW that each clocked SRAM's Liberty view already
       gives, overstating the SRAM power by 72 mW.
     - Minor
     - No SRAM power is added. SRAM clocks are not gated, so the Liberty power
       applies in every cycle. Only the sensor's 0.5 mW is added, because its
       Liberty view carries no power.
     - Sign-off IR check, with the power report showing every SRAM clock pin active.
   * - R11
     - A ring reset during a transfer changed the crossing's data inside the core
       copy's setup window, so a sensor threshold or trim could take a mix of bits.
     - Minor
     - The hold register never changes while a transfer is in flight, and it is
       reset only when both resets are asserted.
     - Testbench case with a ring reset in the middle of a configuration transfer,
       checking all core copies afterwards (bench run ``test=ring_transfer``).
   * - R12
     - An engine whose clock gate was closed kept a stale alarm copy, so on waking
       it skipped or repeated a column out of step with the rotation.
     - Minor
     - The alarm copies and the rotation counts run on the ungated clock.
     - Testbench case with the alarm rising and falling while an engine is idle,
       then a dispatch to it (bench run ``test=alarm``).
   * - R13
     - Clock gates with ``scan_mode`` on the test enable, held at 1 in shift, leave
       the gated registers untimed in shift mode.
     - Minor
     - The test enable is ``scan_en`` alone.
     - Sign-off timing in shift, with no unclocked register behind a gate.
   * - S1
     - Counting beats from the slot's release can mix two snapshots. A snapshot cut
       short leaves its beats counted, and the beats of the next one complete the
       count with rows from both.
     - Serious
     - The beat for port 0, subband 0 starts every snapshot and restarts the count.
       After a release, a drop or a reset, beats are discarded until it arrives.
     - Testbench cases with a snapshot cut short and restarted, and beats sent
       before port 0, subband 0 (bench run ``test=snapshot``).
   * - S2
     - A dropped report's slot was reused while its old metrics and partial sums
       remained, so the next report's candidates added to stale sums.
     - Serious
     - The slot stays in DRAIN until no engine holds the report and 64 cycles have
       passed. The start of a report's reduction clears its rows and best state.
     - Testbench case that drops a report while its jobs run and reuses the slot at
       once (bench run ``test=deadline``).
   * - S3
     - The deadline check had no current symbol between slot strobes, so a report
       could be kept or dropped on a symbol up to a slot old.
     - Serious
     - A local symbol counter advances every SYMBOL_LEN core cycles and is reloaded
       at each strobe. The drop check runs continually and again when the report
       completes.
     - Testbench case with a report that reaches its due symbol between strobes
       (bench run ``test=deadline``). A report that completes after its due symbol
       has no case of its own, because it gives the same words as a drop.
   * - S4
     - A codebook load waiting for a busy half holds the descriptor port, so
       triggers of more urgent reports wait behind it. Jobs queued for an incomplete
       snapshot can keep the half busy until their report is dropped.
     - Serious
     - Status bits SNAP_COMPLETE and HALF_BUSY. L1 sends a report's jobs only once
       its snapshot is complete, and a load only into an idle half.
     - Testbench case with a load behind busy jobs and a trigger behind the load
       (bench run ``test=deadline``).

Release 1.1
===========

The plan of the ECO that adds ALARM_COUNT and MARGIN_LOW was checked once more in the
same way, from the statement of work, the specification and the interface document
alone, before the layout was signed off. Rows P1 to P12 are its findings. Runs E1 to
E4 are the ECO's sign-off runs in *ECO 1 runs*.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - P1
     - The reset of the status copy on ``clk_ring`` was not stated. A copy cleared by
       a ring reset would read 0x0000 from MARGIN_LOW, a copy without reset reads X
       before the first transfer after power-up, and with ``rst_ring_n`` rising late
       the ten-cycle bound counted from ``rst_n`` promised values that aren't there.
     - Serious
     - The copy has no reset, as at release 1.0, and a ring reset alone reloads it from
       the kept hold register. The interface now states that status reads are
       undefined until ten ring cycles after the later of the two resets ends, and
       that the bounds count from the later reset.
     - Bench runs ``test=reset_ring`` (read in the first ring cycle that takes words,
       kept values) and ``test=ring`` (reads after power-up) of the ECO
       configuration. Two resets ending far apart have no bench case.
   * - P2
     - Hold repair on extracted wires in the last step seemed to add buffers after the
       last routing, leaving nets unrouted.
     - Moderate
     - None needed in the stage: the repair routes and extracts again in each of its
       rounds. The step table now says so.
     - The final step's checks (no unrouted net, no marker) and the routing, DRC and
       LVS checks of runs E2 to E4.
   * - P3
     - If the core's status request and acknowledge synchronizer took the core reset,
       a reset during a transfer would let the copy take a word that is changing.
     - Serious
     - They are reset only when both pins are low, so a core reset alone lets the
       transfer in flight finish with its held word. The interface now states it.
     - Bench run ``test=reset_core`` of the ECO configuration, whose three core
       resets land while the continuous status handshake has a transfer in flight,
       and the crossings check.
   * - P4
     - Clock leaves and released nets that gain sinks are laid again whole, which
       changes released arrivals that the frozen table doesn't list.
     - Moderate
     - Stated in the step table. Insertion, skew and setup of every path are measured
       on the final block, and the frozen clock tree check compares cells, places and
       sinks.
     - Sign-off slack and clocks checks and the clock insertion report of the final
       ECO run.
   * - P5
     - The nets_rerouted goal of 1,500 did not follow from its own arithmetic and left
       out repair, chain and clock nets.
     - Moderate
     - Derived again from the synthesized nets, chain links, leaves and the repair
       allowance of cells_added, 2,078, and one for the hold buffer taken off: 2,079.
     - The goals check of the ECO runs.
   * - P6
     - The cells_added goal of twice the patch was not derived, and cells_removed was
       an estimate of a number that the release fixes.
     - Moderate
     - cells_added is the sum of the grown patch, the crossing's hold buffers at the
       release's rate and one buffer for each released net that the cones read:
       1,104. cells_removed is the count in the released database, 231, and the one
       hold buffer taken off for the setup margin.
     - The goals check of the ECO runs.
   * - P7
     - Cells that repair adds at global route would keep the repair's default names,
       and fill was said to be ignored only by the placement check.
     - Minor
     - Every step names the cells it adds ``eco1_``. The placement check was seen to
       ignore fill (a removed and a moved filler passed it), and the figures are read
       from the runs.
     - Frozen check of the ECO runs.
   * - P8
     - A code registered in the three cycles after the enable copy falls came from the
       enabled sensor but isn't counted, which the field's wording contradicted.
     - Minor
     - The field now refers to the rule, and the interface states the case.
     - None beyond the model's unit tests, because the rule itself is unchanged.
   * - P9
     - The note on scan tests covered MARGIN_LOW only, though scan shift loads every
       register.
     - Minor
     - Both resets are required after a scan test before any register is read.
     - None: a documentation rule.
   * - P10
     - The cap of 20 new flops a chain wasn't checked against the balance limit.
     - Minor
     - The released chains hold 1,116 to 1,118 flops, so the cap keeps them within
       2%. The stage writes the new chain list.
     - Scan balance and scan shift of the ECO'd block (``make eco-scan-shift``).
   * - P11
     - The sweep of the old read select could take decode logic that the writes share.
     - Minor
     - The sweep removes a cell only once none of its outputs has a load, which the
       step table now states.
     - Equivalence of the ECO's routed netlist with the patched RTL
       (``make eco-equiv``) and the sign-off equiv check.
   * - P12
     - The plan didn't list the bench cases of the two registers.
     - Minor
     - Listed in *Batura-CSI verification* under release 1.1.
     - Bench runs ``test=reset_core``, ``test=reset_ring``, ``test=alarm`` and
       ``test=ring`` of the ECO configuration.

Four-engine derivative
======================

The plan of ``csi_engine_x4`` was checked in the same way, from the statement of work, the
specification and the derivative's floorplan settings, macro placement script and placed
picture alone, after its first placement. Rows D1 to D9 are its findings. Runs X1 and X2 are
the derivative's runs in *Four-engine derivative runs*.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - D1
     - The plan said that the derivative's limits equal the block's, which would include the
       block's die area of 46,278 um2, against the derivative's 49,646 um2. It also said
       that the chip could place either block in the same slot, though the east edge moves
       out 9.07 um, the north edge 6.48 um and ``clk`` 4.54 um east.
     - Serious
     - The derivative's locked limits hold no die area until its outline joins them at RTL
       freeze, and the plan now says so and gives the outline for that goal. The sentence on
       the slot now says that the pins keep their edges, order and shares of each edge, with
       the offsets of ``clk`` and the west pins.
     - Lock check of the derivative's configuration, and the pin-side checks of
       ``make x4-check`` (runs X1, X2).
   * - D2
     - Stage 4 of the crossbar was said to fill a cycle with about 100 um of wire, while
       an engine row is 189 um or more from the far banks' output registers, and stage 1
       has the same reach with no figure given.
     - Moderate
     - The routed worst paths of stages 1 and 4 of each engine are measured on sign-off's
       parasitics and given in the plan: at least 171 ps and 124 ps of slack over up to
       105 um and 181 um (run X1). The block's sentence on 100 um is corrected. An 8-to-1
       select inside each pin channel is not needed.
     - ``make x4-crossbar-timing`` (runs X1, X2).
   * - D3
     - The sum SRAMs faced each other across 8.5 um channels that hold logic, below the
       14 um a row needs for tap cells, and the pin-room check passed them.
     - Moderate
     - The derivative's sum channels are 15.4 um. The released block keeps its frozen
       floorplan, whose placement and routing checks passed.
     - Macro placement of run X2, and the sign-off placement check.
   * - D4
     - The west codebook pairs stood 3.58 um from the inner bank column, against the 4 um
       clearance, because the middle region was computed before the columns were snapped.
     - Minor
     - The middle region is measured from the snapped columns, and the west pairs snap
       away from them: 4.016 um on both sides.
     - Macro placement of run X2.
   * - D5
     - The outline rounds both sides to the nearest step, down here, so the cells take
       62.2% of the core before repair instead of 62%.
     - Minor
     - None: the derivative keeps the block's rule, as the derivative was asked to. The
       routed utilization, 62.6%, lies within the floorplan check's tolerance.
     - ``make x4-check`` and ``make x4-routed-check`` (run X2).
   * - D6
     - The cell ceiling of 178,000 is twice 89,000, while the specification estimates
       about 82,000 placed cells for the 32-SRAM configuration (Size), which gives 164,000.
     - Minor
     - The locked limit is now 164,000, twice the specification's estimate of about
       82,000 placed cells for the planned configuration (Size). The derivative's routed count,
       97,548 (run X2), meets it.
     - Size check of sign-off against the 164,000 limit (run X3 counted the same layout).
   * - D7
     - The plan gave each engine its own copy of stages 1 to 4, which contradicts one
       macro and one output register for each bank.
     - Minor
     - Stages 1 to 3 belong to the banks. Each engine has its own bank-number pipeline and
       its own stage-4 select, as the plan now says.
     - The RTL read assertions, in every bench run.
   * - D8
     - The plan called +28.6 ps the block's worst path, while the ECO section gives
       +17.3 ps on another path.
     - Minor
     - The figure is the derivative's at placement, and the plan now names run X1.
     - Run X1.
   * - D9
     - With four engines ENGINE_SPAN reaches 2^32 after about 0.9 s, not the 1.2 s that
       the interface gives for three.
     - Minor
     - The plan gives the derivative's figure.
     - Bench run ``test=workload``, which measures over 67 units.

Speed grade at 1.3 GHz
======================

The plan of ``csi_engine_x4_1300`` was checked in the same way, from the specification's
speed-grade section, release 1.2's sign-off reports and its worst paths, before any design
work. Rows V1 to V5 are its findings. Runs G1 and G2 are the speed grade's runs in *Speed
grade runs*.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V1
     - X6's worst path is an idle ``scan_in`` in func, behind the hold buffers that shift
       needs, into a ``clk_ring`` register's SI pin under the crossing bound. At 769 ps it
       is about -57.6 ps, no budget comes back, and sizing cannot close it without breaking
       shift hold.
     - Major
     - In func each chain input counts from the clock of the first register of its chain,
       which the SDC finds by tracing the input's fan-out. ``scan_en`` is held at 0 and
       deselects every SI pin, so the input's clock is a choice of the constraints, and
       timed on ``clk_ring`` the input is no crossing. No exception is added and the hold
       buffers stay. X6 has three bounded or scan-port paths under 64 ps, all of this
       kind: ``scan_in[6]``, ``[5]`` and ``[7]`` into the ring's first registers (+6.4,
       +16.0 and +27.8 ps). No crossing inside the core, reset pin or scan output path
       comes within 64 ps.
     - ``runs/near_paths_x6.txt``; sign-off's ``constrained`` and ``exceptions`` checks
       and the slack of every scan input in run G2.
   * - V2
     - The drop-in promise has no check of its own.
     - Major
     - ``scripts/check_abstract.py`` compares the speed grade's LEF with release 1.2's
       (outline, each pin's layer, direction and rectangle, the supply pins, which are the
       M9 straps) and both routed DEFs' M9 straps, and fails on any difference. It found
       on G1 that the placer had set the 82 channel-estimator pins 4.864 um lower, so the
       speed grade now places every pin from release 1.2's pin table.
     - ``make x4_1300-abstract-check`` in CI and in ``make signoff``; the test
       ``tests/abstract`` fails it on a copy with one pin, one supply shape or one strap
       moved by one track.
   * - V3
     - ``rpt_ready`` into the formatter: 29.4 - 64 + 34 gives about -0.6 ps.
     - Major
     - The repair is a two-entry skid buffer behind the report handshake, so that
       ``rpt_ready`` enables only the skid registers and the formatter's prefetch and
       output registers see a registered ready, at one cycle of latency behind the
       handshake. It was held in reserve, because synthesis and repair at 769 ps met the
       path in both runs (G1 +29.5 ps, G2 +14.3 ps), and the next class, the engines at
       +22.8 ps in G2, would leave the repair less than 9 ps.
     - Sign-off slack in runs G1 and G2, and the worst path into the formatter in
       ``runs/near_paths_g1.txt``.
   * - V4
     - Hold at FF has +12.3 ps, which a moved branch target or an SLVT swap can take.
     - Major
     - No branch target moved and no cell was swapped by hand. Every run is a whole
       sign-off, which closes hold in both modes at every corner, and the shift
       simulation runs through every chain of the routed netlist.
     - Hold +12.1 ps (G1) and +11.9 ps (G2) at FF in both modes; ``make
       x4_1300-scan-shift`` on G2.
   * - V5
     - Power scales with the clock, SRAMs included, to about 171 mW and about 1.91% on
       VDD before any sizing.
     - Major
     - G1 measured 171.0 mW and 1.90%, with the worst drop north of the last bump row at
       the scheduler's and the formatter's SRAMs, not over the engines. The M5 straps are
       doubled over those two columns and the M6 straps over the north rows, with the bumps
       and the M8 and M9 mesh unchanged. Sign-off's IR check cannot run on a placed DEF,
       so the drop is measured on each routed run.
     - ``ir`` in runs G1 and G2; the sensor pins' drop by ``scripts/sensor_ir.py``.

Low-power revision
==================

The plan of ``csi_engine_x4_lp`` was checked in the same way, from the specification's
revision section, release 1.2's sign-off reports and its clock tree script, before any
design work. Rows W1 to W7 are its cases. Runs L1 and L2 are the revision's runs in *Low-power
revision runs*.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - W1
     - The wrapper's ``ICGx1`` at a 25 fF SRAM clock pin gives about 188 ps and a 371 ps slew
       at SS, so the latest SRAM (a sum SRAM, 278.7 ps in X6) reaches about 420 ps, over the
       380 ps insertion limit, with about 170 ps of skew and a slew beyond the SRAM's 227 ps
       table.
     - Major
     - Each SRAM gate takes the place of the ``clock_macro`` buffer: the tree script moves it
       to its SRAM's pin, hangs it on the net that feeds the nearest leaf buffer and sizes it
       from ``ICGx2`` to ``ICGx5`` to the registers' arrival. In L1 every gate came within
       -9.6 to +3.5 ps of the target, as ``ICGx3`` to ``ICGx5``, and the SRAM pins saw 267.8
       to 279.8 ps at SS with slews of 44 to 71 ps, and in L2 258.0 to 289.2 ps with slews of
       45 to 72 ps.
     - Tree script log and ``scripts/gate_timing.tcl`` on L1 and L2; the project's clock
       report over every flop, SRAM and the sensor pin at SS and FF.
   * - W2
     - The derivative's tree script frees every macro's clock pin, hangs every clock gate on
       the centre net and feeds each SRAM from a new ungated buffer. Inherited as it is, it
       leaves the 32 SRAM gates driving nothing, and SRAM power returns to about 107 mW.
     - Critical
     - The revision has its own tree script, which frees only the sensor's pin and keeps
       each SRAM on its gate. It stops with an error if an SRAM's clock pin is not driven by
       a gate, or if the gate drives anything else. ``scripts/check_sram_gates.py`` checks
       the placed and the routed DEF.
     - ``make x4_lp-gate-check`` in ``make signoff``; the test ``tests/gates`` fails it on
       release 1.2's routed DEF (32 of 32 SRAMs on ``clock_macro`` buffers) and on copies
       with two SRAMs on one gate, an SRAM on a buffer, and a gate's enable tied high.
   * - W3
     - The comparison of IR by totals (about 145 mW against X6's 157.8 mW at 1.76%) hides a
       move of current: with the assumption on top, each snapshot bank rises from 3.36 to
       about 3.68 mW, and the drop under the bank columns could reach about 1.93%.
     - Major
     - The drop was read column by column on the first routed run. L1 dropped at most
       1.02% on VDD and 1.10% on VSS, both in the west bank column beside the banks, and
       0.56% and 0.91% at the banks themselves, because the logic's and the tree's current
       fell with the SRAMs'. No strap was added.
     - ``scripts/ir_columns.py`` on the ``ir`` folder of L1 and L2; sign-off's ``ir`` check;
       the sensor pins' drop by ``scripts/sensor_ir.py``.
   * - W4
     - The engines' operands and accumulators and the formatter's entries are gated already.
       A new gate on the launch side of the engines' weight-to-product path, the thinnest
       core path, would add the gate's delay to it.
     - Major
     - No register gate was added (the first lever met the goal, see the specification's
       *Levers*), so no gated group moved.
     - The clock gate bench checks the six existing register gates; sign-off slack in L1 and
       L2.
   * - W5
     - A gated group with a synchronous reset needs the reset in its gate's enable, or a
       core reset alone leaves its old value (a ``cfg_valid`` left at 1 reopens the reload
       hazard fixed in release 1.2).
     - Major
     - No new group was gated. Of the existing gates, the engines' and the reduction's
       include ``!rst_n``. The formatter's did not; its registers have no reset, so nothing
       was lost, but the clock gate bench failed it (closed in 37 of 38 power-up reset
       cycles), and patch 75 adds the term.
     - Clock gate bench, check ``gate-reset``, in all four runs; mutants with each gate's
       enable held at 0 fail it.
   * - W6
     - Deep enables (the report buffers' ``ce``, about eight levels; the sum SRAMs', three)
       must settle before the gate's own clock edge, which comes about 50 ps before the
       SRAM's pin.
     - Minor
     - Read in the first timing report: in L1 the worst enable slack at SS is +144.5 ps (the
       report buffer ``pong``), then +152.6 ps (an engine's gate) and +211.8 ps (buffer
       ``ping``); the sum SRAMs' gates have +247.6 ps or more. Enable hold at FF is +83.0 ps
       or more. In L2 the SRAM gates' worst is +214.2 ps (a codebook SRAM), the report
       buffers' +240.7 ps, the register gates' +142.8 ps, and enable hold at FF +64.9 ps.
     - ``make x4_lp-gate-timing`` on L1 and L2 (``runs/gate_timing_x4_lp.txt``).
   * - W7
     - Release 1.2's bench cannot see a gate that stays open, since an SRAM clocked with
       ``ce`` low does nothing.
     - Major
     - The clock gate bench (``x4_lp/tb/clock_gate_tb.sv``) runs release 1.2's bench inside it
       and checks at every SRAM clock pin and at the six register gates that each gate stops
       its clock when idle and passes it whenever the unit reads, writes or is reset: in the
       workload, across a lone core or ring reset in traffic, in the first cycle after each
       reset, and in scan shift.
     - ``make x4_lp-gate-bench`` (four runs) and ``make x4_lp-gate-mutants`` (19 mutants, each
       enable held at 1 or 0 and each test enable at 0, all killed).

Spare-cell base and ECO 2
=========================

The plans of ``csi_engine_x4_lp_spare`` and ``csi_engine_x4_lp_eco2`` were checked against the
kit's cells, release 1.2's bench and the revision's routed layout before any design work. Rows
Y1 to Y5 are the cases found on the plan, and Y6 to Y9 those found in the work. Runs B1 to B4 and
C1 to C9 are in *Spare-cell base and ECO 2 runs*.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - Y1
     - Release 1.2's bench tests the wrap that ECO 2 removes. The ring case's full-count
       section sends 38 rounds of 7 triggers that find no CPU (267 reports sent, 266 omitted)
       and polls STATUS3 for 0x0A0B, and its later polls expect wrapped values too, so with
       saturation the poll fails after 200 reads.
     - Critical
     - Patch ``90-bench.patch`` takes the ring case's STATUS3 values from the model, which
       saturates (0xFFFF for both sections), and adds the case ``report_counts``: 315 reports,
       264 of them omitted, with STATUS3 read before, at and after both saturations (0x0000,
       0xD6FE, 0xD6FF, 0xFEFF, 0xFFFF, 0xFFFF) and after a core reset with an omitted report
       sent 34 cycles after the release (0x0101, then 0x0203).
     - Sign-off bench on the patched copy (12 of 12 runs); ``report_counts`` on a copy with the
       wrapping RTL fails (``register 13 reads fe27, expected feff``), and 35 mutants of the
       new RTL lines all fail it.
   * - Y2
     - Spares set ``dont_touch`` in the base keep the flag in the database that the ECO reads,
       and the database refuses to connect or disconnect a pin of a ``dont_touch`` instance.
     - Major
     - The edit stage checks that each spare it uses is ``dont_touch`` in the base, clears the
       flag before rewiring it, and would set it on any gate that the change frees (none in
       ECO 2). The final stage sets it again on the 1,864 spare gates left free.
     - ECO stage log (``eco: 8 spares used, 4 pins moved, 0 gates freed``); sign-off's
       ``frozen`` check on the ECO.
   * - Y3
     - A plain spare flop (``DFFHQNx1``) fails the floorplan checks' rule against plain flops
       that have a scan twin.
     - Major
     - The spare flop is ``SDFHx1`` with D, SI and SE tied, in no chain, counted apart from
       the chains by the scan shift test.
     - ``make x4_lp_spare-check`` (floorplan checks) and ``scripts/check_spares.py``, whose
       test fails a copy with a spare flop in a chain; shift simulation through all 16 chains.
   * - Y4
     - The kit has no 2:1 mux cell, and a small cluster cannot hold one counter's compare and
       enable: with QN-only flops "count = 255" is a NOR of eight QN bits, and the new enable
       is the old one AND NOT that.
     - Major
     - Each cluster holds two NOR4, a NAND4, NAND2, NOR2, AND2, OR2, AOI22, OAI22, AO22, XOR2,
       XNOR2, two inverters, two buffers, a hold buffer and the flop, in RVT cells with no
       ``xp33``, so one counter's change fits in one cluster. ECO 2 still takes each counter's
       enable gate from a second cluster, beside the enable's sinks, for timing (Y6).
     - ``scripts/check_spares.py`` (mix of every cluster); ECO 2's mapping report.
   * - Y5
     - A plain 20 um grid keeps only two sites inside each side's bank block, so a channel
       register beside bank row 2 (about 24.3, 124.7 um) is about 40 um from its nearest
       spare, and more than 1,000 bank request and output registers are over 22 um from one.
     - Major
     - One cluster in each tile whose rows are half free, denser clusters over the scheduler,
       pick, formatter and ring node, and a cluster at the farthest register until all are
       within 20 um, which puts 21 clusters in the gaps between banks and at the channels'
       ends. Worst register 20.0 um, 95th percentile 16.1 um.
     - ``scripts/check_spares.py`` on the placed and the routed base (limit 25 um); its test
       fails a copy with the clusters near one register removed (1,021 registers over 25 um).
   * - Y6
     - Found in C1 to C4: the first mappings put every gate in the clusters nearest the
       counters, or put weak NOR4 and AOI22 cells at the ends of 50 to 100 um wires. Setup
       missed by 19 to 614 ps on the counters' own paths.
     - Major
     - Full is built beside the counter's bits and the enable gate beside the enable's sinks,
       so that only the AND2x2's output crosses the distance, and a low enable cut takes an
       OR2x2 of full, with no added inverter. C5: +141.6 ps through the new gates, +6.4 ps
       overall as in the base.
     - ECO stage timing report on extracted wires; sign-off's ``slack`` in C6 and C7.
   * - Y7
     - Found in the work: the sign-off command takes at most 12 bench runs, and release 1.2's
       bench has 12, so a new case cannot have a run of its own.
     - Minor
     - ``report_counts`` runs after the ring case in the same run (``+test=ring
       +next=report_counts``), after both resets and a reset of the bench's state. The bench
       now fails a run whose script cannot be read.
     - Sign-off bench on the patched copy.
   * - Y8
     - Found in the work: the scan shift test required every scan flop to be on a chain, so
       the 104 spare flops failed it.
     - Minor
     - The test counts spare flops apart.
     - ``make x4_lp_spare-scan-shift``.
   * - Y9
     - Found in C6: the ``frozen`` check, whose layers hold M1, counted 27 of ECO 2's nets as
       M1 changes, each for VIA12s at places where the base had none. The base had no via on
       an open output, and its tie nets met neighbouring inputs of one cell at vias 54 nm
       apart on a track, which break M2's end-of-line rule once those inputs move to different
       nets; the router then picked other access points. The VIA12s that matched a base via's
       place were not counted, so the check judges shapes, not the mask alone.
     - Critical
     - The base draws a VIA12 and M2 stub on every M1 pin of every spare (6,240), spaced as
       though each pin were on its own net, routes the tie nets to them and puts back any that
       the final repair moves. The ECO reaches each pin of a changed net on M2 through the
       base's VIA12, with block pins standing in for the cell pins while it routes, and a new
       net driven by a spare keeps that output's stub net name. The ``tool:`` row that stood
       for this item is removed.
     - ``frozen`` on ECO 2, 16 of 16 items, nets rerouted 30 (C9); ``make eco2-mask-check``
       (M1 and V1 unchanged); ``scripts/check_spares.py`` rule "pin stubs" and its three
       broken-copy tests; ``make x4_lp_spare-wiring-test``.

Mends of release 1.6
====================

Four faults of the RTL were found after release 1.5 by cases worked through the interface's
rules, and they held in every level. Release 1.6 mends them in all seven levels with one RTL
patch (``fixes/patches/10-rtl.patch``) and a bench patch for each engine count. Rows Z1 to Z4 are
the faults, Z5 to Z8 what was found in mending the three low-power levels, and Z9 to Z16 what
was found in mending ``csi_engine``, ``csi_engine_eco1``, ``csi_engine_x4`` and
``csi_engine_x4_1300``. Runs F0 to F7 and M0 to M8 are in *Runs of the mends*.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - Z1
     - A slot dropped just before or during an alarm, then taken again under it: the
       engines' pending cancel took each request on top of what it held and was refreshed
       only at a window boundary, which the alarm stops. DRAIN ended while the cancel was
       still pending, and at the first boundary after the alarm the engine abandoned the
       next report's job, so that report was never sent valid.
     - Critical
     - The pending cancel follows the scheduler's request, which stays up until no engine
       holds the report, so a cancel withdrawn before the boundary is dropped. No other
       per-slot request is held in an engine.
     - Bench case ``drain_alarm`` after ``rank2``: 12 tries over the eight slots, cases a and
       b of the fault. It fails on the unmended revision with 36 errors (F0) and passes with
       the mend.
   * - Z2
     - A report taken on a slot while the previous report's unit still ran: that unit's end
       was subtracted from the new report's remaining units, which wrapped, so the new report
       was dropped as late. A drop of the new report abandoned the old unit, so UNITS_DONE
       missed it, and DRAIN waited for it.
     - Critical
     - A job is owned by its report until the scheduler shows the slot closed
       (``report_open``, ACTIVE or DRAIN). After that its units run on and count in
       UNITS_DONE, but they count against no report, no cancel or drain of the slot acts on
       them, and their metrics are dropped. Release times and the throughput figure are
       unchanged.
     - Bench case ``slot_reuse`` after ``snapshot``: 16 late-drop tries and 8 UNITS_DONE
       tries. It fails on the unmended revision with 22 errors (F0) and passes with the mend.
   * - Z3
     - The read-path assertions ``read_latency``, ``a_request``, ``a_sample`` and
       ``a_deliver`` looked back over a short core reset to reads whose pipeline the reset
       had cleared, and fired.
     - Minor
     - Each look-back also requires the synchronized reset to have been high in every cycle
       it reads, and ``alarm_stop`` likewise. No netlist changes.
     - Bench case ``short_resets`` after ``reset_core``: 20 core resets of 1 to 20 cycles,
       each away from both clocks' edges. It fails on the unmended revision at
       ``read_latency`` (F0) and passes with the mend.
   * - Z4
     - A reset pin falling at a transfer's launch edge: the reset terms of ``config_start``
       and ``status_start`` assert asynchronously and were the load enable of the request and
       of every bit of the held word, so each flop could decide alone and the receiving side
       could take a word that was part old and part new.
     - Major
     - Each held word loads in every cycle in which no transfer is in flight, and only the
       request flop takes the reset terms. At a launch edge the word is loaded from the same
       state whether or not the request toggles, and it never changes while a transfer is in
       flight. The crossing rows ``qualified`` and ``reset`` say so.
     - ``scripts/check_launch.py`` (``make x4_lp-launch-check`` and each other level's),
       which traces every held bit's load cone: 3 findings on the unmended RTL of every level,
       none on the mended one (``runs/launch_check.txt``). Its test
       ``tests/launch/run_launch.py`` has 13 cases, six of them one-line faults of a mended
       node.
   * - Z5
     - Found by reasoning on Z2: a job whose report has left still issues its live windows,
       and a metric of a candidate beyond its own report's count would reach the rows of the
       slot's next report if that report's count covers the candidate.
     - Major
     - The metric carries the ownership of its window and is dropped when not owned
       (``metric_owned``).
     - Eight further tries of ``slot_reuse``: the first report counts one candidate and runs
       three units, the second is taken 4 to 40 cycles after its word 1 with three candidates.
       With the drop changed back (``metric_valid = level_valid``) all eight fail (F0).
   * - Z6
     - Found in the work: with the mend, the fault-2 sequence as filed (job straight after the
       32 beats) made the late drop in only 1 of 16 tries, because the drop needs the first
       report's unit to end between the second trigger and its job.
     - Minor
     - ``slot_reuse`` waits for SNAP_COMPLETE and a delay spread over one unit before the job.
     - F0 (every try of the unmended revision that reaches the window fails).
   * - Z7
     - Found in F1: the mended revision, laid out with the block's setup margin of 0, missed
       sign-off's setup by 4.2 ps on ``scan_in[6]`` into ``u_cfg_ring.config_hold[113]/SI``,
       a scan-input path that carries core-to-ring hold buffers and that the layout's timing
       read at +3.5 ps.
     - Major
     - The revision's repairs keep 10 ps of setup in hand (``x4_lp/flow/closure.tcl``).
     - F2.
   * - Z8
     - Found in the work: on the mended base, synthesis shares the inverter of the
       reports-sent enable with ``sent_seen``, so no single enable cut gives ECO 2's
       saturating counter without changing ``sent_seen``.
     - Major
     - The mapping leaves a shared inverter in place and moves its in-cone sinks to a new
       net that carries the complemented cut.
     - ECO 2's mapping and its edited-netlist check; F4.
   * - Z9
     - The four faults in ``csi_engine``, ``csi_engine_eco1``, ``csi_engine_x4`` and
       ``csi_engine_x4_1300``, with the same causes as Z1 to Z4. On each unmended copy the
       three chained bench runs fail and the launch check finds three loads of the held words
       that a reset synchronizer reaches.
     - Critical
     - The same RTL patch after each level's own. The block is built from a mended copy of
       the released sources, ECO 1 is laid into the mended block's routed database again, and
       the derivative and the speed grade are laid out again.
     - M0 (each level's bench and launch check fail without the mend); M5 to M8 (each level's
       bench and launch check pass in its sign-off).
   * - Z10
     - Found in M1: the floorplan's pin placer sets each pin inside its interface's span from
       the netlist, so the mended netlists moved 270 of the block's 271 signal pins and 82 of
       the derivative's, and neither level was a drop-in replacement any more.
     - Critical
     - The block places its pins from a table of release 1.0's floorplan (``block/pins.txt``)
       and the derivative from release 1.2's (``x4_1300/pins.txt``), as the speed grade does.
     - M3 (pin tables of both routed DEFs equal the released ones); the abstract checks of the
       speed grade (M5) and of the revision, the base and ECO 2 (CI) against the derivative.
   * - Z11
     - Found in M1: with the flow unchanged, the worst setup paths of the block and the
       derivative were idle scan inputs into the ring registers, +7.8 ps and +1.2 ps in the
       layout's timing, which the sign-off timer has read up to 8 ps worse (Z7).
     - Major
     - The repairs of both keep 10 ps in hand (``block/flow/closure.tcl``, read by the block
       and ECO 1, and ``x4/flow/closure.tcl``).
     - M2 and M3; the sign-off slack of each level (M5 to M8).
   * - Z12
     - Found in M1: two end-of-line markers at one flop pin of the derivative outlasted the
       reroute of their net.
     - Major
     - None kept. Moving the marked cell one site and routing its nets again cleared them (M2),
       but the derivative's layout with release 1.2's pins has no marker and needs no move
       (M3), so the move was not kept.
     - 0 router markers in M3 and in the derivative's sign-off (M6).
   * - Z13
     - Found in M4: the first changes for Z10 to Z12 were made in the block's layout scripts
       and settings, which are released and locked, so the sign-off command's lock check
       failed.
     - Critical
     - Those scripts are back as released. The block lays out from a folder of its own, as a
       derivative does, whose ``flow/`` links the released scripts with the block's pin
       script and settings that read the released ones and then the block's closure settings.
     - The lock check in every sign-off from M5 on; the block's routed DEF was the same before
       and after the move (M4).
   * - Z14
     - Found in M3: ECO 1's placement on the mended block stopped where a new flop was to cut
       a scan link that passes an inverter pair of the block's repair.
     - Major
     - ECO 1 cuts only links whose second flop shifts from the first through buffers alone.
     - ECO 1's stage on the mended block (M3) and its sign-off (M8).
   * - Z15
     - Found in M7: the block's first whole sign-off failed only on the record, because its
       nine exceptions, with release 1.0's reasons, now cover 538 endpoints against 530 (ECO
       1's 588 against 582).
     - Minor
     - The figures were recorded again. The likely cause, scan chains that start on
       ``clk_ring`` in four places rather than two after the new stitching, was reasoned and
       not traced endpoint by endpoint.
     - M7 and M8 (record 16 of 16).
   * - Z16
     - Found by reasoning on Z13: the top-level make now holds the block's layout command,
       which changes into the block's folder, so ECO 2's stages and the base's wiring test,
       which change into their own folders first, would have run it from the wrong place.
     - Major
     - Those two call the layout tool directly (``TOOL_LAYOUT``), with their own thread count
       as before.
     - CI on a clean clone (README), which runs ECO 2's stage and the wiring test and
       compares ECO 2's routed DEF with its recorded hash.
