Rivanna-SGE interface specification
===================================

Rivanna-SGE takes compressed column segments on a 256-bit AXI4-Stream input,
decodes them into runs of values, keeps the rows that a selection stream
names, and sends the surviving rows to the host as 512-bit beats, either as
dense values or as run records. This document specifies what is seen at the
top-level ports, at the APB registers and at the lane partition's ports. It is
written so that a testbench and a reference model can be built from it alone.

Identical lanes (``N_LANES`` in ``sge_pkg``, six in this design, 6 to 8
allowed) each process one column.
Lane ``L`` is column ``L``, and every segment and output beat names its
column in ``tdest``.

Clocks and resets
-----------------

=========== ========= ============================================================
Port        Direction Description
=========== ========= ============================================================
``clk``     in        Core clock, 943 ps in functional mode, 10 ns in scan shift
``rst_n``   in        Core reset, active low, asserted asynchronously
``pclk``    in        APB clock, 10 ns, asynchronous to ``clk``
``presetn`` in        APB reset, active low, asserted asynchronously
=========== ========= ============================================================

Both resets are released through synchronizers. ``rst_n`` must stay low for
at least 16 ``clk`` cycles, and ``presetn`` for at least 4 ``pclk`` cycles.
Every output that signals a transfer (``seg_tready``, ``sel_ready``,
``out_tvalid``, ``apb_pready``) is low while the logic behind it is in reset,
so no port accepts or offers a transfer during a reset. The delay from the
release of a reset to the first accepted transfer is not specified, and a
master may hold a transfer valid from the first cycle after the release.

A core reset alone (``rst_n`` low, ``presetn`` high) empties every queue and
pipeline of the core and clears the core counters. The APB registers keep
their values, and once the core is out of reset it takes up the control
values again. Output beats that were in flight are lost, and
``out_tvalid`` is low from the cycle after ``rst_n`` falls.

An APB reset alone (``presetn`` low, ``rst_n`` high) returns the control
registers to their defaults. The core applies the defaults (engine disabled)
as a control change, at the next batch boundary common to both input
streams (see `Control changes`_), so what was accepted completes and no data
is lost. APB transfers are not accepted while ``presetn`` is low.

Segment input
-------------

AXI4-Stream slave on the west edge, in the ``clk`` domain.

==================== ========= =====================================================
Port                 Direction Description
==================== ========= =====================================================
``seg_tvalid``       in        Beat valid
``seg_tready``       out       Beat accepted when high with ``seg_tvalid``
``seg_tdata[255:0]`` in        Header or payload beat
``seg_tdest[2:0]``   in        Column of the segment, read on its header beat
``seg_tlast``        in        Last payload beat of the segment
==================== ========= =====================================================

A segment is one header beat followed by 1 to 64 payload beats, with
``seg_tlast`` on the last payload beat. The first beat after a reset and the
first beat after a beat with ``seg_tlast`` is a header. ``seg_tdest`` is read
on the header beat alone and applies to the whole segment.

Header beat fields (other bits are ignored):

============= ========= =================================================
Bits          Field     Meaning
============= ========= =================================================
``[31:0]``    base      Running base that the value deltas add to
``[63:32]``   row start First row of the segment, counted from batch start
``[79:64]``   run count Runs (RUN) or rows (DELTA) that the payload holds
``[81:80]``   encoding  0 = RUN, 1 = DELTA, 2 and 3 are invalid
``[82]``      last      Last segment of this column in the batch
============= ========= =================================================

Payload formats:

======== ============================================================ =================
Encoding Payload                                                      Payload beats
======== ============================================================ =================
RUN      Beat pairs: 8 value deltas, then 8 run lengths               2 x ceil(count/8)
DELTA    8 value deltas, one row each                                 ceil(count/8)
======== ============================================================ =================

Item ``k`` (0 to 7) of a beat is ``tdata[32k+31:32k]``. Items past the run
count in the last beat or pair are ignored. Values are a prefix sum of the
deltas on a running base that starts at the header's base: item ``i`` of
the segment has value ``v(i) = v(i-1) + delta(i)`` with ``v(-1) = base``,
all modulo 2^32. In RUN form, run ``i`` covers ``length(i)`` rows from the
end of run ``i-1`` (run 0 starts at the row start), and a run of length 0
covers no row. In DELTA form item ``i`` is row ``row start + i``.

