Patmos-FPC specification
========================

Patmos-FPC is the hot fingerprint cache of an all-flash array controller. It
caches the hot part of the deduplication index, a table in DRAM that maps a
96-bit fingerprint prefix to a 40-bit block address. Eight slices hold the
cache, each 4-way and 256-set associative with its own miss-status file, and
the top steers requests to them, collects their responses, merges their DRAM
traffic onto one AXI4 master, runs a 100 MHz register ring through them and
carries a 272-bit flash write-data bus from west to east. The kit is ASAP7 and
the core clock is 900 MHz. The ports, registers and results are given in the
interface document, which this document does not repeat.

Levels
------

=================== =========== ===================== ============ ===========
level               module      instances             cells, est.  macros
=================== =========== ===================== ============ ===========
slice, hardened     fpc_slice   u_slice_0 to 7        24,000       6
top                 fpc_top     one                   15,000       0
=================== =========== ===================== ============ ===========

The slice count is eight. The number of miss-status entries is the parameter
``MSHR_ENTRIES`` of ``fpc_slice``, set to 12. Each entry costs about 1,250
cells (R01), and 12 entries come nearest the 24,000 estimate. The top
instantiates the slice without overriding it.

Each slice holds six memories.

============================ ======== =========================================
memory                       count    use
============================ ======== =========================================
fakeram_256x128, one port    4        one way each, one 128-bit entry a set
fakeregfile_64x64, two port  1        LRU state, four sets a row, 16-bit mask
fakeregfile_32x46, two port  1        waiting-list rows
============================ ======== =========================================

Clocks and modes
----------------

============ =========== ============================================================
clock        period      source
============ =========== ============================================================
clk          1.111 ns    port
ring_clk     10 ns       port, asynchronous to ``clk``
test_clk     2.5 ns      port, used in test modes only
test_ph0..3  10 ns       ``test_clk`` divided by four in the test clock controller
============ =========== ============================================================

Setup is met at the slow corner (0.63 V, 100 C) with 5% derates early and late,
35 ps of setup uncertainty and 10 ps of hold uncertainty, and hold at the slow
and the fast corner. At 1.111 ns this leaves about 1.02 ns for a register to
register path after uncertainty and the 5% late derate. A way SRAM read takes
218 ps from its clock, so the read cycle has about 800 ps for the compare.

Input and output budgets count from the mean clock arrival at the registers:
450 ps for the dedup port, 550 ps for AXI4, 600 ps for the flash bus, and 4 ns
for the ring and for every port in the test modes. Every top port is
registered at the edge, so each budget leaves at least 500 ps for the wire to
the first register.

Slice pipeline
--------------

=========== ========================================================================
stage       work
=========== ========================================================================
P0          request register at the port, input queue, admission, stalls, fill injection
P1          way and LRU read addresses presented with the set index
P2          read cycle: four tag compares and four parity checks on the SRAM outputs
P3          decide: hit, entry match, merge or allocation, way write, LRU write, response
P4          response queue and output register
=========== ========================================================================

A way SRAM captures its address at the edge that ends P1 and gives data in P2.
A way write is presented in P3 and captured at the edge that ends P3. The LRU
register file is read in the same way and written at the end of P3 with a 16-bit
mask. P1 to P3 never stall, because the read data is lost if not used in P2.

Admission
~~~~~~~~~

P0 holds the oldest request. Let ``k`` be the number of requests in P1 to P3,
``E`` the free miss-status entries, ``L`` the free waiting-list rows, and ``Q``
the free response-queue places not reserved by the walk, counting the place
that the walk reserves in the same cycle. Without that last term the walk and
P0 can both take the last place in one cycle, and a response is dropped. A request enters P1
only when

* ``E >= k + 1``, ``L >= k + 1`` and ``Q >= k + 1``;
* no insert or fill to its set is in P1 or P2 (a writer in P3 writes at the
  end of that cycle, before the entering request reads);
