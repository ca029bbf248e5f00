========================
Batura-CSI specification
========================

Batura-CSI computes the rank, the PMI and the CQI of up to eight concurrent 5G NR
CSI reports. It is one flat block, ``csi_engine``, implemented in ASAP7 at 1.2 GHz,
with three matrix engines, 30 SRAMs and one hard droop-sensor macro.

A report occupies one of eight report slots. Its channel snapshot arrives from the
channel estimator as a stream of beats, each one 4-Rx channel column of one port in
one subband, and is written into 16 snapshot banks, one for each subband. The L1
control processor triggers the report with its due symbol, the CSI processing units
(CPUs) it occupies and the number of codebook candidates at each rank. It also loads
the codebook weights and sends jobs, each a run of single-layer candidates. Once the
snapshot is complete, the scheduler hands the jobs of the most urgent report to the
matrix engines. An engine multiplies each channel column by one codebook weight,
accumulates the products over the ports and gives one received-power metric for
each subband. The reduction maps each metric to a spectral efficiency, sums the
efficiencies of each candidate over subbands and layers, keeps the best candidate of
each rank and then chooses the rank and the CQI. The result leaves as two 32-bit
words to the uplink control encoder. A report that can't be finished by its due
symbol, or that finds too few free CPUs at its trigger, leaves as omitted.

The ports, word formats and registers are given in the Batura-CSI interface document. Field
positions of the internal words (job, metric, result and start words) are the
localparams of ``rtl/csi_pkg.sv``.

Sizing
======

The sizing parameter is ``NUM_ENGINES`` (written Ne below) on the top module. You
can set it from 2 to 5, and it is 3 by default. An engine performs four complex
multiply-accumulates a cycle, one weight applied to one 4-Rx column, so one layer
vector over 32 ports and 16 subbands (512 columns) takes 512 cycles. Each engine has
two codebook SRAMs, so the block has 24 + 2*Ne SRAMs, which is 30 with the default
and 32 with four engines. The default is the count whose placed size comes nearest
the estimate, as described under Size.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Module
     - Function
   * - ``snap_ingest``
     - Decodes the beat tag, applies the snapshot rules, keeps the exponent table,
       queues bank writes and detects snapshot completion.
   * - ``snap_store``
     - Contains the 16 snapshot banks with their write queues, the per-bank
       arbitration between engine reads and writes, and the 16-to-Ne read crossbar.
   * - ``csi_sched``
     - Decodes triggers and jobs, keeps the CPU occupancy, the report states and the
       local symbol counter, dispatches jobs earliest deadline first and drops late
       reports.
   * - ``mx_engine`` (Ne copies)
     - Holds a codebook pair, performs four complex multiply-accumulates a cycle and
       gives one received-power metric a subband.
   * - ``csi_reduce``
     - Maps metrics to spectral efficiency, sums them per candidate, keeps the best
       PMI per rank and chooses the rank and the CQI.
   * - ``rpt_format``
     - Buffers report entries in two SRAMs and sends them on the report stream.
   * - ``l1_port``
     - Decodes descriptors on the L1 port and writes codebook loads.
   * - ``cfg_ring``
     - Ring node and register file on ``clk_ring``, with the crossings of
       configuration and status to and from the core.
   * - ``droop_if``
     - Contains the sensor, registers its inputs, captures its outputs and fans the
       alarm out to the engines.
   * - Wrappers
     - ``sram_256x64``, ``sram_128x64``, ``sram_256x32``, ``sram_64x28``,
       ``sram_32x46``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 8 18 14 42

   * - Use
     - Count
     - Macro
     - Size (um)
     - Organisation
   * - Snapshot banks
     - 16
     - fakeram_256x64
     - 16.72 x 42.0
     - Bank = subband, row = {report, port}, one 4-Rx column a word.
   * - Codebook, ping and pong
     - 2 an engine
     - fakeram7_128x64
     - 16.72 x 21.6
     - Four weights a word, eight words a layer vector, 16 vectors a half.
   * - Candidate sums
     - 4
     - fakeram7_256x32
     - 8.36 x 42.0
     - One for each rank, row = {report, candidate}.
   * - Job descriptors
     - 1
     - fakeram7_64x28
     - 14.63 x 6.0
     - Eight job slots a report, row = {report, slot}.
   * - Report state
     - 1
     - fakeram7_64x28
     - 14.63 x 6.0
     - Eight state words a report.
   * - Report buffer, ping and pong
     - 2
     - fakeram_32x46
     - 6.08 x 11.2
     - One 46-bit entry a report.

With three engines the 30 SRAMs cover 15,119 um2, and the sensor adds 60 um2. The
SRAM wrappers read in one cycle. Read data is valid in the cycle after a cycle with
``ce`` high, holds the old word when that cycle also writes, and is unknown after a
cycle with ``ce`` low, so no control decision or accumulator may use it then. The
SRAM views are characterised at the typical corner only, so all SRAM timing and
power figures in this document are estimates. Where the kit has no usable
behavioural model of a macro, its wrapper carries the project's own.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 26 16 16 28

   * - Clock
     - Entry
     - Period in func
     - Period in shift
     - Uncertainty (setup, hold)
   * - ``clk``
     - North edge, centre
     - 0.833 ns
     - 10 ns
     - 25 ps, 8 ps
   * - ``clk_ring``
     - South edge
     - 4.0 ns
     - 10 ns
     - 100 ps, 8 ps

The two clocks are asynchronous in func. Setup and hold are checked in both modes
at the slow corner (SS, 0.63 V, 100 C) and at the fast corner, with extracted
parasitics.

Each domain has an active-low reset pin (``rst_n`` for the core, ``rst_ring_n`` for
the ring), asserted asynchronously and released through a ``reset_sync`` wrapper of
two flops. All other flops take its domain's synchronized reset synchronously,
because the ASAP7 scan flops have no reset pin. The only flops with an asynchronous
reset are those in ``reset_sync`` and ``sync_2ff``, and they stay off the scan
chains. Datapath registers that need no reset have none. In ``scan_mode`` each
domain's reset comes straight from its pin through a bypass mux, so that the tester
holds it inactive during shift. What each reset does on its own is specified in
the Batura-CSI interface document.

The block has two modes. In func, ``scan_mode`` and ``scan_en`` are held at 0. In
shift, ``scan_mode`` is held at 1, ``scan_en`` is timed, and both clocks come from
the tester at 100 MHz in phase, so they are related and the paths between them are
timed in both directions.

Configuration written on the ring reaches the core through a toggle handshake, and
status returns through a second one. The sending side loads a hold register in every
cycle in which no transfer is in flight and toggles a request to start one, and the
receiving side synchronizes the request with ``sync_2ff`` before it takes the held data.
Only the request flop takes the reset terms, which assert asynchronously, so a transfer
launched at the edge where a reset asserts leaves whole or not at all. Releases 1.0 to
1.5 load the hold register only at the launch edge, with the reset terms in its enable
(design review, row Z4). The held data is stable from before the request toggles until the
acknowledge returns, so the data paths need only arrive within one core period of
the request. They carry ``set_max_delay -ignore_clock_latency 0.833`` and
``set_false_path -hold``, never a clock group, and the synchronizers sit next to the
ring logic to keep those paths short.

Snapshot ingest
===============

A beat is written to bank ``subband``, row {report, port}, and its exponent is
written to an 8 x 16 x 4-bit flop table at entry (report, subband). The rules that
accept, drop and complete a snapshot are in the Batura-CSI interface document. A report can be
dispatched only once its snapshot is complete, which means that all its beats have
been written into the banks and none is still queued. The slot then stays locked until
its report has been sent, so the engines don't read a row that a newer snapshot is
rewriting.

Engine reads have priority over writes on a bank. Each bank has its own write queue
of depth four, and writes leave the queues in any order across banks, so a write
waiting behind a read doesn't hold up writes to other banks. The head of the skid
buffer waits only while the queue of its own bank is full.

The depth follows from the read pattern of the rotation below. A bank is read for
at most 32 consecutive cycles, and the next read of that bank starts at least 70
cycles later for any legal Ne (138 with three engines). While the bank is read,
beats arriving at it every ``g`` cycles leave at most ``floor(32/g) + 1`` beats in
its queue, counting the beat that arrives in the last cycle of the read. Port-major
ingest of a report with 16 subbands at full rate sends one beat to each bank every
16 cycles, so at most three beats wait. Each write takes one cycle, so the following gap of 70 cycles or more
empties the queue before the next read. A depth of four is the smallest that never
fills in this case, so the skid head doesn't wait and ``ce_ready`` stays high while
all engines read. The same holds for any report of 11 or more subbands. With fewer
subbands, or in subband-major order, a bank receives beats more often, its queue
fills during a read and the stream runs below full rate.

Bank rotation
=============

The engines share the banks by a fixed rotation. Each engine keeps a copy of
a 9-bit rotation count ``T``. All copies are reset to 0 and advance together every
cycle, except while the alarm holds them. With ``D = floor(32/Ne)`` and
``B = floor(16/Ne)``, engine ``e`` works at local time ``t = T + e*D`` (9 bits),
reads bank ``(t[8:5] + e*B) mod 16`` and port ``t[4:0]``.

No two engines hold one bank in any cycle, for any Ne from 2 to 5. Write
``T = 32a + b`` with ``b`` in 0 to 31. For each engine, ``e*D <= (Ne-1)*32/Ne < 32``,
so adding ``e*D`` carries at most once into bit 5 and ``t[8:5] = a + c(e)`` modulo
16, where ``c(e)`` is 1 when ``b + e*D >= 32``. The carry ``c(e)`` can only grow
with ``e``. For two engines ``e > f``, the banks therefore differ by
``(e-f)*B + c(e) - c(f)`` modulo 16, where ``c(e) - c(f)`` is 0 or 1. That
difference lies between ``B`` and ``(Ne-1)*B + 1``, and the table shows that this
range stays within 1 to 15, so the difference is never a multiple of 16.

.. list-table::
   :header-rows: 1

   * - Ne
     - D (cycles)
     - B (banks)
     - Largest bank difference
     - Shortest gap between reads of one bank (cycles)
   * - 2
     - 16
     - 8
     - 9
     - 208
   * - 3
     - 10
     - 5
     - 11
     - 138
   * - 4
     - 8
     - 4
     - 13
     - 72
   * - 5
     - 6
     - 3
     - 13
     - 70

Engine ``e`` reads bank ``k`` in the 32-cycle window that starts at
``T = 32k - e*(32B + D)`` modulo 512, and the gaps in the table are the distances
between those windows. The windows of the engines end ``D`` cycles or more apart, so
the engines give at most one metric every ``D`` cycles between them.

