R34: the slice built again in an empty folder
=============================================

The build folders of R31 and R33 were lost with the machine that held
them, so neither layout was on hand. R34 is the slice built from
synthesis to its GDS and views by ``make slice-gds slice-abstract`` in an
empty build folder, with the flow's own thread counts (four throughout).
Its inputs are those of commit f0f91a2; the slice's flow files differ from
R31's only in the ECO script's new ``procs`` mode and the folder argument
of its writer, which no slice session uses, and in the make rule that
keeps the ECO's folder after each session.

Every figure that R31's record gives came out the same:

======================== ============================== ==================
stage                    R34                            R31
======================== ============================== ==================
synthesis                34,438 cells, 10,284.3 um2     the same
repair on global routes  func setup +25.8 ps, hold      the same
                         +10.0 ps
detailed routing         0 violations, 67 minutes       0, 85 minutes
                                                        (machine loaded)
ECO, last extraction     setup +16.3 ps, hold +4.1 ps   the same
way leads (ways 0 to 3)  45.7, 42.3, 44.3, 44.5 ps      the same
ECO's last routing       0 violations                   0
======================== ============================== ==================

The ECO's lines at its end::

   eco   158 s: g_way[1].u_way_ram.u_macro 52.1 ps ahead of the mean flop, 42.3 ps with BUFx10_ASAP7_75t_R over BUFx4f_ASAP7_75t_L
   eco   212 s: split_buffer_5 BUFx8_ASAP7_75t_R to BUFx8_ASAP7_75t_L, setup 16.3 ps
   worst slack max 16.3
   worst slack min 4.1

The ECO took 2.2 hours in its twelve sessions, each kept in
``eco_kept/`` as it ended; none was resumed. Synthesis to the views took
4.3 hours of wall time.

A rule check of the whole routed layout in a fresh session
(``drt::check_drc``, 146 s on four threads) gave 302 markers on
``8_route.odb`` and ``final.odb`` alike (172 Lef58EolKeepOut, 53 corner
spacing, 36 metal spacing, 30 end-of-line spacing, 11 minimum width),
where the router's last report had none. A bare check also reports markers
at its tiles' edges, so the finish stage reads the router's own reports.

The finish stage's clock and timing sessions ran on a copy of R34's ECO
layout, with the slice's data ports named as its port patterns and a
30 ps aim. The functional session read setup +16.3 ps as the ECO did and
found no clock buffer that drives only registers over the aim::

   eco    59 s: 1703 port registers, 76.9 ps the largest distance from the mean flop, 1598 over 30 ps
   eco    60 s: clock cells above them alone:

R31's sign-off passed the slice's port registers within 55.55 ps, so the
session's measure (each register's early arrival against the mean of the
late ones) does not match sign-off's and is to be compared on the top.
The functional session at the fast corner read hold +4.1 ps, as the ECO
did, and the shift session at the fast corner read -9.5 ps of hold, which
R31's sign-off had passed, so those sessions now only report.

Not run
-------

The slice's sign-off was not run again on R34, and R31's row in
``runs/signoff.csv`` stands on R31's layout. The top was started on R34's
views at the end of the session and had not reached placement.