A batch holds at most 2^32 - 1 rows, numbered 0 to 2^32 - 2. Rows of a
segment at 2^32 - 1 or beyond are never selected, and the segment counts as
an error.

Segments of one column reach the engine in row order within a batch. Rows
of a segment that lie before rows the lane has already passed are compared
only with the ranges still queued (see `Merge rule`_).

Steering and drops. A segment for a disabled lane, or with a ``seg_tdest``
of ``N_LANES`` or more, is accepted and dropped through its ``seg_tlast``,
and counts once in ``DROPS``. While a change that enables a disabled column
is pending, the column's segment is dropped only once the selection has
opened or closed its batch, and waits before that (see `Control changes`_). Beats are accepted in order at up to one a
cycle while the lane that the current segment names has room, so a full lane
holds ``seg_tready`` low for every column.

Segment errors. A lane counts one error in its ``ERRORS`` counter for each
segment that has any of these faults, and goes on with the next segment:

- an invalid encoding: the segment gives no rows,
- a run count of 0: every payload beat is an extra beat,
- missing runs (``seg_tlast`` before the run count is reached): the missing
  runs are empty, and an unpaired value beat of a RUN segment gives no run,
- extra beats (payload beats beyond those the run count needs): they are
  dropped,
- rows at or beyond 2^32 - 1,
- a header beat with ``seg_tlast`` (no payload): every run is missing.

A segment in error still ends on its ``seg_tlast``, and its last flag still
closes the column's batch.

Selection input
---------------

Valid/ready slave on the north edge, in the ``clk`` domain.

================== ========= ==================================================
Port               Direction Description
================== ========= ==================================================
``sel_valid``      in        Word valid
``sel_ready``      out       Word accepted when high with ``sel_valid``
``sel_data[63:0]`` in        ``{skip[31:0], take[31:0]}``
``sel_last``       in        Last word of a batch
================== ========= ==================================================

The decoder keeps a row cursor that is 0 at the start of every batch. A word
selects the rows ``[cursor + skip, cursor + skip + take)`` and moves the
cursor to the end of that range. A word with ``take = 0`` selects nothing and
only moves the cursor. A word whose range would end past row 2^32 - 1 counts
once in ``SEL_ERRORS``, its range is cut to end at 2^32 - 1 (empty if it
starts there), and the cursor stays at 2^32 - 1 for the rest of the batch.
Each non-empty range goes to every enabled lane, in order. The word with
``sel_last`` is processed as any other word, then a batch-end entry goes to
every enabled lane, even when the batch selected no row, and the cursor
returns to 0. Disabled lanes get nothing.

Merge rule
----------

Each lane walks its runs and its ranges with two pointers. A DELTA payload
beat counts as one run of up to 8 rows with a value per row. For the current
run ``[rs, re]`` and the current range ``[lo, hi]`` (inclusive rows):

1. An empty run is passed over.
2. If ``hi < rs``, the range is passed over (and leaves the queue).
3. Else if ``re < lo``, the run is passed over.
4. Else the rows ``[max(rs, lo), min(re, hi)]`` survive. Then the run is
   passed over if ``re < hi``, the range if ``hi < re``, and both if equal.

Batches pair up. When the current range is a batch-end entry, every
remaining run of the column's batch (up to the end of the segment whose last
flag is set) is passed over. When the segment with the last flag has ended
and ranges of the batch remain, they are passed over up to the batch-end
entry. When both sides have reached the batch end, the batch-end entry leaves
the queue and the next batch starts. Segments without the last flag end
without moving the range pointer.

Output
------

AXI4-Stream master on the east edge, in the ``clk`` domain.

==================== ========= =========================================================
Port                 Direction Description
==================== ========= =========================================================
``out_tvalid``       out       Beat valid
``out_tready``       in        Beat taken when high with ``out_tvalid``
``out_tdata[511:0]`` out       16 dense values or 8 run records
``out_tkeep[63:0]``  out       Byte enables, contiguous from byte 0
``out_tdest[2:0]``   out       Column (lane) of the beat
``out_tuser``        out       1 for run records, 0 for dense values; an empty
                               ``out_tlast`` beat carries its segment's value
