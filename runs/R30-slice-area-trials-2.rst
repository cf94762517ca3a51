R30: two more area trials in the slice's tree
=============================================

R26 left two ways to take the slice's tree area back untried: smaller
buffers in the clock gates' subtrees alone, and no dummy loads alone. Both
were run on a copy of R25's placement (byte for byte R22's) through the tree
stage, the repair after it and the repair on global routes, as
``flow/stages.mk`` runs them at four threads, and judged at global route.
Utilization is the cell and macro area over the core (19,991.6 um2), fill
and decap left out, at most 57.0%. No flow file was changed; the scripts,
logs and databases are in build/r30_area (flow of commit 23ca588).

Changes
-------

The tree builder puts its root buffer at the top of every tree and at its
last branch level, so no setting shrinks the gated subtrees alone. A patch
of the tree script (build/r30_area/cts_area.patch) resizes the 320 BUFx16f
buffers below the 64 clock gates right after the tree is built: each
subtree root to BUFx8, and each leaf to BUFx4 unless its flops' clock slew
would pass 45 ps, then BUFx8. The roots of ``clk``, ``clk_regs`` and
``ring_clk`` and the SRAM buffers stay as they are. On R25's tree, BUFx8
leaves everywhere peaked at 40 ps of clock slew and BUFx4 at 68 ps.

* T1: the gated subtrees' buffers as above (104 BUFx4 leaves).
* T2: no dummy loads (``-dont_use_dummy_load``).
* T3: both (134 BUFx4 leaves).

Results
-------

Area in um2 from the stage databases, slack in ps as the repair prints it
after each mode's last pass; the fresh session times the global routes of
``7_grt.odb`` in func at both corners.

=============================== ============== ============== ============== ==============
item                            R25            T1             T2             T3
=============================== ============== ============== ============== ==============
tree adds                       245.4          190.5          201.0          144.3
repair after tree adds          147.1          119.2          145.8          120.9
repair on global routes adds    52.4           46.1           25.0           39.2
area at global route            11,487.9       11,399.0       11,414.9       11,347.5
utilization at global route     57.46%         57.02%         57.10%         56.76%
func setup / hold               45.5 / 10.3    45.3 / 10.1    45.7 / 10.0    21.0 / 10.0
shift hold                      10.0           6.3            6.4            10.3
fresh func: setup / fast hold   42.6 / 3.9     50.9 / 0.0     -21.7 / 3.9    29.0 / -10.2
fresh: worst flop clock slew    40.3           49.7           41.5           51.8
=============================== ============== ============== ============== ==============

R25 added 66.0 um2 more between global route and the end of its ECO. With
the same, T1 would end near 57.35% and T3 near 57.09%, both over 57.0%.

T2's setup miss in the fresh session is ``u_core.u_rsp_queue.count[1]`` to
``count[2]``, launched at 336.5 ps and captured at 286.9 ps: without the
dummy loads the local skew between neighbouring leaves grew by about 50 ps,
which the repair session, on its own routes, had not seen. T3's repair on
global routes spent the 45 ps setup margin on hold cells and ended at
21.0 ps, and its fresh session reads hold at -10.2 ps. T1 keeps its setup
(the gates' feeds take up the later leaves), but its shift hold stops at
6.3 ps below the repair's 10 ps margin and the latency spread from 5% to
95% grows from 55.7 to 62.2 ps.

Outcome
-------

None of the three closes the utilization, and T1, the only one fit for the
flow, would take back about 89 um2 of the 159 needed. With R26's three,
six attempts have now missed, so the miss stays listed in the pending list
with R25's 57.8%. The trials' slack at global route is approximate, since
fresh global routes and those of the repair differed by up to 67 ps (T2).
Routing, the ECO and sign-off were not run on any trial.