With the default of three engines, D is 10 and B is 5. Engine 1 works 10 cycles
ahead of engine 0 and five banks on, and engine 2 works 20 cycles ahead and ten banks
on. Bank 0, for example, is read by engine 0 at T = 0 to 31, by engine 2 at T = 172
to 203 and by engine 1 at T = 342 to 373, which leaves gaps of 140, 138 and 138
cycles. The engines give at most one metric every 10 cycles.

A unit is one single-layer candidate. It starts at a window boundary of its engine
(``t[4:0] = 0``) in whatever bank the engine holds, and runs for 16 windows (512
cycles). In each cycle the engine issues a read when ``port < P`` and
``bank < S``, where P and S are the report's ports and subbands, and at the end of
each window whose bank is below S it gives the metric of that subband. Back-to-back
units need no gap, and an engine holds a current and a next job, so it doesn't idle
between jobs. The codebook word is read in step from the engine's own SRAM. A
codebook load writes the same words into the chosen half of all engines, so any
engine can run any job.

Snapshot read pipeline
======================

The snapshot read latency, from an engine's address register to its operand
register, is four cycles with no bank conflict possible. An assertion in the RTL
holds each read to it.

.. list-table::
   :header-rows: 1
   :widths: 8 28 64

   * - Stage
     - Register
     - Logic before it
   * - 0
     - Engine address {valid, bank, row}
     - Next {report, port} from the rotation. No read is issued on alarm or when idle.
   * - 1
     - Bank request (``snap_store``)
     - Route to the bank, choice between the read and the head of the write queue.
   * - 2
     - SRAM input (inside the macro)
     - The macro samples address, enable and write data.
   * - 3
     - Bank output (``snap_store``)
     - SRAM clock-to-output, 218 ps typical and 240 ps after the 10% derate, then
       the route to the register in the pin channel.
   * - 4
     - Engine operand (in the engine)
     - 16-to-1 select by the bank that the engine held four cycles earlier, then the
       route to the engine.

Stage 3 leaves 833 - 240 - 25 = 568 ps, before setup and derate, for the wire from
the macro pins to the output register. Stage 4 carries a 64-bit 16-to-1 select and
the wire from the pin channel to the engine, so nothing else is placed on it. The
four-engine derivative measures up to 181 um on this stage with 124 ps of slack left
(see Snapshot read crossbar below).

Engine arithmetic
=================

The multiply-accumulate is pipelined as 16 8x8 products in one stage, then the adds
and the accumulation into four complex sums. For each Rx antenna ``a``, the engine
accumulates
``y[a] = sum over ports p < P of H[a][p] * w[p]``, where both factors are complex
with 8-bit two's-complement parts. A product has ``re = hI*wI - hQ*wQ`` and
``im = hI*wQ + hQ*wI``. Each term is at most 2^14 in magnitude, so a part of one
product is at most 2^15 in magnitude. The sum over at most 32 ports is at most 2^20
in magnitude and fits the 22-bit signed accumulator of each part.

At the end of each window the engine forms
``power = sum over a of (re[a]^2 + im[a]^2)``. Each of the eight squares is at most
2^40, so the sum is at most 2^43 and fits 44 bits unsigned. The power is then
coded as a level ``L`` in eighths of an octave (9 bits):

* ``L = 0`` when the power is 0.
* Otherwise, with ``m = floor(log2(power))`` and ``f`` the three bits below the
  leading one (bits m-1 to m-3, with bits below bit 0 taken as 0),
  ``L = 8*(m+1) + f``.

For example, a power of 448 (binary 111000000) gives m = 8, f = 6 and L = 78, and a
power of 5 gives m = 2, f = 2 and L = 26. The largest level is 8*44 + 7 = 359. The
metric carries L with the report, rank, layer, candidate and subband to the
reduction.

Reduction
=========

The subband's exponent ``x`` scales each I and Q value of the snapshot by 2^x, so it
scales the power by 4^x and adds 16x to the level: ``Ls = L + 16*x``, or 0 when L is
0. Ls is at most 359 + 240 = 599 and takes 10 bits. The index into the
spectral-efficiency table is ``k = clamp(Ls - NOISE_REF, 0, 127)``, which reads as
a signal-to-noise ratio of ``2^((k-32)/8)``, from 2^-4 to 2^11.875. The table holds
``SE_TABLE[k] = round(16 * log2(1 + 2^((k-32)/8)))`` in sixteenths of a bit/s/Hz,
rounded half up. Its entries run from 1 at k = 0 to 190 at k = 127 and take 8 bits.
``model/tables.py`` generates the table, and ``rtl/se_table.sv`` is written from it.

Each rank R has a sum SRAM with one row for each (report, candidate). A row holds
the sum of its efficiencies in bits [13:0] and the number of metrics counted in bits
[20:14]. A candidate takes R*S metrics, at most 64, each at most 190, so the sum is
at most 12,160 and fits 14 bits, and the count fits 7 bits. A flop for each row
(8 reports x 4 ranks x 32 candidates) records whether the row has been written
since the report's reduction started, and a row not yet written reads as zero, so
the start of a report clears its rows and its best state without a pass over the
SRAM. Updates are serialised as a read and then a write. The layers of one
candidate can run on different engines, so two updates of one row can follow each
other closely. An Ne-entry metric buffer takes the metrics, and a row that is being
written is forwarded to a following update of the same row.

A candidate is complete when its count reaches R*S. For each (report, rank) the
candidate with the larger sum is kept as best, and equal sums keep the lower
candidate. The report is complete when every enabled rank has all its candidates
complete. Its rank is the enabled rank with the largest best sum, equal sums giving
the lower rank, and its PMI is that rank's best candidate. Its CQI is the largest
``q`` in 1 to 15 for which ``best_sum >= CQI_THR[q] * R * S``, or 0 when there is
none, so the mean efficiency per layer and subband must reach that of CQI ``q``. The
thresholds are the efficiencies of 3GPP TS 38.214, Table 5.2.2.1-2 (section 5.2.2.1),
times 16 and rounded:

.. list-table::
   :header-rows: 1

   * - q
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - CQI_THR[q]
     - 2
     - 4
     - 6
     - 10
     - 14
     - 19
     - 24
     - 31
     - 39
     - 44
     - 53
     - 62
     - 72
     - 82
     - 89

The largest threshold product is 89 * 64 = 5,696, within the 14-bit sum.

Scheduler
=========

The scheduler keeps its own symbol time. A local counter ``now`` is loaded from
``slot_symbol`` at every ``slot_strobe``, with its phase set to 0. In all other
cycles the phase advances, and when it reaches ``SYMBOL_LEN`` core cycles, ``now``
advances by one (modulo 2^16) and the phase returns to 0. The counter uses a new
``SYMBOL_LEN`` from the next slot strobe, so send one after you change it. Until then,
when ``now`` next advances is not specified. Deadlines are compared as
``slack = due - now`` in signed 16-bit arithmetic.

A report slot is in one of four states:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - State
     - Meaning
   * - FREE
     - No report. A trigger is accepted.
   * - ACTIVE
     - Triggered and holding its CPUs. Jobs are accepted and dispatched.
   * - DONE
     - Its entry is queued for output and waits to be sent.
   * - DRAIN
     - Dropped as late. It waits for the engines to leave and for its words to be
       sent.

A trigger for a FREE slot is checked against the CPUs (3GPP TS 38.214, section
5.2.1.6). When ``occupancy + cpus`` exceeds ``CPU_TOTAL``, the report is omitted at
once for lack of CPUs and goes to DONE without holding any. Otherwise its CPUs are
added to the occupancy, the slot goes to ACTIVE, and the reduction is started for
it, which clears its rows and best state and takes its candidate counts and S.

Dispatch considers the ACTIVE reports whose snapshot is complete and that have jobs
queued. It picks the one with the smallest slack, the lower report index on a tie,
and gives its oldest job to an engine whose next-job slot is empty. An engine that
holds no job at all is chosen before a busy one, because a job queued behind a
running job would leave the idle engine waiting. Within each group the
lowest-numbered engine is chosen.

The ACTIVE reports are checked in turn, each at least once in eight cycles. It
is dropped when ``slack <= 0``, or when its remaining units (units of accepted jobs
less units finished) exceed ``min(slack, 255) * UPS``, where
``UPS = (Ne * SYMBOL_LEN) >> 9`` is the number of units that all the engines finish
in one symbol. The projection assumes that all engines work on the report, so a report
is dropped only when it can't finish even then. With the default symbol length of
42,840 cycles and three engines, UPS is 251. Capping the slack at 255 keeps the
product within 18 bits (255 * 639 for Ne = 5 and the largest symbol length). A
dropped report has its queued jobs cancelled, its engines told to abandon it, its
CPUs released and an omitted entry queued. The cancel reaches each engine through
two registers, and the engine abandons the report's current and next job at the
first window boundary after that, so a little over one window after the drop. The
alarm delays this while it holds the rotation. The bound that you can rely on is
given in the Batura-CSI interface document.

Each engine keeps a job owned by its report while the scheduler shows the report's slot
ACTIVE or DRAIN (``report_open``, registered in both units). A job whose report has
completed runs on: its units end their 16th windows and count in UNITS_DONE, but they
count against no report's remaining units, the slot's next report neither cancels nor
waits for them, and their metrics are dropped. The engine's pending cancel follows the
scheduler's request in every cycle, so a cancel withdrawn when DRAIN ends never reaches
the slot's next report, even when the alarm has held the rotation.

A report in DRAIN returns to FREE once its entry has been sent, no engine holds it
and 64 cycles have passed since the last engine left it. The 64 cycles exceed the
time a metric takes from an engine through the metric buffer to its sum row, so no
metric of the dropped report reaches the rows of the slot's next report. When the
reduction finishes an ACTIVE report, the report is sent as valid if its slack is
still positive and as omitted for lateness otherwise, and its CPUs are released. A
report in DONE returns to FREE once its words have been sent. At each return to
FREE the slot is released to the ingest.

Throughput
==========

The throughput figure ``candidate_cycles`` is the sum over engines of the cycles
from each engine's first read issue to its last, divided by the number of
single-layer candidates finished. Both parts are counted since the last core reset
and read from the registers ENGINE_SPAN and UNITS_DONE. A unit counts as finished
when its engine ends the unit's 16th window, and a unit that is abandoned before then
doesn't count. The specification's limit is 512. An engine that runs units back to
back adds exactly 512 cycles a unit, so the figure reaches the limit only if no
engine idles between its first and last issue.
Idle cycles, alarm stops and abandoned units all raise it. The sustained-workload
testbench run prints the figure.

Droop sensor and alarm
======================