* no insert or fill is in P2, because the request would then be in P1 in the
  cycle in which that writer uses the single way port for its write;
* the walk is not waiting for a response place.

A fill waits in its own injection register ahead of P0. It is exempt from the
resource terms, because it takes no new entry, row or place, but it obeys the
set term and the write term, and it overtakes a request held in P0. Only one
fill is in P1 to P3 or in the walk at a time.

These rules give lookup hits one a cycle, inserts to different sets one every
two cycles and inserts to one set one every three.

LRU forwarding
~~~~~~~~~~~~~~

Each request or fill writes its set's LRU field at the end of P3, changed or
not. The field used in P3 is the value read in P1, replaced by the value written
by either of the two requests ahead of it when they were to the same set, the
newer one winning.

Miss-status file
~~~~~~~~~~~~~~~~

Each entry holds

* the 93 fingerprint bits 95:3 of its fingerprint;
* its state;
* the head and tail rows of its waiting list, and whether the list is empty;
* the latest merged insert's address and whether there is one;
* the bucket result: found, error, and the address of the matching slot;
* the beat count of the bucket read.

============= ======================================================================
state         meaning
============= ======================================================================
free
read issue    the bucket read waits for its turn on ``ar``
read wait     the read was issued; beats are matched as they arrive
fill ready    both beats are in; the fill waits for injection
fill          the fill is in P1 to P3
wb issue      the entry holds a dirty victim's fingerprint and address for ``wb``
wb wait       the write-back was issued; waits for B
============= ======================================================================

Every request that misses in the ways is compared in P3 with every entry that
is not free, on all 93 bits. The comparison is against the entries as they stand
at the start of the cycle, so an entry allocated or freed at the end of a P3 is
seen by the next.

============================ ====================================================== =============
P3 case                      action                                                 response
============================ ====================================================== =============
lookup hit                   LRU access                                             PRESENT now
insert hit                   way written with the new address, dirty, LRU access    STORED now
lookup miss, entry matches   row appended to the entry's list                       at the walk
insert miss, entry matches   row appended; the entry records it as latest insert    STORED now
lookup miss, no match        entry allocated in read issue; row as list head        at the walk
insert miss, no match        victim way written, dirty; a dirty victim takes an     STORED now
                             entry in wb issue
fill                         victim way written with the final value if any; list
                             handed to the walk; entry freed or turned into wb
                             issue
============================ ====================================================== =============

Each R beat whose ID names the slice is matched against its entry's home slot
as it arrives, so no bucket is stored. The home slot lies in beat
``fp[95]`` at half ``fp[94]``. The match's result is registered and updates
the entry in the next cycle, and a beat that follows in that cycle takes the
beat count of the one before it. The first beat with an error response sets
the error bit. In the cycle after the last beat the entry is fill ready and
READ_ERRORS counts an error.

The fill's final value is the latest merged insert as dirty if there is one,
else the matching slot as clean, else nothing. An insert in P3 can merge onto
the fill's entry in the cycle in which the fill enters P1, so the fill takes its
final value from the entry in P1 and not earlier. A read error wins over a
matching slot: the lookups ahead of the first merged insert get ERROR and the
slot is not filled. With nothing to write, the fill
still reads the set and writes the LRU unchanged. A dirty victim with even
parity turns the entry into wb issue with the victim's fingerprint and address,
and a clean or odd-parity victim lets the entry go free. The walk receives the
list head and the value: PRESENT with the found address, ABSENT, or ERROR.

The walk reads one row a cycle from the head. Before each read it reserves one
response place, which it takes only when the free places exceed the ``k``
promised to requests in P1 to P3; while it waits, P0 admits nothing, so a stream
of hits cannot starve it. A lookup row uses the place for its response with the
current value. An insert row returns its place and sets the value to PRESENT
with its address. Rows are freed as they are read.

In wb issue the entry offers its write-back on ``wb``. After B, WB_ERRORS counts
an error. If the list is empty, the entry goes free; otherwise it returns to read
issue for the same fingerprint, with its latest-insert record kept.

