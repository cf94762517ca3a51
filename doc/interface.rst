Patmos-FPC interface
====================

Patmos-FPC answers lookups and inserts of deduplication fingerprints from a
4-way, 256-set cache in each of eight slices, and reads and writes a lossy
index of 64-byte buckets in DRAM over one AXI4 master. This document gives
everything that is seen at the ports of ``fpc_top`` and of the hardened
slice ``fpc_slice``, and the ring registers. A testbench is written from it
alone.

Conventions
-----------

Every port is sampled or driven on the rising edge of its clock. A transfer
on a valid and ready pair happens in a cycle in which both are high. Bit 0 is
the least significant bit. Bytes in DRAM are little-endian, so bit ``i`` of a
128-bit entry is bit ``i mod 8`` of byte ``i / 8``.

Top ports
---------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ==========================================================
port           dir   width meaning
============== ===== ===== ==========================================================
clk            in    1     core clock, 900 MHz
rst_n          in    1     core reset, active low, asynchronous assertion
ring_clk       in    1     ring clock, 100 MHz, asynchronous to ``clk``
ring_rst_n     in    1     ring reset, active low, asynchronous assertion
test_clk       in    1     test clock, 400 MHz, used only when ``test_mode`` is 1
test_mode      in    1     1 selects the test clocks everywhere; static in each mode
scan_en        in    1     1 shifts the scan chains, 0 captures
scan_in        in    8     scan channel inputs, west edge
scan_out       out   8     scan channel outputs, east edge
============== ===== ===== ==========================================================

Dedup request, on ``clk``
~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ==========================================================
port           dir   width meaning
============== ===== ===== ==========================================================
dp_req_valid   in    1     a request is offered
dp_req_ready   out   1     the request is accepted in this cycle if valid
dp_req_op      in    1     0 lookup, 1 insert
dp_req_fp      in    96    fingerprint prefix
dp_req_tag     in    10    request tag, returned with the response
dp_req_addr    in    40    block address of an insert, ignored for a lookup
============== ===== ===== ==========================================================

``dp_req_ready`` may be high without ``dp_req_valid``, and a request that is
offered may be withdrawn or changed while ``dp_req_ready`` is low.

Dedup response, on ``clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ==========================================================
port           dir   width meaning
============== ===== ===== ==========================================================
dp_rsp_valid   out   1     a response, always accepted by the engine
dp_rsp_tag     out   10    tag of the request answered
dp_rsp_status  out   2     see the table below
dp_rsp_addr    out   40    block address with PRESENT, zero otherwise
============== ===== ===== ==========================================================

====== ======== =============================================================
code   status   meaning
====== ======== =============================================================
0      ABSENT   lookup: the fingerprint is neither cached nor in its bucket
1      PRESENT  lookup: found, with its block address
2      STORED   insert: accepted; the fingerprint now maps to the new address
3      ERROR    lookup: the bucket read returned an AXI4 error response
====== ======== =============================================================

AXI4 master, on ``clk``
~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ===== ===================================================
port             dir   width meaning
================ ===== ===== ===================================================
m_axi_arvalid    out   1
m_axi_arready    in    1
m_axi_arid       out   8     slice number in bits 7:5, miss-status entry in 4:0
m_axi_araddr     out   40    bucket address, 64-byte aligned
m_axi_arlen      out   8     always 1 (two beats)
m_axi_arsize     out   3     always 5 (32 bytes a beat)
m_axi_arburst    out   2     always 1 (INCR)
m_axi_rvalid     in    1
m_axi_rready     out   1     high whenever the core is out of reset
m_axi_rid        in    8
m_axi_rdata      in    256
m_axi_rresp      in    2
m_axi_rlast      in    1
m_axi_awvalid    out   1
m_axi_awready    in    1
m_axi_awid       out   8     slice number in bits 7:5, miss-status entry in 4:0
m_axi_awaddr     out   40    bucket address plus 16 times the home slot
m_axi_awlen      out   8     always 0 (one beat)
m_axi_awsize     out   3     always 4 (16 bytes)
m_axi_awburst    out   2     always 1 (INCR)
m_axi_wvalid     out   1
m_axi_wready     in    1
m_axi_wdata      out   256   the 128-bit entry in both halves
m_axi_wstrb      out   32    bits 15:0 for slots 0 and 2, bits 31:16 for slots 1 and 3
m_axi_wlast      out   1     always 1 with ``m_axi_wvalid``
m_axi_bvalid     in    1
m_axi_bready     out   1     high whenever the core is out of reset
m_axi_bid        in    8
m_axi_bresp      in    2
================ ===== ===== ===================================================

