Physical flow
=============

The block is built in two levels. The slice ``fpc_slice`` is hardened once and
placed eight times by the top ``fpc_top`` as a block with its own abstract
(LEF) and timing model (Liberty). Each level goes through the same stages,
which are Tcl and Python scripts under ``flow/`` run by make. The kit is the
ASAP7 platform of the installed OpenROAD flow scripts, read in place at run
time. Settings live in ``flow/config/fpc_slice.mk`` and
``flow/config/fpc_top.mk``, arranged by stage, and the kit's own choices in
``flow/config/asap7.mk``.

Slice floorplan
---------------

Outline
~~~~~~~

The outline follows from the synthesized netlist after every flop has been
replaced by its scan twin. With the netlist of the first placed run:

================================== ==============
item                               area (um2)
================================== ==============
standard cells, scan flops in      4,844.9
four way SRAMs, 16.72 x 84 um      5,617.9
LRU register file, 8.36 x 28 um    234.1
waiting-list file, 6.08 x 16.8 um  102.1
core at 54% utilization            19,998
================================== ==============

A 1.6:1 core of that area is 111.8 um high, rounded up to 415 rows of
0.27 um (112.05 um), and 179.28 um wide. The specification's first estimate
was 172 x 108 um, and the larger outline follows from the cell area, which
came out about 30% above the 3,700 um2 assumed there. At the RTL freeze the
same rule gave a core of 178.848 x 111.780 um and, with a margin of 1.08 um
on every side, a die of 181.008 x 113.94 um, which ``FLOORPLAN_CORE_UM``
keeps since. A later synthesis moves only the utilization: R13's came out
46 um2 larger and, derived anew, gave 181.44 x 114.21 um, over the
specification's goal.

Macros
~~~~~~

The kit's macros have every signal pin on their west edge in R0. The four way
SRAMs stand against the north edge of the core in two facing pairs: way 0 in
MY at the west core edge and way 1 in R0 20 um to its east, way 2 in MY and
way 3 in R0 at the east core edge. Each pair's pins face a shared 20 um
channel, where its compare, parity and test registers are placed. The two
register files abut in the middle of the north edge, the LRU file in R0 with
its pins facing west and the waiting-list file in MY with its pins facing
east. The south band of 28 um below the SRAMs holds the port registers.

A keep-out of 2.16 um surrounds every macro: rows within it are cut, and the
placer leaves it empty. A row shorter than 14 um would get no tap, so such rows
are removed. The channels keep rows 15.68 um long, and the rows on either side
of the register files are 24.66 um long. Tap cells stand every 25 um in a
checkerboard, and every row end has one.

Pins
~~~~

All 824 signal pins are on the south edge, the side that faces the spine in
both rows of the top, between 4 um from each corner. They alternate between
M5 and M3, each on a track of its layer, at a mean pitch of 0.211 um. West to
east the order is: ring in and out, request, response, the clocks, resets and
test controls, ``slice_id``, scan in and out, read request, write-back, B and
R. The floorplan stage writes the order to ``build/fpc_slice/pin_order.txt``,
one pin a line with its edge, layer and position, for the top's hub layout.

Power grid
~~~~~~~~~~

======== ========= =========== ========= =======================================
layer    width um  spacing um  pitch um  use
======== ========= =========== ========= =======================================
M1, M2   0.018                 0.54      rails on every row
M5       0.12      0.072       5.4       vertical straps over the whole core
M6       0.288     0.096       5.4       horizontal straps to the die edge, pins
======== ========= =========== ========= =======================================

The M5 straps cross the macros and drop onto their M4 supply stripes. Over
each way SRAM the macro grid adds M5 straps at a pitch of 1.08 um, tied to
the M6 straps. The two register files get a grid of their own with M5
straps at 0.54 um and no halo. The waiting-list register file is 6 um wide
and at the core's pitch met one strap of each supply, through whose vias
its whole current passed (2.37% of drop in R06). With one grid for every
macro at 1.08 um (R13, 0.717%) the register files' halos overlapped where
they abut, and the grid generator left the straps out over the western
2.6 um of the waiting-list file and the top 18 um of the LRU file.
The M6
straps are the slice's supply pins, so the top can reach them from M7
anywhere over the slice. Signal routing uses M1 to M6.

Top floorplan
-------------

Slices 0 to 3 stand west to east in the north row in R0, and slices 4 to 7
in the south row in MX, so that every slice's pin edge faces the spine
between the rows. The spine holds all of the top's own logic. Its height of
70 um is set by its busiest vertical cut and by the 978 pins of the east edge
(the west edge has 581), which alternate between M4 and M6 along the spine.
The slices stand 4.32 um apart, a plain channel without rows.

=========================================== ===============
item                                        size (um)
=========================================== ===============
slice                                       181.44 x 114.21
core width, 4 slices, 3 channels and 0.144  738.882
core height, 2 slices and the spine         298.62
die                                         741.042 x 300.78
=========================================== ===============

A keep-out of four rows (1.08 um) separates the spine's rows from the
slices. The detailed placer's padding check fails on a mirrored block that
a row touches, and every row must lie where the core straps reach: with a
keep-out of one row under straps that stop 1 um short of the slices, the
rails of the rows beside the slices ran 370 to 553 um between vias, and
R18's IR drop reached 28.9% at the spine's south-east corner. The extra 0.144 um of width is the pitch on which ``place_macro`` puts the
slices' M3 and M5 pins on their tracks, and the width is rounded up to whole
sites. The specification's first estimate was
about 740 x 300 um. Top signals route up to M7. The grid adds M7 straps
(0.544 um at 10.8 um) that meet the slices' M6 pins, and M8 and M9 straps
(1.6 um at 12.5 um, which R11 had at 25 um and dropped 2.23% against 1.8%).
The M9 straps are the top's supply pins. The core straps stop 1 um short of
each slice. Ending at the slice's edge, the M5 straps of R16 lay beside the
northern slices' M5 pins along the whole edge, and detailed routing kept 118
spacing and short violations there.

The floorplan script places a few cells itself and fixes them: the column
clock muxes under their columns' clock pins, the test clock controller
beside ``test_clk``, and the flash bus's two register stages in the rows of
their ports, 2 um in from the west and east edges. A first-stage register
costs the same wire anywhere on the line between its two far pins, so the
placer spread R23's up to 219 um from the west edge (164 of 272 beyond
40 um), and ``fw_in[93]`` missed setup by 14.6 ps on that wire.

Clocking and constraints
------------------------

Each level has one SDC per mode in ``constraints/``, with a shared file for
its interfaces, margins, derates and boundary. All SDC figures are in ps and
fF.

============ ============ =========== ==================================================
mode         test_mode    scan_en     clocks
============ ============ =========== ==================================================
func         0            0           ``clk`` 1111, ``ring_clk`` 10000
shift        1            1           slice: ``test_ph`` 10000 on both clock pins;
                                      top: ``test_clk`` 2500, ``test_ph0`` to ``test_ph3``
capture      1            0           as shift, every column on ``test_ph0``
============ ============ =========== ==================================================

At the top the phases are generated clocks on the clock pins of the test clock
controller's phase gates, one ``test_clk`` period apart, and the three lockup
clocks on the lockup gates span their own phase and the next. The column
selects and the slices' scan enables are driven by the controller's registered
scan enable, so the test modes hold them by case analysis on the select pins
of the column muxes and on the slices' ``scan_en`` pins.

Every mode has 35 ps of setup and 10 ps of hold uncertainty and 5% derates,
early and late, on cells and nets. All three kinds of macro in the slice have
a typical view only and are derated by 10%.

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the registers (through
``at_mean_arrival``), so it holds once the trees are built.

