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

and its route session read 422,438 guides and started detailed routing
with no stop. It was still routing when this record was written, so its
end, the sessions after it and the views are not known.

The routed slice before its ECO is drawn in ``runs/img/slice_r31_route.png``.

Not run
-------

The slice's sign-off, figures and netlist simulations on R31, and the top
on R31's views. R29's sign-off and R28's top figures are of the RTL before
commit 9c3a97d.
