r01: lane, first full-size synthesis and placement
===================================================

The lane RTL was synthesized at full size for the first time and placed at
943 ps with the lane's own constraints, eight lanes planned.

Synthesis gave 30,248 standard cells and 4,329.5 um2, with 7,374 flops
(2,150.7 um2, half the logic area) and 10 clock gates. The plan had
estimated 2,700 um2 of logic and 24,000 cells, so the outline was derived
again from the netlist at 51% utilization: 121.4 x 103.7 um. After the scan
swap, port buffers and repair, placement held 35,631 cells (5,265.3 um2,
61.8% of the core less the macros), SLVT 11.1%.

The worst paths::

     slack  cells  start -> end
     -33.9   12  rst_n -> u_status.counter[1][31]/D
     -31.2   23  u_delta.s1_first/QN -> u_delta.grp_empty[6]/D
     -25.1   24  u_delta.s1_first/QN -> u_delta.grp_ends[239]/D

Two causes: the reset port feeds logic through its 550 ps input budget, and
the delta unit's first-group flag fans out to every run end through rebuffer
chains. Both are RTL fixes (a reset register at the port, a replicated flag)
and were handed on. The payload bank's read data reaches the prefix sum
after about 240 ps of macro access and met by under 1 ps.

Not run: clock tree, routing, hold with a real clock.
