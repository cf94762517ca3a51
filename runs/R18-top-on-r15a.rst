R18: the top on R15a's slice views, with the grid clear of the slice pins
=========================================================================

The top was built from its synthesis to its GDS in ``build/fpc_top`` on
R15a's slice views (``build/fpc_slice/eco``), with ``make -f
flow/stages.mk LEVEL=fpc_top THREADS=8`` and the targets ``grt``,
``route``, ``eco`` and ``gds``. Synthesis to detailed routing ran on
commit c214aeb, the ECO on commit 70da7cb's script. The slice's own sign-off
does not pass on these views (R15a), so the top's cannot either; the run
shows where the top stands on the current flow.

Changes since R16
-----------------

* The core straps stop 1 um short of each slice (``PDN_MACRO_HALO_UM``). On
  the new floorplan no M5 strap ends within 0.9 um of a slice's edge, and
  the M7 straps still cross every slice (132 shapes over the slices, as
  before). R16's routing had kept 118 violations where the M5 straps ended
  beside the northern slices' M5 pins.
* M8 and M9 straps at 12.5 um, the ring_clk delay with its last step sized
  from a list, and the ECO of commits 70da7cb: the touched nets repaired on
  their global routes after the test-mode sessions, which is the last
  functional setup repair that R16 lacked.

Clock tree
----------

From the tree stage's log, on placement estimates::

   phase 0 at the col0 muxes: +3.5 ps (slow) and +0.5 ps (fast) against the top's, after clk
   ring_clk delay buffers: 4; below the muxes clk 388.3 and ring_clk 399.8 ps (slow), 240.6 and 250.6 ps (fast)
   column 0: 3 delay buffers, 3 wire pairs over 96.2 um, slices' flops -0.5 ps from the top's (slow), +1.5 ps (fast)
   column 3: 3 delay buffers, 1 wire pairs over 18.1 um, slices' flops -5.3 ps from the top's (slow), +5.3 ps (fast)

Every column's slices are within 5.3 ps of the top's mean flop at both
corners for clk and within 2.7 ps for ring_clk, the test phases reach the
column muxes within 3.7 ps of clk, and the ring registers sit 11.5 ps deeper
than the clk registers below their muxes (R16: 97.9 ps short before its
delay).

Routing and ECO
---------------

Global routing had no overflow; its repair ended at setup +5.9 ps and hold
+10.1 ps, with 148 hold buffers in func, 16 in shift and 48 in capture.
Detailed routing took 44 minutes on 8 threads and ended with no violation.

The ECO, on the flow's extraction::

   eco    73 s: routed layout, extracted parasitics            setup +1.0 ps, hold -14.7 ps
   eco   239 s: round 1: setup 15.3 ps, hold 5.6 ps over every mode
   eco   175 s: setup -5.3 ps, hold 5.6 ps over every mode, 18 slew or load violations
   eco   187 s: setup 15.3 ps, hold 5.6 ps over every mode, 14 slew or load violations

The four test-mode sessions each repaired their hold (shift -13.1 to
+10.2 ps at the slow corner). On the touched nets' global routes setup was
-5.3 ps, and the repair there brought it back to +15.3 ps. Three nets were
split for slew; one of them was the clock net of a column of lockup latches,
which the script now leaves alone. Fourteen slew or load violations
remained on the global routes.

Detailed routing of the 662 touched nets and the 517 scan-enable nets
stopped at 363 violations (199 rechecks, 70 metal spacing, 42 end-of-line,
36 shorts, 16 cut spacing and end-of-line), most on M3 in the spine, and
did not improve over its last iterations. The top's whole detailed route
had none. 325 of the 363 involve the scan-enable tree's nets, which the
route session took off and routed again from the start, as the slice needs
for its scan-enable pins (DRT-1231). The route session was run again on
R18's layout before detailed routing with those nets' wires kept
(``build/t8_top``, the script of commit 565b745 with the setting off): one
SE pin still found no access point and put its net back in the queue, and
routing stopped at 2,083 violations after 64 iterations. Both levels
therefore route the scan-enable nets again (``ECO_REROUTE_SCAN_ENABLE``),
and the spine's congestion after the ECO is open.

