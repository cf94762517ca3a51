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

The core is sized from the synthesized netlist after every flop has been
replaced by its scan twin, so that the standard cells and the macros fill 54%
of it at an aspect of 1.6, on whole rows and sites. With the netlist of R02:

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
0.27 um (112.05 um), and 179.28 um wide. ``FLOORPLAN_CORE_UM`` holds the
core that the same rule gave at the RTL freeze, 178.848 x 111.780 um (see
Specification, RTL freeze), and a margin of 1.08 um on every side makes the
die 181.008 x 113.94 um. A later synthesis therefore moves only the
utilization.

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

A keep-out of 2.16 um surrounds every macro. Rows within it are cut, and the
placer leaves it empty. A row shorter than 14 um would get no tap, so such rows
are removed. The channels keep rows 15.68 um long, and the rows on either side
of the register files are 24.66 um long. Tap cells stand every 25 um in a
checkerboard, and every row end has one.

Pins
~~~~

All 824 signal pins are on the south edge, the side that faces the spine in
both rows of the top, between 4 um from each corner. They alternate between
M5 and M3, each on a track of its layer, at a mean pitch of 0.21 um. West to
east the order is: ring in and out, request, response, the clocks, resets and
test controls, ``slice_id``, scan in and out, read request, write-back, B and
R. The floorplan stage writes the order to ``build/fpc_slice/pin_order.txt``,
one pin a line with its edge, layer and position, for the top's hub layout.

Power grid
~~~~~~~~~~

The straps of both levels are listed in Integration notes, Power. In the
slice, the M5 straps cross the macros and drop onto their M4 supply stripes,
and the M6 straps run to the die edge as the slice's supply pins, so the top
can reach them from M7 anywhere over the slice. Signal routing uses M1 to M6.

Over each way SRAM the macro grid adds M5 straps at a pitch of 1.08 um, tied
to the M6 straps. The two register files get a grid of their own
(``PDN_NARROW_MACROS``) with M5 straps at 0.54 um and no halo. A file as
narrow as the waiting-list file (6 um) meets only one strap of each supply at
the core's pitch, and its whole current would then pass through those few
vias. The register files are kept out of the way SRAMs' grid, because with
one grid for every macro their halos overlap where they abut, and the grid
generator leaves out the straps over parts of both files.

Top floorplan
-------------

Slices 0 to 3 stand west to east in the north row in R0, and slices 4 to 7
in the south row in MX, so that every slice's pin edge faces the spine
between the rows. The spine holds all of the top's own logic. Its height of
70 um (260 rows, 70.2 um) is set by its busiest vertical cut and by the 978
pins of the east edge (the west edge has 581), which alternate between M4 and
M6 along the spine. The slices stand 4.32 um apart, a plain channel without
rows.

=========================================== ===============
item                                        size (um)
=========================================== ===============
slice abstract                              181.008 x 113.94
core width, 4 slices, 3 channels and 0.144  737.154
core height, 2 slices and the spine         298.08
die                                         739.314 x 300.24
=========================================== ===============

The extra 0.144 um of width is the pitch on which ``place_macro`` puts the
slices' M3 and M5 pins on their tracks, and the width is rounded up to whole
sites. A keep-out of four rows (1.08 um) separates the spine's rows from the
slices. No row may touch a slice, because the detailed placer's padding check
fails on a mirrored block that a row touches, and every row must lie where
the core straps reach. The core straps stop 1 um short of each slice
(``PDN_MACRO_HALO_UM``), so rows closer to the slices would have rails that
run hundreds of microns between vias. The straps are kept off the slice edge
because M5 straps that end there lie beside the northern slices' M5 pins,
where detailed routing leaves spacing and short violations.

Top signals route up to M7. The grid adds M7 straps that meet the slices' M6
pins, and M8 and M9 straps at 12.5 um, so that a 20 um bump always covers two
straps of each rail. The M9 straps are the top's supply pins.

The floorplan scripts (``FLOORPLAN_SCRIPTS``) place a few cells themselves
and fix them:

* the column clock muxes in the middle of the spine under their columns'
  clock pins, equally far from both slices of the column, each column's
  phase select in the row below, and the top's own muxes at the centre of
  the die (``flow/clock_muxes.py``);
* the test clock controller's phase and lockup gates and their registers
  beside ``test_clk`` at the west edge (``flow/test_clock.py``);
* the flash bus's two register stages in the rows of their ports, 2 um in
  from the west and east edges (``flow/flash_bus.py``). A register between
  two far pins costs the placer the same wire anywhere on the line between
  them, so it can drift far from its port, and the long wire then misses
  setup.

``flow/test_clock.py`` also marks the phase nets do-not-touch. The functional
constraints have no test clock, so placement repair would buffer them as
data, and the tree script builds them instead.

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
selects and every scan enable are driven by the controller's registered scan
enable, so the test modes hold them by case analysis on the select pins of
the column selects, on the slices' ``scan_en`` pins and on the SE pins of the
top's flops and clock gates.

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
at the top by tie cells beside the slice's pins and never switches, so its
budget of 100 ps covers only the tie's output. In the test modes every port
has 4,000 ps. The top's budgets and the boundary of both levels are listed in
Integration notes, Port budgets and loads.

