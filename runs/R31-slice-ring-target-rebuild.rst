R31: the slice rebuilt after the ring target's change
=====================================================

The ring target's result (``xing_rdata``, ``xing_error``) lost its reset
at commit 9c3a97d, so the slice's netlist changed and R29's layout no
longer matches the RTL. R31 is the slice built again from synthesis with
the committed flow, in a clone on four threads: synthesis to routing on
commit 7962532 (the ring target, the assertions and their comments as they
now stand; the slice's flow is that of 55b0e1e). The top was synthesized on
the same commit (26,908 cells of its own, R07 27,162) and is not yet built
further.

Synthesis to routing
--------------------

======================== ==================================== ==================
stage                    figure                               R25
======================== ==================================== ==================
synthesis                34,438 cells, 10,284.3 um2           34,282 cells
placement                55% of the core, func setup +108.7   55.2% of the core
                         ps (ideal clocks)
repair on global routes  func setup +25.8 ps, hold +10.0 ps;  not recorded
                         shift and capture hold +10.0 and
                         +10.2 ps; 11,443 um2, 57% of the
                         core
detailed routing         0 violations after 85 minutes on     0
                         four threads (the machine loaded by
                         other jobs)
======================== ==================================== ==================

The ECO's first extraction of the routed layout gave func setup -12.2 ps
on one endpoint and hold +1.3 ps, which its repair sessions took to setup
+2.0 ps and hold +3.5 ps over every mode on global-route estimates before
its route session.

The ECO's route session
-----------------------

Detailed routing stopped before its first iteration::

   [ERROR DRT-0222] Pin g_way_0__u_way_ram_u_macro_clock_buffer/Y is not visited by any guide
   Error: eco.tcl, 1415 detailed_route failed: DRT-0222

The buffer's output net had one pin, the buffer's own, and no load. Way 0's
SRAM clock pin was driven by ``..._clock_delay_next``, fed by
``..._clock_delay``, fed in turn from ``delaynet_25_clk``, the net on the
buffer's input. The leads session had put a second buffer at the clock pin
of a way that was late, and in a later pass, with the way early, had fed
the way's clock buffer from one level up. By then the way's clock buffer,
the driver of the SRAM's clock net, was the second buffer, and its feed
the original buffer, which was left driving nothing. A retry that routed
the net globally again found nothing to route and stopped at the same pin.

Commit 7113b09 takes a feed buffer out with its net when the move leaves
it without a load. The ECO, started again from its first session on that
commit, repeated the first run's figures up to that move, then took the
buffer out in its second repair on global routes::

   eco   442 s:   g_way[0].u_way_ram.u_macro: g_way_0__u_way_ram_u_macro_clock_buffer drives nothing now and is taken out

and its route session read 422,438 guides and routed with no violation.

The ECO's end
-------------

Run through on 7113b09, the ECO's last extraction read func setup -3.7 ps
and hold +0.8 ps, and way 1 stood outside its window::

   u_core.u_mshr_file.beat_found_q_reg/D (SDFHx1_ASAP7_75t_L) 1395.7 1399.4   -3.7 (VIOLATED)
   eco   138 s: g_way[1].u_way_ram.u_macro 57.6 ps ahead of the mean flop, 34.7 ps with BUFx8_ASAP7_75t_R over a shared feed

Detailed routing had taken the path from +2.0 ps on global routes to
-15.2 ps, mostly at an OAI21x1 whose net had grown to 23.7 fF (252.5 ps of
slew), and the repair on the routed layout repairs slew only, which won
back 11 ps. The route also moved the mean flop's clock, and way 1, whose
buffer's feed is shared, had only its buffer's thresholds to choose from:
34.7 ps with RVT or 57.6 ps and more with LVT and SLVT.

A setup repair by the resizer on a copy of that layout stopped three
times, each before its first edit: with signal 11 in a pin swap
(``rsz::SwapPinsMove`` into ``grt::GlobalRouter::addDirtyNet``), with
signal 11 in a rebuffering (``grt::GlobalRouter::getPinGridPositions``)
after placement was set as the parasitics source, and with EST-0104 once it
only sized cells and swapped thresholds. Commit 36bd82d leaves the resizer
out of it:

* the leads session, which already swaps thresholds on the final
  extraction, takes the worst path's cell whose faster threshold gains the
  most setup with hold met over every mode, until setup has 10 ps or no
  cell gains; on the copy one swap took setup from -3.7 to +16.7 ps with
  hold unchanged;
* the repair on the routed layout sets the way buffers' sizes on the
  extracted wires when a way is outside its window, ahead of its slew
  repair, so that the last route carries them.

The ECO's sessions from its route on were run again on commit 36bd82d's
script in the same folder, from its pre-route database; the sessions
before it are unchanged, and the route repeated the first run's figures
(39,971 nets, setup -15.2 ps, hold +0.8 ps). The repair on the routed
layout sized the four way buffers, left ways 1 and 2 at 54.6 and 52.9 ps
after its first pass, put a buffer more at the clock pins of those two
(``g_way_1__u_way_ram_u_macro_clock_delay`` and
``g_way_2__u_way_ram_u_macro_clock_delay_next``) and brought all four to
44.9 to 48.3 ps after its second, then repaired slew (setup -4.4 ps, 9 cells, 17 nets), and the
route of those nets ended with no violation. The leads session then read::

   eco    94 s: routed layout after the ECO, extracted parasitics
   worst slack max -3.8
   eco   165 s: g_way[1].u_way_ram.u_macro 52.1 ps ahead of the mean flop, 42.3 ps with BUFx10_ASAP7_75t_R over BUFx4f_ASAP7_75t_L
   eco   220 s: split_buffer_5 BUFx8_ASAP7_75t_R to BUFx8_ASAP7_75t_L, setup 16.3 ps
   worst slack max 16.3
   worst slack min 4.1

========================= ====================== ======================
ECO, last extraction      commit 7113b09         commit 36bd82d
========================= ====================== ======================
func setup (slow)         -3.7 ps                +16.3 ps
func hold                 +0.8 ps                +4.1 ps
way leads (ways 0 to 3)   47.6, 34.7, 45.3,      45.7, 42.3, 44.3,
                          43.9 ps                44.5 ps
routing violations        0                      0
========================= ====================== ======================

Sign-off
--------

``signoff run -j 5 --record --out build/signoff/fpc_slice_eco
signoff/fpc_slice.toml`` on the ECO's layout::

   SIGNOFF PASS fpc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote the slice's row of ``runs/signoff.csv`` (setup_slack_ns
0.016284, hold_slack_ns 0.004123, power_mw 42.8735). The figures script on
sign-off's slow-corner parasitics (``make figures-slice
FIGURES_SLICE_SPEF=build/signoff/fpc_slice_eco/parasitics/SS.spef
FIGURES_OUT=build/figures_r31``)::

   ok   slvt_share 12.9%, limit 32%
   ok   hold_buffer_share all modes: 2743 buffers, 279.6 um2, 5.05%, limit under 8%
   FAIL utilization 57.9%, target 54% within 3 points
   ok   g_way\[1\].u_way_ram.u_macro clocked +42.3 ps ahead of the mean flop, 40 to 50 ps wanted
   ok   VDD drop 3.05 mV, 0.436%, limit 0.6%
   ok   VSS drop 2.40 mV, 0.343%, limit 0.6%

Run first without the SPEF, the script timed the clocks on its own
estimates and put the ways at 50.2, 27.1, 39.5 and 48.5 ps; those figures
are not used. On the ECO's netlist ``make netlist-capture
netlist-capture-fault netlist-bist-fault`` passed: 215 capture patterns,
both stuck values on the tag-compare net detected, and the BIST reported
every memory fault and passed without one.

Not run
-------

``make netlist-capture-coverage`` and the slice's port-register skew and
slew figures beyond sign-off's own checks were not run. The top is being built on R31's views (R32 is a trial on the views
before the ECO).
