====================
Batura-CSI interface
====================

``csi_engine`` takes channel-estimator beats, L1 descriptors and the slot strobe,
and sends report words to the uplink control encoder, all on ``clk``. Its
configuration and status registers are reached over a daisy-chained ring on
``clk_ring``. Signed fields are two's complement, and bit 0 is the least significant
bit.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 18 10 34

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     -
     - North, centre
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     -
     - North, centre
     -
     - Core reset, active low, asynchronous assertion
   * - ``ce_valid``
     - in
     - 1
     - clk
     - West, mid-height
     - 300 ps
     - Beat valid
   * - ``ce_data``
     - in
     - 64
     - clk
     - West, mid-height
     - 300 ps
     - One 4-Rx channel column
   * - ``ce_tag``
     - in
     - 16
     - clk
     - West, mid-height
     - 300 ps
     - Beat tag
   * - ``ce_ready``
     - out
     - 1
     - clk
     - West, mid-height
     - 300 ps
     - Beat ready, registered
   * - ``desc_valid``
     - in
     - 1
     - clk
     - North, west of centre
     - 420 ps
     - Descriptor valid
   * - ``desc_data``
     - in
     - 64
     - clk
     - North, west of centre
     - 420 ps
     - Descriptor or codebook data word
   * - ``desc_ready``
     - out
     - 1
     - clk
     - North, west of centre
     - 420 ps
     - Descriptor ready, registered
   * - ``slot_strobe``
     - in
     - 1
     - clk
     - North, west of centre
     - 420 ps
     - Slot boundary, a one-cycle pulse
   * - ``slot_symbol``
     - in
     - 16
     - clk
     - North, west of centre
     - 420 ps
     - Symbol count at that boundary, valid with the strobe
   * - ``rpt_valid``
     - out
     - 1
     - clk
     - North, east of centre
     - 440 ps
     - Report word valid
   * - ``rpt_data``
     - out
     - 32
     - clk
     - North, east of centre
     - 440 ps
     - Report word
   * - ``rpt_ready``
     - in
     - 1
     - clk
     - North, east of centre
     - 440 ps
     - Encoder ready, not registered
   * - ``clk_ring``
     - in
     - 1
     -
     - South
     -
     - Ring clock
   * - ``rst_ring_n``
     - in
     - 1
     -
     - South
     -
     - Ring reset, active low, asynchronous assertion
   * - ``ring_in``
     - in
     - 16
     - clk_ring
     - South
     - 1.6 ns
     - Ring word from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - clk_ring
     - South
     - 1.6 ns
     - Ring word valid
   * - ``ring_out``
     - out
     - 16
     - clk_ring
     - South
     - 1.6 ns
     - Ring word to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - clk_ring
     - South
     - 1.6 ns
     - Ring word valid
   * - ``scan_en``
     - in
     - 1
     -
     - East
     - See note
     - Scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - East
     - See note
     - Scan mode, selects the reset bypass and disables the sensor
   * - ``scan_in``
     - in
     - 16
     -
     - East
     - See note
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - East
     - See note
     - Scan chain outputs, tied low in the RTL until the chains are stitched

The budgets and the scan ports' shift budgets are derived and set as described in
the Batura-CSI specification. Data and valid inputs are registered before any
logic and outputs leave a register. Apart from the reset masking described under
Resets, no combinational path runs from an input port to an output port.

Streams
=======

The channel-estimator stream (``ce_*``), the descriptor stream (``desc_*``) and
the report stream (``rpt_*``) follow one rule. A word transfers at a rising
``clk`` edge at which valid and ready are both 1, and only transfers count. The
sender's valid must not depend on ready.

``ce_ready`` and ``desc_ready`` are registered. Each stream has a two-entry skid
buffer behind its ready, so that a word offered while ready was 1 isn't lost even
though ready falls one cycle late.

``rpt_ready`` is not registered. It drives the load enable of the output register
directly, so the next word (or an empty register) replaces a word in the same edge
at which it transfers. Once ``rpt_valid`` is 1, ``rpt_valid`` and ``rpt_data``
hold until the word transfers. Words of reports already queued leave one a cycle
while ``rpt_ready`` is 1.

