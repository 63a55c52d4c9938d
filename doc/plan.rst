Rivanna-SGE design plan
=======================

Rivanna-SGE filters compressed column segments on their way from the flash
data path to the host. Segment beats arrive on a 256-bit stream, each segment
is decoded into runs of values, the runs are intersected with the row ranges
that a selection stream names, and the surviving rows leave on a 512-bit
stream as dense values or as run records. Six identical lanes
(``N_LANES`` in ``sge_pkg``) do the work, one column each. The top around
them steers input beats by column, decodes and broadcasts the selection,
gathers lane output and holds the APB registers. The block is implemented in
ASAP7 at 943 ps (1.06 GHz).

This plan is the block's specification. What is seen at the top-level ports,
the registers and the lane's ports is specified in the Interface
specification, and is not repeated here.

Function
--------

Each lane retires up to one run-range intersection and rebuilds up to eight
of its values per cycle. These are peak rates, and the Interface
specification's section Throughput gives the cycles that a segment takes. The
engine takes one 256-bit beat and emits one 512-bit beat per cycle.

The formats are given in the Interface specification:

- A segment is a header beat (base, row start, run count, encoding and a
  last-of-batch flag) followed by 1 to 64 payload beats (section Segment
  input). RUN payload comes in beat pairs of 8 value deltas and 8 run
  lengths. DELTA payload holds 8 value deltas, one row each. Values are a
  prefix sum of the deltas on a running base.
- A selection word ``{skip, take}`` becomes the range
  ``[cursor + skip, cursor + skip + take)``, and every ``sel_last`` puts a
  batch-end entry (lo > hi) into each enabled lane's range queue, even for a
  batch with no range (section Selection input).
- The lane pairs runs with ranges as the section Merge rule gives, and ends
  a batch when both sides have reached its end.
- Output beats carry 16 dense values or 8 run records ``{value, count}``
  (section Output). DELTA segments are always dense, and RUN segments use
  run form while ``CTRL.RUNFORM`` is 1.
- While the engine runs, register writes take effect at a batch boundary
  common to both input streams (section Control changes), and segments must
  follow the section Stripe rule.

Two small examples show the formats. A DELTA segment with row start 100,
base 7 and deltas 1, 1, 2 holds the values 8, 9 and 11 at rows 100 to 102.
With the range [101, 103) queued, the lane sends 9 and 11 as two dense
values. A RUN segment
from row 0 with runs (value 5, length 10) and (value 6, length 4), under the
range [8, 12), gives the records {5, 2} and {6, 2} in run form.

Lane
----

The lane is hardened once and placed ``N_LANES`` times. Its units, in
data-flow order:

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Unit
     - Module
     - Work per cycle
   * - Intake
     - ``sge_intake``
     - Accepts one beat, frames it as a header or a payload beat, and writes
       it into its queue
   * - Header queue
     - ``sge_header``
     - Holds 64 headers in the 128x64 register file, with a bypass when the
       queue is empty, and returns a credit for each header it pops
   * - Payload queue
     - ``sge_payload``
     - Two single-port 64x256 banks used ping-pong, 128 beats in all, and a
       128-entry flop column that keeps each beat's ``seg_tlast``
   * - Delta
     - ``sge_delta``
     - Rebuilds 8 values and 8 run ends per beat in two stages, the 8-wide
       prefix sum and then the running base and row cursor
   * - Range queue
     - ``sge_ranges``
     - Holds 64 ``{hi, lo}`` entries from the top in the 64x64 register file
   * - Merge
     - ``sge_merge``
     - Compares the current run with the current range, emits the overlap,
       and advances the run pointer, the range pointer or both
   * - Trim
     - ``sge_trim``
     - Splits surviving intersections into 8 dense values or one run record,
       and packs them into 512-bit beats
   * - Status
     - ``sge_lane_status``
     - Counters of the lane, selected by ``sts_sel``

Consecutive payload beats alternate banks, so the writer and the reader
normally use opposite banks. On a clash the write wins and the read waits one
cycle (counted in ``CLASHES``). In a cycle with no write, the reader reads
both banks into a two-beat buffer, so a backlog still drains at one beat a
cycle. A beat that arrives while the banks hold no unread beat goes straight
into that buffer, which keeps the bank's clock-to-output out of the prefix
sums and saves a cycle of latency (r04).

A segment ends on its stored ``seg_tlast``, which keeps the lane's framing
right when the beats disagree with the run count. A DELTA beat counts as one
span of 8 rows, so a range that covers it retires in one intersection.

Three loops set the lane's timing, and their structure is fixed in the RTL
from the first synthesis:

- The merge loop computes the comparisons for the next run and the next range
  ahead of time and selects them with the decision. The decision is
  replicated before it fans out to the 256-bit trim muxes.
- The delta base loop keeps only the 32-bit add of the running base in the
  cycle. The first-group flag has six copies, each driving its own selects
  (r04).
- The trim packer is a registered two-stage rotate.

One flop samples ``rst_n`` at the lane port, and a registered copy of it
resets each unit, so the port sees a single load (r04).

Memories
~~~~~~~~

Every macro sits behind a wrapper, and so do the clock gates
(``sge_clock_gate``, an ICGx1 with its test enable) and the synchronizers
(``sge_sync``).

.. list-table::
   :header-rows: 1
   :widths: 14 24 20 18 24

   * - Queue
     - Macro
     - Wrapper
     - Size (um)
     - Use
   * - Header
     - fakeregfile_128x64
     - ``sge_rf_128x64``
     - 8.36 x 33.6
     - 64 headers of two 64-bit words
   * - Payload
     - fakeram7_64x256, two
     - ``sge_sram_64x256``
     - 33.25 x 46.8 each
     - 128 beats, ping-pong
   * - Ranges
     - fakeregfile_64x64
     - ``sge_rf_64x64``
     - 8.36 x 28.0
     - 64 ranges

Both clocks of each register file are ``clk``, and the write masks are tied to
all ones. We write our own macro models, because the platform's are missing or
have the wrong ports. The macros have a typical timing view only (218 ps
clock-to-output, 50 ps setup and hold on every input), which the sign-off
derates by 10% at every corner. Slack on paths through the macros is
therefore an estimate.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Unit
     - Module
     - Work
   * - Segment input
     - ``sge_seg_in``
     - Two-beat skid buffer and the ``seg_tready`` flop, held at the west
       edge. Steers each segment by ``seg_tdest`` against per-lane header and
       payload credits into one spine register per lane column, placed under
       its lanes' pins. Drops a segment for a disabled lane or a
       ``seg_tdest`` of ``N_LANES`` or more through its ``seg_tlast``
   * - Selection decoder
     - ``sge_sel_decode``
     - North-edge skid buffer in the centre channel. Turns skip and take into
       ranges, with ``skip + take - 1`` in carry-save form, and broadcasts a
       range when every enabled lane has a range credit
   * - Gather
     - ``sge_gather``
     - A chain along the spine from west to east, with a two-entry queue as
       the hop at each lane column. The east hop's entries are the output
       register, and the output's control fields are qualified by
       ``out_tvalid``
   * - Registers
     - ``sge_regs``
     - APB4 slave in the ``pclk`` domain, pending control changes, counter
       reads
   * - Clock and reset
     - ``sge_reset_sync``, ``sge_reset_bypass``
     - Reset synchronizers for both domains and the reset pipeline to the
       lanes; the test-mode bypass of each synchronized reset, built from
       instantiated gates so that the raw reset reaches no synchronized net
       in functional mode