The slice's timing model is written without the driving cell, because
``write_timing_model`` adds its delay to every arc (the constraints skip
``set_driving_cell`` when ``abstract_view`` is set). The writer also sets the
derates aside while it times the block, and the top's derates reach the
model's delay arcs but not its checks. The abstract session therefore times
each input's setup and hold checks again with the derates, as the model
times them, and writes the larger value into the view. The typical view keeps
the model's values. The views are timed on the slice's extracted wires, which
the session reads back into the timer, and each corner has a session of its
own, because with several corners loaded the fast view would get the slow
corner's clock-to-output and hide hold misses at the top.

The slice's view gives its pins no transition limit, so the top's constraints
set the kit's limit of 320 ps on the whole design, and its repair and
sign-off see the slice pins too.

Exceptions
~~~~~~~~~~

``clk`` and ``ring_clk`` are asynchronous. Every crossing goes through a
two-flop synchronizer or carries data held stable behind one, so each is
bounded to 1,000 ps with ``set_max_delay -ignore_clock_latency`` and has no hold
check. The raw resets assert asynchronously and in functional mode reach only
the set and clear pins of the reset synchronizers. They are bounded to
1,111 ps and have no hold check. In the slice's test modes the resets are
ordinary inputs on the test phase. At the top the test modes hold both resets
inactive by case analysis, because ``rst_n`` also resets the divider that
makes the phases.

The top has three more kinds of exception:

* In functional mode the paths between the scan ports and ``ring_clk``
  flops are bounded to 2,222 ps, and the links through the lockup latches to
  1,111 ps, the latter without a hold check. ``scan_en`` is low, so these
  paths carry no data.
* In capture the paths through the lockup latches are false. No flop selects
  its scan input, and the latch window spans a ``test_ph0`` edge, which the
  timer would pair with the wrong opening.
* The outputs that every slice ties (``ar_id[4]``, ``wb_id[4]``,
  ``wb_entry[126]`` and ``wb_entry[127]``) are held at their values by case
  analysis, because the slice's timing model has no arc from them.

Synthesis
---------

Yosys reads every RTL file with ``read_slang`` and maps at the slow corner to
LVT, RVT and SLVT cells. LVT, named first, gives the flops and the clock-path
cells. DFFHQx4 and the kit's usual dont-use cells are barred, so every flop is
a DFFHQN, whose scan twin SDFH has the same QN output. Flops are named after
their registers. Only the flops of the reset synchronizers and, at the top,
of the two reset holds have an asynchronous set or clear, and synthesis stops
if any other flop or latch is asynchronous. A flop whose synchronous reset
overrides its enable is rebuilt as an enabled flop that the reset also
enables, so that its group can be clock gated and the reset still acts.
Groups of at least 8 flops on one enable get an ICGx1_ASAP7_75t_R with SE
tied low. Below 8 flops the gate (0.262 um2, one more tree leaf and its own
enable timing) costs more than the feedback muxes it saves (about 0.09 um2 a
flop).

For synthesis the cell wrappers of ``rtl/common`` are replaced by bodies in
``flow/cells`` that instantiate kit cells: ICGx1_ASAP7_75t_R for the clock
gate, DLLx1_ASAP7_75t_R for the lockup latch, DFFHQNx1 flops for the
synchronizer and DFFASRHQNx1 flops for the reset synchronizer and the reset
hold. The kit has no mux cell, so the clock mux is an INVx1 on the select and
an AO22x2, whose pins the constraints name. At the top the slice is a black
box read from its RTL ports. After synthesis ``flow/vt_mix.py`` counts the
cells by threshold voltage and stops the stage if SLVT exceeds
``SYNTH_SLVT_MAX_PCT`` (32%) of the kit's cells.

Scan insertion
--------------

Scan flops
~~~~~~~~~~

The floorplan stage replaces every DFFHQNx1 by the SDFHx1 of the same Vt
flavour before the outline is sized, so that placement sees the larger cell
(1.35 um against 1.08 um). SE goes to the level's scan enable
(``FLOORPLAN_SCAN_ENABLE_NET``). Every ICG cell's SE moves from its tie cell
to the same net, and the tie cell is removed. Cells clocked by ``test_clk``,
directly or through the controller's own phase counter, stay plain. The
DFFASRHQNx1 flops have no scan twin and stay out of the chains as well.

================ ======================= =================================================
level            scan enable             flops left plain
================ ======================= =================================================
fpc_slice        ``scan_en``             the four reset synchronizer flops
fpc_top          ``scan_enable``, the    the reset synchronizers' and reset holds' flops,
                 controller's            and every flop and gate of the test clock
                 registered scan enable  controller
================ ======================= =================================================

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
``parity``                         the meaning of ``flops[].parity``, in words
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
After n shifts of a chain of length n, the bit that entered first is at
``scan_out``, inverted if ``inversion`` is 1. The clock tree stage writes the
file again when it puts the chains in clock order, so from then on it
describes the layouts that follow ``6_cts.odb``, not the placed database.

Stages
------

