r17: where the inserted cells come from, and what took them out
================================================================

Release 1.0 (r16) places 39,241 cells a lane and 44,720 at the top, against
29,228 and 24,829 of logic and registers. This run record collects the trials
of release 1.1, each judged on the flow's final stage (lane) or at global
route (top), and counted with ``make buffer-classes``. Every lane trial
starts from release 1.0's placed lane and every top trial from release 1.0's
floorplan, so only the change named in its row differs. All runs used
release 1.0's outlines and pins.

Lane
----

About 1,750 of the lane's hold buffers sat on scan links. The placement
stitches the chains by location before the clock tree exists, so the two
flops of a link mostly hang on different leaves, and the 30 ps skew bound
then needs padding. We stitch the chains again after the tree, leaf by leaf
in the order of the tree, in the placement's lengths (1847, 1848, 1847,
1848), so that the chain report, the scan simulation and the top's stitching
stay valid. Links across leaves fell from 3,002 to 266, and the chain wire
grew from 11,833 to 13,653 um.

The first version ended each chain wherever the walk through the tree ended.
The lane's ``scan_out`` arcs at SS grew from 513 to 629 ps, and the top, which
times the scan ports in its functional constraints too, failed setup by 46 ps
after its tree and spent about 1,600 more hold buffers at global route. Each
chain now starts and ends at its flop nearest to its scan pins.

The SRAM inputs took the next 600 hold buffers. Each macro was clocked about
23 ps after the flops that write it, against a hold time of 50 ps. An
analysis session on the r16 layout (estimates, since the macros have typical
views only) read at least 317 ps of SS setup slack into every macro and
260 ps out of it, so the macros can be clocked earlier. Their clock buffers
now take the clock two levels higher in the tree for the register files and
one level for the payload banks, which moves them about 50 ps and 30 ps
earlier at FF.

================================ ======= ======= ======= ======= ======= ========
Lane, final stage                r16     a       b       c       d       Kept
================================ ======= ======= ======= ======= ======= ========
Logic and registers              29,228  28,825  28,825  29,010  29,141  28,837
Setup repair                     5,229   5,441   5,441   4,282   4,295   5,146
Slew and load                    51      24      24      1,015   955     24
Hold                             3,328   1,479   1,405   1,659   1,214   1,073
Ports, clock tree, rebuilt, scan 1,271   1,709   1,709   1,560   1,256   1,680
All cells                        39,241  37,612  37,538  37,660  36,995  36,894
Setup at SS, flow (ps)           +25.3   +26.5   +30.5   +22.4   +22.5   +18.8
Hold at FF, flow (ps)            +9.2    n/a     +8.0    +9.1    +7.5    +10.3
================================ ======= ======= ======= ======= ======= ========

- a: chains stitched again after the tree (hold margin 10 ps).
- b: a with a hold margin of 8 ps.
- c: b with the placer's timing-driven buffers taken out after global
  placement.
- d: c with the SRAM clocks taken higher in the tree.
- Kept: a, chain ends at their pins, SRAM clocks higher, margin 10 ps.

The r16 column gives the sign-off's slack; the others give the flow's own
final report. Trial a passed the sign-off's slack and electrical checks with
setup +37.4 ps at SS and hold +9.1 ps at FF. Its worst hold path was a scan
link across two leaves under one clock gate::

    Startpoint: u_trim.skid_data[191]$_DFF_P_
    Endpoint: u_trim.skid_data[223]$_DFF_P_ (SI)
    clkbuf_leaf_12__08032_/Y  0.1062  launch leaf
    clkbuf_leaf_16__08032_/Y  0.1251  capture leaf
    0.0091 slack (MET)

Trial c did not pay. The placer's buffers had looked idle on the r16 layout
(98% on payload bank inputs with 400 ps of slack or more), but the repairs
after the placement put 4,282 setup and 1,015 slew buffers back, and the lane
came out 122 cells larger than b with 8 ps less setup. Those buffers carry
the slew and load limits of the long nets to the payload banks in the
north corners, so the placer's repair is kept.

The lane's hold margin was computed per class from release 1.0
(``make hold-classes``, the flow's hold slack at global route against the
sign-off's at FF, both revisions): ports 7 ps, registers 7, SRAM inputs 6,
scan links 8, each the worst difference plus 2 ps. Trial b took 8 ps and saved
74 lane buffers. Built with the top (int2 below), its earlier outputs cost the
top's gather entries about 950 more hold buffers than the same top with a
10 ps lane, against about 450 saved in the six lanes, so the lane keeps 10 ps.

Hold classes of release 1.0, from ``make hold-classes`` on the r16
layouts: D is the worst difference, over endpoints with under 20 ps of flow
slack, between the flow's hold slack at global route and the sign-off's at FF
(shift mode for scan links), base / coalesce, in ps. The margin is the worse
D plus the larger of 2 ps and the spread between the revisions, and at the
top also the 0.8 ps by which our session and the flow disagree.

=========== ========================== ========= =========== ======
Level       Class                      Endpoints D           Margin
=========== ========================== ========= =========== ======
Lane        Input ports                336       +2.9 / +4.1 7
Lane        Register to register       7,058     +4.3 / +4.8 7
Lane        SRAM inputs                686       +3.0 / +3.1 6
Lane        Scan links (shift)         7,394     +6.0 / +5.5 8
Top         Input ports                869       -1.8 / +1.6 6
Top         Register to register       4,314     +0.8 / none 5
Top         Scan links (shift)         6,492     +6.3 / +4.2 10
=========== ========================== ========= =========== ======

Output ports, lane-to-top and top-to-lane paths had no endpoint near the
margin (the sign-off read them better, and top-to-lane keeps 38 ps or more),
so none of them binds. Lane port paths keep over 30 ps in flat timing (r16),
far above the 6 ps that the plan asks.

Top
---

The top's trials ran to global route from release 1.0's floorplan, with the
hold buffers counted from the repairs' own logs (tree stage plus global
route). The first two compare the top's settings on release 1.0's lanes and
on new lanes.

