R27: the top's repair on the routed layout and its tree, tried on R23
======================================================================

Two changes that R23's sign-off and flat timing asked for were tried on
copies of R23 (build/t10_top, R21's slice views) before the top is built
again on the final slice's views.

Repair on the routed layout
---------------------------

R23's one setup miss ran from ``fw_in[93]`` through an HB4xp67 hold cell to
its register, and the hold path was the same path. The routed_repair
session moved hold cells only to the gate input where another path enters,
so it passed over this one. It now takes the hold cells of such a path out
and leaves hold to the mend that follows (commit 9d98abf). The session and
an extraction were run on a copy of R23's routed layout (build/t10r_top)::

   eco   120 s: routed layout after the ECO, extracted parasitics
   worst slack max -9.7
   worst slack min 5.7
   eco   137 s: hold cell hold29883 of u_flash_bus.west_q[93]_reg/D taken out
   eco   216 s: hold cells moved, edits on placement estimates
   worst slack max 10.1
   worst slack min 5.7
   eco   404 s: 0 cells new, resized or moved, 1 nets touched

Detailed routing of the touched net and the 523 scan-enable nets ended
with no violation. Sign-off's parasitics, slack, electrical and clocks
checks, with the constraints of commit dade768::

   PASS  parasitics, slack   48 of 48 items
   OPEN  electrical   10 of 19 items passed
           fail slew/func/SS: 824 pins over; worst u_slice_1/ring_in_data[11] 0.77 ns (at most 0.32)
   FAIL  clocks       15 of 18 items passed
           fail slew/func/TT: 131.24 ps (at most 60), u_hub_2.rsp_credit[1]_reg/CLK; 10 of 10192 pins over

Setup and hold now meet in every mode and corner on R21's views, setup
+5.3 ps (``m_axi_rdata[210]``) and hold +5.8 ps. The 824 pins are the slice input pins that the new transition
limit brings into view; no edit of this session caused them. The clock
pins are R23's tree.

Tree
----

The tree stage was run on R23's placement with the tree script of commit
66246bc (build/t11x_top) and again with that of e6dd3bc (build/t11y_top),
on four threads. Clock-pin slew below is the timer's on placement
estimates at the slow corner, where sign-off reads the typical corner on
the extraction.

The tree stage was run on R23's placement three times, with the tree
script of commit 66246bc (build/t11x_top), of e6dd3bc (build/t11y_top) and
of 85e70d6 (build/t11z_top), on four threads. Clock-pin slew below is the
timer's on placement estimates at the slow corner, over every clock pin
(flops, clock gates and slices), where sign-off reads register clock pins
at the typical corner on the extraction.

============================== ========= ========= ========= =========
tree output                    R23       66246bc   e6dd3bc   85e70d6
============================== ========= ========= ========= =========
leaf groups split off          52        55        75        75
worst clock-pin slew (ps)      152.8     152.8     152.8     88.8
clock pins over 60 ps          43        42        32        31
u_hub_2.rsp_credit[1] (ps)     112.7     < 100     < 100     < 100
ring_clk pins after clk pins,  +117 to   -6.4 to   -4.2 to   -11.6 to
test modes (ps)                +141 *    +16.6     +31.0     +8.3
============================== ========= ========= ========= =========

\* as measured before the move in each run; flat timing on R23's extraction
read 72 to 93 ps.

With the long-wire repair after the split, ``u_hub_2.rsp_credit[1]_reg``
got a split buffer of its own beside it. Counting clock gates as leaf sinks
split 20 more leaves and took three gates' clock pins from 107 to 134 ps
below 100 ps. The gate of 267 input registers, ``_38849_``, kept 152.8 ps
until it got a driver of its own (85e70d6), which then moved up three
buffers to 638.4 ps against its goal of 652.0 ps. Each ring_clk column
moved five or six delay buffers ahead of its mux, and with the last
buffer free to move, column 3 went from +31.0 to -4.3 ps. The stage ran in
about an hour each time; the runs were not taken further than the tree.