The sensor macro ``droop_sensor`` is clocked by ``clk``. Its inputs ``en``,
``threshold[3:0]`` and ``trim[7:0]`` come from the core copies of SENSOR_CTRL and
SENSOR_TRIM, registered beside its west pins, and ``en`` is forced low while
``scan_mode`` is 1. Its outputs ``margin[7:0]`` and ``alarm`` are captured by scan
flops beside it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Size and blockage
     - 10 x 6 um, blocks M1 everywhere and M2 to M4 except a pin-access strip
   * - Pins
     - VDD and VSS on M4 at the north side, signal pins on M3 at the west side
   * - Outputs
     - Valid 150 ps after the clock pin
   * - Inputs
     - 90 ps setup and 20 ps hold at the pin
   * - Internal clock insertion
     - 60 ps, included in the three figures above
   * - Power
     - 0.5 mW

The LEF view leaves a strip 0.144 um wide open on M2 to M4 along the west edge,
beside the signal pins (from 1.296 um to 4.824 um up the edge). A full obstruction
of those layers left the router no access to the pins, and the strip lets it land
vias on them.

The Liberty view writes all arcs against the clock pin with the 60 ps inside it,
and gives the clock tree no internal insertion. The behavioural model
(``views/droop_sensor.v``) updates at each rising clock edge. When ``en`` is 1 it
sets ``margin = sat8(level + trim - 128)`` and raises ``alarm`` when
``margin < {threshold, 4'b0000}``, and when ``en`` is 0 it clears both. The level
is the package variable ``droop_sensor_env::level`` (8 bits, 8'hFF by default),
which a testbench may set.

An alarm stops new reads at all engines at most three edges after the sensor edge
that raised it:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Action
   * - 0
     - The sensor raises ``alarm``.
   * - 1
     - ``droop_if`` registers it beside the sensor.
   * - 2
     - Each engine registers a copy, on the ungated clock.
   * - 3
     - From this edge on no engine issues a read, and the rotation counts hold.

Reads already issued complete. When the alarm falls, the same three edges restart
all engines together, so the rotation stays conflict-free. The alarm copies and the
rotation counts run on the ungated clock, so an engine whose clock gate is closed
never wakes with a stale copy.

Droop statistics (release 1.1)
==============================

Release 1.1 adds two read-only registers for the sensor's characterization on
silicon: ALARM_COUNT at 0x18 and MARGIN_LOW at 0x19, whose fields, update cycles
and reset behaviour are given in the Batura-CSI interface document. Nothing else
seen at the ports and registers changes. The logic is added as the block's first
functional ECO, described under ECO 1 below.

A new unit, ``droop_stats``, sits in the core domain beside ``droop_if`` and takes
the registered alarm and margin code from it, and the core copy of the SENSOR_CTRL
enable from ``cfg_ring``. It holds:

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Register
     - Bits
     - Function
   * - ``alarm_prev``
     - 1
     - The registered alarm one cycle later, for the rising-edge test. Reset 0.
   * - ``alarm_count``
     - 16
     - ALARM_COUNT, saturating at 0xFFFF. Reset 0x0000.
   * - ``enable_delay``
     - 3
     - The core copy of the SENSOR_CTRL enable delayed by one, two and three
       cycles, matching the sensor pipeline. Reset 0.
   * - ``margin_low``
     - 8
     - MARGIN_LOW, which only falls. Reset 0xFF.

Every register takes the synchronized core reset, synchronously, so a ring reset
leaves them alone. The status vector from the core to ``cfg_ring`` grows from 128
to 152 bits: bits [143:128] carry ALARM_COUNT and bits [151:144] MARGIN_LOW. The
status hold register on ``clk`` and the status copy on ``clk_ring`` grow with it by
24 bits each, and the read select maps 0x18 to bits [143:128] and 0x19 to
{8'h00, bits [151:144]}. The new hold bits are loaded by the same status start as
the old ones and the new copy bits by the same synchronized request, so the
crossing keeps its scheme: the held word is stable from before the request toggles
until the acknowledge returns, and the copy takes all 152 bits at one ring edge.
The crossing's constraints name the two clocks rather than registers, so the new
bits are timed by the same lines of the frozen SDC. The 48 new crossing flops and
the 28 flops of ``droop_stats`` are all scan flops, so the unit adds 76 flops.

Floorplan
=========

The outline is a rectangle 1.2 wide by 1 high, sized for 62% utilization from the
synthesized netlist, with the core 2.16 um inside the die edge. With three engines
the figures are:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Standard cells after synthesis
     - 9,994 um2
   * - Scan flops swapped in (17,871 flops)
     - 1,303 um2
   * - Repair allowance, 10% of the cells
     - 999 um2
   * - Macros (30 SRAMs and the sensor)
     - 15,179 um2
   * - Core area, 27,475 / 0.62
     - 44,314 um2
   * - Die, rounded to 0.432 um across and 2.16 um up
     - 235.440 x 196.560 um

The clock tree comes on top of these figures, and after placement and repair the
utilization is 61.1%, and 62.1% once the tree and hold repair are routed. The outline is derived from the netlist by this calculation
until it is frozen in the flow settings.

The snapshot banks stand in four columns of four that span the core height, two
columns on each side. Banks 0 to 3 form the west outer column, banks 4 to 7 the west
inner column, banks 8 to 11 the east inner column and banks 12 to 15 the east outer
column, each with its lowest bank at the top. A column of four is
4 x 42.0 = 168 um high, which leaves 7.68 um between banks in the 192.24 um core
height. The two columns of a side face each other across a 15.25 um pin channel,
which holds the bank request and bank output registers. Rows shorter than about
14 um between macros get no tap cells, so 15 um is the narrowest channel that can
hold logic. A side's pair of columns is 2 x 16.72 + 15.25 = 48.7 um wide, which
leaves about 133 um across the middle, and 4 um beside each inner column is kept
clear of other macros.

The sensor's centre is fixed at 45% of the width and 55% of the height (105.9 um
from the west edge and 108.1 um from the south edge), where the engines draw the
most current. A hard placement blockage extends 4 um around it, so it takes
18 x 14 um.

The codebook pairs stand in three corners of the middle region, each pair stacked
with its pins facing the die centre. Engine 0 has the north-west corner, engine 1
the north-east and engine 2 the south-west. The south-east corner, where a fourth
engine would put its pair, is left to logic. The job and report-state SRAMs stand at
the north edge 10 um east of the codebooks of engine 0, near the descriptor pins,
and the report buffers stand at the north edge 10 um west of the codebooks of
engine 1, near the report pins. The four sum SRAMs form a row at the middle of the
south side, as two pairs that face each other across 8 um channels. The row is
lifted 10.8 um off the core edge to leave a strip for the ring node.

Only the macros and the sensor are fixed, and the logic is placed without regions.
The placer gathers the engines, the reduction and the scheduler in the middle of the
die around the sensor. It also puts the ring node and its synchronizers west of the
sensor rather than in the south strip, about 90 um from the ring pins. The 2.3 ns
that the ring ports leave inside the block (see Port budgets) covers that wire.

Macros are placed by a script that finds them by instance name. The SRAMs are
snapped to 0.432 um across and 2.16 um up so that their pins sit on the routing
tracks, flipped so that their pins face the logic they serve, and given room for
about five hold buffers at each input pin. The pins are placed by edge:

.. list-table::
   :header-rows: 1
   :widths: 18 54 14

   * - Edge
     - Ports
     - Pins
   * - North
     - ``clk`` and ``rst_n`` at the centre, descriptors and slot strobe west of it,
       report stream east of it
     - 119
   * - West
     - Channel estimator, at mid-height
     - 82
   * - South
     - Ring, with ``clk_ring`` and ``rst_ring_n``
     - 36
   * - East
     - Scan
     - 34

The banks block M1 to M4, so the channel-estimator pins reach ``snap_ingest`` on M6
over the west columns.

Clock tree
==========

The core clock enters at the centre of the north edge. The tree is a trunk down the
centre on M7 with double width and spacing, four quadrant taps and clustered leaves.
SRAM clock pins hang on the register tree rather than a separate macro tree, and
they are not gated. The sensor's clock pin is balanced like any other sink, because the
skew limit applies at its pin and its Liberty view already holds the internal 60 ps.
There are five clock gates with three engines, one in each engine and one each in
``csi_reduce`` and ``rpt_format``, and none of them drives an SRAM.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, all flops, SRAMs and the sensor pin)
     - Limit
     - Target
   * - Insertion delay
     - 380 ps
     - 330 ps
   * - Skew
     - 60 ps
     - 45 ps

The neighbouring blocks balance their trees to the same insertion. In shift both
clocks come from the tester in phase, and the small ring tree at the south edge
would arrive about 250 ps before the core tree. ``clk_ring`` is therefore built to
the core tree's insertion, with a delay at its root, and hold is repaired in both
modes.

Power grid
==========

The grid has M1 and M2 followpins, M5 and M6 straps, M7 straps over the M5 straps,
and an M8 and M9 mesh whose M9 straps are the block's supply pins. Signals are routed
on M1 to M7 only, so the mesh can be dense: its straps are 2.0 um wide (the layers'
widest) in VDD and VSS pairs on a 6.4 um pitch. The SRAM and sensor grids drop M5
straps of 0.216 um onto the macros' M4 supply pins, every 2.16 um.

The block is assumed to be fed from flip-chip bumps of 16 um in rows 43.2 um apart,
with the two rails alternating every 21.6 um along a row. The IR analysis feeds each
rail at every one of its M9 straps under each of its bumps, which gives 30 VDD and 25
VSS bumps on the outline. If your package places bumps differently, the drop must be
checked again with your feed points.

The specification's limit on static IR drop is 2% on each of VDD and VSS across the
block, the sensor's pins included. The SRAM power is taken from
the Liberty views, which give each macro 1.345 pJ on each clock edge and 129 uW of
leakage, 3.4 mW at 1.2 GHz. No SRAM clock is gated, so all 30 draw this in each
cycle, 101 mW in total. That is more than the specification's assumption of 3 mW
for each 256x64 SRAM and 1.5 mW for each smaller one, all reading, so no SRAM power
is added on top. The sensor's Liberty view carries no power, and its 0.5 mW is added
in the IR analysis. The grid is designed for 1.5%. At 147 mW the drop is about
1.8% on each rail, highest at the job and report-state SRAMs at the north edge.

Scan
====

All flops except the synchronizer flops are scan flops on one of 16 chains. The
chains are stitched by location after global placement, and the longest is at most
10% longer than the shortest. A chain that passes from ``clk_ring`` flops to ``clk``
flops does so through a lockup latch. The clock gates take ``scan_en`` alone on
their test enable, because a test enable held at 1 by ``scan_mode`` would leave the
gated registers untimed in shift. The sensor is disabled in ``scan_mode``, and the
flops that capture its outputs are on the chains.

The shift budgets of the scan ports are set in the sign-off configuration.

Port budgets
============

A budget is the part of the period that the neighbouring block uses, counted from
the clock edge as it arrives at this block's registers on average. Data and
valid inputs are registered at the edge before any logic, and outputs leave a
register. One exception is ``rpt_ready``, which drives the load enable of the
report output register directly, because a registered ready would repeat or lose a
word. The other is the core reset, which masks ``ce_ready``, ``desc_ready`` and
``rpt_valid`` after their registers so that no transfer takes place once ``rst_n``
falls.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget in and out
     - Left inside the block
   * - Channel estimator (``ce_*``)
     - ``clk``
     - 300 ps
     - 833 - 300 - 25 = 508 ps
   * - Descriptors (``desc_*``), slot strobe (``slot_*``, in only)
     - ``clk``
     - 420 ps
     - 388 ps
   * - Report stream (``rpt_*``)
     - ``clk``
     - 440 ps
     - 368 ps
   * - Ring (``ring_*``)
     - ``clk_ring``
     - 1.6 ns
     - 4.0 - 1.6 - 0.1 = 2.3 ns

The figures left inside are before setup and the 5% derate. The 368 ps of
``rpt_ready`` carry its fan-out to the 33 flops of the output register. Inputs
are driven by BUFx2_ASAP7_75t_R, and outputs drive 4 fF, which stands for a
neighbour's input pin and about 20 um of wire.

Derates and estimates
=====================

All timing uses 5% on-chip variation on cells and wires. The SRAM views are
typical-only, so their arcs are derated by a further 10% in the direction that
hurts each check. The 218 ps clock-to-output thus becomes 240 ps for setup. Every
SRAM timing and power figure is an estimate.

Size
====

The block is estimated at 82,000 placed cells. The trial is counted at placement,
after repair, and ``NUM_ENGINES`` is set so that the placed count comes nearest
82,000. Three engines place 78,666 cells and four place 88,628, so the default is
three. The runs are recorded in *Sizing the engine count at placement*. A
synthesized count is compared only with the 110,000 cells that sign-off can take in
one ASAP7 level, and above it the parameter is lowered. The size check's ceiling is
164,000 cells, twice the estimate, because synthesis settings alone move the cell
count by half.

ECO 1: droop statistics on release 1.0
======================================

Release 1.0 (commit 25972d3) is signed off and frozen. Its RTL, testbench and cases,
constraints, flow scripts, design description and macro views stay as they are, and commit
b6d93a3 still rebuilds the 1.0 database with its routed DEF hash (592ff5fb). Release 1.1 adds
the droop statistics as a functional ECO on that database. From release 1.6 the tree builds
the block from a mended copy of those sources (Batura-CSI design review, Mends of release 1.6),
and the ECO is laid into the mended block's database in the same way.

Patched copy
------------

The RTL, bench and model changes are patches in ``eco/patches``, one per concern,
applied in name order. ``make eco-src`` copies the released design into
``build/csi_engine_eco1/src``, applies the patches there, writes the copy's cases with
the copy's own case generator, and points the copy's design description at the copy.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Patch
     - Changes
   * - ``10-rtl.patch``
     - ``droop_stats`` (new), the 152-bit status vector in ``csi_engine`` and
       ``cfg_ring``, and the read select of 0x18 and 0x19
   * - ``20-model.patch``
     - The reference model and the case generator
   * - ``30-bench.patch``
     - The testbench checks of the two registers

ECO stage
---------

Each step is a flow script in ``eco/flow``, saves its database, and reruns only when
the content of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Step
     - Action
   * - Synthesis
     - The patched copy is synthesized with the block's synthesis script and settings.
   * - e1_import
     - Registers of the patched netlist that the released one lacks are new (76). The
       ring node's forwarded word (``u_cfg_ring.forward_word``, 16 flops) is the only
       released register whose logic changes, because its read select gains two
       addresses. The fan-in cone of each new and changed register is copied from the
       patched netlist back to registers, macros and ports, whose nets are found in the
       database by register name. New flops become scan flops, and cone cells are named
       ``eco1_`` and their synthesized name. The forwarded word's old data nets are
       swept back towards the registers, removing a cell only once none of its outputs
       has a load left, which removes the released read select and nothing that the
       write decode shares with it.
   * - e2_place
     - Every released cell is locked. Each new cell starts at the mean of its
       neighbours (the driver alone for a released net) and is then legalized alone.
       Fill is removed and laid again in the last step. Each new flop takes the leaf
       clock net and scan enable net of the nearest released flop of its clock that is
       not behind a clock gate, with at most 8 new sinks on any leaf. Each new flop joins
       the chain link between two released flops of its clock where it adds the least
       wire, with at most 20 new flops on a chain, and the chain list is written again.
       Only a link whose second flop shifts from the first through buffers alone is cut,
       not one that passes an inverter pair of the block's repair. The block's chains
       hold 1,120 and 1,121 flops, so the chains stay within 2% of each other, against the
       limit of 10%.
   * - e3_grt
     - Released cells are kept from repair. The design is routed globally, slew, load
       and setup of the new logic are repaired, and the result is judged here. Cells
       that repair adds are named ``eco1_`` as well. Hold waits
       for extracted wires, because at global route the estimates showed hold misses on
       released crossing paths that the extracted release meets.
   * - e4_route
     - The wires of every net whose pins changed are taken off, and the router lays
       them again with the rest of the block's wires in place. Such a net is laid again
       whole, so the clock leaves and scan enable nets that gain new sinks, and the
       released nets that gain cone loads, are timed again in sign-off, and insertion,
       skew and released-path setup are measured on the final block.
   * - 6_final
     - Repair of setup and hold on extracted wires, with the released cells kept from
       it and locked in place. The repair routes the nets that it changes and extracts
       them again in each round, so every added buffer is routed before fill. Then fill,
       and the checks and reports of the release's final step. Cells that repair adds
       are named ``eco1_`` too. The GDS is merged as at release, and the pictures mark the ECO's cells.

Frozen table and targets
------------------------

The ECO's sign-off configuration, ``signoff/csi_engine_eco1.toml``, includes the
locked limits, which equal the block's, the die area goal included. Its design is the
patched copy, and its equivalence check compares the final netlist with the
resynthesized patched RTL. Its ``[frozen]`` table starts from the 1.0 routed DEF and
keeps ports, pins, pin order, outline, placement and the clock tree. The exceptions
are generated from the stage's own lists (``make eco-frozen``): the 76 new registers,
the ``eco1_`` cells, and the released read select that the new cone replaces. Fill is
laid again around the new cells, and the placement check doesn't count fill.

The goals on the frozen figures follow from the patch's synthesized size, 556 cells
(76 flops and 480 cone cells with 870 nets), and from ratios measured on release 1.0.
Release 1.0 synthesized to 74,472 standard cells and was routed with 84,713 (run S6),
so repair and the clock tree added 13.75%. Its 128 status copies took 528 hold buffers
on their data inputs, 4.1 each, because the core-to-ring shift paths are padded to the
wider hold uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Figure
     - Goal
     - Derivation
   * - cells_added
     - 1,104
     - The patch grown as the release grew, 556 x 1.1375 = 633, plus the hold buffers
       of the 24 new status copies at the release's rate, 24 x 4.1 = 99, plus one
       buffer for each of the 372 released nets that the cones read. Repair can't
       size a released driver, so a released net that gains loads and breaks a slew or
       load limit can only be buffered.
   * - cells_removed
     - 232
     - The released read select synthesized to 204 cells of its own. In the released
       database the sweep finds those with their repair buffers, 231 cells, a number
       fixed by the 1.0 database. One hold buffer is taken off as well (below).
   * - cells_moved
     - 0
     - No released cell moves.
   * - cells_resized
     - 0
     - Repair leaves the released cells alone.
   * - nets_rerouted
     - 2,078
     - A net is laid again only if one of its pins changed. The synthesized patch has
       870 nets and the removed select 488. Each of the 76 chain links that a new flop
       cuts adds a net, and 20 clock leaves and scan enable nets gain sinks. Each
       repair buffer beyond the synthesized size, 1,104 - 556 = 548 at most, splits one
       net: 870 + 488 + 76 + 76 + 20 + 548 = 2,078, and the hold buffer taken off
       joins two nets into one that is laid again: 2,079.

The block's worst setup path at release, +17.3 ps, runs from the idle scan input
``scan_in[9]`` in func to the ring node's scan flop, behind three hold buffers that
shift-mode repair put on the port. Its budget counts from the core clock's mean
arrival, which the 76 new sinks moved, and a trial of the ECO left it 0.27 ps lower
(run E3). The budget is kept, and e1_import takes the last of the three buffers
(``hold10855``, an HB2) off instead: it gives about 60 ps back at SS, and the sign-off
parasitics of run E5 leave the path 26.2 ps of hold at FF in shift, against the block's
worst hold of 12 ps. Repair is kept off the nets from that port to the flop, because hold repair
times core-to-ring shift paths with the wider ring hold uncertainty and put two
buffers back in a trial.

Fill is removed and laid again around the new cells. The frozen check doesn't count
fill in any figure.

Every target of the block still holds for the ECO'd block, measured by the sign-off
command or the project's own scripts as at release 1.0.

Four-engine derivative
======================

``csi_engine_x4`` is the specification's planned configuration (Size): release 1.1's
function with four matrix engines and 32 SRAMs, as a block of its own with its own
outline. Its ports, clocks, modes and pin order are those of ``csi_engine``, on the
same edges in the same order, so that the chip team can place either configuration
with the same routing to its neighbours. Each interface keeps its span, measured from the
middle of its edge, and release 1.2's placer set the pins inside it, so the positions differ
from the block's: ``clk`` is at 122.268 um on the north edge instead of 117.708 um, and the
ring pins start 19.9 um west of the middle of the south edge instead of 1.5 um (*Batura-CSI
integration*, Four-engine derivative). Since the placer sets them from the netlist, every level
now takes its release's pins from a table (``block/pins.txt`` for the block, release 1.2's
``x4_1300/pins.txt`` for every four-engine level), so that a changed netlist leaves them in
place.
Its locked limits are the block's timing, IR, layer and power limits with a cell
ceiling of its own, 164,000, twice the specification's estimate of about 82,000 placed
cells for the planned configuration, and the outline below as a goal: a die area of at
most 49,646 um2.