A write-back raises ``m_axi_awvalid`` and ``m_axi_wvalid`` in the same cycle
and holds each until its own handshake. The next write-back waits for both.
A response code other than OKAY (0) or EXOKAY (1) is an error. R beats of
different IDs may interleave and arrive in any order; the two beats of one
burst arrive in order, as AXI4 requires. The memory must accept every ID
that the master issues, and at most one read and one write are outstanding
for each ID.

Flash write-data bus, on ``clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ==========================================================
port           dir   width meaning
============== ===== ===== ==========================================================
fw_in          in    272   flash write data from host DMA, west edge
fw_out         out   272   the same data two ``clk`` cycles later, east edge
============== ===== ===== ==========================================================

The bus has two registers and no reset, so ``fw_out`` equals ``fw_in`` of two
rising edges earlier in every state of the block, during ``rst_n`` too. It
carries no valid bit of its own.

Register ring, on ``ring_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ===== =================================================
port                dir   width meaning
=================== ===== ===== =================================================
ring_in_valid       in    1     a packet is on the ring input this cycle
ring_in_write       in    1     1 write, 0 read
ring_in_node        in    4     0 to 7 a slice, 8 the top node
ring_in_addr        in    6     register address
ring_in_data        in    32    write data
ring_in_done        in    1     set by the node that served the packet; send 0
ring_in_error       in    1     set with ``done`` when the access failed; send 0
ring_out_valid      out   1
ring_out_write      out   1
ring_out_node       out   4
ring_out_addr       out   6
ring_out_data       out   32    read data, or the write data as sent
ring_out_done       out   1     the addressed node served the packet
ring_out_error      out   1     the access failed and had no effect
=================== ===== ===== =================================================

Normal operation
----------------

Fingerprint fields
~~~~~~~~~~~~~~~~~~

========== ================= =================================================
bits       name              use
========== ================= =================================================
2:0        slice             selects slice 0 to 7
10:3       set               selects one of 256 sets in the slice
95:11      tag               85 bits stored with each way
95:94      home slot         slot of the entry in its bucket
10+B:0     bucket index      B is the ring register BUCKET_BITS
========== ================= =================================================

The bucket address is ``(INDEX_BASE + 64 * bucket_index) mod 2**40``. A
bucket is 64 bytes and holds four 16-byte slots. Slot ``s`` lies at byte
offset ``16 * s``.

Entry format
~~~~~~~~~~~~

Cache ways and bucket slots hold the same 128-bit entry.

========== =========== ========================================================
bits       field       meaning
========== =========== ========================================================
127        valid
126        dirty       the cached value is newer than the index; 0 in a bucket
125        parity      XOR of the other 127 bits, so the entry has even parity
124:40     tag         fingerprint bits 95:11
39:0       address     block address
========== =========== ========================================================

A bucket slot matches a fingerprint when it is its home slot, its valid bit is
1, its parity is even over all 128 bits, and its tag equals the fingerprint's
tag. The dirty bit of a bucket slot is ignored apart from the parity. No other
slot of the bucket is read, so every writer of the index must place an entry
in its home slot.

Results
~~~~~~~

The block behaves as a map from fingerprint to block address, made of the
cache in front of the index. Requests to one fingerprint take effect in the
order in which they were accepted at ``dp_req``.

* A lookup returns PRESENT with the address of the latest insert of its
  fingerprint accepted before it, as long as that value is still cached or
  its write-back is in the index. Otherwise it returns what the index gives:
  PRESENT with the address of a matching home slot, ABSENT, or ERROR when
  the bucket read had an error response.
* An insert returns STORED.
* Each request gets exactly one response, with its tag. Responses of
  different requests may come in any order, even for one fingerprint. Tags
  are not interpreted, so the engine may reuse them freely.

The index is lossy. A dirty line that is evicted is written back into its
home slot, and any entry there is replaced. A value is lost when its
write-back is later replaced by another fingerprint with the same bucket and
home slot, when the write-back has an error response, or when a parity error
is found in its way. Lookups then return what the index holds.

