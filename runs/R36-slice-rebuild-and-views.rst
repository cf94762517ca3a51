R36: the slice built again, signed off, and its views released
===============================================================

The machine came up with an empty build folder again, so R35's slice and
the top's start on its views were gone. R36 is the slice built from
synthesis to its views by ``make top-finish`` on commit 048855e, whose
slice flow equals R35's, with the flow's thread counts (four throughout).
Every figure of R35 came out the same:

======================== ============================== ==================
stage                    R36                            R35
======================== ============================== ==================
synthesis                34,438 cells, 10,284.3 um2     the same
repair on global routes  func setup +25.8 ps, hold      the same
                         +10.0 ps
detailed routing         0 violations, 34 minutes       0, 67 minutes
ECO, last extraction     setup +16.3 ps, hold +4.1 ps   the same
way leads (ways 0 to 3)  45.7, 42.3, 44.3, 44.5 ps      the same
ECO's last routing       0 violations                   0
======================== ============================== ==================

Synthesis to the views took 3.1 hours of run time, of which 1.3 were the
ECO. Detailed routing took half of R35's time on the same four threads,
with the same result.

The ECO stopped once
--------------------

The sixth ECO session (the second ``reroute_repair``) stopped in the
project's parasitics merge::

   File "flow/spef_merge.py", line 107, in main
     for line in spef:
   UnicodeDecodeError: 'utf-8' codec can't decode byte 0xf0 in position 1467: invalid continuation byte

The global-route estimate that OpenROAD had just written
(``estimate_parasitics -global_routing -spef_file``) named one load of
``delaynet_25_clk`` with six bytes of no name at all, where the way-lead
pass had just taken a way's first clock buffer out::

   *I g_way_3__u_way_ram_u_macro_clock_buffer:A I *D BUFx4f_ASAP7_75t_R
   *I \xf0\xc9H\xaf\x91U:A I *D BUFx4f_ASAP7_75t_R

The writer read a name that was no longer held. The merge stopped on it,
as it must, instead of reading a parasitic onto no pin. R35 and R34 passed
the same step, so the fault depends on the memory layout of the run.
``make top-finish`` was started again, the ECO went on after the five
sessions kept, and its sixth session printed the same figures as the
stopped one up to that point (setup -85.0 ps and hold 6.3 ps before the
leads, the same four leads in pass 1) and passed the estimate. About 40
minutes were lost.

Sign-off
--------

``signoff run -j 8 --record --out build/signoff/fpc_slice_eco
signoff/fpc_slice.toml`` ran on R36's layout, with the top's placement
beside it, and ended after 26 minutes with::

   PASS  slack        69 of 69 items passed, 430 s
   PASS  clocks       18 of 18 items passed, 814 s
   PASS  drc          3 of 3 items passed, 1050 s
   PASS  ir           2 of 2 items passed, 1323 s
   PASS  gatesim      24 of 24 items passed, 1484 s
   PASS  mutants      2 of 2 items passed, 1573 s
   SIGNOFF PASS fpc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its 15 figures are those of R31 to the last digit (setup +16.3 ps, hold
+4.1 ps, 34,432 cells, 42.873 mW, 406,164 um of wire), so the record left
``runs/signoff.csv`` as it was. The port registers' worst distance from the
mean register is 49.6 ps at the slow corner against the specification's
55.55 ps::

   port_skew/func/SS/clk | 0.049558 ns (at most 0.05555), u_core.p2_fp[50]_reg/CLK at 0.3461, mean 0.2965; 0 of 1802 port registers over

The finish stage's measure, tried on R35's identical layout at the slow
corner, gave 48.5 ps from the same mean of 296.5 ps (R35 record), so it
reads within about 1 ps of sign-off's.

Figures and netlist runs
------------------------

``make figures-slice`` with sign-off's slow parasitics
(``FIGURES_SLICE_SPEF=build/signoff/fpc_slice_eco/parasitics/SS.spef``)
gave R31's figures and the one known miss::

   ok   slvt_share 12.9%, limit 32%
   ok   hold_buffer_share all modes: 2743 buffers, 279.6 um2, 5.05%, limit under 8%
   FAIL utilization 57.9%, target 54% within 3 points
   ok   g_way\[0\].u_way_ram.u_macro clocked +45.7 ps ahead of the mean flop, 40 to 50 ps wanted
   ok   g_way\[1\].u_way_ram.u_macro clocked +42.3 ps ahead of the mean flop, 40 to 50 ps wanted
   ok   g_way\[2\].u_way_ram.u_macro clocked +44.3 ps ahead of the mean flop, 40 to 50 ps wanted
   ok   g_way\[3\].u_way_ram.u_macro clocked +44.5 ps ahead of the mean flop, 40 to 50 ps wanted
   ok   VDD drop 3.05 mV, 0.436%, limit 0.6%
   ok   VSS drop 2.40 mV, 0.343%, limit 0.6%

A first run on the make file's default of the time timed the clocks on
placement estimates and put three ways outside their window (50.2, 27.1
and 39.5 ps), so ``make signoff`` would have failed on a slice that meets
its leads. The figures now take each level's sign-off parasitics by
default.

The slice's netlist runs on R36's final netlist and chain file all passed.
``make netlist-capture`` passed its 215 patterns, ``make
netlist-capture-fault`` detected both stuck values on the tag-compare net,
and ``make netlist-bist-fault`` saw BIST_FAIL with each memory fault and
not without one. ``make netlist-capture-coverage`` (its default draw of
200 test-path nets and 10 others) detected 399 of 400 test-path faults::

   test            400     399  99.8%
   memory           20       0  0.0%
   74 _30932_ 1 test AND2x2_ASAP7_75t_R -p

The fault left is a stuck-at 1 on a net that reaches only the parity
result, in the cone where the two known stuck-at 0 faults also stay
undetected (verification document, Netlist results). Why the patterns miss
it has not been traced. The memory read data is selected away in test mode
and left to BIST.

The views released
------------------

R36's LEF and its three Liberty views are released in ``views/`` by
``make slice-views`` (commit 7c157e3), and the top is now built on them.
``make views-check`` passes on R36's build, and ``make views-check-test``
refuses the fast view with its last line taken out::

   views-check: views/fpc_slice_fast.lib differs from build/views_test/fpc_slice_fast.lib, release it with make slice-views and build the top again
   views-check-test: the fast view without its last line was refused

The top on R36's views
----------------------

The top was started on R36's views after the slice, on commit 048855e's
top flow, which reads the views from the slice's build folder. To its
routing it repeats R33, the top on R31's views:

============================== ============================== =============
stage                          R36's top                      R33
============================== ============================== =============
floorplan to routing start     1.2 hours (4 threads)          1.5 (R32)
column 3 after the tree        1 delay buffer, slices' flops  the same
                               -13.3 ps (slow), +13.8 ps
                               (fast)
ring_clk columns               pins -5.7, -6.6, -6.2 and      the same
                               -11.8 ps from the clk pins
repair on global routes        setup +0.2 ps, hold +10.0 ps   the same
detailed routing               0 violations, 20 minutes (8    0, 38 minutes
                               threads)
============================== ============================== =============

The same top was placed in a clone on commit dab1ff9, whose top reads the
released views in ``views/``. Its floorplan, power grid, global and
detailed placement logs equal those of the build above line for line, but
for the views' paths (worst setup slack after placement +44.7 ps in both).

Not run
-------

The top's ECO started at once after its routing and was still in its
first sessions when this record was written, and the session's time ran
out before it could end, so the finish stage has still not run on the top.
No finished top layout, top sign-off, flat timing, top figures or top
netlist simulation comes from R36.