Channel-estimator beats
=======================

.. list-table:: Beat tag (``ce_tag``)
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Range
   * - [15:13]
     - report
     - Report slot 0 to 7
   * - [12:8]
     - port
     - 0 to 31
   * - [7:4]
     - subband
     - 0 to 15
   * - [3:0]
     - exponent
     - 0 to 15, the subband's scale as a power of two

.. list-table:: Beat data (``ce_data``)
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - [16a+15:16a+8]
     - I of Rx antenna ``a`` (a = 0 to 3), 8-bit signed
   * - [16a+7:16a]
     - Q of Rx antenna ``a``, 8-bit signed

An accepted beat is written to bank ``subband``, row {report, port}. Its exponent
is written to the exponent table entry (report, subband). All beats of one subband
in one snapshot must carry the same exponent, and otherwise the last one accepted
stands.

The ingest keeps three items for each report slot: an armed flag, the count of
beats accepted, and a complete flag, which locks the slot. P and S are the slot's ports and
subbands from REPORT_SHAPE. A beat for report ``r`` is judged by the first rule that
applies:

1. ``r`` is complete. The beat is dropped and counted.
2. ``port >= P`` or ``subband >= S``. The beat is dropped and counted.
3. It is the beat for port 0, subband 0. It starts a snapshot, so the count becomes
   1, the slot is armed and the beat is written.
4. ``r`` is armed. The count advances and the beat is written.
5. Otherwise the beat is dropped and counted.

Dropped beats are counted in the BEATS_DROPPED field of STATUS1. The snapshot is
complete when the slot is armed, the count equals P*S and no beat of ``r`` waits in
a write queue or the bank request stage. The slot is then complete and no longer
armed, and SNAP_COMPLETE[r] in STATUS0 reads 1. A slot is released when its report
returns to FREE (see the report states in the Batura-CSI specification), which clears
all three.

A snapshot must contain every (port, subband) with ``port < P`` and
``subband < S`` exactly once. Its first beat must be port 0, subband 0, and the
others follow in any order, port-major and subband-major included. After a core
reset, a slot release or a locked period, beats of the slot are discarded until the
next beat for port 0, subband 0. That beat also restarts a snapshot that is still in
progress. The count returns to 1, and the rows of the interrupted snapshot stay
until the new snapshot rewrites them.

Port-major ingest of a report with 11 to 16 subbands runs at full rate
(``ce_ready`` stays 1) while all engines read. Subband-major ingest, or port-major
ingest of a report with fewer than 11 subbands, can run below full rate.

Descriptors
===========

A descriptor is one 64-bit word on ``desc_data``, with its type in bits [63:60].
Unused bits must be 0.

.. list-table:: Descriptor types
   :header-rows: 1
   :widths: 15 25 60

   * - [63:60]
     - Type
     - Action
   * - 4'h1
     - TRIGGER
     - Starts a report.
   * - 4'h2
     - JOB
     - Queues a run of single-layer candidates for a report.
   * - 4'h3
     - CODEBOOK
     - Loads codebook words. The header is followed by its data words.
   * - any other
     - unknown
     - Dropped, counted in DESC_REJECTED.

