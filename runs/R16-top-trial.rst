R16: a top trial on R13's slice views, to routing and the ECO's repairs
========================================================================

The top was built from its RTL to detailed routing on R13's slice views, in
a build folder of its own (``build/t7_top``), to try the ring_clk balance
and the ECO script that now serves both levels before the final slice
exists. Synthesis to global routing ran under make on commit 4801d40's
top flow with the tree script of commit 0548c3a (the ring_clk delay, without
its last trimmed step) and R11's grid (M8 and M9 at 25 um, given on the
command line). Routing and the ECO's sessions were run by hand with the
stage settings, on 4 threads. Nothing of it is signed off, and its figures
are the flow's own.

Ring clock in the test modes
----------------------------

The top's ring registers sat 97.9 ps less deep below their mux than its clk
registers, which is the 90 to 114 ps by which flat timing of R11 found each
slice's ring_clk pin ahead of its clk pin in the test modes. Three delay
buffers after the top's ring_clk mux brought it to 11.9 ps; a fourth
BUFx4 would have overshot by more. The tree script now sizes that last
step from a list of buffers (``CTS_RING_TRIM_BUFFERS``), which was not run
here::

   ring_clk registers 97.9 ps less deep below their mux than clk's (slow)
   ring_clk delay buffers: 3; below the muxes clk 393.9 and ring_clk 382.0 ps (slow), 245.8 and 240.3 ps (fast)

The column delays then brought the slices' flops within 3.9 ps of the top's
mean for clk and 2.1 ps for ring_clk, at both corners, on placement
estimates.

Routing
-------

Detailed routing stopped at its 64th iteration with 118 violations (72
metal spacing, 31 end-of-line keep-out, 15 shorts), unchanged since the
20th. Every one is on M5 at y = 185.34 um, between VSS and signal nets,
along the whole edge where the northern slices meet the spine: the top's
M5 supply straps end there beside the slices' M5 pins. R11, on R08's views,
routed clean. The top's M5 straps must stop short of the slices' pin edge
before the top is built on the next slice's views.

ECO
---

The ECO's functional session reached +15.0 ps of setup and +3.0 ps of hold
on the extracted layout. Each test-mode session then repaired its own hold
(shift -14.8 to +11.6 ps at the slow corner, capture +1.3 to +10.0 ps at the
fast corner), and the touched nets' estimates in the reroute session showed
functional setup at -25.4 ps (TNS -107.5 ps): hold repair in a test mode
sees only that mode's 100 MHz setup. The ECO needs a last functional setup
session after the test modes, as the repair before routing has. The
trial also found two faults, both fixed: insert_buffer at the ports stopped
with EST-0104 once the SPEF was read, and a session with one corner wrote
its estimate without the corner in the file's name.

Not run: the routing session of the ECO, extraction by sign-off, sign-off
and flat timing.