Every transfer across the lane boundary is registered on both sides.
Segment beats and ranges flow on credits, and lane output uses valid and
ready with a skid buffer, so no combinational path crosses the boundary.

Gather column c takes lanes 2c (north) and 2c + 1 (south), as they are
placed. A hop's entry write selects are planned a cycle ahead and registered
in copies, one for every 32 bits, so a lane's beat reaches its entry through
one gate and lane valid only sets the entry's valid flag (r05). The hop
entries and the lanes' output registers have no reset, which is why
``out_tkeep``, ``out_tlast``, ``out_tuser`` and ``out_tdest`` are masked with
``out_tvalid``.

A registered request vector (one bit a lane) runs along the gather chain. At
a hop where u requesting upstream lanes meet m requesting local lanes, the
local lanes get m of every u + m contested slots. Busy lanes therefore share
the output round-robin wherever they sit, and an empty slot is always filled.
A counter read reaches the lanes' counters through a register at each lane
column, which picks its north or south lane, and a select at the centre.

Under the stripe rule the engine cannot deadlock, because an enabled lane
whose range queue is full holds the data that it needs to drain it, or will
receive it, and a disabled lane takes no ranges. When the rule is broken the
engine may stall without losing data. ``STATUS.STALL`` is set after 64
cycles in which ranges wait on a full lane that holds no segment and no beat
moves, and clears when a beat moves or by a core reset, so it is also set
while segments lag the selection.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The limit is 18 cycles from a segment's header beat at the west edge to its
first output beat at the east edge, with the engine idle and the range
already queued. The latency run measures it from the cycle in which the
header is taken to the first cycle of ``out_tvalid``, on lane 0 in the
westmost column, and prints ``FIGURE first_beat_latency_cycles 16``. The
steps below follow the first payload beat through the RTL's registers and
add up to what the run measures for each of its three segments:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Step
     - DELTA dense
     - RUN, run form
     - RUN dense
   * - Header beat ahead of the first payload beat
     - 1
     - 1
     - 1
   * - Length beat after the value beat
     - 0
     - 1
     - 1
   * - Input skid buffer
     - 1
     - 1
     - 1
   * - Spine register of the lane column
     - 1
     - 1
     - 1
   * - Lane intake register
     - 1
     - 1
     - 1
   * - Payload read buffer, past the banks
     - 1
     - 1
     - 1
   * - Delta
     - 2
     - 2
     - 2
   * - Merge
     - 2
     - 2
     - 2
   * - First beat closes one cycle after its first entry
     - 1
     - 1
     - 1
   * - Trim, including the lane's output register
     - 2
     - 2
     - 2
   * - Gather, three hops (the last is the output register)
     - 3
     - 3
     - 3
   * - Total, as measured
     - 15
     - 16
     - 16

A RUN segment's first run needs its length, which comes in the beat after
the value deltas, so RUN segments take one cycle more. In the DELTA case the
first beat closes when the second group of 8 values fills it. That leaves
two cycles of margin.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - Clock
     - Period (func)
     - Period (shift)
     - Domain
   * - ``clk``
     - 943 ps
     - 10 ns
     - Lanes and the top's datapath
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB registers, asynchronous to ``clk``

``clk`` enters from the south edge in the centre channel and branches east
and west along the spine. Each lane's clock insertion is balanced against the
top's flops through the lane's timing views. The SRAM clock pins are hung on
the register tree after the tree is built, which limits the hold buffers on
their inputs. Each macro gets a clock buffer of its own beside the nearest
leaf, fed from higher in the tree than the leaf: two levels for the register
files and one for the payload banks. The macros are then clocked about 50
and 30 ps ahead of the flops that write them at FF, which covers their 50 ps
hold time, while their input and read paths keep over 240 ps of setup slack
at SS (r17, estimates from the macros' typical views).

Both resets are active low, asserted asynchronously and released through
synchronizers. The core uses synchronous reset, because ASAP7 has no scan
flop with an asynchronous reset. Signals cross between the domains at these
points:

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - Signal
     - From
     - To
     - Form
   * - ``rst_n``
     - pin
     - ``clk``
     - Two flops with asynchronous reset, so the reset asserts at once and
       releases after two edges
   * - ``presetn``
     - pin
     - ``pclk``
     - As above
   * - ``rst_n``
     - pin
     - ``pclk``
     - As above. Ends a core counter read with ``apb_pslverr``
   * - ``presetn``
     - pin
     - ``clk``
     - As above. Raises the defaults as a pending change
   * - Control update
     - ``pclk``
     - ``clk``
     - Toggle through ``sge_sync``, which qualifies the held ``CTRL`` and
       ``LANE_MASK`` values
   * - Counter request
     - ``pclk``
     - ``clk``
     - ``sge_sync``, four-phase
   * - Counter acknowledge
     - ``clk``
     - ``pclk``
     - ``sge_sync``, qualifies the counter hold register

The reset synchronizers use the library's asynchronous-reset flop, which has
no scan form, so they stay off the scan chains. In test mode the resets
follow their pins, so the tester controls them.

The ``pclk`` copy of ``rst_n`` asserts at once, so a counter read that meets
a core reset drops its request at the next ``pclk`` edge, about 10 ns after
``rst_n`` falls at most. The core leaves reset only after the minimum pulse
of 16 cycles, the synchronizer and the pipeline, about 19 ns after ``rst_n``
falls at the earliest, so it never answers a request that met the reset (plan
review, case T2). The hold register of a counter read has no reset.

Reset pipeline
~~~~~~~~~~~~~~

The synchronized core reset reaches each lane through a pipeline of its own,
two registered stages along the spine, and the top's own logic takes a
pipeline of the same depth. Inside the lane, the port flop and the copy for
each unit add two more cycles, so the lanes enter and leave reset two cycles
after the top's core. The top therefore opens its ports only after every
lane's ``sts_idle`` has been high for 4 cycles in a row (the same settling
count that a control change waits for), and ``sts_idle`` is low while a lane
is in reset. No beat or range is sent to a lane that is still in reset.

The port handshake outputs (``seg_tready``, ``sel_ready``, ``out_tvalid``)
also take the synchronizer's output before the pipeline, so they drop in the
cycle after ``rst_n`` falls and stay low until the ports open (plan review,
case T1). The minimum ``rst_n`` pulse of 16 cycles covers the synchronizer
and both pipelines.

What each reset does alone:

