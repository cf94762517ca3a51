R23: the top on slice views with wires, a delay after its clk mux and two last ECO sessions
===========================================================================================

The top was built again from its floorplan in ``build/t10_top`` on R21's
slice layout (``build/s10t_leads/eco``), whose views were written again
with commit 8859fcf's scripts, with ``make -f flow/stages.mk
LEVEL=fpc_top OUT=build/t10_top THREADS=4`` and the slice's views named on
the command line (``build/logs/t10_top.sh``): placement on commit 2084feb and
the tree to detailed routing on commit 5c36ed4, on four threads (the
command line's thread count also set the router's), and the ECO on eight
threads with commit 39089ec's settings and script. Synthesis was unchanged
from R20. Global routing had no overflow, and detailed routing ended with
no violation; on the ECO's first extraction the routed top read setup
-4.0 ps (TNS -15.7 ps) and hold -19.7 ps.

Changes since R20
-----------------

The slice's Liberty views had been written without its wires. The
abstract script extracted the layout but never read the result back into
the timer, so every arc of the views came from pin loads alone. Timed by
hand on R15a's layout, the fast view's hold arc at ``rsp_credit`` was
34.0 ps and 90.1 ps with the wires read, and the slice's ``clk`` tree
paths at the fast corner were 63.4 to 109.2 ps against 117.5 to 174.1 ps.
That is the flat-timing hold gap of R20 (-52.8 ps flat into the slices'
port registers against +3.2 ps on the views)::

   path (fast corner, func)                    flat     old view   view with wires
   u_hub_0.rsp_credit[1] to u_slice_4          -52.8    +19.2      -39.7

The rest, about 12 ps, is the 5% derate inside the slice, which the timing
model leaves out. The same views set the top's tree: R20's tree stage read
a ``clk`` insertion of 148.8 ps (slow) where the extracted slice has 233.7
ps. Commit 8859fcf writes the extraction as SPEF and reads it back before
the model is written.

With the new views (``clk`` insertion 250.6 ps slow and 165.4 ps fast),
column 3 could not reach the slices early enough: with one delay buffer
its slices came 16.4 ps (slow) and 35.7 ps (fast) after the top's flops.
The tree stage now puts delay buffers after the top's ``clk`` mux until
every column can be ahead (commit 5c36ed4), four in this run::

   clk delay buffers after the top's mux: 4; latest column with one delay buffer -14.3 ps
   clk: top flops at 680.6 ps (slow) and 427.7 ps (fast), slice insertion 250.6 and 165.4 ps
     column 0: 7 delay buffers, 1 wire pairs over 127.7 um, slices' flops -0.5 ps from the top's (slow), +0.6 ps (fast)
     column 1: 7 delay buffers, 1 wire pairs over 21.8 um, slices' flops -2.7 ps from the top's (slow), +2.7 ps (fast)
     column 2: 4 delay buffers, 1 wire pairs over 7.8 um, slices' flops -10.3 ps from the top's (slow), +10.3 ps (fast)
     column 3: 1 delay buffers, 1 wire pairs over 37.4 um, slices' flops -16.5 ps from the top's (slow), +17.5 ps (fast)

The four buffers are cells, so they move the top's flops by a cell's
ratio between the corners, and columns 2 and 3, which have one or few
delay buffers left, cannot take the difference back with their wire
pairs. A delay after the top's mux that scales like the top's own tree
(a wire pair) would leave them balanced; this run did not have it.

Further changes, each from R20's record:

* Clock wires are estimated with the routed trunks' figures (16.6 ohm/um,
  0.167 fF/um) in the tree stage (commit 2084feb).
* The ECO repairs on global routes twice, as the slice's does.
* ``routed_repair`` extracts the last route, splits or sizes what is still
  over its slew or load limit and routes only the nets it touched.
* ``columns`` sets the column cells' threshold voltages on the final
  extraction.

Trial of the repair on the routed layout
----------------------------------------