Sources
-------

The derivative is built from the released sources with release 1.1's patches and five
of its own, applied in name order by ``make x4-src`` into ``build/csi_engine_x4/src``.
Every unit keeps its single source, and releases 1.0 and 1.1 build as before.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Patch
     - Changes
   * - ``x4/patches/40-four-engines.patch``
     - The top becomes ``csi_engine_x4`` with ``NUM_ENGINES = 4``, and the testbench
       instantiates it.
   * - ``x4/patches/45-cases.patch``
     - The ingest case pairs the banks that two engines read together. With four
       engines the bank stride B is 4, which is even, so the block's pairing would leave
       the odd subbands out.
   * - ``x4/patches/50-bench.patch``
     - The testbench checks that all four engines finish units, and ends the two resets
       far apart. *Batura-CSI verification* describes both.
   * - ``x4/patches/55-reset-cases.patch``
     - The testbench writes a register over the ring while the core reset is held and
       uses it in the first transfer after the reset, bounds the rise of ``ce_ready`` and
       ``desc_ready`` after the later reset, and checks the first status read after the
       undefined window (*Batura-CSI verification*, Reset cases).
   * - ``x4/patches/60-reload-after-core-reset.patch``
     - The core copies of the writable registers turn valid only on a transfer that left
       the ring after the core reset ended. The RTL change after the freeze is described
       under First pass and RTL freeze.

