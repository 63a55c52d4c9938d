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

Hand-off sets
-------------

Each revision is handed off as a set of its own, ``build/handoff/base`` and
``build/handoff/coalesce``, with the folders ``top`` and ``lane`` and a
``MANIFEST`` of SHA-256 checksums. ``make handoff`` builds the base set, and
``make handoff REVISIONS="base coalesce"`` builds both. The coalesce set is
taken from the coalesce layouts under ``build/coalesce``, which have the same
folders as the base ones, so the two sets hold the same files.

=========================================== ===================================
File, in ``top`` (``lane`` alike)           Contents
=========================================== ===================================
``sge_top.gds``                             Merged layout (the lane's own in
                                            ``lane``)
``sge_top.lef``                             Abstract
``sge_top_SS.lib`` (TT, FF)                 Timing views, one corner each
``sge_top.v``, ``sge_top.spef``             Routed netlist and its parasitics
``sge_top.func.SS.sdc`` (func, shift;       Constraints, one mode and corner
SS, TT, FF)                                 each
=========================================== ===================================

The constraints of the hand-off read on their own. The project's own files
source the sign-off's helper and read environment switches, and their port
budgets count from a reference register on the clock tree. For the hand-off
they are read as the sign-off reads them, on the routed netlist with its
SPEF and with the tree built, and written back with every figure resolved
(``scripts/handoff_sdc.tcl``). A ``-max`` port delay then holds the late
clock arrival at the reference register and a ``-min`` one the early
arrival, so the delays count from the clock edge at the ``clk`` or ``pclk``
port. Because that arrival differs between corners, there is one file per
corner, and its first lines give the arrivals that it holds. For the base
top at SS this is 418.3 ps early and 474.9 ps late on ``clk``, so the
``seg_*`` inputs read 899.9 ps (``-max``) and 418.3 ps (``-min``), and at FF
708.7 ps and 250.7 ps (``make handoff`` on the r10 layouts).

Each file is read back by ``scripts/read_sdc_check.py`` before the manifest
is written, in a fresh timing session with only the corner's Liberty and the
level's netlist. The check fails on a ``source``, an environment variable or
a reference pin in the file, and on any warning or error while it is read.
The hand-off files hold the same exceptions, written out port by port, and
the reason for each stays in the project's constraints.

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
