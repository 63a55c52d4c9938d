Rivanna-SGE plan review
=======================

The plan was reviewed before design work by reviewers who had no part in it
and who had only the requirements and the plan. They worked concrete cases
through it and recomputed its budgets, and each row below is a fault shown
with its failing case. Cases R1 to R12 come from that review and S1 to S5
from a second review of the plan. Cases T1 to T4 were found later, while the
plan was written out in full, and cases L1 to L3 by the testbench and the
first top placement once the RTL existed. Cases M1 to M6 are faults of
method found after the base revision was signed off, in how the outline was
derived and how our own checks and records judged the design. Cases C1 to C9
come from the review of the coalesce revision's change, which got the same
review as the plan: C1 to C5 were found while its tests were planned, and C6
to C9 by reviewers who had no part in the change and had only the
requirements, the plan's section Revisions and the Interface specification.
Cases A1 to A5 come from the review of the area and power recovery plan of
release 1.1, by one reviewer who had the requirements, the plan, the run
records and the configurations. Cases B1 to B5 come from the review of the
spare-cell and metal-only change plan of release 1.2, by one reviewer who had
the requirements, the plan, the released RTL, flow and run records. Cases D1
to D5 come from the review of the saturation change of release 1.3, by one
reviewer who had the requirements, the plan, the released RTL, testbench,
flow, trial record and the sign-off command's notes. Every case was
accepted, and the plan, the Interface specification, the RTL or the scripts
now carry the fix.

