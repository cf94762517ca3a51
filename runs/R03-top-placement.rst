R03: the top through detailed placement on the slice's placed abstract
======================================================================

The top of commit b5c3a48 was synthesized with the slice as a black box, then
floorplanned, gridded and placed by ``make top-place`` on the LEF abstract and
slow-corner Liberty model of the placed slice (R02), and timed in each mode by
``make -f flow/stages.mk LEVEL=fpc_top timing`` at the slow corner with ideal
clocks.

.. image:: img/top_place.png

The core is 738.88 x 298.62 um. Slices 0 to 3 stand in the north row as R0 and
4 to 7 in the south row as MX, with their pins toward the spine, and the
channels between slices are 4.32 um, inside the 12 um limit. The floorplan
check passed every item it judged. Synthesis gave 26,943 cells of the top's
own (10,166 flops, 117 clock gates, 5.2% SLVT) against the 30,000 bar.

========= ========== ============= ===================================================
mode      setup WNS  TNS           worst paths
========= ========== ============= ===================================================
func      -152.1 ps  -296.9 ps     reset synchronizer to dp_req_ready, m_axi_*valid
shift     -976.3 ps  -947,598 ps   test clock controller's selection to scan enables
capture   -976.3 ps  -947,598 ps   the same paths (both fixed below)
========= ========== ============= ===================================================

Functional mode
---------------

All five violators start at the core reset synchronizer and end at output
ports. The valid and ready outputs are ANDed with the synchronized reset so
that they fall at once when reset asserts, so the port path runs through the
reset's buffer tree across the die before the last gate:

::

    u_core_rst_sync.stage2_n_reg/QN     63.5
    wire21942/Y (BUFx16f)              345.9
    load_slew21941/Y (BUFx16f)         455.6
    _38254_/Y (AND3x1)                 655.6
    dp_req_ready (out)                 778.1  required 626.0  slack -152.1

Fix for the next run: take each port's reset term from a copy of the reset
synchronizer placed at its edge, or register the gated value, so that the port
sees one gate after a local flop. Every other functional path meets.

Test modes
----------

The failing paths started at ``u_test_clock.shift_select_q_reg`` on
``test_clk`` and ended at every scan flop of the top, through the sequenced
scan enable, timed against the 2.5 ns ``test_clk`` relationship. The slices'
scan enable pins were already held by case analysis in each test mode, but
the top's own scan flops were not. Commit 8148e12 holds the SE pins of the
top's scan flops by the same case analysis (1 in shift, 0 in capture), and the
same placed database then timed as below.

========= ============= ============
mode      WNS before    WNS after
========= ============= ============
shift     -976.3 ps     +1,785.1 ps
capture   -976.3 ps     +2,136.7 ps
========= ============= ============

The scan enable itself is now untimed in the test modes. ``repair_design``
buffered it as a chain of more than 50 BUFx16f cells, about 3.3 ns long,
which the scan step must replace by a tree so that it settles inside the
blank phase cycle in which the selection changes.

Not run: scan stitching, clock trees, routing. The figures rest on the slice's
placed abstract and are estimates.
