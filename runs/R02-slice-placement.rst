R02: the slice through detailed placement at 900 MHz
====================================================

The slice of commit b5c3a48 was taken through synthesis, floorplan, grid,
global placement with timing-driven repair and detailed placement by
``make slice-place`` at four threads, then timed in each mode at the slow
corner by ``make slice-timing``, with ideal clocks, no parasitics, 5% derates
and the specification's uncertainty.

Floorplan
---------

.. image:: img/slice_place.png

The outline follows the synthesized area at 54%: the core is 179.28 x 112.05 um
(aspect 1.600) and placed utilization is 54.8%, against the first estimate of
172 x 108 um. The four way SRAMs stand on the north edge in two facing pairs
across 20 um channels, the register files between the pairs, and every signal
pin on the south edge on M3 and M5. The floorplan check passed every item it
judged; scan chains were not checked, because none is stitched yet.

Timing after detailed placement
-------------------------------

========= ========== ======== ===========================
mode      setup WNS  TNS      hold WNS (ideal clocks)
========= ========== ======== ===========================
func      +91.7 ps   0        -11.9 ps
shift     +5,229 ps  0        -27.8 ps
capture   +5,229 ps  0        -27.8 ps
========= ========== ======== ===========================

The worst functional path runs from the R-beat ID register through the entry
decode and the beat match into the enable of a clock gate of the entries
(927 ps arrival against 1,019 ps required):

::

    Startpoint: u_core.r_id_q[1]_reg (rising edge-triggered flip-flop clocked by clk)
    Endpoint: _59817_ (rising clock gating-check end-point clocked by clk)
    927.2   data arrival time
    1018.9  data required time
    91.7    slack (MET)

These figures were timed with ``slice_id`` at 0 ps of input delay. The
committed functional SDC gives ``slice_id``, a static tie at the top, the
667 ps core budget so that the early constraint check accepts it, and with that
budget the same database times at -152.8 ps on paths that start at the tie.
The tie needs a budget that the check accepts and that reflects a pin with no
launch; this is open.

Hold is negative only because the clocks are still ideal; the tree and the
hold repair come after placement. The synthesized netlist had 33,953 cells,
5,839 flops, 64 clock gates and 17.2% SLVT.

Not run: scan stitching, clock tree, routing and extraction, so these figures
rest on placement estimates and on the typical-only SRAM views, and are
estimates.
