R33: the top on R31's views after the slice's ECO
=================================================

R33 is the top on the current RTL, built on the views of the slice that
R31 signed off (build/fpc_slice/eco). Synthesis ran on commit 7962532 with
R31's. Floorplan to routing ran on commit 36bd82d in a clone, on four
threads up to the repair on global routes and on the flow's eight for
detailed routing, and the ECO on d49de09, whose flow files are equal to
36bd82d's. A first ECO run was stopped during its first extraction
and was started again from the routed database.

Placement to routing
--------------------

The tree stage balanced each clk column to within 1.1 ps of the top's
mean flop at the slow corner, except column 3 with one delay buffer left
(-13.3 ps), and moved every ring_clk column's delay buffers ahead of its
mux::

   column 3: 1 delay buffers, 1 wire pairs over 25.7 um, slices' flops -13.3 ps from the top's (slow), +13.8 ps (fast)
   column 0: 6 ring_clk delay buffers moved ahead of the mux, ring_clk pins -5.7 ps from the clk pins below the muxes (slow), +139.3 before
   column 3: 6 ring_clk delay buffers moved ahead of the mux, ring_clk pins -11.8 ps from the clk pins below the muxes (slow), +144.9 before

============================== ============ ============ ================
stage (func, slow corner)      setup (ps)   hold (ps)    R32 (ps)
============================== ============ ============ ================
repair after the tree          -5.5         +0.4         +7.5, +10.0
repair on global routes        +0.2         +10.0        +8.6, +10.0
============================== ============ ============ ================

The repair after the tree added 87 hold buffers in the functional mode,
and the repair on global routes took setup from -37.3 ps to +0.2 ps.
Detailed routing ended with no violation after 38 minutes on eight
threads (R32: none after 56 minutes on six).

The ECO
-------

============================== ============ ============ ================
ECO session (func, slow)       setup (ps)   hold (ps)    R32 (ps)
============================== ============ ============ ================
first extraction               -16.7        -3.1         +20.5, -7.7
before its main route          +10.1        +10.0        +10.5, +10.0
after its main route           +9.6         +5.7         +10.2, +8.2
after the columns              +9.4         +4.8         +3.9, +3.3
============================== ============ ============ ================

The route of every signal net ended with no violation. Its repair on the
routed layout split one net over its slew limit (net17107), inserted 13
buffers in eight more, and touched 22 nets,
which were routed again with the 523 scan-enable nets. That routing first
stopped on a pin without an access point::

   [ERROR DRT-1231] Pin u_response_merge.g_column\[0\].u_queue.entry_q\[2\]\[23\]_reg/D does not have access point

The retry routed that net again and ended its 64 iterations at 187
violations. Both further attempts, with the wires of the 76 nets named in
the violations cleared, ended at the same 187::

   [INFO DRT-0199]   Number of violations = 187.
   Viol/Layer          M2     M3     M4
   Corner Spacing       0      1      0
   EOL                  0      1      0
   Metal Spacing        0     28      0
   Recheck             80     54      3
   Short               10      1      0
   eolKeepOut           0      9      0

Every violation but one is on a scan-enable net, 39 of them against a
supply strap, spread over the whole die (R28 had 113 of the same kind).
The other is between the split net17107 and ``u_flash_bus.west_q[232]``.
The ECO stage does not fail on them, so the layout went on to its last
sessions and to GDS. The columns session brought the four clk columns
from 14.1 to 25.0 ps off to within 2.5 ps of the top's mean register, and
the ring_clk columns session brought each ring_clk column to within 1.8 ps
of 10 ps behind its slices' clk pins in shift (shift hold +10.0 ps).

The ECO took 3.6 hours on eight threads, about 1.7 of them in the four routing
attempts after the repair on the routed layout.

Sign-off
--------

``signoff run -j 10 --record --out build/signoff/fpc_top_eco
signoff/fpc_top.toml`` on commit b18f352 passed these groups before the
machine ran out of memory 53 minutes in, with the DRC windows, the
gate-level runs, a routing trial on a copy and the flat timing sessions
all running, and the kernel stopped it::

   PASS  equiv        6 of 6 items passed, 427 s
   PASS  electrical   19 of 19 items passed, 440 s
   PASS  slack        48 of 48 items passed, 469 s
   PASS  crossings    12 of 12 items passed, 475 s
   PASS  grid         7 of 7 items passed, 512 s
   PASS  bench        17 of 17 items passed, 744 s
   FAIL  clocks       17 of 18 items passed, 1594 s
           fail port_skew/func/SS/clk: 0.055897 ns (at most 0.05555), u_axi_master.b_id[6]_reg/CLK at 0.6142, mean 0.6701; 10 of 1287 port registers over
   PASS  lvs          7 of 7 items passed, 2445 s
   PASS  rtl          6 of 6 items passed, 2546 s

