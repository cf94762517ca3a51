R26: slice area after placement, and three trials to take it back
==================================================================

The slice's utilization is the cell and macro area over the core
(19,991.6 um2), at most 57.0%. R22 ended at 11,553.9 um2, 57.8%, so
158.7 um2 must come back. The growth after placement was read from R22's
stage databases (build/s11_slice, commit 78c3dcc) instance by instance,
fill and decap cells left out, and three ways to take area back were tried
on copies of them. No flow file was changed.

Where the area goes
-------------------

=================== ========== ========= ==============================================
stage               area (um2) added     by
=================== ========== ========= ==============================================
placement           11,043.1
tree                11,287.8   +244.7    726 clock buffers (199.6, of which 372
                                         BUFx16f 119.3), 311 dummy loads (43.7)
repair after tree   11,436.8   +149.1    hold cells: func 1,334, shift 102, capture 1
repair on routes    11,485.4   +48.6     hold cells 357, slew buffers 63
ECO                 11,553.9   +68.5     630 hold cells (64.1), slew and setup 3.9
=================== ========== ========= ==============================================

The clock tree and the hold cells take about 245 um2 each. Each of the 64
clock gates drives a BUFx16f root and four BUFx16f branches, 320 cells of
102.7 um2, mostly with 9 to 13 flops each. Every one of the 2,401 hold
cells is HB4xp67, the kit's largest delay cell, and 493 of the 1,459 func
hold cells of the two repairs sit on input ports (``r_data`` 256,
``req_fp`` 99, ``req_addr`` 40, ``ring_in_data`` 31), whose minimum input
delay is 0 at the mean clock arrival.

Trials
------

The resizer's power recovery on a copy of the repair on global routes
(R22's 7_grt.odb, set up as ``flow/repair.tcl`` sets up that stage, with
the 45 ps setup margin) gave no EST-0104 on global-route parasitics, but
freed 3.0 um2 at 60% and took functional setup from 37.2 to 19.3 ps and
capture hold from +3.1 to -3.3 ps. At 10% and 30% it changed nothing.

Hold cells swapped to HB1, HB2 or HB3 where every mode's spare hold slack
allowed freed 28.4 um2 (1,257 cells), but a fresh session then read func
hold -8.9 ps and shift -7.1 ps, and the cause was not traced.

The tree stage with a BUFx8 root buffer and no dummy loads
(``-dont_use_dummy_load``) freed 87 um2 by the repair after the tree, but
functional setup fell from 41.4 to 6.1 ps before that repair and 0.6 ps
after it, the mean flop latency rose from 268.7 to 292.2 ps and its 5% to
95% spread from 27 to 36 ps, with 1,439 hold cells against 1,334.

None of the three is fit for the flow. Smaller buffers in the gated
subtrees alone, with the roots of ``clk`` and ``clk_regs`` kept at BUFx16f,
or the dummy loads dropped alone, are untried. The scripts and logs are in
build/r26_area; the figures above are this run's.
