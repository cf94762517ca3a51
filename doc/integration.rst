Integration notes
=================

Patmos-FPC sits between host DMA and the flash channels of the controller, with
the deduplication engine and the register ring host on its west side and the
DRAM interconnect on its east side. Port behaviour is given in the interface
document and is not repeated here.

Figures marked R08 come from the slice's layout after its ECO and those
marked R11 from the top's, each read by ``make handoff`` with the parasitics
of its sign-off run.

Placement and abutment
----------------------

``fpc_top`` is a hard block of 739.314 x 300.24 um (R11). Its signal pins lie
on the west and east edges, within the height of the spine, and alternate
between M4 and M6 on the tracks of their layer. The north and south edges
have none. The block uses every metal layer from M1 to M9, so chip wiring
goes around it.

====== ====== ============ ====================
edge   pins   layers       span from south, um
====== ====== ============ ====================
west   581    M4, M6       117.036 to 183.228
east   978    M4, M6       117.036 to 183.248
====== ====== ============ ====================

The order of the pins, with the layer and position of each, is the top's
pin order view. From south to north the west edge holds the ring, the dedup
request and response, the clocks, resets and test controls, ``scan_in`` and
``fw_in``, and the east edge holds ``fw_out``, the AXI4 channels and
``scan_out``.

Inside, the eight slices stand in two rows about the spine, with 4.32 um
plain channels between them. The spine runs from 115.02 to 185.22 um. The
die follows from the slice's abstract (see Physical flow, Top floorplan).

=========== =========== ===================
instance    orientation origin (x, y), um
=========== =========== ===================
u_slice_0   R0          1.152, 185.22
u_slice_1   R0          186.48, 185.22
u_slice_2   R0          371.808, 185.22
u_slice_3   R0          557.136, 185.22
u_slice_4   MX          1.152, 1.08
u_slice_5   MX          186.48, 1.08
u_slice_6   MX          371.808, 1.08
u_slice_7   MX          557.136, 1.08
=========== =========== ===================

The slice's abstract is 181.008 x 113.94 um (R08), class BLOCK. Its 824
signal pins are on the south edge, alternating between M5 and M3, from 3.996
to 177.021 um, in the order of the slice's pin order view. The abstract
blocks M1 to M6 over the whole outline.

Power
-----

The top's supply pins are its M9 straps, 1.6 um wide, one VDD and one VSS
strap in every 12.5 um. The chip feeds them from bumps on a 50 um pitch for
each rail, as the specification asks (section Floorplan). The flow places no
bumps, so the IR-drop analysis assumes a staggered array of 20 um bumps. Its
rows are 50 um apart, the first 25 um from the south edge of the die. Along
a row a bump stands every 25 um from 25 um off the west edge, alternating
between VDD and VSS. The first row starts with VDD and each following row
with the other rail, so both rails reach every edge of the die. Every bump
lies wholly inside the die, and R11's die holds 87 bumps of each rail.

A bump feeds every M9 strap of its rail whose whole width runs under its
square, along the whole length under it. The sign-off sources give this as
points at most 0.8 um apart on the strap's centre line, which is the IR
solver's node pitch on M9. The end points stay half a strap width inside the
bump.

======== ============ =========== ==================================================
layer    width, um    pitch, um   use
======== ============ =========== ==================================================
M9       1.6          12.5        vertical, the top's supply pins, 59 a rail
M8       1.6          12.5        horizontal, 24 a rail
M7       0.544        10.8        vertical, with vias to the slices' M6
M6       0.288        5.4         horizontal, the slice's supply pins, 21 a rail (R08)
M5       0.12         5.4         vertical, in both levels
M1, M2   0.018        0.54        rails on every row
======== ============ =========== ==================================================

The slice's M6 straps cross its whole width, so the top's M7 straps reach
them anywhere over the slice. The static IR-drop budget and its split
between the top's grid and the slice are the specification's (section
Floorplan). With the bumps above, sign-off's drop check on a routed top with
this grid read 0.438% (VDD) and 0.588% (VSS) against the top's share of
1.8% (R20).

Clocks
------

============ ========== ===================================================
clock        period     requirement
============ ========== ===================================================
clk          1.111 ns   runs whenever the block is in use, also in reset
ring_clk     10 ns      asynchronous to ``clk``; runs during reset
test_clk     2.5 ns     only in the test modes; may stop in function
============ ========== ===================================================

The block builds its own clock trees from the three ports, and the chip sees
one insertion delay for each clock at the block's ports. The table gives the
mean arrival at the registers of each level, midway between early and late,
as the constraints' port budgets count it. It includes the delay of the
BUFx4_ASAP7_75t_R that the constraints put on every input, clock ports too,
which is about 26 ps at the slice's ``clk`` at the slow corner.