``out_tlast``        out       Last beat of a segment's output
==================== ========= =========================================================

Every surviving row of a DELTA segment, and of a RUN segment in dense form,
leaves as one 32-bit value, value ``k`` of a beat in ``tdata[32k+31:32k]``.
A RUN segment in run form (``CTRL.RUNFORM`` = 1) sends one record for each
surviving intersection, record ``k`` of a beat in ``tdata[64k+63:64k]`` as
``{value[31:0], count[31:0]}``, where count is the number of rows in the
intersection. ``tkeep`` has 4 bits set for each value or 8 for each record.
Bytes past ``tkeep`` are unspecified.

A beat holds entries of one segment only. How entries are packed into beats
is free within these rules: a beat closes when it is full, when its
segment's output ends, and, for a segment's first beat, one cycle after its
first entry, partial if need be. ``out_tlast`` marks the end of a segment's
output. It is set on the beat that carries the segment's last entry when
the lane knows by then that no later row of the segment survives. Otherwise
that beat leaves without it, and an empty beat (``tkeep = 0``,
``out_tlast = 1``) follows once the segment ends. For example, a DELTA
segment of 64 rows with the single range [0, 8) sends one beat of 8 values
long before its last payload beat is read, and then the empty beat. A
segment with no surviving row sends nothing.

Within one column, beats leave in segment order and entries in row order.
Between columns the order is free. When several lanes have output, they
share the port round-robin: a lane that is always ready to send receives
1/k of the beats while k lanes are, within 5% of that share over any 1,000
cycles.

``out_tvalid`` stays high until the beat is taken, with its data unchanged,
as AXI4-Stream requires.

APB slave
---------

APB4 slave on the south edge, in the ``pclk`` domain.

===================== ========= ===========================================
Port                  Direction Description
===================== ========= ===========================================
``apb_psel``          in        Select
``apb_penable``       in        Access phase
``apb_pwrite``        in        Write when high
``apb_paddr[11:0]``   in        Byte address
``apb_pwdata[31:0]``  in        Write data
``apb_pstrb[3:0]``    in        Write byte strobes
``apb_pprot[2:0]``    in        Protection, accepted and not decoded
``apb_prdata[31:0]``  out       Read data, 0 when ``apb_pslverr`` is set
``apb_pready``        out       End of the access phase
``apb_pslverr``       out       The access failed and had no effect
===================== ========= ===========================================

Registers in the ``pclk`` domain (``CTRL``, ``LANE_MASK``, ``REVISION``)
complete with ``apb_pready`` in the first access cycle. Every other register
lives in the ``clk`` domain and is read through a four-phase handshake, so
its access phase takes several ``pclk`` cycles. Such a read that meets a core
reset, before or during its handshake, ends with ``apb_pslverr`` and leaves
nothing pending. An address outside the map, an address with
``apb_paddr[1:0]`` not 0, and a write to a read-only register end with
``apb_pslverr`` and change nothing.

========================= ========== ==== ============ ======================================
Offset                    Name       Type Reset        Fields
========================= ========== ==== ============ ======================================
``0x000``                 CTRL       RW   0            [0] ENABLE, [1] RUNFORM
``0x004``                 LANE_MASK  RW   all ones     [N_LANES-1:0] lane enables
``0x008``                 STATUS     RO   (core)       See below
``0x00C``                 REVISION   RO   0x00000101   [31:8] RTL revision, [7:0] metal
``0x010``                 DROPS      RO   0 (core)     Segments dropped for their tdest
``0x014``                 SEL_ERRORS RO   0 (core)     Selection words that overran a batch
``0x100 + 0x20 L + 4 k``  lane L k   RO   0 (core)     Counter k of lane L, table below
========================= ========== ==== ============ ======================================

Bits that a register does not list read as 0 and ignore writes.

``REVISION[31:8]`` is the RTL revision, 0x000001 in base and 0x000002 in
coalesce. ``REVISION[7:0]`` is the metal revision, which a change in the metal
layers alone can step. It is 0 in releases 1.2 and earlier and 1 from release
1.3, so ``REVISION`` reads 0x00000101 in base and 0x00000201 in coalesce. A
host that only tells the run formats apart reads bits 31 to 8.

================ ============== ==============================================
Metal revision   First release  Change
================ ============== ==============================================
0                1.2            None (counters wrap)
1                1.3            Every counter holds at all ones
================ ============== ==============================================

