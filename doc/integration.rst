Rivanna-SGE integration notes
=============================

The block is delivered as one hard macro, ``sge_top``, with the six lanes
inside it. ``make handoff`` collects its views in ``build/handoff`` after
``make signoff`` has passed, with a manifest of SHA-256 checksums. The
figures below come from the signed-off layout (r10).

Deliverables
------------

================================== ===========================================
File                               Contents
================================== ===========================================
``top/sge_top.gds``                Merged layout, lanes included
``top/sge_top.lef``                Abstract: outline, pins, supply pins on M9,
                                   obstructions on M1 to M9
``top/sge_top_SS.lib`` (TT, FF)    Timing views, one corner each
``top/sge_top.v``                  Routed netlist of the top, lanes as
                                   instances
``top/sge_top.spef``               Parasitics of the top's own wires
``top/sge_top.func.sdc`` (shift)   Constraints of both modes
``lane/sge_lane.*``                The same for the lane, for flat timing
================================== ===========================================

A flat timing run reads both netlists, links ``sge_top``, and reads the
lane's SPEF once for each lane instance with ``-path``. Each Liberty view was
written in a session with only its own corner loaded, from constraints
without an input driving cell, so the arcs hold no driver delay on ``clk``.
The top's sign-off times the lanes by their views. Flat timing agreed with it
on the lane boundary to within 13 ps (lane-to-top setup at SS, +74.1 ps flat
against +87.3 ps), and flat timing is the reference for those paths.

Outline and pins
----------------

The die is 477.360 x 241.920 um and the core is inset by 0.864 um in x and
1.080 um in y. The segment input sits at the west end of the spine on M4,
the output stream at its east end on M4, the selection port at the north edge
of the channel between the first and second lane columns on M5, and the APB,
clock, reset and test pins at the south edge of that channel on M5. The
block routes signals on M2 to M7. M8 and M9 carry only the supply mesh.

Clocks and constraints
----------------------

============ ============ ============ ==========================================
Clock        Func         Shift        Notes
============ ============ ============ ==========================================
``clk``      943 ps       10 ns        Insertion 421 ps at SS, 251 ps at FF
``pclk``     10 ns        10 ns        Asynchronous to ``clk``
============ ============ ============ ==========================================

Uncertainty is 28 ps for setup and 8 ps for hold, with 5% on-chip variation
on cells and wires. Port budgets count from the mean clock arrival at the
port registers, so the chip's clock tree should deliver ``clk`` to the pin
early by the insertion above, or the budgets be moved by the difference.

=================== ========================================================
Ports               Budget outside the block
=================== ========================================================
``seg_*``           425 ps in and out
``out_*``           470 ps in and out
``sel_*``           613 ps in and out
``apb_*``           40% of the ``pclk`` period
All, in ``shift``   40% of the shift period
=================== ========================================================

Inputs are timed with a BUFx4 driver and outputs with a 10 fF load. ``rst_n``
and ``presetn`` are asynchronous and may assert at any time. They are bounded
by one ``clk`` period to the synchronizers and need no hold relation.

Test
----

``test_mode`` and ``scan_en`` must be 0 in functional operation. In shift
mode both are 1, and 16 chains run from ``scan_in[15:0]`` to
``scan_out[15:0]``, 64 to 3,696 flops long. Chain 15 holds the ``pclk``
flops and shifts on ``pclk``; the others shift on ``clk``. Every scan flop
is an SDFH, whose output inverts, so a chain of odd length returns its input
complemented. With either test input at 1, only the chains and the resets
are defined.

Power
-----

VDD and VSS come in on M9 straps 1.6 um wide at a 5.4 um pitch. The sign-off
fed each rail from bumps on a 50 um pitch in five rows, VSS 25 um east of
VDD, each bump a row of points on the M9 straps under its 16 um pad. At the
workload's 233 mW (36 mW a lane, most of it in the SRAM models) the worst
static drop is 1.58% on VDD in the top and 0.46% in a lane, 2.04% together
against 3%. Other bump positions need a new drop analysis.