The last column names what covers each case. A bench run that is named
alone passes on the RTL, and a run ID refers to the run records. Where the
covering check has not been run yet, the row says so. Bench runs are named
as in the plan's section Verification.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - High
     - A batch with no selected row, or one that ends in a skip, yields only
       an empty range, which the decoder drops together with its
       ``sel_last``. The lane then pairs batch 1's ranges with batch 0's
       rows, emits unselected rows, and loses or hangs on batch 1. A range
       ending at row 2^32 - 1 wraps its hi to 0.
     - Every ``sel_last`` puts a batch-end entry (lo > hi) into each enabled
       lane's range queue, and the merge pairs it with the header's
       last-of-batch flag. A batch holds at most 2^32 - 1 rows, and a word
       that overruns it is an error.
     - Bench run batches. The random run covers it too but fails for now
       (case L3)
   * - R2
     - High
     - A three-column query on 8 lanes. Lanes 3 to 7 get no segments and
       never return range credits, so after 64 ranges the broadcast stops,
       and the segment stream behind it.
     - A lane-enable mask. The decoder waits only for enabled lanes, and
       disabled lanes take nothing. The stripe rule requires every enabled
       column to cover every stripe.
     - Bench run mask
   * - R3
     - High
     - In run form the first beat waits for 8 records. Eight runs under one
       range take 23 cycles, and one-row runs in dense form 31, against 18.
     - A segment's first beat closes one cycle after its first entry,
       partial if need be.
     - Bench run latency, 16 cycles at worst
   * - R4
     - Medium
     - One-beat segments every other cycle meet the reader on its own bank
       each time. The writer wins, so the lane drains at half rate.
     - In a cycle with no write the reader reads both banks into a two-beat
       buffer.
     - Bench run bank, ``CLASHES``
   * - R5
     - Medium
     - With lanes 0, 6 and 7 busy, hops that weight by position give lane 0
       half the output and lanes 6 and 7 a quarter each, where round-robin
       gives a third each.
     - A registered request vector along the spine, and hops that weight by
       requesting lanes.
     - Bench run share
   * - R6
     - High
     - A core reset during a counter read leaves the request up and
       ``apb_pready`` low for the whole reset, or returns 0 without
       ``apb_pslverr``, or mixes old and cleared bits.
     - ``rst_n`` is synchronized into ``pclk`` and such a read ends with
       ``apb_pslverr``. The read's hold register has no reset.
     - Bench run core_reset
   * - R7
     - High
     - An APB reset alone leaves the core's copy of ``ENABLE`` at 1, and a
       forced stop in mid-segment or mid-batch leaves a lane waiting
       forever.
     - ``presetn`` is synchronized into ``clk`` and brings the defaults to
       the core. How they apply was changed by S3.
     - Bench run apb_reset
   * - R8
     - High
     - A segment whose beats disagree with its run count, a run count of 0
       or an unknown encoding shifts the lane's framing, and every later
       segment is wrong until reset. A ``seg_tdest`` of 6 or 7 with 6 lanes
       waits forever.
     - ``seg_tlast`` is stored beside the banks and a segment ends on it.
       Mismatches are counted errors (missing runs are empty, extra beats
       are dropped). A bad or disabled ``seg_tdest`` is dropped through its
       ``seg_tlast`` and counted.
     - Bench run errors
   * - R9
     - High
     - At about 1.6 W/mm2 (2.2 over the lane rows), one feed point per bump
       reads 2.8 to 3.7% in the top alone, over its share and over the 3%
       total.
     - Each bump is a row of feed points along its pad on the M9 straps. The
       shares are 0.8% for the lane and 2.2% for the top.
     - Sign-off IR drop at both levels and the IR-sum script, not run yet
   * - R10
     - Medium
     - Lane views written with a driving cell on ``clk``, or with several
       corners in one session, read hold about 23 ps better than flat
       timing, over about 4,500 lane-to-top endpoints.
     - Views per corner, each in a session of its own, from constraints
       without a driving cell. Flat timing is the reference, and the lane
       keeps 6 ps of hold margin on its port paths.
     - Flat-timing script at SS and FF, against the top's sign-off. In r09
       hold agreed within 4 ps, but the views read lane-to-top setup 37 ps
       better at SS (+98.1 against +61.2 ps). With the lanes' clock two
       buffers later (r10) all four boundary groups agree within 13 ps
       (lane-to-top setup +87.3 against +74.1 ps); the cause of the earlier
       gap was not found
   * - R11
     - Medium
     - About 686 SRAM inputs per lane need hold buffers (about 3,400 cells),
       which the synthesis count and the utilization leave out, so 8 lanes
       land near 233,000 cells as placed.
     - ``N_LANES`` is chosen on the count as placed, which gave six lanes.
       The SRAM clock pins are hung on the register tree after it is built.
     - r01 to r03 for the choice, r04 and r05 for the latest counts. The
       hold buffers come with the clock trees, not built yet
   * - R12
     - Medium
     - With 6 lanes of 100 x 90 um the top is 1.4:1, not 2:1.
     - The lane's aspect ratio is chosen with ``N_LANES``. The lane is now
       146.9 x 92.9 um and the top 470.9 x 241.9 um (1.95:1).
     - r05, floorplan checker, channels script
   * - S1
     - High
     - A dense DELTA segment of 64 rows under the single range [0, 8). Its
       first beat leaves with rows 0 to 7 one cycle after its first entry,
       before the lane knows that no later row survives, so no beat of the
       segment carries ``out_tlast``.
     - An empty beat (``tkeep`` 0, ``out_tlast`` 1) follows when the
       segment's last beat has already left without ``out_tlast``. A segment
       with no surviving row sends nothing. Fixed in the Interface
       specification, section Output, and in the trim unit.
     - Bench run tlast
   * - S2
     - High
     - ``LANE_MASK`` goes from 0x01 to 0x03 after batch 1's ranges have gone
       to lane 0 alone. Applied at once, lane 1 takes batch-1 segments with
       no batch-1 ranges and pairs its data with batch 2's ranges.
     - Control changes apply only at a batch boundary common to both
       streams. Every column counts its own batches by its last flags,
       dropped segments included. A column that has sent nothing while
       disabled joins at a batch that the Interface specification's section
       Control changes names, and a column that has kept sending is enabled
       only once it is level with the selection, also across a disable.
     - Bench runs mask, change_hold, change_late, change_example,
       change_join, change_busy_port, change_disable_mid, change_keep_late,
       change_join_window, change_keep_ahead, change_disabled_restart and
       change_keep_restart
   * - S3
     - High
     - An APB reset in mid-stripe. The segment port closes, the lanes without
       data fill their range queues and stop the broadcast, and lane 0 never
       gets the rest of its ranges, so the accepted segments hang.
     - The APB reset's defaults are a pending change under the same rule, so
       the segment port stays open for batches already begun.
     - Bench run apb_reset
   * - S4
     - Medium
     - With coalescing, a RUN segment whose first two surviving runs both
       have value 5 gives one record or two, depending on whether a stall
       lets the first beat close before the second run arrives. The records
       and the merge count depend on stalls.
     - Not built yet (revision coalesce). The rule is in the plan, section
       Revisions: merging depends on the data only, the first beat carries
       exactly the segment's first record, merging starts after it, and a
       later beat closes only when its last record cannot grow any more. A
       lane counter counts merges.
     - Planned for the coalesce revision, random run with and without
       stalls giving the same beats
   * - S5
     - Medium
     - Counted from the clock port, the output budget of 445 ps also has to
       hold the clock insertion delay to the ``out_*`` flops at the far east
       end of the top.
     - Port budgets count from the mean clock arrival at the registers, as
       the sign-off measures them, and its clock check holds the port
       registers within 5% or 30 ps of that mean. The ``sel_ready`` flop
       stays at the north edge beside its port. The rule is in the plan
       (Budgets, Timing).
     - The top's sign-off timing at its first routed run, not run yet
   * - T1
     - High
     - The top's segment input leaves reset as soon as the synchronizer
       releases, and the lanes two stages later. A header held valid from
       the first cycle after release is accepted and forwarded to a lane
       still in reset, so it is lost and the lane frames the first payload
       beat as a header.
     - The port handshake outputs are also gated by the synchronizer's
       output, so they drop at once. Since r04 the lanes leave reset two
       cycles after the top's core, and the top opens its ports only after
       every lane's ``sts_idle`` has been high for 4 cycles (plan, Reset
       pipeline).
     - Bench run core_reset, four-state reset simulation
   * - T2
     - Medium
     - The ``pclk`` copy of ``rst_n`` built as a plain two-flop
       synchronizer. A core reset of the minimum 16 cycles (15 ns) during a
       counter read is acted on in ``pclk`` 20 to 30 ns after it starts,
       while the core leaves reset about 19 ns after. The core answers the
       interrupted read's request, which is still up, and its acknowledge
       completes the next read, of another address, with the wrong counter.
     - The ``pclk`` copy of ``rst_n`` asserts asynchronously, so the request
       falls within about 10 ns, while the core leaves reset about 19 ns
       after ``rst_n`` falls at the earliest (plan, Clocks and resets).
     - Bench run core_reset, with a minimum-length reset in a handshake and
       a read of another counter right after it
   * - T3
     - Medium
     - The plan gave no keep-out around the macros. With the flow's stock
       halo of 10 um, the four macros of a lane of about 106 x 89 um block about
       2,590 um2 around them and leave about 2,780 um2 for 2,700 um2 of
       logic, before the hold buffers and the scan swap add about 560 um2.
     - A keep-out of 2 um around every macro (plan, Floorplan).
     - r01 placed the lane with it, and the floorplan checker measures each
       macro's clearance
   * - T4
     - Medium
     - Pin counts against their edges at the pin placer's default spacing of
       two tracks. The 621 pins of the lane's east half (output, status,
       configuration, scan out) on M5 need 59.6 um of the 41.7 um between
       the middle and the range register file. The top's 583 output pins on
       M4 need 56.0 um of the 50 um spine end.
     - Pins may take consecutive tracks, and the pin scripts place every pin
       themselves (plan, Pins). The six-lane lane has 63.3 um a half, but the
       top's output pins still need the fix.
     - r01 and r02 placed every pin, and the floorplan checker holds pin
       sides and layers
   * - L1
     - High
     - The first top placement (r02), traced back in r05. The RTL put lanes
       c and c + ``N_LANES``/2 in gather column c (c and c + 3 with six
       lanes), while the floorplan puts lanes 2c and 2c + 1 there, so most
       lanes' 581-bit outputs crossed columns to reach their hop. Repair hung
       about 18,600 buffers on lane outputs, and the top placed at
       -450.6 ps WNS with 64,276 cells.
     - The gather maps column c to lanes 2c and 2c + 1, as placed. Each hop is
       a two-entry queue with its write selects planned a cycle ahead and
       registered in copies of 32 bits.
     - r05, +40.4 ps WNS and 35,261 cells at placement. Bench run share
   * - L2
     - Medium
     - The four-state reset simulation from an unknown start. After
       ``rst_n`` has acted, ``out_tvalid`` is low but ``out_tkeep``,
       ``out_tlast`` and ``out_tuser`` stay unknown, because they come from
       gather entries and lane output registers that have no reset.
     - The output's control fields (keep, last, user, dest) are masked with
       ``out_tvalid``.
     - Four-state reset simulation
   * - L3
     - High
     - The random run writes ``ENABLE`` = 0 while segments run ahead of the
       selection (case p0, disable in cycle 507). The header of segment 126,
       for column 2 in batch 5, is taken in cycle 1223 with the change still
       pending. ``seg_tready`` is registered and the column arrives only with
       the header, so the port cannot refuse it as the Control changes rule
       then required, and the engine never stops with nothing pending
       (``STATUS`` stays at 0x3F08).
     - The Interface specification (Control changes) now lets such a header
       wait in the port's two-beat input buffer with ``seg_tready`` low
       behind it, and go on under the new values once the change applies.
     - Bench run random, which fails until it checks the new wording
   * - M1
     - Medium
     - The lane's outline was derived for 51% and its height and width were
       then both rounded up, to 149.040 x 92.880 um, which is 49.9%. The
       targets script accepted anything within 2 points, so the outline
       missed the plan's 51% with every check passing.
     - The height keeps its 2.16 um step and the width is solved for 51% at
       that height on its 0.432 um step: 146.880 x 92.880 um, 50.97%. The
       outline script stops beyond half a point, and the targets script
       judges 51% within half a point.
     - Targets test of a 50.0% lane; targets script on the r10 layout
       (fails, 49.9%); r13
   * - M2
     - Medium
     - Flat timing printed the top's port paths as not judged, and read
       them at -17.2 ps at SS (r10), because it counted the port budgets
       from the mean clock arrival of every register, lanes included, where
       the top's sign-off counts from the top's own registers.
     - Flat timing holds the lanes' clock pins while it reads the
       constraints, so the budgets count from the top's registers, and it
       judges setup and hold from inputs and to outputs at SS and FF.
     - Flat timing tests (an input and an output budget that miss); r13
   * - M3
     - Low
     - The README compared logic cells with the specification's "about
       206,000 cells as placed", which hid 37% of growth in buffers.
     - The README gives cells as placed against 206,000, with logic cells
       beside, and lists the difference as a miss. The plan's section
       Budgets says where the buffers go.
     - r11 (buffer classes), r13
   * - M4
     - Low
     - With six lanes the design holds 24 SRAM macros, where the
       specification's count of 32 assumes eight, and the README did not say
       so.
     - The README's targets table gives 24 against 32, with the trial
       synthesis that chose six lanes.
     - r03
   * - M5
     - Medium
     - Seven mutants survived the bench (r09), five claimed equivalent at the
       ports on simulation alone and two reachable only past a counter's
       2^25 or 2^31.
     - Own runs preset the long counters near their wrap and read them over
       APB, and a check bound to every clock gate holds that it passes the
       clock while ``scan_en`` or ``test_mode`` is high. The sign-off's bench
       refuses a bind into the design and already holds its twelve runs, so
       these run as ``make mutant-tests``. They kill three of the seven; the
       other four stay listed as unproven.
     - ``make mutant-tests`` (r12)
   * - M6
     - Low
     - Lane-to-top setup read 13 ps better through the lane's views than
       flat (r10, 37 ps in r09).
     - Not reproduced: on the layout kept from r10 the two agree within
       0.7 ps on every boundary group at SS and FF, the worst path compared
       arc by arc. The earlier figures came from different layouts.
     - Flat timing against the top timed with views, r13
   * - M7
     - Low
     - The equivalence proofs of the four unproven mutants had never run.
       Their references stopped at the clock gate and reset bypass cells,
       whose RVT libraries the proof script did not read.
     - The script reads those libraries. Where a mutant differs only at a
       memory's pins, the lane is proved with the memories as behavioural
       models. No proof has settled any of the four yet, so they stay
       unproven.
     - ``make mutant-proofs``, r15
   * - C1
     - Medium
     - The planned stall comparison fails on correct RTL. A RUN segment in
       run form with runs (5, 4 rows) and (6, 4 rows), range [0, 4) queued
       and the batch end 5 cycles later, gives two beats without stalls (the
       first without ``out_tlast``, then an empty ``out_tlast`` beat) and
       one beat with ``out_tlast`` when ``out_tready`` is held low.
     - The two plays are compared on records and segment ends per column,
       where ``out_tlast`` on a beat and an empty ``out_tlast`` beat after it
       are the same end, and ``OUT_BEATS`` is checked against the beats
       taken in each play. The Interface specification gives this example.
     - Coalesce bench runs ``coalesce_random`` and ``coalesce_directed``
       (the case itself), r14
   * - C2
     - High
     - ``MERGES`` cannot be read: the top's decode accepts 6 lane counters,
       so a read at 0x118 ends with ``apb_pslverr``, which the bench
       requires. Both revisions return the same ``REVISION``.
     - The coalesce revision decodes 7 lane counters, reads ``REVISION`` as
       0x00000200, and moves the unmapped-address test to ``k`` = 7 (0x11C).
       The Interface specification gives its register map.
     - Coalesce bench run errors; a copy with counter 7 mapped fails it;
       coalesce top sign-off, r14
   * - C3
     - Medium
     - Random values are random 32-bit words, so no planned run has two
       different runs of equal value. An RTL that merges only pieces of one
       run and never compares values would pass.
     - Directed cases with equal values across an unselected run and a
       zero-length run, right after a full beat of 8 records and at the
       first-record exception, and the coalesce random phases draw values
       from a small set.
     - ``coalesce_directed``, ``coalesce_random``; a copy that merges only
       pieces of one run fails 5 runs
   * - C4
     - Medium
     - Under the first-record exception one run (value 5, rows 0 to 9) with
       ranges [0, 2) and [4, 6) gives {5, 2}, {5, 2} and ``MERGES`` 0, which
       the host could take for a fault.
     - The exception stays, because the 18-cycle first-beat latency needs
       it. The Interface specification states it, with examples, in the
       record rule and in the run format for the host.
     - ``coalesce_directed``; a copy that merges into the first record
       fails 9 runs
   * - C5
     - Medium
     - The workload run is dense only, so the coalescing logic is idle in
       the activity that gives power and IR drop.
     - The coalesce revision takes its power from ``coalesce_workload``,
       sustained run-form traffic with a fifth of DELTA segments, and the
       plan describes the base workload as it is.
     - Coalesce sign-off, power and IR, r14
   * - C6
     - Medium
     - The existing run-form cases already hold 93 merges (batches, errors,
       mask and random), so a coalesce bench checked against the base
       expected files fails correct RTL, for example lane 0, segment 28 of
       random p1, where {0x852B2C34, 9} and {0x852B2C34, 12} become one
       record of 21 rows.
     - The model's coalescing mode gives every existing run its own expected
       files for the coalesce revision, with a ``MERGES`` word for each lane.
     - Coalesce bench, every run
   * - C7
     - Medium
     - The rule overrides the Interface specification's "a beat closes when
       it is full" only in the plan. Runs of one row with values 1 to 9 and
       then 9 again give {9, 1} {9, 1} or {9, 2} by the two texts.
     - The Interface specification's coalesce section gives the run-form
       beat rule: a beat of 8 records stays open while its last record
       grows.
     - ``coalesce_directed`` (equal value right after a full beat)
   * - C8
     - Low
     - "Adds its rows" and what ``MERGES`` counts can each be read two ways:
       the intersection's rows or the run's, and every joining intersection
       or only a different run.
     - The plan and the Interface specification speak of intersections: an
       intersection adds its own rows, and ``MERGES`` counts intersections
       merged into the record before them, within a segment.
     - Model tests; coalesce bench against the model
   * - C9
     - Low
     - A run-form workload for power cannot also carry the output-rate
       figure, because run form packs up to 8 records a beat and the traffic
       is then bound by the input (about 557 beats per 1,000 cycles).
     - The dense workload run keeps ``FIGURE out_beats_per_kcycle``, and the
       run-form workload is a run of its own without a figure.
     - Coalesce bench run list
   * - A1
     - High
     - The lane outline was solved again from the current base netlist on a
       0.432 um width step, and the top was sized from the lane's LEF. An RTL
       change of some 60 cells moves the lane's width, the top's die and
       every pin, and the coalesce frozen check still passes, because it
       compares with the new base.
     - The floorplan scripts take release 1.0's die and core as fixed
       figures and report the netlist's utilization in them. Each base
       configuration is frozen (pins, pin order, outline) against release
       1.0's floorplan, built from commit 4b1d4dc by
       ``make release-1.0-floorplans``.
     - Frozen check of both base levels in r18; the check fails on a lane
       with one pin moved by 0.432 um (r17)
   * - A2
     - High
     - Sign-off hold at FF was +9.2 ps (lane) and +9.7 ps (top) with the
       flow's 10 ps margin, so the flow-to-sign-off difference on the worst
       paths looks like 1 ps. A margin set to that leaves padded endpoints
       near 0 ps, and the coalesce layout or the next one goes negative.
       Scan links are timed in the shift mode.
     - Margin per class from ``make hold-classes``: the worst difference per
       endpoint over both revisions (up to 4.8 ps in the lane, 6.3 ps on the
       top's scan links in shift), plus 2 ps. Neither level gained from it,
       so both keep 10 ps.
     - Hold at FF per class in r17; sign-off hold in both revisions and flat
       timing in r18
   * - A3
     - Medium
     - The port-register clock rule does not bound the SRAM clocks. Freeing
       an SRAM input's hold at FF needs about 33 ps of earlier macro clock,
       which costs as much setup at SS on the write path, where the payload
       banks carry 1,092 setup buffers and the lane's setup is +25.3 ps.
     - The macros' input paths had at least 317 ps of SS setup slack and
       their read paths 260 ps (estimates, typical-only views), and the
       lane's worst path is in the delta unit. The macros' clocks come from
       one or two levels higher in the tree. The payload banks' setup
       buffers come from the placer's slew repair, not from setup (r17,
       trial c).
     - Macro path slack and hold buffers in r17; lane setup at SS in r18
   * - A4
     - High
     - M5 and M7 run north-south, so a range of M4 to M7 leaves the spine's
       east-west links only M4 and M6, which the plan's 980 wires nearly fill.
       All 1,769 long nets on M4 and M6 overflow, and their buffers are
       placed before any layer is assigned.
     - The capacity at the busiest cut was budgeted (800 M4 and 518 M6
       tracks after adjustment), and 1,516 long links got M4 to M6 in two
       trials. Both failed setup at global route (-34.1 and -30.2 ps), so
       neither landed, and the plan's section Budgets says why.
     - Global-route trials t1 and t2 in r17
   * - A5
     - Medium
     - A script comparing the hand-off LEFs with release 1.0's repeats the
       sign-off's frozen check and needs 1.0's LEFs, which a fresh clone
       lacks.
     - No own comparison. The sign-off's frozen check runs against release
       1.0's floorplans, which make builds from that release's commit.
     - Frozen check of both base levels in r18, on a fresh clone
   * - B1
     - High
     - A spare scan flop made after the lane's stitch is counted by the
       restitch after the tree, which requires every scan flop on the four
       chains, and the tree stage stops. One made before the stitch joins a
       chain with its clock tied, and the top's stitch stops on a flop
       clocked from nothing.
     - No spare flop. The next change needs no state, and a flop added later
       would hang on a leaf of the built tree that a metal-only change cannot
       rebalance (plan, section Spare cells and metal-only changes). Spares
       are made after the stitch and hold only gates and tie cells.
     - Tree stage and scan shift simulation of both levels in both revisions
       with the fabric in, r19
   * - B2
     - High
     - The floorplan's tie fanout repair gives the ``REVISION`` bit's load a
       new tie and deletes the tie in use, and deletes the unused tie of each
       pair outright. ``REVISION`` still reads 0x100 and 0x200, so every check
       passes, but stepping a bit later needs a tie cell that is not there.
     - Both cells of each pair are instantiated in the RTL, made dont_touch by
       name in the floorplan's first step and placed side by side, FIRM,
       after global placement. The spare report checks each pair in the
       routed database and fails when a cell is missing.
     - Spare report on the routed 1.2 layouts of both revisions in r19; its
       fault run with bit 0's tie-high cell deleted fails, r19
   * - B3
     - High
     - The kit's flops give only QN, so all-ones of a counter is 8 NOR4, 2
       NAND4 and a NOR2 on QN. A mix counted on Q carries 24 NOR4 where a
       base lane needs 48, and NOR4xp25 reaches the slew limit at SS at about
       3 fF, some 8 um of wire.
     - The mix is counted on QN (112 NOR4 and 28 NAND4 in a base lane) with
       every 4-input spare in xp75. Reach is worked out per driver from its SS
       slew at the 150 ps limit and 0.295 fF/um of wire, and the spare report
       holds every wire of each counter's change to it, with twice the change
       within reach of each counter and all counters at once.
     - Spare report distances in r19; the trial's electrical and slack
       checks in r20
   * - B4
     - Medium
     - A trial judged by the frozen check alone passes a spare NOR4 routed
       12 um to its load or wired on the wrong sense of QN, and the later
       change fails electrical or equivalence where no cell may change.
     - The trial has its own configuration, with the resynthesized
       one-counter RTL as the synthesized netlist, and runs frozen, equiv,
       rtl, routing, electrical, slack, parasitics, DRC and LVS. Antenna is
       not applicable in this kit. The route time is recorded.
     - Trial record r20: every check passes, route 2.1 s
   * - B5
     - Medium
     - The top's synthesis and floorplan depend on the lane's views and its
       GDS on the lane's GDS, so an ECO'd lane written in the 1.2 lane's
       paths makes the 1.2 top out of date. Make rebuilds it on the new
       lane, the top ECO's frozen start is no longer the released top, and
       1.2's hand-off is overwritten.
     - The metal-only change is a flow variant of its own with its own build
       folder and lane views, which its top reads (plan, section Spare cells
       and metal-only changes). The trial writes only into its own folder
       and sums the released lane's outputs and views before and after.
     - r20 for the lane (13 files unchanged), and r21 and r22 for both
       levels of both revisions (19 released files each unchanged)
   * - D1
     - High
     - The saturation tests were planned through the sign-off's bench, which
       may not reach inside the design, already has its twelve runs and is
       flattened for mutants and netlists. Its preset binds lane counters 0
       to 5 and ``DROPS`` only, so no run would show a counter held at all
       ones, and every mutant in the new logic would survive.
     - Own simulations. On the patched RTL of both revisions every counter,
       ``SEL_ERRORS`` and ``MERGES`` included, is preset by hierarchy, and on
       the changed netlists the counter flops are loaded through the scan
       chains. ``REVISION`` is checked in the existing bench runs of the
       patch, and own mutant runs answer the new logic's mutants.
     - ``make saturate-sim`` (CI) and ``make saturate-gates`` (r21, r22),
       each failing on release 1.2's RTL and netlists; own mutant runs, 30
       of 30 killed
   * - D2
     - High
     - The rebuilt 1.2 starts were to be proved equal to the release by
       sums of the hand-off, but no 1.2 manifest was committed, the hand-off
       sums neither ``6_final.def`` nor ``6_final.odb``, and the GDS and SPEF
       carry the time of writing, so the comparison fails on every clone or
       proves nothing.
     - SHA-256 sums of release 1.2's ``6_final.def`` and ``6_final.v`` at
       both levels and revisions, built from commit 5765c36, are committed
       in ``releases/1.2.sha256`` (``make release-sums``), and the release
       run checks its rebuilt starts against them. GDS and SPEF are left out.
       Release 1.3 writes the same sums for its own layouts.
     - r21 and r22: the eight rebuilt files match before the change
   * - D3
     - Medium
     - The spare report fails on a correct change, because a used spare is
       off its tie net and connected, bit 0's low tie cell drives nothing and
       its high one is connected, and twice the change within reach cannot
       hold where ``DROPS`` had exactly four NAND4 and the base lane 13 for
       12 needed.
     - On a changed layout the report reads the change's record of
       connections, accepts exactly those, fails on any other, checks the
       unused spares as before and reports what is left against the plan's
       bar for a next change.
     - Spare report on the four changed layouts in r21 and r22; its fault
       run with one unrecorded connection fails at both levels of both
       revisions
   * - D4
     - Medium
     - The reach rows cover only the detect tree, so the wires that the
       change adds beyond it (the event's QN to the OR2, the OR2 and INV to
       the moved loads, 13 of them for ``SEGMENTS``, and at the top the
       request to the AND2 and the AND2 to the kept buffer) are never
       predicted, and a slew or setup miss shows only at sign-off, where no
       cell may be resized.
     - The change's stage sizes every new wire from the database and the
       start's SPEF before routing and stops on one beyond its driver's
       reach. After routing it writes each new net's routed length and slew
       beside the prediction.
     - The stage's prediction and routed records in r21, equal in r22
   * - D5
     - Low
     - The plan's table of reconnected cells gave 75 and 88, where five
       counters of 12 and ``SEGMENTS`` with its inverter of 13 make 73, and
       ``MERGES`` brings 85.
     - Table corrected.
     - r21: 73 spares used in a base lane, 85 in a coalesce lane, 24 at each
       top
