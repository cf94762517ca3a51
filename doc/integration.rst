Integration notes
=================

Patmos-FPC sits between host DMA and the flash channels of the controller, with
the deduplication engine and the register ring host on its west side and the
DRAM interconnect on its east side. This document lists what the chip must
provide and what it receives. Port behaviour is in the interface document.

Clocks
------

============ ========== ===================================================
clock        period     requirement
============ ========== ===================================================
clk          1.111 ns   runs whenever the block is in use, also in reset
ring_clk     10 ns      asynchronous to ``clk``; runs during reset
test_clk     2.5 ns     only in the test modes; may stop in function
============ ========== ===================================================

The block builds its own clock trees from the three ports. The top's tree
reaches each slice's clock pins early by the slice's insertion delay, so the
chip sees one insertion delay for ``clk`` at the block's ports.

Resets
------

``rst_n`` and ``ring_rst_n`` may come from any source and need no
synchronization outside. Each must be held low for at least 40 ns with both
clocks running. The AXI4 interconnect toward DRAM must be reset together with
``rst_n``, because every outstanding transaction is forgotten.

Configuration
-------------

After a core reset the block is disabled. The host writes, for each slice
node 0 to 7, INDEX_BASE_LO, INDEX_BASE_HI and BUCKET_BITS, polls STATUS until
INIT_DONE, sets CTRL.ENABLE, and finally sets CTRL.ENABLE of the top node 8.
A host that finds RESET_SEEN set must assume that the configuration was lost
and repeat the sequence. The memory test is run through BIST_START on each
slice before the first enable after a reset.

The index in DRAM is shared with other writers. Every writer must place an
entry only in its home slot (fingerprint bits 95:94) with even parity, because
the block reads no other slot.

AXI4
----

The master issues only two kinds of transfer: a two-beat 32-byte read of a
64-byte bucket, and a single 16-byte write of one slot with 16 strobes. IDs
are 8 bits, and each ID has at most one read and one write outstanding. The
interconnect must accept all 256 IDs and may reorder and interleave read data
between IDs. ``m_axi_rready`` and ``m_axi_bready`` are high whenever the
block is out of reset, so responses are never back-pressured.

Test
----

The tester drives ``test_mode`` high for both test modes and toggles
``scan_en`` between shift (1) and capture (0). After each change of
``scan_en`` it waits 16 cycles of ``test_clk`` before it expects a phase clock.
Shift moves each of the eight channels by one bit per 10 ns. The eight
channels hold all 72 chains in the order top, slices 0, 4, 1, 5, 2, 6, 3, 7.

Hand-off views
--------------

``make handoff`` builds, for each level, the GDS, the LEF abstract of the
slice, the Liberty timing model of the slice, the netlist, the SPEF of each
corner, and the constraints of the three modes, together with the pin order
and the IR-drop maps.
