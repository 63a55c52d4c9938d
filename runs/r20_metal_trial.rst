r20: metal-only trial on the release 1.2 lane
=============================================

We wired the saturating batch counter (``BATCHES``, ``u_status.counter[5]``)
from spare cells into the routed base lane of release 1.2, as the plan's
metal-only change asks, and judged it with the sign-off configuration
of the trial. The start was the lane of the release build (r19), made from commit
e04bfee in a fresh clone. ``make eco-trial TOOL_THREADS=4`` with
``ECO_START_RESULTS`` set to the lane results of that build copied it to
``build/saturate_trial/start``, rewired and routed the copy, and wrote the
flow variant ``saturate_trial``. The frozen check compares with the copied
``6_final.def``.

Release 1.2 gives every counter two spare clusters, one at each half of its
flops, so the ECO script now takes the named spares of both halves. Each
NOR4 takes the four flops that a minimum-cost assignment of the distances
gives it, as in the spare report. The NAND4 of each half takes the NOR4 of
that half, and the NOR2 and OR2 of half a finish the change. The script also
follows the event through the buffers and inverters that repair put in, and
adds the INV of half a where a load sits below an odd number of inverters.

Change and route
----------------

The batch event leaves ``u_ranges.batch_event`` on QN (net ``_07169_``). Two
of its loads reach only the counter's D pins (``rebuffer2492`` INVx1 with 7,
``rebuffer2493`` INVx3 with 32), and both moved to the OR2's output. The
scan input of ``u_status.counter[4][7]`` stays. No inverter had to be
followed here, so the INV is not used. Twelve spares were rewired:
``spare_batches_a_NOR4xp75_0`` to ``_3``, ``spare_batches_b_NOR4xp75_0`` to
``_3``, both ``NAND4xp75_0``, ``spare_batches_a_NOR2x2_0`` and
``spare_batches_a_OR2x2_0``. The flop-to-NOR4 distances add up to 77.8 um,
the same as the spare report on the start, whose assignment differs only by
a swap of bits 10 and 11 at equal distances. The longest is 4.29 um.

The script touched 48 nets (12 new ones, the 32 QN nets, the event net and
three tie nets), removed the wires of the 36 that had any, and routed only
those again. The route took 2.1 s at 4 threads, and 1.8 s in a second run
that wrote the same bytes::

    route time 2.1 s (global 0.4 s), 4 threads
    cells unchanged: 76616

The detailed route left 3 violations after its first pass and none after its
third. Summed over the wires in the database, wire grew by 72.8 um, of which
50.6 um are the new nets.

Sign-off
--------

The sign-off (version 1.6d) ran with ``--only
frozen,equiv,rtl,routing,electrical,slack,parasitics,drc,lvs``. Every check
passed. In the release the SRAM clock buffers are BUFx12, and no pin is over
its slew or load limit (worst slew 115.9 ps at ``rebuffer5243/A``, worst
load 50.76 fF on ``sram_clock_buffer_0``)::

    PASS  equiv        6 of 6 items passed, 150 s
    PASS  frozen       3 of 3 items passed, 184 s
    PASS  parasitics   3 of 3 items passed, 227 s
    PASS  electrical   19 of 19 items passed, 227 s
    PASS  slack        36 of 36 items passed, 232 s
    PASS  lvs          7 of 7 items passed, 319 s
    PASS  routing      5 of 5 items passed, 335 s
    PASS  rtl          7 of 7 items passed, 503 s
            note: not a full proof: 8 of 23605 compare points rest on 20000 random cycles (u_delta.s1_length_half[134], u_delta.s1_length_half[135], u_delta.s1_length_half[262] and 5 more)
    PASS  drc          3 of 3 items passed, 638 s
    figures: wire_length_um=2.4879e+05 period_ns=0.943 setup_slack_ns=0.048047 hold_slack_ns=0.007994

The frozen check counts 0 cells added, removed, resized or moved and 52
nets rerouted, four more than the script touched. Antenna is not applicable
in this kit and was not run.

The lane-wide and counter figures come from the sign-off, for the start from
the release run's sign-off of the lane. The path and slew rows come from our
own query on the same layouts and the parasitics extracted by the
sign-off, with the constraints of the lane and propagated clocks. The query
gives the same setup slack at the counter's D pins as the sign-off, and reads
a little low elsewhere (lane setup +46.2 ps in both layouts, counter hold at
FF 2.5 to 2.9 ps under the sign-off), so its hold rows err on the safe side.

================================================ =========== ===========
Figure                                           Start       Trial
================================================ =========== ===========
Cells, fill included                             76,616      76,616
Lane setup at SS, worst (out_ready path)         +47.2 ps    +48.0 ps
Lane hold at FF, worst (seg_data[194] path)      +8.3 ps     +8.0 ps
Counter D pins, setup at SS                      +118.7 ps   +106.1 ps
Counter D pins, hold at FF                       +40.5 ps    +45.4 ps
Saturation path (QN, NOR4 to OR2), setup at SS   none        +340.7 ps
Saturation path, hold at FF                      none        +86.9 ps
Batch event to the counter, setup at SS          +446.0 ps   +428.6 ps
Batch event to the counter, hold at FF           +44.4 ps    +53.4 ps
Worst slew on the new nets at SS                 none        64.8 ps
Worst slew on the counter's QN nets at SS        66.5 ps     86.4 ps
Wire length, database                            249,018 um  249,091 um
================================================ =========== ===========

In the trial the batch event reaches the counter through the OR2. The worst
new-net slew is at the input of ``spare_batches_b_NAND4xp75_0``, and the
worst QN slew is now on the net of bit 0 at ``spare_batches_a_NOR4xp75_2``
(limit 150 ps). Neither of the two worst lane paths passes through a rewired
net, and both moved by less than 1 ps.

Release outputs
---------------

The trial target sums ``6_final.odb``, ``.def``, ``.sdc``, ``.v``,
``.spef`` and ``.gds`` of the start and the seven files of its abstract
views with SHA-256 before the trial and again after it. The two lists of 13
files were equal, and a third list taken after the sign-off matched them
too::

    /work/clone19/build/sge_lane/results/asap7/sge_lane/base/6_final.odb: OK
    /work/clone19/build/sge_lane/abstract/sge_lane_SS.lib: OK
    start outputs unchanged: 13 files

Other counters
--------------

On the same start we ran the script for the other five lane counters as a
dry run, with nothing signed off. Intersections, out_beats, errors and
clashes each take one OR2, because one buffer or inverter below their event
reaches only the counter. Segments needs the OR2 and the INV. Its event
runs through four inverters that also feed other logic (the first reaches
410 other ends), and 13 loads on three nets moved, 8 of the low sense and 5
of the high. DROPS and SEL_ERRORS at the top were not tried, since their change
is an AND2 of the request and not-saturated, which the script does not make.

Failed or not checked
---------------------

Nothing failed in the trial. The script was seen to stop on an event name
that matches no flop, on a copy of itself that moves one spare by a site,
and when run again on its own output, where the spares are no longer free.
The sum check was seen to fail on an empty views folder and on a list with
one altered sum. The bench, gate-level simulation and coverage did not run
on the patched RTL, so no simulation shows the counter holding at all ones,
and equivalence with the patched RTL is the evidence. The dry runs on the
other counters were not timed or signed off, and the change at the top was
not tried.
