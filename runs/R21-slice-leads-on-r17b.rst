R21: R17b's slice with the ECO's leads session
===============================================

R17b's routed layout had two way SRAMs outside their clock lead window (59.0
and 59.8 ps against 40 to 50 ps), after the ECO had set them on global
routes. The ECO's new last sessions (``extract_routed`` and ``leads``) set
each way's clock buffer's threshold voltage on the routed layout's
extraction, which moves no wire. They were run on a copy of R17b's ECO
layout in ``build/s10t_leads``, the extraction with commit 26a948a's script
and the leads session with commit 665893d's (``build/logs/s10t_leads.sh``),
and the GDS was written from the new DEF. R17b's synthesized netlist and
the RTL as committed (R19's change reverted) stand behind it::

   g_way[0].u_way_ram.u_macro 59.0 ps ahead of the mean flop with BUFx4f_ASAP7_75t_L, 45.0 ps with BUFx4f_ASAP7_75t_R
   g_way[1].u_way_ram.u_macro 59.8 ps ahead of the mean flop with BUFx8_ASAP7_75t_L, 48.5 ps with BUFx8_ASAP7_75t_R
   g_way[2].u_way_ram.u_macro 42.6 ps ahead of the mean flop with BUFx12f_ASAP7_75t_L, 42.6 ps with BUFx12f_ASAP7_75t_L
   g_way[3].u_way_ram.u_macro 44.3 ps ahead of the mean flop with BUFx4f_ASAP7_75t_L, 44.3 ps with BUFx4f_ASAP7_75t_L

Setup (-20.6 ps) and hold (+4.0 ps) on the flow's extraction did not move.

Sign-off
--------

``signoff run -j 5 -D layout=build/s10t_leads --out
build/signoff/s10t_leads signoff/fpc_slice.toml --only`` size, equiv, rtl,
structure, placement, grid, routing, ir, drc, lvs, parasitics, slack,
clocks, electrical and goals; the bench, coverage and mutants had run on
this RTL for R17b and again before R19's change::

   PASS  placement, size, structure, grid, equiv, lvs, electrical, parasitics, routing, rtl, clocks, drc, goals, ir
   OPEN  slack        68 of 69 items passed
           fail setup/func/SS: -0.020586 ns (at least 0), u_core.r_id_q[2]_reg/QN to _59541_/ENA; 12 of 12114 endpoints miss, by 0.118 ns in all

The figures script on sign-off's slow-corner parasitics
(``build/figures_s10t``)::

   FAIL utilization 57.2%, target 54% within 3 points
   ok   g_way\[0\].u_way_ram.u_macro clocked +45.0 ps ahead of the mean flop, 40 to 50 ps wanted
   ok   g_way\[1\].u_way_ram.u_macro clocked +48.5 ps ahead of the mean flop, 40 to 50 ps wanted
   ok   g_way\[2\].u_way_ram.u_macro clocked +42.6 ps ahead of the mean flop, 40 to 50 ps wanted
   ok   g_way\[3\].u_way_ram.u_macro clocked +44.3 ps ahead of the mean flop, 40 to 50 ps wanted

======================================= ================== ==================
item                                    R17b               R21
======================================= ================== ==================
way leads (sign-off's parasitics)       59.0, 59.8, 42.6,  45.0, 48.5, 42.6,
                                        44.3 ps            44.3 ps
setup, slow corner                      -20.6 ps           -20.6 ps
IR drop, VDD / VSS (limit 0.6%)         0.503% / 0.440%    0.503% / 0.440%
slew, capacitance, port buffers         pass               pass
DRC deck, LVS, equivalence, rtl         pass               pass
======================================= ================== ==================

The two RVT buffers sit among LVT cells, and the fill was placed again to
match their implant. The DRC deck ran its 258 rules on 46 of the die's
228 windows and passed: its 23,929 markers lie in 14 rules that stock
blocks break too, which sign-off does not judge.