A slice port is registered in the slice and at its column hub, under 100 um
away. The hop between the two registers has 1,076 ps after the setup
uncertainty. The top's side takes 60% of the period (667 ps): the hub's
clock-to-output (about 105 ps at the slow corner), up to 100 um of wire and a
repeater (about 60 ps), and the skew between the top's tree and the slice's
insertion delay, which the top balances only at the end. The slice keeps 40%
(444 ps) for its input buffering and the wire to the port register along the
south edge, or for clock-to-output and the wire to the pin. The ring ports
split their 10 ns period the same way (6,000 ps outside). ``slice_id`` is tied
at the top and has no launch, so its input delay is 0.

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

Inputs are driven by BUFx4_ASAP7_75t_R. Outputs carry 20 fF at the slice
(100 um of M5 and a flop pin) and 10 fF at the top. The slice's timing model is
written without the driving cell, because ``write_timing_model`` adds its
delay to every arc. The writer also sets the derates aside while it times
the block, and the top's derates reach the model's delay arcs but not its
checks, so on R23 the top's hold at its worst slice pins read 5.6 to
15.4 ps better than flat timing. The abstract session times each input's
setup and hold checks again with the derates, as the model times them, and
writes the larger value into the view. The typical view keeps the model's
values.

The slice's view gives its pins no transition limit, and the top drove
824 of them over the kit's 320 ps in R23 (770 ps at most, behind hold
cells). The top's constraints set the kit's limit on the whole design, so
that its repair and sign-off see the slice pins too.

Exceptions
~~~~~~~~~~

``clk`` and ``ring_clk`` are asynchronous. Every crossing goes through a
two-flop synchronizer or carries data held stable behind one, so each is
bounded to 1,000 ps with ``set_max_delay -ignore_clock_latency`` and has no hold
check. The raw resets assert asynchronously and in functional mode reach only
the set and clear pins of the reset synchronizers. They are bounded to
1,111 ps and have no hold check. In the slice's test modes the resets are
ordinary inputs on the test phase. At the top the tester holds both resets
inactive in the test modes, because ``rst_n`` also resets the divider that
makes the phases. Apart from the case analysis above, no other exception is
used.

Synthesis
---------

Yosys reads every RTL file with ``read_slang`` and maps at the slow corner to
LVT, RVT and SLVT cells. LVT, named first, gives the flops and the clock-path
cells. DFFHQx4 and the kit's usual dont-use cells are barred, so every flop is
a DFFHQN, whose scan twin SDFH has the same QN output. Flops are named after
their registers. Only the reset synchronizers' two flops have an asynchronous
set or clear, and synthesis stops if any other flop or latch is asynchronous.
A flop whose synchronous reset overrides its enable is rebuilt as an enabled
flop that the reset also enables, so that its group can be clock gated and
the reset still acts. Groups of at least 8 flops on one enable get an
ICGx1_ASAP7_75t_R with SE tied low. Below 8 flops the gate (0.262 um2, one
more tree leaf and its own enable timing) costs more than the feedback muxes
it saves (about 0.09 um2 a flop).

For synthesis the cell wrappers of ``rtl/common`` are replaced by bodies in
``flow/cells`` that instantiate kit cells: ICGx1_ASAP7_75t_R for the clock
gate, DLLx1_ASAP7_75t_R for the lockup latch, DFFHQNx1 flops for the
synchronizer and DFFASRHQNx1 flops for the reset synchronizer. The kit has no
mux cell, so the clock mux is an INVx1 on the select and an AO22x2, whose pins
the constraints name. At the top the slice is a black box read from its RTL
ports.

============ ======== ======== ======= ======= ============ ========
level        cells    flops    gates   SLVT    area (um2)   limit
============ ======== ======== ======= ======= ============ ========
fpc_slice    33,817   5,839    64      17.3%   10,235.1     32,000
fpc_top      26,758   10,166   117     5.3%    4,319.6      20,000
============ ======== ======== ======= ======= ============ ========

The slice's area includes its macros by their Liberty area. The first
synthesis of the complete slice RTL, with 16 miss-status entries, gave 39,296
cells and 6,631 flops.

Scan insertion
--------------

Scan flops
~~~~~~~~~~

The floorplan stage replaces every DFFHQNx1 by the SDFHx1 of the same Vt
flavour before the outline is sized, so that placement sees the larger cell
(1.35 um against 1.08 um). SE goes to the level's scan enable, ``scan_en`` in
the slice and the test clock controller's registered ``scan_enable`` at the
top. Every ICG cell's SE moves from its tie cell to the same net, and the tie
cell is removed. Cells clocked by ``test_clk``, directly or through the
controller's own phase counter, stay plain: these are the controller's 15
flops and its 7 phase and lockup gates. The reset synchronizers' DFFASRHQNx1
flops have no scan twin and stay out of the chains as well.

================ ============ ============ ===========================
level            scan flops   gates on SE  flops left plain
================ ============ ============ ===========================
fpc_slice        5,835        64           4 reset synchronizer
fpc_top          10,145       110          6 reset synchronizer, 15 controller
================ ============ ============ ===========================

Chains
~~~~~~

The chains are stitched after global placement (``flow/scan_stitch.py``),
eight a level. The flops are grouped by clock domain, largest domain first,
and each group is sorted across the long side of the area that the flops
cover. This order is cut into eight runs whose lengths differ by at most one,
so that each chain lies in a strip and changes domain at most once. Within a
chain each domain's flops follow a serpentine of an even number of bands, and
the chain is reversed if that shortens the wires to its two pins. Both
domains carry the same test phase in shift mode but through separate trees,
which is why the one change of domain per chain is kept.

A chain never ends on a crossing receiver, a flop whose D cone starts at a
register of another clock domain, or on a flop named as a synchronizer's first
stage. If the last flop is one, the nearest flop of its domain that is not
moves to the end, because the crossings check fails if the scan output hangs
on a first stage.

================ ========================== =====================================
level            chain c runs from          to
================ ========================== =====================================
fpc_slice        ``scan_in[c]``             ``scan_out[c]``
fpc_top          ``scan_in[c]``             ``u_slice_0/scan_in[c]``
================ ========================== =====================================

In the slice, each scan output keeps the buffer that synthesis put behind its
tie cell, and the buffer takes the last flop's QN. The buffer keeps the port's
load off the flop's own fan-out. At the top the rest of each channel is in
the RTL: the slices in the order 0, 4, 1, 5, 2, 6, 3, 7 with the lockup
latches between the columns, and ``scan_out[c]`` from ``u_slice_7``.

SDFHx1 has only QN, so every flop of a chain inverts. The lockup latches do
not invert, and the eight slices of a channel all hold a chain of the same
length, so a whole channel at the top inverts exactly as the top's own chain
does.

Scan enable tree
~~~~~~~~~~~~~~~~

The stitch step also builds the scan enable as a buffer tree. Its sinks are
the SE pins of the scan flops and clock gates and, at the top, the slices'
``scan_en`` pins. Any buffer already on the net is removed first. Other
loads, such as the column selects of the test clock controller, stay on the
root net. The sinks are halved along the wider side of their area until each
group holds at most 32, and a buffer is placed at each group's centroid, or
beside a macro that the centroid falls on. The buffers are grouped again, up
to 16 a group, until no more than four remain for the root to drive.
Detailed placement legalizes the buffers.

======= ===================== ==================
level   cell                  fanout
======= ===================== ==================
1       BUFx4_ASAP7_75t_R     up to 32 SE pins
2       BUFx8_ASAP7_75t_R     up to 16 buffers
3 up    BUFx12f_ASAP7_75t_R   up to 16 buffers
======= ===================== ==================

Chain file
~~~~~~~~~~

The stitch step writes ``build/LEVEL/scan_chains.json`` for the scan shift
simulation and the check. Instance names are as the database holds them,
with the brackets of bus bits escaped by a backslash.

