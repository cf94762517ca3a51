R35: the slice built again, and the finish stage's port measure
===============================================================

The machine came up with an empty build folder again, so R34's slice and
the top's placement on its views were gone. R35 is the slice built from
synthesis to its views by ``make slice-gds slice-abstract
slice-logic_netlist`` on commit 22a3a36's flow for the stages up to
routing and commit 09cdb1f's for the ECO, with the flow's thread counts
(four throughout). The ECO's script differs from R34's only in the new
setting ``ECO_ROUTE_MENDS``, two in the slice, which is what the script
did before.

Every figure of R34 came out the same:

======================== ============================== ==================
stage                    R35                            R34
======================== ============================== ==================
synthesis                34,438 cells, 10,284.3 um2     the same
repair on global routes  func setup +25.8 ps, hold      the same
                         +10.0 ps
detailed routing         0 violations, 67 minutes       0, 67 minutes
ECO, last extraction     setup +16.3 ps, hold +4.1 ps   the same
way leads (ways 0 to 3)  45.7, 42.3, 44.3, 44.5 ps      the same
ECO's last routing       0 violations                   0
======================== ============================== ==================

The ECO's last lines::

   eco   207 s: split_buffer_5 BUFx8_ASAP7_75t_R to BUFx8_ASAP7_75t_L, setup 16.3 ps
   worst slack max 16.3
   worst slack min 4.1

The ECO stopped once
--------------------

The setting was added to the level's configuration after ``make`` had
read it, so the running ECO's sessions had the new script but not the
variable. The route session (the eighth) ended its detailed routing and
then stopped::

   Error: eco.tcl, 1523 can't read "::env(ECO_ROUTE_MENDS)": no such variable

The input hash that make wrote afterwards differs from the one that the
kept sessions carry by the line ``ECO_ROUTE_MENDS=2`` alone. The first
seven sessions do not read the setting, so the key in
``eco_kept/sessions`` was set to the new hash and the ECO went on from its
eighth session. About 35 minutes of routing were lost. A change to a
level's settings while a build of that level is running is not picked up
by it.

The finish stage's port measure
-------------------------------

The port-register session now measures as sign-off does, with the clock
arrival helper that the constraints source (commit 09cdb1f). On a copy of
R35's ECO layout, with the slice's data ports named and a 45 ps aim, it
read::

   eco    52 s: 1703 port registers, 48.5 ps the largest distance from the mean register at 296.5 ps, 11 over 45 ps
   eco    52 s: clock cells above them alone:

R34's trial with the earlier measure (early arrival below the mean, late
one above it) gave 76.9 ps on R34's layout, whose figures R35 repeats, where R31's sign-off passed
the slice's port registers within 55.55 ps and R29's read 42.9 ps. No
clock buffer drives only registers over the aim, so nothing was swapped.
The session loads the slow corner alone, while sign-off holds the
registers to the mean at every corner.

A hold path for the flat timing
-------------------------------

The flat timing of R33 with R31's slice missed hold by 1.0 ps in shift at
the fast corner on ``u_ring_target.u_req_sync.stage1_n_reg/D``. On a copy
of R35's ECO layout, with the ECO's last extraction and the shift
constraints at the fast corner, the slice alone has 21.3 ps there, and
the ring node's paths into the core's access registers have 50.4 ps or
more::

   u_ring_target.u_req_sync.stage1_n_reg/D (SDFHx1_ASAP7_75t_L)  243.8  265.1   21.3 (MET)
   u_ring_target.acc_wdata[28]_reg/D (SDFHx1_ASAP7_75t_L)  184.8  235.1   50.4 (MET)

Before the ECO the same path had 46.9 ps, through the same three
HB4xp67 cells, with the synchronizer's clock 25 ps earlier. Flat, the top
takes about 22 ps from it (R33: -1.0 ps), the derates on the separate
column trees of the slice's clk and ring_clk pins, which the slice's one
test clock on both pins does not see. A hold margin of about 30 ps on
that one pin in the slice's test modes would cover it. It has not been
made, because it changes the slice's layout and its sign-off, and it
waits for the next flat run to be read path by path.

Not run
-------

The slice's sign-off on R35 was started with the top's build on R35's
views; neither had ended when this record was written.
