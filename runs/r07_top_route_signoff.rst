r07: top, clock trees, routing, GDS and the first whole sign-off
=================================================================

The top was taken from placement to a merged GDS with the final lane views
(r06), and through five whole sign-off runs in modes func and shift, each
fixing what the one before showed.

Scan swaps 6,452 of the top's flops. Twenty-one stay off the chains: 13 with
an asynchronous clear (the reset synchronizers, ``seg_tready``, ``sel_ready``
and the gather's occupancy flags), which no ASAP7 scan flop has, and the 8
synchronizer stages. Sixteen chains are stitched by location: nine join a
south and a north lane chain, six take one lane chain and about 1,065 of the
top's clk flops, and chain 15 holds the 64 pclk flops alone.

===================================== ========== ======== ========= ======== ==== ====== ==========
Stage                                 WNS (ps)   TNS (ps) Hold (ps) Overflow DRC  Cells  Area (um2)
===================================== ========== ======== ========= ======== ==== ====== ==========
Placement with scan, ideal clocks     -135.5     -3,964   +12.8     0.098    n/a  35,876 5,129
Clock tree, first try                 -127.5     -7,748   +10.1     n/a      n/a  n/a    n/a
Clock tree, final                     +7.9       0        +10.2     n/a      n/a  n/a    n/a
Global route, first try               -4.5       -37      n/a       139      n/a  n/a    n/a
Global route, final                   +13.6      0        n/a       50       n/a  n/a    n/a
Final                                 +21.5      0        n/a       n/a      0    60,476 7,148
Sign-off                              +18.6      0        +4.7      n/a      0    60,476 7,148
===================================== ========== ======== ========= ======== ==== ====== ==========

The placement slack is the lanes' insertion delay against ideal clocks,
which the tree balances. The first tree missed on ``scan_en`` into the pclk
flops, which is constant in both sign-off modes; a flow-only false path with
its reason fixed it. The 139 tracks of overflow at the first global route
lay on the spine registers' regions, which grew from 24 x 16 to 40 x 24 um.
The remaining 50 are over the adjusted capacity with free tracks left. Hold
repair took about 10,000 buffers, 2,100 of them on the gather hops' entry
registers, where lane outputs meet top flops that the tree clocks later at
FF; that is why the top grew from 35,900 to 60,500 cells. Delaying the
lanes' clock pins a little is the untried fix.

The first power mesh (M7 to M9 at a 10.8 um pitch) dropped 3.16% on VDD,
over the top's 2.2% share: the lanes draw about 36 mW each against 20 mW
planned. At a 5.4 um pitch, with each bump's pad fed as a row of points on
its M9 straps, the drop is 1.58% with the lanes' power counted (an ``--only
ir`` run; the whole run counted only the lanes' Liberty power).

From the last whole run::

    PASS  slack        48 of 48 items passed
    PASS  clocks       (port skew included)
    PASS  drc, lvs, ir, bench 16 of 16, gatesim 24 of 24, coverage, mutants
    FAIL  crossings    reset/rst_n: rst_n reaches 36 ends combinationally
    FAIL  rtl          3,294 of 6,749 registers differ (u_gather entry_beat bits)
    FAIL  electrical   slew: 3 pins on test_mode at 0.168 ns (at most 0.15)
    FAIL  levels, record

Each failure is a row of the pending list with its cause. Not run: the top's
scan shift simulation, flat timing across the hierarchy, and a rebuild after
the last RTL change (``apb_pready`` masked by the APB reset).
