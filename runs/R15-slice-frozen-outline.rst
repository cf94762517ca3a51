R15: the slice on its frozen outline, with the ECO in six sessions
==================================================================

The slice was built again from its RTL on the outline frozen at the RTL
freeze (181.008 x 113.94 um), with ``make slice-grt``, ``make slice-eco``,
``make slice-gds``, ``make slice-abstract`` and ``make
slice-logic_netlist``, and signed off with ``signoff run -j 8
signoff/fpc_slice.toml --record``. Synthesis to global routing ran on the
flow of commit 0548c3a. The ECO ran twice on the same routed layout: R15a on
commit 784042d, R15b on commit cfc44ee, which only raised its margins.
Commit 094844f set them back, and its rebuild of the ECO gave a routed DEF
equal byte for byte to the one that R15a's sign-off read. The top was not
built on it.

Changes
-------

* Grid: the register files got a macro grid of their own, with M5 straps at
  0.54 um and no halo. With one grid for all six macros the two register
  files' halos overlapped where they abut, and the grid generator left no
  strap over the western 2.6 um of the waiting-list file or over the top
  18 um of the LRU file.
* Routing: a layer adjustment of 0.20. At 0.25 the global route of the
  smaller outline ended with eight gcells one track over beside a way
  SRAM's pin edge (GRT-0116), and the stage stopped.
* ECO: six sessions. The functional session repairs slew, setup and hold,
  then puts a delay cell where repair_timing leaves a hold endpoint, and
  sets the way SRAMs' clock lead again on the extracted clock nets. Shift
  and capture repair their own hold. Then the touched nets get global
  routes and are routed.

ECO
---

The routed layout, extracted by the flow, had setup +18.3 ps after the
first round and hold met in every mode. The way SRAMs were clocked 77.8 to
90.5 ps ahead of the mean flop on the extracted clock nets, against 40 to
50 ps; the tree stage had put them at 28.8 to 40.3 ps on placement
estimates. From the ECO's log on commit 094844f::

   eco 268 s: pass 1: g_way[0].u_way_ram.u_macro 90.5 ps ahead of the mean flop, 64.6 ps with BUFx4f_ASAP7_75t_R
   eco 354 s: g_way[0].u_way_ram.u_macro clocked 47.7 ps ahead of the mean flop
   eco 354 s: g_way[3].u_way_ram.u_macro clocked 45.1 ps ahead of the mean flop

R15a's first start stopped with EST-0104 when insert_buffer followed a
resized clock buffer; the cells ahead of a pin are now made by odb.

With margins of 15 ps and 10%, R15a's repair reached +18.3 ps on the
extracted nets, and +2.9 ps once the 75 touched nets were on their global
routes. Sign-off then found -1.2 ps on one clock-gate enable and eight
pins at 328 ps (fast corner), which the flow's own slew report after the
global routes had listed with the same figures. R15b, with 25 ps and 20%,
touched 181 nets, reached +20.6 ps before and +2.2 ps after the global
routes, and had no slew violation there.

Sign-off
--------

R15a (build/signoff/r15a_slice_eco)::

   OPEN  slack   setup/func/SS: -0.001168 ns, u_core.r_id_q[2]_reg/QN to _59543_/ENA; 1 of 12114 endpoints miss
   OPEN  electrical  slew/func/FF: 8 pins over; worst _43592_/B 0.3283 ns (at most 0.32)
   OPEN  ir      drop/VSS: 0.66829 % (at most 0.6), 4.68 mV at u_lru_rf_u_macro_clock_buffer (80.676, 110.7)
   PASS  clocks, drc, lvs, equiv, routing, crossings, rtl, gatesim, bench, coverage

R15b, stopped after its timing checks (build/signoff/r15b_slice_eco_partial)::

   OPEN  slack   setup/func/SS: -0.033747 ns, u_core.r_id_q[2]_reg/QN to _59543_/ENA; 12 of 12114 endpoints miss, by 0.2994 ns in all
   PASS  electrical (every item; the check failed only on the pending row it no longer needed)

In R15b's worst path a placement buffer on the enable's decode took
153.6 ps, most of it the wire from the buffer ahead of it, on a net that the
larger repair had touched and the ECO had routed again. The margins went
back to R15a's (commit 094844f).

================================== =============== =============== ===============
figure                             R13             R15a            R15b
================================== =============== =============== ===============
setup, sign-off                    -1.5 ps on 2    -1.2 ps on 1    -33.7 ps on 12
hold, every mode and corner        -20.6 ps on 1   met (+7.7 ps)   met
data pins over 320 ps              64 (382 ps)     8 (328 ps, FF)  0
port-register skew                 60.4 ps on 3    met             met
IR drop, worst rail                0.717%          0.668%          not run
way SRAM leads (sign-off SPEF)     28.9 to 67.8    43.9 to 59.5    not run
hold buffers, all modes            3.90%           2.96%           not run
utilization, routed                57.1%           57.0%           not run
die (um2)                          20,722          20,624          20,624
nets routed again by the ECO       1,109           75              181
================================== =============== =============== ===============

R13's lead figures were on placement estimates, R15a's on sign-off's
slow-corner parasitics. The IR drop's worst point moved from the
waiting-list file to a cell beside the LRU file's north-west corner, 1 um
above the last M6 straps and 2 um from a core M5 strap of each rail; what
carries the drop there was not found. Not run: the top on these views,
flat timing, and the netlist simulations on this netlist.

.. image:: img/slice_r15_eco.png
   :width: 500
