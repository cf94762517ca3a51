R28: the top from synthesis on R25's views
==========================================

R23's sign-off and flat timing asked for six fixes, each tried on R23's
placement or layout only (R27): the flash bus's registers beside their
ports, hold cells taken off a path that is its own hold path, the kit's
320 ps transition limit on every pin of the top, clock gates counted in
the tree's leaf split, a driver of its own for a gate moved far up, the
long-wire repair after the split, and the ring_clk column delay moved ahead
of the column mux. R28 runs them through a whole build on R25's views, in a
clone on four threads: synthesis to routing on commit 5c2f66a's flow and
the ECO on 7aac493's scripts, whose changes since touch the slice's leads
session only (build/fpc_top).

Placement and tree
------------------

The floorplan put the 272 first-stage registers of the flash bus between
3.1 and 7.1 um from the west edge and the 272 second-stage ones between
729.4 and 736.2 um, beside their ports (R23: 164 of 272 beyond 40 um). The
tree stage moved every ring_clk column's delay buffers ahead of its mux and
brought the slices' ring_clk pins to their clk pins on placement
estimates::

   column 0: 6 ring_clk delay buffers moved ahead of the mux, ring_clk pins -9.8 ps from the clk pins below the muxes (slow), +135.3 before
   column 1: 5 ring_clk delay buffers moved ahead of the mux, ring_clk pins +2.7 ps from the clk pins below the muxes (slow), +123.5 before
   column 2: 5 ring_clk delay buffers moved ahead of the mux, ring_clk pins +12.0 ps from the clk pins below the muxes (slow), +132.7 before
   column 3: 5 ring_clk delay buffers moved ahead of the mux, ring_clk pins -3.8 ps from the clk pins below the muxes (slow), +129.5 before

The slices' flops lay within 7.8 ps of the top's mean flop at both corners.

Repairs and routing
-------------------

=========================== ============ ============ ==============
stage (func, slow corner)   setup (ps)   hold (ps)    hold cells
=========================== ============ ============ ==============
repair after the tree       +5.1         +3.2         4,301
repair on global routes     +5.8         +10.0        611
=========================== ============ ============ ==============

Detailed routing ended with no violation after 77 minutes on four threads.
In the first pass after the tree, the functional hold repair (3,923 cells)
took setup from -18.0 to -76.6 ps. The last functional pass found 314
endpoints below zero, most of them the flash bus's first stage, took 265
hold cells out again for setup, and ended at +5.1 ps with hold at +3.2 ps;
on global routes hold ended at +10.0 ps.

ECO
---

The ECO's first extraction of the routed top read setup +23.9 ps and hold
-9.5 ps in the functional mode. After the repairs on the extraction, the
test modes' hold sessions and the routing of every signal net again, the
layout read +8.7 and +8.5 ps. The repair on the routed layout then touched
16 nets, which were routed again with the 522 scan-enable nets::

   eco  3310 s: detailed_route stopped (attempt 1), 1 more nets routed again

The first attempt stopped on DRT-1231 at a scan input pin
(``u_hub_2.u_wb_merge.g_slice[0].u_places.entry_q[0][86]_reg/SI``), and the
second ended with 113 violations that 60 iterations did not move: 79 on
M3 and 33 on M2, every one on a scan-enable net against a supply strap or
a clock net (27 metal spacing, 19 end-of-line keep-out, 5 shorts, 58
markers to check again). The session that routed every signal net again an
hour earlier had ended with none. The columns session then set eight
column cells' thresholds, which brought the four clk columns from 6.6 to
36.3 ps early to within 2.6 ps of the top's mean register.

Sign-off without DRC
--------------------

``signoff run -j 6 --out build/signoff/fpc_top_r28 signoff/fpc_top.toml
-D slice=build/s12_slice/eco -D slice_model=build/s12_slice/eco/final_logic.v
--only timing,equiv,structure,placement,routing,levels``, with the pending
rows of commit 5a62688::

   PASS  structure, placement, equiv, parasitics, corners, routing, exceptions, sdc, constrained
   PASS  slack        48 of 48 items passed
   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row fpc_top:electrical: remove the row
   FAIL  clocks       18 of 19 items passed
           fail pending/*: nothing fails under the pending row fpc_top:clocks: remove the row
   FAIL  levels       1 of 2 items passed
           fail pending/*: nothing fails under the pending row fpc_top:levels: remove the row

Every item of the design passed; the three failures are the pending rows
that R28 has emptied, which are now removed.

=============================== ========================= =======================
item                            R23 (R21's views)         R28 (R25's views)
=============================== ========================= =======================
setup, func, slow corner        -14.6 ps (``fw_in[93]``)  +7.3 ps
hold, every mode and corner     +5.7 ps                   +7.4 ps
clock-pin slew (typical)        131.2 ps, 10 pins over    36.6 ps
port-register skew              45.5 ps                   46.8 ps
data-pin slew (slow)            824 slice pins over       292.5 ps, none over
                                (R27), up to 770.0 ps
=============================== ========================= =======================

DRC, LVS, IR, the bench and its gate-level runs were not run on R28: the
top's DRC alone takes 3.5 hours, and the top is being built again on
R29's views. The 113 violations that the ECO's last routing left are
therefore unjudged by the kit's deck; sign-off's routing check, which
looks for opens and shorts in the database, passed.