================================= ========= ========= ========= ========= =========
Top, global route                 r16       ttB       ttA       int2      int3
================================= ========= ========= ========= ========= =========
Lane views                        r16       r16       a + b     b, ends,  Kept
                                                                SRAM
Hold margin, other / scan (ps)    10 / 10   6 / 10    10 / 10   10 / 10   10 / 10
Setup at SS after the tree (ps)   +2.1      +2.7      -45.7     +3.4      +2.1
Hold buffers, tree + global route 2,196     2,379     3,848     3,778     2,827
================================= ========= ========= ========= ========= =========

The per-class computation gave the top 6 ps (ports and registers read at most
3.0 ps worse at sign-off than at global route) and 10 ps on scan links (6.3 ps
worse), applied as a minimum delay on the scan inputs in the flow's own stage
constraints. On release 1.0's lanes (ttB) it inserted 183 more hold buffers,
not fewer. The top's hold buffers sit on the gather's entries behind the
lanes' outputs (1,267 in int3) and on the segment input (917). Each such
endpoint misses by more than the margin at FF, so a few ps of margin change
little, and the repair at global route pads with short buffers against
pessimistic wire estimates. The top keeps 10 ps.

ttA shows the cost of the first restitch: the lanes' later ``scan_out`` arcs
failed the top's setup by 45.7 ps after the tree, and the hold repair then
inserted 3,848 buffers. int2 fixed the chain ends, and int3, the kept state,
differs from int2 only in the lane's 10 ps margin. The top of int3 still
places 2,823 hold buffers against 2,196 in r16, because the gather's entry
bits see lane outputs that are a few ps earlier at FF (within -10 and +12 ps
per pin in the views, +0.4 ps on average).

Spine links
-----------

The top's 10,500 setup-class buffers come from the repair inside timing-driven
global placement, 9,949 of them at its first pass. They carry slew, load and
fanout limits: with them taken out of that stage's database, 24,494 pins
break the slew limit. 93% are BUFx2 and BUFx3, one every 31 um along the
spine's links. Two trials gave 1,516 long nets (gather hops and the segment
bus) the layers M4 to M6 by a net command of the router's own (tools/README.rst) at
the busiest cut, west of lane column 1, where M4 has 800 and M6 518 tracks
after the platform's adjustment:

================================= ========= ================ ==================
Top, global route                 r16       t1, layers only  t2, plus BUFx8
                                                             every 150 um
================================= ========= ================ ==================
Setup repair                      10,500    4,983            4,979
Slew and load                     5,811     9,909            2,337
Hold                              2,196     4,281            2,894
Spine repeaters                   0         0                3,083
All instances                     52,394    53,098           47,230
Setup at SS (ps)                  +1.9      -34.1            -30.2
Hold at FF (ps)                   +11.3     +7.3             +7.3
Overflow (gcell edges)            3         14               14
Slew violators                    0         1                910
================================= ========= ================ ==================

Layers alone moved the links off M2 and M3 (31% of their length to 1%) and
halved the placer's buffering, but the repair at global route put the
buffers back as small long-wire buffers. In t2 the global route's
parasitics gave the links 0.29 fF/um, 1.6 times the platform's M4 value, so
the 150 um spacing, worked out from the layer values (BUFx8 every 160 um on
M4 and 217 um on M6), was too wide and broke slew on 910 pins. 1,013 of t1's
1,015 setup misses were on one ``scan_en`` tree that lost its tracks. Neither
trial can land. A third trial with the spacing from the global route's
values (BUFx8 every 75 to 110 um), without the reset and status nets, and
with room for the ``scan_en`` tree, was not run.

Frozen check
------------

The base configurations now hold pins, pin order and outline to release
1.0's floorplans, built from commit 4b1d4dc by
``make release-1.0-floorplans`` in about 80 s. The check passed on release
1.0's own final layouts at both levels, and failed on a copy of the lane's
with ``seg_data[7]`` moved by one 0.432 um step::

    fail pins: 1 changes: seg_data[7] (was M5 12.96 0.0 12.984 0.084, is M5 13.392 0.0 13.416 0.084)
    pass outline

The kept lane and top of this run passed it too (``--only frozen``, with
slack and electrical: lane setup +25.7 ps at SS and hold +10.2 ps at FF).

Not checked
-----------

The top trials were not routed in detail, and the lane trials were not
signed off except a. The macro figures rest on typical-only macro views and
are estimates. The delta unit's 10 worst paths at SS (+25.3 to +32.1 ps in
r16) are the first stage's prefix sums, from ``item_mask[5]`` to
``s1_length_half`` and ``s1_length_total`` through 22 to 33 cells. Its 1,521
setup-class buffers come from the same placer repair (trial c), so the area
report gives no reason for an RTL change, and none was made.