Writes honour ``apb_pstrb``. ``STATUS`` fields:

===== ========== ==========================================================
Bit   Name       Meaning
===== ========== ==========================================================
0     ENABLED    ENABLE as the core applies it
1     RUNFORM    RUNFORM as the core applies it
2     PENDING    A control change, or a column's enable in it, waits
                 (see `Control changes`_)
3     BUSY       Some lane or queue holds work
4     STALL      Set after 64 cycles in which ranges wait on a full lane
                 that holds no segment and no beat moves; cleared when a
                 beat moves or by a core reset
15:8  MASK       LANE_MASK as the core applies it
===== ========== ==========================================================

Every counter (``DROPS``, ``SEL_ERRORS`` and the lane counters) is 32 bits
wide and cleared by a core reset. From metal revision 1 a counter that reaches
0xFFFFFFFF holds there and ignores further events until a core reset clears
it, after which it counts again from 0. A host that reads 0xFFFFFFFF knows
that at least that many events occurred. In metal revision 0 the counters wrap
to 0. Lane counters:

=== ============= ====================================================
k   Name          Counts
=== ============= ====================================================
0   SEGMENTS      Segments the lane received
1   INTERSECTIONS Non-empty run and range intersections retired
2   OUT_BEATS     Output beats the lane sent, empty ``out_tlast`` beats too
3   ERRORS        Segments in error (see `Segment input`_)
4   CLASHES       Cycles in which the payload reader waited on a bank write
5   BATCHES       Batch-end entries the lane received
=== ============= ====================================================

In the base revision ``k`` = 6 and 7 are unmapped. The coalesce revision
adds ``MERGES`` as ``k`` = 6 (see `Coalesce revision`_).

Control changes
---------------

``ENABLE`` = 0 closes both input ports: ``seg_tready`` and ``sel_ready`` stay
low, and queued work still drains to the output. While the engine is
disabled, a write to ``CTRL`` or ``LANE_MASK`` takes effect as soon as every
lane has drained, which is at once when the engine is idle. A column that it
enables and that has sent no segment since it was disabled then starts at the
selection's next batch. A column that has kept sending is enabled later, as
described below.

While the engine is enabled, a new value of ``ENABLE``, ``RUNFORM`` or
``LANE_MASK``, and the defaults after an APB reset, wait as a pending change
(``STATUS.PENDING``) for a batch boundary common to both streams, and the
old values stay in use until then. While a change is pending:

- the selection port accepts words only while a batch is open on it, or
  while the segment port has passed on or dropped a segment of a column
  enabled before or after the change for a batch that the selection has not
  yet closed, so every batch that has begun on either side is completed.
  Because ``sel_ready`` is registered, one more word can be taken in the
  cycle in which the change reaches the core,
- the segment port passes a new segment on only for a batch that the
  selection has already opened or closed and that its lane has not yet
  finished; a segment that has begun always completes. Because
  ``seg_tready`` is registered and the column is known only with the header
  beat, the beats of a segment that may not pass (its header, and the beat
  after it) are still taken into the port's two-beat input buffer until it
  is full, and wait there with ``seg_tready`` low. The held segment goes on
  under the new values once the change applies. When the change disables the
  engine, it waits until ``ENABLE`` is set again, and ``STATUS.BUSY`` stays
  set meanwhile.

The boundary is reached when no batch is open on the selection side, every
column that is enabled before or after the change has sent the last segment
of every batch that the selection has closed and no segment of a later one,
and every lane has drained. The new values then apply and the ports reopen
under them. No segment begins in the two cycles in which the change is
decided and applied, so every segment is passed on or dropped under one set
of values. A change that sets ``ENABLE`` to 0, or leaves it 0, waits only for
the columns enabled before it. A change that would apply the values already
in use clears without effect.

Every column counts its own batches, enabled or not. A segment with the
last flag moves its column to the next batch, whether the segment goes to
its lane or is dropped, and the column's next segment belongs to that batch.
A segment of a disabled column is dropped at once, unless a change that
enables the column is pending. Then it waits in the input buffer, with
``seg_tready`` low, until the selection has opened or closed its batch, and
is dropped, unless the change applies first. A change that sets ``ENABLE`` to
0 enables no column, so while it is pending a disabled column's segment is
dropped at once.