Latency and rate
~~~~~~~~~~~~~~~~

A lookup hit or any insert with no contention is answered 8 cycles after it
was accepted: ``dp_rsp_valid`` is loaded at the eighth rising edge after the
edge at which ``dp_req_valid`` and ``dp_req_ready`` were both high. A testbench
that samples both at rising edges therefore sees the response at the ninth
edge after the one at which it saw the request accepted. Lookup hits are accepted at
one a cycle with ``dp_req_ready`` held high, whether they go to one slice or
to several. Inserts to one slice run at one every two cycles, and at one every
three cycles when they go to one set. A miss returns after its bucket read,
so its latency follows the memory.

Credits limit each slice to 8 accepted requests that it has not yet taken
into its pipeline. ``dp_req_ready`` is low while the block is not enabled
and while the oldest accepted request that has not left the west input
register waits for a credit of its slice.

Collisions
----------

Where requests meet on one fingerprint, set, entry, bucket or port, the
outcome is below.

================================================== =============================================================
case                                               outcome
================================================== =============================================================
two requests to one fingerprint                    take effect in acceptance order; responses in any order
insert, then lookup of the same fingerprint        lookup returns PRESENT with the insert's address
lookups of a fingerprint with a bucket read        all wait on one miss-status entry and are answered in order
outstanding                                        of acceptance when the read returns
insert of a fingerprint with a bucket read         STORED at once; lookups accepted later return its address;
outstanding                                        lookups accepted earlier get the bucket's answer
read error with an insert merged                   lookups ahead of the first merged insert return ERROR, later
                                                   ones the latest insert's address
read error on a bucket whose home slot matches     the error wins: lookups ahead of the first merged insert
                                                   return ERROR
lookup of a fingerprint whose write-back is        waits; after the write response it is read again from the
in flight                                          bucket, or takes a later merged insert
two requests to one set                            the later one sees every way written by the earlier one
fills and requests to one set                      a fill waits while an insert to its set is in P1 or P2; a
                                                   request waits while a fill to its set is in P1 or P2
two fingerprints, one bucket, different home slots independent
two write-backs, one bucket and home slot          order free; the last one written stays
write-back with an error response                  the slot may or may not have been written, so a later lookup
                                                   can return the value that the write-back replaced
bucket read and a write-back of another            order free; the read sees the slot before or after the write
fingerprint to the same home slot
two bucket reads of one bucket                     independent
R beats of different IDs                           any order and interleaving
a full miss-status file                            requests that could miss wait in the slice; hits to other
                                                   slices go on while that slice holds its credits
ring packet arriving at a node that holds one      the arriving packet is dropped and never returns
================================================== =============================================================

Cache policy
------------

Each set keeps 16 bits of segmented-LRU state, 4 bits for each way: a
protected bit, a two-bit rank and a referenced bit. Rank 0 is the most recent
and 3 the least recent.

* An access to way ``w`` sets its rank to 0. Every other way whose rank was at
  most the old rank of ``w`` ages by one, up to 3.
* A hit (lookup or insert) accesses its way. A probationary way that is hit
  with its referenced bit 0 sets that bit. One that is hit with the bit
  already set is promoted: protected becomes 1 and referenced 0. If that
  would make three protected ways (counting the protected bit of every way),
  the protected way with the highest rank after the access, other than ``w``,
  is demoted to probationary with referenced 0, the lowest-numbered of them on
  a tie.
* A new line (a fill or an insert that found neither a way nor an entry) is
  written to the victim way with protected 0 and referenced 0, and accesses
  it.
* The victim is the lowest-numbered invalid way. When all four are valid, it
  is the probationary way with the highest rank, the lowest-numbered of them
  on a tie.
* A way whose parity is odd counts as invalid. It never hits, it is taken as a
  victim first and it is never written back.

A lookup miss and an insert that merges onto a miss-status entry leave the
state unchanged. After the zero-initialization every set reads as 16 zeros.

Miss handling
~~~~~~~~~~~~~