The flow targets of the block run for the derivative with an ``x4-`` prefix
(``make x4-synth``, ``x4-place``, ``x4-route`` and so on). The block's flow scripts
stay as released, and the derivative lays out from ``build/csi_engine_x4/root``, a
folder whose ``flow/`` links them. There ``settings.tcl`` reads the block's
settings and then ``x4/flow/settings.tcl``, which names the top and the build folder
and holds the derivative's floorplan settings, ``macros.tcl`` is
``x4/flow/macros.tcl``, the derivative's macro placement, and ``cts.tcl`` is
``x4/flow/cts.tcl``, the block's clock tree script with the branches balanced as
described under Clock tree. The derivative's layout runs with eight threads, so that its
runs repeat.

Memories and engines
--------------------

With Ne = 4 the rotation has D = 8 cycles and B = 4 banks. Engine ``e`` works 8e
cycles ahead of engine 0 and 4e banks on, the shortest gap between reads of one bank
is 72 cycles, and the engines give at most one metric every 8 cycles. The bank write
queues keep their depth of four, because the gap is above the 70 cycles on which the
depth was derived.

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 40

   * - Use
     - Count
     - Macro
     - Placement
   * - Snapshot banks
     - 16
     - fakeram_256x64
     - Four columns of four, two on each side
   * - Codebook, ping and pong
     - 8
     - fakeram7_128x64
     - One pair for each engine, against the inner bank columns
   * - Candidate sums
     - 4
     - fakeram7_256x32
     - Row at the middle of the south side, with 15.4 um channels
   * - Job descriptors, report state
     - 2
     - fakeram7_64x28
     - West of the centre, on the last bump row
   * - Report buffer, ping and pong
     - 2
     - fakeram_32x46
     - North edge, east of the centre

The 32 SRAMs cover 15,841 um2, and the sensor adds 60 um2. With four busy engines
ENGINE_SPAN grows by up to four a cycle and reaches 2^32 after about 0.9 s, so a
throughput measurement on the derivative must be shorter than that.

Snapshot read crossbar
----------------------

The read pipeline is the block's, with four readers. Stages 1 to 3 belong to the
banks: each bank has one request register, one macro and one output register,
shared by all engines. Each engine has its own bank-number pipeline in ``snap_store``,
which follows its read down to a one-hot select at stage 3, and its own stage 4, a
64-bit AND-OR of the 16 bank output registers under that select. Each bank output
register therefore drives four selects, one for each engine. No bank is read by two
engines in one cycle, so the latency stays four cycles with no conflict, and the RTL
assertions of the block hold each read of each engine to it.

Stages 1 and 4 carry the crossbar's wires, from the engine's address register to
the bank request registers in a pin channel, and from the bank output registers
back across the die to the engine's operand register. The table gives each engine's
worst path of each stage on the routed layout of run X5, with sign-off's parasitics
at the slow corner (``make x4-crossbar-timing``), and the distance between the two
registers. Both stages keep at least 103 ps of slack, so the crossbar needs no extra
pipeline stage. The derivative's worst path between core registers has 29.4 ps.

.. list-table::
   :header-rows: 1

   * - Engine
     - Stage 1 slack
     - Distance
     - Stage 4 slack
     - Distance
   * - 0
     - 163.8 ps
     - 59.0 um
     - 129.0 ps
     - 40.7 um
   * - 1
     - 131.4 ps
     - 73.0 um
     - 103.9 ps
     - 76.0 um
   * - 2
     - 144.6 ps
     - 53.4 um
     - 111.3 ps
     - 81.9 um
   * - 3
     - 181.0 ps
     - 47.5 um
     - 115.0 ps
     - 155.3 um

On run X1, with the scheduler's SRAMs at the north edge, stage 4 reached 181 um
between the two registers with 144 ps of slack, so the slack follows the logic
around the path more than the distance.

Throughput
----------

The derivative keeps the block's figure: the sustained workload measures 512 engine
cycles a candidate on both, over the same 67 units and 34,304 cycles of ENGINE_SPAN, so
no engine idles between its first and last issue in either. The candidate rate grows
with the engine count. Four engines finish 7.81 units every 1,000 core cycles against
5.86 for the three-engine block (the engine count divided by 512 cycles), and from the
workload's first job to its last report the bench measures 7.17 against 5.63, which
includes the start and the drain.

Alarm fan-out
-------------

The alarm keeps the block's three edges. ``droop_if`` registers the sensor's alarm
beside the sensor at edge 1, and each of the four engines registers its own copy on
the ungated clock at edge 2, so the register beside the sensor drives four flops
(and the statistics counter). From edge 3 no engine issues a read. At placement the
four copies stand together 28 to 47 um from the sensor's centre, so the fan-out
wire is short and the long wire is the one from each copy to its engine's issue
control, inside the next cycle. The worst path into a copy has 316 ps of slack at
placement. The alarm latency simulation of the block runs on the derivative's RTL
too (``make x4-sims``) and measures 3 cycles over 27 alarms.

Clock tree
----------

The tree has the block's structure: the core clock enters at the centre of the north
edge, a trunk runs down the centre on M7, and the leaves are clustered. Its sinks are
every flop, the 32 SRAM clock pins and the sensor's clock pin. The SRAMs hang on the
register tree, and none is gated. The sensor pin is balanced like any other sink,
because its Liberty view holds its 60 ps of internal insertion. There are six clock
gates, one in each engine and one each in ``csi_reduce`` and ``rpt_format``. The
insertion limit of 380 ps and the skew limit of 60 ps apply over all of them, and the
block's 45 ps skew target.

The clock gates hang on the centre buffer's net and the quadrant taps on the half
buffers, and the tree pads each branch at its root to the latest branch's mean arrival.
The derivative balances the branches with M7's wire values (``clock_balance_layer`` in
``x4/flow/settings.tcl``, used by ``x4/flow/cts.tcl``) and then prices the wires as the
platform gives them again for repair. The nets above the leaves run on M6 and M7, while the
placement estimate gives every net the signal wire's values, which took the clock gates 60
to 130 um from the centre buffer as 21 to 32 ps later than they were once routed. On run X2, balanced
with the stock values, the branches' mean arrivals at SS lay 40 ps apart after routing and
the late skew was 48.0 ps, from a flop behind the report formatter's gate, the branch root
farthest from the centre, to a sum SRAM. Balanced with M7's values (run X5), the tree
reaches 19,058 sinks with at most 278.7 ps of late insertion and 29.7 ps of late skew at
SS, and 34.0 ps at FF, on sign-off's parasitics (``make x4-clock-insertion``). The skew
meets the target with 15 ps left against it and 30 ps against the limit. The latest sink
is a sum SRAM, whose buffer at the leaf level is sized to the target as every SRAM's.

Power and IR drop
-----------------

The grid is the block's. The specification's assumption for the SRAMs is
16 x 3 mW + 16 x 1.5 mW = 72 mW, and 0.5 mW for the sensor. The Liberty views give
each SRAM 3.4 mW at 1.2 GHz, 108 mW for all 32, which is above the assumption, so as
in the block no SRAM power is added on top of the views, and the sensor's 0.5 mW is
added in the IR analysis. The IR limit is 2% on each rail, at the sensor's pins too,
and the feed points are the block's bump pattern over the derivative's outline: 30 VDD
and 25 VSS bumps, the same rows 43.2 um apart from 10.8 um up. On run X5, at 157.8 mW,
the drop is 1.76% on VDD at the report-state SRAM and 1.53% on VSS at a report buffer,
and 0.71% and 0.81% at the sensor's pins.

Scan
----

All flops except the synchronizer flops are scan flops on 16 chains, stitched by
location after global placement, with the longest at most 10% longer than the
shortest. The synthesized netlist has 19,438 scan flops, about 1,215 a chain.

Outline
-------

The outline is derived by the block's rule from the derivative's synthesized netlist,
at 62% utilization, 1.2 wide by 1 high, with the core 2.16 um inside the die edge.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Standard cells after synthesis (85,216 cells)
     - 11,260.8 um2
   * - Scan flops swapped in (19,438 flops)
     - 1,417.0 um2
   * - Repair allowance, 10% of the cells
     - 1,126.1 um2
   * - Macros (32 SRAMs and the sensor)
     - 15,901.3 um2
   * - Core area, 29,705.2 / 0.62
     - 47,911 um2
   * - Die, rounded to 0.432 um across and 2.16 um up
     - 244.512 x 203.040 um

The die area is 49,645.7 um2. Rounding to the nearest step, the block's rule, leaves
the core at 47,731 um2, 0.4% under the derived core area, so the cells take 62.2% of it
before repair. Placement reached 61.5% utilization and routing 62.5% (run X5). The
outline is frozen at 244.512 x 203.040 um in ``x4/flow/settings.tcl``, and is the
figure for the die area goal: 49,646 um2.

Floorplan
---------

The derivative's floorplan starts from its data flow. Beats arrive on the west edge
and are written into all 16 banks, and every engine reads every bank in turn, so the
banks keep the block's four columns of four, two on each side of the engines, with
the bank request and output registers in the 15 um pin channels. An engine's
furthest bank is then about the same distance away whichever side the engine is on.

The four engines take the middle region in two rows of two. Engines 0 and 1 form
the north row and engines 2 and 3 the south row. Each engine's codebook pair is
stacked 4 um from the back of an inner bank column, centred at 72% of the core height
for the north row and 28% for the south row, with its pins facing the die centre:
engines 0 and 2 on the west side and engines 1 and 3 on the east side. In the block
the pairs stood at the corners of the middle region, so an engine there was a whole
column height from the banks at the far end of the columns. An engine row at 72% or
28% of the height is at most three quarters of a column height from any bank. The
corners are left to the scheduler's SRAMs and the report buffers in the north, near
their pins, and to the sum SRAMs, which keep their row at the middle of the south
side, lifted 10.8 um for the ring node. The sum SRAMs face each other across 15.4 um
channels, because the logic in those channels needs rows long enough for tap cells.