======================== ======== ======== ======== =========
mean arrival, ps         slow     typical  fast     run
======================== ======== ======== ======== =========
top ``clk``              635.9    492.5    413.1    R11
top ``ring_clk``         566.7    450.8    387.6    R11
top ``test_clk``         122.8    100.0    89.9     R11
top ``test_ph0``, shift  772.1    630.6    549.5    R11
slice ``clk``            271.4    199.2    160.0    R08
slice ``ring_clk``       165.5    118.8    94.2     R08
slice test phase, shift  280.8    207.1    167.4    R08
======================== ======== ======== ======== =========

The top's tree reaches each slice's clock pins early by the slice's own
insertion delay, column by column. The rising ``clk`` arrives at the slices'
``clk`` pins as follows, early and late, and the slices of the south row
within 0.7 ps of their column's north slice (R11).

========= =============== =============== ===============
column    slow, ps        typical, ps     fast, ps
========= =============== =============== ===============
0         531.8, 601.4    389.1, 439.3    305.8, 345.1
1         506.1, 572.7    380.8, 430.3    308.4, 348.4
2         480.9, 545.3    370.0, 419.1    308.3, 349.0
3         491.0, 556.8    386.5, 437.8    328.0, 371.3
========= =============== =============== ===============

The top's tree is balanced against the insertion delay in the slice's
Liberty view. The view is timed on the slice's extracted wires, and its
input checks carry the slice's derates (see Physical flow, Port budgets).
The R11 arrivals rest on a view timed without the slice's wires, whose
``clk`` insertion is 148.8 ps where the extracted slice has 233.7 ps at the
slow corner (R15a). A chip that times the block on the slice's Liberty view
takes the view's figures.

The arrivals of ``ring_clk`` and of the test phases at every slice pin are
in the hand-off's reports.

Resets
------

``rst_n`` and ``ring_rst_n`` may come from any source and need no
synchronization outside. Their minimum length, and the reset of the AXI4
interconnect with ``rst_n``, are given in the interface document (section
Resets). The resets in the test modes are given under Test.

Configuration
-------------

After a core reset the block is disabled until the host configures it as
the interface document gives (section Start-up). A host that finds
RESET_SEEN set must assume that the configuration was lost and repeat the
sequence. The memory test is run through BIST_START on each slice before the
first enable after a reset.

The index in DRAM is shared with other writers. Every writer must place an
entry only in its home slot (fingerprint bits 95:94) with even parity,
because the block reads no other slot.

AXI4
----

The master issues only two kinds of transfer: a two-beat 32-byte read of a
64-byte bucket, and a single 16-byte write of one slot with 16 strobes. IDs
are 8 bits, and the interconnect must accept all 256 of them, with the
ordering the interface document allows (section AXI4 master).
``m_axi_rready`` and ``m_axi_bready`` are high whenever the block is out of
reset, so responses are never back-pressured.

Test
----

The tester drives ``test_mode`` high for both test modes and toggles
``scan_en`` between shift (1) and capture (0). ``test_clk`` runs at 400 MHz,
and ``clk`` and ``ring_clk`` may stay low. The clocks of each mode, the
16-cycle wait after a change of ``scan_en`` and the ways to get one or three
capture pulses are given in the interface document (section Test modes).
Two rules apply to the resets:

1. With ``test_mode`` high and ``test_clk`` running, ``rst_n`` and
   ``ring_rst_n`` are held low, which resets the divider so that
   ``test_ph0`` rises first. The netlist scan simulation holds them low for
   100 ns, and a shorter reset is not verified.
2. Both resets are then held high for the rest of the test, because
   ``rst_n`` also resets the divider. The constraints of the test modes
   hold them at 1.

Scan channel ``c`` runs through chain ``c`` of the top and of the slices in
the order the interface document gives, with a lockup latch where it passes
from column k to column k+1, three a channel. The lockup latches do not
invert and every scan flop does, so a channel inverts when it holds an odd
number of flops. The hand-off's scan channel view lists every segment with
its length, its clock in each mode and the inversion at its output, and
each level's chain file lists the flops in shift order.

========= ======== =========== ============ ============
channel   flops    inversion   top chain    each slice
========= ======== =========== ============ ============
0, 1      7,100    0           1,268        729
2         7,108    0           1,268        730
3, 4      7,100    0           1,268        729
5         7,108    0           1,268        730
6         7,100    0           1,268        729
7         7,109    1           1,269        730
========= ======== =========== ============ ============

A load takes as many phase periods as the longest channel holds flops,
7,109 (R08 and R11), which is 71.09 us.

Port budgets and loads
----------------------

Every budget counts from the mean clock arrival at the registers of the
level. The handed-off constraints name, for each clock, the register clock
pin nearest that mean at all three corners as the reference pin of every
port delay on the clock. The budgets are derived in the Physical flow
document (section Port budgets).

