r21: release 1.3, the saturation change in the metal layers alone
=================================================================

Release 1.3 makes every status counter hold at all ones and steps the metal
revision to 1, by reconnecting spare gates in release 1.2's routed layouts
(plan, sections The saturation change and The change's stage). The figures
come from a fresh clone of commit e4e4335 with an empty build folder and an
empty home folder, beside the lock folder, running ``make -j2 signoff
TOOL_THREADS=8 SIGNOFF_FLAGS=--record``. That run did not pass from start to
end, so 1.3 is not released yet. What it did and did not show is below.

Attempts
--------

A first run of commit 2f93f28 under ``make -j4``, with a CI run beside it,
built every layout and then had the sign-off's RTL check time out at three
lanes at once (``read_slang: yosys had not finished after 15 minutes``, load
average above 90 on 15 cores). We stopped it. Commit 4cca25b signs off two
revisions at a time, the changed ones first.

The second run (commit e4e4335, ``-j2``) again had a CI run beside it. The
kernel ran out of memory during the coalesce lane's routing check and killed
one of its router processes::

    ERROR routing      4 of 5 items passed, 1554 s
            error rules: openroad exited with -9: MARKERS 8
    SIGNOFF FAIL sge_lane_coalesce_saturate (not signed off): 28 passed; failed: routing

We stopped the CI run. The base revision's change went on in the same run,
and ``make signoff-revision REVISION=coalesce_saturate`` was started again in
the same clone with nothing changed. Neither revision of release 1.2 was
signed off again in this run (their layouts are byte-equal to r19's, below),
and the hand-off was written by hand from the same clone afterwards. A
complete run of all eight levels takes about five hours here and remains to
be made.

Layouts
-------

The rebuilt release 1.2 layouts matched the committed sums::

    build/sge_lane/results/asap7/sge_lane/base/6_final.def: OK
    ...
    build/coalesce/sge_top/results/asap7/sge_top/coalesce/6_final.v: OK

The change then ran at both revisions. Each level's stage summed the 19
released files (layouts of both levels and the lane's views) before and after
and found them unchanged. The stage's own check and the sign-off's frozen
check found no cell added, removed, resized or moved.

=================== ========== ============ ============== =========== ===========
Level               Spares     Nets touched Nets rerouted  Route time  Cells kept
                    reconnected             (frozen check) (8 threads)
=================== ========== ============ ============== =========== ===========
Lane, base          73         292          300            1.9 s       76,616
Top, base           24 + tie   98           98             3.0 s       154,582
Lane, coalesce      85         339          342            2.0 s       79,042
Top, coalesce       24 + tie   98           108            4.2 s       157,216
=================== ========== ============ ============== =========== ===========

Route times vary by a second between runs, and the layouts do not: the
change's DEF and netlist came out byte-equal in three builds (a scratch
tree, the main tree and this clone). Their sums are in
``releases/1.3.sha256``, written by ``make release-sums RELEASE=1.3`` in
this clone.

Per counter
-----------

Predicted wires come from the stage before routing (spanning tree over the
pins, 0.295 fF/um, input slew 150 ps), routed ones from the final layout and
its SPEF at SS (``eco_prediction.tsv``, ``eco_routed.tsv`` beside each
result). Wire added is the new wire of the detect tree and beyond it, slews
are the worst on the change's new nets and on the counter's QN nets. Path
slack comes from ``make change-paths`` on the same layouts (event into the
counter before and after, the saturation path after), in ps.

============================ ===== ============ ============ ============= ======== ======== =============== ===============
Counter                      Cells Wire added   Slew new     Slew QN       Sat.     Sat.     Event setup     Event hold
                                   um, pred /   nets, pred   nets, pred    setup SS hold FF  SS, before /    FF, before /
                                   routed       / routed     / routed                        after           after
============================ ===== ============ ============ ============= ======== ======== =============== ===============
Lane base, SEGMENTS          13    143 / 114    92.0 / 69.8  110.1 / 97.5  +389.4   +93.3    +472.8 / +466.3 +96.8 / +73.8
Lane base, INTERSECTIONS     12    122 / 80     100.3 / 72.2 100.3 / 96.5  +398.3   +88.1    +351.7 / +307.5 +156.6 / +170.7
Lane base, OUT_BEATS         12    117 / 76     88.6 / 66.7  99.2 / 96.3   +357.9   +84.0    +477.0 / +459.1 +80.5 / +77.6
Lane base, ERRORS            12    112 / 87     89.1 / 63.2  93.6 / 92.9   +322.1   +110.0   +445.8 / +411.4 +64.5 / +81.6
Lane base, CLASHES           12    125 / 100    96.2 / 70.3  97.1 / 90.4   +361.4   +88.5    +321.4 / +301.4 +163.9 / +168.1
Lane base, BATCHES           12    129 / 100    98.3 / 65.5  93.0 / 88.6   +333.7   +99.3    +441.0 / +422.8 +56.5 / +65.4
Top base, DROPS              12    118 / 117    97.4 / 73.8  100.0 / 96.2  +391.0   +113.2   +157.5 / +133.4 +114.3 / +125.7
Top base, SEL_ERRORS         12    124 / 84     81.9 / 64.5  94.3 / 99.8   +433.2   +125.3   +88.3 / +59.7   +126.5 / +139.5
Lane coalesce, SEGMENTS      13    170 / 131    96.0 / 67.3  106.8 / 103.4 +370.0   +83.7    +407.3 / +465.0 +106.7 / +68.3
Lane coalesce, INTERSECTIONS 12    108 / 81     87.2 / 62.1  97.7 / 92.4   +394.8   +72.9    +363.0 / +332.7 +168.5 / +176.7
Lane coalesce, OUT_BEATS     12    81 / 53      80.2 / 64.2  101.7 / 101.4 +329.7   +105.8   +454.0 / +428.1 +65.1 / +78.2
Lane coalesce, ERRORS        12    119 / 96     93.6 / 65.1  103.0 / 103.2 +315.7   +80.7    +411.4 / +373.7 +83.5 / +102.9
Lane coalesce, CLASHES       12    98 / 63      101.2 / 90.3 103.2 / 96.7  +418.1   +92.5    +411.9 / +367.4 +151.6 / +158.5
Lane coalesce, BATCHES       12    86 / 63      89.1 / 63.7  100.5 / 100.3 +385.9   +119.2   +524.0 / +496.5 +75.0 / +86.6
Lane coalesce, MERGES        12    94 / 71      86.6 / 61.9  94.6 / 90.0   +384.4   +70.3    +501.8 / +484.5 +45.4 / +58.3
Top coalesce, DROPS          12    122 / 111    88.9 / 70.4  97.4 / 88.4   +440.4   +130.0   +85.4 / +33.7   +122.0 / +145.2
Top coalesce, SEL_ERRORS     12    152 / 118    87.7 / 67.4  94.6 / 96.6   +414.3   +146.3   +50.1 / +15.2   +147.8 / +163.7
============================ ===== ============ ============ ============= ======== ======== =============== ===============

The spares used are named in each level's ``eco_saturate.txt``. A counter
takes the four NOR4 and the NAND4 of both of its clusters and the gates after
them from half a, except where the stage chose a gate point of the other
sense (coalesce ``CLASHES``, OR2 and AND2) and at the tops, where each AND2
is the free one that adds the least wire to the request's path
(``spare_sel_errors_b_AND2x2_0`` for ``DROPS`` and the grid's
``spare_x04y03_AND2x2_0`` for ``SEL_ERRORS``). Every prediction was within
reach. Predicted slews lie above the routed ones everywhere, since the
prediction takes an input slew at the limit. The worst new net is 101.2 ps
predicted and 90.3 ps routed (coalesce ``CLASHES``), and no QN net passed
103.4 ps. The coalesce top's ``SEL_ERRORS`` request now has 15.2 ps of setup
at SS (50.1 before), because its AND2 stands in the request's path.

Sign-off
--------

The sign-off's verdicts, in the clone, with figures in ps and mW (release 1.2
from r19 beside them; setup at SS, hold at FF, power at TT on the workload):

======================================= ================ ================ ================ ===========
Level                                   Setup SS         Hold FF          Power            IR drop
                                        1.2 / 1.3        1.2 / 1.3        1.2 / 1.3        1.3
======================================= ================ ================ ================ ===========
Lane, base: SIGNOFF PASS, 29 passed     +47.2 / +48.1    +8.3 / +7.6      35.90 / 35.91    0.46%
Top, base: SIGNOFF PASS, 30 passed      +19.5 / +19.5    +10.0 / +10.0    231.96 / 231.97  1.70%
Lane, coalesce: SIGNOFF PASS, 29 passed +23.9 / +23.9    +9.7 / +9.7      36.03 / 36.03    0.71%
Top, coalesce: SIGNOFF PASS, 30 passed  +44.9 / +22.3    +6.8 / +6.8      230.6 / 230.63   1.71%
======================================= ================ ================ ================ ===========

DRC found no violation at any level that finished. The frozen checks passed
with base layers, pins, pin order and outline kept. They report 0 cells added,
resized or moved everywhere, 0 removed in the lanes and 1 removed at the top.
Both revision tie cells of bit 0 are still in the top's final DEF and
netlist (154,582 components before and after), so we take that 1 to be the
tie-low cell that the change left with no connection. The sign-off's
mutant check caught 96.7% in the lanes and 86.7% at the base top, as in
release 1.2. Leakage is unchanged (0.568 mW base lane, 0.079 mW base top).

Own checks of the base revision's change, in the clone, all passed:
four-state reset (0 unknown), scan shift of the 4 lane and 16 top chains,
flat timing (SS setup between registers +34.2 ps, FF hold +9.4 ps, lane
port paths at least 32.2 ps of hold at FF), the floorplan checker (1055 passed),
the spare report on both levels, the saturation simulation on the changed
netlists (``BENCH PASS``, counters loaded through the chains), the change's
path slack and the targets (10 of 10, lane utilization 51.0%, SLVT 5.5% and
10.6%, IR sum 2.16%).

The coalesce revision's own checks, run again in the clone after the
out-of-memory stop, all passed: four-state reset, scan shift, flat timing at
SS and FF, the floorplan checker, the spare report on both levels, the
saturation simulation on the changed netlists (``BENCH PASS``) and the
targets (9 of 9). The coalesce top's setup at SS fell from +44.9 to +22.3 ps,
on the ``SEL_ERRORS`` request path through its new AND2.

The hand-off of the base revision's change was written in the clone with
``make handoff REVISIONS=saturate`` (passed). The coalesce revision's hand-off
was not written in this session.

Spares left
-----------

The spare report on the changed layouts accepted exactly the recorded
connections at all four levels and found bit 0 of the metal revision on its
tie-high cell. Its fault run with one unrecorded connection
(``make spare-report-faults``, run by hand on byte-equal layouts in the main
tree, and in a changed revision's own checks from commit 4930e91 on) failed at
both levels of both revisions::

    spare-report-faults: lane_unrecorded fails with 'spare_segments_a_AND2x2_0/'
    spare-report-faults: top_unrecorded fails with 'spare_drops_a_NOR2x2_0/'

Against the plan's bar of one more change of the same shape per counter group:

=================== ============ ============= =========================
Level               Spares used  Groups at bar Grid clusters at bar
=================== ============ ============= =========================
Lane, base          73 of 440    3 of 6        16 of 16
Top, base           24 of 498    1 of 2        25 of 26
Lane, coalesce      85 of 468    3 of 7        16 of 16
Top, coalesce       24 of 498    0 of 2        25 of 26
=================== ============ ============= =========================

The groups below the bar keep 4 to 7 NOR4 and a NAND4 in reach, about half
a change each.

Not run or open
---------------

- The complete ``make -j2 signoff`` with all eight levels and
  ``signoff run --release`` at the changed levels.
- Release 1.2's four levels were not signed off again in this clone.