DRC, IR, routing, power, the gate-level runs, the mutants, levels, goals
and the record had not ended, and the run gave no verdict. The ten
registers over are ``u_axi_master.b_id[0..7]`` and ``b_resp[0..1]``, all
at 614.2 to 614.6 ps against a mean of 670.1 ps. They sit behind one
clock gate (``_38324_``, ICGx1 RVT) and two BUFx16f LVT buffers on a
short branch of the tree's leaf 12 near the east edge; ``b_valid``, in the
same unit without the gate, is at 662.5 ps. The same run was started again
with eight jobs and nothing else of size beside it.

Flat timing, figures and netlist simulations
--------------------------------------------

``make flat-timing FLAT_JOBS=3`` on R33 and R31's slice, with both levels'
sign-off parasitics, found nothing untimed in any mode:

========= ======= ============ ============ =================
mode      corner  setup (ps)   hold (ps)    R28 (ps)
========= ======= ============ ============ =================
func      slow    +10.0        +15.7        +7.3, +6.6
func      fast    (+231.2)     +4.3
shift     slow    +1200.4      +22.1
shift     fast    (+1777.6)    -1.0         -12.0 (hold)
capture   slow    +1816.8      +17.0
capture   fast    (+2167.5)    -1.0         -12.0 (hold)
========= ======= ============ ============ =================

Setup at the fast corner, in brackets, is not judged, and the capture
setup figure leaves out the 16 lockup latches, which borrow with at least
1494.4 ps of their borrow left. In shift and capture at the fast corner
the two endpoints are R28's, the ring node's request into the first stage
of the core's synchronizer::

   u_slice_0/u_ring_target.u_req_sync.stage1_n_reg/D (SDFHx1_ASAP7_75t_L)  656.6  655.6   -1.0 (VIOLATED)
   u_slice_4/u_ring_target.u_req_sync.stage1_n_reg/D (SDFHx1_ASAP7_75t_L)  656.5  656.4   -0.1 (VIOLATED)

The ring_clk columns session left column 0's ring_clk pins 8.2 and 9.2 ps
behind their clk pins, against the 10 ps it aims at. It sets the columns
on the latest arrivals in shift, and the miss is a hold check at the fast
corner.

The figures script (``make figures-top``, build/figures) on R33 with
sign-off's SS parasitics::

   ok   slvt_share 4.3%, limit 32%
   ok   hold_buffer_share all modes: 4990 buffers, 509.2 um2, 7.37%, limit under 8%
   ok   u_slice_0 flops +2.2 ps from the top's mean flop, at most 10 ps
        (u_slice_1 to u_slice_7: -1.1, -2.6, +1.9, +1.9, -1.7, -2.6 and +1.4 ps)
   ok   VDD drop 4.13 mV, 0.590%, limit 1.8%
   ok   VDD top and slice 0.590% + 0.353% at 1.25 times the load 1.179%, limit 3.0%
   ok   VSS drop 4.11 mV, 0.587%, limit 1.8%
   ok   VSS top and slice 0.587% + 0.283% at 1.25 times the load 1.088%, limit 3.0%

Its functional IR maps need sign-off's IR folder, which the stopped run
had not written, and were not drawn. ``make netlist-scan`` and ``make
netlist-bist`` passed on R33's and R31's final netlists::

   71861 periods, 16 capture edges; scan_out bits compared: 59431 shifted in, 458184 captured, 0 differ; 0 unknown captured bits not compared
   scan simulation on netlists passed
   BIST on netlists passed

A trial on a copy of the ECO's database, with the wires of the 76 named
nets and of every signal net whose guides came within 2 um of a
violation (9,788 nets) cleared and routed again in a fresh session on
four threads, had 7,711 violations after its first iteration and 53
minutes. It was stopped to free memory for sign-off, and it decided
nothing.

Port-register skew on a copy
----------------------------

One OpenROAD session on R33's database with sign-off's SS parasitics and
the functional constraints, at the slow corner alone, timed the ten
registers at 658.5 to 658.8 ps, against sign-off's 614.2 to 614.6 ps with
its derates. Swapping the branch's three buffers from LVT to RVT, which
keeps their geometry, moved them later step by step::

   clkbuf_0__22385_       BUFx16f LVT to RVT   b_id[6] 658.5 -> 667.0 ps
   clkbuf_1_1__f__22385_  BUFx16f LVT to RVT   b_id[6] 667.0 -> 672.5 ps
   clkbuf_1_0__f__22385_  BUFx16f LVT to RVT   b_resp[0] 667.2 -> 672.7 ps

The session's worst setup and hold slack did not move. After the swaps the
worst hold path into the ten registers had 40.0 ps of slack and the worst
setup path from them 382.2 ps. Moved by the same 13.9 ps, sign-off's figure would be about
42 ps, an estimate that no sign-off run has checked. The latest clk sink is
``u_hub_1.r_data[31]_reg`` at 721.2 ps, 51.1 ps after the mean.

The layout after the ECO is in runs/img/top_r33_eco.png (slices and
macros blue, flops orange, other cells grey).

Not run or not ended: DRC, IR, routing, power, the gate-level runs and the
mutants of sign-off, the functional IR maps, and the hand-off.