================ =========================== ===============================================================
target           database                    work
================ =========================== ===============================================================
``synth``        ``1_synth.v``               synthesis, Vt mix and the SLVT limit (32% of cells)
``floorplan``    ``2_floorplan.odb``         scan twins, outline, macros, keep-outs, taps, pins, the
                                             cells that the floorplan scripts place
``pdn``          ``3_pdn.odb``               supply grid, ``check_power_grid`` on VDD and VSS
``global_place`` ``4_global_place.odb``      constraints check, timing and routability driven placement
``scan``         ``4_scan.odb``              scan chains by location, scan enable tree, ``scan_chains.json``
``place``        ``5_place.odb``             input buffers, ``repair_design``, detailed placement,
                                             ``check_placement``
``cts``          ``6_cts.odb``               clock trees, macro clock feeds, chains in clock order,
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
ECO and finish (``ECO_THREADS``) have a count of their own, which a
``THREADS`` given to make does not change, since a layout repeats exactly
only at the thread count it was made with. Both are four at the slice and
eight at the top, whose detailed routing takes over an hour at four.

The top is built on the slice's abstract and timing views as released in
``views/`` (``fpc_slice.lef`` and ``fpc_slice_CORNER.lib``), not on the
slice's build, so that both levels can be built side by side. ``make
slice-views`` releases the views of a new slice build, each under a first
line that names its source. ``make views-check`` compares the released views
with the slice's build, line for line after that first line, and fails on
any difference. The top's GDS stage and sign-off wait for it, so a top built
on views that the current slice does not give is never signed off. ``make
views-check-test`` shows the comparison refusing a changed view.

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
floorplan        macro keep-out (um)                      2.16        1.08
floorplan        shortest row kept (um)                   14          14
floorplan        pin layers                               M5, M3      M4, M6
placement        target density                           0.62        0.55
placement        signal layers                            M2 to M6    M2 to M7
placement        clock layers                             M4 to M6    M5 to M7
placement        input buffers                            BUFx2       none
tree             leaf cluster, sinks and um               16, 20      20, 40
tree             chains in clock order, window (um)       40          40
repair           setup margin after the tree, on global   5, 45       5, 5
                 routes (ps)
repair           hold margin (ps)                         10          10
repair           hold buffers, share of instances         20%         40%
ECO              sessions (``ECO_MODES``)                 12          15
ECO              port buffer                              BUFx2       BUFx4
ECO              setup margin, on global routes (ps)      15, 10      15, 10
ECO              slew and load margin                     10%         10%
ECO              routings again after violations          2           0
================ ======================================== =========== ============

The clock wires are estimated on M5 (19 ohm/um) in place of the kit's average
of 51 ohm/um. The top's tree stage uses the figures of the extracted clock
trunks instead (16.6 ohm/um and 0.167 fF/um, R20, ``CTS_CLOCK_WIRE_RES`` and
``CTS_CLOCK_WIRE_CAP``), because its horizontal trunks lie on M6. The top's
clock nets route on M5 to M7, so that every horizontal clock wire lies on M6,
since trunks of equal length on M4 and M6 reach the same mux at delays far
apart. ``repair_design`` leaves nets that case analysis holds constant alone,
so it runs with ``test_mode`` and ``scan_en`` free, and the constraints are
read again afterwards.

Clock trees and repair
~~~~~~~~~~~~~~~~~~~~~~

The slice's tree builder sees only the flops and clock gates. Before it runs,
the six macro clock pins are taken off ``clk``, and afterwards each macro
gets a buffer of its own at its clock pins (``CTS_MACRO_BUFFER``), fed from
the tree net whose arrival puts the macro ``CTS_MACRO_LEAD_PS`` (45 ps) ahead
of the mean flop. The way SRAMs need 50 ps of hold on every input, and the
read cycle gains the same time. The feed is chosen on a predicted delay,
measured, and chosen again, four times, and the best choice is kept for each
macro. A macro still outside 40 to 50 ps then tries the next six feeds by
prediction, measured one at a time. The buffer stands under the nearest pair
of M5 straps that crosses a row beside the macro's pin, not at the pin. At
the pin it would land at the end of a row that the macro's halo cuts short,
some microns of M1 and M2 rail from the nearest via, and it switches every
cycle into a large pin.

The slice's leaf clusters are at most 20 um across and 16 sinks. A clock
gate's flops lie scattered among the other miss-status entries' flops, and
wider clusters give the gated leaves long wires (up to 253 ps of slew at
40 um, R08).

The tree builder balances a clock gate's subtree against the flops with a
chain of delay buffers ahead of the gate, which puts the gate's flops far
after the rest in the test modes. The tree script therefore takes out every
chain that ends only on clock gates, and feeds each gate of ``clk`` from the
tree net whose arrival, with the gate and its subtree, brings the gate's
flops to the mean flop, in three rounds of prediction and measurement. A gate
keeps the tree builder's own feed where no round does better. The feeds come
in steps of one tree buffer, so a gate can be left early between two steps,
enough to take its port registers outside the specification's port skew
window. A gate left more than ``CTS_GATE_TRIM_PS`` (8 ps) ahead gets a BUFx2
(``CTS_GATE_TRIM_BUFFER``) ahead of its clock pin, and another while each
brings it nearer the mean.

