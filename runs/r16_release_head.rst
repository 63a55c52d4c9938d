r16: the release at the final commit
====================================

r15 signed off both revisions from a fresh clone of commit dceed36. The
commits after it changed the coalesce testbench patch (``coalesce_wrap``
now presets ``MERGES`` twice), the mutant proof script, the pending list and
the documents, but no RTL, constraint or layout script. This run repeats
r15 at commit 4b1d4dc, so that the release figures come from the commit
that ships.

We ran ``make -j2 signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--record`` on a
fresh clone of 4b1d4dc with an empty build folder, beside the lock folder
so that the lock check ran, and with an empty home folder. It ended with
status 0 after 120 minutes (7,176 s, on 15 cores), against 68 minutes for
the same work in r15. The sign-off ran slower: the top's DRC took
2,250 s at base and 2,186 s at coalesce, against 1,115 s and 1,302 s in
r15, with the same layouts.

The layouts repeat those of r15. Every figure below equals the one
recorded there, the hand-off LEFs have the same checksums, and
``runs/signoff.csv`` did not change.

Sign-off
--------

The sign-off command was version 1.6d::

    SIGNOFF PASS sge_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sge_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS sge_lane_coalesce: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sge_top_coalesce: 30 passed; not applicable: antenna, rebuilt, faults, record

Worst slack in ps, setup / hold, from the sign-off's slack check, each the
lesser of register and port paths. No path fails, so TNS is 0 throughout:

================ ===== ================ ================ ================
Level            Mode  SS               TT               FF
================ ===== ================ ================ ================
Lane, base       func  +25.3 / +28.0    +132.6 / +16.2   +187.0 / +9.2
Lane, base       shift +5,637 / +28.0   +5,740 / +16.2   +5,794 / +9.2
Top, base        func  +12.2 / +29.6    +97.8 / +17.4    +145.3 / +9.7
Top, base        shift +646 / +29.6     +750 / +17.4     +804 / +9.7
Lane, coalesce   func  +30.3 / +23.2    +141.7 / +14.3   +195.9 / +9.1
Lane, coalesce   shift +5,647 / +23.2   +5,749 / +14.3   +5,803 / +9.1
Top, coalesce    func  +16.0 / +33.3    +104.3 / +21.0   +149.0 / +11.1
Top, coalesce    shift +634 / +33.3     +743 / +21.0     +799 / +11.1
================ ===== ================ ================ ================

The lane's setup at FF reads +187.05 ps, given as +187.1 in r15 and +187.0
here. ``shift`` runs at the 10 ns shift clock.

======================== ================== ==================
Figure                   Base               Coalesce
======================== ================== ==================
Static IR, lane + top    0.46% + 1.71%      0.46% + 1.71%
Power, top               233.3 mW           230.8 mW
Lane utilization         51.0%              51.8%
Cells as placed          280,166            286,686
Logic cells              201,604            204,407
Top DRC run              2,250 s            2,186 s
======================== ================== ==================

Own checks
----------

Both revisions passed the scan shift of 4 lane and 16 top chains, the
four-state reset check (1,348 ``clk`` and 124 ``pclk`` samples, none
unknown), flat timing at SS and FF with every group as in r15 (worst:
setup from inputs +11.6 ps at base and +9.6 ps at coalesce, SS; hold
between registers +9.3 and +8.5 ps, FF), the floorplan checker on the
routed top (1,048 of 1,048 items in base, 1,055 of 1,055 in coalesce) and
the targets script (10 of 10 in base, 9 of 9 in coalesce). ``make
handoff`` wrote 26 files and a manifest for each revision, and each
hand-off constraint file read back on its own. The lane LEF of both
revisions has SHA-256 ``833f5018d5ed``, the top's ``8a190c645d4c``, as in
r15.

Release runs
------------

After the recorded runs, ``signoff run signoff/NAME.toml --release --out
build/release/NAME`` judged each of the four again in the same clone, one
at a time, against the release bars, with the project's three own rows in
``signoff/pending`` and with the figures held to ``runs/signoff.csv``. All
four passed::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sge_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sge_lane_coalesce: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sge_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sge_top_coalesce: 31 passed; not applicable: antenna, rebuilt, faults

They took 750, 904, 1,994 and 2,038 s.

Not checked
-----------

As in r15: the top's antenna check is not applicable in the sign-off, and
the faults and rebuilt checks have nothing listed. The mutant tests, the
``coalesce_wrap`` run and the mutant proofs are not part of ``make
signoff``; the first two run in CI. Of the four unproven mutants only the
STATUS compare mutant was tried again, with ``--budget 1800`` and two
threads: its netlist against its own RTL and against the design both ended
undecided, after 232 and 259 s, for want of a relation between the two
designs' registers. The first job, run again by hand with the registers that no
reset sets chosen after the reset, as the checker suggested, ended the same
way. The proof script is unchanged, and the four stay unproven.
