r02: top, first placement with eight lanes as blocks
====================================================

The top was synthesized with the lanes as black boxes (29,032 cells, 6,820
registers) and placed with eight lanes whose timing views were written from
the lane's placement (r01), so every lane-side figure here is an estimate.
The die was 525.7 x 263.5 um (2.00:1) with 10.0 um channels and a 51.2 um
spine.

Placement missed badly: WNS -450.6 ps, TNS -100.9 ns. The timing repair
inserted 35,480 buffers, so the top held 64,276 cells as placed. The worst
families:

============================================= ========== ======================================================================
Path                                          Slack (ps) Cause
============================================= ========== ======================================================================
``u_seg_in.lane_data`` to lane 6 ``seg_data`` -450       One spine register at the west end drives every lane over about 440 um
``u_gather.grant`` to the hop beat enables    -377       One grant flop selects 540 bits
Lane ``out_valid`` to the gather hop          -229       Lane output used as a mux select in the hop
Lane ``rst_n``                                n/a        The lane view asks for 386 ps of setup
============================================= ========== ======================================================================

The cell counts of r01 and r02 decided the lane count: see r03.