The constraints count the port budgets from the registers' mean clock
arrival, which the timer can give for one mode at a time, so each mode is
repaired in an OpenROAD session of its own at both corners: func (slew,
setup and hold), shift (hold), capture (hold), and func once more. Hold is
repaired with a 10 ps margin, and may use the kit's HB delay cells
(``REPAIR_HOLD_DELAY_CELLS``), which give more delay per area than its
buffers. The test modes run at 100 MHz on the same paths, so they are not
repaired for setup. After global routing the same sequence runs again on the
routes' parasitics. At the slice, repair on global routes keeps 45 ps of setup
margin (``REPAIR_GRT_SETUP_MARGIN_PS``), the gap between global routes and the
extracted layout (R06).

The shift sessions free the clock gates' SE pins from case analysis. With SE
held at 1 the kit's ICG passes no rising edge in the timer, which would leave
the flops behind it without hold repair, though sign-off times them. The
slice's shift constraints hold ``scan_en`` at the port, so the case is moved
from the port to the flops' SE pins first (``REPAIR_SHIFT_ENABLE_PORT``).

Placement puts a buffer at every slice input (``PLACE_PORT_BUFFER``), since
sign-off wants no input to meet logic directly.

Top clock tree
~~~~~~~~~~~~~~

The top's tree (``flow/cts_top.tcl``) is built only on the nets below the
clock muxes and the clock gates, the three lockup gates' nets among them, and
on ``test_clk``'s net to the controller's registers. Given the root as well,
the tree builder balances the column muxes against the slices' insertion
delay with chains of delay buffers ahead of every mux, and the top's flops
end about 1 ns after the clock pin.

The tree builder clusters the spine's sparse flops into leaf nets up to
270 um wide. Each leaf net whose registers spread wider than
``CTS_LEAF_SPAN_UM`` (40 um) is split by place, each further group behind a
buffer at its centre. Clock gates count among a leaf's sinks, since a leaf
can hold gates as far apart as its flops. Long clock wires are buffered only
after the split, because a register far from its leaf buffer would otherwise
sit alone behind wire buffers, where the split cannot see it.

Gated branches reach their flops later than the free ones. Each leaf net's
registers therefore get a driver of their own (``CTS_LEAF_BUFFER``) and delay
buffers ahead of it, in three rounds, until their mean arrival reaches the
``CTS_BALANCE_QUANTILE`` (90th percentile) of the leaf nets' means within
``CTS_BALANCE_TOLERANCE_PS``. The first round counts buffers at
``CTS_BALANCE_STEP_PS``, and the later rounds at the step measured so far.

The data ports' budgets count from the registers' mean clock arrival with a
minimum delay of zero, and the clock paths carry 5% of derate, so an input
register clocked at the mean needs several delay cells a bit for hold.
Registers behind input ports are therefore clocked ``CTS_PORT_LEAD_PS``
(10 ps) ahead of the mean of the top's flops at the slow corner, and
registers that drive output ports 10 ps after it (ports
``CTS_PORT_PATTERNS``), both inside the specification's port skew window.
The lead is taken from the mean of all registers, not from the leaf nets'
target, because the window is counted from that mean. A leaf net whose
registers are mostly of one kind gets that target instead of the quantile.
The registers behind a clock gate arrive late by the gate and its subtree,
which delay buffers cannot take back. A gate whose registers nearly all face
input ports therefore has its clock pin moved up the tree, one buffer at a
time, until its registers are no later than the mean, and delay buffers then
bring them to the lead. A gate that this puts more than 40 um from its new
driver gets a driver of its own beside it, which moves up in its place.

The test phases reach the clock muxes on nets of their own. Each is built as
a twin of ``clk``'s root, buffer for buffer, of the same cells and one row
(``CTS_PHASE_ROW_OFFSET_UM``) below the same places, so that a phase reaches
each column's mux as much after ``clk`` as it reaches the top's. The phase
nets are marked as clock nets, because the functional constraints have no
test clock and the wire estimate would otherwise take them as signal wires.
A probe clock at phase 0's gate then gives each group of muxes its test
arrival less its functional one, both corners added. A group whose figure
falls short of the largest by at least ``CTS_PHASE_TRIM_STEP_PS`` gets a
``CTS_PHASE_TRIM_BUFFER`` ahead of it, pass by pass.

A column cannot be made earlier than its root and one buffer allow, and the
slice's insertion delay on its extracted wires can exceed what the root
leaves a column. Before the columns are solved, delay buffers after the top's
``clk`` mux therefore bring the top's flops later, one at a time, until every
column with one delay buffer is ahead of them at both corners. In the test
modes one phase reaches the top's ``clk`` and ``ring_clk`` muxes together.
The top's ring registers hang on a far smaller tree than its ``clk``
registers, and each column's ``ring_clk`` delay is solved against them, so
delay buffers after the top's ``ring_clk`` mux bring its registers as far
below the mux as ``clk``'s are, the last one of the size in
``CTS_RING_TRIM_BUFFERS`` that leaves the least.