.. list-table::
   :header-rows: 1
   :widths: 14 32 24 30

   * - Reset
     - Clears
     - Keeps
     - After release
   * - ``rst_n``
     - Every queue, pipeline and core counter, ``STATUS.STALL``, the core
       copies of the control values. A core counter read in progress ends
       with ``apb_pslverr``
     - ``CTRL`` and ``LANE_MASK``, which stay readable and writable
     - The core takes the control values once every lane reports idle
   * - ``presetn``
     - ``CTRL`` and ``LANE_MASK`` (to their defaults), the APB handshake
     - All core state, and traffic goes on
     - The defaults reach the core as a pending change at the next batch
       boundary common to both streams, so batches already begun complete

No port accepts a transfer while the logic behind it is in reset.

Modes and scan
--------------

The modes are ``func`` and ``shift``, each with its own constraints. In
``shift``, ``scan_en`` and ``test_mode`` are 1 and both clocks run at
100 MHz, and every top port has 40% of the shift period. The clock gates'
test enable is ``scan_en`` or ``test_mode``, so every gated clock runs during
a shift.

With ``test_mode`` or ``scan_en`` at 1, only the scan chains and the resets
are defined. Most clock gates in the lane also act as their registers' load
enables, so opening them for test corrupts data in flight, and no traffic
is specified or tested in these modes.

Each lane has 4 scan chains, and the top has 16 at ``scan_in[15:0]`` and
``scan_out[15:0]``. Top chain 15 holds the top's ``pclk`` flops alone. Chains
0 to 14 join the lanes' chains and the top's own ``clk`` flops, balanced to
within about one lane chain. No chain mixes domains or ends on a
synchronizer's first stage, because that flop's output must go only to the
second stage.

Synthesis maps plain flops. The scan flops are swapped in after the
floorplan, and the chains are stitched by location after global placement, so
the scan ports appear in the layout only. In the lane they are stitched again
once the clock tree is built, leaf by leaf in the order of the tree and in the
same lengths, so that a link's two flops share a leaf and need no hold
padding. Each chain starts and ends at the flop nearest to its scan pins,
because the top times the scan ports in its functional constraints too. Equivalence is checked in
functional mode, and a scan shift simulation covers the chains.

Floorplan
---------

Lane
~~~~

The lane stands in R0 with every pin on its south (spine) edge. The two
payload banks sit in the north corners with their pin edges facing the centre
(the west one mirrored). The header register file stands at the west end of
the south band beside the intake, mirrored so that its pins face east. The
range register file stands at the east end beside the merge, with its pins
facing west. The logic fills the channel between the banks and the south
band, so data runs in a clockwise U, in at the south west, up through the
banks and out at the south east. Every macro has a keep-out of 2 um (plan
review, case T3).

The outline follows from 51% utilization, counted as the standard-cell area
of the base netlist, with its scan flops, over the core area less the macro
area. Synthesis maps plain flops and the scan flops are swapped in after the
floorplan, so the floorplan script counts every flop at its scan cell's area:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um2)
   * - Payload banks, 2 x 33.25 x 46.8
     - 3,112
   * - Header register file, 8.36 x 33.6
     - 281
   * - Range register file, 8.36 x 28.0
     - 234
   * - Macros
     - 3,627.2
   * - Standard cells of the base netlist, scan flops counted
     - 4,863.0
   * - Core at 51% (3,627.2 + 4,863.0 / 0.51)
     - 13,162

At RTL freeze that core was shaped so that the top comes out near 2:1, with a
margin of about 1 um for the rings. The height was rounded up to the next
2.16 um step (two rows, and the M4 pitch), and the width solved for 51% at
that height and rounded to the nearest 0.432 um step (the site and the M5
pitch). This gave a lane of 146.880 x 92.880 um, 50.97% full. Since release
1.0 the floorplan scripts take that die and core, and the top's, as fixed
figures and report the utilization of the netlist in them, so that every
release drops into chip integration in place of 1.0. The base sign-offs hold
pins, pin order and outline to release 1.0's floorplans, which
``make release-1.0-floorplans`` builds from that release's commit.

Top
~~~

The six lanes stand in two rows of three. Lane L sits in column L/2, the
even lanes in the north row in R0 and the odd ones in the south row mirrored
about x, so every lane's pins face the spine between the rows. Gather column
c therefore takes lanes 2c and 2c + 1. Lanes of a row are 10 um apart
(12 um at most), and the channel check measures these gaps. The spine is the
routing region between the rows, sized from its wires.

The spine carries about 980 east-west wires at its busiest point, namely the
segment bus (264), a gather link (581), the ranges (70), and the status,
credit and reset wires. They run on the two horizontal layers that the top
has under M7. The platform's technology LEF and track definitions give M4 a
48 nm pitch and M6 a 64 nm pitch, which is 20.8 + 15.6 = 36.5 tracks per um.
At 60% of the tracks, 980 wires need 980 / (0.6 x 36.5) = 44.7 um. We set
the spine at 50 um, and the rest leaves room for the via stacks from the
power mesh and for pin access to the hop registers.

Each lane column takes its lane's width and one 10 um channel, and the height
is two lanes, the spine and 5 um of edges. The width is
3 x (146.88 + 10) = 470.6 um and the height 2 x 92.88 + 50 + 5 = 240.8 um,
which the grid rounds up to a die of 470.9 x 241.9 um (1.95:1) with
channels of 10.08 um.

The segment input pins sit at the spine's west end and the output pins at its
east end. The selection ports sit at the north edge of the centre channel,
between the first and second lane columns, and the APB, clock, reset and
test ports at its south edge, with the clocks in the middle where the trees
start.

Pins
~~~~

Pins may take consecutive tracks of their layer, and no lane pin sits under
a register file. The lane's west half holds the segment, range and scan-in
pins and ``rst_n``, and its east half the output, status, configuration and
scan-out pins, with ``clk`` at the middle. In the six-lane outline:

.. list-table::
   :header-rows: 1
   :widths: 38 10 10 20 22

   * - Edge
     - Pins
     - Layer
     - Length (um)
     - Tracks
   * - Lane, west half
     - 334
     - M5
     - 63.3
     - 1,318
   * - Lane, east half
     - 621
     - M5
     - 63.3
     - 1,318
   * - Top, west end of the spine
     - 262
     - M4
     - 50
     - 1,041
   * - Top, east end of the spine
     - 583
     - M4
     - 50
     - 1,041
   * - Top, centre channel, north
     - 67
     - M5
     - 10
     - 208
   * - Top, centre channel, south
     - 126
     - M5
     - 10
     - 208

A lane half runs from the middle of the south edge to the keep-out of its
register file. The pin script leaves free the tracks beside the supply
straps, and where a half has more pins than every second free M5 track it
alternates M5 and M3. At the pin placer's default spacing of two tracks the
top's 583 output pins would need 56.0 um of the 50 um spine end, which is why
the pin scripts place every pin themselves (plan review, case T4).

Power grid
~~~~~~~~~~

Lanes route on M1 to M6 and carry their supply pins on M6 straps. The top
routes on M1 to M7, with M7 over the lanes for north-south wires, and M8 and
M9 carry the top's mesh down to the lanes' M6 pins.

Budgets
-------

Cells
~~~~~

