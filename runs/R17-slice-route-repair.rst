R17: the slice's ECO repairs on global routes, and macro clock buffers under the straps
=======================================================================================

R15a missed sign-off by three items: setup -1.2 ps on one clock-gate
enable, eight data pins at 328 ps of slew, and IR drop 0.668% against
0.6%. R17 tried the cures for all three, in two parts. R17a ran the new
global-route repair of the ECO on a copy of R15a's repaired layout
(``build/s8b_slice``). R17b rebuilt the slice from its tree stage with the
macro clock buffers placed under the M5 straps (``build/s9_slice``, commit
70da7cb's flow, 4 threads), and ran its ECO three ways. All of it ran by
hand with the stage settings on copies of the layouts; the rows below say
which session and script each figure comes from.

ECO on global routes (R17a)
---------------------------

The reroute step of R15a timed the touched nets on placement estimates and
routed them afterwards. It now routes them globally, times them on the
routes' estimates with the rest extracted, repairs, and routes globally
again in the next session. Four things went wrong on the way:

* a second ``global_route`` in the same session stopped with signal 11 in
  ``GlobalRouter::getNetLayerRange``;
* ``global_route -start_incremental`` under ``repair_design`` with the
  global-routing source stopped with signal 11 in
  ``Resizer::makeBufferedNetGroute``;
* ``repair_design`` with a 20% margin found the 36-pin net2988 on its
  route, buffered 42 other nets, and left net2988's loads at 328 ps, since
  it buffers on its own estimate of the net, which is shorter than the
  route around congestion;
* a buffer made by odb ahead of ``repair_design`` stopped it with EST-0104
  until the new net had its estimate.

The step that stands splits a net over its slew or load limit on its route
(18 of 35 loads of net2988 behind a BUFx8), then repairs slew, setup with
10 ps of margin and hold::

   eco 191 s: setup 2.9 ps, hold 6.8 ps over every mode, 8 slew or load violations
   eco 192 s: 18 of 35 loads of net2988 behind split_buffer_0
   eco 213 s: setup 12.4 ps, hold 10.1 ps over every mode, 0 slew or load violations

Detailed routing ended with no violation. Sign-off
(``-D layout=build/s8b_slice``, build/signoff/s8b_slice)::

   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row fpc_slice:electrical: remove the row
   OPEN  slack        68 of 69 items passed
           fail setup/func/SS: -0.014241 ns (at least 0), u_core.r_id_q[2]_reg/QN to _59543_/ENA; 9 of 12114 endpoints miss, by 0.06696 ns in all

Slew passes. Setup lost 26.6 ps between the global routes (+12.4 ps) and
sign-off (-14.2 ps) on the same enable path as R15a, so this third attempt
at the path failed as well. The path is launched by ``r_id_q[2]`` on a flop
clocked at 309 ps and captured by an ICGx1 clocked at 152 ps, whose setup
time is 77 ps with 83 ps of slew on its enable; in between lie 16 cells of
decode and compare, with 43 fF and 30 fF fanout nets::

     25   43.0566    0.0633    0.0592    0.5870 v place3107/Y (BUFx6f_ASAP7_75t_L)
      1    1.3415    0.0737    0.1466    0.7336 ^ _43962_/Y (NAND2x1_ASAP7_75t_R)
      4   29.8250    0.0605    0.0264    1.0382 ^ place2167/Y (BUFx6f_ASAP7_75t_SL)
                     0.0834    0.0085    1.1658 ^ _59543_/ENA (ICGx1_ASAP7_75t_R)
                               -0.0770    1.1516   library setup time

Macro clock buffers (R17b)
--------------------------

R15a's worst IR point was the LRU register file's clock buffer, a BUFx8 that
switches every cycle into both of the file's clock pins, placed at the pin
and so at the end of a row cut short by the macro's halo, 4.2 um of M1 and
M2 rail from the nearest via (4.7 mV). The tree stage now puts each macro's
buffer under the nearest pair of M5 straps that crosses a row beside the
pin::

   u_lru_rf_u_macro_clock_buffer at (76.75, 110.43) um
   u_wait_rf_u_macro_clock_buffer at (103.75, 111.51) um

Global routing had no overflow, with setup +45.1 ps and hold +10.0 ps, and
detailed routing ended with no violation. Sign-off's power and IR checks
alone on the routed layout before the ECO (``--only power,ir``,
build/signoff/s9_ir)::

   drop/VSS: 0.44057 % (at most 0.6), 3.08 mV at clkbuf_4_1__f_clk_regs (57.402, 43.2)
   drop/VDD: 0.50214 % (at most 0.6), 3.51 mV at clkload8 (123.876, 48.33)

The ECO then did not converge on setup in its first two forms:

* Commit 70da7cb's ECO. The repair session's lead trimming moved two ways'
  feeds one level up and swung them between 33.6 and 71.8 ps before they
  settled, and setup fell to -19.2 ps with the clock nets re-estimated.
  After the test-mode sessions the global routes gave -32.3 ps; the repair
  brought +10.6 ps on placement estimates, the leads were set again after
  it, and the global routes then gave -25.2 ps (TNS -153.3 ps). Stopped
  before detailed routing.
* The same from the layout after the test-mode sessions, with the leads
  set before the repair and the step run twice: -25.2 ps after the first
  round, -33.6 ps (TNS -285.8 ps) after the second, most of it on the
  entries' clock-gate enables and ``scan_out[7]``. Stopped.
* With the failing gates' ICGx1 given the SLVT cell as well (the repair
  leaves clock gates alone), two rounds gave -6.1 ps and then +11.5 ps,
  hold +9.3 ps, no slew violation, on the global routes (``build/s9c_slice``,
  the script of commit c9c9c30). The sessions ran as reroute_repair,
  reroute, reroute_repair, reroute and route; the committed order leaves
  out the first reroute, which writes only the layout for detailed routing
  and changes nothing that the next session reads.

