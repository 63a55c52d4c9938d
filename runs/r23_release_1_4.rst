r23: release 1.4 from a fresh clone
===================================

Release 1.4 mends control changes in both shipped revisions (interface
specification, section Control changes). The repair changes the top's
segment input and control, so the tops of ``saturate`` and
``coalesce_saturate`` are laid out anew from their RTL on the base
floorplan, and the lanes stay release 1.3's. Its figures come from a fresh
clone of commit 92f6615 with an empty build folder and an empty home folder,
beside the lock folder, running::

    make -j2 signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--record

The commits after 92f6615 change only documents, run records and the
sign-off record.

Runs before it
--------------

Five runs from fresh clones came first. Each stopped with its reason, and
each fix is a commit of its own:

========== ============= ========================================================= =========
Commit     Start (UTC)   Where it stopped                                          Fix
========== ============= ========================================================= =========
3b0077c    05:07         First top: no rule for the base top's ``floorplan.mk``,   c14bfb6
                         which only a base build has
c14bfb6    05:18         First lane sign-off: ``--record`` with ``--release`` is   (options)
                         refused ("CI and releases compare figures with the
                         record; write it in a run of your own")
c14bfb6    05:28         Both revisions unpacked release 1.0's tree at once, and   e0a86d5
                         one removed the other's archive
e0a86d5    05:38         Both lanes SIGNOFF PASS, both tops SIGNOFF FAIL (07:02)   cac47b0
cac47b0    07:12         All four levels SIGNOFF PASS; own checks: flat timing of  92f6615
                         the saturate top 0.4 ps short at SS, and the coalesce
                         saturation simulation without its scan chain record
========== ============= ========================================================= =========

The tops of e0a86d5 failed on one check each::

    SIGNOFF FAIL sge_top_saturate (not signed off): 29 passed; failed: slack
        fail setup/func/SS: -0.000992 ns (at least 0), sel_data[30] to
        u_sel_decode.buffer_data[1][30]$_DFFE_PP_/D; 2 of 14972 endpoints miss
    SIGNOFF FAIL sge_top_coalesce_saturate (not signed off): 29 passed; failed: electrical
        fail slew/func/SS: 8 pins over; worst load_slew13315/A 0.1686 ns (at most 0.15),
        g_lane[3].u_lane/test_mode 0.1664 ns (at most 0.1483)

In ``saturate`` the paths from ``sel_data[30]`` and ``sel_data[5]`` run from
the input port through hold buffers and an RVT AO32 into the selection
decoder's skid buffer, 1.0 and 0.8 ps short. In ``coalesce_saturate`` an RVT
BUFx2 (``rebuffer1038``) drives the ``test_mode`` net to lane 3 and to the
reset bypasses of lanes 3 and 5. A trial top in the working build, laid out
against a lane that the flow there had rebuilt by mistake, had shown +21.4
ps, so neither miss was seen before the clone.

Commit cac47b0 adds a scripted last timing repair to the top's final stage.
A revision's list names routed cells that take another threshold flavour of
the same footprint. The stage checks each cell's name, master and size,
swaps it before the final report, and writes DEF, netlist, parasitics and
GDS from the swapped database, so every wire stays where the router put it.
The first lists swapped the two AO32 to LVT and the buffer to SLVT. The
cac47b0 clone then signed off all four levels, but its own flat timing found
``sel_data[59]`` 0.4 ps short of setup at SS in the saturate top, on the same
kind of path. Flat timing of that layout gave every input path under 12 ps,
and 92f6615 swaps the AO32 of each path under 5 ps as well (nine cells in
all). The same clone's own checks of ``coalesce_saturate`` stopped at the
saturation simulation, which still read release 1.2's scan chain record;
92f6615 points it at each revision's own top. All other own checks of both
revisions passed in that clone.

The run
-------

The make started at 08:36:31 UTC. It rebuilt release 1.2's lanes of both
revisions equal to the lane lines of ``releases/1.2.sha256``, made release
1.3's change on them equal to the lane lines of ``releases/1.3.sha256``, and
laid out both tops with their swaps (the final stage's log names nine cells
in ``saturate`` and one in ``coalesce_saturate``) by 08:44:48. The lanes were
signed off at 08:58 and 09:02, the tops at 09:30 and 09:35, and each
revision's own checks passed by 09:32 and 09:36. The hand-off of both
revisions and ``build/release-1.4.sha256`` followed, and the make ended at
09:42:25 with exit 0. The sums are committed as ``releases/1.4.sha256``.

``signoff run NAME.toml --release -j 4`` passed at both lanes in a clone of
cac47b0, whose lanes and their sources are those of 92f6615 (lane saturate
07:40 to 08:06, lane coalesce_saturate 08:09 to 08:37, the latter's first
start stopped by the kernel when memory ran short beside the make's tops,
``oom_score_adj:1000``). It was not run at the new tops, since each takes
about two hours and that did not fit in the session.

Verdicts
--------

The make's runs, with ``--record``::

    SIGNOFF PASS sge_lane_saturate: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sge_top_saturate: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS sge_lane_coalesce_saturate: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sge_top_coalesce_saturate: 30 passed; not applicable: antenna, rebuilt, faults, record

Release runs (clone of cac47b0)::

    SIGNOFF PASS sge_lane_saturate: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sge_lane_coalesce_saturate: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks, both revisions: four-state reset (0 unknown), scan shift of the
lane and top chains, flat timing at SS and FF, the floorplan checker (1055
of 1055, lanes where the base floorplan puts them), the spare report of both
levels and its fault runs, the saturation simulation on the netlists with
counters loaded through the scan chains, the slack of the lane change's
paths, and the targets (10 of 10 in base, 9 of 9 in coalesce).

Figures
-------

Slack from the sign-off, ``func``, in ps:

====================== ======== ======== ======== ======== ======== ========
Level                  Setup SS Setup TT Setup FF Hold SS  Hold TT  Hold FF
====================== ======== ======== ======== ======== ======== ========
Lane, saturate         +48.1    +143.1   +195.8   +30.6    +17.2    +7.6
Top, saturate          +5.1     +95.9    +143.1   +27.9    +17.0    +10.0
Lane, coalesce_sat.    +23.9    +139.9   +198.3   +30.6    +16.9    +9.7
Top, coalesce_sat.     +10.8    +106.2   +148.5   +32.2    +19.9    +11.2
====================== ======== ======== ======== ======== ======== ========

In ``shift`` hold is the same and setup has at least 458 ps to spare. Flat
timing, worst of all groups: between registers +38.0 / +13.2 ps setup at SS
and +9.4 / +9.8 ps hold at FF, from inputs +5.4 / +7.1 ps setup at SS and
+16.1 / +20.0 ps hold at FF (saturate / coalesce_saturate).

============================ ================ ================
Figure                       saturate         coalesce_sat.
============================ ================ ================
Top power, TT workload       232.04 mW        230.79 mW
Top without macros           16.61 mW         14.61 mW
Top leakage                  0.055 mW         0.076 mW
IR drop, lane + top          0.46% + 1.70%    0.71% + 1.71%
Top cells as placed          43,473           43,138
Cells as placed, all levels  268,545          274,672
Top SLVT share               6.3%             9.2%
DRC violations               0                0
Top mutants caught           27 of 30         27 of 30
Top control mutants caught   20 of 20         20 of 20
============================ ================ ================

The lanes' figures equal release 1.3's (r22): the same layouts, checked
against their sums. The top's bench passes its 16 items with 100% line and
branch coverage. The three surviving top mutants are bit 29 of a lane
counter's saturation detect, the range queue macro's read enable stuck at 1,
and a reset condition of the selection decoder's lane valid flags.

What was not done
-----------------

- ``signoff run --release`` at the two new tops.
- A test that catches the three surviving top mutants.
- Probes of the mended rule, run outside the repository, found hangs where
  senders break it: traffic started a few cycles before a ``LANE_MASK``
  write completes (74 of 960 runs), a column that keeps sending after a
  change disabled it but sends after an idle boundary, and 1 of 32 random
  seeds with mask writes. Within two cycles of a write reaching the core,
  the join can place a column one batch earlier than the rule says, with no
  segment lost or paired with another batch. These stay open.
