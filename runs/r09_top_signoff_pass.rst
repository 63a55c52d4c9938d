r09: top, the last RTL fixes and a clean make signoff
=====================================================

Three failures of r07 came from the RTL or its reading, and one from the
layout. Each was fixed at its cause, and the levels were then built and
signed off by ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of the
repository, with an empty build folder.

========================= ============================================== ==============================================
Failure in r07            Cause                                          Fix
========================= ============================================== ==============================================
crossings, reset/rst_n    Synthesis mapped each test-mode reset bypass   ``sge_reset_bypass``: three NANDs and an
                          to OA222 gates with a consensus term of both   inverter, instantiated and kept, so
                          inputs, which ``test_mode`` = 0 does not cut   ``test_mode`` = 0 leaves only the synchronized
                                                                         reset
electrical, test_mode     An inverter of the merged bypass drove three   Gone with the merged bypass; 0 pins over
slew                      far pins at 0.168 ns                           0.15 ns
rtl, registers            The gather's select copies were register       Plain vectors in each bit group's generate
                          arrays indexed by group; the check's RTL       scope. 3,294 differing registers became 0,
                          reader named their elements in another order,  and the check took 93 s instead of 1,279 s
                          so each group was compared with another
                          group's copies (group 9 of 19 matched)
levels, record            No passing lane run on the current GDS, and    Both whole runs in one make signoff, with
                          no top row in ``runs/signoff.csv``             ``--record``
========================= ============================================== ==============================================

The first fix of the rtl failure, writing each entry's bit groups from one
process each, changed nothing (still 3,294 registers); the second, above,
was confirmed on a rebuilt top with ``--only rtl`` before the whole run. One
whole top run in between failed the exceptions check because the
constraints file was edited while that run was reading it; the same layout
then passed ``--only exceptions`` with an unchanged file.

Results
-------

``make signoff SIGNOFF_FLAGS=--record`` ran from 16:29 to 17:35 on eight
threads, from an empty build folder (lines from the two verdicts)::

    SIGNOFF PASS sge_lane: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS sge_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    targets: 10 passed, 0 failed

The clone has no copy of the locked limits beside it, so lock was not
applicable there; in this checkout ``--only lock`` passes at both levels
(``build/lock-lane``, ``build/lock-top``). The lane came out as in r08, cell
for cell, and the top as in the rebuild that ``--only rtl`` had judged.

===== ======= ========= ========== ========= ========= ==========
Mode  Corner  Setup     Output     Hold      Output    Clock
              (ps)      setup (ps) (ps)      hold (ps) arrival (ps)
===== ======= ========= ========== ========= ========= ==========
func  SS      +34.2     +59.8      +23.3     +177.1    451
func  TT      +113.9    +143.4     +14.1     +122.1    337
func  FF      +150.8    +184.4     +7.1      +90.3     272
shift SS      +656.9    +5,516     +23.3     +177.1    451
shift TT      +756.9    +5,639     +14.1     +122.1    337
shift FF      +808.1    +5,710     +7.1      +90.3     272
===== ======= ========= ========== ========= ========= ==========

The worst setup path at SS runs inside the selection decoder
(``u_sel_decode.word_skip`` to ``entry_lo``), and the worst hold path at
every corner enters at ``sel_data[13]``. Clock skew is 22.7 ps, port skew
9.0 ps and clock slew 28.7 ps. IR drop is 1.58% on VDD (11.0 mV) against the
top's 2.2% share, at 233 mW with the lanes' power counted, and DRC found no
violation in the 240 windows that it read. The top holds 57,408 cells as
placed (6,813 um2), and the two levels hold 201,604 logic cells in all by
the sign-off's count (24,970 + 6 x 29,439).

Own checks
----------

=========================== ========================================================
Check                       Result
=========================== ========================================================
Scan shift, lane            4 chains of 1,847 and 1,848 flops, 256 bits checked each
Scan shift, top             16 chains of 64 to 3,696 flops, at least 256 bits checked each
Four-state reset            1,348 clk and 124 pclk samples, no unknown control output
Flat timing, SS             Register to register setup +16.1 ps, hold +24.6 ps
Flat timing, FF             Register to register setup +403.7 ps, hold +9.2 ps
Targets                     Utilization 49.9%, SLVT 5.3% and 11.1%, channels
                            10.08 um, aspect 1.97:1, IR sum 2.04%
=========================== ========================================================

Flat timing and the top's sign-off, which times the lanes by their views,
agree on hold across the lane boundary and differ on setup:

=================== ========== ======================= ============
Paths               Corner     Top sign-off, views     Flat
=================== ========== ======================= ============
Lane to top, setup  SS         +98.1 ps                +61.2 ps
Top to lane, setup  SS         +99.2 ps                +83.7 ps
Lane to top, hold   FF         +29.8 ps                +29.7 ps
Top to lane, hold   FF         +76.8 ps                +72.9 ps
=================== ========== ======================= ============

The views read lane-to-top setup 37 ps better than flat timing. The cause
was not looked into; both pass with margin, but the top's sign-off alone
would not show a setup miss on these paths of less than about 40 ps.

The flat run's paths from and to the top's ports fail hold at FF by up to
7.0 ps (``sel_data`` into the decoder's buffer). They are not judged there,
because the flat run takes the port budgets from the mean clock arrival of
every register, the lanes' flops included, while the top's sign-off counts
it over the top's port registers and passes these paths by 7.1 ps.

Known weaknesses
----------------

The top holds 57,408 cells as placed, of them 11,001 hold buffers, most on
the gather's entry bits behind the lanes' outputs, 9,684 buffers for slew
and load and 10,569 from setup repair. A trial after this run put two BUFx2
in front of each lane's clock pin once the tree was built (in the step after
the tree, before timing repair), which moves the lanes' clock later. It cut
the hold buffers to 5,698, and flat timing then gave lane-to-top setup
+36.4 ps at SS and hold +39.7 ps at FF. Its whole top run failed one item,
the slew into ``load_slew13656`` at 0.157 ns (at most 0.15) in both modes.
With a slew margin in the repairs it became r10.

Mutants that survive, seven in all, were each checked by comparing every
port of all twelve bench runs on the design and on the mutant, in functional
mode and with ``test_mode`` at 1:

=============================================== ==============================================
Mutant                                          Why no test kills it
=============================================== ==============================================
Lane ``test_enable`` stuck at 0                 Differs only in test mode, where the
                                                specification defines no data behaviour
Lane ``sts_data[25]`` stuck at 0                A counter must reach 2^25, at least 33.5M
                                                cycles, against a 40 s bench budget
Lane intake ``beat`` loaded without             Equivalent: ``beat`` is read only in the cycle
``seg_valid``                                   after an accepted beat
Top STATUS compare bit 3 stuck at 0             Equivalent: the extra match is word 0x00A,
                                                which fails the APB decode with
                                                ``apb_pslverr``
Top ``DROPS`` bit 31 stuck at 0                 Needs 2^31 - 1 dropped segments
Lane 2 range file read enable stuck at 1        Equivalent: extra reads land beyond the buffer
                                                count and are never taken
Top ``lane_valid`` reset removed                Equivalent: a broadcast in the first reset
                                                cycle reaches a lane that is still in reset
=============================================== ==============================================

The equivalence of these mutants rests on that comparison and on reasoning,
not on a proof.
