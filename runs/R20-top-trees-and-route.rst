R20: the top with trees for test_clk and the lockup clocks, and routed whole after its ECO
==========================================================================================

The top was built again from its floorplan in ``build/fpc_top`` on R15a's
slice views (``build/fpc_slice/eco``), with ``make -f flow/stages.mk
LEVEL=fpc_top THREADS=8 eco`` on commit d0c9997. Synthesis was unchanged
from R18. The ECO's sessions read the script as it stood at commit 665893d,
which adds only the slice's leads session and a procedure for writing the
routed layout. The run judges the top's own fixes; the slice's views are
R15a's, whose sign-off does not pass, so the top cannot pass either.

Changes since R18
-----------------

* The keep-out beside the slices is four rows (1.08 um), so that the rows
  next to the slices lie under the core straps (R18: rails 370 to 553 um
  between vias, 28.9% of IR drop on VDD).
* The tree builder gets the three lockup gates' nets and ``test_clk``'s net
  (R18: six lockup-latch clock pins at 153 ps, and ``test_clk`` driving the
  controller's 17 registers with no tree).
* The port lead is 10 ps (R18: 15 ps, three flash-bus registers 57.2 ps
  ahead of the mean against 55.6).
* The ECO finds the ports that meet logic from the netlist, after the hold
  buffers on failing setup paths are taken out, in place of a fixed list
  (R18: ``ring_in_node[3]`` and ``rst_n`` missed), and keeps the port on
  its own net (R18: ``ring_out_valid`` driven twice).
* After the ECO's repairs every signal net is routed again on its guides,
  the clock nets keeping their wires (``ECO_ROUTE_ALL``; R18's ECO routing
  of the touched nets stopped at 363 violations in the spine).

Flow
----

Global routing had no overflow; its repair ended at -32.6 ps of setup with
hold met. Detailed routing took 38.5 minutes on 8 threads with no
violation. The ECO, on the flow's extraction::

   eco    89 s: routed layout, extracted parasitics             setup +2.6 ps, hold -5.3 ps
   eco    98 s: port buffers: 7 (m_axi_arready m_axi_wready ring_in_node[3] ring_in_valid ring_rst_n rst_n scan_en)
   eco   384 s: functional repair done                          setup +17.0 ps, hold +0.1 ps
   eco   202 s: setup -15.6 ps, hold 10.0 ps over every mode, 12 slew or load violations
   eco   215 s: setup 13.7 ps, hold 10.0 ps over every mode, 10 slew or load violations
   eco    32 s: signal nets routed again: 40025

The route session routed all 40,025 signal nets again in 45.5 minutes and
ended with no violation.

The route session wrote the seven port buffers with open supply pins:
the script marked them do-not-touch before any global connection, and
``global_connect`` skips such cells (ODB-0383). They were connected by a
one-off session on the written layout (``global_connect`` with the mark
lifted), and the GDS was written again from its DEF. Commit 69c2685 makes
the connection before the mark; this layout was not built with it.

Sign-off
--------

``signoff run -j 6 --out build/signoff/fpc_top_r20 signoff/fpc_top.toml
--only`` structure, equiv, rtl, grid, placement, slack, clocks, electrical,
corners, parasitics, sdc, constrained, exceptions, power, ir and lvs. The
bump sources written again from this layout (``make bump-sources``) equal
R18's. The DRC deck, the bench, mutants, gate-level runs, routing and
macros checks were not run::

   PASS  placement, grid, parasitics, slack, corners, lvs, power, constrained, exceptions, sdc
   FAIL  structure, equiv, rtl, clocks, ir   each only: nothing fails under its pending row
   OPEN  electrical   15 of 19 items passed
           fail slew/func/SS: 12 pins over; worst place18091/A 0.4241 ns (at most 0.32), u_hub_3.column_data[48]_reg/SI 0.396 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_out_valid

========================================= ============================ ============================
item                                      R18                          R20
========================================= ============================ ============================
setup and hold, every mode and corner     met                          met (setup +17.1 ps, hold +3.2 ps)
IR drop, VDD / VSS (limit 1.8%)           28.909% / 7.578%             0.438% / 0.588%
clock-pin slew, typical (limit 60 ps)     153.2 ps on 6 lockup pins    48.2 ps
port-register skew (limit 55.6 ps)        57.2 ps, 3 of 1,287 over     50.6 ps, none over
tree check                                test_clk with no tree        passes
ports with no buffer                      3                            1 (ring_out_valid)
data-pin slew over 320 ps, slow corner    7 pins, 334.7 ps             12 pins, 424.1 ps
structure, equivalence, rtl               fail (ring_out_valid)        pass
routing violations after the ECO          363                          0
========================================= ============================ ============================

.. image:: img/top_r20_eco.png
   :width: 600

Figures
-------

The figures script on this layout, with sign-off's slow-corner parasitics
(``build/figures_r20``)::

   ok   slvt_share 4.0%, limit 32%
   ok   hold_buffer_share all modes: 4992 buffers, 509.3 um2, 7.37%, limit under 8%
   FAIL u_slice_0 flops +28.3 ps from the top's mean flop, at most 10 ps
   FAIL u_slice_1 flops +20.9 ps from the top's mean flop, at most 10 ps
   ok   u_slice_2 flops -1.1 ps from the top's mean flop, at most 10 ps
   FAIL u_slice_4 flops +30.3 ps from the top's mean flop, at most 10 ps
   FAIL u_slice_5 flops +20.4 ps from the top's mean flop, at most 10 ps

Slices 3, 6 and 7 are within 2.9 ps. The hold lists beside the database
are the tree and global-route stages' own, so the per-mode split leaves out
the ECO's 202 buffers, which the total counts. The tree stage had put
every column within 5.3 ps of the top's flops on placement estimates; on
the extracted layout the two western columns, whose wire pairs span 133
and 139 um, arrive 20 to 30 ps late.

Flat timing
-----------

``make flat-timing`` with R15a's slice netlist and sign-off parasitics and
this top's (``build/flat_r20``)::

   mode     corner  setup WNS    setup TNS   hold WNS     hold TNS  untimed  result
   func     slow         -8.2         -8.2       10.2          0.0        0  FAIL
   func     fast      (189.8)        (0.0)      -52.8     -10414.1        0  FAIL
   shift    slow       1310.8          0.0       10.0          0.0        0  pass
   shift    fast     (1778.0)        (0.0)      -46.8      -2303.5        0  FAIL
   capture  slow       1838.4          0.0        8.9          0.0        0  pass
   capture  fast     (2176.7)        (0.0)      -46.8     -13049.6        0  FAIL

The hold misses are on the top's paths into the slices' port registers
(worst ``u_slice_4/u_core.u_rsp_queue.credit_in_reg/D``), in every column,
where the top's sign-off on the slice's fast Liberty view, written in a
session of its own, met hold at +3.2 ps. What makes that 56 ps gap was not
found in this run. The setup miss is ``scan_out[6]`` in the functional
mode. The slices' own paths inside them meet setup by 2.4 ps flat (R15a's
slice missed by 1.2 ps at its own sign-off).

What is left
------------

``ring_out_valid`` is driven by a gate and has no internal load, so the
netlist test of the ECO found nothing to buffer; since commit c21eba3 the
test also buffers an output driven by logic other than a register. The twelve slow-corner slew pins are on nets that the ECO did not
touch and that the last route laid out longer than the extracted layout the
repair saw (``place18091/A``, and two scan hops out of
``u_hub_3.column_data[40]`` and ``u_response_merge.out_data_q[44]``); the
global routes after the ECO's one repair on routes still listed 10 slew or
load violations, where the slice runs that repair twice. Each is a cause
for the next top build, which waits for the slice's final views.
