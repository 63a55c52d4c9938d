r10: top, lanes clocked later, fewer hold buffers
=================================================

After r09 the top held 57,408 cells as placed, 11,001 of them hold buffers,
most in front of the gather's entry bits behind the lanes' outputs. The tree
balances each lane's flops with the top's, so at FF the lanes' output flops
reach those entries just inside the hold window, while setup across the
boundary kept +61.2 ps at SS in flat timing. Two BUFx2 now stand in front of
each lane's clock pin, put in after the tree and ahead of timing repair, and
move the lanes' clock later.

The first whole run of that layout failed one item: the slew into a repair
buffer came out at 0.157 ns after routing (at most 0.15 ns), a few percent
over the estimate that the repairs work from. The repairs at placement and
global route now keep 10% of each slew limit in hand (``SLEW_MARGIN``), and
the rebuilt top passed ``--only electrical,slack`` before its whole run.

================================ ========== ========== ==========
Top, as placed                   r09        Trial      r10
================================ ========== ========== ==========
Hold buffers                     11,001     5,698      5,156
Slew and load buffers            9,684      9,684      5,261
Setup repair buffers             10,569     10,569     10,707
All cells                        57,408     52,118     47,281
Setup at SS, sign-off (ps)       +34.2      n/a        +18.6
Hold at FF, sign-off (ps)        +7.1       n/a        +10.8
Lane to top setup, flat, SS (ps) +61.2      +36.4      +74.1
Lane to top hold, flat, FF (ps)  +29.7      +39.7      +37.7
Top to lane hold, flat, FF (ps)  +72.9      +52.3      +38.1
================================ ========== ========== ==========

The whole run of the rebuilt top, with ``--record``, in a clone that took
the lane's passing r09 run for the levels check::

    SIGNOFF PASS sge_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

===== ======= ========= ========== ========= ========= ==========
Mode  Corner  Setup     Output     Hold      Output    Clock
              (ps)      setup (ps) (ps)      hold (ps) arrival (ps)
===== ======= ========= ========== ========= ========= ==========
func  SS      +18.6     +65.4      +30.0     +149.2    421
func  TT      +101.3    +140.7     +18.2     +98.6     312
func  FF      +145.3    +179.3     +10.8     +69.1     251
shift SS      +655.8    +5,536     +30.0     +149.2    421
shift TT      +756.3    +5,652     +18.2     +98.6     312
shift FF      +807.9    +5,719     +10.8     +69.1     251
===== ======= ========= ========== ========= ========= ==========

The worst setup path at SS now enters at ``sel_data[24]``, and the worst hold
paths are scan links in the selection decoder. Clock skew is 12.0 ps, port
skew 5.7 ps and clock slew 29.9 ps. IR drop is 1.58% on VDD at 233 mW, and
DRC found no violation. The top scan shift simulation (16 chains), the
four-state reset check, flat timing and the targets pass on this layout
(cells as placed 6 x 39,332 + 47,281 = 283,273; top SLVT share 8.8%).

The top's sign-off, which times the lanes by their views, and flat timing
now agree within 13 ps on the lane boundary:

=================== ========== ======================= ============
Paths               Corner     Top sign-off, views     Flat
=================== ========== ======================= ============
Lane to top, setup  SS         +87.3 ps                +74.1 ps
Top to lane, setup  SS         +162.3 ps               +158.3 ps
Lane to top, hold   FF         +39.0 ps                +37.7 ps
Top to lane, hold   FF         +36.8 ps                +38.1 ps
=================== ========== ======================= ============

Flat timing's paths from and to the ports, which it does not judge, now read
setup -17.2 ps at SS, because moving the lanes' clock moves the mean arrival
of all registers that its port budgets count from. The top's sign-off counts
the budgets from the top's port registers and passes these paths.