Each column's delay runs from its mux to the slices' clock pins. The slices'
insertion delay is mostly cells and the top's tree mostly wire, so a chain of
buffers alone meets the top's flops at one corner only. The delay is made of
delay buffers beside the mux (``CTS_COLUMN_DELAY_BUFFER``) and of pairs of
wire buffers (``CTS_COLUMN_WIRE_BUFFER``) that carry the clock out along the
spine, up to ``CTS_COLUMN_WIRE_UM``, and back, whose delay is mostly wire and
scales across the corners as the top's tree does. The count of buffers and
the pairs' span are solved from both corners' offsets, with the slice's
insertion delay read from its slow and fast views, and then corrected as
measured until both corners lie within ``CTS_COLUMN_TOLERANCE_PS``. The best
state seen is kept.

In the test modes one phase reaches both muxes of a column, and the slice is
timed with it at both clock pins together. A ``ring_clk`` column carries more
delay buffers after its mux than the ``clk`` column, because each port's
columns are solved against that port's own registers. Delay buffers of each
``ring_clk`` column therefore move, one at a time while each helps, from
after the mux to its functional input, which keeps the functional arrival,
until the paths below the two muxes match.

Hold repair at the top may add up to 40% of the instances as buffers
(``REPAIR_HOLD_BUFFER_PCT``). The slices' insertion delay speeds up more at
the fast corner than the top's wire-heavy tree, so every slice port needs
hold buffers at one corner or the other.

Chain order after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

The chains are stitched before the tree, so consecutive flops often sit on
different leaf nets, and a scan hop into a flop clocked later than the
previous one needs hold delay. At both levels (``CTS_SCAN_ORDER``) the tree
script writes each scan flop's clock arrival at the fast corner, and
``flow/scan_order.py`` stitches each chain again from the traced chains of
the database. Each chain keeps its flops, its domain runs, its ends and its
last flop. Within a run the flops are taken leaf net by leaf net, the leaf
nets grouped in windows of ``CTS_SCAN_WINDOW_UM`` (40 um) along the run's
long side, and within a window from the latest leaf net to the earliest. Only
the hops between windows can go into a later leaf net, at the cost of about
twice the scan wire (R09). The script writes the chain file again, and the
repairs start from its database.

ECO on the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco.tcl`` runs once for each session in ``ECO_MODES``, each in an
OpenROAD session of its own.

======================== ======= =========================================================
session                  level   work
======================== ======= =========================================================
``extract``              both    extraction of the routed layout, ``extracted.spef``
``repair``               both    port buffers, slew, setup and hold on the extraction,
                                 way leads at the slice
``hold_shift``,          slice   hold in each test mode, with its own constraints
``hold_capture``
``hold_MODE_CORNER``     top     the same, one corner a session
``reroute_repair``       both    global routes for the touched nets, repair on them (twice)
``reroute``              both    global routes for what the last repair touched,
                                 ``pre_route.odb``
``route``                both    detailed routing
``extract_routed``       both    extraction of the routed layout, ``routed.spef``
``routed_repair``        both    way leads at the slice, hold cells off failing setup paths,
                                 slew, hold, routing of the touched nets
``leads``                slice   way leads and failing paths by threshold voltage
``columns``              top     the ``clk`` columns by threshold voltage
``ring_columns``         top     the ``ring_clk`` columns against the ``clk`` pins in shift
======================== ======= =========================================================

Extraction uses the kit's rules and runs in a session of its own, because a
detailed route after it in the same session keeps none of the standing
wires.

The repair session reads the SPEF for both corners and the constraints after
it, as sign-off reads them, so that the port budgets take the extracted clock
arrival. It takes out the hold buffers on failing setup paths, puts a buffer
(``ECO_PORT_BUFFER``) at each signal port whose net reaches logic directly
and at each output driven by logic other than a register, then repairs slew
and setup in the functional mode, and hold. At the slice hold is repaired
with ``test_mode`` and ``scan_en`` free (``ECO_FREE_TEST_PORTS``), because
there both clock pins carry ``clk`` and the test phase on one tree. The new
and resized cells are legalized with every other cell locked, and the round
runs again, up to three times, while setup or hold fails on the legal
places. A SPEF read drops the parasitics of every net that it lacks, so the
nets that the edits touch get placement estimates written as SPEF and read
in one file with the extracted nets that stand (``flow/spef_merge.py``).
Slew is repaired with a margin of 10% and setup with 15 ps
(``ECO_SLEW_MARGIN_PCT``, ``ECO_SETUP_MARGIN_PS``), which cover the
difference between this extraction and sign-off's (8 ps of setup and 4% of
slew, R13). Larger margins touch many more nets, whose detailed routes then
take back more than the margins gain.

``repair_timing`` leaves an endpoint failing hold now and then (RSZ-0064),
such as a scan input into a chain's first flop. Such an endpoint gets a delay
cell (``ECO_HOLD_CELLS``) at its pin, swapped for a slower one while it still
fails, named as the resizer names its hold buffers.