The job and report-state SRAMs draw 3.4 mW each on 88 um2, the densest load of the
block. They stand as a pair west of the centre, centred on the last row of the assumed
bumps (183.6 um up) where a VSS bump meets a VDD bump, with their pins facing east. At
the north edge, where the block has them, they were 19 um beyond the last bump row on
this taller outline and between two VDD bumps, and the VDD drop reached 2.11% at the
job SRAM (run X1).

The sensor's site, 45% of the width and 55% of the height (110.0 um and 111.7 um
from the south-west corner), lies between the two engine rows and just west of the
centre line. With its 4 um keep-out it blocks 18 x 14 um on M1 and the placement
rows, and M2 to M4 over the sensor itself. The engines therefore stand around it
rather than being split by it, the four alarm copies are about equally far from it,
and the sensor sits where the engines' current is drawn. Crossbar wires cross the
keep-out on M5 and above.

At placement in run X1 the placer put engines 1 and 3 beside their codebook pairs on the
east side. Engines 0 and 2 lie in the centre column, east of their pairs, because the
scheduler, the reduction and the ring node fill the west part of the middle region.
Their codebook read paths are longer than the east engines', with 252 ps and 259 ps
of slack at placement against 299 ps and 352 ps, all far above the multiplier path.

The clock enters at the centre of the north edge, between the scheduler's SRAMs and
the report buffers, and the pins keep the block's edges and order. The M7 power straps
are offset by half their pitch from the block's, because on this outline a strap pair
ran beside the clock trunk on the centre line, where the router made the trunk jog in a
way its wide rule forbids (run X1).

First pass and RTL freeze
-------------------------

The derivative's RTL is frozen at its first full pass: the released RTL with release 1.1's
RTL patch and ``x4/patches/40-four-engines.patch``, which changes only the top's name and
engine count. No path of the derivative's sources needed work, so any later RTL change
needs a reason from a report, a review or a failing test. The outline is frozen with it
at 244.512 x 203.040 um, a die area of 49,646 um2.

One RTL change followed, for a failing test. The reset case's check of a ring write made
during a held core reset saw the first trigger after the reset judged against the
CPU_TOTAL from before the write, because the configuration transfer that was in flight
during the reset carried the old values and opened the ports. With
``x4/patches/60-reload-after-core-reset.patch`` the first transfer after a core reset
leaves the core copies invalid, the ring reloads them from its registers, and the ports
open on that reload, one round trip of the crossing later (*Batura-CSI interface*, Ready
after a power-up). The change adds one register in ``cfg_ring``, and run X5 laid the
patched RTL out at the frozen outline. Releases 1.0 and 1.1 keep their RTL.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Run X1
     - Run X2
     - Run X5
   * - Synthesized cells
     - 85,249 (85,216 standard)
     - the same netlist
     - 85,145 (85,112 standard), with the reload fix
   * - Placed cells, after repair
     - 91,650
     - 91,733
     - 91,178
   * - Setup at placement (SS)
     - +28.6 ps
     - +16.3 ps
     - +8.0 ps
   * - Routed cells
     - 97,840
     - 97,548
     - 97,023
   * - Setup, func SS (sign-off)
     - +9.8 ps
     - +17.9 ps
     - +6.4 ps
   * - Hold, FF (sign-off)
     - +12.2 ps
     - +12.0 ps
     - +12.3 ps
   * - Static IR drop, VDD and VSS
     - 2.11% and 1.72%
     - 1.76% and 1.54%
     - 1.76% and 1.53%
   * - Clock late skew at SS
     - not measured
     - 48.0 ps
     - 29.7 ps
   * - Router markers
     - 4
     - 0
     - 0
   * - Sign-off
     - FAIL (routing, ir, lock, record)
     - PASS, 28 checks
     - PASS, 28 checks, recorded

The worst setup path of the three runs is the block's: the idle ``scan_in`` port in func
into a ring-node scan flop, behind the hold buffers that shift-mode repair puts on it
(``scan_in[6]`` to ``symbol_len[1]`` in X1, to ``config_hold[109]`` in X2 and to
``config_hold[73]`` in X5). The worst path inside ``clk`` in X5 has +29.4 ps. The runs are
recorded in *Four-engine derivative runs*.

Speed grade at 1.3 GHz
======================

``csi_engine_x4_1300`` is the four-engine derivative with its core clock at 1.3 GHz, signed
off as a level of its own. It replaces ``csi_engine_x4`` without any change at the chip: the
function, the cell name ``csi_engine_x4``, the ports, the outline of exactly 244.512 x 203.040
um, every pin's layer and rectangle, the M9 supply straps and the bump pattern are release
1.2's. Its hand-off views carry the level's name in their file names, because the cell inside
is the same in both grades.

What changes
------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.2 (``csi_engine_x4``)
     - Speed grade (``csi_engine_x4_1300``)
   * - ``clk`` in func
     - 833 ps
     - 769 ps
   * - ``clk_ring`` in func, both clocks in shift
     - 4 ns, 10 ns
     - the same
   * - Crossing and reset bounds (``set_max_delay``)
     - 833 ps
     - 769 ps
   * - Budgets of ``ce_*``, ``desc_*`` and ``slot_*``, ``rpt_*`` in func
     - 300, 420, 440 ps
     - 277, 388, 407 ps
   * - The same budgets in shift
     - 300, 420, 440 ps
     - the same
   * - Idle scan inputs in func
     - timed from ``clk``
     - timed from the clock of their chain's first register
   * - Signal pins
     - release 1.2's, from its routed DEF (``x4_1300/pins.txt``)
     - the same
   * - M5 and M6 straps
     - the block's pitch of 5.4 um
     - doubled over the scheduler's and the formatter's columns (M5) and the north rows (M6)
   * - Constraints and layout settings
     - ``constraints/``, ``x4/flow/``
     - ``x4_1300/constraints/``, ``x4_1300/flow/``, read after the derivative's

The RTL, the bench and its cases, the macros and the floorplan's macro placement are the
derivative's. The bench of release 1.2 runs unchanged on the speed grade.

Period and port budgets
-----------------------

1.3 GHz is a period of 769.2 ps, and the speed grade is timed at 769 ps. Each neighbour on
``clk`` keeps its share of the cycle that it had at 833 ps: the channel estimator 300/833 =
36.0%, the L1 control processor and the modem timer 420/833 = 50.4%, and the uplink control
encoder 440/833 = 52.8%. At 769 ps these give 276.9, 387.7 and 406.2 ps, rounded up to 277,
388 and 407 ps, so the block takes the rounding. The shift clock does not change, so shift
keeps release 1.2's budgets. The ring port budgets of 1.6 ns on the 4 ns ring clock are
unchanged. The idle scan ports in func keep the core clock's tightest budget, now 277 ps.

A chain's input is sampled by the chain's first register. The chains are stitched by
location, ring registers first, so the chains that cross the ring node begin on ``clk_ring``
registers (chains 6 and 7 in runs G1 and G2). Timed from ``clk``, such an input is a crossing under
the 769 ps bound, behind the hold buffers that shift needs, and no budget comes back (X6:
+6.4 ps at 833 ps, so about -57.6 ps at 769 ps). In func ``scan_en`` is held at 0, which
deselects every scan input, so the SDC times each input from the clock of the register that
samples it, found by tracing the input's fan-out once the chains are stitched. The hold
buffers stay, and no exception is added.

Power and IR drop
-----------------

Dynamic power follows the clock, the SRAMs' included. Release 1.2 drew 157.8 mW at 1.2 GHz
with 4.2 mW of leakage, which gives (157.8 - 4.2) x 1.3 / 1.2 + 4.2 = 170.6 mW at 1.3 GHz.
The static drop follows the current, so release 1.2's 1.76% on VDD becomes about 1.91%,
against the limit of 2%. Run G1, with the derivative's grid, measured 171.0 mW and 1.90%
(13.3 mV). Its worst drop lies at the north edge, beyond the last bump row at 183.6 um: the
scheduler's state and job SRAMs (13.3 and 11.7 mV) and the formatter's ping and pong buffers
(12.3 and 11.6 mV), with the logic beside them at 9 to 10 mV, while the engines' columns
stay under 9 mV. The speed grade therefore doubles the M5 straps over the scheduler's
column (x = 72 to 100 um) and the formatter's (x = 160 to 192 um), and the M6 straps over
the north rows (y = 158 to 201 um), each new strap half a pitch from the block's. The bumps
and the M8 and M9 mesh are release 1.2's. Run G2 with the denser straps dropped 1.39% on VDD
(9.7 mV, still at the state SRAM) and 1.31% on VSS, at 171.4 mW. Sign-off's ``ir`` check
needs routed nets, so the drop is measured on every routed run rather than estimated at
placement.

Starting margins
----------------

The worst paths of X6 by class, on its sign-off parasitics (*Batura-CSI runs*,
``near_paths_x6.txt``), show what the shorter cycle breaks. A core path loses 64 ps. A port
path loses 64 ps less the budget that comes back.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - X6 at 833 ps
     - Expected at 769 ps
     - G1 at 769 ps
   * - Idle scan inputs into ring registers (crossing bound)
     - +6.4 ps
     - -57.6 ps
     - +11.3 ps
   * - ``rpt_ready`` into the formatter (port, 33 ps back)
     - +29.5 ps
     - -1.5 ps
     - +29.5 ps
   * - Engine datapath (``weight`` to ``product_ii``)
     - +36.3 ps
     - -27.7 ps
     - +43.2 ps
   * - Scheduler (budget arithmetic)
     - +53.2 ps
     - -10.8 ps
     - +80.2 ps
   * - Reduction (``u_pick``)
     - +70.4 ps
     - +6.4 ps
     - +86.6 ps
   * - ``desc_*`` into the L1 port (32 ps back)
     - +80.1 ps
     - +48.1 ps
     - +53.4 ps
   * - Snapshot ingest
     - +80.4 ps
     - +16.4 ps
     - +92.9 ps
   * - Snapshot crossbar and banks
     - +120.7 ps
     - +56.7 ps
     - +113.3 ps
   * - Alarm and sensor interface
     - +340.2 ps
     - +276.2 ps
     - +349.8 ps

Synthesis and repair at 769 ps recovered the core paths in G1: the engines, the scheduler
and the reduction were sized and swapped to faster cells, at 85,121 standard cells against
X5's 85,112. The scan inputs met the bound in G1 because the flow's repair worked on them
at 769 ps, but their margin stayed the thinnest of the block. Hold at FF stays near release 1.2's +12.3 ps, and it is checked again in both modes
after every run, with the shift simulation through every chain.