Each slice has 12 miss-status entries. A lookup that misses in the ways and
finds no entry for its fingerprint takes a free entry and issues a read of its
bucket. Later misses of the same fingerprint wait on that entry. After both
beats, the line is filled into the set's victim way: the latest merged
insert's address as dirty if there was one, else the matching home slot as
clean, else nothing. A dirty victim is written back with dirty cleared and the
parity recomputed, and a clean one is dropped. An insert that misses in the
ways and finds no entry writes its victim way at once, dirty, and a dirty
victim it displaces is written back.

A lookup that finds an entry busy with a write-back waits on it. When the
write response returns and requests wait, the fingerprint is read again.

Ring
----

The ring passes packets from ``ring_in`` through the top node and slices 0, 4,
1, 5, 2, 6, 3 and 7 to ``ring_out``, one ``ring_clk`` cycle at each node. A
packet that no node holds leaves ``ring_out`` 10 ``ring_clk`` cycles after it
entered, one at each of the nine nodes and one in the top's output register, so
a host that samples at rising edges sees it at the tenth edge after the one
that took it from ``ring_in``. A node serves a packet with its own node number
and ``done`` 0. It holds the packet until the access completes and then sends
it on with ``done`` 1, the read data, and ``error``. Every other packet passes
unchanged. A packet whose node number matches no node returns with ``done`` 0.
The host sends one packet and waits for it on ``ring_out`` before sending the
next; a packet that reaches a node while that node holds another is dropped.

A ring access to a core-domain register crosses to ``clk`` and back and takes
at most 8 ``ring_clk`` cycles at a node when ``clk`` runs. An access fails, with
``error`` 1 and no effect, when the address is not mapped and when the register
is read-only and written. An access to a core-domain register also fails when
the core domain is in reset. The outcome of one under way at a core reset is
given under Resets.

