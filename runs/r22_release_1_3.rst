r22: release 1.3 from a fresh clone
===================================

Release 1.3 is release 1.2 changed in the metal layers alone: every status
counter holds at all ones, and the metal revision steps to 1 (plan, sections
The saturation change and The change's stage). Its figures come from a fresh
clone of commit f47c2ab with an empty build folder and an empty home folder,
beside the lock folder, running::

    make -j2 signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--record

The commits after f47c2ab change only documents, run records and the
sign-off record.

The run
-------

The make started at 15:00 UTC. It rebuilt release 1.2's layouts of both
revisions and checked them against ``releases/1.2.sha256`` (15:11), made
the change at both revisions (15:18), signed off the changed lanes (15:44
and 15:47) and tops (16:59 and 17:04) with their own checks (17:04 and
17:09), and then release 1.2's lanes (17:34 and 17:42). At about 18:15,
with release 1.2's two tops in their last checks, the shell session that
held the make was restarted, and that ended the make and every run beside
it. No check had failed, and nothing in the clone was changed.

At 18:23 the remaining part was started in the same clone by the same make
rules: ``make -o signoff-lane signoff-revision REVISION=base`` and the same
for ``coalesce``, side by side with ``TOOL_THREADS=8
SIGNOFF_FLAGS=--record``, which sign off each 1.2 top again from its start
and run the revision's own checks, but do not sign off the lanes that had
already passed. Then ``make handoff`` for all four revisions and ``make
release-sums RELEASE=1.3``, as ``make signoff`` ends. The 1.2 tops passed
with their own checks at 20:16 and 20:17, the hand-off of all four
revisions was written by 21:07, and the sums of release 1.3's layouts were
written at 21:07.

So every level was signed off once from the one clone and commit with no
fix, but not in a single uninterrupted make.

``signoff run NAME.toml --release -j 4 --out build/release/NAME`` ran at the
four changed levels beside the make, the kernel told to stop these first
when memory ran short. The base lane's ran from 16:04 to 17:10. The coalesce
lane's and the base top's, started at 17:10 and about 17:00, were ended by
the restart at 18:15. Started again at 18:23, the base top's was stopped by the
kernel at 18:29 as memory ran out beside release 1.2's two tops
(``Out of memory: Killed process ... (python3) ... oom_score_adj:1000``);
the make's runs were not touched. The coalesce lane's ran again from 18:23
to 19:17, the base top's from 19:17 to 21:20 and the coalesce top's from
19:51 to 22:00.

Verdicts
--------

The make's runs, with ``--record``::

    SIGNOFF PASS sge_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sge_top: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS sge_lane_coalesce: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sge_top_coalesce: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS sge_lane_saturate: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sge_top_saturate: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS sge_lane_coalesce_saturate: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sge_top_coalesce_saturate: 30 passed; not applicable: antenna, rebuilt, faults, record

The record runs wrote ``runs/signoff.csv`` with the figures already
committed, so the file came out unchanged.

The release runs of the changed levels::

    SIGNOFF PASS sge_lane_saturate: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sge_top_saturate: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS sge_lane_coalesce_saturate: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sge_top_coalesce_saturate: 31 passed; not applicable: antenna, rebuilt, faults

Layouts
-------

The rebuilt release 1.2 layouts matched the committed sums (8 of 8 OK).
Each level's change summed the 19 released files before and after its stage
and found them unchanged, and the stage and the sign-off's frozen check found
no cell added, resized or moved. The frozen check counts 1 cell removed at
each top: the bit 0 tie-low cell, which the change leaves with no connection
and which is still in the final DEF and netlist. The changed layouts
matched ``releases/1.3.sha256``, committed from r21 (8 of 8 OK), so they are
the same files as in r21, and r21's tables of spares, wires, slews and path
slack per counter hold for them. The stage's records and ``make
change-paths`` gave the same figures in this clone, except route time at
eight threads, which was 1.4 and 4.2 s at the base lane and top and 2.8 and
2.4 s at the coalesce lane and top.

=================== ========== ============ ============== =============
Level               Spares     Nets touched Nets rerouted  Cells placed
                    reconnected             (frozen check)
=================== ========== ============ ============== =============
Lane, base          73         292          300            37,512
Top, base           24 + tie   98           98             41,791
Lane, coalesce      85         339          342            38,589
Top, coalesce       24 + tie   98           108            44,182
=================== ========== ============ ============== =============

Sign-off figures
----------------

Slack in ps, ``func``, from the record runs (``shift`` has the same hold).
Release 1.2's levels come first, then release 1.3's:

=================== ======== ======== ======== ======= ======= =======
Level               Setup SS Setup TT Setup FF Hold SS Hold TT Hold FF
=================== ======== ======== ======== ======= ======= =======
Lane, base, 1.2     +47.2    +142.7   +196.4   +30.6   +17.2   +8.3
Top, base, 1.2      +19.5    +99.6    +143.4   +27.9   +16.2   +10.0
Lane, coalesce, 1.2 +23.9    +140.3   +197.7   +30.6   +16.9   +9.7
Top, coalesce, 1.2  +44.9    +129.9   +168.0   +22.7   +12.8   +6.8
Lane, base, 1.3     +48.1    +143.1   +195.8   +30.6   +17.2   +7.6
Top, base, 1.3      +19.5    +99.6    +143.6   +27.9   +16.2   +10.0
Lane, coalesce, 1.3 +23.9    +139.9   +198.3   +30.6   +16.9   +9.7
Top, coalesce, 1.3  +22.3    +129.8   +168.1   +22.7   +12.8   +6.8
=================== ======== ======== ======== ======= ======= =======

Power at TT on the workload, in mW, and static IR drop:

=================== ====== ======= ======= ===
Level               Power  Leakage IR drop DRC
=================== ====== ======= ======= ===
Lane, base, 1.2     35.90  0.568   0.46%   0
Top, base, 1.2      231.96 0.079   1.70%   0
Lane, coalesce, 1.2 36.03  0.579   0.71%   0
Top, coalesce, 1.2  230.62 0.079   1.71%   0
Lane, base, 1.3     35.91  0.568   0.46%   0
Top, base, 1.3      231.97 0.079   1.70%   0
Lane, coalesce, 1.3 36.03  0.578   0.71%   0
Top, coalesce, 1.3  230.63 0.079   1.71%   0
=================== ====== ======= ======= ===

DRC found no violation at any of the eight levels. LVS is the sign-off's
trace of the GDS's metal and vias to the cells' pins, since ASAP7 has no LVS
deck, and passed at all eight. The sign-off's mutant check caught 96.7% in
the changed lanes and 86.7% at the changed tops.

Own checks
----------

Every own check passed at all four revisions: four-state reset (1348 clock
samples, 0 unknown), scan shift of the 4 lane and 16 top chains, flat timing
at SS and FF, the floorplan checker on the routed top (1048 passed in base,
1055 in the other three), the spare report of both levels and the targets
(10 of 10 in base revisions, 9 of 9 in coalesce ones).

The changed revisions added the saturation simulation on their netlists
(``BENCH PASS``, counters loaded through the chains), the change's path
slack and the spare report's fault run with one unrecorded connection,
which failed as it should at both levels::

    spare-report-faults: lane_unrecorded fails with 'spare_segments_a_AND2x2_0/'
    spare-report-faults: top_unrecorded fails with 'spare_drops_a_NOR2x2_0/'

Flat timing between registers, in ps:

=================== ============ ============ ============ ============
Revision            Setup SS     Hold SS      Setup FF     Hold FF
=================== ============ ============ ============ ============
Base, 1.2           +34.2        +28.5        +409.4       +9.4
Base, 1.3           +34.2        +28.5        +409.4       +9.4
Coalesce, 1.2       +13.2        +27.0        +409.4       +9.8
Coalesce, 1.3       +13.2        +27.0        +401.0       +9.8
=================== ============ ============ ============ ============

Hand-off
--------

``make handoff`` wrote all four revisions, 26 files each with their
manifest, in ``build/handoff/REVISION``: release 1.3's in ``saturate`` and
``coalesce_saturate``, and 1.2's in ``base`` and ``coalesce``. Against
r19's hand-off of release 1.2, 18 of each revision's 26 files are
byte-equal. The other eight are the two GDS, which carry the time of
writing, and the lane's six constraint files, which hold the same commands
with the same lines in another order.
