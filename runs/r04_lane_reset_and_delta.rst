r04: lane, reset register and payload bypass
============================================

r03 left two families of lane paths: the reset port into the status counters
(-17.6 ps, 12 cells after a 550 ps input budget) and the delta unit's
first-group flag fanning out to every run end. The top's view of the lane
also asked for 386 ps of setup on ``rst_n``, which the top could not give.

Three RTL changes followed. One flop now samples ``rst_n`` at the port, and a
registered copy resets each unit. Six copies of the first-group flag each
drive their own selects. A payload beat that arrives while the banks hold no
unread beat goes straight into the read buffer, so the delta unit reads only
flops and the bank's clock-to-output leaves the prefix sums; this also saves
a cycle of first-beat latency.

========================== ================ ==========================
Figure (placement, SS)     r03              r04
========================== ================ ==========================
WNS / TNS                  -17.6 / -77.0 ps -0.5 / -3.2 ps
WNS, scan_en held at 0     not measured     +31.5 ps
``rst_n`` path             -17.6 ps         +299.1 ps
Cells / area               35,796 / 5,276   35,334 / 5,258 um2
SLVT share                 11.1%            6.0%
First-beat latency         17 cycles        16 cycles
========================== ================ ==========================

The remaining negative paths start at ``scan_en``, which the flow's
constraints leave free so that shift paths get hold repair; sign-off holds
it at 0 in the functional mode. The equivalence proof of the placed netlist
passed, and all twelve bench runs passed.