================================== =================================================================
key                                value
================================== =================================================================
``generated_by``                   the script that wrote the file
``level``                          ``fpc_slice`` or ``fpc_top``
``scan_enable``                    the net at the root of the scan enable tree
``chains[].index``                 channel number c, 0 to 7
``chains[].scan_in``               the pin that feeds the first flop, ``scan_in[c]``
``chains[].scan_out``              the pin that the last flop drives, a port or ``INSTANCE/PIN``
``chains[].length``                flops in the chain
``chains[].inversion``             inversions modulo 2 from ``scan_in`` to ``scan_out``
``chains[].domain_changes``        changes of clock domain along the chain
``chains[].flops[]``               the flops in shift order, first is next to ``scan_in``
``flops[].instance``               instance name
``flops[].domain``                 the net at the root of the flop's clock (``clk``, ``ring_clk``)
``flops[].parity``                 inversions modulo 2 from ``scan_in`` to the flop's SI pin
``totals.chains``, ``.flops``      number of chains and of flops on them
``totals.shortest``, ``.longest``  the shortest and longest chain
``totals.domains``                 flops by clock domain
``totals.crossing_receivers``      flops kept off the chain ends
``totals.unchained_registers``     registers on no chain
================================== =================================================================

A flop holds the bit that entered at ``scan_in`` inverted if its parity is 1.
At the top the file is written again after the tree, when the chains are
put in clock order, and from then on describes the layouts that follow
``6_cts.odb``, not the placed database.
After n shifts of a chain of length n, the bit that entered first is at
``scan_out``, inverted if ``inversion`` is 1.

Stages
------

================ =========================== ===============================================================
target           database                    work
================ =========================== ===============================================================
``synth``        ``1_synth.v``               synthesis, Vt mix and the SLVT limit (32% of cells)
``floorplan``    ``2_floorplan.odb``         scan twins, outline, macros, keep-outs, taps, pins
``pdn``          ``3_pdn.odb``               supply grid, ``check_power_grid`` on VDD and VSS
``global_place`` ``4_global_place.odb``      constraints check, timing and routability driven placement
``scan``         ``4_scan.odb``              scan chains by location, scan enable tree, ``scan_chains.json``
``place``        ``5_place.odb``             ``repair_design``, detailed placement, ``check_placement``
``cts``          ``6_cts.odb``               clock trees, macro clock feeds, the top's chains in clock order,
                                             repair of each mode in turn
``grt``          ``7_grt.odb``               global routing, repair of each mode on the routes
``route``        ``final.odb``, ``.def``,    detailed routing, fill, netlist
                 ``.v``
``eco``          ``eco/final.odb``,          each level's last fixes on its routed layout (``flow/eco.tcl``),
                 ``.def``, ``.v``            the touched nets routed again
``finish``       ``finish/final.odb``,       the top's port-register clocks and the routing violations that
                 ``.def``, ``.v``            the ECO left (``flow/finish.tcl``, ``flow/finish_route.py``)
``gds``          ``final.gds``               the layout with the kit's cells merged in (KLayout)
``abstract``     ``fpc_slice.lef``,          abstract LEF and one timing model a corner (slow, typical,
                 ``fpc_slice_CORNER.lib``    fast), each written in a session of its own
``timing``       ``timing_MODE.rpt``         worst paths of the placed design in each mode
``check``                                    the floorplan and scan targets (``scripts/check_floorplan.py``)
================ =========================== ===============================================================

``make slice-STAGE`` and ``make top-STAGE`` run a stage of one level with the
ones it needs, and ``make place`` places both. Everything is written to
``build/LEVEL/``, and each level's GDS, views and netlists, which follow its
ECO, to ``build/LEVEL/eco/``, or for the top, after its finish, to
``build/fpc_top/finish/``. ``make slice-logic_netlist`` writes the
slice's netlist without tap cells, which the top's gate-level runs take as
the slice's model. A stage is run again when the content of one of its
inputs or one of its own settings changes, not their dates: each stage
depends on a hash file that is rewritten only when the hash changes. Each
tool run uses four threads. Detailed routing (``ROUTE_THREADS``) and the
ECOs (``ECO_THREADS``) have a count of their own, which a ``THREADS`` given
to make does not change, since a layout repeats exactly only at the thread
count it was made with. Both are four at the slice and eight at the top,
whose detailed routing takes over an hour at four.

The ECO's folder is copied to ``eco_kept/`` after each of its sessions,
with the sessions done and the hash of the ECO's inputs, and a run stopped
in a session goes on from the last one kept while that hash is unchanged.
The ECO is finished when ``9_eco.done`` holds the hash, which is written
after its last session, so a layout left by a stopped run is never taken
for the ECO's.

Settings by stage
~~~~~~~~~~~~~~~~~

================ ======================================== =========== ============
stage            setting                                  slice       top
================ ======================================== =========== ============
synthesis        clock gate minimum group                 8           8
synthesis        mapping period (ps)                      1111        1111
floorplan        utilization, aspect                      54%, 1.6    from slices
floorplan        core (um)                                178.848 x   from slices
                                                          111.780
floorplan        macro keep-out (um)                      2.16        0.27
floorplan        shortest row kept (um)                   14          14
floorplan        pin layers                               M5, M3      M4, M6
placement        target density                           0.62        0.55
placement        signal layers                            M2 to M6    M2 to M7
placement        clock layers                             M4 to M6    M4 to M7
placement        input buffers                            BUFx2       at the ECO
tree             leaf cluster, sinks and um               16, 20      20, 40
tree             chains in clock order, window (um)       40          40
repair           setup margin after the tree, on global   5, 45       5, 5
                 routes (ps)
repair           hold margin (ps)                         10          10
ECO              sessions                                 extract,    by mode and
                                                          repair,     corner,
                                                          hold by     route
                                                          test mode,
                                                          reroute,
                                                          route,
                                                          leads       routed
                                                                      repair,
                                                                      columns
================ ======================================== =========== ============

The clock wires are estimated on M5 (19 ohm/um) in place of the kit's average
of 51 ohm/um. The top's tree stage uses the figures of R20's extracted clock
trunks instead (16.6 ohm/um and 0.167 fF/um, ``CTS_CLOCK_WIRE_RES`` and
``CTS_CLOCK_WIRE_CAP``), because its horizontal trunks lie on M6. On M5's
figures the top's flops came out 32 ps later than extracted and the root to
the eastern column muxes 17 ps later, which the column delays then matched.
``repair_design`` leaves nets that case analysis holds constant alone, so it
runs with ``test_mode`` and ``scan_en`` free, and the constraints are read
again afterwards.

Clock trees and repair
~~~~~~~~~~~~~~~~~~~~~~