Cells are counted as placed, which means standard cells without fill, taps
and decap. About 686 SRAM inputs per lane need hold buffers (each bank's 6
address bits, enable, write enable and 256 data bits, and each register
file's addresses, enables and 64 data bits, since the write masks are tied).
The macros' 50 ps hold against a flop's clock-to-output of about 30 ps at FF,
plus the clock skew to the macro pins, makes that about five buffers on each
input.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Lane
     - Top, own
   * - At synthesis
     - 30,248 (r01)
     - 25,050 (r05)
   * - As placed, before the clock tree
     - 35,334 (r04)
     - 35,261 (r05)
   * - Hold buffers on SRAM inputs (estimate)
     - 3,400
     - 0

``N_LANES`` was chosen on the cells as placed (r03). A lane placed at about
35,600 cells before its clock tree and SRAM hold buffers, and the top held
29,000 cells at synthesis alone, so six lanes give about 242,600, seven
278,200 and eight 313,800. Six, the smallest count allowed, is nearest
206,000, with 24 macros in place of 32. With the latest placements the six
lanes and the top hold about 247,300 cells before clock trees and hold
buffers, and about 267,700 once the estimated hold buffers are added. The
floorplan scripts take ``N_LANES`` from ``sge_pkg``.

As routed, the design holds more cells than that, and the count stays well
above 206,000. Release 1.1 took out what had a cause that could be fixed
(r17). In each lane the scan chains are stitched again along the built clock
tree and the SRAMs are clocked from higher in the tree, which took the lane's
hold buffers from 3,328 to 1,073 and the lane from 39,241 to 36,894 cells.
What remains is structural:

- The top's 10,500 setup-class buffers and each lane's 5,100 come from the
  repair inside timing-driven global placement, which holds the slew, load
  and fanout limits on long nets. At the top they sit one every 31 um along
  the spine's links, 159 um from column to column. Taking them out after
  placement only had the later repairs put as many back (r17, trial c).
  Giving the long links M4 to M6 halved the placer's buffering but failed
  setup by 30 to 34 ps at global route, because M4 and M6 are nearly full at
  the busiest cut (800 and 518 tracks for about 900 links and the rest) and
  the repair at global route rebuffered the links with small cells. Repeaters
  spaced from the global route's own capacitance (0.29 fF/um, BUFx8 every 75
  to 110 um) are the next thing to try.
- The router's noise repair buffers about 5,500 nets into and over the lanes
  against switching neighbours. We keep it, because sign-off's timing has no
  crosstalk in it, and turning it off broke the slew limit on 7 pins (r11).
- The top's hold buffers (2,823 in release 1.1, 2,196 in 1.0) sit on the
  gather's entry bits behind the lanes' outputs and on the segment input.
  Nearly all come from the hold repair at global route, which does not stop
  at the 10 ps margin. It pads every entry that a lane feeds up to about
  40 ps at FF, although before it runs no such entry is below 18 ps. The
  count therefore follows how far each lane's clock pin leads the entry
  flops of its hop, and the margin per class (r17) changed little.

The rise from 2,196 to 2,823 in release 1.1 has that cause. Of the 627 more
buffers, 495 sit on the gather's entry bits and 52 on the lanes' status
words. The top's netlist, floorplan and pins are unchanged, and only the
lanes' timing views differ. Their clock-to-output arcs came out 1.7 ps later
on average, so they are not the cause. The views moved the placement and
with it the top's clock tree. In release 1.0 the tree put lane 3 alone about
25 ps further ahead of its hop than the other lanes, so only its entries were
padded (923 entries, 830 buffers, one buffer on each of lane 3's output wires
serving both entries of the skid buffer). In release 1.1 the tree was as well
balanced on the placement estimates, but on the global routes lanes 0 to 3
came out 11 to 19 ps further ahead of their hops than release 1.0's other
lanes. Both lanes of hops 0 and 1 then needed delay, and the repair put it
behind the entry multiplexers, one buffer or more per entry bit (1,000
entries, 1,298 buffers). The other 80 are spread over the segment input, the
scan links, the selection decoder and the resets. These figures are the
flow's own at global route, from both releases rebuilt at their commits; we
did not build a top on views that differ in the clock path alone.

Without any repair cell (setup, slew and hold), the six lanes and the top
would place about 6 x 30,650 + 26,220, or about 210,100 cells as of release
1.1 (logic and registers, clock trees, port buffers and ties).

Hold is repaired with 10 ps in hand at both levels. The margin per class,
taken as the worst difference between the flow's hold slack at global route
and the sign-off's at FF over both revisions of release 1.0, plus 2 ps for a
new layout, is 6 to 8 ps in the lane and 6 ps at the top, with 10 ps on the
top's scan links. Neither gained: 8 ps in the lane made its outputs earlier
and cost the top's gather entries more than the lanes saved, and 6 ps at the
top gave 183 more hold buffers on release 1.0's lanes (r17).

Timing
~~~~~~

A register-to-register path at SS has about 800 ps of logic and wire. From
the 943 ps period we take 28 ps of uncertainty, about 70 ps of flop
clock-to-output and about 15 ps of setup (LVT flop at SS, from the library's
tables), which leaves 830 ps, and the 5% late derate brings that to about
790 ps.

Port budgets count from the mean clock arrival at the port registers, as the
sign-off measures them (``at_mean_arrival`` in the constraints). Clock
insertion delay is therefore outside the budget, and the sign-off's clock
check holds every register on a port path within 5% of the period or 30 ps
of that mean (plan review, case S5). What each port's first or last flop has
left, before its own setup, clock-to-output and derate:

.. list-table::
   :header-rows: 1
   :widths: 22 26 22 30

   * - Ports
     - Outside delay
     - Left
     - Consequence
   * - ``seg_*``
     - 425 ps
     - 943 - 425 - 28 = 490 ps
     - Skid buffer and the ``seg_tready`` flop, held at the west edge
   * - ``out_*``
     - 470 ps
     - 943 - 470 - 28 = 445 ps
     - The last gather hop is the output register, at the east end
   * - ``sel_*``
     - 613 ps
     - 943 - 613 - 28 = 302 ps
     - Skid buffer and the ``sel_ready`` flop at the north edge of the
       centre channel, beside their pins
   * - ``apb_*``
     - 40% of 10 ns
     - about 6 ns
     - None

The lane's port budgets follow from the top's hops and stay in the lane's own
configuration. A lane's timing views are written per corner, each in a
session of its own, from constraints without a driving cell on ``clk``,
because a driver counted into every arc hides about 23 ps of hold at the top.
Flat timing across the hierarchy is the reference for lane-to-top paths, and
the lane keeps 6 ps of hold margin on its port paths.

Power and IR drop
~~~~~~~~~~~~~~~~~

The static drop limit of 3% per rail is split between the levels, because
their drops add. The lane gets 0.8% and the top 2.2%. Both are computed at
the workload's power with each SRAM macro at 3 mW.

We expect about 20 mW a lane (12 of it in the four macros) and about 130 mW
in all, which is about 1.1 W/mm2 over the 477 x 242 um top and 1.4 W/mm2 over
a lane (estimates). VDD and VSS bumps each sit on a 50 um pitch, about 45 of
each over the top, carrying about 4 mA each at 0.7 V. Each bump is taken as a
row of feed points along its pad's width on the M9 straps that the pad
covers, never as a single point and never spread over all straps. One point
per bump was estimated at 2.8% over the top and 3.7% over the lane rows in
the top alone for eight lanes (plan review, case R9). The IR-sum script adds
the lane's worst drop to the top's worst drop at the lane's pins.