When a column is disabled, its sender either keeps sending every batch or
stops until a change enables the column again. The engine tells the two
apart only by whether the port has taken a segment of the column since it
was disabled, so a sender that keeps sending must have sent its first
segment after the disable before a change that enables the column reaches
the core. A column that has sent a
segment since it was disabled keeps its own count, also while the engine is
disabled and after it is enabled again, and its sender must send every later
batch. A change enables such a column only once it is level with the
selection: it has sent the last segment of every batch that the selection
has closed, and no segment of a later batch. Until then the column's enable
stays pending, with ``STATUS.PENDING`` set and the column's bit of
``STATUS.MASK`` clear, while the rest of the change applies as it would
without it. ``ENABLE`` = 1 written while the engine is disabled therefore
enables the engine at once, and the column's enable waits on the enabled
engine as any change does. If the column is ahead, the selection port takes the words
of the batches that it has sent, and these batches go to the enabled lanes
alone. If it is behind, its segments of the batches that the selection has
closed are dropped as they arrive.

A column that has sent no segment since it was disabled, and that a change
on the enabled engine enables, joins the batches when the change reaches the
core. A write reaches the core,
and sets ``STATUS.PENDING``, in the third ``clk`` cycle after the one in
which the ``pclk`` edge that completes it falls. The column joins at the
oldest batch that the selection has not closed, or whose last segment some
enabled column has not yet sent, counting the selection words and segment
headers that the ports took before that cycle (a segment counts as sent once
the port has taken its header). The engine makes the join three cycles
after the change reaches the core, and the column's headers wait in the
input buffer until then. Its sender must send that batch and every later
one, and the port must not take the first of these headers before the
change has reached the core. The segments of batches that began before the
change applies are dropped, and the change applies only after the column has
sent them.

The crossing from ``pclk`` takes one ``clk`` cycle more when the ``pclk``
edge falls too close to the next ``clk`` edge for the synchronizer. A word
or header taken in the third cycle can therefore count on either side of
the join, and the column then joins at that batch or the next. To know the
join batch for certain, the senders must not close a batch on the
selection port, nor send an enabled column's last segment of a batch, in
that cycle, and the joining column's first header must wait for the fourth.

For example, with ``LANE_MASK`` = 0x01 and column 1 silent, the predicate
engine may already have sent batch 1's ranges to lane 0, with column 0's
batch-1 segment still to come, when software writes 0x03. Column 1 joins at
batch 1. The mask stays 0x01 until lane 0 has finished batch 1 and column 1
has sent its batch-1 segment, which is dropped and counted in ``DROPS``.
Batch 2 then begins on both lanes, and a batch-2 segment of column 1 that
arrives before the change applies waits for it. Had column 1 kept sending
after it was disabled, its batch-0 and batch-1 segments would have been
dropped as they arrived, and it would join with its own count, which the
change waits for in the same way.

For an example on the disabled engine, take ``LANE_MASK`` = 0x01 with column
1 sending every batch. The engine is idle after batch 0, and column 1's
batch-1 segment arrives before any word of batch 1, so it is dropped and
column 1 stands at batch 2. Software then writes ``CTRL`` = 0x0,
``LANE_MASK`` = 0x03 and ``CTRL`` = 0x1. The first write applies at once and
``STATUS`` reads 0x00000100. After the second it reads 0x00000104, because
column 1 is ahead of the selection, and after the third 0x00000105, with the
engine enabled under mask 0x01. Batch 1 then runs on lane 0 alone, the mask
applies once lane 0 has finished it, and column 1's batch-2 segment is the
first that reaches lane 1.

Stripe rule
-----------

Within a batch every stripe covers one row span, the segments of every
enabled column cover that whole span in at most 64 payload beats, and all of
stripe ``s`` is sent before any beat of stripe ``s + 1``. Stripes are
numbered through the stream, so all of a batch is sent before any beat of
the next batch. Under this rule the engine cannot deadlock. When it is
broken, the engine may stall: ranges wait for a lane whose range queue is
full while that lane holds no segment. No data is lost, and a core reset
clears the stall.

``STATUS.STALL`` is also set while segments lag the selection, and clears by
itself once they arrive. It shows a broken stripe rule only when it stays
set after every segment of the stripe has been sent.