The tree builder sees only the flops and clock gates. Before it runs, the
slice's six macro clock pins are taken off ``clk``, and afterwards each macro
gets a buffer of its own at its clock pins, fed from the tree net whose
arrival puts the macro 45 ps ahead of the mean flop. The way SRAMs need 50 ps
of hold on every input, and the read cycle gains the same time. The delay from
the feed to the macro is measured and the choice made again, four times, and
the best choice is kept for each macro. The buffer stands under the
nearest pair of M5 straps that crosses a row beside the macro's pin, not at
the pin. At the pin it landed at the end of a row that the macro's halo cuts
short, 4.2 um of M1 and M2 rail from the nearest via, and the LRU file's
buffer, which switches every cycle into both of the file's clock pins,
dropped 4.7 mV there (0.67%, the slice's worst point in R15a).

The slice's leaf clusters are at most 20 um across and 16 sinks. A clock
gate's flops lie scattered among the other miss-status entries' flops, and
at 40 um the gated leaves carried 100 to 166 um of wire and up to 253 ps of
slew at the typical corner (R08).

The tree builder balances a clock gate's subtree against the flops with a
chain of delay buffers ahead of the gate, and one chain of 14 buffers put
the flops behind its gate 320 ps after the rest in the test modes (R06).
The tree script takes out every chain that ends only on clock gates, and
feeds each gate of ``clk`` from the tree net whose arrival, with the gate
and its subtree, brings the gate's flops to the mean flop, in three rounds
of prediction and measurement. A gate keeps the tree builder's own feed
where no round does better. In R13 the gates' flops ended within 22.6 ps
of the mean.

The feeds come in steps of one tree buffer, so a gate can be left between
two steps. In R22 two of the request queue's gates stayed 23 ps ahead of the
mean flop, and their port registers came out 63.6 ps ahead of the ports'
mean on the extraction, against sign-off's 55.6 ps. A gate left more than
8 ps ahead (``CTS_GATE_TRIM_PS``) gets a BUFx2 ahead of its clock pin, and
another while each brings it nearer the mean. On R22's placement ten gates
took one buffer each and came within 10 ps of the mean, and the port
registers' spread on placement estimates went from 39.7 ps early and
51.7 ps late of their mean to 24.4 and 43.8 ps.

The slice's shift session frees the clock gates' SE pins from case
analysis: its constraints hold ``scan_en`` at 1 at the port, so the case
moves from the port to the flops' SE pins, and the gates keep their plain
arcs and their flops get hold repair before routing. Repair on global
routes keeps 45 ps of setup margin (``REPAIR_GRT_SETUP_MARGIN_PS``), the
gap measured between global routes and the extracted layout in R06.
Placement puts a buffer at every slice input (485 BUFx2 cells), since
sign-off wants no input to meet logic directly.

The constraints count the port budgets from the registers' mean clock
arrival, which the timer can give for one mode at a time, so each mode is
repaired in an OpenROAD session of its own at both corners: func (slew,
setup and hold), shift (hold), capture (hold), and func once more. Hold is
repaired with a 10 ps margin. The test modes run at 100 MHz on the same
paths, so they are not repaired for setup. After global routing the same
sequence runs again on the routes' parasitics.

At the top, the column clock muxes stand in the middle of the spine under
their columns' clock pins (``flow/clock_muxes.py``), and the top's own muxes
at the centre of the die.

The top's tree (``flow/cts_top.tcl``) is built only on the nets below the
clock muxes and the clock gates. Given the root as well, the tree builder
balanced the column muxes against the slices' insertion delay with chains of
delay buffers ahead of every mux, and the top's flops ended about 1 ns after
the clock pin. The builder also gets the three lockup gates' nets, which run
from the controller at the west edge to the latches at the column
boundaries, and ``test_clk``'s net to the controller's 17 registers.

The tree builder clusters the spine's sparse flops into leaf nets up to
270 um wide, and the gated branches arrive about 70 ps after the free ones,
which put a third of the port registers outside the port skew window. Each
leaf net whose registers spread wider than 40 um (``CTS_LEAF_SPAN_UM``) is
split by place, each further group behind a buffer at its centre. Clock
gates count among a leaf's sinks, since R23's leaves held gates up to 207 um
apart. Long clock wires are buffered only after the split: buffered first,
a register clustered 260 um from its leaf buffer sat alone behind two wire
buffers, where the split saw a leaf of one register, with 131 ps of slew at
its clock pin. Each leaf
net's registers then get a driver of their own and delay buffers ahead of
it, in two rounds, until their mean arrival reaches the 90th percentile of
the leaf nets' means (``CTS_BALANCE_QUANTILE``) within 20 ps.

The data ports' budgets count from the registers' mean clock arrival with a
minimum delay of zero, and the clock paths carry 5% of derate, so an input
register clocked at the mean needed four or five delay cells a bit in R09.
Registers behind input ports are therefore clocked 10 ps ahead of the target
at the slow corner, and registers that drive output ports 10 ps after it
(``CTS_PORT_LEAD_PS``, ports ``CTS_PORT_PATTERNS``), both inside the port
skew window of 55.6 ps. A leaf net whose registers are mostly of one kind
gets its target moved by that much. The registers behind a clock gate arrive
late by the gate and its subtree, which delay buffers cannot take back, so a
gate whose registers all face input ports has its clock pin moved up the
tree, one buffer at a time, until they are at the new target, and delay
buffers take up any excess. A gate that this puts more than 40 um from its
new driver gets a driver of its own beside it, which moves up in its
place; R23's gate of 267 input registers stood 120 um from a trunk buffer
with 110 ps of slew at its clock pin.

Each column then gets buffers in series at its mux. The slices' insertion
delay is mostly cells and the top's tree mostly wire, so a chain that meets
the top's flops at the slow corner leaves the slices' flops about 100 ps
early at the fast one. The chain is made as long as puts the slices' flops
as far after the top's mean at the slow corner as before it at the fast
one, with the slice's insertion delay read from its slow and fast views.
The first buffer gives the step, and each later pass corrects the count by
the mean step of all buffers added so far. R09 counted from the first
buffer alone, whose step proved too small, and its chains overshot by up to
four buffers (up to 119.5 ps at the slow corner). Hold repair at the top may
add up to 40% of the instances as buffers.

A column cannot be made earlier than its root and one buffer allow. With
the slice's views written on its extracted wires (250.6 ps of ``clk``
insertion at the slow corner, where the views without wires gave 148.8 ps),
column 3's slices came 16.4 ps (slow) and 35.7 ps (fast) after the top's
flops with a single delay buffer of their own. Before the columns are
solved, delay buffers after the top's ``clk`` mux therefore bring the top's
flops later, one at a time, until every column with one delay buffer is
ahead of them at both corners, and the ring step then matches ``ring_clk``
to that depth.

Each port's columns are solved against that port's own registers at the
top, so the ``ring_clk`` columns came out with more delay after their muxes
than the ``clk`` columns (R23: 9, 9, 9 and 6 buffers against 7, 7, 4 and 1).
In the test modes one phase reaches both muxes of a column, and the slice is
timed with it at both clock pins together, but in R23 each slice's
``ring_clk`` pin took it 72 to 93 ps after its ``clk`` pin, and hold failed
inside the slices by up to 47.2 ps in flat timing. Delay buffers of each
``ring_clk`` column therefore move, one at a time while each helps, from
after the mux to its functional input, which keeps the functional arrival,
until the paths below the two muxes match. On R23's placement this brought
every column within 11.6 ps (R27).

Chain order after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

The chains are stitched before the tree, so consecutive flops often sit on
different leaf nets, and a scan hop into a flop clocked later than the
previous one needs hold delay: 3,619 hops at the top on R09's placement,
and most of the top's functional hold buffers, and in the slice a first
tree of R13 needed 4,124 functional hold buffers, 3,181 chains of them
ahead of scan inputs. At both levels (``CTS_SCAN_ORDER``) the tree script writes each scan flop's clock arrival
at the fast corner, and ``flow/scan_order.py`` stitches each chain again
from the traced chains of the database. Each chain keeps its flops, its
domain runs, its ends and its last flop. Within a run the flops are taken
leaf net by leaf net, the leaf nets grouped in windows of 40 um
(``CTS_SCAN_WINDOW_UM``) along the run's long side, and within a window from
the latest leaf net to the earliest. Only the hops between windows can go
into a later leaf net (383 on the same placement), at the cost of about
twice the scan wire (24.8 mm to 49.2 mm). The script writes the chain file
again, and the repairs start from its database.

Hold repair may use the kit's HB delay cells, which give more delay per area
than its buffers.

ECO on the routed slice
~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco.tcl`` runs in twelve sessions (``ECO_MODES``). The first
extracts the routed slice with the kit's rules and writes the SPEF. With
the extraction in the same session as the routing, the detailed router
kept none of the standing wires and met about two million violations in
its first pass, as R08's first attempt had.

