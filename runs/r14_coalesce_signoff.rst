r14: the coalesce revision, signed off in the base floorplans
=============================================================

The coalesce revision is the final RTL drop. Its RTL and testbench are
patches on the frozen tree (``eco/coalesce``), and make builds it with
``REVISION=coalesce`` in ``build/coalesce``. The lane's floorplan stage starts
from the base lane's floorplan database: it copies the macros and the signal
pins from it and compares the outline, rows, power grid, supply pins and tap
cells that the same scripts build again, record by record, and stops on any
difference. The top does the same with its pins, and its lanes and grid are
compared with the base top's floorplan. Built twice from the same files, both
levels gave the same DEF to the byte.

We ran ``make signoff-revision REVISION=coalesce SIGNOFF_FLAGS=--record`` in
the working tree at commit 9688230, on the base layouts of r13 (the base
lane's and top's DEF equal those of the fresh clone). It signed off both
levels and ran every own check of the revision.

Sign-off
--------

::

    PASS  frozen       3 of 3 items passed, 210 s
    PASS  drc          3 of 3 items passed, 852 s
    SIGNOFF PASS sge_lane_coalesce: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       3 of 3 items passed, 308 s
    PASS  drc          3 of 3 items passed, 2349 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS sge_top_coalesce: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check holds pins, pin order and outline to the base layout at
both levels, and passes, so the final drop closed without a pin moved.
Slack in ps, setup / hold, with TNS 0 throughout:

===== ===== ================ ================ ================
Level Mode  SS               TT               FF
===== ===== ================ ================ ================
Lane  func  +30.3 / +23.2    +141.7 / +14.3   +195.9 / +9.1
Lane  shift +5,647 / +23.2   +5,749 / +14.3   +5,803 / +9.1
Top   func  +16.0 / +33.3    +104.3 / +21.0   +149.0 / +11.1
Top   shift +634.5 / +33.3   +742.9 / +21.0   +799.0 / +11.1
===== ===== ================ ================ ================

The testbench with its coalesce runs passed at both levels with full line
and branch coverage, and the lane's mutant check let the same three mutants
survive as in base (r12). The lane's power, from the run-form workload, is
36.0 mW, the same as base within 0.01 mW because the SRAM models give
29.6 mW of it; its static drop is 0.46%.

Own checks
----------

The four-state reset check found no unknown control output, and the scan
shift passed through the 4 lane chains and the 16 top chains. The floorplan
checker found every lane of the coalesce top at the base top's place and
orientation (1,055 of 1,055 items). Flat timing passed at both corners:

==================== ============ ============
Flat timing, ps      SS           FF
==================== ============ ============
Setup lane to top    +82.8        +438.4
Setup top to lane    +138.6       +516.7
Hold lane to top     +103.7       +43.5
Hold top to lane     +112.7       +43.3
Setup, registers     +17.7        +414.7
Hold, registers      +22.0        +8.5
Setup from inputs    +9.6         +145.8
Setup to outputs     +52.1        +210.6
Hold from inputs     +53.3        +16.6
Hold to outputs      +74.8        +43.7
==================== ============ ============

The targets script passed 9 of 9, and reports the lane's utilization beside
the base's rather than judging it::

    INFO lane utilization against the base revision: 51.8% of the scan netlist, base 51.0% in the same outline, not judged
    PASS lane SLVT share: 6.2% (2501 of 40277 cells), at most 35%
    PASS top SLVT share: 10.1% (4554 of 45024 cells), at most 35%
    INFO cells as placed: lane 40,277, top 45,024 of its own, 6 x 40,277 + 45,024 = 286,686 in all, +39.2% against about 206,000
    PASS IR sum: 2.17% of the supply, at most 3%

The plan expected about 2,000 more cells a lane and near 55% utilization.
The change needs 592 at synthesis, so the lane stays at 51.8%; we report the
figure and do not pad the design to reach 55%. The top's power, from the
run-form workload, is 230.8 mW (base 233.3 mW from the dense one).

Cells as placed
---------------

``make buffer-classes REVISION=coalesce BUFFER_STAGE=6_final``:

================================ ============ ============
Class                            Lane         Top
================================ ============ ============
Logic and registers              29,349       24,757
Setup repair                     5,640        10,607
Slew and load                    25           5,535
Hold                             3,533        2,738
Ports, clock tree, other         1,596        1,372
Tie cells                        134          15
As placed                        40,277       45,024
================================ ============ ============

The revision holds 6 x 40,277 + 45,024 = 286,686 cells as placed. Against
base (r13) the lane places 1,036 cells more, of which synthesis adds 592;
the top's own logic is unchanged but for the decode of one more counter.

Hand-off
--------

``make handoff REVISIONS=coalesce`` wrote the coalesce set (26 files and a
manifest: merged GDS, LEF, Liberty at SS, TT and FF, routed netlist, SPEF
and 6 constraint files of each level), and r13 wrote the base set with the
same files. Each of the 12 constraint files of a set read back in a plain
timing session (``read-sdc: PASS``). The LEF abstracts of the two revisions
are identical to the byte at both levels, so chip integration sees the same
outline, pins and obstructions; the constraint files differ only in the
resolved clock arrivals that each layout's tree gives.

Release runs
------------

After the recorded runs, ``signoff run --release`` judged the same layouts
again against the release bars, with each run's main figures held within 2%
of ``runs/signoff.csv``. The base lane ran in the r13 clone and the coalesce
lane in the working tree::

    sge_lane           PASS  record       17 of 17 items passed, 0 s
                       SIGNOFF PASS sge_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    sge_lane_coalesce  PASS  record       17 of 17 items passed, 0 s
                       SIGNOFF PASS sge_lane_coalesce: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base top's release run followed in the r13 clone::

    sge_top            PASS  record       18 of 18 items passed, 0 s
                       SIGNOFF PASS sge_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The coalesce top's release run has not been made: at about 40 minutes a
run, it did not fit after the other three.

Not checked
-----------

``make signoff`` has not run both revisions together from a fresh clone.
The ``coalesce_wrap`` run presets ``MERGES`` from the testbench, which the
sign-off's bench refuses, so it runs on its own (define
``MERGES_COUNTER``) and was not part of this run.
