Rivanna-SGE integration notes
=============================

The block is delivered as one hard macro, ``sge_top``, with the six lanes
inside it. It comes in two revisions, ``base`` and ``coalesce``, which share
the outline, the pins, the supply pins, the clocks and the port budgets, so
either drops into the same place in the chip. ``make handoff`` collects the
views of each revision after ``make signoff`` has passed.

Releases
--------

Release 1.6 takes the place of release 1.5 with the same outline, pins, pin
order, supply pins, clocks and port budgets, held by the top's frozen check
against release 1.0's floorplan. The lanes are release 1.3's, file for file,
and the top of each revision is laid out anew. ``REVISION`` reads as in
releases 1.3 to 1.5. What changes for a host is that a column whose sender
keeps sending after the disable keeps its own batch count also while the
engine is disabled. A change enables such a column only once it is level
with the selection, and until then the column's enable stays pending while
the rest of the change applies, so ``ENABLE`` = 1 still enables the engine
at once. A change that sets ``ENABLE`` to 0 enables no column.

Release 1.5 takes the place of release 1.4 with the same outline, pins, pin
order, supply pins, clocks and port budgets, held by the top's frozen check
against release 1.0's floorplan. The lanes are release 1.3's, file for file,
and the top of each revision is laid out anew, so its GDS, netlist, SPEF, LEF
obstructions and Liberty views are new. ``REVISION`` reads as in releases 1.3
and 1.4, so a host cannot tell the three apart by the register. What changes
for a host is again the rule of the Interface specification's section
Control changes. A disabled column's segment is dropped at once unless a
change that enables the column is pending, so it never holds the segment
port. A column whose sender keeps sending after the disable keeps its own
batch count. A column that has sent nothing since it was disabled joins at a
batch read from the ports' state before the write reached the core, and the
section gives the one cycle in which the clock crossing leaves that state
uncertain.

Release 1.4 takes the place of release 1.3 with the same outline, pins, pin
order, supply pins, clocks and port budgets, held by the top's frozen check
against release 1.0's floorplan. The lanes are release 1.3's, file for file.
The top is laid out anew, so its GDS, netlist, SPEF, LEF obstructions and
Liberty views are new and must be taken together with the lanes' of the same
set. ``REVISION`` reads as in release 1.3, so a host cannot tell the two
apart by the register. What changes for a host is how a ``LANE_MASK`` change
places the segments of the columns that it enables: every column counts its
own batches, also while it is disabled, and a column that has sent nothing
since it was disabled joins at the batch that the Interface specification's
section Control changes names. A sender that enables a column must send that
batch and every later one for it.

Release 1.3 is release 1.2 changed in the metal layers alone. Every cell,
fill cell, tap, pin and the power grid stand where release 1.2 put them, and
only signal routing differs, so the LEF of both levels is unchanged while the
GDS, netlists, SPEF and Liberty views are new and must be taken together.
Every status counter now holds at 0xFFFFFFFF instead of wrapping, and the
metal revision ``REVISION[7:0]`` steps to 1. A host tells the releases apart
by that field: 0x00000100 or 0x00000200 is release 1.2, 0x00000101 or
0x00000201 is release 1.3. From release 1.3 a counter that reads 0xFFFFFFFF
has seen at least 2^32 - 1 events and counts no further until a core reset,
so a host that computes rates from two reads must treat that value as a
lower bound, not as a count that wrapped. The spare gates that the change
used are now ordinary logic in the netlist and keep their ``spare_*`` names.

Release 1.2 takes the place of release 1.1 in the same way. Its netlists and
GDS hold spare gates and tie cells, named ``spare_*``, with their inputs tied
low and their outputs open, and the metal revision's tie cells
(``u_regs.g_metal_revision[N].u_bit``). Netlist processing at the chip level
must keep them, since a later change in the metal layers alone wires them.
``REVISION[7:0]`` is the metal revision, 0 in release 1.2, and a host that
tells the revisions apart reads ``REVISION[31:8]``.