================== ======= ======= ==================================
top ports          func    test    clock at the boundary
================== ======= ======= ==================================
``dp_*``           450     4,000   ``clk``; ``test_ph0``
``m_axi_*``        550     4,000   ``clk``; ``test_ph0``
``fw_*``           600     4,000   ``clk``; ``test_ph0``
``ring_*``         4,000   4,000   ``ring_clk``; ``test_ph0``
``scan_in``        450     4,000   ``clk``; ``test_ph0``
``scan_out``       550     4,000   ``clk``; last slice's phase
================== ======= ======= ==================================

The budgets are in ps and are the time outside the block, for input and
output alike. Every input is driven by a BUFx4_ASAP7_75t_R and every output
carries 10 fF. The resets are bounded to 1,111 ps in the functional mode.

A slice's ports face its column hub. Outside the slice its constraints
allow 667 ps for the core ports and the scan ports, 6,000 ps for the ring
ports, 100 ps for ``slice_id`` and 4,000 ps for every port in the test
modes. Its inputs are driven by a BUFx4_ASAP7_75t_R and its outputs carry
20 fF.

============== ================================================================ =====
level, mode    reference pins of the port delays                                run
============== ================================================================ =====
top, func      ``u_hub_2.u_ar_merge.g_slice[0].u_places.entry_q[1][30]_reg``    R11
               and ``u_ring_node.ring_out_done_reg``
top, shift     ``u_top_regs.top_enable_reg``                                    R11
top, capture   ``u_hub_2.rsp_credit[0]_reg``                                    R11
slice, func    ``u_core.u_walk.last_row[2]_reg`` and                            R08
               ``u_ring_node.ring_out_data[9]_reg``
slice, shift   ``u_core.p1_fp[43]_reg``                                         R08
slice, capture ``u_core.p3_lru[8]_reg``                                         R08
============== ================================================================ =====

Hand-off views
--------------

``make handoff`` writes ``build/handoff/``, with ``manifest.sha256`` for
``sha256sum -c`` and ``sources.txt`` naming the commit and the layouts. It
checks first that every input is there and not empty, and it replaces the
old hand-off only when every file has been made and checked.

============================= ===================================================
file                          content
============================= ===================================================
``views/``                    the slice's LEF abstract and Liberty view at the
                              slow, typical and fast corners, each level's
                              constraints of the three modes, the pin order of
                              both levels and the scan channels
``LEVEL/LEVEL.gds``           the layout with the kit's cells merged in
``LEVEL/LEVEL.v``             the netlist of the layout, tap cells included
``LEVEL/LEVEL_logic.v``       the same without tap cells and fill, for timing
``LEVEL/LEVEL_CORNER.spef``   parasitics of the sign-off run at each corner
``LEVEL/scan_chains.json``    the level's chains, flop by flop
``reports/``                  mean clock arrivals, the arrivals at the slices'
                              clock pins, and the reading of each mode
============================= ===================================================

Each small view begins with a line that names the command and the file it
was made from. ``make handoff-views`` copies them into ``views/`` of the
repository. The pin order gives one pin a line with its edge, name, layer
and position along the edge in um, south and north edges west to east and
the others south to north.

The constraints of each mode are read on the level's routed database with
the three corners' parasitics, and written back with ``write_sdc``, so that
the reference pins and the budgets stand as plain constraints. They source
no other file and need only the installed timer, the kit's Liberty and, at
the top, the slice's views:

.. code-block:: tcl

   define_corners slow typical fast
   read_liberty -corner slow fpc_slice_slow.lib
   # and the kit's Liberty of each corner
   read_verilog fpc_top/fpc_top_logic.v
   link_design fpc_top
   read_spef -corner slow fpc_top/fpc_top_slow.spef
   read_sdc views/fpc_top.func.sdc

Every mode is read back in that way, in a fresh OpenSTA session, and timed.
The hand-off fails on any warning or error of the session, or when a
constraint file names another file. The kit's files give three messages when
they are read for three corners (1111, 1140 and 1212), so these are held
back while the kit's files alone are read. The pin order is taken from the
routed database and must match the floorplan's, line for line. The scan
channel view fails when a chain file is of the other level, lacks a chain,
or when a slice or lockup latch is missing from the top's netlist. ``make
handoff-test`` gives each of these checks a bad input and fails if one is
accepted.

The reading gives the slice's sign-off figures and the top's capture hold
of its sign-off run. It uses the kit's clock gate, whose plain arcs are
disabled when its test enable is held at 1, so in shift mode the flops
behind the gates are not timed and the shift figures below are optimistic.

============== ============ ============ ==========
level, mode    setup, ps    hold, ps     run
============== ============ ============ ==========
slice, func    -174.7       -33.6        R08
slice, shift   +5,163.7     +3.1         R08
slice, capture +5,173.9     -33.6        R08
top, func      +23.7        -12.4        R11
top, shift     +1,241.3     -3.4         R11
top, capture   0.0          -65.4        R11
============== ============ ============ ==========

The top's capture setup of 0.0 ps is at lockup latches that borrow time.

The hand-off holds no abstract or timing model of ``fpc_top`` itself, no
bump placement and no IR-drop maps.