The second reads the routed slice with that SPEF for both corners, and the
constraints after it, as sign-off reads them. It takes out the hold
buffers on failing setup paths, then repairs slew and setup in the
functional mode, and hold with ``test_mode`` and ``scan_en`` free. A SPEF
read drops the parasitics of every net that it lacks, so the nets that the
edits touched get placement estimates written as SPEF and read in one file
with the extracted nets that stand (``flow/spef_merge.py``). The new and
resized cells are legalized with every other cell locked, and the round
runs again, up to three times, while setup or hold fails on the legal
places. Slew is repaired with a margin of 10% and setup with 15 ps. The
nets that the edits touch are timed on placement estimates here and are
routed afterwards, and their routes can take back what the repair gained.
In R15a the repair reached +18.3 ps, the global routes of the touched nets
+2.9 ps, and sign-off -1.2 ps on one clock-gate enable, with eight pins at
328 ps of slew that the flow's report after the global routes had listed.
Margins of 25 ps and 20% (R15b) cleared the slew but touched 181 nets in
place of 75, and the detailed routes of the enable path's nets left it at
-33.7 ps, so the smaller margins stand, and the touched nets are repaired
again on their global routes (below).

repair_timing leaves an endpoint now and then (RSZ-0064): in R13 a scan
input into a chain's first flop stayed at -22.9 ps through three rounds.
Such an endpoint gets a delay cell (``ECO_HOLD_CELLS``) at its pin, swapped
for a slower one while it still fails, named as the resizer names its hold
buffers so that the hold-buffer share counts it.

The way SRAMs are then clocked again 40 to 50 ps ahead of the mean flop, aiming at 45, on
the extracted clock nets, because the tree's choice of feed drifts through
repair and routing (R13: 45.7 to 67.6 ps on the flow's extraction). Each
way's clock buffer first takes the size that suits best. A way still late
then takes the buffer's feed from one level higher up the tree, and a way
still early gets a second buffer at its clock pin, which stays only where
it brings the way nearer. When a way with a second buffer is later fed from
higher up, its first buffer is left without a load and is taken out. Buffers weaker than BUFx4f are left out, since a
BUFx2 on the SRAM's clock pin gave 88 ps of delay and 156 ps of slew. The
ways are judged again after each pass, up to three.

The third and fourth repair hold in the shift and capture modes, each with
its own constraints, because the port budgets follow each mode's own mean
arrival and ``clk`` and ``ring_clk`` are one clock in the test modes. The
shift session frees the clock gates' SE pins as the repair before routing
does. The sessions hand the layout before the edits on in
``eco/state.tcl``.

The fifth gives the touched nets global routes of their own, after
their wires are taken off; incremental global routing had stopped repair
with GRT-0703. The touched nets are timed on the routes' estimates, with
the rest extracted, and repaired again there with a setup margin of 10 ps
(``ECO_ROUTE_SETUP_MARGIN_PS``), without taking out buffers, since the test
modes' hold buffers are among them, and hold with the test ports free. The
resizer buffers a net on its own estimate, which is shorter than a route
around congestion, and with a 20% margin it still left the 36-pin net of
R15a at 328 ps on its loads. A net over its slew or load limit on its
route therefore has the farther half of its loads moved behind a buffer
(``ECO_SPLIT_BUFFER``) first, unless it is a clock net. A clock gate whose
enable still misses takes the SLVT cell of its size, which has the same
footprint: the resizer leaves clock gates alone, and the miss-status
entries' gates ask for 68 to 77 ps of setup at the slow corner on an
enable launched from a flop clocked about 150 ps after the gate. A way SRAM
outside its lead window on the routes is set again before the repair, so
that the repair times the clocks as they stay. On a copy of R15a's
repaired layout the touched nets went from +2.9 ps and eight slew
violations to +12.4 ps and none on their global routes, with hold at
+10.1 ps. The sixth session does the same once more on what the fifth
touched, since a second global routing in one session, and incremental
global routing under the resizer, both stopped with signal 11; in R17 the
first round left -6.1 ps on the global routes and the second +11.5 ps. The
seventh routes globally what the sixth touched and writes the layout for
detailed routing, and the eighth routes what has no wire. The nets on
scan-enable pins are routed again from the start
(``ECO_REROUTE_SCAN_ENABLE``), since the router found no access point on
such pins of nets that kept their wires (DRT-1231), and a pin that still
has none puts its net back in the queue. In the top's full spine those 517
nets carried 325 of R18's 363 routing violations; with their wires kept,
the same routing stopped at 2,083, so both levels route them again. A
routing that ends with violations clears the wires of every signal and
clock net named in them and routes once more, up to ``ECO_ROUTE_MENDS``
times. In R28 the repair on the routed layout left 113 violations on
scan-enable nets against supply straps and clock wires, which 60
iterations did not move; with the 44 nets in them cleared, a copy routed
again ended with none. The slice allows two such routings. The top allows
none, because both of R33's ended at the same 187 violations after about
25 minutes each, and its finish stage routes them again with their
neighbours.

The ninth and tenth extract the routed layout and repair it once more
(``routed_repair``). A hold cell that lies on a path failing setup,
between the endpoint and the gate where the path that needed the delay
comes in, delays both paths. R22's one setup miss (-87.4 ps) ran through
two HB4xp67 cells after the gate where the fill's fingerprint joins the set
compare's select, and the repairs on global routes keep every buffer. The
session compares each failing endpoint's worst setup path with its worst
hold path and moves the hold cells of their shared part, in order, ahead
of the gate input where the hold path enters. Where the worst hold path is
the setup path itself, as from an input port to its register, no other
input can take the delay, and the hold cells are taken out for the hold
mend below to judge again. It then splits the nets
still over their slew or load limit, sizes drivers, mends hold, and routes
only the nets it touched, with the scan-enable nets. On a copy of R22's
layout it moved one cell and touched 11 nets, and sign-off then read setup
+15.1 ps and hold +3.2 ps (R24).

The detailed route can also move the mean flop's clock. On R31 it took way
1 from 42.6 to 57.6 ps ahead, where its buffer, whose feed is shared, gave
34.7 ps as RVT and 57.6 ps or more as LVT and SLVT. Ahead of its slew
repair the session therefore sets a way outside its window again as the
repair on global routes does, with buffer sizes judged on the extracted
wires and a second buffer where no size reaches the window. On R31 this
brought the four ways from 34.5 to 57.6 ps to 44.9 to 48.3 ps before the
route of the touched nets.

The last two extract the routed layout and set the way leads once more.
The detailed routes moved two ways of R17b 13 to 14 ps outside their
window (59.0 and 59.8 ps), since a clock net that the global route's
estimate gave 17.7 fF was extracted at 10.9 fF. Each way's clock buffer
takes the threshold voltage of its size that brings the lead nearest
45 ps. The kit's variants of a cell differ only in their implant layers, so
no wire moves, and the fill is placed again to match its new neighbours. On
a copy of R17b's layout the two ways went to 45.0 and 48.5 ps from LVT to
RVT buffers, with setup and hold unchanged.

One threshold step of a way buffer moves its lead by about 13.5 ps, more
than the window's 10 ps, and on R25 it left ways 2 and 3 at 39.0 and
38.7 ps with RVT and 52.6 and 52.3 ps with LVT. The way buffer's feed
drives only the way buffer, and in R25 one buffer above drives only the
feeds of ways 2 and 3, so each of these cells moves its ways alone. The
session therefore searches the thresholds of the way buffer and its feed
together, under each threshold of a buffer above that drives nothing but
way feeds, and keeps the set nearest 45 ps for each group of ways. On a
copy of R25's layout this turned the shared buffer from SLVT to LVT and the
two way buffers from RVT to LVT, which put ways 2 and 3 at 45.3 and 45.0
ps with setup and hold unchanged in every mode and corner (R29).

Setup that the last routes take below zero is won back in the same
session by threshold voltage alone, since the resizer on the routed layout
stopped with signal 11 or EST-0104 in each of its moves (R31). The worst
path's cell whose faster variant gains the most setup, with hold met over
every mode, takes that variant, until setup has
``ECO_ROUTE_SETUP_MARGIN_PS`` or no cell gains. On R31 the route had taken
a path through an OAI21x1 on a 23.7 fF net from +2.0 to -15.2 ps, and after
the slew repair one swap (a BUFx8 from RVT to LVT) took setup from -3.8 to
+16.3 ps, with hold at +4.1 ps.

ECO on the routed top
~~~~~~~~~~~~~~~~~~~~~

The top runs the slice's script with its own settings. The test modes run
one corner a session (``ECO_MODES``: hold_shift_slow, hold_shift_fast,
hold_capture_slow, hold_capture_fast), because with both corners loaded the
test phases' generated clocks mix the corners' latencies. R10's sessions,
with both corners, left -96.5 ps of test-mode hold at sign-off. The
functional mode, with no generated clock, runs with both corners, with the
test ports held by the constraints, and first puts a buffer at each signal
port that meets logic directly, found from the netlist after the hold
buffers on failing setup paths are taken out. R10 and R11 routed every
net of the top again after the repairs, with a script of the top's own,
and sign-off then found -65.4 ps of test-mode hold that the sessions had
repaired to +10 ps. In R16 the test modes' hold repairs took functional
setup to -25.4 ps on placement estimates, since each sees only its own
mode's 100 MHz setup. The repair on the global routes, after them, is the
functional setup repair that comes last.

The top routes every signal net again after its repairs
(``ECO_ROUTE_ALL``), and in R20 twelve pins of nets that no repair touched
ended up to 424.1 ps at the slow corner, against global-route estimates of
244 to 320 ps. The ``routed_repair`` session therefore extracts the last
route and repairs it once more. A net over its slew or load limit gets a
buffer, halfway along where it has fewer than four loads, the drivers are
sized with the usual margin, and only the touched nets are routed again,
around the standing wires, with the scan-enable nets as in the route
session. On a copy of R20 it touched 23 nets, routed with no violation in
61 minutes on four threads, and left no slew or load violation, with setup
and hold unchanged.

The top's last three sessions extract the routed layout again and set the
column clocks once more. The wire pairs run in the spine beside its signal wires,
and in R20 two of them took 21 to 25 fF of coupling and one lay on M4, so
that the slices of columns 0 and 1 arrived 20 to 30 ps after the top's
mean flop. Neither the placement nor the global-route estimate shows this,
and the route session lays out every signal net again, so the columns are
set on the last extraction. Each cell from a column's mux to its slices'
clock pins may take another threshold voltage of its size, the best swap a
pass, until both slices are within 3 ps of the mean register at the slow
corner as the figures measure it (``ECO_COLUMN_TOLERANCE_PS``). The mux is
included, because an RVT AO22x2 gives about 20 ps more than its SLVT
variant at the slow corner. No wire moves. Only ``clk`` is set
(``ECO_COLUMN_PORTS``).

In the test modes each slice's ``clk`` and ``ring_clk`` pins take one
phase through two column muxes, and the slice is signed off with both
arriving together. The clk trim moves one of them only, and on R28 it left
column 0's ``ring_clk`` pins 49 ps ahead of their ``clk`` pins at the fast
corner, where flat timing missed hold by 12 ps from the ring node's request
into the core's synchronizer. The last session therefore times the shift
mode and trims each ``ring_clk`` column in the same way until its pins lie
within 3 ps of 10 ps after the same slices' ``clk`` pins
(``ECO_PIN_COLUMN_PORTS``, ``ECO_PIN_COLUMN_LAG_PS``). With no lag, on a
copy of R28, it moved columns 0, 1 and 3 from -23.4, +6.3 and +15.9 ps to
within 2.3 ps with four swaps, and flat hold went from -12.0 to -4.1 ps;
the derate on the two columns' own 200 ps of clock path, which the slice's
sign-off with ideal pins does not see, takes the rest, and the ring node's
requests into the core are the short direction, hence the lag (-2.5 ps on
the same copy with 5 ps, -1.6 ps with 10 ps).

Finish on the routed top
~~~~~~~~~~~~~~~~~~~~~~~~

The top's ECO ends with routing of the nets that its last repair touched,
around the standing wires, and on R33 it left 187 violations on
scan-enable nets against the supply rails, the same ones after each of its
retries. The finish stage takes the ECO's layout and works in sessions of
its own (``FINISH_MODES``).

The first times the functional mode at the slow corner on the ECO's last
extraction and measures each register on a data port (``CTS_PORT_PATTERNS``)
against the mean register, as sign-off does: with the clock arrival helper
that the constraints source, each register's latency is taken midway
between its early and late arrival, and the mean leaves out the hardened
blocks and macros. Registers more than ``FINISH_PORT_SKEW_PS`` from the
mean have the buffers above them that
clock nothing else set to other threshold voltages of their sizes, the swap
that helps the worst of them most in each pass, while the session's worst
setup and hold slack stay positive or as they were. No wire moves. On R33
ten AXI4 write-response registers behind one clock gate were 55.9 ps ahead
against sign-off's 55.55 ps, and on a copy three LVT to RVT swaps moved
them 13.9 ps later. An earlier measure, the early arrival below the mean
or the late one above it, gave 76.9 ps on R34's slice where R31's sign-off
had passed. Six sessions then time each mode at each corner on the
same extraction for the log. They do not stop the stage, because on R34's
slice the shift session read -9.5 ps of hold at the fast corner where
R31's sign-off had passed.

The last session reads the violations from the router's report of the
ECO's last routing. The nets named in them, and every signal net with a
wire within the first of ``FINISH_CLEAR_UM`` of one, lose their wires and
are routed again, with no retry of the ECO's kind (``ECO_ROUTE_MENDS``
is 0 at the top). Each further distance is tried
on the router's new report while violations remain, and the stage fails if
any are left after the last. The router's reports are used because a rule
check of the whole layout in a fresh session (``drt::check_drc``) also
reports false markers at the edges of its tiles, 302 on R31's routed
slice, which the router had left clean.
Clock nets keep their wires. The layout is then filled and written to
``build/fpc_top/finish/``.