Throughput
----------

The segment port takes one beat per cycle, and the output port sends one
beat per cycle while the host takes them. A lane reads one payload beat per
cycle from its payload queue, also while the writer fills the other bank in
alternate cycles. Its header queue serves one header every two cycles, so a
run of one-beat segments drains at one segment (one payload beat) every two
cycles, which is the rate at which such segments arrive (a header beat and a
payload beat each). A backlog of one-beat segments therefore drains at no
less than 450 segments per 1,000 cycles, and never falls behind their
arrival.

A lane takes one step of the merge rule a cycle and sends up to eight dense
values of the intersection in hand a cycle. An intersection of n rows
therefore takes ceil(n/8) cycles, and a step that only passes a run or a
range over takes one cycle. A segment's first output beat holds the values
of its first two cycles, and every later beat is filled to 16 values. When
the values of a segment's last cycle are split between two beats, the
segment takes one cycle more, and no other beat boundary costs a cycle. With
T the segment's dense values, F those of its first two cycles and c those of
its last cycle, the extra cycle comes exactly when the segment takes three
or more cycles and 0 < (T - F) mod 16 < c. For example, a segment of 16
runs of 7 rows takes 17 cycles, and one of 16 runs of 8 rows takes 16.

These counts hold while the output is taken and the payload keeps up. The
payload falls behind when a RUN segment gives less than two cycles of output
for each group of eight runs, when segments come faster than one every two
cycles, and by at most one cycle when a RUN segment follows three or more
DELTA beats. A streamed segment is also held to the port's one beat a cycle,
its header included. The requirements' rates of one intersection and eight
dense values a cycle are these peaks.

Contention
----------

================================= ===============================================
Case                              Outcome
================================= ===============================================
Payload write and read on a bank  The write wins and the read waits one cycle
                                  (counted in ``CLASHES``); the order of beats
                                  is kept
Several lanes with output         Round-robin share of the output port
APB write while the engine runs   Applied as a pending change at the next
                                  common batch boundary
Core counter read in a core reset ``apb_pslverr``, ``apb_prdata`` = 0
Segment for a disabled lane       Dropped through its ``seg_tlast``, ``DROPS``
================================= ===============================================

Coalesce revision
-----------------

The coalesce revision merges adjacent run records of equal value. It changes
the run form of RUN segments and adds one counter a lane. Dense output, DELTA
segments, every port and every other register behave as in the base revision.

Run records
~~~~~~~~~~~

Take the surviving intersections of one RUN segment in run form, in row
order, as records ``r0``, ``r1`` and so on, each ``{value, count}`` as in the
base revision. Record ``r0`` leaves alone in the segment's first beat. Each
later intersection whose value equals the value of the record before it
adds its rows to that record's count, unless that record is ``r0``, and counts
once in the lane's ``MERGES``. Otherwise it starts a new record.

Only the 32-bit values are compared. Pieces of one run that several ranges
cut merge, and so do different runs of equal value, also across a run that
no range selects and across a run of length 0. Records never merge across
segments. Merging depends on the data alone, so two passes of the same
traffic give the same records whatever the stalls.

Examples, on rows from 0 in run form:

============================== ====================== ==================== ======
Runs (value, rows)             Ranges                 Records              MERGES
============================== ====================== ==================== ======
(5, 10)                        [0, 2), [4, 6)         {5, 2} {5, 2}        0
(5, 10)                        [0, 2), [4, 6), [7, 9) {5, 2} {5, 4}        1
(5, 2), (5, 2), (6, 2)         [0, 6)                 {5, 2} {5, 2} {6, 2} 0
(1, 2), (5, 3), (7, 3), (5, 3) [0, 5), [8, 11)        {1, 2} {5, 6}        1
(1, 2), (5, 3), (9, 0), (5, 3) [0, 8)                 {1, 2} {5, 6}        1
(5, 3), (5, 2), (5, 4), (5, 1) [0, 10)                {5, 3} {5, 7}        2
============================== ====================== ==================== ======

The first three rows show the first-record exception. The first beat must
leave one cycle after its first entry to keep the first-beat latency within
18 cycles, and at that time the lane cannot know whether the next
intersection has the same value. So ``r0`` never grows, and the host can see
two records of equal value at the start of a segment.