Threshold voltages
~~~~~~~~~~~~~~~~~~

LVT is the base flavour, for flops and clock buffers among the rest. SLVT goes
only where a path needs it, on at most 35% of the cells as placed, and RVT
where slack allows, hold buffers included.

Revisions
---------

Revision ``base`` is the design frozen at RTL freeze. Revision ``coalesce``
is the final RTL drop, which adds adjacent-run coalescing to the trim unit.
The changed run format still needs the host query engine's approval, so both
revisions ship.

``coalesce`` is kept as a patch in ``eco/coalesce/`` that make applies to a
copy of the frozen RTL and testbench, so the base RTL never changes. It is
built by the same scripts into the same lane outline, pins and top floorplan.
The requirements expect about 2,000 more cells per lane (near 55%
utilization); the built revision needs fewer (below). It has its own
sign-off configuration for each level, which includes the same locked limits
and adds a ``[frozen]`` table that holds pins, pin order and outline to the
base layout.

Coalescing applies to run form only, and dense output is unchanged. A
surviving intersection (a run, or the piece of it that a range selects) whose
value equals that of the segment's previous record merges into it and adds
its own rows to the record's count. Pieces of one run merge, and so do
different runs of equal value with unselected or empty runs between them.
Merging stays within a segment and depends on the data alone, never on
stalls:

- The first beat of a segment carries exactly its first record, and merging
  starts after it.
- A later beat closes when it holds 8 records and an intersection of another
  value follows, or when the segment's output ends, so in run form a full
  beat does not close on its own. Its last record therefore
  cannot grow after the beat has left.
- ``out_tlast`` and the empty last beat follow the section Output of the
  Interface specification.

Each lane counts its merges in a seventh counter, ``MERGES`` (``sts_sel`` =
6, offset ``0x18`` in the lane's window), so no lane pin changes. The top's
decode accepts seven lane counters, and ``REVISION`` reads 0x00000200. The
Interface specification gives the record rule, the first-record exception
and the register map of the coalesce revision.

The patch adds two 32-bit registers to the trim unit, the value and count of
the segment's last record, and rewrites that record in place when the next
one has the same value. The comparison feeds only the registers of the
packer's first stage, so the merge loop is unchanged. Synthesis gives 30,382
cells for the coalesce lane, 592 more than base rather than the 2,000 that
the requirements estimate, and 4,938.1 um2 of standard cells with scan flops,
51.8% of the frozen outline (base 51.0%).

The coalesce testbench is the base one with a patch (``eco/coalesce``). Its
expected records come from the model's coalescing mode, for every existing
run and for these new ones, each given as an extra run in the list of the
sign-off's bench (a run may play several cases in turn, with a reset between
them):

- ``coalesce_random``: the random cases with their values drawn from a small
  set, each played with and without output stalls. The two plays must give
  the same records and segment ends per column, where ``out_tlast`` on a
  beat and an empty ``out_tlast`` beat after it are the same end, and
  ``OUT_BEATS`` must equal the beats taken in each play.
- ``coalesce_directed``: equal values across an unselected run and a
  zero-length run, after a full beat of 8 records and at the first-record
  exception, segments whose runs all equal the previous record, a beat
  closing at a segment's end, and the two-run case of review C1.
- ``coalesce_resets``: each reset alone in mid-traffic.
- ``coalesce_workload``: sustained run-form traffic on every lane, a fifth of
  it DELTA segments, which gives the revision's power.
- ``coalesce_wrap``, outside the sign-off's list: two plays with ``MERGES``
  preset, first to 0x7FFFFFF8, so that it carries into bit 31, then to
  0xFFFFFFFE, so that it wraps, each read over APB (``make coalesce-wrap``,
  run in CI). From release 1.3 the second play expects ``MERGES`` to hold at
  all ones.

Release 1.3's saturation change is tested by our own runs, since the
sign-off's bench may not reach inside the design and already has its twelve
runs. Its patch adds a ``saturate`` run to the testbench and makes the
existing runs expect ``REVISION`` 0x00000101 or 0x00000201. The run presets
counters near all ones, among them every lane counter, ``DROPS``,
``SEL_ERRORS`` and ``MERGES``, and drives events past all ones. Over APB
each preset counter must read 0xFFFFFFFF and still read it later, or its
exact count where it was preset to carry into bit 31, every other counter
must read its exact count, and after a core reset each preset counter reads
0 and counts again. One counter steps to all ones in the middle of the
four-phase handshake of its own read. ``make saturate-sim`` presets the
counters by hierarchy on the patched RTL of both revisions (CI), and ``make
saturate-gates`` loads them through the scan chains of the changed top and
lane netlists, traced from the netlists, with ``pclk`` stopped over the load
(``make signoff``). Both fail on release 1.2's RTL and netlists, where the
counters wrap. Fifteen mutants of the holds and of the revision bit, on
both revisions' patched trees, must each fail one of these runs (``make
mutant-tests-saturate``, CI).

Spare cells and metal-only changes
----------------------------------

From release 1.2 both levels carry spare gates, and ``REVISION[7:0]`` is a
metal revision that the metal layers alone can step. A metal-only change keeps
every cell, fill cell and tap where it is, and the power grid with its straps
and vias. It changes signal routing only, which means reconnecting spare gates
and tie cells and routing the nets that it touches. The sign-off's
``[frozen]`` check with ``base_layers`` against the released layout holds a
change to that.

The saturation change
~~~~~~~~~~~~~~~~~~~~~

Release 1.3 makes every status counter saturate at 0xFFFFFFFF instead of
wrapping, in the metal layers alone: the lane's six counters, ``MERGES`` in
the coalesce lane, and ``DROPS`` and ``SEL_ERRORS`` at the top. The metal
field of ``REVISION`` steps to 0x01 with it, so ``REVISION`` reads 0x00000101
in base and 0x00000201 in coalesce.

The kit's flops give only QN, so a counter's all-ones state is found on QN,
where it reads all zeros. For each 32-bit counter:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Gate
     - Count
     - Function
   * - NOR4
     - 8
     - 1 when its four bits are all ones (four QN each)
   * - NAND4
     - 2
     - 0 when its 16 bits are all ones
   * - NOR2
     - 1
     - ``saturated``, 1 when all 32 bits are ones
   * - Enable gate
     - 1 or 2
     - stops the increment while ``saturated`` is 1 (table below)
   * - BUFx4
     - 0 to 2
     - only if the gated enable must reach the 32 bits itself

