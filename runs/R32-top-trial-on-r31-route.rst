R32: the top on R31's views before the slice's ECO
==================================================

The top is built on the slice's views after its ECO, which R31 had not yet
finished. R32 builds the top on views written from R31's routed slice
before its ECO, in a clone with a build folder of its own (build/t15), to
see the top on the new RTL through placement, routing and its ECO early.
The flow is that of commit ca178d0, with the top synthesized on 7962532.
Routing and the ECO ran on six threads, so their figures are not those
that the flow's eight give. The LEF of those views is equal to that of
R31's views after the ECO; the Liberty views differ.

Placement to routing
--------------------

The tree stage moved every ring_clk column's delay buffers ahead of its
mux as on R28::

   column 0: 5 ring_clk delay buffers moved ahead of the mux, ring_clk pins -7.6 ps from the clk pins below the muxes (slow), +113.3 before
   column 3: 5 ring_clk delay buffers moved ahead of the mux, ring_clk pins -14.2 ps from the clk pins below the muxes (slow), +118.4 before

============================== ============ ============ ================
stage (func, slow corner)      setup (ps)   hold (ps)    R28 (ps)
============================== ============ ============ ================
repair after the tree          +7.5         +10.0        +5.1, +3.2
repair on global routes        +8.6         +10.0        +5.8, +10.0
ECO, first extraction          +20.5        -7.7         +23.9, -9.5
ECO, before its main route     +10.5        +10.0        +8.7, +8.5
ECO, after the columns         +3.9         +3.3         +7.3, +7.4
                                                         (sign-off)
============================== ============ ============ ================

Detailed routing ended with no violation after 56 minutes on six threads
(R28: none after 77 minutes on four).

The ECO's route of every signal net again ended with no violation. Its
repair on the routed layout then read setup +10.2 ps and hold +8.2 ps after
splitting five nets over their slew limit, and touched 32 nets, which were
routed again with the 522 scan-enable nets, where R28 had stopped at 113
violations. Here the route ended with none in its first attempt::

   [INFO DRT-0199]   Number of violations = 3474.
   [INFO DRT-0199]   Number of violations = 503.
   [INFO DRT-0199]   Number of violations = 206.
   [INFO DRT-0199]   Number of violations = 0.

On the last extraction the columns session brought the four clk columns
from 8.7 to 21.9 ps early to within 1.7 ps of the top's mean register
(func setup +3.9 ps and hold +3.3 ps after it), and the ring_clk columns
session brought each column to within 2.7 ps of 10 ps behind its slices'
clk pins in shift (shift hold +5.5 ps).

Not run: sign-off, flat timing and the figures, since R32's slice views
are not those of the signed-off slice. The top on R31's views after the
ECO was started from its floorplan on commit 36bd82d.

Floorplan to placement took 16 minutes, the tree stage and its repair 51,
and the repair on global routes 23, on four threads.
