R29: way SRAM clock leads over two and three buffer levels
==========================================================

R25 left ways 2 and 3 clocked 39.0 and 38.7 ps ahead of the mean flop,
against the specification's 40 to 50 ps. The ECO's leads session chose
each way buffer's threshold alone, and one step moves a lead by about
13.5 ps, more than the 10 ps window::

   g_way[2].u_way_ram.u_macro 52.6 ps ahead of the mean flop with BUFx4f_ASAP7_75t_L, 39.0 ps with BUFx4f_ASAP7_75t_R
   g_way[3].u_way_ram.u_macro 52.3 ps ahead of the mean flop with BUFx4f_ASAP7_75t_L, 38.7 ps with BUFx4f_ASAP7_75t_R

The clock nets of R25 show two buffers in series at each way: the way
buffer, which drives only the SRAM's clock pin, and its feed (BUFx4f_R),
which drives only the way buffer. One level higher, ``wire4625``
(BUFx12f_SL) drives only the feeds of ways 2 and 3, while way 1's next
buffer up also drives a clock gate with about 150 flops. A change to any of
the first three moves no flop, so the mean flop stays where it is.

Trials
------

Four changes were tried on copies of R25's final layout (build/r29_leads,
commit 14529aa's flow, no repository file changed), each extracted again
with the flow's extraction, which gave R25's own 45.8, 40.4, 39.0 and
38.7 ps and sign-off's setup and hold on the unchanged copy.

===== ===================================================== ========================= ====================
trial change                                                  leads, ways 0 to 3 (ps)   wires
===== ===================================================== ========================= ====================
T1a   feeds of ways 2 and 3 RVT to LVT                        45.8 40.4 48.2 48.0       none
T1b   ``wire4625`` SLVT to LVT, way buffers 2 and 3 RVT to    45.8 40.4 45.3 45.0       none
      LVT
T2    way buffers 1 to 3 resized to BUFx4_L                   45.7 45.3 44.1 43.5       6 nets routed again
T3    T1b, and way buffer 1 resized to BUFx4_L                45.8 45.2 45.3 45.0       2 nets routed again
===== ===================================================== ========================= ====================

T1a and T1b left every mode's setup and hold as they were (func setup
+20.5 ps, hold +10.1 ps at the fast corner, +6.3 ps with the test ports
free). T2 and T3 lost 2.9 and 2.8 ps of setup on the worst path into way 1,
whose clock then arrives about 5 ps earlier. Way 1 stays at 40.4 ps, inside
the window, since its two thresholds give only 40.4 or 49.7 ps and 45 ps
needs a resize.

Fix
---

The leads session (commit 7aac493) searches the way buffer and its feed
together, under each threshold of a buffer above that drives nothing but
way feeds, and keeps the set nearest 45 ps for each group of ways. On a
copy of R25's layout it made T1b's three swaps in 70 s::

   eco   197 s: g_way[0].u_way_ram.u_macro 45.8 ps ahead of the mean flop, 45.8 ps with BUFx10_ASAP7_75t_R over BUFx4f_ASAP7_75t_R
   eco   197 s: g_way[1].u_way_ram.u_macro 40.4 ps ahead of the mean flop, 40.4 ps with BUFx4f_ASAP7_75t_R over BUFx4f_ASAP7_75t_R
   eco   197 s: g_way[2].u_way_ram.u_macro 39.0 ps ahead of the mean flop, 45.3 ps with BUFx4f_ASAP7_75t_L over BUFx4f_ASAP7_75t_R
   eco   198 s: g_way[3].u_way_ram.u_macro 38.7 ps ahead of the mean flop, 45.0 ps with BUFx4f_ASAP7_75t_L over BUFx4f_ASAP7_75t_R
   eco   198 s: way clock buffers' thresholds set: 3

Rebuild and sign-off
--------------------

