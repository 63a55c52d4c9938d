r18: release 1.1 from a fresh clone
===================================

Release 1.1 carries the changes kept in r17 (lane scan chains stitched again
along the built clock tree with their ends at the scan pins, SRAM clocks from
higher in the tree) in release 1.0's outlines and pins. We ran ``make -j2
signoff TOOL_THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone of commit
4e5dcac with an empty build folder and an empty home folder, beside the lock
folder, on 15 cores. The make run first built release 1.0's floorplans from
commit 4b1d4dc, and the base sign-offs held their pins, pin order and outline
to them. It signed off the base lane and top and the coalesce lane, ran the
base revision's own checks, and stopped after 160 minutes at the coalesce
top, whose electrical check failed on one port::

    FAIL  electrical   18 of 19 items passed, 524 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: out_tready

The port buffers are put in before timing-driven global placement, and in
the coalesce top that placement's repair took the buffer off ``out_tready``
(an AND2 is its only load from the floorplan's netlist on, and already in the
placed database). Every other stage kept it, and the base top has it. Commit
71fe1b7 has the top's clock tree hook give a data input that reaches logic
directly its buffer back, and stop on such an output. On the base top it
finds nothing to do. In the same clone we then rebuilt the coalesce top from
its tree stage (``make REVISION=coalesce top-final``), signed it off with
``--record``, ran its own checks and wrote the hand-off of both revisions.
The base layouts, rebuilt for the hand-off with the new hook, came out
unchanged to the byte (top DEF checksum 8a695d2b, the same as in the make run).

The four ``signoff run --release`` runs went in the same clone, each as soon
as its level had been signed off and recorded, so they ran beside the later
sign-offs, with up to three sign-offs at once (at most about 25 GB of the
machine's 47 GB in use). A first try with ``--record --release`` in one run
stopped at once: the release bars compare with a record written by an
earlier run.

Sign-off
--------

The sign-off command was version 1.6d::

    SIGNOFF PASS sge_lane: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sge_top: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS sge_lane_coalesce: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL sge_top_coalesce (not signed off): 29 passed; failed: electrical   (the make run, commit 4e5dcac)
    SIGNOFF PASS sge_top_coalesce: 30 passed; not applicable: antenna, rebuilt, faults, record   (rebuilt with 71fe1b7)

    release, signoff run --release:
    SIGNOFF PASS sge_lane: 30 passed (record 17 of 17)
    SIGNOFF PASS sge_top: 31 passed
    SIGNOFF PASS sge_lane_coalesce: 30 passed
    SIGNOFF PASS sge_top_coalesce: 31 passed   (with 71fe1b7)

Against r16, the base lane and top now run the frozen check (pins, pin order,
outline against release 1.0's floorplans, 3 of 3 each).

Worst slack in ps, setup / hold, from the sign-off's slack check. No path
fails, so TNS is 0 throughout. Hold in ``shift`` equals hold in ``func`` at
every corner, and ``shift`` runs at the 10 ns shift clock:

================ ===== ================ ================ ================
Level            Mode  SS               TT               FF
================ ===== ================ ================ ================
Lane, base       func  +25.7 / +32.2    +133.9 / +17.7   +190.1 / +10.2
Lane, base       shift +5,633 / +32.2   +5,741 / +17.7   +5,797 / +10.2
Top, base        func  +21.4 / +31.2    +109.2 / +20.9   +151.2 / +9.5
Top, base        shift +653 / +31.2     +754 / +20.9     +807 / +9.5
Lane, coalesce   func  +25.3 / +30.8    +142.5 / +17.2   +192.6 / +9.3
Lane, coalesce   shift +5,656 / +30.8   +5,749 / +17.2   +5,800 / +9.3
Top, coalesce    func  +11.6 / +30.3    +100.9 / +18.1   +144.4 / +11.0
Top, coalesce    shift +650 / +30.3     +753 / +18.1     +805 / +11.0
================ ===== ================ ================ ================

The worst paths of the base revision::

    lane  setup SS +25.7  rng_valid (input) -> u_ranges.in_word[21], 22 cells, range input at the spine edge
    lane  hold  FF +10.2  u_merge.range_hi[77] -> u_merge.range_lo[74], 14 cells, inside the merge
    top   setup SS +21.4  sel_data[49] (input) -> u_sel_decode.buffer_data[0][49], 27 cells, north edge skid buffer
    top   hold  FF +9.5   sel_data[51] (input) -> u_sel_decode.buffer_data[0][51], 25 cells, the same port path

Own checks
----------

Both revisions: scan shift of the 4 lane chains (1847 and 1848 flops) and the
16 top chains (64 to 3,696 flops), four-state reset check (1,348 clk and 124
pclk samples, 0 unknown). Floorplan checker on the routed top 1,048 of 1,048
in base and 1,055 of 1,055 in coalesce (lanes against the base floorplan),
targets 10 of 10 and 9 of 9. Flat timing across the hierarchy, worst in ps, all groups
judged and passed:

================= ======== ======== ======== ========
Group             Setup SS Hold FF  Setup SS Hold FF
                  base     base     coalesce coalesce
================= ======== ======== ======== ========
Registers         +30.0    +10.3    +14.8    +9.5
From inputs       +21.3    +12.2    +12.7    +15.5
To outputs        +31.2    +55.3    +55.4    +41.1
Lane to top       +97.8    +51.4    +97.3    +50.1
Top to lane       +173.1   +39.4    +164.0   +39.1
================= ======== ======== ======== ========

Lane port paths keep at least 39.4 ps of hold in flat timing, against the
6 ps that the plan asks.

Figures
-------

================================ ================== ==================
Figure                           Base               Coalesce
================================ ================== ==================
Cells as placed, lane / top      36,894 / 45,017    37,877 / 44,167
Cells as placed, all             266,381            271,429
Against release 1.0              -13,785 (-4.9%)    -15,257 (-5.3%)
Power, lane / top (mW)           36.02 / 232.9      36.04 / 230.7
SLVT share, lane / top           6.7% / 11.8%       5.3% / 11.6%
Static IR, lane + top            0.46% + 1.71%      0.46% + 1.71%
Lane utilization, scan flops     51.0%              51.8%
================================ ================== ==================

The base layouts equal those of r17's kept state exactly (same DEF
checksums at both levels), so r17's class counts are those of this run.

Not run
-------

The top's antenna check is not applicable in the sign-off (the kit has no
antenna rules), and faults and rebuilt list nothing.