Beats
~~~~~

A segment's first beat carries exactly ``r0`` (``tkeep`` with 8 bytes set).
Every later beat carries 8 records, except the segment's last beat with
records, which carries 1 to 8. A beat that holds 8 records stays open while
intersections merge into its last record, and leaves when an intersection
of another value follows or when the segment's output ends. A record
therefore never grows after its beat has left.

``out_tlast`` follows the rule of `Output`_: it is on the beat with the last
record when the lane knows by then that the segment's output has ended, and
otherwise an empty ``out_tlast`` beat follows. Which of the two a segment
gets can depend on stalls. For example, runs (5, 4 rows) and (6, 4 rows)
under the range [0, 4), with the batch end a few cycles after the segment,
always give the single record {5, 4}. Without stalls it can leave before the
batch end arrives and an empty ``out_tlast`` beat follows, while with the
output held back the end can arrive first and the one beat carries
``out_tlast``. ``OUT_BEATS`` counts the beats actually sent, empty ones
included.

Registers
~~~~~~~~~

``REVISION`` reads 0x00000201 (0x00000200 in metal revision 0). Each lane
window has 7 counters, ``k`` = 0 to 6, and ``k`` = 7 (offset 0x1C in the
window, 0x11C for lane 0) is unmapped and ends with ``apb_pslverr``.

=== ============= ====================================================
k   Name          Counts
=== ============= ====================================================
6   MERGES        Intersections merged into the record before them
=== ============= ====================================================

``MERGES`` is 32 bits, holds at all ones from metal revision 1 and is cleared
by a core reset, as the other lane counters are. The lane gives it on
``sts_sel`` = 6.

Run format for the host
~~~~~~~~~~~~~~~~~~~~~~~

A host reads ``REVISION`` to learn which format it gets. In the base
revision each record is one run-range intersection, so neighbouring records
often share a value. In the coalesce revision neighbouring records of a
segment differ in value, except the first two, which may be equal. In both
revisions the records of a segment list the same rows in the same order,
and adding the counts of neighbouring records of equal value gives the same
list.

Lane partition ports
--------------------

``sge_lane`` is hardened once and placed ``N_LANES`` times. Every port lies on
its spine edge, and every port is driven and sampled by a register on both
sides of the boundary, so no combinational path crosses it.

==================== ========= ================================================
Port                 Direction Description
==================== ========= ================================================
``clk``              in        Core clock
``rst_n``            in        Synchronous reset, active low, from the top
``seg_valid``        in        Segment beat valid
``seg_data[255:0]``  in        Segment beat
``seg_last``         in        ``seg_tlast`` of the beat
``seg_hdr_credit``   out       One pulse per header entry freed
``seg_pay_credit``   out       One pulse per payload entry freed
``rng_valid``        in        Range entry valid
``rng_data[63:0]``   in        ``{hi[31:0], lo[31:0]}``, inclusive rows
``rng_last``         in        Batch-end entry (then ``lo`` > ``hi``)
``rng_credit``       out       One pulse per range entry freed
``out_valid``        out       Output beat valid
``out_ready``        in        Output beat taken with ``out_valid``
``out_data[511:0]``  out       Output beat data
``out_keep[63:0]``   out       Output byte enables
``out_last``         out       Last beat of a segment
``out_runform``      out       Beat holds run records
``sts_sel[2:0]``     in        Counter select, ``k`` of the lane's window
``sts_data[31:0]``   out       Selected counter, valid 3 cycles after a change
``sts_idle``         out       The lane holds no work
``cfg_runform``      in        Output form of RUN segments
``scan_en``          in        Scan shift enable
``test_mode``        in        Test mode
``scan_in[3:0]``     in        Scan chain inputs
``scan_out[3:0]``    out       Scan chain outputs
==================== ========= ================================================

The lane frames segments itself: the first beat after a reset or after a beat
with ``seg_last`` is a header. It holds 64 headers, 128 payload beats and 64
ranges, and the top sends a header, payload beat or range only against a
credit of its kind. A header beat that itself carries ``seg_last`` (a segment
with no payload) takes a header credit and a payload credit, because the
lane queues a payload marker to end the segment. ``cfg_runform`` changes only while ``sts_idle`` is high.
