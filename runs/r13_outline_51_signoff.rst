r13: the 51% outline, signed off from a fresh clone
===================================================

The base revision was signed off in r09 and r10 in a lane outline that gave
49.9% utilization, because the outline script rounded both the height and
the width up. The script now keeps the height on its 2.16 um step and solves
the width for 51% on its 0.432 um step. The lane is 146.880 x 92.880 um
(13,642 um2, 50.97% of the base netlist with scan flops) and the top
470.880 x 241.920 um (113,915 um2, 1.95:1, channels 10.08 um). Both die
areas lie inside the specification's goals (13,540 to 13,735 um2 and
112,000 to 114,700 um2). The RTL, constraints and flow settings are those of
r10.

We ran ``make -j2 signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh
clone of commit afd2ef5 with an empty build folder, beside the lock folder
so that the lock check ran. It built both levels to GDS, ended with
``SIGNOFF PASS`` at each level, passed every own check and wrote the
hand-off of the base revision. Three earlier starts of the same command
stopped within minutes on faults of the make rules under ``-j2`` (the top's
chain report had no rule, the own checks ran before the layouts existed, and
the flow's floorplan step started before its netlist database), each fixed
before the next start. The lane's run also showed that the build repeats
exactly: its DEF equals the one built in the working tree.

Sign-off
--------

::

    PASS  drc          3 of 3 items passed, 674 s
    SIGNOFF PASS sge_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 1853 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS sge_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Slack in ps, setup / hold, with TNS 0 throughout:

===== ===== ================ ================ ================
Level Mode  SS               TT               FF
===== ===== ================ ================ ================
Lane  func  +25.3 / +28.0    +132.6 / +16.2   +187.1 / +9.2
Lane  shift +5,637 / +28.0   +5,740 / +16.2   +5,794 / +9.2
Top   func  +12.2 / +29.6    +97.8 / +17.4    +145.3 / +9.7
Top   shift +645.9 / +29.6   +750.1 / +17.4   +803.8 / +9.7
===== ===== ================ ================ ================

Against r10 the top lost 6.4 ps of setup at SS (+18.6 ps then) and the lane
0.5 ps. The lane's power is 36.0 mW and the top's 233.3 mW; static drop is
0.46% in the lane and 1.71% in the top, 2.17% together against 3%.

Own checks
----------

The scan shift passed through the 4 lane chains and the 16 top chains, and
the four-state reset check found no unknown control output (1,348 ``clk``
and 124 ``pclk`` samples). Flat timing now judges the top's port paths too,
with the budgets counted from the top's own registers as the sign-off counts
them (it held the lanes' clock pins while it read the constraints):

==================== ============ ============
Flat timing, ps      SS           FF
==================== ============ ============
Setup lane to top    +89.5        +448.5
Setup top to lane    +154.5       +532.4
Hold lane to top     +103.3       +43.4
Hold top to lane     +108.6       +33.1
Setup, registers     +14.1        +402.6
Hold, registers      +27.4        +9.3
Setup from inputs    +11.6        +145.4
Setup to outputs     +43.3        +197.9
Hold from inputs     +42.2        +15.7
Hold to outputs      +83.9        +37.6
==================== ============ ============

The targets script passed 10 of 10::

    PASS lane utilization: 51.0% of the scan netlist, target 51.0% within 50.5 to 51.5%
    PASS lane SLVT share: 6.2% (2451 of 39241 cells), at most 35%
    PASS top SLVT share: 12.7% (5693 of 44720 cells), at most 35%
    PASS top aspect: 1.95:1 (470.9 x 241.9 um), near 2:1 within 1.6 to 2.4
    INFO cells as placed: lane 39,241, top 44,720 of its own, 6 x 39,241 + 44,720 = 280,166 in all, +36.0% against about 206,000
    PASS IR sum: 2.17% of the supply, at most 3%

On the r10 layout the same script fails utilization (49.9%). The floorplan
checker, run afterwards on this top with ``check-floorplan-top``, passed
1,055 of 1,055 items.

Cells as placed
---------------

``make buffer-classes BUFFER_STAGE=6_final`` on this run's layouts, with
r10's top counted at global route (r11):

================================ ============ ============ ============
Class                            Lane, r13    Top, r10     Top, r13
================================ ============ ============ ============
Logic and registers              29,228       24,763       24,829
Setup repair                     5,229        10,707       10,500
Slew and load                    51           5,261        5,811
Hold                             3,328        5,156        2,196
Ports, clock tree, other         1,271        1,378        1,368
Tie cells                        134          16           16
As placed                        39,241       47,281       44,720
================================ ============ ============ ============

The design holds 6 x 39,241 + 44,720 = 280,166 cells as placed, 36% over
the specification's about 206,000, against 201,604 logic cells (the
sign-off's count of the synthesized netlists). Where the buffers go, and
what was tried, is in r11 and in the plan's section Budgets.

Flat timing and the views
-------------------------

In r10 the lane's views read lane-to-top setup 13 ps kinder than flat
timing. On the layout kept from r10, the top timed with the views and flat
timing agreed within 0.7 ps on all four boundary groups at SS and FF. The
worst lane-to-top path was compared arc by arc (+60.5 ps with views,
+61.2 ps flat): the views carry the lane's 206 ps of clock insertion, the 5%
derate once, the 28 ps of uncertainty once and no driver on ``clk``, and are
read at the actual 1.2 fF load. The 13 ps was not reproduced, and the r10
figures came from a different layout than the one kept. The view script is
unchanged.

Not checked
-----------

The top's antenna check is not applicable in the sign-off, as before. The
faults and rebuilt checks have nothing listed. The mutant tests outside the
sign-off (r12) are not part of ``make signoff`` and ran in CI.