The ``routed_repair`` session was first run on a copy of R20's routed
layout (``build/t9r_top``, ``build/logs/t9r_test.sh``). On the flow's
extraction, which gave the same 424.07 ps as sign-off at ``place18091/A``,
it put eight buffers halfway along two-load nets (the R broadcast, a
request bit, two scan hops and a lockup latch's output) and resized four
drivers, 12 cells and 23 nets in all. Its first detailed routing stopped
after 56 minutes at DRT-1231 on a scan-enable pin of a net that kept its
wires; with the scan-enable nets (521) cleared first, as the route session
does, routing went from 3,733 violations to none in 61 minutes on four
threads. The extraction after it had no slew or load violation, with
functional setup +17.1 ps and hold +7.4 ps as before. On R20's
``pre_route.odb`` with every net on its global route, the twelve pins read
244 to 320 ps, so the detailed routes were 12% to 48% slower than their
global routes' estimates, and no margin on the global routes catches them:
at a limit of 320 ps the global-route estimate already lists 735 pins.

ECO
---

The first ECO run (commit 2421210's script) stopped in its first session.
The hold buffers on failing setup paths into the AXI4 read data's input
registers were taken out (18), which left six ``m_axi_rdata`` ports
meeting logic, so they got port buffers, kept from the resizer, and the
hold repair then stopped::

   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'm_axi_rdata[208]'.

Commit 39089ec frees the kept port buffers while hold is repaired, and the
ECO was started again on the same routed layout::

   eco   119 s: port buffers: 14 (m_axi_arready m_axi_rdata[208] m_axi_rdata[218] m_axi_rdata[224] m_axi_rdata[230] m_axi_rdata[235] m_axi_rdata[3] ring_in_node[3] ring_in_valid ring_out_valid ring_rst_n rst_n scan_en test_mode)
   eco   599 s: round 3: setup 15.0 ps, hold -2.0 ps over every mode
   eco   680 s: hold mending round 1: 1 endpoints failed, hold now 9.5 ps
   eco   242 s: setup 9.7 ps, hold 9.5 ps over every mode, 16 slew or load violations
   eco   265 s: setup 15.0 ps, hold 9.5 ps over every mode, 1 slew or load violations
   eco   236 s: setup 15.0 ps, hold 9.5 ps over every mode, 1 slew or load violations

The first repair on global routes split 16 nets, among them two lockup
latch outputs, seven bits of the R broadcast and four request bits, each
with one or two loads, which the split passed over before; the second
left one violation, on a split buffer's own net, for the repair on the
routed layout. The route session then routed all 40,105 signal nets again.

The extraction after the route session, and the repair on the routed
layout::

   eco    80 s: routed layout after the ECO, extracted parasitics
   worst slack max 4.6
   tns max 0.0
   worst slack min 5.8
   g_lockup[2].g_channel[4].u_lockup.u_latch/Q  320.00  379.88  -59.88 (VIOLATED)
   _36807_/Y                             320.00  334.11  -14.11 (VIOLATED)
   eco    89 s: 1 of 1 loads of g_lockup\[2\].g_channel\[4\].u_lockup.q behind split_buffer_17
   eco   207 s: 21 cells new, resized or moved, 37 nets touched
   eco   264 s: touched nets on their global routes, the rest extracted
   worst slack max 10.2
   worst slack min 5.8

So on the flow's extraction of the routed top, timed with R21's views
that carry the wires, functional setup was +4.6 ps and hold +5.8 ps
before the last repair, with six data pins over the slew limit (379.9 ps
at most, a lockup latch's output). Detailed routing of the 37 touched and
523 scan-enable nets went from 3,993 violations to none. The last
extraction and the columns session::

   eco   102 s: routed layout after the ECO, extracted parasitics
   worst slack max -9.7
   tns max -9.7
   worst slack min 5.7
   eco   133 s: clk column 0: slices -18.1 and -18.1 ps from the mean register, -0.0 and -0.1 ps after 1 swaps
   eco   153 s: clk column 1: slices -7.8 and -7.6 ps from the mean register, +0.1 and +0.3 ps after 1 swaps
   eco   191 s: clk column 2: slices -24.0 and -23.6 ps from the mean register, -1.8 and -1.4 ps after 3 swaps
   eco   204 s: clk column 3: slices -24.0 and -23.2 ps from the mean register, -1.5 and -0.7 ps after 2 swaps
   eco   204 s: column cells' thresholds set: 7
   worst slack max -9.7
   tns max -9.7
   worst slack min 5.7

On the final routes every column's slices came early, by 7.6 to 24.0 ps
(R20: up to 30.3 ps late), and seven threshold swaps, five of them LVT to
RVT, put all eight within 1.8 ps of the mean register at the slow corner.
One endpoint misses setup by 9.7 ps on the last extraction, where the
extraction before the repair on the routed layout read +4.6 ps: the flash
bus input ``fw_in[93]`` into ``u_flash_bus.west_q[93]_reg/D``, through a
hold cell (HB4xp67, 161.4 ps) and two wire buffers, with the register
clocked at 643.7 ps against the port's 738.0 ps. The GDS was written.

Sign-off
--------

``signoff run -j 4 -D layout=build/t10_top -D slice=build/s10t_leads/eco
-D slice_model=build/s10t_leads/eco/final_logic.v`` (commit a9f3fcc, which
gives the top's configuration a layout variable as the slice's has) with
size, equiv, rtl, structure, placement, macros, grid, routing, power, ir,
drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, crossings, goals and levels::

   PASS  size, structure, placement, crossings, equiv, grid, macros, parasitics,
         corners, routing, rtl, lvs, power, exceptions, constrained, sdc, ir
   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row fpc_top:electrical: remove the row
   FAIL  slack        47 of 48 items passed
           fail setup/func/SS: -0.014641 ns (at least 0), fw_in[93] to u_flash_bus.west_q[93]_reg/D;
           1 of 24233 endpoints miss
   FAIL  clocks       15 of 18 items passed
           fail slew/func/TT: 131.24 ps (at most 60), u_hub_2.rsp_credit[1]_reg/CLK; 10 of 10192 pins over

The DRC deck passed (3 of 3 items, in 3.5 hours on four cores), the first
top DRC since R18. The goals check stopped with an error because the bench,
whose figures it reads, was not part of the run, and levels stayed open
because no slice sign-off had judged R21's GDS.

The one setup miss is ``fw_in[93]``. Its register stood 219 um from its
port, where the placer had left 164 of the 272 first-stage registers more
than 40 um from the west edge, and an HB4xp67 hold cell (64 ps at the fast
corner) sat on the path while hold had 123.5 ps with it in func and 119.5 ps
in the test modes. The floorplan now places both register stages of the
flash bus beside their ports (commit 9d98abf), and the repair on the routed
layout takes such a hold cell out (R27).

The ten clock pins over 60 ps are nine ``u_hub_1.r_data`` registers
(60.5 to 82.4 ps) behind clock gates whose leaf nets the tree builder had
clustered over up to 207 um, and ``u_hub_2.rsp_credit[1]_reg`` (131.2 ps),
which hung alone behind two wire buffers 260 um from its leaf buffer: the
long-wire repair had run before the split by place, which then saw a leaf
of one register. Both are fixed in the tree script (commits 6999897 and
e6dd3bc, R27).

Flat timing
-----------

``make -f mk/flat.mk flat-timing`` with R21's slice netlist and sign-off
parasitics and this top's, nothing untimed in any mode:

======= ====== ================ ================
mode    corner setup WNS (ps)   hold WNS (ps)
======= ====== ================ ================
func    slow   -16.9 (81)       +19.7
func    fast   +178.6           +4.3
shift   slow   +1029.3          -24.7 (169)
shift   fast   +1676.3          -47.2 (262)
capture slow   +1837.6          -24.7 (169)
capture fast   +2176.3          -47.2 (262)
======= ====== ================ ================

The functional setup misses are 80 clock-gate enables inside the slices
(``r_id_q[2]_reg`` to an entry's gate, -16.9 ps in ``u_slice_7``), which
R21's own layout carries, and ``fw_in[93]``. The test-mode hold misses are
all inside the slices, on paths from the core domain into the ring domain
(``u_ring_target.xing_rdata[1]_reg`` to ``u_ring_node.ring_out_data[1]_reg``):
in the test modes each slice's ``ring_clk`` pin took the phase 72 to 93 ps
after its ``clk`` pin, where the slice is timed with one phase at both.
The ring_clk columns carried 9, 9, 9 and 6 delay buffers after their muxes
against clk's 7, 7, 4 and 1, since each port's columns are solved against
that port's own top registers. The tree script now moves ring_clk delay
buffers ahead of the column mux until the paths below the two muxes match
(R27).

The functional hold into the slices' pins now meets in flat timing. On the
16 slice pins under 40 ps, the top's timing on the views was 5.6 to 15.4 ps
better than flat (worst flat 22.9 ps at ``u_slice_7/ar_credit``, 37.9 ps on
the views). write_timing_model sets the derates aside while it times the
block: three fast views written from R21's layout with the constraints'
derates, with none and with 0.5 and 2.0 were byte-identical. The 5% on the
slice's clock insertion and input path accounts for 12.7 to 14.1 ps of the
gap. The abstract session now times each input's checks again with the
derates and keeps the larger value (commit 14529aa); on R21's views written
that way, the top's hold at those pins lies 8.0 ps below to 1.9 ps above
flat.

Timed with the kit's 320 ps transition limit on the whole design, which
the top's constraints now set (commit dade768), 824 slice input pins are
over it at the slow corner, up to 770.0 ps at ``u_slice_1/ring_in_data[11]``
(394 ``r_data`` and 118 ``req_fp`` bits, most behind hold cells). The
slice's view gives its pins no limit, so neither the top's repair nor its
sign-off had seen them.