Where the increment enters a counter decides the last gate. Each lane
counter takes its event from a flop's QN, active low, so an OR2 of that net
and ``saturated`` replaces it at the counter's loads, and the other loads of
the flop stay. At the top, synthesis had spread the increment of
``SEL_ERRORS`` over 16 nets from 9 shared gates, which no few gates could
stop. ``DROPS`` and ``SEL_ERRORS`` therefore take their increment through a
buffer cell that synthesis and layout keep (``sge_count_enable``, found by
name and dont_touch from the floorplan's first step). There an OR2 of the two
NAND4 outputs gives not-saturated in place of the NOR2, and an AND2 of it and
the request feeds the buffer.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Counter
     - Increment as built (synthesized netlists)
     - Gates after the NAND4s
   * - Lane ``SEGMENTS``
     - QN of the intake's event flop, and an inverter of it
     - NOR2, OR2, INV
   * - Lane ``INTERSECTIONS``, ``OUT_BEATS``, ``ERRORS``, ``CLASHES``,
       ``BATCHES``, coalesce ``MERGES``
     - QN of the unit's event flop
     - NOR2, OR2
   * - Top ``DROPS``, ``SEL_ERRORS``
     - Kept buffer cell
     - OR2, AND2

Timing repair reshapes these nets in the routed layout, so the change reads
the gate list from the released database. It follows the event from its
flop through the buffers and inverters that repair put in. A load whose logic
reaches only the counter moves to the gated event of its sense, a repeater
that also feeds other ends (often a scan input) is followed to its own loads,
and a load that reaches both the counter and other registers would stop the
change. A repeater that feeds only the counter also gives a gate point at its
output, since gating above it would run the event out to the counter's
spares and back. Of the points whose new wires stay within reach, the one
with the least added wire is taken. A point of the active-high sense takes
an OR2 of not-saturated and an AND2 instead of the NOR2 and the OR2. At the
top the AND2 is the free one that adds the least wire to the request's path
into the kept buffer, from the counter's clusters or the grid, and the
request takes its faster input.

The change as built uses these spares, each from the counter's own two
clusters unless noted (r21):

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Level
     - Counters and their gates after the NAND4s
     - Spares reconnected
   * - Lane, base
     - ``SEGMENTS`` NOR2, OR2, INV; the other five NOR2, OR2
     - 73
   * - Lane, coalesce
     - ``SEGMENTS`` NOR2, OR2, INV; ``CLASHES`` OR2, AND2; the other five
       NOR2, OR2
     - 85
   * - Top, each revision
     - ``DROPS`` OR2 and the AND2 of a ``SEL_ERRORS`` cluster;
       ``SEL_ERRORS`` OR2 and an AND2 of the grid
     - 24, and the revision's tie-high cell

Spare mix
~~~~~~~~~

Spares are made after the first global placement, once the chains are
stitched, in two kinds of cluster. A counter cluster sits at the centre of
each counter's flops and holds that counter's change once. Grid clusters lie
on a fixed pitch wherever standard cells are placed: over the whole lane
outside its macros (26 x 22 um), and in the top's spine and channels (36 x 36
um). Each cluster ties its gates' inputs to TIELO cells of its own, 24 inputs
to a cell against the constraints' fanout limit of 32, and has one TIEHI cell
with its output open for a change that needs a constant 1.

.. list-table::
   :header-rows: 1
   :widths: 22 13 15 13 13 12

   * - Cell (LVT)
     - Grid cluster
     - Counter cluster
     - Lane base
     - Lane coalesce
     - Top
   * - NOR4xp75
     - 4
     - 4
     - 112
     - 120
     - 120
   * - NAND4xp75
     - 1
     - 1
     - 28
     - 30
     - 30
   * - NOR2x2, NAND2x2, AND2x2, OR2x2, INVx2 (each)
     - 1
     - 1
     - 28
     - 30
     - 30
   * - BUFx4
     - 2
     - 1
     - 44
     - 46
     - 56
   * - AOI21x1, OAI21x1 (each)
     - 1
     - 0
     - 16
     - 16
     - 26
   * - TIELOx1 / TIEHIx1
     - 2 / 1
     - 2 / 1
     - 56 / 28
     - 60 / 30
     - 60 / 30
   * - Clusters (grid + counter)
     -
     -
     - 16 + 12
     - 16 + 14
     - 26 + 4
   * - Cells
     - 17
     - 14
     - 440
     - 468
     - 498

A counter's change needs 8 NOR4, 2 NAND4, a NOR2 and one gate, so the base
lane's six counters need 48 NOR4 and 12 NAND4 at once and the top's two need
16 and 4.

The choices behind the mix:

- Every spare is LVT, the base flavour, like the logic that it will join. SLVT
  would multiply the idle leakage, and RVT would shorten the reach.
- NOR4 and NAND4 exist only as xp25 and xp75, and xp25 reaches the 150 ps
  slew limit at SS at about 3 fF. All 4-input spares are xp75, and the
  2-input gates, inverters and buffers are x2 or x4.
- NOR4 outnumber NAND4 four to one, as in the change.
- Each counter group finds at least twice its change within reach: its own
  counter cluster, the counter clusters of the counters placed beside it and
  the nearest grid clusters. The spare report checks this per group and for
  all groups of a level together.
- The spares add about 1.2% to each level's cells as placed (table above).

A driver's reach is the length of wire that it can add before its output
slew at SS reaches the constraints' limit of 150 ps, with its present load
and the new input pin counted. We take an input slew at the limit, and 0.295 fF/um of wire, 1.7 times the
platform's signal estimate, since the routed spine links read 0.29 fF/um
(r17). The spare report computes the reach of each wire of the change from
these figures (``scripts/spare_reach.py``), with the counter flops' present
load read from the routed SPEF.

.. list-table::
   :header-rows: 1
   :widths: 30 25 20 25

   * - Driver
     - Load at 150 ps (fF)
     - Next pin (fF)
     - Reach (um)
   * - SDFHx1, LVT / RVT
     - 12.2 / 9.7
     - 1.44 (NOR4)
     - 36 / 28, less the present load
   * - NOR4xp75
     - 7.1
     - 1.43 (NAND4)
     - 19
   * - NAND4xp75
     - 11.7
     - 1.99 (NOR2)
     - 33
   * - NOR2x2
     - 20.9
     - 0.51 (AND2, OR2)
     - 69
   * - AND2x2, OR2x2
     - 24.8
     - 1.05 (two BUFx4)
     - 81
   * - BUFx4
     - 48.7
     - about 10 (16 flop inputs)
     - 131

No spare flop is placed. The saturation change needs no state, and a flop added
later would have to hang on a leaf net of the built clock tree, whose skew and
hold padding a metal-only change cannot rebalance. A non-scan flop would also
sit outside every chain and untested, and a dont_touch flop stops the tree
builder, so repairs could resize or remove it. A later change that needs
state gets it from a base-layer revision.

Revision field
~~~~~~~~~~~~~~

Each bit of ``REVISION[7:0]`` is the output of a tie-low cell with a tie-high
cell beside it whose output is open (``sge_metal_bit``, instances
``u_regs.g_metal_revision[N].u_bit.u_tie_low`` and ``u_tie_high``). A
metal-only change sets a bit by moving its net from the low cell to the high
one. The floorplan's first step makes both cells dont_touch by name, because
the floorplan otherwise removes the open tie-high cell as dead logic and its
tie fanout repair gives the bit's load a new tie cell. After global placement
each pair goes onto free sites of the row nearest its loads, side by side and
FIRM, so that no later placement step separates them. Release 1.3 moves bit
0's net to its tie-high cell, which leaves the tie-low cell of that pair
open, and the other seven pairs stay as placed for later steps.