R25's folder was copied to build/s13_slice and its ECO, GDS and views were
made again with the committed flow of commit 7aac493, in a clone on four
threads; synthesis to routing were R25's own, under equal input hashes. The
ECO's sessions up to the leads session gave R25's figures again (setup
+20.5 ps, hold +10.1 ps on the flow's extraction), and the leads session,
starting from the tree's LVT way buffers, made three swaps::

   eco    92 s: g_way[0].u_way_ram.u_macro 55.8 ps ahead of the mean flop, 45.8 ps with BUFx10_ASAP7_75t_R over BUFx4f_ASAP7_75t_R
   eco    93 s: g_way[1].u_way_ram.u_macro 53.9 ps ahead of the mean flop, 40.4 ps with BUFx4f_ASAP7_75t_R over BUFx4f_ASAP7_75t_R
   eco    93 s: g_way[2].u_way_ram.u_macro 52.6 ps ahead of the mean flop, 45.3 ps with BUFx4f_ASAP7_75t_L over BUFx4f_ASAP7_75t_R
   eco    93 s: g_way[3].u_way_ram.u_macro 52.3 ps ahead of the mean flop, 45.0 ps with BUFx4f_ASAP7_75t_L over BUFx4f_ASAP7_75t_R
   eco    93 s: way clock buffers' thresholds set: 3

The LEF came out equal to R25's and to the trial's, and the three Liberty
views equal to the trial's. They differ from R25's by a few hundredths of
a picosecond (for example 198.43930 against 198.44466 ps in the slow
view), so the top is built again on them (build/t12_top).

``signoff run -j 6 --record --out build/signoff/fpc_slice_r29
signoff/fpc_slice.toml -D layout=build/s13_slice``::

   SIGNOFF PASS fpc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=42.912 ... setup_slack_ns=0.020496 hold_slack_ns=0.006313 ...

The run wrote the slice's row of ``runs/signoff.csv`` in place of R25's;
only the power figure moved (42.9154 to 42.9121 mW). The figures script on
sign-off's slow-corner parasitics (build/figures_r29)::

   ok   slvt_share 13.1%, limit 32%
   ok   hold_buffer_share all modes: 2392 buffers, 243.9 um2, 4.42%, limit under 8%
   FAIL utilization 57.8%, target 54% within 3 points
   ok   g_way\[0\].u_way_ram.u_macro clocked +45.8 ps ahead of the mean flop, 40 to 50 ps wanted
   ok   g_way\[1\].u_way_ram.u_macro clocked +40.4 ps ahead of the mean flop, 40 to 50 ps wanted
   ok   g_way\[2\].u_way_ram.u_macro clocked +45.3 ps ahead of the mean flop, 40 to 50 ps wanted
   ok   g_way\[3\].u_way_ram.u_macro clocked +45.0 ps ahead of the mean flop, 40 to 50 ps wanted

========================== ==================== ====================
item                       R25                  R29
========================== ==================== ====================
way leads, ways 0 to 3     45.8 40.4 39.0 38.7  45.8 40.4 45.3 45.0
setup, every mode          +20.5 ps             +20.5 ps
hold, every mode           +6.3 ps              +6.3 ps
port-register skew         42.8 ps              42.9 ps
clock-pin slew (typical)   34.5 ps              34.5 ps
IR drop                    0.488%               0.487%
mutants                    29 of 30, 19 of 20   29 of 30, 19 of 20
========================== ==================== ====================

The utilization stays at 57.8% (R26 and R30). The slice's own netlist runs
and IR maps of R25's record were made again on R29's netlist and layout
(build/netlist_r29, build/figures_r29) and gave R25's results: scan capture
through the wrappers passes with 215 patterns, both stuck values of the
tag-compare net are caught, 400 of 400 sampled test-path faults are
detected, the BIST reports each planted memory fault and passes without
one, and the shift drop is 2.18 mV (0.311%, VDD) and 2.06 mV (0.294%, VSS)
against 0.6%, the functional drop 3.41 and 3.40 mV.