Runs G1 and G2
--------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Run G1
     - Run G2
   * - Synthesized standard cells
     - 85,121
     - 85,121
   * - Placed cells, after repair
     - 91,536
     - 91,487
   * - Routed cells
     - 96,992
     - 97,387
   * - Setup, func SS (sign-off)
     - +11.3 ps (``scan_in[6]``)
     - +14.3 ps (``rpt_ready``)
   * - Worst engine path
     - +43.2 ps
     - +22.8 ps
   * - Hold, FF, both modes
     - +12.1 ps
     - +11.9 ps
   * - Power, func at TT
     - 171.0 mW
     - 171.4 mW
   * - Static IR drop, VDD and VSS
     - 1.90% and 1.66%
     - 1.39% and 1.31%
   * - Pins as in release 1.2
     - 191 of 273 (82 west pins 4.864 um lower)
     - 273 of 273
   * - Sign-off
     - FAIL (power, ir, record)
     - 28 passed, FAIL (record only)

The speed grade's RTL is the derivative's, frozen at release 1.2, and no RTL change was
needed. The runs are recorded in *Speed grade runs*.

Low-power revision
==================

``csi_engine_x4_lp`` is the four-engine derivative at 1.2 GHz with each SRAM's clock gated by
its enable, signed off as a level of its own. It replaces ``csi_engine_x4`` without any change
at the chip: the function, the cell name ``csi_engine_x4``, the ports, the outline of exactly
244.512 x 203.040 um, every pin's layer and rectangle, the M9 supply straps and the bump
pattern are release 1.2's, and so are the constraints (``constraints/``) and the bench of
release 1.2, which runs on the revision unchanged. Its hand-off views carry the level's name
in their file names, as the speed grade's do.

Where the power goes
--------------------

The SRAM Liberty views charge 1.345 pJ on every clock edge whether ``ce`` is set or not, so in
release 1.2 every SRAM draws 3.36 mW in every cycle. On the derivative's workload each
snapshot bank is enabled in 17.2% of cycles and each codebook SRAM in 12 to 45%, the sum SRAMs
in 2 to 4%, the scheduler's SRAMs in under 1% and the report buffers in 0.05%, so about 5.4
of the 32 SRAMs are busy in an average cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part, on the workload at TT
     - Release 1.2 (run X6)
     - Revision, first run (L1)
     - Revision, signed off (L2)
   * - SRAMs and sensor
     - 108.1 mW
     - 22.4 mW
     - 22.4 mW
   * - Registers
     - 27.7 mW
     - 27.7 mW
     - 27.7 mW
   * - Clock tree, gates included
     - 12.3 mW
     - 11.8 mW
     - 11.8 mW
   * - Combinational logic
     - 9.8 mW
     - 9.9 mW
     - 9.8 mW
   * - Leakage (in the parts above)
     - 4.2 mW
     - 4.2 mW
     - 4.2 mW
   * - Workload power
     - 157.8 mW
     - 71.8 mW
     - 71.6 mW
   * - Power for the IR analysis (72 mW added)
     - 157.8 mW
     - 143.8 mW
     - 143.6 mW

The power goal is the workload power, ``power_mw - 72.0`` in the sign-off command's terms, at
most 80 mW.

Levers
------

The levers were taken in this order, each judged on its measured saving.

#. Each SRAM's clock is gated by its ``ce`` through the ``clock_gate`` wrapper (patch
   ``x4_lp/patches/70-sram-clock-gates.patch``). The expected SRAM power is 5.4 x 3.36 = 18 mW
   plus the share of the idle SRAMs' leakage and pins, about 22 mW against 108 mW. Run L1
   measured 21.9 mW for the 32 SRAMs and 0.1 mW for the 32 gates, and 71.8 mW in all.
#. Clock gates on register groups that are not gated yet. The candidates are the
   configuration and status copies (``u_cfg_ring``, 708 registers, 0.5 mW in L1), the
   scheduler's state (1,952 registers, 2.9 mW) and the reduction's registers outside its
   datapath gate (part of 3,220 registers, 4.3 mW). A gate removes only the clock power of the
   registers that hold, so the whole lever is worth less than these groups' 7.7 mW. It was not
   taken: the first lever alone meets the goal with 8 mW to spare, and each new gate adds a
   branch that the tree must balance.
#. SLVT cells only where a path needs them. The revision keeps the derivative's
   synthesis and repair settings, which already use SLVT only where repair needs it (SLVT
   share 8.4% of the routed cells in L2).

A gate's latch holds ``ce`` through the high phase, so the SRAM is clocked exactly in the
cycles that read or write it. The macro's model leaves no data after a disabled cycle, and in
the gated revision the read word simply stays, so no read that the design uses changes.

Clock gates in the tree
-----------------------

The wrapper's ``ICGx1`` gives about 188 ps and a 371 ps slew into a 25 fF SRAM clock pin at
SS, which would put the latest SRAM at about 420 ps, over the 380 ps insertion limit and
beyond the SRAM's 227 ps slew table. Each SRAM gate therefore takes the place of the
derivative's ``clock_macro`` buffer. The revision's tree script (``x4_lp/flow/cts.tcl``)
frees only the sensor's clock pin. It takes each SRAM gate off the clock net before the
register tree is built, then moves it to its SRAM's clock pin, hangs it on the net that feeds
the nearest leaf buffer and sizes it from ``ICGx2`` to ``ICGx5`` (SLVT) to the registers'
arrival, one buffer higher if even the strongest gate comes late. The derivative's script,
inherited as it is, would free every SRAM's pin and feed it from a new ungated buffer, which
leaves the 32 gates driving nothing. ``scripts/check_sram_gates.py`` fails such a layout.

The gate's enable must settle before the gate's own clock edge, about 50 ps ahead of the
SRAM's pin. The enables are the SRAMs' ``ce``, up to about eight levels deep for the report
buffers. ``scripts/gate_timing.tcl`` gives each gate's enable slack, its clock arrival and the
arrival and slew at its SRAM on a sign-off run's parasitics.

The three older gates (the engines' operands and accumulators, the reduction's datapath and
the formatter's entries) are kept. The formatter's gate had no reset term in its enable, so it
stayed closed while the core reset was held. Its gated registers have no reset, so this lost
nothing, but the clock gate bench requires every gate to pass its clock in reset, and patch
``75-formatter-gate-in-reset.patch`` adds the term.

Power and IR drop
-----------------

The IR analysis counts each SRAM at the specification's assumption (3 mW for each 256x64 SRAM,
1.5 mW for each smaller one, 72 mW for the 32) on top of its workload power, since the gated
workload power of an SRAM lies below that assumption. A busy SRAM is so counted twice, which
is on the safe side. The total falls from 157.8 mW to about 144 mW, but the current moves: a
snapshot bank rises from 3.36 mW to about 3.68 mW, so the drop under the bank columns could
rise to about 1.93%. The drop was read column by column on the first routed run
(``scripts/ir_columns.py``, 12 columns of 20.4 um):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Place
     - X6, VDD
     - L1, VDD and VSS
     - L2, VDD and VSS
   * - Worst of the block
     - 1.76%
     - 1.02% and 1.10%
     - 0.99% and 1.11%
   * - Snapshot bank columns (x = 224 to 244 um, 0 to 41 um)
     - not read
     - 0.56% and 0.91% at the banks, 1.02% and 1.10% beside them
     - 0.56% and 0.92% at the banks, 0.92% and 1.11% beside them
   * - Scheduler's SRAMs
     - 1.76%
     - 0.99% and 0.77%
     - 0.99% and 0.78%
   * - Report buffers
     - 1.53% (VSS)
     - 0.88% and 0.81%
     - 0.88% and 0.82%
   * - Sensor's pins
     - 0.71% and 0.81%
     - 0.71% and 0.81%
     - 0.70% and 0.80%

Every column of L1 stays under 1.1% on both rails, and L2's under 1.12%, so no M5 or M6 strap
was added. The grid,
the bumps and the M9 mesh are release 1.2's, built by the speed grade's power script with no
added spans.

Spare-cell base
===============

``csi_engine_x4_lp_spare`` is the low-power revision laid out again with spare cells, as the
base that goes to the fab. Its RTL, constraints, macro placement, pins and grid are the
revision's, and it replaces ``csi_engine_x4`` at the chip as the revision does. A later
functional change is then made by rewiring spares in metal alone, as ECO 2 does.

Spare clusters
--------------

Spares come in clusters of 19 cells, two rows of 3.94 um, so that one counter's change fits in
one cluster. The kit has no 2:1 mux, so an AO22 and an inverter stand in for one.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Role
     - Cell (RVT)
     - Use in an ECO
   * - ``nor4_0``, ``nor4_1``
     - NOR4xp25
     - "all ones" of eight QN bits, in two halves
   * - ``nand4``, ``nand2``, ``nor2``, ``and2``, ``or2``
     - NAND4xp25, NAND2xp5, NOR2xp67, AND2x2, OR2x2
     - compares and enables
   * - ``aoi22``, ``oai22``, ``ao22``
     - AOI22xp5, OAI22xp5, AO22x1
     - selects (AO22 with ``inv_0`` as a 2:1 mux)
   * - ``xor2``, ``xnor2``
     - XOR2xp5, XNOR2xp5
     - parity and increments
   * - ``inv_0``, ``inv_1``, ``buf_0``, ``buf_1``
     - INVx1, BUFx2
     - polarity and long wires
   * - ``hold``
     - HB1xp67
     - hold repair
   * - ``flop``
     - SDFHx1
     - a new state bit
   * - ``tielo``
     - TIELOx1
     - ties every input of the cluster

Every spare is named ``spare_cNNN_ROLE``. Every input, the flop's D, SI and SE included, is on
the cluster's net ``spare_cNNN_tie``, driven by its own TIELO and never by a rail, and every
output is open. The gates, the tie cells and the tie nets are ``dont_touch``, which the database
keeps for the ECO that reads it. The flop is not, because the tree builder refuses a
``dont_touch`` sink. It is a scan flop with its scan pins tied, since a plain ``DFFHQNx1`` fails
the floorplan checks' rule against flops that have a scan twin, and it is in no chain. Its clock
pin is joined before the tree is built to the root clock of the nearest register (``clk`` for
102 clusters, ``clk_ring`` for two beside the ring node), and the tree builder then hangs it on a
leaf of that clock, so an ECO can use it without touching the tree.

Placement
---------

The spare stage (``x4_lp_spare/flow/spares.tcl``) runs inside placement, after global
placement and scan stitching and before repair and legalization. It places each cluster on a
free two-row span, clear of taps, the sensor's keep-out and the macro halos, nearest a target
point, and holds it there (placement status FIRM), so that no later step moves it. The targets
are set in three passes:

#. One cluster in each 20 x 20 um tile whose rows are free over at least half its area, at
   the free span nearest the tile's centre: 74 clusters. A plain tile grid leaves only two
   sites inside each side's bank block, so a register in a pin channel beside bank row 2 (about
   24.3, 124.7 um) would lie about 40 um from its nearest spare.
#. Denser clusters over the scheduler (5), the reduction's pick (1), the formatter (1) and the
   ring node (2), one for each 400 registers, at the centres of gravity of groups formed by
   halving each module's registers along their longer side.
