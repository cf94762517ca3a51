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

Figures and flat timing
-----------------------

The figures script (``make figures-top``, build/figures_r28) on R28 with
R25's slice, on the two sign-off runs' slow-corner parasitics::

   ok   slvt_share 4.1%, limit 32%
   ok   hold_buffer_share all modes: 4640 buffers, 473.5 um2, 6.87%, limit under 8%
   ok   u_slice_0 flops +0.3 ps from the top's mean flop, at most 10 ps
        (u_slice_1 to u_slice_7: +0.2, +1.8, +1.3, -0.4, -1.3, +2.6 and +1.6 ps)
   ok   VDD drop 3.80 mV, 0.543%, limit 1.8%
   ok   VDD top and slice 0.543% + 0.311% at 1.25 times the load 1.068%, limit 3.0%
   ok   VSS drop 3.85 mV, 0.550%, limit 1.8%
   ok   VSS top and slice 0.550% + 0.294% at 1.25 times the load 1.055%, limit 3.0%

The functional IR maps were not drawn, since this sign-off run left out
IR. ``make flat-timing`` (build/flat_r28) found nothing untimed, met setup
and hold in the functional mode (+7.3 and +6.6 ps) and missed hold in shift
and capture at the fast corner on two endpoints::

   shift    fast     (1754.6)        (0.0)      -12.0        -22.3        0  FAIL
   capture  fast     (2177.8)        (0.0)      -12.0        -22.3        0  FAIL
   u_slice_0/u_ring_target.u_req_sync.stage1_n_reg/D  -12.0 (VIOLATED)
   u_slice_4/u_ring_target.u_req_sync.stage1_n_reg/D  -10.3 (VIOLATED)

The path runs from the ring node's request register, on the slice's
``ring_clk`` tree, into the first stage of the core's synchronizer, on its
``clk`` tree. Both take ``test_ph0`` in the test modes, but column 0's
``ring_clk`` pins received it 48.9 ps before the ``clk`` pins (338.0 and
386.9 ps at the fast corner): the columns session had delayed the clk
column by 20 ps on the routed layout and left ring_clk as the tree set it.

Trials on copies of R28
-----------------------

*Routing violations.* The wires of the 44 signal and clock nets named in
the 113 violations were cleared on a copy of the layout before its columns
session, and detailed routing was run again with the ECO's arguments
(build/r28_drt): after 60 minutes on four threads no violation was left.
The ECO now does this itself, at most twice (commit ca3cd3a).

*ring_clk columns.* A last ECO session times the shift mode on the final
extraction and trims each ring_clk column by threshold voltages until its
slices' pins lie at a set lag behind their clk pins (build/r28_ring). With
no lag it moved columns 0, 1 and 3 from -23.4, +6.3 and +15.9 ps to within
2.3 ps with four swaps, and flat hold at the fast corner in shift and
capture went from -12.0 to -4.1 ps on the same two endpoints
(build/flat_r28_ring). The rest is the derate on the two columns' own
200 ps of clock path, which the slice's sign-off, with its pins ideal, does
not see. The ring node's request is the short direction, so the session
was run again with the ring_clk pins set 5 ps after the clk pins: column 0
ended 4.7 and 6.1 ps after them at the slow corner, and flat hold at the
fast corner went to -2.5 ps on the same two endpoints
(build/flat_r28_ring2). With a 10 ps lag column 0 ended 6.7 and 8.2 ps
behind, and flat hold went to -1.6 ps on ``u_slice_0`` alone, with every
other test-phase group at +4.3 ps or more (build/flat_r28_ring3). The
session is in the flow with the 10 ps lag; the remaining miss stays
listed.