A fingerprint is in at most one entry and, while it is in an entry, in no way of
its set, so no set holds two valid ways with one tag.

Waiting list
~~~~~~~~~~~~

A row of the 32x46 register file holds the kind in bit 45 (1 insert), the
payload in bits 39:0 (a lookup's tag in bits 9:0, an insert's address) and
zeros in bits 44:40. The link from each row to the next sits in flip-flops, and
a free-row vector gives the lowest free row, so appending takes one write.

Response queue
~~~~~~~~~~~~~~

Eight places, with the P4 output register as the first. When the queue is empty
a response goes straight to the output register. A place frees when its
response leaves for the hub on a credit.

Zero-initialization
~~~~~~~~~~~~~~~~~~~

After each core reset and after BIST, the slice writes 256 zero rows to each way
and 64 zero rows to the LRU in 256 cycles, and then sets INIT_DONE. Credits are
given only after that.

Parity
~~~~~~

P2 checks the parity of each way's 128 bits. A way with odd parity is invalid for
hit, victim and write-back. PARITY_ERRORS counts the P3 steps that saw one.
PARITY_INJECT inverts one bit of the next way write by an insert or a fill.

Top
---

Requests are taken at the west edge into one register, steered by ``fp[2:0]``
and broadcast on one bus along the spine to the four column hubs, each with
credits for its two slices. Each hub merges its two slices' responses onto one
bus to the west, where a round-robin merge of the four column buses fills the
west output register, one a cycle. Read requests and write-backs merge column
by column eastward in registered round-robin stages, so the spine carries one
bus of each. The east edge holds the AXI4 registers, issues a write-back's
address and data together, and broadcasts R and B westward on one bus each,
which each slice takes by ID.

============================================= ===============================
register                                      edge after acceptance
============================================= ===============================
west input register                           0
column hub                                    1
slice P0                                      2
P1, P2, P3                                    3, 4, 5
slice output register                         6
column hub                                    7
west output register, ``dp_rsp_valid``        8
============================================= ===============================

Every queue on this path is bypassed when empty, so an uncontended hit takes 8
cycles against the limit of 10. The count runs from the edge that accepts the
request to the edge that loads ``dp_rsp_valid``.

The flash bus has its first register at the west edge and its second at the east
edge, on ``clk``, with no reset.

Register ring
~~~~~~~~~~~~~

Each node has a packet register on ``ring_clk``. A packet for the node is held
while the node crosses to its core domain with a four-phase handshake: the ring
side raises a request with the address and data held stable, the core side sees
it through two flip-flops, performs the access, and raises an acknowledge with
the read data and error bit held stable; the ring side sees the acknowledge
through two flip-flops, captures the result and drops the request, and the core
side drops the acknowledge when it sees the request low. The result has no
reset. It is loaded with the access's read data and error bit at the edge that
performs the access, and with 0 and error 1 at the edge that acknowledges an
aborted request. Neither happens while the ring side's synchronized copy of the
acknowledge is high, so the result stays stable for the ring side also when a
core reset drops the acknowledge before that copy has fallen.

The core side comes out of its own reset with an abort flag set. While the flag
is set, a request that is seen high is acknowledged with error 1 and no access,
and the flag clears once the request is seen low after the synchronizer has
refilled, two ``clk`` cycles after the reset. The ring side never abandons a
handshake that it has started. A packet is held until the core leaves reset
and then returns with error 1 when the core had not acknowledged it as the
core reset asserted, or when the reset cut its acknowledge too short for the
ring side to see. When the ring side sees the acknowledge, the packet returns
with the access's result. An access is never performed after a core reset
that it met, so an ENABLE write cannot land in a core that lost its
configuration. The ring side reads the core domain's synchronized reset state
and fails a packet for a core-domain register at once while the core is in
reset. A ring reset alone clears the ring side; the core side sees the request
fall and drops its acknowledge within three ``clk`` cycles, well inside the
40 ns minimum length.