Checks
------

Placement stops on any of these:

* an endpoint that no constraint reaches or a register with no clock
  (``check_setup``);
* an object that a constraint names and the design lacks;
* a macro outside the core, off the manufacturing grid or overlapping
  another;
* a supply shape that does not reach the grid (``check_power_grid``).

The constraints check sets aside, and counts: scan inputs left undriven and
scan outputs with no path until the chains are stitched, logic whose clock the
mode stops (the top's test clock controller and lockup latches in functional
mode), endpoints that ``check_setup`` lists though a ``set_max_delay`` bounds
them (the slices' reset pins at the top), and top registers fed only by slice
outputs that the slice drives constant. ``scripts/check_floorplan.py`` holds a
placed database or DEF and the settings to the floorplan and scan targets:
utilization within 3 points of 54%, the 1.6 aspect, keep-outs, every pin on
its edge and layer, the way SRAMs on the north edge facing their pairs, the
top's rows and channels, routing and supply layers against the level's
limits, and the scan chains. The chains are traced in the netlist from each
``scan_in`` port, past buffers and inverters, through the slices and lockup
latches at the top, to the matching ``scan_out`` port. The check fails if
the level does not have eight chains, if an SI pin is undriven, if a scan
flop is on no chain or on two, if the chains' lengths differ by more than 4
flops, if a chain changes clock domain more than once or ends on a crossing
receiver, or if ``scan_chains.json`` beside the database lists other flops,
another order or another parity than the netlist.

``make ci-place`` synthesizes both levels, takes the slice through detailed
placement and runs the check on it.

Figures outside sign-off
------------------------

Six targets are not measured by sign-off, so each has a script in
``scripts/figures/`` that prints its figure, compares it with the limit and
exits non-zero when the figure misses or cannot be computed.

========================== ============================ ===========================================================
figure                     script                       limit
========================== ============================ ===========================================================
SLVT share                 ``slvt_share.py``            32% of the standard cells (``SYNTH_SLVT_MAX_PCT``)
hold buffer share          ``hold_buffer_share.py``     8% of the level's cell area in every mode
slice utilization          ``utilization_skew.py``      54%, within 3 points
way SRAM clock lead        ``utilization_skew.py``      40 to 50 ps ahead of the mean flop latency              
slice clock pins           ``utilization_skew.py``      slice flops within 10 ps of the top's mean flop latency
static IR drop in shift    ``shift_power.py``,          0.6% in the slice, 1.8% in the top, 3% for both together
                           ``ir_shift.py``              at 1.25 times the load
========================== ============================ ===========================================================

``make figures-slice`` and ``make figures-top`` run the scripts on
``FIGURES_SLICE_DB`` and ``FIGURES_TOP_DB`` and write to
``build/figures/LEVEL/``. The top's run measures the slice's tree and shift
drop first, because the top uses them. Standard cells are all cells apart from
fill, decap, taps and macros, and the cell area is theirs. Utilization counts
cells, taps and macros over the core, and the top's has no target.

A hold buffer is a buffer that the resizer placed under the name ``holdN``.
The whole name must match, because registers such as
``u_ring_node.holding_reg`` contain the word. Hold repair treats all modes at
once, so the share is given per mode only where a list of each mode's buffers
(``hold_buffers_MODE.txt`` beside the database, one instance a line) exists,
and otherwise for the whole database. A database without hold buffers fails,
because it shows no hold repair.

Clock figures are taken at the slow corner in the functional mode with
propagated clocks, on a SPEF file if given and otherwise on parasitics
estimated from placement. Each clock's insertion delay and setup skew are
listed without a limit. A database without the tree builder's buffers
(``clkbuf_*``) fails. A slice's flops are timed at the top as the latency of
its clock pin plus the slice's own mean flop latency.

Shift load
~~~~~~~~~~

The shift power of each instance comes from ``report_power`` at the typical
corner (0.70 V) with the level's shift constraints and every net toggling 0.5
times in a 10 ns shift cycle. The activity is set as a density, because an
activity per cycle of the top's generated phase clocks gives infinite power.
Sign-off's instance table holds the functional activity and is not used.

==================================== ================================================
instance                             load
==================================== ================================================
cells of the top and of column 0     4 times the dynamic power, plus the leakage
cells of columns 1 to 3              leakage
memories                             a tenth of the ``macro_mw`` estimate of the
                                     slice's limits (0.30, 0.12 and 0.08 mW)
==================================== ================================================

The slice is fed over its M6 supply pins. The top's bumps are not placed yet,
so both rails are fed from the staggered array of ``scripts/bumps.py``, 50 um
apart for each rail, and each 20 um bump takes the M9 straps under it. ``setRC.tcl`` stops at M7, so M8 and M9 take the first
resistance of the kit's extraction rules.

``analyze_power_grid`` adds the timer's power of a cell that has a Liberty
view to the power set with ``set_pdnsim_inst_power``, so the grid is solved in
a session in which no placed cell has one. The script stops if a supply pin is
open or if the grid draws a power more than 1% away from the one set.
``FIGURES_IR_OPTIONS=--connect`` runs ``global_connect`` in that session only.
``ir_map.py`` draws a ``NET.voltage.csv`` as a PNG with the worst drop of each
tile in ten colours, for shift from ``ir_shift.py`` and for the functional
load from ``ir/`` of the level's sign-off run.

Placed databases
~~~~~~~~~~~~~~~~

====================== ============================ ============================
figure                 fpc_slice                    fpc_top
====================== ============================ ============================
SLVT share             13.8% (4,741 of 34,302)      3.4% (1,110 of 32,436)
hold buffer share      no hold repair, fails        no hold repair, fails
utilization            54.8%                        77.8% with the slices
clock figures          no tree, fails               no tree, fails
shift power            14.94 mW                     60.74 mW
VDD drop in shift      2.23 mV, 0.32%               7.20 mV, 1.03%
VSS drop in shift      1.58 mV, 0.23%               8.12 mV, 1.16%
both at 1.25 times                                  VDD 1.68%, VSS 1.73%
====================== ============================ ============================

Both placed databases have open supply pins on the cells that
``repair_design`` adds after the grid stage (4,234 in the slice and 13,148
in the top), so their drops were taken with ``--connect``. The top's shift power holds two
active slices at 14.94 mW each and six idle ones at 1.45 mW. The functional
maps wait for a sign-off run on a final database.

Flat timing
-----------

Sign-off times the top on the slice's timing model, so no run times a path
inside a slice together with the top's clock tree and wires. ``make
flat-timing`` does, in OpenSTA (``scripts/flat_timing.tcl``): the slice's and
the top's final netlists are linked as one design of about 300,000
instances, the top's parasitics are read and then the slice's for each of
``u_slice_0`` to ``u_slice_7`` (``read_spef -path``), and the top's
constraints of the mode are read with ``clock_tree_built`` set, so that
every clock is propagated. The kit's Liberty of the session's corner and
the macros' typical view are read through ``flow/libraries.tcl``, and the
macros get the 10% derate of the slice's constraints, which the top's do
not set.

Two things are read so that the flat run differs from sign-off only where
the design does:

* The clock gates. The kit's ICG has two arcs from ``CLK`` to ``GCLK`` for
  the falling edge only, each under a condition on ``ENA`` and ``SE``,
  beside its plain arc for both edges. Once case analysis makes the first
  condition true (``SE`` held at 1 in shift, or ``ENA`` held at 1, as at
  one gate of each slice in the test modes), the timer takes that arc alone
  and disables the plain one: no rising edge passes, and the flops behind
  the gate are neither launched nor captured (41,052 in shift and 1,488 in
  capture in R11's flat run), though sign-off times them. The session
  reads the kit's Liberty with that condition removed, from a copy that it
  writes to ``FLAT_OUT/liberty``. Every case analysis of the constraints stays:
  the gates' ``SE`` and the flops' alike are at 1 in shift. Freeing the
  gates' ``SE`` from case analysis instead, as the top's ECO does at its
  own gates, would not reach the slices' gates, whose ``SE`` takes its 1
  from ``u_slice_*/scan_en`` through the same buffers as the flops'. It
  would also leave the gates with ``ENA`` at 1 passing the falling edge
  alone, and time paths from ``scan_en`` that sign-off holds constant.
* The port budgets. They count from the mean clock arrival at the
  registers (``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``). Sign-off
  measures it on the top with each slice a block, and so leaves the
  slices' registers out. While the constraints are read, the session takes
  the mean over the top's own registers too, and it picks the registers
  that sign-off picks, in every mode at both corners. Counted over both
  levels, as before, the mean of ``test_ph0`` at the slow corner moved
  from 810 ps to 1,146 ps, onto a macro's clock pin in ``u_slice_0``. R11's
  test-mode hold of -231.1 ps (shift) and -131.2 ps (capture) was
  ``m_axi_awvalid`` and the ``fw_out`` bits timed against that budget, not
  a path inside a slice. The report names each budget's register, and a
  register inside a slice fails.

Each mode at each corner is one session of one thread, up to six at once
(``FLAT_JOBS``), fewer when the free memory would not hold them. The inputs
are the flow's final netlists (``build/fpc_slice/eco/final.v`` and
``build/fpc_top/eco/final.v``) and the sign-off runs' ``parasitics/SS.spef`` and
``FF.spef`` of each level, or the files set by ``FLAT_SLICE_NETLIST``,
``FLAT_TOP_NETLIST``, ``FLAT_SLICE_PARASITICS`` and ``FLAT_TOP_PARASITICS``.
Each session writes ``build/flat/MODE_CORNER.rpt`` and its log, and
``build/flat/summary.txt`` gathers the six. Setup is judged at the slow
corner and hold at both, as the specification asks, and the target fails on

* a missing or empty input, a session that stops, or a report with a section
  or line missing or a figure that does not read as a number;
* a cell with connected pins and no timing model (only pinless tap cells may
  stay black boxes), or slice instances other than the eight, each linked to
  the slice's netlist;
* parasitics that name a net or pin the netlists lack, or a driver with loads
  that they leave out;
* a constraint that names an object the design lacks, a loop, a generated
  clock without a source, or a port budget that counts from a register
  inside a slice;
* a register at which two clocks arrive;
* anything untimed: a register without a clock, a register with one whose
  outputs no clock edge launches (``check_setup`` counts a flop that only
  the falling edge reaches as clocked), or an unconstrained endpoint. The
  report's section ``untimed`` counts each kind and names the first twenty;
* a clock of the mode that captures no setup or no hold path, or a mode
  with no path at all. Such a group reads ``none`` in the report, never
  0.0;
* any negative setup or hold slack that is judged.

Set aside as stopped by the mode, and counted in the report, are

* the logic whose clock the mode stops, the top's
  ``PLACE_STOPPED_INSTANCES`` (``u_test_clock.*`` and ``g_lockup*``), where
  no clock reaches it;
* registers whose clock pins the mode's constants hold, as in sign-off's
  own check: in the functional mode, the 1,488 bypass registers of the
  slices' memory wrappers;
* endpoints that are constant, that belong to such cells, or that only
  constants and such cells feed;
* scan inputs whose flop's ``SE`` the mode holds at 0: 272 in the
  functional mode, and in capture the 24 behind the lockup latches, whose
  paths the constraints make false;
* endpoints bounded by a ``set_max_delay`` alone.

``check_setup`` lists every register of columns 1 to 3 under two test
phases, because the timer's clock network follows both inputs of the
column selects. One phase arrives, and those registers are set aside too.

A latch's data pin reads a slack of 0.0 while the latch borrows within its
limit. In capture the lockup latches of columns 1 and 2 borrow (16 data
pins), and that 0.0 was R11's setup slack of the mode. The report gives
the borrow left and the worst setup slack apart from those pins. The
summary's table shows the latter, and the borrow left is a note under it.

For each slice the report gives the earliest and the latest arrival of the
clock at the cells behind its ``clk`` and ``ring_clk`` pins (section
``clock pins``). The slice is signed off with one clock arriving at both
pins at once. The violations are counted by where their paths start and
end: a port of the top, the top, or a slice.

With ``FLAT_DEV_NO_SPEF=1`` in its environment the script times without
parasitics, which serves to try it on netlists that have none, such as the
synthesized ones. The target clears it, and the summary fails a report made
that way.

On R08's slice and R11's top, with their sign-off parasitics, a session
took 6 to 7 minutes and at most 5.3 GB. Reading the parasitics and the
constraints took 4.5 to 5.5 minutes of that, because the constraints time
the whole design for the mean arrivals. The six sessions took 22 minutes,
two at a time. Nothing was left untimed in any mode, and the worst paths
were these (ps):

============== ================================ ===================================
mode, corner   setup                            hold
============== ================================ ===================================
func, slow     -174.7, inside the slices        -4.5, ports into the top
func, fast     (164.8)                          -33.6, inside the slices (scan hops)
shift, slow    1,071.2                          -54.5, top into slices 0 and 4
shift, fast    (1,679.9)                        -55.4, top into slice 0
capture, slow  1,722.0; the latches borrow,     -55.0, top into slice 7
               1,306.6 left
capture, fast  (2,123.6)                        -55.4, top into slice 0
============== ================================ ===================================

The func mode's figures are the slice's own sign-off figures (-174.7 and
-33.6), and the top's (-11.0 at its ports at the fast corner). In the test
modes the top's paths into the slices fail hold, as the top's sign-off
finds on the slice's model (-65.4).

Inside the slices, test-mode hold is worse flat than in the slice's own
sign-off, because of the top's clock tree. The top delivers each column's
test phase to a slice's ``ring_clk`` pin 90 to 114 ps before its ``clk``
pin at the slow corner, and 51 to 62 ps before it at the fast corner. The
phase reaches ``ring_clk`` through ``u_col*_ring_clk_mux`` and a shorter
chain of delay buffers than the one after ``u_col*_clk_mux`` (9 against 13
in column 1). Every path from the slice's ring-clock flops to its
core-clock flops loses that skew in hold, and more where the early and
late delays of the two chains part after their common point. Such paths
are the ring target's crossing, for example
``u_ring_node.xing_req_reg`` to ``u_ring_target.u_req_sync.stage1_reg``
(-52.4 flat in ``u_slice_0`` at the fast corner, +45.7 in the slice's
sign-off), and ``u_ring_node.ring_out_write_reg`` to
``u_ring_target.acc_write_reg`` (-24.6 flat at the slow corner, +180.1).
Hold of the slice's scan hops is the same flat as in its sign-off (-33.6
at ``u_core.u_mshr_file.insert_addr[378]_reg/SI``).

