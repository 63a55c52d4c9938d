r19: release 1.2 from a fresh clone
===================================

Release 1.2 adds spare gates to both levels of both revisions, makes
``REVISION[7:0]`` a metal revision and routes the top's two counters through
kept count-enable cells, all in release 1.1's outlines and pins (plan,
section Spare cells and metal-only changes). Its figures come from one
``make -j2 signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone
of commit 5765c36, with an empty build folder and an empty home folder,
beside the lock folder, followed by ``signoff run NAME.toml --release --out
build/release/NAME`` at each of the four levels.

First run
---------

The same command on a fresh clone of commit e04bfee signed off the base lane
and stopped at the base top::

    SIGNOFF PASS sge_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    FAIL  electrical   17 of 19 items passed, 275 s
            fail slew/func/SS: 9 pins over; worst u_reset_sync.g_lane_reset[0].u_bypass.u_func_select/A 0.1603 ns (at most 0.15), rebuffer1042/A 0.1602 ns (at most 0.15)
    SIGNOFF FAIL sge_top (not signed off): 29 passed; failed: electrical

All nine pins sit on the test_mode net that feeds the reset bypasses, behind
one repair buffer. The repairs at placement and global route held it under
135 ps on their estimates, with 10% of the limit in hand, and the extracted
wires read 18% slower. Commit 5765c36 gives the top's repairs 20% in hand.
A top built with it in a scratch tree passed the electrical and slack checks
at both revisions (setup +19.5 ps at SS, hold +10.0 ps at FF in base) before
the second run started. The lane does not read the setting, and its DEF and
netlist came out byte-equal in both runs.

Second run
----------

The run on a fresh clone of commit 5765c36 passed from start to end in
164 minutes, with ``-j2`` and eight threads a tool on 15 cores and
other runs beside it::

    SIGNOFF PASS sge_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sge_top: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS sge_lane_coalesce: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sge_top_coalesce: 30 passed; not applicable: antenna, rebuilt, faults, record

Each base level passed its frozen check against release 1.0's floorplans and
each coalesce level against the 1.2 base. ``signoff run --release`` then
passed at each of the four, beside the run::

    SIGNOFF PASS sge_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sge_top: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS sge_lane_coalesce: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sge_top_coalesce: 31 passed; not applicable: antenna, rebuilt, faults

Slack in ps, ``func``, from the sign-off (``shift`` has the same hold):

================= ======== ======== ======== ======== ======== ========
Level             Setup SS Setup TT Setup FF Hold SS  Hold TT  Hold FF
================= ======== ======== ======== ======== ======== ========
Lane, base        +47.2    +142.7   +196.4   +30.6    +17.2    +8.3
Top, base         +19.5    +99.6    +143.4   +27.9    +16.2    +10.0
Lane, coalesce    +23.9    +140.3   +197.7   +30.6    +16.9    +9.7
Top, coalesce     +44.9    +129.9   +168.0   +22.7    +12.8    +6.8
================= ======== ======== ======== ======== ======== ========

The static drop is 0.46% + 1.70% = 2.16% in base and 0.71% + 1.71% = 2.42%
in coalesce, against 3%. The coalesce lane's drop rose from 0.46% in release
1.1 with its new placement, and stays under the lane's 0.8% share.

Spare cells
-----------

The spare report ran on the routed layouts of both revisions as part of the
run, and passed at all four levels. Every spare made at placement is in the
routed database, with its master, dont_touch, its inputs tied and its output
open, and all 8 revision tie pairs stand side by side with the bit's net on
the tie-low cell.

========================= ========== ============== ==========
Spares                    Lane base  Lane coalesce  Top
========================= ========== ============== ==========
NOR4xp75                  112        120            120
NAND4xp75                 28         30             30
Other gates               216        228            258
Tie-low / tie-high        56 / 28    60 / 30        60 / 30
All                       440        468            498
Share of cells as placed  1.17%      1.21%    1.19%
========================= ========== ============== ==========

Every wire of each counter's change is within its driver's reach, with the
least margin 12.1 um in the base lane and 12.6 um at the base top. All six
base lane counters can be changed at once from their own clusters (48 NOR4
needed, 64 within reach, 48 assigned; NAND4 12, 13, 12). At the top
``DROPS`` has exactly the 4 NAND4 within reach that twice its change needs,
so a second change there would reach further.

Cells and power
---------------

Cells as placed per class (``make buffer-classes BUFFER_STAGE=6_final``, on
a scratch tree of the same commit whose DEFs are byte-equal to the run's):

============================== =============== =============== =============== ===============
Class, cells as placed         Lane base       Lane coalesce   Top base        Top coalesce
                               1.1 / 1.2       1.1 / 1.2       1.1 / 1.2       1.1 / 1.2
============================== =============== =============== =============== ===============
Logic and registers            28,837 / 28,774 29,337 / 29,492 24,832 / 24,284 24,698 / 24,342
Setup repair                   5,146 / 5,543   5,720 / 5,755   10,468 / 10,581 10,689 / 10,590
Slew and load                  24 / 22         18 / 20         5,503 / 3,210   5,550 / 3,466
Hold                           1,073 / 866     1,091 / 1,360   2,823 / 1,856   1,890 / 3,910
Ports, clock tree, rebuilt     1,680 / 1,733   1,577 / 1,360   1,375 / 1,329   1,323 / 1,343
Ties                           134 / 134       134 / 134       16 / 33         17 / 33
Spare cells and ties           0 / 440         0 / 468         0 / 498         0 / 498
All                            36,894 / 37,512 37,877 / 38,589 45,017 / 41,791 44,167 / 44,182
============================== =============== =============== =============== ===============

In all, 266,863 cells in base (266,381 in 1.1) and 275,716 in coalesce
(271,429), of which 3,138 and 3,306 are spares. The top's slew-and-load class
fell with its new placement and the larger slew margin, and the top's hold
class moved both ways, as the plan's section Budgets explains.

Power in mW at TT on the workload run, from the sign-off:

================ ================== ================== ================== ==================
Power (mW)       Lane base          Lane coalesce      Top base           Top coalesce
                 1.1 / 1.2          1.1 / 1.2          1.1 / 1.2          1.1 / 1.2
================ ================== ================== ================== ==================
Total            36.02 / 35.90      36.04 / 36.03      232.9 / 232.0      230.7 / 230.6
Without macros   6.39 / 6.27        6.40 / 6.39        16.77 / 16.53      14.47 / 14.45
Leakage          0.574 / 0.568      0.572 / 0.579      0.090 / 0.079      0.092 / 0.079
================ ================== ================== ================== ==================

Leakage fell at the top and changed little in the lanes. SLVT share is 5.5%
and 10.6% of the cells in base, 6.7% and 8.9% in coalesce.

Own checks
----------

Scan shift through 4 lane and 16 top chains, the four-state reset check
(0 unknown), flat timing at SS and FF (every group passes, hold between
registers at FF +9.4 ps in base), the floorplan checker (1,048 items at the
base top) and the targets (10 of 10 in base) passed in both revisions, as
did the hand-off of both.

Not checked
-----------

The spare report judges distances against a reach worked out from Liberty
tables and a wire capacitance per um, not from a routed change. Only the
lane's batch counter was wired and signed off as a change (r20). The top's
counters, whose change runs through the kept count-enable cells, were not
tried.