The change's stage
~~~~~~~~~~~~~~~~~~

The change is a flow variant of each revision, ``saturate`` on base and
``coalesce_saturate`` on coalesce, built in ``build/REVISION`` by ``make
change-layout REVISION=...``. The release's own flow and scripts are
unchanged, so make still rebuilds release 1.2's layouts byte for byte, and
their SHA-256 sums (``releases/1.2.sha256``, DEF and netlist of each level
and revision, GDS and SPEF left out because they carry the time they were
written) show it before the change starts. The RTL of the change is a patch
in ``eco/saturate/`` that make applies to copies of the released trees, and
its synthesis serves only as the reference of the equivalence checks.

The lane's stage starts from a copy of the released ``6_final.odb``. It reads
the counters' flops, the events and the spare clusters from the database and
plans every counter before it connects anything. Each wire of the detect
tree and each wire beyond it (the event or gate point to the gate, the gate
to the moved loads, at the top the request to the AND2 and the AND2 to the
kept buffer) is sized from the database and the start's SPEF, as a spanning
tree over the pins, and the stage stops if one would take its driver past
its reach. It then reconnects spares and tie cells only, removes the wires
of the nets that it touched, routes those nets again, globally and then in
detail, and fails if any cell was added, removed, resized or moved, fill
included. It writes the record of its connections (``eco_connections.tsv``),
the prediction and, after the flow's final report, each new net's routed
length and slew beside it. The start's placed database and reports are
copied beside the result, since the change keeps the placement. The lane's
views come next, one corner a session. The released folders are only read,
and their sums before and after the stage show it.

Release 1.3 changed the top the same way. From release 1.4 the top's RTL
differs in more than the counters (section Control changes of the Interface
specification), so the top of each shipped revision is laid out anew by the
top's own flow from the patched RTL, on the base floorplan and against the
changed lane's views and GDS. Its spare fabric is placed again as in release
1.2, and its metal revision is 1 from the RTL. The rules of the top's stage
stay in ``eco/saturate/top_change.mk``, out of the build, and run at commit
f47c2ab. The changed lanes still come from this stage, and ``make
release-sums-check RELEASE=1.3 SUM_LEVEL=sge_lane`` shows that they are
release 1.3's.

The sign-off configurations ``sge_lane_saturate``, ``sge_top_saturate``,
``sge_lane_coalesce_saturate`` and ``sge_top_coalesce_saturate`` include the
locked limits unchanged. The lanes' ``[frozen]`` start is the 1.2 DEF of the
same revision, with ``base_layers``, ``pins``, ``pin_order`` and ``outline``
kept. The tops keep ``pins``, ``pin_order`` and ``outline`` of release 1.0's
floorplan, as the base top of every release does.

The spare report (``make spare-report``) lists every spare by cluster, type
and place, and for each counter group the distances along the new path and
the spares within reach. On a released layout it fails when a spare made at
placement or a revision tie pair is missing from the routed database, or
when a group has less than twice its change within reach. On a changed
layout it reads the change's record. A recorded pin must sit on its
recorded net, a net that a used spare drives may carry only recorded pins,
every other spare must still be tied with its output open, and a set bit of
the metal revision must be on its tie-high cell. Any other connection fails
the report.

For a next change the report counts what is left against one bar: each
counter group still finds one more change of this shape (8 NOR4, 2 NAND4 and
the gates after them) within reach among the unused spares, and each grid
cluster has one spare of every type within a NOR4's reach. Twice the change
can no longer hold where a group has used half of what was within reach, so
the bar is one change, and it is reported rather than enforced, since a next
change may have another shape. After release 1.3, 3 of 6 counter groups of
the base lane, 3 of 7 of the coalesce lane and 1 and 0 of 2 at the tops meet
it. The groups that fall short still hold 4 to 7 NOR4 and a NAND4 in reach
each, about half a change, and every grid cluster of the lanes meets it
(r21).

Limits and configuration
------------------------

The locked limits carry the requirements' clocks and uncertainty, the top's
port budgets, drivers and loads, the routing layers, the IR shares, the SRAM
power and the bench goals.
They plan 48,000 cells for the lane and 28,000 for the top, twice the
requirements' estimates of 24,000 and 14,000. The sign-off's size check
accepts a synthesized netlist of up to 1.5 times that figure (72,000 and
42,000), so it will not flag a netlist that grows past this plan. We hold the
cell count to the budget above in the run records instead. Utilization, SLVT
share, channel width and the IR sum are not in the limits, and our own
scripts check them.

Verification
------------

The self-checking top-level testbench is written from the Interface
specification, independently of the RTL. A reference model built from the
same specification gives the expected beats as case files that the testbench
reads. The lane is tested where it stands, in every copy, and its power
comes from the workload run.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Run
     - Traffic
     - Shows
   * - workload
     - Sustained traffic on every lane, RUN segments of 12 to 40 runs
       emitted dense, ``out_tready`` always high
     - Output rate, printed as ``FIGURE out_beats_per_kcycle`` (at least
       950), and the activity for power
   * - intake
     - Input-bound traffic with few surviving rows
     - Input rate, printed as ``FIGURE in_beats_per_kcycle`` (at least 950)
   * - latency
     - Idle engine with the range queued, DELTA dense, RUN in run form and
       RUN dense with two-row runs, on lane 0 in the westmost column
     - Worst first-beat latency, printed as
       ``FIGURE first_beat_latency_cycles`` (at most 18)
   * - batches
     - An empty batch, a batch ending in a skip, a range touching row
       2^32 - 2, a word that overruns the batch, batches back to back
     - Batch pairing, ``BATCHES`` and ``SEL_ERRORS``
   * - errors
     - Short, long, zero-count and bad-encoding segments, rows past
       2^32 - 1, a disabled or out-of-range ``seg_tdest``, then good traffic
     - ``ERRORS`` and ``DROPS``, and that framing recovers
   * - mask
     - Three lanes enabled with more than 64 ranges a batch, then
       ``LANE_MASK``, ``RUNFORM`` and ``ENABLE`` written in mid-stream
     - No hang, changes applied at a common batch boundary,
       ``STATUS.PENDING``
   * - bank
     - One-beat segments every other cycle over a backlog
     - Drain at one beat a cycle, ``CLASHES``
   * - share
     - Lanes 0, 4 and 5 busy
     - Each busy lane gets 1/k of the beats within 5% over 1,000 cycles
   * - random
     - Legal random traffic with random gaps and ``out_tready`` stalls, fixed
       seeds, and a disable written while segments run ahead of the selection
     - Agreement with the model, order within each column, and a stop at the
       end of the batches already begun
   * - core_reset
     - Core resets in mid-traffic and before, during and after a counter
       read's handshake, a reset of the minimum length, a segment valid in
       the first cycle after release, a broken stripe rule
     - Empty queues, ``apb_pslverr`` on the interrupted read, a correct next
       read, no lost beat after release, ``STATUS.STALL`` cleared
   * - apb_reset
     - APB resets in mid-stripe, an APB access in the first cycle after
       ``presetn`` rises
     - Accepted segments complete, defaults applied at the boundary
   * - tlast
     - A dense DELTA 64-row segment under the single range [0, 8), and a
       segment with no surviving row
     - The empty ``out_tlast`` beat, and nothing sent for the second