The way SRAMs are then clocked again ``ECO_LEAD_MIN_PS`` to
``ECO_LEAD_MAX_PS`` (40 to 50 ps) ahead of the mean flop, aiming at 45, on
the extracted clock nets, because the tree's choice of feed drifts through
repair and routing. Each way's clock buffer first takes the size that suits
best (``ECO_LEAD_BUFFERS``). A way still late then takes the buffer's feed
from one level higher up the tree, and a way still early gets a second
buffer at its clock pin, which stays only where it brings the way nearer.
When a way with a second buffer is later fed from higher up, its first buffer
is left without a load and is taken out, because its one-pin net stops
detailed routing (DRT-0222). Buffers weaker than BUFx4f are left out, since a
BUFx2 on the SRAM's clock pin gives about 156 ps of slew. The ways are judged
again after each pass, up to three.

The test modes have sessions of their own, because the port budgets follow
each mode's own mean arrival. The shift session frees the clock gates' SE
pins as the repair before routing does. The sessions hand the layout before
the edits on in ``eco/state.tcl``.

The ``reroute_repair`` sessions take the wires off the touched nets and give
them global routes of their own. The nets are named to the router, because
incremental global routing started before the edits stops
``repair_timing`` with GRT-0703, and a net whose guides the router changed
loses its wires too. The touched nets are timed on the routes' estimates,
with the rest extracted, and repaired again there with a setup margin of
10 ps (``ECO_ROUTE_SETUP_MARGIN_PS``), since placement estimates miss the
routes' detours by 10 to 35 ps (R15a, R15b). Buffers are not taken out, since the
test modes' hold buffers are among them, and hold is repaired with the test
ports free. Ahead of that repair:

* a way SRAM outside its lead window on the routes is set again, so that the
  repair times the clocks as they stay;
* a clock gate whose enable misses takes the SLVT cell of its size, which has
  the same footprint. The resizer leaves clock gates alone, and the
  miss-status entries' gates ask for 68 to 77 ps of setup at the slow corner
  on an enable launched from a flop clocked about 150 ps after the gate;
* a net over its slew or load limit on its route has the farther half of its
  loads moved behind a buffer (``ECO_SPLIT_BUFFER``) at their centre, and a
  net of fewer than four loads gets one buffer halfway along for all of
  them. The resizer buffers a net on its own estimate, which is shorter than
  a route around congestion. Clock nets are left to the tree, because a split
  would put clock pins behind a data buffer.

The session runs twice, and ``reroute`` routes globally what the second
touched and writes the layout for detailed routing, because a second global
routing in one session, and incremental global routing under the resizer,
both stop with signal 11.

The ``route`` session routes what has no wire. The nets on scan-enable pins
are routed again from the start (``ECO_REROUTE_SCAN_ENABLE``), since the
router finds no access point on such pins of nets that keep their wires
(DRT-1231), and a pin that still has none puts its net back in the queue.
Violations against supply straps and clock wires of nets routed around
standing wires do not move with more iterations, so a routing that ends with
violations clears the wires of every signal and clock net named in them and
routes once more, up to ``ECO_ROUTE_MENDS`` times.

The ``routed_repair`` session extracts the routed layout and repairs it once
more. A hold cell that lies on a path failing setup, between the endpoint and
the gate where the path that needed the delay comes in, delays both paths.
The session compares each failing endpoint's worst setup path with its worst
hold path and moves the hold cells of their shared part, in order, ahead of
the gate input where the hold path enters. Where the worst hold path is the
setup path itself, as from an input port to its register, no other input can
take the delay, and the hold cells are taken out for the hold mend to judge
again. The session then splits the nets still over their slew or load limit,
sizes drivers, mends hold, and routes only the nets it touched, with the
scan-enable nets. The detailed route can also move a way's lead further than
its buffer's threshold variants reach, so ahead of the slew repair a way
outside its window is set again, with buffer sizes judged on the extracted
wires and a second buffer where no size reaches the window. This comes first,
because a resize after the slew repair stops the session with signal 11.

The last two sessions extract the routed layout and set the way leads once
more, because the detailed routes move the clock nets' loads away from the
global route's estimate. Each way's clock buffer takes the threshold voltage
of its size that brings the lead nearest 45 ps. One threshold step of a way
buffer can move its lead by more than the window's 10 ps (13.5 ps, R25), so
the session searches the thresholds of the way buffer and its feed together,
where the feed drives only the way buffer, under each threshold of a buffer
above that drives nothing but way feeds, and keeps the set nearest 45 ps for
each group of ways. The kit's variants of a cell differ only in their
implant layers, so no wire moves, and the fill is placed again to match its
new neighbours.

Setup that the last routes take below zero is won back in the same session
by threshold voltage alone, since the resizer on the routed layout stops with
signal 11 or EST-0104. The worst path's cell whose faster variant gains the
most setup, with hold met over every mode, takes that variant, until setup
has ``ECO_ROUTE_SETUP_MARGIN_PS`` or no cell gains, up to 40 swaps.

ECO on the routed top
~~~~~~~~~~~~~~~~~~~~~

The top runs the slice's script with its own settings. The test modes run
one corner a session (``hold_shift_slow``, ``hold_shift_fast``,
``hold_capture_slow``, ``hold_capture_fast``), because with both corners
loaded the test phases' generated clocks mix the corners' latencies. The
functional mode, with no generated clock, runs with both corners and with the
test ports held by the constraints. Each test mode's hold repair sees only its
own mode's 100 MHz setup, so the repair on the global routes that follows is
the functional setup repair that comes last.

