r05: top, placement closed with six lanes
=========================================

r02 placed the top at -450.6 ps with 35,480 repair buffers. Tracing each
buffer back to its driver showed three causes:

- The RTL put lanes c and c+3 in gather column c while the floorplan puts
  lanes 2c and 2c+1 there, so most lanes' 581-bit outputs crossed columns
  (about 18,600 buffers hung on lane outputs).
- The hop data muxes were selected by late, high-fanout grants ANDed with
  lane valid (about 15,000 buffers behind those mux gates).
- One spine register at the west end drove the segment bus to every lane.

The gather now maps columns as placed, and each hop is a two-entry queue
whose write selects are planned a cycle ahead and registered in copies of 32
bits. The segment bus has one spine register per lane column, kept in a
placement region under its lanes' pins, and the input skid buffer and
``seg_tready`` flop are held at the west edge. The selection decoder forms
``skip + take - 1`` in carry-save form (checked against the plain sum on
200,000 random vectors). The lane views came from the r04 lane placement.

============ ======================================== ========== ========== ========= ====== =======
Step         Change                                   WNS (ps)   TNS (ps)   Hold (ps) Cells  Buffers
============ ======================================== ========== ========== ========= ====== =======
r02          eight lanes, before                      -450.6     -100,914   +6.5      64,276 35,480
1            gather rewrite, lane mapping             -56.7      -553.9     +10.3     35,169 11,611
3            credit and pointer copies, spine regions +10.9      0          +10.8     35,509 10,483
4            new lane views (149.0 x 92.9 um lane)    -21.5      -49.0      +10.4     35,473 10,447
6            carry-save sum, lane valid flags free    +40.4      0          +11.0     35,261 10,353
============ ======================================== ========== ========== ========= ====== =======

The die is 477.4 x 241.9 um (1.97:1) with 10 um channels. Synthesis gives
25,050 cells and 6,473 registers. About 3,900 of the remaining buffers
repeat the two 581-bit links between hops and about 3,000 the segment bus.
Timing here is at placement with ideal clocks and the lanes' early views, so
the clock tree's skew at the output port (``out_tready`` into the last hop's
selects) is still to be seen.
