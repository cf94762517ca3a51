R05: the top on the slice's early views, stopped in repair after the tree
=========================================================================

The top of commit 3dad281 was built by ``make -f flow/stages.mk LEVEL=fpc_top
route`` on the slice's views after its clock tree (``build/fpc_slice/early``,
placement parasitics, 264 ps of clock insertion at the slow corner). The run
stopped in the first repair session after the tree.

Scan and placement
------------------

Synthesis gave 27,162 cells of the top's own (10,168 flops, 6.4% SLVT). The
scan step stitched eight chains of 1,268 or 1,269 flops, each ending at
``u_slice_0/scan_in[c]``, and a scan-enable tree of 512, 32 and 2 buffers over
10,263 pins. The first attempt stopped in the placement's constraint check on
``u_slice_1/scan_in[0]``: the pin lookup quoted a block's bus pin, and in the
functional mode the slices' scan inputs behind the lockup latches have only
stopped logic in front of them. Both are handled in the check now. Detailed
placement ended at 78% with the slices and a WNS of +20.0 ps (ideal clocks).

Clock tree
----------

=================================== =============================================
figure                              value (placement parasitics, slow corner)
=================================== =============================================
top flop latency, min / median /    879.4 / 1,019.7 / 1,136.4 ps
max
slice clock pins                    about 530 to 605 ps
=================================== =============================================

The tree builder balanced the five branches below ``clk`` (four column muxes
and the top's mux) with the slices' insertion delay from their views, and
built the root as a chain: three long-wire buffers from the west pin, then up
to nine delay buffers ahead of each mux. The top's flops end about 1 ns after
the clock pin with 250 ps between the earliest and the latest, and the
slices' internal flops (pin plus 264 ps) come about 130 ps before the mean
top flop.

Repair
------

==================== ========== ========= ===================================
session              setup WNS  hold WNS  result
==================== ========== ========= ===================================
func, before repair  -364.4     -197.8    9,098 hold endpoints
func, hold repair                         7,783 buffers, then RSZ-0060
                                          (the 20% buffer limit), stopped
==================== ========== ========= ===================================

The worst setup paths end at ``u_request_port.held_q`` (-364.4 ps), a clock
gate's enable (-170.4 ps), ``dp_req_ready`` (-150.0 ps) and ``fw_out``
(-97.2 ps). The worst hold paths are the flash bus's west registers (-205 to
-170 ps), whose clocks are among the latest while ``fw_in`` counts from the
mean arrival, and the scan inputs between them.

Trial: trees below the muxes only
---------------------------------

A trial on the same placed database gave the tree builder only the nets
below the muxes and clock gates (``-clk_nets``: the top's and the columns'
mux outputs and 110 gated nets), and left the root net to be buffered as a
wire. A top flop of the request port was then clocked at 578 ps: three wire
buffers to the die's centre (112 ps), the mux (63 ps), the tree (about
400 ps, a clock gate included). The slices' clock pins came at about 140 ps,
so their internal flops (pin plus 264 ps) sit about 170 ps before the top's.

Next
----

The trial's structure keeps the root short and leaves no delay chains. What
is missing is the slices' lead: each column net needs a delay that brings
its slices' clock pins to the top's mean flop latency less the slice's own
insertion delay, measured and set after the tree, as the slice does for its
macros. These fixes are not made in this run, so the top has no global
route, routing or GDS yet.