.. list-table:: TRIGGER (4'h1)
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - [59:57]
     - report
     - Report slot
   * - [56:41]
     - due
     - Symbol by which the report is due (16 bits)
   * - [40:37]
     - cpus
     - CPUs that the report occupies, 0 to 15
   * - [36:31]
     - count4
     - Candidates at rank 4, 0 to 32
   * - [30:25]
     - count3
     - Candidates at rank 3, 0 to 32
   * - [24:19]
     - count2
     - Candidates at rank 2, 0 to 32
   * - [18:13]
     - count1
     - Candidates at rank 1, 0 to 32
   * - [12:0]
     - 0
     -

A count of 0 means that the rank is not evaluated. A trigger whose counts are all 0
needs no job, and the reduction completes it in its turn, one report at a time, lowest
slot first, in 23 cycles each. It is reported with rank 1 and with 0 in pmi, cqi and sum.

.. list-table:: JOB (4'h2)
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - [59:57]
     - report
     - Report slot
   * - [56:55]
     - rank-1
     - Rank R of the candidates, 1 to 4
   * - [54:50]
     - candidate
     - First candidate
   * - [49:48]
     - layer
     - First layer, below R
   * - [47:41]
     - units-1
     - Number of units, 1 to 128
   * - [40]
     - half
     - Codebook half (0 ping, 1 pong)
   * - [39:36]
     - vector
     - First layer vector in that half
   * - [35:0]
     - 0
     -

A job runs its units in order. Unit ``k`` (k = 0 to units-1) takes the next
(candidate, layer) in the order that runs through the layers 0 to R-1 of one
candidate before moving to the next candidate, starting from the first candidate and
layer. It uses vector ``(first vector + k) mod 16`` of the job's half. For example,
a rank-2 job from candidate 3, layer 1, vector 14 with three units runs (candidate 3,
layer 1, vector 14), (candidate 4, layer 0, vector 15) and (candidate 4, layer 1,
vector 0). The jobs of a report must cover each (candidate, layer) of each enabled
rank exactly once, with all candidates below their rank's count.

.. list-table:: CODEBOOK header (4'h3)
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - [59]
     - half
     - Half to load (0 ping, 1 pong)
   * - [58:52]
     - first
     - First word address, 0 to 127
   * - [51:45]
     - words-1
     - Number of data words, 1 to 128
   * - [44:0]
     - 0
     -

The header is followed by exactly ``words`` data beats, raw 64-bit codebook words
written to addresses first, first + 1 and so on, wrapping from 127 to 0. A load
writes the same words into that half of all engines. The descriptor port handles
descriptors in order, and each data word is written into the engines three cycles
after the port takes it, long before a job sent after the load can reach an engine.
A job that follows a load on the port therefore reads the loaded words.

.. list-table:: Codebook word at address ``w``
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - [16j+15:16j+8]
     - I of the weight for port ``4*w[2:0] + j`` (j = 0 to 3), 8-bit signed
   * - [16j+7:16j]
     - Q of that weight, 8-bit signed

Address bits ``w[6:3]`` give the layer vector, so a vector holds eight words and a
half holds 16 vectors.

A trigger is accepted only for a slot in FREE. For any other slot it is dropped
and counted in TRIGGERS_REJECTED, and the running report is untouched. An accepted
trigger is checked against the CPUs. When ``occupancy + cpus`` exceeds CPU_TOTAL,
the report is sent at once as omitted for lack of CPUs.

A job is accepted only for a report that is ACTIVE, with its rank enabled and a
free job slot. A report has eight job slots, and a slot is freed when its job is
dispatched to an engine. You can't see the dispatch, so send at most eight jobs for
one report. A job that fails any of these conditions is dropped and counted in
DESC_REJECTED.

Report output
=============

A report produces one 46-bit entry in the report buffer and leaves as two
words on ``rpt_data``, word 0 first. Reports leave in the order in which their
entries were queued. A report counts as sent when its word 1 transfers. An omitted
report carries 0 in rank-1, pmi, cqi and sum.

.. list-table:: Report entry (report buffer)
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - [2:0]
     - report
     - Report slot
   * - [3]
     - omitted
     - 1 when the report is omitted
   * - [4]
     - reason
     - 0 late, 1 no CPU (valid when omitted)
   * - [6:5]
     - rank-1
     - Chosen rank less one
   * - [11:7]
     - pmi
     - Best candidate of the chosen rank
   * - [15:12]
     - cqi
     - CQI index, 0 to 15
   * - [29:16]
     - sum
     - Best sum of the chosen rank, in sixteenths of a bit/s/Hz
   * - [45:30]
     - due
     - Due symbol from the trigger

.. list-table:: Report word 0
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [31]
     - 0
   * - [30:28]
     - report
   * - [27]
     - omitted
   * - [26]
     - reason
   * - [25:24]
     - rank-1
   * - [23:19]
     - pmi
   * - [18:15]
     - cqi
   * - [14]
     - 0
   * - [13:0]
     - sum

.. list-table:: Report word 1
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [31]
     - 1
   * - [30:28]
     - report
   * - [27:12]
     - due
   * - [11:0]
     - 0

Configuration ring
==================

The ring runs on ``clk_ring``. The node forwards every word one ring cycle later,
with ``ring_out`` and ``ring_out_valid`` registered. A frame is two valid words, a
header and then a data word. The node pairs them by counting valid words from its
reset, so each frame on the ring, whichever node it addresses, must have two words.
Idle cycles between words are allowed.

.. list-table:: Ring header
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - [15:14]
     - op
     - 2'b01 write, 2'b10 read, others forwarded unchanged
   * - [13:8]
     - node
     - Node id. This node is 6'h01 (parameter ``RING_NODE``).
   * - [7:0]
     - address
     - Register address

A write to this node updates the register from the data word and forwards the
frame unchanged. A read of this node forwards the header and replaces the data word
on ``ring_out`` with the register's value. Frames for other nodes are forwarded
unchanged. Reads of unmapped addresses return 0, and writes to read-only or unmapped
addresses are ignored. Bits outside a register's fields read as 0 and are ignored
when written.

.. list-table:: Registers (16 bits)
   :header-rows: 1
   :widths: 12 18 40 16 14

   * - Address
     - Name
     - Fields
     - Reset
     - Access
   * - 0x00 to 0x07
     - REPORT_SHAPE[r]
     - [8:4] ports-1, [3:0] subbands-1 of report slot ``r``
     - 0x01FF
     - read, write
   * - 0x08
     - NOISE_REF
     - [9:0] noise level subtracted from the scaled level, in eighths of an octave
     - 0x0000
     - read, write
   * - 0x09
     - SYMBOL_LEN
     - [15:0] core cycles a symbol. Must not be 0. When a new value applies is given
       under Scheduler in the Batura-CSI specification.
     - 0xA758 (42,840)
     - read, write
   * - 0x0A
     - CPU_TOTAL
     - [4:0] CPUs available
     - 0x0008
     - read, write
   * - 0x0B
     - SENSOR_CTRL
     - [0] enable, [7:4] threshold
     - 0x0000
     - read, write
   * - 0x0C
     - SENSOR_TRIM
     - [7:0] trim
     - 0x0080
     - read, write
   * - 0x10
     - STATUS0
     - [7:0] SNAP_COMPLETE (one bit a slot), [9:8] HALF_BUSY (one bit a half),
       [10] alarm, [15:11] CPU occupancy
     - 0x0000
     - read
   * - 0x11
     - STATUS1
     - [7:0] sensor margin, [15:8] BEATS_DROPPED
     - 0x0000
     - read
   * - 0x12
     - STATUS2
     - [7:0] TRIGGERS_REJECTED, [15:8] DESC_REJECTED
     - 0x0000
     - read
   * - 0x13
     - STATUS3 (changed in release 1.5)
     - [7:0] reports sent, [15:8] reports omitted, each saturating at 255
     - 0x0000
     - read
   * - 0x14, 0x15
     - ENGINE_SPAN
     - Bits [15:0] at 0x14 and [31:16] at 0x15
     - 0
     - read
   * - 0x16, 0x17
     - UNITS_DONE
     - Bits [15:0] at 0x16 and [31:16] at 0x17
     - 0
     - read
   * - 0x18
     - ALARM_COUNT (added in release 1.1)
     - [15:0] sensor alarms since the last core reset, saturating at 0xFFFF
     - 0x0000
     - read
   * - 0x19
     - MARGIN_LOW (added in release 1.1)
     - [7:0] lowest margin code counted since the last core reset, by the rule below
     - 0x00FF
     - read

The reset value of a read-only register is what it reads after a core reset.
HALF_BUSY[h] is 1 while any accepted job that uses half ``h`` has neither finished
nor been cancelled. The drop and reject counters saturate at 255. Reports sent
counts every report whose word 1 has transferred, omitted reports included, and
reports omitted counts those sent as omitted. From release 1.5 (ECO 2, level
``csi_engine_x4_lp_eco2``) both saturate at 255, as the drop and reject counters do, and
each stops on its own, so reports sent can read 0xFF while reports omitted still counts. In
earlier releases and levels both wrap at 256. The status fields are cleared by a core reset
only.

ENGINE_SPAN is the sum over engines of the cycles from the engine's first read
issue to its last, both included, since the last core reset. UNITS_DONE is the
number of single-layer candidates finished since then. A unit counts when its engine
ends the unit's 16th window, a few cycles before the unit's last metric reaches the
reduction, and a unit that an engine abandons before then doesn't count. The
throughput figure is ``candidate_cycles = ENGINE_SPAN / UNITS_DONE``. ENGINE_SPAN
grows by up to one a cycle for each engine, so with three busy engines it reaches
2^32 after about 1.2 s, and a measurement must be shorter.

Droop statistics
----------------

ALARM_COUNT and MARGIN_LOW were added in release 1.1. In release 1.0 both addresses
are unmapped and read 0. Both are core registers, cleared by a core reset only, and
both reach the ring through the status handshake like STATUS0 to STATUS3. Edges are
numbered as in the alarm table of the Batura-CSI specification, where the sensor
samples at edge 0 and ``droop_if`` registers its outputs at edge 1.

* ALARM_COUNT counts rising edges of the registered alarm, the register that stops
  issue. When the registered alarm is 1 in a cycle and was 0 in the cycle before,
  ALARM_COUNT grows by one at the edge that ends that cycle (edge 2), unless it
  already holds 0xFFFF, where it stays. An alarm that holds for many cycles counts
  once. After a core reset the registered alarm and its previous value are both 0,
  so an alarm that is still raised when the reset ends counts once more.
* MARGIN_LOW takes the registered margin code at edge 2, when the code is lower than
  MARGIN_LOW and the code came from an enabled sensor. A code counts in a cycle in
  which the core's copy of the SENSOR_CTRL enable is 1 and was also 1 three cycles
  earlier. The second condition covers the pipeline: the enable reaches the sensor
  one edge after the core copy changes, the sensor samples at the next edge, and
  ``droop_if`` registers the code at the edge after that. Without it, the 0x00 codes
  that a disabled sensor gives would be taken in the first three cycles after the
  enable is written. MARGIN_LOW only falls. It holds while the sensor is disabled,
  and returns to 0x00FF only at a core reset.

After a core reset the two registers hold their reset values from the first cycle
after the synchronized core reset ends, and count from then on. Status sampling
stops during a core reset, so a read returns the values sampled before the reset
until the first status transfer after it lands, and the cleared values after that.
A read whose data word reaches the node in the first two ring cycles after
``rst_n`` rises returns the values from before the reset. One whose data word
reaches the node ten ring cycles or more after ``rst_n`` rises returns 0x0000 and
0x00FF, plus any alarms and codes since the reset. In between either can be read.
These windows hold for every status register, since all of them cross in one status
word, and they are the exact form of the rule under Resets for status read during a
core reset. A ring reset alone leaves both registers untouched, and a read whose
header reaches the node in the first ring cycle in which it takes words again returns
the kept values. The ring reset also returns SENSOR_CTRL to 0, so once
the next transfer reaches the core copies the sensor is disabled, and neither register
changes again until the enable is written.

A code that stands in the register in the first three cycles after the enable copy
falls came from the enabled sensor, but isn't counted, because the copy is 0. In
``scan_mode`` the sensor is held disabled and gives 0x00 codes, and scan shift loads
pattern data into every register, so after a scan test assert both resets before you
read any register.

The status copy on ``clk_ring`` has no reset. The core side's status request and its
acknowledge synchronizer are reset only when both reset pins are low, so a core reset
alone stops new status transfers but lets one in flight complete with the word it
holds, and the copy never takes a word that is changing. After power-up, status reads
are valid once the first status transfer lands, ten ring cycles after the later of
the two resets ends, and before that they are undefined. With both resets, count the
ring cycles above from the later of the two. A read whose data word reaches the node
ten ring cycles or more after the later reset pin rises returns the reset values in
the register table, changed only by what the core has counted since its reset ended.

Status reaches the ring through a second handshake that runs all the time, so a
status word is at most 6 ring cycles less 2 core cycles old when its read frame passes
the node (22.3 ns at 1.2 GHz), or 8 ring cycles less 2 core cycles (30.3 ns) when the
synchronizers take their extra edge. On top of that age, TRIGGERS_REJECTED and
DESC_REJECTED take a descriptor within 16 core cycles of its transfer (of the end of
its wait, for a descriptor held behind a codebook header), BEATS_DROPPED takes a beat
within 32 core cycles of its transfer, the two counts of STATUS3 take a report 2 core
cycles after its word 1 transfers, and SNAP_COMPLETE rises within 65 core cycles of
the snapshot's last beat. The omitted entry of a report whose slack reaches 0 is
queued within 13 core cycles. The two halves of a counter are read in separate frames,
so read them after the workload has ended, or read the upper half, the lower half and
the upper half again, and repeat when the two upper values differ.

Writable registers reach the core through a handshake. The ring side loads a hold
register with all writable registers and toggles a request, and the core takes its
copies from the hold register. The hold register never changes while a transfer is
in flight. A transfer launched at the edge where either reset asserts leaves whole or
not at all. A new transfer starts when none is in flight and a register has changed
since the last one, or when the core asks for a reload. The node updates a register
one ring cycle after its data word, and the core copies follow about three ring
cycles after the data word. While the core runs, a write that has to wait for a
transfer already in flight reaches the core copies within 5 ring cycles and 4 core
cycles (23.3 ns) of its data word. A write made during a core reset waits longer, as
described under Resets. Change REPORT_SHAPE[r] only while slot ``r`` holds no report
and no snapshot in progress.

Resets
======

Each reset pin is asserted asynchronously. A domain's synchronized reset ends at
the second rising edge of its clock after the pin rises, so the domain first acts on
inputs sampled at the third edge, or the fourth when the pin rises close to an edge.
On the ring this means that the node discards the words of the two ring cycles after
``rst_ring_n`` rises, so a ring master must wait two ring cycles, or three when the
pin rises close to an edge, before it sends.

The logic behind a port takes no transfer while it is in reset. The synchronized
core reset is asserted as soon as ``rst_n`` falls, and the top module ANDs
``ce_ready``, ``desc_ready`` and ``rpt_valid`` with it, so all three are 0 from the
first instant of a core reset, before the next ``clk`` edge.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The core is cleared. All report slots return to FREE with no snapshot
       armed, the job queues, write queues and report buffer are emptied, every
       status field, ENGINE_SPAN and UNITS_DONE return to 0, ALARM_COUNT returns
       to 0x0000 and MARGIN_LOW to 0x00FF (release 1.1), and the
       local symbol count restarts at 0 and advances every SYMBOL_LEN cycles until the
       next slot strobe loads it. ``ce_ready``,
       ``desc_ready`` and ``rpt_valid`` fall as soon as ``rst_n`` falls, and
       everything accepted and not yet sent is lost. A report whose word 0 has been
       sent loses its word 1. The ring registers and ring traffic are untouched.
       After the reset ends, the core copies are reloaded through the crossing
       before ``ce_ready`` and ``desc_ready`` rise, as given under Ready after a
       power-up. SRAM contents are kept, but a codebook load
       cut by the reset leaves its half partly written, so you must reload that
       half.
   * - ``rst_ring_n`` alone
     - The ring registers return to their reset values and the node's frame count
       returns to the header. Ring words arriving during the reset are discarded and
       ``ring_out_valid`` is 0. A transfer to the core in flight completes with its
       old data, and the next transfer brings the reset values to the core copies.
       The core streams keep running, and ALARM_COUNT and MARGIN_LOW keep their
       values (release 1.1). REPORT_SHAPE returns to its reset value too,
       so a report in progress whose shape differs from it gives an unspecified
       result. Assert the ring reset alone only when no such report is in progress.
   * - Both (power-up)
     - Both of the above. The hold register and the request of the crossing are
       reset only in this case.

A word offered to a stream in the first cycle after its reset ends waits, because
ready is still 0, and transfers once ready rises. Status read over the ring during
a core reset gives either the last status sent before it or the reset values.

Ready after a power-up
----------------------

After a power-up, ``ce_ready`` and ``desc_ready`` rise together once the core copies
have been loaded. In releases 1.0 and 1.1 (``csi_engine`` and ``csi_engine_eco1``) the
copies take the first transfer that reaches the core after its reset, and the ready
outputs rise with it. In release 1.2 (``csi_engine_x4``) the first transfer after a
core reset is taken and acknowledged but leaves the copies invalid, because it can
have left the ring before the reset ended. The ring then reloads the copies from its
registers, and the ready outputs rise with that second transfer, one round trip of the
crossing later.

The table gives the edge at which the ready outputs rise, counted in turn on the two
clocks from the pin released last. A synchronizer whose input changes close to an
edge can take one edge more, and the column "At the latest" includes that edge for
each synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 12 14 30 30 14

   * - Release
     - Released last
     - Ready rises at
     - At the latest
     - Latest at nominal clocks
   * - 1.2
     - ``rst_n``
     - ``clk`` edge 4 after ``clk_ring`` edge 3 after ``clk`` edge 5 after ``rst_n``
       rises
     - ``clk`` edge 5 after ``clk_ring`` edge 4 after ``clk`` edge 6
     - 25.2 ns
   * - 1.2
     - ``rst_ring_n``
     - ``clk`` edge 4 after ``clk_ring`` edge 3 after ``clk`` edge 3 after
       ``clk_ring`` edge 3 after ``rst_ring_n`` rises
     - ``clk`` edge 5 after ``clk_ring`` edge 4 after ``clk`` edge 4 after
       ``clk_ring`` edge 4
     - 39.5 ns
   * - 1.0, 1.1
     - ``rst_n``
     - ``clk`` edge 6 after ``rst_n`` rises
     - ``clk`` edge 7
     - 5.8 ns
   * - 1.0, 1.1
     - ``rst_ring_n``
     - ``clk`` edge 4 after ``clk_ring`` edge 3 after ``rst_ring_n`` rises
     - ``clk`` edge 5 after ``clk_ring`` edge 4
     - 20.2 ns

With ``rst_n`` released last, the ring started the first transfer at its third edge
after ``rst_ring_n`` rose, and the request has waited since. The core's reset
synchronizer and the request synchronizer take four ``clk`` edges and the copy one.
With ``rst_ring_n`` released last, the ring starts the first transfer at its third
edge, and the request synchronizer and the copy take three ``clk`` edges after it. In
release 1.2 the acknowledge synchronizer and the start of the reload then take three
``clk_ring`` edges, and the request synchronizer, the copy and the ready register four
``clk`` edges. In releases 1.0 and 1.1 the ready register follows the first copy by
one ``clk`` edge. When the two pins rise within a few cycles of each other, the ready
outputs rise no later than the later of the two rows of the release. After a core reset
alone that is held for 5 ring cycles or more, the ``rst_n`` row of the release applies,
because by then the ring has started a transfer or one was already in flight. After a
core reset alone held under 5 ring cycles, the ready outputs rise no later than 4 ring
cycles after the latest edge of the ``rst_n`` row in releases 1.0 and 1.1, and 4 ring
cycles and 1 core cycle after it from release 1.2.

Ring writes during a core reset
-------------------------------

A ring write made while the core reset is held and the ring runs updates the ring
register one ring cycle after its data word, and a read returns the new value at
once. A transfer is then in flight and waits for the core, so the write doesn't reach
the hold register. After a power-up with the ring released first, that transfer
started at the ring's third edge after ``rst_ring_n`` rose. After a core reset alone,
this holds for a write whose data word reaches the node 5 ring cycles or more after
``rst_n`` falls.

In release 1.2 the core copies take that transfer but stay invalid, and the reload
that follows carries every register written before the reload started. A write whose
data word reaches the node before ``rst_n`` rises is therefore in the core copies when
the ready outputs rise, and the first trigger that the core takes is checked against
the written CPU_TOTAL.

In releases 1.0 and 1.1 the core copies take the hold register when the core reset
ends, and the ready outputs rise with the values from before the write. The written
value follows in the next transfer, which starts once the acknowledge has crossed back
to the ring, and reaches the core copies at most 4 ring cycles and 3 core cycles
(18.5 ns) after the ready outputs rise. A word taken in between that depends on the
register is handled with the old value, so a trigger offered in the first cycle is
checked against the CPU_TOTAL from before the write. In these releases, send nothing
that depends on a register written during the core reset until that time has passed.

A write whose data word reaches the node in the first 5 ring cycles of a core reset
(releases 1.0 and 1.1, or any release when the reset is held under 5 ring cycles), or
after ``rst_n`` rises and before the ready outputs rise, may miss the first transfer.
It is in the core copies no later than 4 ring cycles and 3 core cycles (18.5 ns) after
the ready outputs rise, or 5 ring cycles and 4 core cycles (23.3 ns) after its data
word if that is later.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Engine read and queued write on one bank in one cycle
     - The read goes first and the write waits in its bank queue.
   * - Read of a bank row whose write is still queued
     - The read returns the old data. Dispatch waits for the snapshot to complete,
       which needs every beat of the report written, so engines can't use such a read.
   * - Two beats for one bank row
     - Writes to one bank leave its queue in arrival order, so the later beat stands.
   * - Two beats of one (report, subband) with different exponents
     - The last accepted exponent stands.
   * - Two metric updates of one sum row
     - They are serialised, the second taking the first's result by forwarding. The
       row gains both efficiencies and both counts, and their order is free.
   * - CODEBOOK header for a half with jobs outstanding
     - The header waits with ``desc_ready`` low, and every descriptor behind it
       waits, until no accepted job using that half is unfinished or uncancelled.
   * - JOB after a CODEBOOK load on the descriptor port
     - The job's units read the loaded words.
   * - Beat for a locked (complete) slot
     - Dropped and counted in BEATS_DROPPED.
   * - First beat of a slot's next snapshot meeting the lock
     - The beats are judged in arrival order against the slot's flags. A port 0,
       subband 0 beat that meets the lock is dropped, and the rest of that snapshot
       is dropped as not armed. The slot is released four cycles after word 1 of
       its report transfers, or once the engines have left and 64 cycles have
       passed when the report was omitted as late. A snapshot whose first beat
       arrives at least 32 cycles after word 1 of the slot's previous report meets
       a released slot. When that report was omitted as late, the first beat must
       arrive at least 160 cycles after word 1, with no alarm in between. A trigger
       for the slot offered at least as long after word 1 meets a FREE slot.
   * - TRIGGER for a slot that is not FREE
     - Dropped and counted in TRIGGERS_REJECTED. The running report is untouched.
   * - JOB for a report that is not ACTIVE, with its rank disabled or with all job
       slots held
     - Dropped and counted in DESC_REJECTED.
   * - Two reports due in the same symbol with jobs ready
     - The lower report index is dispatched first.
   * - A job ready while several engines can take it
     - An engine that holds no job takes it before an engine that runs a job and
       has its next-job slot empty. Within each group the lower engine index takes
       it.
   * - ``slot_strobe`` in the cycle in which the symbol count would advance
     - The strobe wins, and ``now`` takes ``slot_symbol``.
   * - Ring write to a register while the core copies it
     - The copy takes the old or the new value whole, and the new value follows in
       the next transfer.
   * - Report dropped while its jobs are on the engines
     - Each engine abandons the report at its next window boundary, at most about
       34 cycles after the drop, and later while the alarm holds the rotation. The
       omitted entry is queued at once. The slot stays in DRAIN until that entry
       has been sent, no engine holds the report and 64 cycles have passed, so no
       metric of it reaches the slot's next report. A report taken on the slot
       afterwards keeps its jobs when the alarm has held the rotation through the
       drain.
   * - Slot taken again while units of its previous report still run
     - Those units run to their 16th window and count in UNITS_DONE, but not against
       the new report, a drop of the new report does not abandon them, and their
       metrics are dropped.

Sequencing rules for L1
=======================

Two rules keep the descriptor port from stalling. A codebook header for a half
that is still in use holds every descriptor behind it, including triggers of more
urgent reports. Jobs of a report whose snapshot is not complete hold their half in
use until the snapshot completes or the report is dropped.

* Send a report's jobs only once SNAP_COMPLETE shows its snapshot complete.
* Send a codebook load only when HALF_BUSY shows its half idle.

Both status bits can be as old as any status word. A stale bit only delays the
port and never changes a result, because a load into a busy half waits and jobs are
not dispatched before the snapshot is complete.
