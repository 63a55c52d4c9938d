r11: where the inserted buffers go
==================================

r10 placed 6 x 39,332 lane cells and 47,281 top cells, against about 206,000
in the plan. Each lane places 10,273 cells more than synthesis left in it,
and the top 22,502. We counted them with ``make buffer-classes``
(``scripts/buffer_classes.tcl``), which sorts every inserted cell by the step
that named it. Each buffer is also sorted by the units at both ends of the
net it splits, by that net's span and real loads, and by the layer that
carries most of its global route. The lane figures come from the r10 lane
layout. The top was rebuilt from r10's floorplan databases through global
route at 4 threads (run ``base`` below). It gave r10's counts exactly
(10,707 setup, 5,261 slew and load, 5,156 hold), so every trial is compared
with that run.

Where they go
-------------

At the top, most buffers sit on three kinds of nets. The first kind is the
gather's links between lane columns, which run along the spine at the column
pitch of 159 um with two loads each. The second is the segment bus from the
west end to each column's spine registers. The third is the gather's entry
registers behind the lanes' outputs.

================================= ========= ========== ======== ========
Top, global route (``base``)      Setup     Slew, load Hold     All
================================= ========= ========== ======== ========
Gather hops                       5,543     2,715      3,665    12,340
Segment input                     1,936     1,316      903      4,417
Scan and test                     827       514        228      1,603
APB and status                    638       286        119      1,097
Selection decoder                 426       268        241      1,002
Segment data to the lanes         870       77         0        947
Spine broadcast (ranges, control) 449       70         0        519
================================= ========= ========== ======== ========

Port buffers (802), clock tree (310) and rebuilt logic (232) make up the
rest. Each class comes from one step:

- Setup repair (10,190 of 10,707) is put in by timing-driven global
  placement. Its first repair pass, at a density overflow of about 0.3, adds
  22.4% of the cell area. The 1,769 nets that span 100 um or more carry
  10,295 of the setup and slew buffers, about six each, one every 25 to
  30 um. 41% of their global-route length lies on M2 and M3.
- Slew and load (4,952 of 5,261) is put in by the repair at global route,
  which found only 2 slew violations and 7 long wires. The rest buffers nets
  into and over the lanes against switching neighbours, a noise repair of the
  router's own that no limit of the specification asks for.
- Hold (4,333 of 5,156) is put in at global route, where the clock tree's
  repair had put none on the gather. Before that repair (run ``D``) the fast
  corner has 286 gather entries behind ``out_data`` and ``out_keep`` under
  the 10 ps hold margin, the worst at -0.1 ps. The repair pads them to
  10 ps with BUFx2 and BUFx4, about 12 cells an endpoint, because the
  platform's cell list bars the HB delay cells.

The lane is a different mix. Of its 3,322 hold buffers, 1,960 are on scan
links, 649 on SRAM inputs (header 343, payload 190, ranges 116) and 326 on
the segment inputs. Of its 5,336 setup buffers, 1,092 drive the payload
banks' inputs and about 1,500 lie inside the delta unit. No lane trial was
run.

Trials
------

Every trial starts from the same floorplan. Slack is read after the flow's
global route, with the global-route estimates, setup at SS and hold at FF.

====== =================================================================
Run    Change
====== =================================================================
base   r10 settings
A      ``GPL_KEEP_OVERFLOW = 0.2``: the placer keeps only its late repair pass
B      The router's noise repair off at global route, from base's clock tree
C      B, with estimates at M4's values (``set_wire_rc -signal -layer M4``),
       from placement on
D      B without the repairs at global route, to read the slack they start from
E      B, with the HB delay cells freed (``unset_dont_use``) at global route
====== =================================================================

=========================== ======== ======== ======== ======== ======== ========
Top, global route           base     A        B        C        D        E
=========================== ======== ======== ======== ======== ======== ========
Setup repair                10,707   10,200   10,605   10,257   10,608   10,605
Slew and load               5,261    6,744    315      295      314      315
Hold                        5,156    3,842    5,253    8,209    823      5,253
Port, clock, rebuilt logic  1,378    1,482    1,383    1,413    1,372    1,383
All inserted                22,502   22,268   17,556   20,174   13,117   17,556
Setup, SS (ps)              +15.2    -10.4    +19.0    +15.7    +9.3     +19.0
Hold, FF (ps)               +10.6    +10.8    +10.0    +10.2    -0.1     +10.0
=========================== ======== ======== ======== ======== ======== ========

``D`` is read before any repair at global route, so its hold cells are
those of the clock tree stage. Only B gained anything at global route. With the noise repair off, the
repair at global route adds 1 buffer instead of 4,952, and setup gains
3.8 ps. That setting is the router's own, so it belongs under ``tools/``.
It would be a global-route hook for the top, named by the top's
``PRE_GLOBAL_ROUTE_TCL``.

The other trials did not help. In A the late pass spent the same +22.9% of
area that the early pass had, and setup at global route fell to -10.4 ps.
The count of setup buffers follows the spine's distances more than the time
of the repair. In C the cheaper wires did not stop the placer's repair
(9,807 buffers at placement), and hold at global route grew to 8,209 cells.
In E the hold repair still took BUFx2 and BUFx4 alone, and the counts were
unchanged.

Routed B
--------

We then routed B in detail and ran ``signoff run --only electrical,slack``
on it. Slack passes, with setup at +24.1 ps and hold at +9.8 ps, against
r10's +18.6 and +10.8 ps. Slew fails at SS on 7 pins::

    FAIL  electrical   17 of 19 items passed, 202 s
            fail slew/func/SS: 7 pins over; worst load_slew13609/A 0.1607 ns (at most 0.15),
            u_reset_sync.u_core_in_pclk_bypass.u_func_select/A 0.1594 ns (at most 0.15)
    PASS  slack        45 of 45 items passed, 203 s

So the noise repair also covered a few nets whose routed slew came out
over the estimate, and B can't land as it stands. A larger slew margin
would likely buy those nets back with some tens of buffers, but we keep the
noise repair. It buffers the nets into and over the lanes against
switching neighbours, and the sign-off's timing has no crosstalk in it, so
nothing would show what turning it off costs. The 4,952 buffers stay, and
the plan says why.

Lane clock one buffer later
---------------------------

The hold class sits on the gather's entry bits behind the lanes' outputs,
which r10 already moved by clocking each lane two buffers later. We tried a
third buffer on the top in the 51% outline (the r13 layout's placement,
through global route at 8 threads). It moved the gather's hold buffers from
842 to 413, but 114 new ones appeared on the segment data and range
broadcast into the lanes, and setup at global route fell to +6.7 ps:

=========================== ============ ============
Top, global route, r13      Two buffers  Three buffers
=========================== ============ ============
Setup repair                10,500       10,515
Slew and load               5,811        5,602
Hold                        2,196        1,876
All inserted, ties aside    19,875       19,363
=========================== ============ ============

A net gain of about 500 cells for 15 ps of the boundary's setup is not
worth a change to the lanes' clock, so two buffers stay.

Not checked
-----------

B with a larger slew margin was not run, for the reason above. No other trial was routed in
detail or checked. Nothing was tried that would shorten the spine links
themselves, such as more register stages or per-net layer ranges that keep
the links on M4 and M6. The 10 ps hold margin was kept and not tried lower.
The lane was counted but not rebuilt.