Hand-off views
--------------

``make handoff`` copies into ``build/handoff/`` the GDS of both levels, the
slice's LEF abstract and timing models, each level's final netlist and
parasitics of both corners from its sign-off run, the scan chain files, and
the SDC of the three modes of each level with the files they source, under
``constraints/`` as in the project. ``manifest.sha256`` holds the sums for
``sha256sum -c``, and ``sources.txt`` the commit and where each file came
from. The target builds nothing: it checks that every file is there and
not empty, names each that is not and stops before it copies anything. The
constraints source the sign-off command's ``sdc.tcl`` for
``at_mean_arrival``, which the hand-off does not carry.

Results
-------

These figures are from the placed databases with ideal clocks and estimated
parasitics at the slow corner. Every figure rests on typical-only SRAM models,
and the top's rest on the slice's placed abstract, so all are estimates.

========== ======= =========== ========== ============== ================
level      mode    WNS (ps)    TNS (ps)   hold WNS (ps)  utilization
========== ======= =========== ========== ============== ================
fpc_slice  func    +91.7       0          -11.9          54.8%
fpc_slice  shift   +5,229.3    0          -27.8
fpc_slice  capture +5,228.8    0          -27.8
fpc_top    func    -152.1      -296.9     -11.8          77.8% with slices
fpc_top    shift   +1,785.1    0          -11.8
fpc_top    capture +2,136.7    0          -11.8
========== ======= =========== ========== ============== ================