#. A cluster at the farthest register, again and again, until every register is within 20 um
   (Manhattan, cell centre to cluster centre): 23 clusters, which fall in the gaps between banks
   beside the pin channels and at the channels' ends.

In release 1.6 (run F3) that gives 106 clusters and 2,014 cells, 2.1% of the placed cells, and
196.3 um2 of cell area (0.4% of the core); release 1.5's layout had 21 clusters of the third
kind and 104 in all. The clusters are more than the 90 to 100 first estimated because 74 tiles
have half their rows free, and each holds 19 cells, where the estimate took about 16. The
floorplan checks (``scripts/check_spares.py``) allow 25 um from any register to its nearest
cluster. In the base the worst register lies 20.1 um from one
(``u_snap_store.g_bank[2].stage_data[35]``, cluster c022), and 95% lie within 16.1 um.

Pin stubs
---------

An ASAP7 cell's pins lie on M1, so a wire reaches one through a VIA12 whose M1 enclosure is an
M1 shape. A metal-only change that keeps M1 as it is can only start from VIA12s that the base
already has, and each must stand clear of its neighbours once the pins around it are on other
nets. Two things in a plain base stop that: an open output has no via at all, and the router
lands the tie net on neighbouring inputs of one cell at vias 54 nm apart on one track, which is
legal on one net and breaks the M2 end-of-line rule (31 nm) once two of those inputs move to two
new nets. ECO 2's first mapping on such a base drew 27 nets' new VIA12s on M1 for that reason.

The base therefore draws a stub on every M1 pin of every spare: a VIA12 on one of the pin's
access points and 27 nm of M2 beyond it (M2's minimum area needs 37 nm of wire; the via's
enclosure gives 28). The routing stage (``x4_lp_spare/flow/stubs.tcl``, called from
``x4_lp_spare/flow/detail_route.tcl``) places them before the router runs, at the access point
nearest the preferred one where each keeps 32 nm end to end from every other stub on its track
and either runs alongside a stub on the next track or keeps 20 nm from its corner, as though
every pin were on a net of its own. The scan flop's D, SI and SE have M2 shapes of their own and
need none. That gives 6,360 stubs in run F3: 1,908 on the open outputs, each on a net of its own
named ``spare_cNNN_ROLE_PIN`` (``dont_touch``), and 4,452 on the tie nets' pins. While the router
runs, a block pin on each stub's M2 stands in for its cell pin, so that it routes the tie nets
to the stubs and every other net around them; then the cell pins go back on their nets and the
stubs join their wiring. The final stage's repair moves wires beside some stubs (87 on 22 nets
in the base), and it routes those nets to the listed stubs again in the same way.
``build/csi_engine_x4_lp_spare/spare_stubs.txt`` lists every stub (instance, pin, net, via and
far end), for the floorplan check and for the ECO.

The stubs' open ends, and the places where the router's wires lie over a stub, are faults of
wiring by design: the wiring count sets them apart by that list, and finds none elsewhere.

Cost
----

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Revision (L2)
     - Base (B4)
     - Revision (F2)
     - Base (F3)
   * - Cells, placed
     - 91,397
     - 93,375
     - 91,393
     - 93,407
   * - Cells, routed
     - 96,924
     - 99,153
     - 97,584
     - 99,084
   * - Utilization, placed and routed
     - 61.5% and 62.5%
     - 61.9% and 62.9%
     - 61.5% and 62.6%
     - 61.9% and 62.9%
   * - Standard-cell area
     - 13,683 um2
     - 13,885 um2
     - 13,739 um2
     - 13,872 um2
   * - Setup at SS, func
     - +6.0 ps
     - +17.0 ps
     - +11.7 ps
     - +16.0 ps
   * - Hold at FF, both modes
     - +10.0 ps
     - +11.9 ps
     - +12.1 ps
     - +12.6 ps
   * - Workload power
     - 71.6 mW
     - 71.9 mW
     - 71.8 mW
     - 71.6 mW

L2 and B4 are release 1.4's and 1.5's layouts, F2 and F3 release 1.6's with the mends. F2's
repairs keep 10 ps of setup in hand, which the base's do not, so F2 against F3 is not the spares'
cost alone.

The spares leak and load their tie cells only, so the workload power rises by 0.3 mW. The
setup figure moved because the placer's result moved, not because of the spares, which hold no
timed path. The stubs cost 233 um of signal wire (B2, the same placement without them: 663,050
um; B4: 663,283 um) and 1.5 ps of setup.

ECO 2: saturating STATUS3 counters
==================================

``csi_engine_x4_lp_eco2`` is the spare-cell base with one functional change made in metal
alone: the STATUS3 counters, reports sent and reports omitted, saturate at 255 as the drop and
reject counters do, in place of wrapping at 256 (Batura-CSI interface, Configuration ring). It
replaces ``csi_engine_x4`` at the chip as the base does.

Patches
-------

The patches lie under ``eco/eco2/patches`` and are applied by make to a copy of the revision's
sources, after the derivative's and the revision's:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Patch
     - Change and reason
   * - ``80-rtl.patch``
     - The scheduler's count of reports sent stops at 0xFF, and the count of reports omitted
       stops at 0xFF on its own. This is the change itself.
   * - ``85-model.patch``
     - The model's STATUS3 counters saturate, with tests of the rule, so that the cases take
       their expectations from it.
   * - ``90-bench.patch``
     - The ring case's full-count section expects 0xFFFF where it expected the wrapped 0x0A0B and
       0x7483, and a new case, ``report_counts``, reads STATUS3 before, at and after both
       saturations and after a core reset. It runs after the ring case in the same bench run,
       since the bench may hold at most 12 runs.

Mapping onto spares
-------------------

A counter that increments when its enable is set saturates when its enable is replaced by the
enable and "not all ones". With QN-only flops, all ones is a NOR of the eight QN bits, two
NOR4 and an AND2 in the kit. The ECO stage finds the change and its mapping by script
(``scripts/eco_spare_map.py``):

#. The patched RTL is synthesized with the block's settings. Every register that both netlists
   share is compared, by name, on random states: 16 differ, the two counters' eight bits each.
#. For each counter, every net in the base's fan-in of its bits is tried as the enable cut: its
   sinks inside the cone are fed the net with full applied (AND not-full where the counter reads
   the enable high, OR full where it reads it low), and the cut must give the patched
   synthesis's next state at every register. A low cut is taken where one serves, because an
   OR2 of it and full adds one gate and no inverter. Where a sink of the cut is an inverter whose
   output also leaves the counter's cone, that inverter stays on the cut net and its sinks inside
   the cone move to a second new net carrying the complement (a NOR2 of the cut and full for a
   low cut). In run F4 three cuts serve reports omitted and one, through such an inverter that
   also drives ``sent_seen``, serves reports sent.
#. Full is built from the cluster nearest the counter's registers (NOR4, NOR4, AND2), and the
   OR2 from the cluster nearest the cut's sinks, so that only full crosses the distance between
   the counter and its enable.
#. The edited netlist is simulated against the patched synthesis at all 19,525 registers on
   8,192 random states, with each counter all ones in a quarter of them.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Counter
     - Cut and its sinks
     - Full (cluster)
     - Enable gate (cluster)
   * - reports sent
     - ``_018152_`` at ``_102878_/A1``, ``_102879_/A``, ``_138928_/B2``; its inverter
       ``_102828_`` stays, and its sink ``_138928_/A2`` takes the complement
     - NOR4, NOR4, AND2 of c054
     - OR2 and NOR2 of c054, 14.1 um from the sinks
   * - reports omitted
     - ``_063179_`` at ``_129799_/A``, ``_129800_/A``, ``_129920_/A1``, ``_139134_/A2``
     - NOR4, NOR4, AND2 of c061
     - OR2 of c075, 9.8 um from the sinks

The cut names are those of run F4's base. Nine spares are used and eight pins move. No gate is
freed, since every cut net keeps its driver's other loads.

Edit and routing
----------------

The edit stage (``eco/eco2/flow/edit.tcl``) reads the base's routed database, clears
``dont_touch`` on each spare that it uses before rewiring it (the database refuses to connect or
disconnect a pin of a ``dont_touch`` instance), moves its inputs off the tie net, connects the
moved pins and takes the wires off the 31 changed nets. A new net that a spare output drives
takes the name of that output's stub net (``spare_c054_nor4_0_y`` for the reports sent count's
first half of full, and so on), which keeps its stub and gains the loads, so that no net of the
base is removed. The stage records where each pin of a changed net meets its net in the base:
a spare pin's stub from the base's list, and the VIA12s that land on any other cell's pin. A pin
without one would need a new M1 shape, and the stage stops on it. A gate left with no load would
be disconnected and set ``dont_touch`` as a spare. A changed net with wiring on M6 or M7 would
have to keep it, with only its new branch routed; the stage does not do that and stops on such a
net instead. None of ECO 2's changed nets reaches above M5 in the base. No cell is added,
removed, moved or resized.

The router would move neighbours and clock trunks if it were let loose on the routed database.
The route stage (``eco/eco2/flow/route.tcl``) therefore reads the edited DEF in a scratch
session, turns every other net's wires into special wiring, which the router keeps and routes
around, and routes only the 31 changed nets on M2 to M5. Each of their 231 pin connections on M1
is taken off for the session, and a block pin on the base VIA12's M2 enclosure (with the stub's
M2 on a spare pin) stands in for it, so that the router reaches every pin on M2 and draws no
VIA12. The scan flop's pins on M2 stay as they are. ``scripts/eco_splice.py`` splices the new
wiring into the edited DEF with the base's VIA12s and stubs put back, and the final stage
(``eco/eco2/flow/final.tcl``) reads it, sets ``dont_touch`` again on the free spares, their tie
nets and the open outputs' stub nets, and checks wiring, rules, antennas and the layers of every
changed net.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Nets rerouted
     - Why
   * - 16
     - QN nets of the two counters, which gain a NOR4 input
   * - 3
     - cut nets and the inverter output whose sink moves, which lose sinks to the new gates and
       gain their inputs
   * - 9
     - stub nets of the used spares' outputs: full, its halves, the new enables and the
       complement
   * - 3
     - tie nets of the clusters whose spares are used

Changed masks
-------------

The ECO's merged layout differs from the base's only on M2, M3, M4, M5 and V2 to V4
(``scripts/compare_masks.py``). M1 and V1 keep their masks, since every VIA12 that the changed
nets use is one that the base has at the same place. M6 to M9, V0 and V5 to V8, the cells and
the fill are the base's. A spin of the base needs the seven masks of those layers and no other.
The sign-off command's ``frozen`` check, whose layers hold M1, V0, V5 to V8 and M6 to M9, passes
on every item.
