r12: tests for the mutants that survived r09 (draft)
=====================================================

In r09 seven mutants of the base RTL survived the sign-off's draw, three in
the lane and four in the top. Two of them need a counter past 2^25 or 2^31,
one shows only in test mode, and four were taken as equivalent at the ports
in functional mode on the strength of simulation and reasoning. The RTL and
the draw are unchanged here. We added tests and proofs beside them.

What was added
--------------

``counter_wrap``
    A testbench run that presets every lane counter and ``DROPS`` from the
    testbench (``tb/sge_counter_preset.sv``, bound into the testbench),
    reads them over APB, plays phase 0 of the errors case and reads them
    again. The first phase starts the lane counters at 0x01FFFFFF and
    ``DROPS`` at 0x7FFFFFFF, so their increments carry into bit 25 and
    bit 31. The second starts all of them at 0xFFFFFFFF, so every counter
    that moves wraps. ``CLASHES`` is not judged, because the case gives no
    expected count for it.

``clock_gates``
    A run that holds ``scan_en``, then ``test_mode``, then both high on an
    idle engine, and then plays the batches case in functional mode.

Clock gate check
    ``tb/sge_clock_gate_check.sv`` is bound to every gating cell. While
    ``scan_en`` or ``test_mode`` of the top is high from one falling clock
    edge to the next rising edge, the gated clock must rise in that cycle.
    The top's pins are used because every lane takes them unchanged and
    the lane's own names are gone in a flattened build.

``make mutant-tests`` runs ``counter_wrap``, ``clock_gates`` and
``apb_reset`` on the design with both bound modules, then each mutant that
a run should kill, written as one edit of a copy of the RTL. ``make
mutant-proofs`` synthesizes each remaining mutant, proves its netlist
against the mutant's RTL, and then against the design's RTL with
``scan_en`` and ``test_mode`` held at 0, after a reset of every clock
domain.

Neither run nor the check is in the sign-off's bench. Its design check
counts a bind from the testbench as reaching inside the design
(``bench/inside``, seen to fail on the first try), its run list already
holds the limit of twelve runs, and its mutant and netlist builds flatten
the levels, so the counters' names do not exist there. The sign-off's own
mutant check therefore still counts these mutants as survivors.

Note that holding ``scan_en`` high while segments flow corrupts the output
(seen on the first version of ``clock_gates``). This is expected, because
the gates' enables are also the load enables of their registers, and the
plan defines no data behaviour in test mode. The run sends no data while a
gate is held open.

Results
-------

``make mutant-tests`` took 6.4 s on two threads::

    mutant-tests: design               counter_wrap   pass  (wanted pass)    0.9 s
    mutant-tests: lane_test_enable     apb_reset      fail  (wanted fail)    0.8 s
    mutant-tests: lane_status_bit25    counter_wrap   fail  (wanted fail)    0.9 s
    mutant-tests: top_drops_bit31      counter_wrap   fail  (wanted fail)    0.8 s
    mutant-tests: PASS

Each mutant failed on the check meant for it (``lane 0 counter 0 0000002c
after the phase, expected 0200002c``, ``DROPS 00000003 after the phase,
expected 80000003``, and the clock gate check in ``u_delta``), and the
design passed all three runs.

The sign-off's function groups were run again on both levels with
``-j 2`` (``--only design,bench,coverage,mutants``). The lane took 510 s
and the top 1,264 s, and both passed with the same survivors as before.
The draw was compared with the earlier reports row by row (number, draw
and change). The lane's 51 mutants are identical. Of the top's, 49 are
identical and the rest lie in ``sge_gather.sv``, whose text changed after
the earlier report was written, so those expressions were drawn anew. No
verdict of a common mutant changed.

========================= ============ ================== ==================================
Mutant                    Draw         Sign-off, before   After
                                       and after
========================= ============ ================== ==================================
Lane test enable stuck 0  lane 6       survived           killed by the clock gate check
                                                          (own runs only)
Lane sts_data[25] stuck 0 lane 10      survived           killed by ``counter_wrap``
                                                          (own runs only)
Intake beat loaded        lane 103     survived           unproven, proof not run
without seg_valid
STATUS compare bit 3      top 5        survived           unproven, proof undecided
stuck 0
DROPS bit 31 stuck 0      top 15       survived           killed by ``counter_wrap``
                                                          (own runs only)
Lane 2 range file read    top 20       survived           unproven, proof not run
enable stuck 1
lane_valid reset removed  top 31 (32)  survived           unproven, proof not run
========================= ============ ================== ==================================

What failed or went unchecked
-----------------------------

The STATUS compare mutant did not get a proof. Against the design, with
the reset named and registers without a reset free after it, the
equivalence checker gave no answer within 240 s (``no relation between the
registers was found``), and the check of the mutant's netlist against its
own RTL also ran out of its budget. The difference is in
``selected_value``, which differs whenever the unreset ``core_read_word``
holds word 0x00A. An answer needs the invariant that a read never starts on
that word, which the checker did not find.

The proofs of the intake, range file and ``lane_valid`` mutants were not run
to an answer. The first attempt failed to write the lane's reference
without the macro views (fixed since), and there was no time for another.
At the lane and top scopes the macros are compared at their pins, where
the intake and range file mutants differ while idle (``wd_in`` and
``ren_in``), so these proofs need the macros' behaviour, not their pins.
All four stay listed as unproven, with the simulation comparison of r09 as
their only support.

The three killed mutants are killed only by the own runs. The sign-off's
mutant check cannot see these tests, so its count of survivors is still
seven.
