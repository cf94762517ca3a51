R19: the slice with R's ID decoded ahead of its pin register
=============================================================

R17b missed setup at sign-off by 20.6 ps on 12 clock-gate enables of the
miss-status entries, from ``r_id_q`` through the entry decode, the tag
select and the beat match. Three flow attempts had met that path on global
routes and lost it in detailed routing, so this run tried the RTL change
that the review names (RV-12): R's ID and valid decoded into one flop a
miss-status entry ahead of the pin register (commit 1fb4d48), the tag
select an AND-OR of the one-hot bits. The bench passed 16 of 16 runs, the
coverage 3 of 3 and the mutants 29 of 30 and 19 of 20, with the same two
survivors as before (``build/signoff/r19_rtl``).

The slice was built from synthesis in ``build/s10_slice`` with ``make -f
flow/stages.mk LEVEL=fpc_slice OUT=build/s10_slice THREADS=4``: synthesis
on commit 1fb4d48, placement to detailed routing on commit f9ea34d's flow,
and the ECO's sessions up to its route session with commit 665893d's
script. The make run stopped
after its route session had written the layout, with a Tcl error from the
script file that had been edited meanwhile (the session reported
``can't read "variants"`` at a line of the newer file). The last two
sessions (``extract_routed``, ``leads``) were run by hand with commit
69c2685's script (``build/logs/s10_slice_leads.sh``), and the GDS was
written from their DEF. A trial of global placement with the timing-driven
passes' buffers left virtual was dropped at placement: the placement repair
put 1,435 buffers back on 444 nets and the placed slice took 11,083 um2
against 10,916 um2 with the buffers kept (the committed setting).

Flow
----

=========================================== ==================== ====================
stage (flow's own figures)                  R17b                 R19
=========================================== ==================== ====================
placed cells and macros                     10,974 um2           10,916 um2
tree, worst setup before its repair         -92.1 ps             -72.3 ps
global routes, worst setup before repair    -61.9 ps             -107.4 ps (r_select_q[8]/D)
global routes, after repair (margin 45 ps)  +45.1 ps             +4.9 ps
routed, on the ECO's extraction             +9.9 ps              -38.7 ps
after the ECO, on its extraction            n/a                  -60.4 ps
=========================================== ==================== ====================

On global routes the new port path, from ``r_id`` through the decode and
the slice compare into ``r_select_q``, missed by 107.4 ps before repair,
and the repair reached only +4.9 ps of its 45 ps margin. The ECO started
from -38.7 ps on the extracted layout. Its two repairs on global routes
reached +7.2 and +1.4 ps (11 clock gates given the SLVT cell in the
second), the last global routes read -48.8 ps, and detailed routing of the
1,026 touched and 252 scan-enable nets ended with no violation.

The leads session on the routed extraction::

   g_way[0].u_way_ram.u_macro 55.5 ps ahead of the mean flop with BUFx4f_ASAP7_75t_L, 41.8 ps with BUFx4f_ASAP7_75t_R
   g_way[1].u_way_ram.u_macro 50.6 ps ahead of the mean flop with BUFx4f_ASAP7_75t_L, 50.6 ps with BUFx4f_ASAP7_75t_L
   g_way[2].u_way_ram.u_macro 54.8 ps ahead of the mean flop with BUFx16f_ASAP7_75t_SL, 44.5 ps with BUFx16f_ASAP7_75t_L
   g_way[3].u_way_ram.u_macro 55.5 ps ahead of the mean flop with BUFx4f_ASAP7_75t_L, 42.0 ps with BUFx4f_ASAP7_75t_R

It chose the lead nearest 45 ps, so way 1 stayed 0.6 ps outside the
window; since commit bf75f7c a lead outside the window counts worse than
any inside it.

Sign-off
--------

``signoff run -j 7 -D layout=build/s10_slice --out build/signoff/s10_slice
signoff/fpc_slice.toml --only`` with every layout, logic and timing check;
the bench, coverage and mutants ran on the RTL before (above), and the
gate-level runs were not run::

   PASS  placement, size, structure, grid, equiv, crossings, lvs, parasitics, corners, macros, rtl, routing
   FAIL  electrical   16 of 19 items passed
           fail slew/func/SS: 4 pins over; worst u_core.u_mshr_file.entry_fp[405]_reg/SI 0.3674 ns (at most 0.32)
   OPEN  slack        68 of 69 items passed
           fail setup/func/SS: -0.060337 ns (at least 0), u_core.r_select_q[7]_reg/QN to _57524_/ENA; 26 of 12120 endpoints miss, by 0.5183 ns in all

The worst path on the flow's extraction::

   359.2 ^ u_core.r_select_q[7]_reg/CLK
   437.4 ^ u_core.r_select_q[7]_reg/QN (SDFHx1_ASAP7_75t_L)
   540.5 v place3737/Y (BUFx6f_ASAP7_75t_SL)          fanout 30, 53.6 fF
   721.1 v _42927_/Y (AO22x1_ASAP7_75t_R)             180.6 ps, mostly the wire before it
   809.9 ^ _42934_/Y (NOR2x2_ASAP7_75t_L)             the selected tag bit
  1045.6 v _43406_/Y (AOI21x1_ASAP7_75t_SL)           compare reduced
  1225.3 v _57524_/ENA (ICGx1_ASAP7_75t_SL)           gate clocked at 147.6 ps, setup 58.6 ps

Decoding ahead of the register took the decode out of the path but not the
wires: each select bit still reaches an entry's 85 tag bits, which lie
spread over the miss-status file. On the flow's extraction the R pin
registers' port paths missed too, by up to 9.3 ps into ``r_data_q[167]``
and 6.4 ps into the select flops, which the placer pulled between the R
pins and that file. The cells and macros took 56.9% of the core (R17b
57.2%).

.. image:: img/slice_r19_eco.png
   :width: 500

Outcome
-------

The RTL change is reverted (commit 7d28ab9), so the RTL is R17b's again,
which stays the best slice. The remaining cause is the structure of the
path: the compare's result sets the enables of clock gates that are clocked
about 200 ps before the flop that launches the ID. The next attempt moves
the beat match's result into registers and updates the entries a cycle
later, with the beat count and the found flag forwarded to a beat of the
same entry in the following cycle, so that the compare ends on a flop's D
pin; that is a change of the miss-status file's timing that the bench and
the mutants must cover again.
