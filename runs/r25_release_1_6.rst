r25: release 1.6 from a fresh clone
===================================

Release 1.5 let a column whose sender keeps sending after its disable keep
its own batch count, but only while the engine stayed enabled. A change that
applied on the disabled engine, or one that disabled it, set every column of
the new mask to the selection's count. A column that had sent segments since
its disable then lost its count: its lane paired one batch's rows with
another batch's ranges, or was given part of a batch, and the engine stayed
busy for good (STATUS 0x309). While a change that sets ``ENABLE`` to 0 was
pending, such a column's segments were dropped and counted ahead, and the
realign then moved the column back.

Commit a57dce9 sets only the columns that have sent nothing since their
disable to the selection's count when a change applies. A column that has
sent is left out of the applied mask until it is level with the selection,
while the rest of the change applies and PENDING stays set, so ``ENABLE`` =
1 still enables the engine at once and the column's enable then waits as on
the enabled engine. The control block takes the segment input's placed
flags for this. The interface specification states the rule, that a change
setting ``ENABLE`` to 0 enables no column, and an example on the disabled
engine. Commit c7315b3 adds the bench run change_keep_restart, whose five
plays (the engine idle, ``ENABLE`` = 0 pending, ``LANE_MASK`` then
``ENABLE`` = 0 pending, a batch in two segments across the disable, and a
column behind the selection) each fail on release 1.5's RTL with lane 1's
values from the wrong batch and STATUS 0x309, and pass on the new RTL. The
restart run now expects the column's own count behind and ahead, and gains
a play in which the column sent nothing, which passes on both.

The figures come from a fresh clone of commit 125ca43 with an empty build
folder and an empty home folder, beside the lock folder, running::

    make -j2 signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--record

Trial layouts
-------------

The new tops were first laid out in a working build whose lanes and base
floorplan came from r24's clone, and only the sign-off's timing groups were
run on them (``--only timing``). Both passed, the ``coalesce_saturate`` top
without release 1.5's swap of one ``test_mode`` buffer::

    figures: period_ns=0.943 setup_slack_ns=0.028779 hold_slack_ns=0.011181 ...   (saturate)
    figures: period_ns=0.943 setup_slack_ns=0.021824 hold_slack_ns=0.009834 ...   (coalesce_saturate)

Commit 125ca43 moves that list to
``eco/saturate/final_swaps_1_5_coalesce_saturate.txt``, out of the build,
and writes the layouts' sums as release 1.6's. The trial's final DEFs equal
those of the clone below.

The run
-------

The make started at 17:26:00 UTC. It rebuilt release 1.2's lanes equal to
the lane lines of ``releases/1.2.sha256``, made release 1.3's change on them
equal to the lane lines of ``releases/1.3.sha256``, laid out both tops,
signed off both revisions at both levels with every own check, wrote the
hand-off of both and ``build/release-1.6.sha256``, and ended at 18:36:42
with exit 0. The sums are committed as ``releases/1.6.sha256``, and their
lane lines equal release 1.5's.

Verdicts
--------

The make's runs, with ``--record``::

    SIGNOFF PASS sge_lane_saturate: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sge_top_saturate: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS sge_lane_coalesce_saturate: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sge_top_coalesce_saturate: 30 passed; not applicable: antenna, rebuilt, faults, record

``signoff run NAME.toml --release -j 4`` in the same clone, each into a
folder of its own::

    SIGNOFF PASS sge_lane_saturate: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sge_lane_coalesce_saturate: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sge_top_saturate: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS sge_top_coalesce_saturate: 31 passed; not applicable: antenna, rebuilt, faults

The lanes' ran from 18:04 to 18:36 and from 18:36 to 19:20, the first beside
the make, and the tops' side by side from 18:41 to 19:45 and 20:00.

Own checks, both revisions: four-state reset (0 unknown), scan shift of the
lane and top chains, flat timing at SS and FF, the floorplan checker on the
routed top, the spare report of both levels and its fault runs, the
saturation simulation on the netlists with counters loaded through the scan
chains, the slack of the lane change's paths, and the targets (10 of 10 in
base, 9 of 9 in coalesce).

Figures
-------

Slack from the sign-off, ``func``, in ps:

====================== ======== ======== ======== ======== ======== ========
Level                  Setup SS Setup TT Setup FF Hold SS  Hold TT  Hold FF
====================== ======== ======== ======== ======== ======== ========
Lane, saturate         +48.1    +143.1   +195.8   +30.6    +17.2    +7.6
Top, saturate          +28.8    +109.1   +149.0   +33.4    +21.4    +11.2
Lane, coalesce_sat.    +23.9    +139.9   +198.3   +30.6    +16.9    +9.7
Top, coalesce_sat.     +21.8    +106.1   +146.9   +27.9    +15.9    +9.8
====================== ======== ======== ======== ======== ======== ========

In ``shift`` hold is the same and setup has at least 660 ps to spare. Flat
timing, worst of all groups: between registers +16.0 / +13.2 ps setup at SS
and +9.4 / +9.8 ps hold at FF, from inputs +26.9 / +21.8 ps setup at SS and
+13.5 / +12.8 ps hold at FF (saturate / coalesce_saturate).

============================ ================ ================ ================
Figure                       saturate         coalesce_sat.    Release 1.5
============================ ================ ================ ================
Top power, TT workload       232.42 mW        230.80 mW        232.35 / 230.99
Top without macros           16.99 mW         14.62 mW         16.92 / 14.81
Top leakage                  0.086 mW         0.065 mW         0.075 / 0.088
IR drop, lane + top          0.46% + 1.70%    0.71% + 1.71%    the same
Top cells as placed          43,207           44,394           44,613 / 44,370
Cells as placed, all levels  268,279          275,928          269,685 / 275,904
Top SLVT share               11.2%            6.9%             9.0% / 9.9%
DRC violations               0                0                0 / 0
Top mutants caught           28 of 30         27 of 30         28 / 28 of 30
Top control mutants caught   20 of 20         20 of 20         20 / 20 of 20
============================ ================ ================ ================

The lanes' figures equal release 1.3's (r22): the same layouts, checked
against their sums. The top's bench passes its 16 items with 100% line and
branch coverage. Both tops keep r24's two surviving mutants, bit 29 of a
lane counter's saturation detect and the range queue macro's read enable
stuck at 1. The ``coalesce_saturate`` top has a third, bit 3 of the
register read word stuck at 0 in the ``STATUS`` compare, which the sign-off
proved equivalent at the ``saturate`` top. The core reads only words 2, 4
and 5 and the lane blocks (the APB side answers every other address
itself), so the mutant changes only a read of word 10, which never reaches
the core, and no test can catch it.

Probes
------

Probes run outside the repository compared release 1.5's RTL with the new
RTL on the same traffic. The earlier sweeps (random mask writes, a batch
opened and closed around a change, and senders that start a batch 0 to 14
cycles before or after a ``LANE_MASK`` write) gave the same logs on both,
line for line: 32 of 32, 36 of 36, and 757 of 2,560 race runs busy for good,
each from a sender that breaks the rule.

New probes send every batch on every column, so every disabled column keeps
sending, and check each lane's output batch by batch, every counter and the
end state:

========================================================== ======== ======== ========
Probe                                                      Runs     1.5 RTL  1.6 RTL
========================================================== ======== ======== ========
ENABLE = 0 at random, then a new mask and ENABLE = 1       128      72 pass  128 pass
The same, with some columns that stop and rejoin           128      101 pass 128 pass
The same, always enabling a column left behind             32       8 pass   32 pass
Random CTRL and LANE_MASK writes                           120      88 pass  120 pass
The same, with some columns that stop and rejoin           120      104 pass 119 pass
Every column disabled, the selection 0, 1 or 3 batches on  12       4 pass   4 pass
========================================================== ======== ======== ========

Every failure on the new RTL is one case: a column whose sender keeps
sending but had not yet sent since its disable when the change that enables
it reached the core. The engine takes it for a column that stopped and
joins it at the selection's batch, while its sender is batches behind, so
lane rows pair with another batch's ranges and the engine stays busy. The
specification now says that the engine tells the two kinds of sender apart
only by whether the port has taken a segment since the disable.

What was not done
-----------------

- A test that catches the two top mutant survivors that both tops share.
- A mend for the keep-sender that has not sent before the change reaches
  the core; it is listed as open.
- Whether a core reset or a further write recovers the probes' stuck runs
  was not probed.