RESET_SEEN is a ring-domain flip-flop set through a two-flop synchronizer from the
core reset, so the 40 ns minimum length of ``rst_n`` covers its four ring cycles.

Test
----

Every flop is a scan flop apart from the reset synchronizers' two stages,
the two edge copies of the core reset and the test clock controller's own
flops, clock gates are ICG cells
with their test enable on the scan enable, and each partition has eight chains.
The test clock controller at the top divides ``test_clk`` into ``test_ph0`` to
``test_ph3`` with a one-hot counter reset by ``rst_n``. Each phase leaves the
counter through its own clock gate (``u_ph0_gate`` to ``u_ph3_gate``), which is
also where the generated clock is defined. The controller registers ``scan_en``
on ``test_clk``. On a change it turns the four phase gates off at the edge that
ends ``test_ph0``, so exactly one phase cycle is blank, changes the selection of
each column between its own phase and ``test_ph0`` inside that cycle, and turns
the gates on again, all within 16 ``test_clk`` cycles. A clock mux per column
then chooses between ``clk`` or ``ring_clk`` and the selected phase by
``test_mode``.

The slices' scan enable pins take the controller's sequenced scan enable
(``test_mode`` and the current selection), not the raw port. With the raw pin,
pulses of the old selection could still arrive after the new scan enable, for
example staggered captures after a shift.

============== =========================== ===========================
partition      shift clock                 capture clock
============== =========================== ===========================
top            test_ph0                    test_ph0
slices k, k+4  test_ph<k>                  test_ph0
============== =========================== ===========================

Lockup latches sit in the spine where a channel passes from column k to column
k+1, three a channel and 24 in all. Each is enabled by a registered window that
is high from the rise of ``test_ph<k>`` to the fall of ``test_ph<k+1>``, gated
with ``test_ph<k>``. A latch clocked by ``test_ph<k>`` alone would open on the
very edge at which column k+1 captures, a hold check with no margin; the window
holds the bit for half a phase period instead.

In both test modes every memory has chip enable low. Each memory wrapper then
replaces the read data by a register loaded from the write data on each clock,
so that the tag compare, parity and register-file readers are driven from scan
flops and their faults are observable.

BIST
~~~~

A march C- test per slice, ``⇕(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1) ⇓(r1,w0) ⇕(r0)``,
runs over all six memories at once with one address counter of 256 rows. The
register files take part only at addresses below their depth. It is started
through the ring only while the core has not been enabled since its reset, so no
dirty line can be lost, and the zero-initialization runs after it.

Floorplan
---------

Slice
~~~~~

The six macros take 5,950 um2 (four of 16.72 x 84 um, 8.36 x 28 um and 6.08 x
16.8 um). With about 3,700 um2 of cells the core at 54% is 17,900 um2, which at
1.6:1 gives 172 x 108 um. The outline itself is derived from the synthesized
netlist (see Physical flow, Slice floorplan).

The four way SRAMs stand in two facing pairs along the north edge with their pin
edges toward a shared logic channel, where each way's compare and parity logic
sits. The miss-status file, LRU and waiting-list register files sit between the
pairs, and the port registers along the south edge. Every pin is on the south
edge on M3 and M5. Routing uses M1 to M6, and the supply pins are M6 straps over
the whole slice.

Top
~~~

Slices 0 to 3 stand in the north row (R0) and 4 to 7 in the south row (MX), west
to east, about a horizontal spine that holds all top logic. Plain channels between
slices are at most 12 um. The spine's busiest vertical cut, near the west edge,
carries about 1,250 nets: the flash bus 272, R 268, the request bus 150, four
response buses 212, write-back 174, read request 46, and the ring, B and scan. On
M4 and M6 at their pitches that needs about 70 um. The die is about 740 x 300 um.
Top signals route up to M7, and the grid adds M7, M8 and M9 straps fed from bumps
on a 50 um pitch for each rail. The bumps are staggered, so that both rails reach
every edge of the die.