Each ``FIGURE`` line is printed by its own run only, because the sign-off
takes a figure from the workload run first.

Sign-off runs on both levels and both revisions, in ``func`` and ``shift``,
at SS, TT and FF. It checks the testbench on the RTL and netlists, coverage
and mutants, equivalence, crossings, timing, the layout, IR drop, DRC and
LVS. Our own scripts cover the rest:

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Script
     - Checks
     - Bound
   * - Flat timing
     - Each level's final netlist and parasitics linked flat, at SS and FF in
       ``func``, on paths between registers (the top's sign-off judges the
       port paths, whose budgets it counts from the top's port registers)
     - No negative setup or hold slack, 6 ps hold on lane port paths
   * - Scan shift simulation
     - A pattern shifted through each of the 4 lane chains on the lane's
       routed netlist, and through each of the 16 top chains on the top's
       routed netlist with the six lanes inside
     - Every bit arrives after its chain's length
   * - Four-state reset simulation
     - The RTL from an unknown start through each reset
     - No unknown on ``seg_tready``, ``sel_ready``, ``out_tvalid``,
       ``out_tkeep``, ``out_tlast``, ``out_tuser``, ``out_tdest``,
       ``scan_out``, ``apb_pready`` or ``apb_pslverr`` after reset
   * - Utilization
     - Base netlist's cell area, scan flops counted, over the lane's core less
       its macros
     - 51% for base, near 55% reported for coalesce
   * - SLVT share
     - SLVT cells over all cells as placed, each level
     - At most 35%
   * - Channels
     - Gaps between side-by-side lanes in the placed top
     - At most 12 um
   * - IR sum
     - Lane's worst static drop plus the top's at the lane pins
     - At most 3% per rail
   * - Floorplan checker
     - The placed design and the flow's settings against this plan: pin
       sides and layers, macro orientation, keep-outs, routing layers,
       chains and their domains, the top's aspect ratio
     - As this plan
   * - Spare report
     - Every spare made at placement, in the routed layout, tied and open as
       made; each counter's saturation change assigned to spares by place;
       the revision's tie pairs
     - Every wire of the change within its driver's reach, twice the change
       within reach of each counter and all counters at once. On a changed
       layout, exactly the change's recorded connections, and what is left
       against the bar for a next change (reported)
   * - Release sums
     - DEF and netlist of the rebuilt 1.2 layouts against
       ``releases/1.2.sha256``, before the change starts
     - Equal

Every landing runs the lock, design and bench checks, the flow through global
placement with the early sign-off of each level, and the equivalence of that
netlist with the RTL. Mutants count from the first landing whose testbench
passes and coverage from RTL freeze. Until the design is signed off, each miss
stands in the pending list with its figure.

Status
------

Release 1.0 (r16) signed off both revisions at both levels. Release 1.1
kept its outlines and pins, with the lane's scan chains stitched along the
built clock tree and its SRAMs clocked from higher in the tree (r17, r18).
Release 1.2 adds the spare cells, the metal revision field and the top's
count-enable cells in the same outlines and pins. A ``make signoff`` from a
fresh clone of its commit signed off both revisions at both levels, each
base level with its pins held to release 1.0's floorplans, ran every own
check including the spare report and wrote the hand-off of both revisions,
and ``signoff run --release`` passed at all four (r19). A first run one
commit earlier had stopped at the base top on the slew limit, which the top's
repairs now meet with 20% in hand. The metal-only trial on the released lane
passed every check that a metal-only change needs (r20). Release 1.3's
change was built on release 1.2's layouts rebuilt from a fresh clone, equal
to their committed sums, and its four changed levels were signed off with
their own checks in that clone (r21). Release 1.3 comes from a fresh clone
of its commit, in which all eight levels passed the sign-off, every own
check passed at all four revisions, the hand-off of all four was written
and ``signoff run --release`` passed at the four changed levels (r22).
The make was ended once by a restart of the shell that held it, with no
check failed, and its remaining part was finished in the same clone with
nothing changed. Release 1.4 mends control changes in the top's RTL, so the
tops of both shipped revisions are laid out anew and the lanes stay release
1.3's. A fresh clone of its commit signed off both revisions at both levels
with every own check and wrote the hand-off of both, after five earlier
clones had stopped on faults of the make, on one setup path and one slew
limit at the new tops and on one input path in flat timing, each mended by
its own commit (r23). Release 1.5 mends control changes again in the top's
RTL, and a fresh clone of its commit signed off both revisions at both
levels in the same way, with every own check and the hand-off, and
``signoff run --release`` passed at all four levels (r24). Release 1.6
keeps the count of a column that kept sending across a disable, again in
the top's RTL, and a fresh clone of its commit signed off both revisions at
both levels in the same way, with every own check and the hand-off, and no
cell swap at either top (r25). The figures below are release 1.6's, from
the sign-off, in ps:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Level
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - Lane, base
     - +48.1
     - +143.1
     - +195.8
     - +30.6
     - +17.2
     - +7.6
   * - Top, base
     - +28.8
     - +109.1
     - +149.0
     - +33.4
     - +21.4
     - +11.2
   * - Lane, coalesce
     - +23.9
     - +139.9
     - +198.3
     - +30.6
     - +16.9
     - +9.7
   * - Top, coalesce
     - +21.8
     - +106.1
     - +146.9
     - +27.9
     - +15.9
     - +9.8

Base and coalesce stand for the shipped revisions ``saturate`` and
``coalesce_saturate``. Slacks are in ps and come from ``func``. In ``shift``
hold is the same, and setup has at least 0.66 ns to spare at the 10 ns shift
clock. The testbench passes all twelve runs at both levels with 100% line
and branch coverage. The mutant check catches 29 of 30 mutants in the lanes,
and 28 of 30 and 27 of 30 at the new tops (20 of 20 in control logic). No
run yet catches the two survivors that both tops share, and the third, at
the coalesce top, changes only a register read that never reaches the core
(r25).

RTL freeze
~~~~~~~~~~

The RTL is frozen at the commit of r09. From then on an RTL change needs a
reason from a report, a review or a failing test. The lane's outline comes
from 51% utilization of the base netlist, 4,863.0 um2 of standard cells with
the scan flops counted over a core of 13,168.2 um2 less 3,627.2 um2 of
macros, which gives 50.97%. The top follows from the lane:

.. list-table::
   :header-rows: 1
   :widths: 12 24 16 24 16

   * - Level
     - Die (um)
     - Die area (um2)
     - Core (um)
     - Core area (um2)
   * - Lane
     - 146.880 x 92.880
     - 13,642
     - 145.152 x 90.720
     - 13,168
   * - Top
     - 470.880 x 241.920
     - 113,915
     - 469.152 x 239.760
     - 112,485