The top routes every signal net again after its repairs (``ECO_ROUTE_ALL``),
because in the spine the ECO's nets find no room between standing wires.
Clock nets keep their wires, so that the tree's skew stays as the repairs
timed it. A full route can leave nets that no repair touched longer than
their global routes and over the slew limit, so the ``routed_repair`` session
extracts the last route and repairs it as at the slice. The top allows no
routing again after violations (``ECO_ROUTE_MENDS`` is 0), because such
violations stay the same through further routings, and its finish stage
routes them again with their neighbours.

The wire pairs of the column clocks run in the spine beside its signal wires,
and on the routed layout their coupling can make a column's slices late,
which neither the placement nor the global-route estimate shows. The route
session lays out every signal net again, so the columns are set on the last
extraction. Each cell from a column's mux to its slices' clock pins may take
another threshold voltage of its size, the best swap a pass, until both
slices are within 3 ps of the mean register at the slow corner as the figures
measure it (``ECO_COLUMN_TOLERANCE_PS``). The mux is included, because an RVT
AO22x2 gives about 20 ps more than its SLVT variant at the slow corner. No
wire moves. Only ``clk`` is set (``ECO_COLUMN_PORTS``), since the figures
limit only the slices' ``clk`` flops.

In the test modes each slice's ``clk`` and ``ring_clk`` pins take one phase
through two column muxes, and the slice is signed off with both arriving
together. The ``clk`` trim moves one of them only, which can leave the
``ring_clk`` pins ahead and the ring node's request into the core's
synchronizer short of hold. The last session therefore times the shift mode
and trims each ``ring_clk`` column in the same way until its pins lie within
3 ps of 10 ps after the same slices' ``clk`` pins (``ECO_PIN_COLUMN_PORTS``,
``ECO_PIN_COLUMN_LAG_PS``). The lag is needed because the derate on the two
columns' own 200 ps of clock path, which the slice's sign-off with ideal pins
does not see, leaves the path short of hold with the pins together (4.1 ps,
R28).

Finish on the routed top
~~~~~~~~~~~~~~~~~~~~~~~~

The finish stage takes the top's ECO layout and works in sessions of its own
(``FINISH_MODES``).

The first times the functional mode at the slow corner on the ECO's last
extraction and measures each register on a data port (``CTS_PORT_PATTERNS``)
against the mean register, as sign-off does. With the clock arrival helper
that the constraints source, each register's latency is taken midway between
its early and late arrival, and the mean leaves out the hardened blocks and
macros. Registers more than ``FINISH_PORT_SKEW_PS`` (45 ps) from the mean
have the buffers above them that clock nothing else set to other threshold
voltages of their sizes, the swap that helps the worst of them most in each
pass, while the session's worst setup and hold slack stay positive or as
they were. No wire moves.

Six sessions then time each mode at each corner on the same extraction for
the log. They do not stop the stage, because their shift hold at the fast
corner can disagree with sign-off's (R34).

The last session reads the violations from the router's report of the ECO's
last routing. The nets named in them, and every signal net with a wire within
the first distance of ``FINISH_CLEAR_UM`` of one, lose their wires and are
routed again. Each further distance is tried on the router's new report while
violations remain, and the stage fails if any are left after the last. The
router's reports are used because a rule check of the whole layout in a fresh
session (``drt::check_drc``) also reports false markers at the edges of its
tiles, where the router reports none. Clock nets keep their wires. The layout
is then filled and written to ``build/fpc_top/finish/``.

Checks
------

The stages up to placement stop on any of these:

* an endpoint that no constraint reaches or a register with no clock
  (``check_setup``);
* an object that a constraint names and the design lacks;
* a macro outside the core, off the manufacturing grid or overlapping
  another;
* a supply shape that does not reach the grid (``check_power_grid``).

The constraints check sets aside, and counts: scan inputs left undriven and
scan outputs with no path until the chains are stitched, logic whose clock the
mode stops (the top's test clock controller and lockup latches in functional
mode), scan inputs fed only by flops that the mode stops, endpoints that
``check_setup`` lists though a ``set_max_delay`` bounds them (the slices'
reset pins at the top), and top registers fed only by slice outputs that the
slice drives constant. ``scripts/check_floorplan.py`` holds a placed database
or DEF and the settings to the floorplan and scan targets: utilization within
3 points of 54%, the 1.6 aspect, keep-outs, every pin on its edge and layer,
the way SRAMs on the north edge facing their pairs, the top's rows and
channels, routing and supply layers against the level's limits, and the scan
chains. The chains are traced in the netlist from each ``scan_in`` port, past
buffers and inverters, through the slices and lockup latches at the top, to
the matching ``scan_out`` port. The check fails if the level does not have
eight chains, if an SI pin is undriven, if a scan flop is on no chain or on
two, if the chains' lengths differ by more than 4 flops, if a chain changes
clock domain more than once or ends on a crossing receiver, or if
``scan_chains.json`` beside the database lists other flops, another order or
another parity than the netlist.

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
hold buffer share          ``hold_buffer_share.py``     under 8% of the level's cell area, all modes together
slice utilization          ``utilization_skew.py``      54%, within 3 points
way SRAM clock lead        ``utilization_skew.py``      40 to 50 ps ahead of the mean flop latency
slice clock pins           ``utilization_skew.py``      slice flops within 10 ps of the top's mean flop latency
static IR drop in shift    ``shift_power.py``,          0.6% in the slice, 1.8% in the top, 3% for both together
                           ``ir_shift.py``              at 1.25 times the load
