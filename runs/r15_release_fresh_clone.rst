r15: both revisions signed off from one fresh clone
===================================================

Until now each revision had been signed off on its own: base from a fresh
clone (r13), coalesce in the working tree on the same base layouts (r14). In
this run one ``make signoff`` built and judged both, as the release needs.

We ran ``make -j2 signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--record`` on a
fresh clone of commit dceed36 with an empty build folder, beside the lock
folder so that the lock check ran, and with an empty home folder. It built
the base lane and top to GDS, signed both off, ran the own checks, then
applied the coalesce patch, built the coalesce lane from the base lane's
floorplan and the coalesce top from the base top's, signed both off, ran the
own checks again, and wrote the hand-off of both revisions. It ended with
status 0 after 68 minutes (4,080 s, on 15 cores).

The layouts repeat those of r13 and r14. Every figure below equals the one
recorded there, and ``runs/signoff.csv`` did not change.

Sign-off
--------

::

    SIGNOFF PASS sge_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sge_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS sge_lane_coalesce: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sge_top_coalesce: 30 passed; not applicable: antenna, rebuilt, faults, record

Slack in ps, setup / hold, with TNS 0 throughout. Hold in ``shift`` equals
``func``, and ``shift`` setup has at least 5,637 ps at the lane and 634 ps
at the top at SS:

============== ================ ================ ================
Level          SS               TT               FF
============== ================ ================ ================
Lane, base     +25.3 / +28.0    +132.6 / +16.2   +187.1 / +9.2
Top, base      +12.2 / +29.6    +97.8 / +17.4    +145.3 / +9.7
Lane, coalesce +30.3 / +23.2    +141.7 / +14.3   +195.9 / +9.1
Top, coalesce  +16.0 / +33.3    +104.3 / +21.0   +149.0 / +11.1
============== ================ ================ ================

======================== ================== ==================
Figure                   Base               Coalesce
======================== ================== ==================
Static IR, lane + top    0.46% + 1.71%      0.46% + 1.71%
Power, top               233.3 mW           230.8 mW
Lane utilization         51.0%              51.8%
Cells as placed          280,166            286,686
Logic cells              201,604            204,407
Top DRC run              1,115 s            1,302 s
======================== ================== ==================

Own checks
----------

Both revisions passed the scan shift of 4 lane and 16 top chains, the
four-state reset check (1,348 ``clk`` and 124 ``pclk`` samples, none
unknown), flat timing at SS and FF, the floorplan checker on the routed top (1,048
items in base; 1,055 in coalesce, which adds the six lane places against
the base floorplan) and the
targets script (10 of 10 in base, 9 of 9 in coalesce, whose utilization is
reported beside the base and not judged). Flat timing, worst slack in ps:

==================== ========== ========== ========== ==========
Group                Base SS    Base FF    Coal. SS   Coal. FF
==================== ========== ========== ========== ==========
Setup lane to top    +89.5      +448.5     +82.8      +438.4
Setup top to lane    +154.5     +532.4     +138.6     +516.7
Hold lane to top     +103.3     +43.4      +103.7     +43.5
Hold top to lane     +108.6     +33.1      +112.7     +43.3
Setup, registers     +14.1      +402.6     +17.7      +414.7
Hold, registers      +27.4      +9.3       +22.0      +8.5
Setup from inputs    +11.6      +145.4     +9.6       +145.8
Setup to outputs     +43.3      +197.9     +52.1      +210.6
Hold from inputs     +42.2      +15.7      +53.3      +16.6
Hold to outputs      +83.9      +37.6      +74.8      +43.7
==================== ========== ========== ========== ==========

Hand-off
--------

``make handoff`` wrote 26 files and a manifest for each revision. Each of
the twelve hand-off constraint files per revision read back on its own in a
plain timing session. The lane and top LEFs of the two revisions are byte
for byte the same (lane ``833f5018``, top ``8a190c64``).

Release runs
------------

After the recorded runs, ``signoff run --release`` judged each of the four
again in the same clone, against the release bars and with its figures held
to ``runs/signoff.csv``. All four passed, the coalesce top's for the first
time::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sge_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sge_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sge_lane_coalesce: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sge_top_coalesce: 31 passed; not applicable: antenna, rebuilt, faults

They took 535, 1,173, 486 and 1,048 s. The three missed targets were then
entered in ``signoff/pending`` as the project's own rows, and a release run
of the base lane with them in place passed as before (29 passed, record 17
of 17).

Not checked
-----------

The top's antenna check is not applicable in the sign-off, and the faults
and rebuilt checks have nothing listed, as before. The mutant tests, the
``coalesce_wrap`` run and the mutant proofs are not part of ``make
signoff``. The first two run in CI. Of the proofs, the lane intake mutant
was tried again with the memories as behavioural models and ended undecided
after 900 s; the range file, STATUS compare and ``lane_valid`` reset mutants
have no answer either, so all four stay unproven.
