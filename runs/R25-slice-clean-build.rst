R25: the slice from synthesis with the committed flow
======================================================

R24 met the slice's timing at sign-off on a copy of R22's layout, with a
repair session that the flow then took in (commit c13875b). R25 builds the
slice from synthesis with the committed flow in a clone (build/s12_slice,
four threads), so that one build gives that result, and with a fix for
R22's port-register skew in the tree stage.

Build
-----

Synthesis, floorplan and grid were taken from R22's folder: their inputs
are unchanged since commit 78c3dcc and their input hashes were equal. The
placement ran on commit 24c22a1 and came out byte for byte equal to R22's.
The tree, its repairs and routing ran on commit a9f3fcc, the ECO and the
views on 14529aa.

R22's tree had left two of the request queue's clock gates 23 ps ahead of
the mean flop, between two feed steps, and their port registers 63.6 ps
ahead of the ports' mean at sign-off. The tree stage now puts a BUFx2 ahead
of a gate left more than 8 ps early, while each brings it nearer
(commit 318a3fe)::

   clock gates within 41.9 ps of the mean flop
   _60372_: 1 delay buffers ahead of the gate, -16.1 ps to +9.9 ps from the mean flop
   ...
   _60417_: 1 delay buffers ahead of the gate, -23.2 ps to +0.6 ps from the mean flop
   _60419_: 1 delay buffers ahead of the gate, -26.3 ps to -2.7 ps from the mean flop

Ten gates took one buffer each. On placement estimates the port registers
spread from 24.4 ps ahead of their mean to 43.8 ps after it, against 39.7
and 51.7 ps in R22.

The repair after the tree added 1,324 hold cells in func, 89 in shift and
5 in capture (R22 1,334, 102 and 1), and the repair on global routes met
setup at +47.8 ps with its 45 ps margin.

ECO
---

The ECO ran the sessions of commit c13875b's settings with the script of
14529aa. Before detailed routing of the touched nets it read setup +7.9 ps
and hold +10.1 ps over every mode with no slew or load violation. On the
routed layout's extraction one endpoint missed, the path that R22 missed by
87.4 ps::

   eco    93 s: routed layout after the ECO, extracted parasitics
   worst slack max -22.8
   worst slack min 10.1
   eco   101 s: 1 hold cells of u_core.p1_fp[53]_reg/D moved ahead of _41061_/B1
   eco   176 s: hold cells moved, edits on placement estimates
   worst slack max 9.3

The session then split the slew nets and routed the three nets it touched
with the 256 scan-enable nets. The last extraction and the leads session::

   eco   103 s: routed layout after the ECO, extracted parasitics
   worst slack max 9.5
   worst slack min 10.1
   eco   110 s: g_way[0].u_way_ram.u_macro 55.8 ps ahead of the mean flop with BUFx10_ASAP7_75t_L, 45.8 ps with BUFx10_ASAP7_75t_R
   eco   111 s: g_way[1].u_way_ram.u_macro 53.9 ps ahead of the mean flop with BUFx4f_ASAP7_75t_L, 40.4 ps with BUFx4f_ASAP7_75t_R
   eco   112 s: g_way[2].u_way_ram.u_macro 52.6 ps ahead of the mean flop with BUFx4f_ASAP7_75t_L, 39.0 ps with BUFx4f_ASAP7_75t_R
   eco   113 s: g_way[3].u_way_ram.u_macro 52.3 ps ahead of the mean flop with BUFx4f_ASAP7_75t_L, 38.7 ps with BUFx4f_ASAP7_75t_R
   worst slack max 20.5
   worst slack min 10.1

The leads session takes the threshold that brings each way nearest the
window's middle, 45 ps, and for ways 2 and 3 that left 39.0 and 38.7 ps on
the flow's extraction, just outside the specification's 40 to 50 ps; the
kit has no buffer of that footprint between the two thresholds. The
figures script reads the same leads on sign-off's parasitics (below).

Sign-off
--------

``signoff run -j 8 --record --out build/signoff/fpc_slice_eco
signoff/fpc_slice.toml``, with ``build/fpc_slice`` linked to this build's
folder. A first run stopped its clocks check on the pending row that R22's
port skew had left, which then had nothing to fail, and was ended and
started again without the row::

   SIGNOFF PASS fpc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.020496 hold_slack_ns=0.006313 ...

========================== ==================== ====================
item                       R22                  R25
========================== ==================== ====================
setup, every mode          -87.4 ps (1)         +20.5 ps
hold, every mode           -3.6 ps (1)          +6.3 ps
port-register skew         63.6 ps (99 over)    42.8 ps
clock-pin slew (typical)   passes               34.5 ps
data-pin slew              353.2 ps (7 over)    315.4 ps
IR drop                    passes               0.488% (VDD)
mutants                    29 and 19            29 of 30, 19 of 20
========================== ==================== ====================

The run wrote the slice's row of ``runs/signoff.csv``. The figures script on sign-off's slow-corner parasitics (build/figures_r25)::

   ok   slvt_share 13.1%, limit 32%
   ok   hold_buffer_share all modes: 2392 buffers, 243.9 um2, 4.42%, limit under 8%
   FAIL utilization 57.8%, target 54% within 3 points
   FAIL g_way\[2\].u_way_ram.u_macro clocked +39.0 ps ahead of the mean flop, 40 to 50 ps wanted
   FAIL g_way\[3\].u_way_ram.u_macro clocked +38.7 ps ahead of the mean flop, 40 to 50 ps wanted

Netlist runs and IR maps
------------------------

The slice's own gate-level runs were made on this build's final netlist
(``build/fpc_slice/eco/final.v`` and its chain file), each into a folder of
its own under build/netlist_r25::

   make netlist-capture           215 patterns, chains of 736 to 737 flops, 15565 bits compared
                                  CAPTURE BENCH PASS
   make netlist-capture-fault     _19063_ (tag bit 37 of way 1) stuck at 0 and at 1: both detected
   make netlist-capture-coverage  named 2 of 2, test path 400 of 400, memory read data 0 of 18,
                                  mode select 1 of 2 (a sample of 200 test-path nets)
   make netlist-bist-fault        no fault: STATUS 15; a stuck cell in way 2, the LRU and the
                                  waiting list: STATUS 1d; BIST reported every memory fault

The memory read-data faults stay undetected by design of the patterns,
since both test modes hold every macro disabled and the compare logic
reads the wrappers' test registers. The BIST and the 72-chain shift run
through the ring need the top's netlist and wait for its build.

The shift IR map (``make figures-slice`` targets ``ir`` and ``maps`` with
``FIGURES_OUT=build/figures_r25``, the active group at four times its
average, macros at a tenth) and the functional map from sign-off's own IR
run:

============ =============== =============== =====
load         VDD             VSS             share
============ =============== =============== =====
shift        2.18 mV, 0.311% 2.06 mV, 0.294% 0.6%
functional   3.42 mV, 0.488% 3.41 mV, 0.487% 0.6%
============ =============== =============== =====

.. image:: img/slice_r25_ir_shift_vdd.png

.. image:: img/slice_r25_ir_func_vdd.png
