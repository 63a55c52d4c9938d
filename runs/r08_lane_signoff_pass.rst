r08: lane, whole sign-off passes
================================

The lane was rebuilt from a clean build folder with every tool at eight
threads (``make lane-final lane-views lane-scan``), after the reset bypass,
the gather's entry registers and the synthesis script's ``dont_touch`` had
changed (commit ``ab79c72``). None of these touch the lane's own RTL, and
the lane came out as in r06, cell for cell: 39,332 cells as placed, 5,632.2 um2 of cells, +16.1 ps
at the flow's final report. Its whole sign-off run then passed, with
``--record`` (``build/signoff/sge_lane``)::

    PASS  slack        36 of 36 items passed
    PASS  clocks, electrical, drc, lvs, ir, equiv, rtl, crossings
    PASS  bench        15 of 15 items passed
    PASS  gatesim, coverage (lines 730 of 730, branches 245 of 245)
    PASS  mutants      28 of 30 caught, 19 of 20 in control logic
    SIGNOFF PASS sge_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

===== ======= ========= ========== ========= ========= ==========
Mode  Corner  Setup     Output     Hold      Output    Clock
              (ps)      setup (ps) (ps)      hold (ps) arrival (ps)
===== ======= ========= ========== ========= ========= ==========
func  SS      +25.8     +158.8     +24.2     +90.5     206
func  TT      +133.6    +228.6     +15.0     +60.2     149
func  FF      +191.0    +267.8     +8.9      +41.9     117
shift SS      +5,644    +5,766     +24.2     +90.5     206
shift TT      +5,741    +5,836     +15.0     +60.2     149
shift FF      +5,798    +5,875     +8.9      +41.9     117
===== ======= ========= ========== ========= ========= ==========

The worst setup path runs inside the merge stage
(``u_merge.next_index`` to ``u_merge.pair_flags``). The worst hold path is a
scan link in the merge stage at FF. Clock skew is 15.1 ps, port skew 6.5 ps,
IR drop 0.46% on VDD at 36.0 mW, and the router left no violation.

The scan shift simulation of the routed netlist passes on all four chains
(1,847 and 1,848 flops, 256 bits checked at each chain's output).

Mutants that survive are three: the test enable of the delta stage's clock
gate stuck at 0, bit 25 of the status word stuck at 0 (a counter's upper
bit), and the intake's beat register loaded without ``seg_valid``. The rtl
check rests 7 of 23,605 compare points (``u_delta.s1_length_half`` bits) on
random cycles rather than a proof.

After the gather's last change, which the lane's bench simulates around it,
the lane was built and signed off again from a fresh clone in r09, with the
same figures.