Static IR drop is at most 3% per rail at 1.25 times each load, which is 2.4% at the
load itself, shared 1.8% in the top's grid and 0.6% inside the slice. The
functional load is the sustained workload: a request accepted every cycle, three
in ten of them misses, and every bit of the flash bus toggling with probability
one half. In the workload run this is the mixed load of 6,000 requests, clk cycles
7,925 to 13,924 (8,805 to 15,471 ns), and power is averaged over that window
rather than the whole run, whose start-up and drain would lower it. The shift
load has the active group at four times its average in its quarter period, the
others idle, and the memories at a tenth of their functional power.

Clock trees
~~~~~~~~~~~

The way macros need 50 ps of hold on every input at every corner, so their clock
pins hang on the register tree about 40 to 50 ps ahead of the flops, which also
gives the read cycle that time. The top's tree reaches each slice's clock pin early
by the slice's own insertion delay. At each level, the hold buffers that all modes
need, counted together in the final netlist, stay under 8% of its cell area. A
buffer added for one mode is present in every mode, so a share per mode does not
meet this rule.

RTL freeze
----------

The RTL was frozen at commit f00bf86. The die outlines at that point are
181.008 x 113.94 um for the slice (core 178.848 x 111.780 um, sized for 54%
utilization) and 741.042 x 300.78 um for the top. From then on an RTL
change needs a reason from a report, a review or a failing test. A change asked for as an ECO on a
delivered database is made as a patch whose scripts leave the frozen
design's database buildable. Changes made while the levels are still being
closed go into ``rtl/``, since every level is rebuilt from it, and are listed
here.

======================================= ============================================================
change                                  reason
======================================= ============================================================
``fpc_rst_sync``: the first stage is    The synthesis body keeps the first stage inverted in a flop
``stage1``, set in reset, in place of   of the register's name, so with ``stage1_n`` the rtl check of
``stage1_n`` (commit 794d7d6)           sign-off reports the registers behind the core reset as
                                        differing (215, R08).
``fpc_wb_issue``: valid, dirty and the  Synthesis holds them constant or merges them with other
address's slot bits are not             registers, which the rtl check reports as registers with no
registered on their own (794d7d6)       partner.
``fpc_sync2``: the stages are           The synthesis body holds each stage inverted, since the kit's
``stage1_n`` and ``stage2_n``, held     flops have only QN, so with uninverted stages the rtl check
inverted                                reports the registers behind the ring's synchronizers as
                                        differing (211, R13).
``fpc_mshr_file``: an R beat's match    Within one cycle, the path from the registered R ID through
result is registered and updates its    the entry decode, the tag select and the beat match to the
entry a cycle later, the beat count     entries' clock-gate enables misses setup at sign-off (by up to
forwarded to the next beat              20.6 ps, R17b), and decoding the ID ahead of its register does
                                        not help. With the match registered every such enable meets.
``fpc_ring_target``: the result         The ring side can take the result on its synchronized copy of
(``xing_rdata``, ``xing_error``) is     an acknowledge that a core reset has already dropped, so an
not reset and is loaded only as the     acknowledged read's result must stay stable for it through the
access is performed or an aborted       reset. In the test modes the state of the core modules comes
request is acknowledged. The            from a scan load and not from a reset. The ring node's
invariant assertions of                 assertion checks the ring target's stable result in simulation,
``fpc_req_queue``, ``fpc_rsp_queue``,   outside the ring reset and the test modes. Synthesis ignores
``fpc_mshr_file``, ``fpc_wait_list``,   assertions, so only the ring target changes in the netlist.
``fpc_walk`` and ``fpc_slice_core``
are checked only while ``test_mode``
is 0. ``fpc_ring_node`` asserts that
the result does not change while its
synchronized acknowledge is high
(commits 9c3a97d, 1ec6e9c and 7962532).
======================================= ============================================================