Sign-off
--------

The bump sources in ``signoff/fpc_top.toml`` were written again from this
layout (``make bump-sources``: 4,176 points a rail, twice R11's, since each
20 um pad now covers two M9 straps of its rail).

``signoff run -j 6 --out build/signoff/fpc_top_r18 signoff/fpc_top.toml``,
on R15a's slice views and the slice's R15a sign-off report::

   FAIL  structure    5 of 7 items passed
           fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (_38679_)
           fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": ring_out_valid
   FAIL  equiv        5 of 7 items passed
           fail outputs: 1 of 788 outputs differ from the synthesised netlist: ring_out_valid
   OPEN  electrical   15 of 19 items passed
           fail slew/func/SS: 7 pins over; worst _36747_/Y 0.3347 ns (at most 0.32)
           fail port_buffers: 3 ports meet logic with no buffer or pad between: ring_in_node[3], rst_n, test_clk
   FAIL  slack        48 of 49 items passed
           fail pending/*: nothing fails under the pending row fpc_top:slack: remove the row
   OPEN  clocks       11 of 18 items passed
           fail tree/func: test_clk: drives 17 registers with no tree between
           fail port_skew/func/SS/clk: 0.057186 ns (at most 0.05555), u_flash_bus.west_q[27]_reg/CLK at 0.5314, mean 0.5886; 3 of 1287 port registers over
           fail slew/func/TT: 153.23 ps (at most 60), g_lockup[0].g_channel[4].u_lockup.u_latch/CLK; 6 of 10192 pins over
   PASS  lvs, routing, grid, crossings, macros, bench, coverage, corners, parasitics, sdc, constrained

Setup and hold are met in every mode and at both corners, the first time
for the top (R11: -65.4 ps of test-mode hold). The structure, equivalence
and rtl failures are one fault of the ECO script: for an output port in
``ECO_PORT_BUFFERS`` it moved the port onto the buffer's new net, and the
old net, still named after the port, was written to the netlist as the port
itself, driven by both the old driver and the buffer. Commit df1d659 keeps
the port on its own net and moves the cells; it has not been run on a top
layout. The port-register skew is 1.6 ps over on 3 of 1,287 registers
(R11: 10.8 ps over on 439). The clock-pin slew is on lockup latches, whose
clocks are the test phases' nets without a tree, and ``test_clk`` feeds
the divider's registers directly; both belong to the tree stage.

.. image:: img/top_r18_eco.png
   :width: 600

The IR check, with the sources from ``make bump-sources``::

   OPEN  ir           0 of 2 items passed
           fail drop/VSS: 7.5776 % (at most 1.8), 53 mV at _23886_ (736.911, 115.56)
           fail drop/VDD: 28.909 % (at most 1.8), 202 mV at _23886_ (736.911, 115.83)

On VDD 2,218 cells are over the top's 1.8% share, all between x = 200 and
738 um, none in the western 200 um, and the worst sit on the spine's bottom
row at its east end. The grid lost a connection there: the core straps
stop 1 um short of the slices, but the rows began one row (0.27 um) from
them, so the M5 straps no longer crossed the rails of the rows beside the
slices. Measured along each M2 rail of R18's grid::

   VDD rails 130 with more than 20 um between vias 4 [(184.941, 369.5), (184.401, 369.5), (115.821, 369.5), (115.281, 369.5)]

With a keep-out of four rows (1.08 um), now in the top's settings, a
floorplan and grid built from them have no VDD rail with more than 20 um
between vias (VSS keeps two 70.2 um gaps, which R18 had too). The top has
not been built with it.

Later in the same run the gate-level simulation (24 of 24), the mutants
(2 of 2), the DRC deck (on 459 of the die's 2,294 windows) and the goals
(3 of 3, the die area among them) passed, and the levels check stayed open
since the slice's own run does not pass. The run ended::

   SIGNOFF FAIL fpc_top (not signed off): 21 passed; failed: equiv, rtl, structure, slack; open: ir, clocks, electrical, levels, record

The slack failure is the stale pending row alone, removed since. Not run on R18: flat timing, the figures script, the netlist
simulations and the hand-off.