Release 1.1 takes the place of release 1.0 without a change in the chip: the
outline, pins, pin order, supply pins, clocks and port budgets are the same,
and the base sign-offs check pins, pin order and outline against release
1.0's floorplans. The layouts inside are new, so the GDS, netlists, SPEF,
LEF obstructions and Liberty views must all be taken from the same release.
The top's clock insertion at SS is 450 ps in base in release 1.2 (451 ps
in 1.1, 425 ps in 1.0), which moves the port budgets by the difference
where the chip's tree delivers ``clk`` early by the insertion.

Choosing a revision
-------------------

The two revisions differ only in the run form of the output and in one
register. In ``coalesce`` neighbouring run records of equal value within a
segment are merged (except the segment's first record), each lane counts the
merges in ``MERGES`` (lane counter 6), and ``REVISION`` reads 0x00000201
instead of 0x00000101 (release 1.3). Dense output, every port, every other
register and the first-beat latency are the same. The Interface specification,
section Coalesce revision, gives the record rule and the run format for the
host. Take ``coalesce`` once the host query engine accepts the merged run
format, and ``base`` until then. A host can tell the two apart by
``REVISION``.

================================ ============================ ===========================
Item                             base                         coalesce
================================ ============================ ===========================
Outline, pins, supply pins       Frozen at RTL freeze, the    Identical, checked by the
                                 same in every release        sign-off's frozen check
Lane places in the top           As in the plan               Identical, checked against
                                                              the base floorplan
Clocks, budgets, constraints     As below                     Identical files
Run records                      One per intersection         Equal neighbours merged
``REVISION`` (1.3)               0x00000101                   0x00000201
Lane counter 6 (``MERGES``)      Unmapped                     Merges of the lane
================================ ============================ ===========================

Timing across the boundary
--------------------------

A flat timing run reads both netlists, links ``sge_top``, and reads the
lane's SPEF once for each lane instance with ``-path``. Each Liberty view was
written in a session with only its own corner loaded, from constraints
without an input driving cell, so the arcs hold no driver delay on ``clk``.
The top's sign-off times the lanes by their views. On the layout kept from
r10, the top timed with the views and flat timing agreed on every lane
boundary group within 0.7 ps at SS and FF, the worst lane-to-top path
compared arc by arc. The 13 ps and 37 ps reported in r10 and r09 came from
different layouts and were not reproduced. Flat timing is the reference for
those paths, and it judges the top's port paths too, with budgets counted
from the top's own registers as the sign-off counts them.

Each lane's clock pin is driven through two BUFx2 cells that the top's flow
inserts after its clock tree, so the lanes are clocked two buffer delays after
the top's registers. This moves the lanes' outputs later at the gather's entry
registers, for hold, and is part of the top's netlist and SPEF.

Hand-off sets
-------------

Each revision is handed off as a set of its own, with the folders ``top``
and ``lane`` and a ``MANIFEST`` of SHA-256 checksums. Release 1.4's sets are
``build/handoff/saturate`` (base) and ``build/handoff/coalesce_saturate``
(coalesce), which ``make -j2 signoff`` writes. Earlier releases' sets come
from their own commits.
Every set is taken from layouts with the same folders, so the sets hold the
same files.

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

The die is 470.880 x 241.920 um and the core is inset by 0.864 um in x and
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
``clk``      943 ps       10 ns        Insertion at SS 451 ps base, 418 ps coalesce (r18)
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
workload's 232 mW (36 mW a lane, most of it in the SRAM models) the worst
static drop is 1.70% on VDD in the top and 0.46% in a lane, 2.16% together
against 3% (r19). The coalesce revision, at 231 mW from its run-form
workload, gives 1.71% and 0.71%, 2.42% together (r19). The new tops of
release 1.4 give the same drops, 1.70% and 1.71% (r23). Other bump positions need a new drop analysis.
