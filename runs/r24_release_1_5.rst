r24: release 1.5 from a fresh clone
===================================

Release 1.5 mends control changes in both shipped revisions a second time
(interface specification, section Control changes). Release 1.4's rule left
four faults, each of which hung the engine with senders that keep the rule:

- A disabled column that had sent nothing was moved to the selection's next
  batch whenever the engine looked idle at a boundary, also between two
  segments while the next header waited in the input buffer. That header
  then waited for a batch that never opened (``seg_tready`` low, STATUS
  0x109 for good).
- A disabled column whose sender kept sending, but late, was moved the same
  way and counted a batch ahead, with the same end.
- A header steered in the cycle that decided to apply a disable, or in the
  cycle that applied it, began a segment that the disabled engine never
  finished, and no later change could apply (STATUS 0x10E). Release 1.3 has
  the same fault.
- The join read the selection's count of two cycles before the change
  reached the core, so a batch closed in the two cycles before was taken as
  open (STATUS 0x105 for good).

Commit c7f53f1 drops a disabled column's segment at once unless a change that
enables the column is pending, moves no column at idle boundaries, lets a
column that has sent a segment since it was disabled keep its own count (the
selection port taking words while such a column is ahead), joins a column
that has sent nothing three cycles after the change arrives from the ports'
state as it stood when the change arrived, holds every header in the cycles
that decide and apply a change, and lets a change on the disabled engine wait
for the lanes alone. The specification states the rule, the cycle in which a
write reaches the core and the one cycle that the clock crossing leaves
uncertain. The bench's runs change_busy_port, change_disable_mid,
change_keep_late and change_join_window play the four faults and fail on
release 1.4's RTL; change_keep_ahead and change_disabled_restart play the
column ahead of the selection and the restart of a disabled engine.

The repair changes the top's segment input and control, so the tops of
``saturate`` and ``coalesce_saturate`` are laid out anew from their RTL on the
base floorplan, and the lanes stay release 1.3's. The figures come from a
fresh clone of commit 4784df2 with an empty build folder and an empty home
folder, beside the lock folder, running::

    make -j2 signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--record

Trial layouts
-------------

The new tops were first laid out in a working build whose lanes and base
floorplan were copied from r23's clone, and only the sign-off's timing groups
were run on them (``--only timing``). The ``saturate`` top passed with +32.9
ps of setup at SS and +4.0 ps of hold. The ``coalesce_saturate`` top passed
slack but failed the slew limit::

    fail slew/func/SS: 3 pins over; worst load_slew17008/A 0.1519 ns (at most 0.15),
        rebuffer1055/A 0.1501 ns (at most 0.15)

The net is ``test_mode`` to the reset bypasses of lanes 2 and 3 and of the
core's early reset, driven by an RVT BUFx2 (``rebuffer1052``), as in release
1.4's first clone. Commit 2989bf4 lists that buffer for the top's last
timing repair, which takes it to SLVT in the same footprint; the trial's
electrical group then passed and slack stayed the same. Release 1.4's swap
lists name cells that the new layouts do not have, so they moved to
``eco/saturate/final_swaps_1_4_REVISION.txt``, out of the build. The trial's
final DEFs equal those of the clone below.

Synthesis of the first trial put the join's minimum tree on the top's latest
path (4 ps short by the synthesis estimate), so c7f53f1 registers the tree's
leaves and makes the join one cycle later from the same state.

Runs before it
--------------

========== ============= ========================================================= =========
Commit     Start (UTC)   Where it stopped                                          Fix
========== ============= ========================================================= =========
2989bf4    11:39         Stopped by hand after a minute: the make would have       3e077fe
                         summed the layouts as release 1.4's
3e077fe    11:40         Stopped by hand at the lanes: CI of 2989bf4 had failed    4784df2
                         the sign-off's design check on the same bench
                         ("bench/runs: 13 runs (at most 12)")
========== ============= ========================================================= =========