========================== ============================ ===========================================================

``make figures-slice`` and ``make figures-top`` run the scripts on
``FIGURES_SLICE_DB`` and ``FIGURES_TOP_DB`` (the ECO's layout of the slice and
the finish's of the top) and write to ``build/figures/LEVEL/``. The top's run
measures the slice's tree and shift drop first, because the top uses them.
Standard cells are all cells apart from fill, decap, taps and macros, and the
cell area is theirs. Utilization counts cells, taps and macros over the core,
and the top's has no target.

A hold buffer is a buffer or HB cell that the resizer placed under the name
``holdN``. The whole name must match, because registers such as
``u_ring_node.holding_reg`` contain the word. A buffer that one mode needs is
present in every mode, so the limit holds for every hold buffer in the
database. Where a list of each mode's buffers (``hold_buffers_MODE.txt``
beside the database, one instance a line) exists, each mode's share is
printed for information. A database without hold buffers fails, because it
shows no hold repair.

Clock figures are taken at the slow corner in the functional mode with
propagated clocks, on the slow parasitics of the level's sign-off run
(``FIGURES_SLICE_SPEF``, ``FIGURES_TOP_SPEF``), or on parasitics estimated
from placement where the setting is cleared. Each clock's insertion delay and setup skew are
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

The slice is fed over its M6 supply pins, and the top from the staggered bump
array of ``scripts/bumps.py`` (see Integration notes, Power). ``setRC.tcl``
stops at M7, so M8 and M9 take the first resistance of the kit's extraction
rules.

``analyze_power_grid`` adds the timer's power of a cell that has a Liberty
view to the power set with ``set_pdnsim_inst_power``, so the grid is solved in
a session in which no placed cell has one. The script stops if a supply pin is
open or if the grid draws a power more than 1% away from the one set.
``FIGURES_IR_OPTIONS=--connect`` runs ``global_connect`` in that session only,
for a database whose added cells have open supply pins.
``ir_map.py`` draws a ``NET.voltage.csv`` as a PNG with the worst drop of each
tile in ten colours, for shift from ``ir_shift.py`` and for the functional
load from ``ir/`` of the level's sign-off run.

Flat timing
-----------

Sign-off times the top on the slice's timing model, so no sign-off run times
a path inside a slice together with the top's clock tree and wires. ``make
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
  and disables the plain one. No rising edge passes, and the flops behind
  the gate are neither launched nor captured, though sign-off times them.
  The session reads the kit's Liberty with that condition removed, from a
  copy that it writes to ``FLAT_OUT/liberty``, and keeps every case analysis
  of the constraints. Freeing the gates' ``SE`` instead, as the flow's
  repairs do, would not reach the slices' gates, whose ``SE`` takes its 1
  from ``u_slice_*/scan_en`` through the same buffers as the flops', and
  would time paths from ``scan_en`` that sign-off holds constant.
* The port budgets. They count from the mean clock arrival at the
  registers (``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``). Sign-off
  measures it on the top with each slice a block, and so leaves the
  slices' registers out. While the constraints are read, the session takes
  the mean over the top's own registers too, and it picks the registers
  that sign-off picks, in every mode at both corners. The report names each
  budget's register, and a register inside a slice fails.

Each mode at each corner is one session of one thread, up to six at once
(``FLAT_JOBS``). A session holds about 2 GB plus five times its parasitics
files (``FLAT_MB_BASE``, ``FLAT_MB_PER_SPEF_MB``), and fewer sessions run at
once when the free memory would not hold them. The inputs are the slice's ECO
netlist (``build/fpc_slice/eco/final.v``), the top's finished netlist
(``build/fpc_top/finish/final.v``) and the sign-off runs' ``parasitics/SS.spef``
and ``FF.spef`` of each level, or the files set by ``FLAT_SLICE_NETLIST``,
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
  own check, such as the bypass registers of the slices' memory wrappers in
  the functional mode;
* endpoints that are constant, that belong to such cells, or that only
  constants and such cells feed;
* scan inputs whose flop's ``SE`` the mode holds at 0, in the functional
  mode and, in capture, those behind the lockup latches, whose paths the
  constraints make false;
* endpoints bounded by a ``set_max_delay`` alone.

``check_setup`` lists every register of columns 1 to 3 under two test
phases, because the timer's clock network follows both inputs of the
column selects. One phase arrives, and those registers are set aside too.

A latch's data pin reads a slack of 0.0 while the latch borrows within its
limit, as the lockup latches of columns 1 and 2 do in capture. The report
gives the borrow left and the worst setup slack apart from those pins. The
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

Hand-off views
--------------

``make handoff`` gathers the layouts, views, netlists, parasitics, chain files
and constraints of both levels into ``build/handoff/``. Its content and
checks are described in Integration notes, Hand-off views.
