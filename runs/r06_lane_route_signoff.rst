r06: lane, clock tree, routing, GDS and the first whole sign-off
=================================================================

The lane (149.04 x 92.88 um, the outline from the base netlist with its scan
flops) was taken from placement to GDS and through three whole sign-off runs.

Scan stitching puts 7,390 flops on four chains of 1,847 or 1,848, ordered by
location after the first global placement; every flop is a scan flop, since
the lane has one clock and no synchronizer. The shift simulation flushes 256
bits through every chain of the routed netlist; it failed, as it should, on
the unstitched netlist and on one with a scan input tied low. The SRAM clock
pins come off the clock net before the tree, and afterwards each macro gets
a buffer beside the nearest leaf, so 645 hold buffers sit in front of the 814
SRAM input bits (the plan had feared about 3,400).

====================== ========== ===== ========= ========== ==== ====== ===========
Stage                  WNS (ps)   TNS   Hold (ps) Overflow   DRC  Cells  Area (um2)
====================== ========== ===== ========= ========== ==== ====== ===========
Placement              +21.2      0     -15.4     0.099      n/a  35,457 5,271.0
Clock tree             +14.9      0     +10.0     n/a        n/a  n/a    n/a
Global route           +13.0      0     +10.0     0          n/a  n/a    n/a
Final, extracted       +16.1      0     +24.6     n/a        0    39,332 5,632.2
Sign-off, SS / FF      +25.8      0     +8.9 (FF) n/a        0    39,332 5,632.2
====================== ========== ===== ========= ========== ==== ====== ===========

The first whole run failed three layout checks, each from a cause of its own:

========== ============================================= ============================================
Check      Failing item                                  Cause and fix
========== ============================================= ============================================
electrical Two clock leaves at 72.8 fF and fanout 34     SRAM clock pins hung straight on leaf nets;
                                                         each macro now has its own clock buffer
clocks     85 ps clock slew at TT on 64 flops (limit 60) The same two leaves
ir         1.37% on VDD at the range register file       M5 straps at 5.4 um crossed the 8.36 um
                                                         file twice, so its current ran along thin
                                                         M4 pins; dense M5 over the register files
========== ============================================= ============================================

The third run (``build/lane-backend/signoff``, lines from its summary)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc           3 of 3 items passed
    PASS  lvs           7 of 7 items passed
    PASS  ir            2 of 2 items passed
    PASS  equiv         6 of 6 items passed
    PASS  rtl           7 of 7 items passed
    FAIL  bench        13 of 15 items passed
    OPEN  gatesim       0 of 24 items passed
    SIGNOFF FAIL sge_lane (not signed off): 23 passed; failed: bench; open: coverage, mutants, gatesim, record

Clock skew is 15.1 ps, latency 206 ps, port skew 6.5 ps and clock-pin slew
27 ps at TT. IR drop is 0.46% against the lane's 0.8% share, at 36.0 mW. The
drc check read 36 of 150 windows, as the sign-off does on a die of this size.

What still fails is not in the layout. The bench's random run stops where
the segment port takes a held segment's two beats (the specification's
wording was then brought in line with the registered port), and the bank run
asked a backlog of one-beat segments to drain at 900 per 1,000 cycles, which
the header queue's two-cycle service cannot give (555 measured; the
specification now states the rate). Gate-level runs from an all-ones start
stopped in the register-file model on a read of the address being written
before reset reached the enables; the model now returns unknown data there,
as the macro would. Coverage and mutants cannot count while bench runs fail.
Not run: flat timing with the top, the IR sum across levels.