The new runs had gone onto a thirteenth ``+test`` line. They now follow
change_join on the mask line, and the sign-off's design and bench checks of
the base top passed with it (4.0 s of simulation for all runs).

The run
-------

The make started at 11:44:31 UTC. It rebuilt release 1.2's lanes of both
revisions equal to the lane lines of ``releases/1.2.sha256``, made release
1.3's change on them equal to the lane lines of ``releases/1.3.sha256``, and
laid out both tops by 11:53:29, the ``coalesce_saturate`` top with its one
swap (``final swaps: rebuffer1052 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_SL``).
The lanes were signed off at 12:16 and 12:20, the tops at 13:00 and 13:06,
and each revision's own checks passed by 13:03 and 13:07. The hand-off of
both revisions and ``build/release-1.5.sha256`` followed, and the make ended
at 13:14:24 with exit 0. The sums are committed as ``releases/1.5.sha256``;
their lane lines equal release 1.4's.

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

The lanes' ran from 12:18 to 12:52 and from 12:54 to 13:39, beside the make,
and the tops' side by side from 13:16 to 14:29 and 14:40.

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
Top, saturate          +32.9    +121.3   +161.0   +27.9    +13.9    +4.0
Lane, coalesce_sat.    +23.9    +139.9   +198.3   +30.6    +16.9    +9.7
Top, coalesce_sat.     +27.1    +110.4   +150.0   +32.1    +20.2    +10.7
====================== ======== ======== ======== ======== ======== ========

In ``shift`` hold is the same and setup has at least 661 ps to spare. Flat
timing, worst of all groups: between registers +34.5 / +13.2 ps setup at SS
and +9.4 / +9.8 ps hold at FF, from inputs +27.0 / +28.8 ps setup at SS and
+3.3 / +10.4 ps hold at FF (saturate / coalesce_saturate).

============================ ================ ================
Figure                       saturate         coalesce_sat.
============================ ================ ================
Top power, TT workload       232.35 mW        230.99 mW
Top without macros           16.92 mW         14.81 mW
Top leakage                  0.075 mW         0.088 mW
IR drop, lane + top          0.46% + 1.70%    0.71% + 1.71%
Top cells as placed          44,613           44,370
Cells as placed, all levels  269,685          275,904
Top SLVT share               9.0%             9.9%
DRC violations               0                0
Top mutants caught           28 of 30         28 of 30
Top control mutants caught   20 of 20         20 of 20
============================ ================ ================

The lanes' figures equal release 1.3's (r22): the same layouts, checked
against their sums. The top's bench passes its 16 items with 100% line and
branch coverage. The two surviving top mutants are bit 29 of a lane
counter's saturation detect and the range queue macro's read enable stuck
at 1, both also survivors in r23.

Probes
------

Probes run outside the repository played the traffic of r23's probes on the
new RTL: senders that start a batch 0 to 14 cycles before or after a
``LANE_MASK`` write completes (2,560 runs), a batch opened and closed around
a change (36) and random traffic with mask writes (32 seeds). No sender that
keeps the rule left the engine busy or lost or misplaced a segment, and all
36 and all 32 passed. But senders that break the rule now hang more often
than in release 1.4: 757 of the 2,560 runs ended with the engine busy for
good (74 in r23's probes of release 1.4). Each of them either sent a
joining column's first header before the change reached the core, or sent
a batch that the join had already passed. Release 1.4 placed a silent
column at every idle boundary, which covered many of these early headers;
now an early header counts as sent while the column is disabled, and the
column keeps its own count. A variant that also moved a column standing
behind the join batch was probed too: 318 of the 1,600 runs of the first
sweep failed instead of 338, and 17 of the 32 random seeds failed, since
their columns keep sending, so it was not taken. Its second sweep did not
complete.

What was not done
-----------------

- A test that catches the two surviving top mutants.
- Whether a core reset or a further write recovers the probes' stuck runs
  was not probed.
