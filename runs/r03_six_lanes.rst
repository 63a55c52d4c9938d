r03: six lanes
==============

The lane count is chosen on the count as placed, nearest 206,000 cells. From
r01 and r02 a lane holds about 35,600 cells at placement, before its clock
tree and the hold buffers on its SRAM inputs (about 686 inputs), and the top
holds 29,000 cells at synthesis alone:

======= ============================== ===============
Lanes   Lanes x 35,600 + top 29,000     Distance
======= ============================== ===============
6       242,600                         +36,600
7       278,200                         +72,200
8       313,800                         +107,800
======= ============================== ===============

Six, the smallest count the specification allows, is nearest. The lane's
aspect ratio follows from it so that the top stays near 2:1: the lane is
143.9 x 88.6 um at 50.0% utilization of the synthesized netlist, and the
top about 462 x 232 um.

With six lanes the cases were generated again, and the testbench passes all
twelve runs: 1,000 output and 1,000 input beats per 1,000 cycles, and a
first-beat latency of 17 cycles (one gather hop fewer than with eight).

The lane placed again in its new outline: WNS -17.6 ps, TNS -77.0 ps, 35,796
cells, 61.0% utilization. The worst path is still the reset port into the
status counters (-17.6 ps), then the delta unit's first-group flag.