The third form is the script of commit c9c9c30. Its layout was routed in
detail with no violation and signed off (``-D layout=build/s9c_slice``,
build/signoff/s9c_slice)::

   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row fpc_slice:electrical: remove the row
   OPEN  slack        68 of 69 items passed
           fail setup/func/SS: -0.020586 ns (at least 0), u_core.r_id_q[2]_reg/QN to _59541_/ENA; 12 of 12114 endpoints miss, by 0.118 ns in all

The SLVT gate's setup time was 46.0 ps where the RVT gate's had been 77.0 ps,
and the detailed routes of the touched enable nets still took 32 ps more
than their global routes. The launching flop is clocked at 340 ps and the
capturing gate at 155 ps, since a gate sits above the subtree that brings
its flops to the mean; that skew, the decode's depth and the enable nets'
detours are the path's limits. The three attempts of the flow have not
closed it, and the registered ID pre-decoded by location in the RTL (RV-12)
is the next.

Figures
-------

================================== =============== =============== ===============
figure                             R15a            R17a            R17b
================================== =============== =============== ===============
setup, sign-off                    -1.2 ps on 1    -14.2 ps on 9   -20.6 ps on 12
hold, every mode and corner        met             met             met
data pins over 320 ps              8 (328 ps, FF)  0               0
IR drop, worst rail                0.668%          0.668%          0.503%
way SRAM leads (sign-off SPEF)     43.9 to 59.5    not run         42.6 to 59.8
hold buffers, all modes            2.96%           not run         3.57%
SLVT share of cells                15.0%           not run         14.7%
utilization, routed                57.0%           not run         57.2%
================================== =============== =============== ===============

Sign-off's IR check on R17b passed (its pending row was stale): 3.08 mV
(0.440%) on VSS at ``clkbuf_4_1__f_clk_regs`` and 3.52 mV (0.503%) on VDD at
``clkload8``, tree buffers now rather than a macro's buffer. R17a kept
R15a's placement and grid, so its IR drop is R15a's. R17b's
figures come from ``mk/figures.mk`` on its layout with sign-off's
slow-corner parasitics (build/figures_r17). Its utilization is over the
54% target's 3-point band by 0.2 points, from the buffers that the ECO
adds. Its way leads were 43.3 to 47.3 ps on the global routes and two ways
came out 13 to 14 ps early after detailed routing; in R15a a clock net
shared by two ways' buffers was estimated at 17.7 fF where sign-off
extracted 10.9 fF, which is the kind of gap that moves them.

.. image:: img/slice_r17_eco.png
   :width: 500