Slice registers (nodes 0 to 7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===== =============== ====== ===== ===============================================================
addr  name            access reset contents
===== =============== ====== ===== ===============================================================
0x00  CTRL            RW     0     bit 0 ENABLE: the slice gives request credits
0x01  STATUS          RO     0     bit 0 INIT_DONE, 1 BIST_BUSY, 2 BIST_DONE, 3 BIST_FAIL, 4 IDLE,
                                   5 WAS_ENABLED
0x02  INDEX_BASE_LO   RW     0     bits 31:6 of the index base; bits 5:0 read as 0
0x03  INDEX_BASE_HI   RW     0     bits 7:0 are base bits 39:32
0x04  BUCKET_BITS     RW     0     bits 4:0 are B, and writing a word above 20 stores 20
0x05  PARITY_INJECT   RW     0     bit 7 ARM, bits 6:0 BIT
0x06  BIST_START      WO           writing bit 0 as 1 starts the march test
0x07  PARITY_ERRORS   RW     0     bits 15:0, saturating count; any write clears it
0x08  WB_ERRORS       RW     0     bits 15:0, saturating count; any write clears it
0x09  READ_ERRORS     RW     0     bits 15:0, saturating count; any write clears it
0x0a  RESET_SEEN      RW     1     bit 0, set by either reset; writing 1 clears it
===== =============== ====== ===== ===============================================================

Unused bits read as 0. RESET_SEEN lives in the ring node, which serves every
access to it in any state of the core. While the core is in reset, a write to
it returns ``error`` 0 and has no effect. A read of BIST_START returns 0.

* The slice gives request credits only while ENABLE and INIT_DONE are both 1.
* INIT_DONE is 1 once the zero-initialization after a reset or after BIST has
  finished (256 cycles of ``clk``). It is 0 from a BIST start until the
  zero-initialization after it has finished.
* IDLE is 1 when no miss-status entry is in use, the walk is idle and no
  request is in the slice.
* WAS_ENABLED is 1 once ENABLE has been 1 since the last core reset.
* While PARITY_INJECT.ARM is 1, the next way write by an insert or a fill has
  bit BIT of the entry inverted, and ARM returns to 0. BIT above 127 is not
  possible. The zero-initialization and BIST are never affected.
* PARITY_ERRORS counts the pipeline steps, of requests and of fills alike,
  that found odd parity in at least one way of the set. WB_ERRORS counts write responses with an error.
  READ_ERRORS counts bucket reads with an error in either beat.
* A write that meets a change by the hardware in the same cycle wins, so a
  counter write clears the counter and the event of that cycle is lost, and a
  PARITY_INJECT write wins over the clearing of ARM. Writing 0 to BIST_START
  does nothing.
* BIST_START is accepted only when WAS_ENABLED is 0, INIT_DONE is 1 and BIST
  is not busy; otherwise the write fails with ``error`` 1. BIST sets BIST_BUSY,
  tests all six memories with a march C- test at full speed, then sets
  BIST_DONE, sets BIST_FAIL if any read differed, and runs the
  zero-initialization again. BIST_DONE and BIST_FAIL clear at the next start
  and at a core reset. BIST_DONE is set at most 2,600 cycles of ``clk`` after
  the start, and the zero-initialization takes 256 more.

Top registers (node 8)
~~~~~~~~~~~~~~~~~~~~~~

===== =============== ====== =========== =========================================
addr  name            access reset       contents
===== =============== ====== =========== =========================================
0x00  CTRL            RW     0           bit 0 ENABLE: the top accepts requests
0x01  ID              RO     0x46504301  block identifier
0x0a  RESET_SEEN      RW     1           bit 0, set by either reset; writing 1 clears it
===== =============== ====== =========== =========================================

Start-up
~~~~~~~~

After ``rst_n`` every slice writes zeros to all its way and LRU rows. The host
then, for each slice, writes INDEX_BASE_LO, INDEX_BASE_HI and BUCKET_BITS,
waits for INIT_DONE, and sets CTRL.ENABLE. Last it sets the top's
CTRL.ENABLE. Each bucket read and write-back uses INDEX_BASE and BUCKET_BITS as
they stand when it is issued. They are changed only while no request for the
slice is outstanding and STATUS.IDLE is 1.

A slice whose ENABLE is cleared gives no more request credits, and every request
already sent to it completes. The top can still send it as many requests as it
holds credits for, up to 8. Later requests for it wait in the top until the
slice is enabled again. Clearing the top's ENABLE lowers ``dp_req_ready`` at
once.

Resets
------

Both resets assert asynchronously and release through two-flop synchronizers
in each partition. Each must be held low for at least 40 ns (four cycles of
``ring_clk``) with ``clk`` and ``ring_clk`` running, so that the ring domain
records a core reset and every handshake between the domains is cleared.

=============== ==========================================================================
reset           effect
=============== ==========================================================================
``rst_n``       Discards the cache contents, the configuration and every request in
                flight. ``dp_req_ready``, ``dp_rsp_valid``, ``m_axi_arvalid``,
                ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_rready`` and
                ``m_axi_bready`` are 0 during reset. After release the slices
                zero-initialize and the block stays disabled until configured. The
                AXI4 interconnect must be reset with it. RESET_SEEN is set. A ring
                access that the core has not acknowledged when the reset asserts
                fails with ``error`` 1. One that it has acknowledged returns either
                its result or ``error`` 1. The ring itself keeps running, and a
                packet for a core-domain register of a node whose core is in reset
                returns at once with ``error`` 1. The test clock divider is reset.
``ring_rst_n``  Aborts the ring packet in flight, which never returns, and clears the
                ring nodes. ``ring_out_valid`` is 0 during reset. The core keeps
                running and keeps its configuration, cache and counters. A write that
                had reached the core domain before the reset takes effect.
both            As ``rst_n``, and no packet is in flight afterwards.
=============== ==========================================================================

The logic behind each port leaves reset two cycles of its clock after the
reset pin rises, when the partition's synchronizer releases. Before that the
port takes no transfer. The top's dedup and AXI4 ports are gated by a copy of
the core reset at their edge of the die, which releases one ``clk`` cycle
after the synchronizer, so these ports open three cycles after ``rst_n``
rises.

* After ``rst_n`` rises, ``dp_req_ready`` stays 0 because the block is disabled
  until it is configured. A ring packet for a core-domain register that reaches
  its node within three ``ring_clk`` cycles of the release still sees the core
  in reset and returns with ``error`` 1. Later packets are served.
* A ring packet on ``ring_in`` at the first or second rising edge of
  ``ring_clk`` after ``ring_rst_n`` rises is lost, because the top node is
  still in reset. From the third edge on the ring takes a packet.

Test modes
----------

======= ============= =========== ================================================
mode    ``test_mode`` ``scan_en`` clocks
======= ============= =========== ================================================
func    0             0           ``clk`` and ``ring_clk``
shift   1             1           slices k and k+4 on ``test_ph<k>``, top on ``test_ph0``
capture 1             0           every partition on ``test_ph0``
======= ============= =========== ================================================

``test_ph0`` to ``test_ph3`` divide ``test_clk`` by four. Each is high for one
``test_clk`` period, and ``test_ph<k>`` rises 2.5 ns after ``test_ph<k-1>``. The
divider is reset by ``rst_n``, so ``test_ph0`` is the first phase to rise after
reset. The tester must wait 16 ``test_clk`` cycles after each change of
``scan_en`` before it expects a pulse; the clocks of every column are off
during the change. The controller samples the synchronized ``scan_en`` once
a phase period, so one or two more periods of the old mode run after a
change, then one period is blank, and the new mode starts in the next. In
capture mode a phase period pulses every group once, so a tester that keeps
``scan_en`` low for the whole 16-cycle wait gets three capture pulses, the
first 9 to 13 ``test_clk`` cycles after ``scan_en`` falls. For exactly one
capture pulse, ``scan_en`` is raised again 5 to 8 cycles after it fell,
inside the blank period. The netlist scan simulation runs both sequences
from each of the four divider states. In both test modes every memory is disabled, and its read
data is replaced by a test register loaded from its write data, so that the
logic around it is tested by scan.

Scan channel ``c`` runs from ``scan_in[c]`` through chain ``c`` of the top and
of slices 0, 4, 1, 5, 2, 6, 3 and 7 to ``scan_out[c]``. Where it passes from
one phase to the next, a lockup latch holds the bit for half a phase period.
A shift moves every chain one place on each ``test_ph0`` cycle, so a pattern
needs as many phase periods as the longest channel holds flops.

Slice ports
-----------

Every slice port is registered inside the slice and at its column hub in the
top. Credits flow against each stream: a sender keeps a count of the free
places at the receiver and the receiver returns one pulse a place.

=============== ===== ===== =====================================================
port            dir   width meaning
=============== ===== ===== =====================================================
clk             in    1     core clock, or the column's test phase
ring_clk        in    1     ring clock, or the column's test phase
rst_n           in    1     raw core reset; synchronized inside
ring_rst_n      in    1     raw ring reset; synchronized inside
test_mode       in    1
scan_en         in    1
scan_in         in    8
scan_out        out   8
slice_id        in    3     tied at the top
req_valid       in    1
req_op          in    1
req_fp          in    93    fingerprint bits 95:3
req_tag         in    10
req_addr        in    40
req_credit      out   1     a place in the slice's input queue was freed
rsp_valid       out   1
rsp_tag         out   10
rsp_status      out   2
rsp_addr        out   40
rsp_credit      in    1     a place at the hub was freed
ar_valid        out   1
ar_id           out   8
ar_addr         out   40
ar_credit       in    1
wb_valid        out   1
wb_id           out   8
wb_addr         out   40    bucket address plus 16 times the home slot
wb_entry        out   128
wb_credit       in    1
r_valid         in    1     R beats of every slice, broadcast
r_id            in    8
r_data          in    256
r_resp          in    2
r_last          in    1
b_valid         in    1     B responses of every slice, broadcast
b_id            in    8
b_resp          in    2
ring_in_*       in          the packet fields above, on ``ring_clk``
ring_out_*      out         the packet fields above, on ``ring_clk``
=============== ===== ===== =====================================================

After its core reset a slice withholds its credits for ``req`` and gives them,
8 in all, once it is enabled and initialized. The slice leaves its core reset
holding 4 credits for ``rsp``, 2 for ``ar`` and 2 for ``wb``, and the hub and
the top send one pulse for each place that they free.

The top's valid and ready ports are gated as soon as their reset pin falls
(Resets), but a slice's ``rsp_valid``, ``ar_valid``, ``wb_valid`` and
``req_credit`` are registers cleared at the first rising edge of ``clk`` after
its ``rst_n`` falls, and its ``ring_out_valid`` at the first rising edge of
``ring_clk`` after its ``ring_rst_n`` falls. Each of them can therefore still be
high at that edge, ``ring_out_valid`` with a finished packet's ``done`` 1.