Hold is repaired after the clock tree and is listed only as found. The
slice's worst setup path runs from the R beat ID register
(``u_core.r_id_q[1]_reg``) through the entry decode and beat match, 24
levels, to the enable of a miss-status entry's clock gate.

Every top path that misses starts at the top's core reset synchronizer
(``u_core_rst_sync.stage2_n_reg``) and ends at an output port: ``dp_req_ready``
(-152.1 ps), ``m_axi_arvalid``, ``m_axi_wvalid``, ``m_axi_awvalid`` and
``dp_rsp_valid``. These outputs are gates of the synchronized reset, whose
net reaches every register of the spine through about ten buffers, so the
port budget of 450 or 550 ps cannot be met with a combinational reset term.
Driving the outputs from registers, or from a reset register of their own at
each edge, removes the paths. The other reset-gated outputs pass by 20 to
23 ps, and the worst path without a reset term, the flash bus into
``fw_out``, has 129 ps of slack.

The slice's scan chains hold 729 or 730 flops each. The 53 flops on
``ring_clk`` close chain 7, which is the only chain that changes domain, and
75 crossing receivers are kept off the chain ends. The scan enable tree has
three levels (1 BUFx12f, 16 BUFx8 and 256 BUFx4 buffers) over 5,899 SE pins,
with about 325 ps of insertion delay and a worst slew of 152 ps at an SE pin.
Functional setup is +77.9 ps after the stitch. In shift mode every chain hop
meets setup with over 9,700 ps of slack and hold with at least 13.4 ps, with
ideal clocks. The top's chains are not stitched yet.

The abstract is written from the placed slice
before its clock tree, so its clock pins carry the whole flop load and its
arcs leave out the insertion delay.
