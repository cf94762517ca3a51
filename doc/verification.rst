Verification
============

The testbench ``fpc_tb`` drives one ``fpc_top``, instantiated as ``dut``
without parameter overrides, at its ports alone. It follows the interface
document and the specification, and it checks every response, every AXI4
transfer, every ring packet and the flash bus against a reference model in
every run. Each run is selected by plusargs and ends with ``BENCH PASS`` as its
last line, or prints ``BENCH FAIL`` with the cycle and the case and stops with
``$fatal``.

Bench units
-----------

================ =============================================================================
module           role
================ =============================================================================
``fpc_tb``       clocks, resets, the flash bus, port checks in reset, and the runs
``fpc_tb_model`` reference model: fingerprint map, index image, cache model, random streams
``fpc_tb_mem``   AXI4 slave over the index image, with its own protocol and content checks
``fpc_tb_ring``  ring host: one packet at a time, checks what returns
``fpc_tb_req``   request driver and scoreboard
================ =============================================================================

The reference model is a class inside ``fpc_tb_model``, because Verilator
expands every module task and function at each call site and the bench would
not compile in reasonable time otherwise. For the same reason the ring host
serves all accesses from one process.

Clocks run at ``+period_ns`` for ``clk`` (1.111 ns by default), 10 ns for
``ring_clk`` and 2.5 ns for ``test_clk``, and ``clk`` and ``ring_clk`` are held
low during the test protocol at the start of two runs. The ring and test
clocks start at offsets taken from ``+seed``, so their phase against ``clk``
differs between runs and drifts within a run. Every random choice comes from
the bench's own generators seeded by ``+seed`` (1 by default), so a run
repeats exactly.

Inputs reach the design 100 ps after the bench's clock edge. The design's
clocks pass through its clock muxes, so a value driven exactly at the edge
would race the registers behind them. Both resets fall 10 ps into every run
rather than starting low, so that the asynchronous resets act on registers
that gate-level runs start at random.

The ``miss_storm`` run sets BUCKET_BITS to 20, so every address bit of a bucket
read and a write-back comes from the fingerprint. Runs that set BUCKET_BITS per
slice take it from the list 0, 15, 20, 5, 10, 19, 3 and 12, turned by one place
from run to run. Over the runs every bit of the register is then both set and
clear on every slice. Every directed case that depends on a slice's own logic
runs on all eight slices, because each slice instance is a separate mutant
site.

Reference model
---------------

The model answers each request in acceptance order, as the interface document
defines the results. An insert returns STORED and becomes the fingerprint's
value. A lookup returns the latest insert of its fingerprint, or else what the
index image holds in the fingerprint's home slot: PRESENT with the address when
that slot is valid, has even parity and carries the tag, and ABSENT otherwise.

This is exact as long as no two live fingerprints share a bucket and home slot
and no error loses a value. The bench allocates fingerprints so that this
holds everywhere outside the directed collision and error cases, which model
the loss themselves. After a core reset, and after a directed loss, the model
takes each value from the index image again.

The index image is a byte array addressed like DRAM. Each fingerprint's home
slot is planted with one of: a matching entry, a matching entry with dirty set,
a matching entry with valid clear, a matching entry with odd parity, another
tag, or zeros. Slots that no live fingerprint owns get random bytes, and some
buckets get valid copies of the fingerprint with older addresses in slots below
its home slot.

Directed cases also keep a model of the cache contents of the sets they use:
ways, dirty and parity state, and the segmented-LRU bits of the interface
document (Cache policy). From it the bench predicts which victims are written
back and how many steps PARITY_ERRORS counts, and compares the write-backs seen
with the prediction as a set.

Checks in every run
-------------------

============================ ==========================================================================
subject                      check
============================ ==========================================================================
responses                    exactly one per accepted request, with its tag; status and address equal
                             the model's answer; address 0 unless PRESENT; a tag with nothing
                             outstanding fails; no response older than 20,000 cycles is missing
latency                      requests marked as uncontended answer exactly 8 cycles after acceptance:
                             ``dp_rsp_valid`` is seen at the ninth edge after the accepting edge
waiting lists                lookups merged onto one bucket read are answered in acceptance order
AXI4 reads                   arlen 1, arsize 5, arburst 1, 64-byte aligned, inside the slice's index
                             (INDEX_BASE and BUCKET_BITS), the bucket of a fingerprint sent to that
                             slice, entry number below 12, at most one read open per ID, address
                             stable until its handshake
AXI4 write-backs             awvalid and wvalid rise together, the next starts after both handshakes,
                             awlen 0, awsize 4, awburst 1, wlast 1, the 16 strobes of the slot's
                             half, the entry in both halves, valid 1, dirty 0, even parity, written
                             to the home slot of its own tag, with an address inserted for that
                             fingerprint, at most one write open per ID
ring                         each packet returns once with its own write, node and address, a write
                             with its data; a packet that returns when none is in flight fails
flash bus                    ``fw_out`` equals ``fw_in`` of two edges earlier at every edge from the
                             third, resets included; every bit of ``fw_in`` toggles with probability
                             one half each cycle
flash bus in capture mode    from 100 edges after entry, ``fw_out`` is one of the last 48 values of
                             ``fw_in`` and changes within 30 edges
ports in ``rst_n``           1 ps after ``rst_n`` falls and at every edge while it is low: ``dp_req_ready``,
                             ``dp_rsp_valid``, ``m_axi_arvalid``, ``m_axi_awvalid``, ``m_axi_wvalid``,
                             ``m_axi_rready``, ``m_axi_bready`` are 0
ports out of reset           ``m_axi_rready`` and ``m_axi_bready`` are 1 from the ninth edge after
                             ``rst_n`` rises, in functional mode
ports in ``ring_rst_n``      ``ring_out_valid`` is 0 1 ps after the fall and from the second ring edge after it
end of run                   every request answered and the interconnect idle for 48 cycles
============================ ==========================================================================

The memory model answers with random ready on AR, AW and W, random read and
write latency, reads reordered and their beats interleaved between IDs with
the two beats of one burst in order, and B reordered between IDs. Directed
cases can hold a read or a write response, place read beats on chosen cycles,
and answer SLVERR on a chosen beat or write. The memory is reset with
``rst_n`` and forgets every open transaction then.

Runs
----

============================= =====================================================================================
plusargs                      drives and checks
============================= =====================================================================================
``+test=workload``            512 lines (two in each of 32 sets a slice) cached by inserts; 1,200 lookup hits
                              offered every cycle, printing ``FIGURE hit_rate_pct`` (accepted per cycle over
                              the window, goal 100, checked at 100); one uncontended hit per slice, printing
                              ``FIGURE hit_latency_cycles`` (exactly 8 expected, limit 10); then 6,000
                              requests offered every cycle, three in ten lookups of new fingerprints (misses),
                              the rest lookups and inserts of the cached lines, with the flash bus toggling
``+test=hits``                An insert and a lookup hit at exactly 8 cycles on every slice, and a hit on a
                              freshly filled line. 300 lookup hits to slice 5 and 400 spread over all slices,
                              each accepted in consecutive cycles. On every slice, inserts at one per two
                              cycles, inserts to one set at one per three and insert hits at one per two,
                              each within 2 cycles over 60 acceptances. Then BUCKET_BITS 1 to 20 on every
                              slice, each with a bucket read and a write-back of lines whose top index bit
                              is set, in fresh sets.
``+test=collisions``          One set back to back and one fingerprint back to back. Five lookups merged onto
                              a held read (one read, answered in order). Inserts merged onto a held read
                              (STORED before the read returns, lookups before them get the bucket, later ones
                              the insert). On every slice, lookups and an insert on a fingerprint whose
                              write-back waits for B, with a held miss of another set taking the free wait
                              row first. Stale copies below the home slot ignored, also after the cache's
                              own write-back. Two fingerprints with one home slot both written back (either
                              image accepted, lookups follow it). G replacing F's home slot after F's
                              write-back (F ABSENT). On every slice and for each way, a set filled, that way
                              promoted and aged, and three new lines, some requests spaced so that the LRU
                              row is read and not forwarded. On every slice, 48 random steps over two sets
                              whose requests alternate. Both check the write-backs and the number of bucket
                              reads predicted by the LRU model.
``+test=fill_insert``         sixteen cases: a held read of G is released so that its beats land from 6
                              cycles before to 9 cycles after the acceptance of an insert of F to the same
                              set, with the set empty or with one free way; both F and G must stay
``+test=miss_storm``          All 12 entries of slice 6 held, 4 more misses wait with no thirteenth read, 56
                              hits to other slices answered meanwhile, IDLE 0 then 1. Two entries with three
                              waiters each whose last beats arrive one cycle apart, in two orders. 20 lookups
                              on one entry released under 400 hits to the same slice, then under hits to all
                              slices. Every entry of every slice held, with AR closed while the reads queue,
                              then an insert and a lookup merged onto each entry, the 96 reads released in
                              random order, and every fingerprint looked up again after its fill. The same
                              with bits 30:11 of each fingerprint inverted, without the merges. All 32 wait
                              rows of every slice in use over six entries, with two more lookups a slice
                              waiting for a row, released in random order. Twelve write-backs on every slice
                              held at B, with AW and W closed while they queue, and B returned in random
                              order. On every slice, three lists of 12 lookups released one after another
                              under hits to that slice and to the other slice of its column.
``+test=errors``              On every slice, SLVERR on either beat (both lookups ERROR, READ_ERRORS counts
                              each failed read), SLVERR on the first beat alone in each of the 12 miss-status
                              entries in turn (READ_ERRORS 12), and on a write-back (WB_ERRORS 1, the index
                              answers). SLVERR with two inserts on the list (lookups ahead ERROR, later ones
                              the insert, then a hit). PARITY_INJECT on bits 127, 126, 125, 124, 101, 63, 40,
                              39, 20 and 0 of an insert, rotated over the slices (ARM clears, the lookup
                              misses and reads again, no write-back, PARITY_ERRORS as modelled). On every
                              slice, a line with an inverted address bit inserted into each of the four
                              ways. PARITY_INJECT on a fill, and on a dirty way replaced by the next insert.
``+test=core_reset +seed=1``  ``rst_n`` for 40 ns in random traffic. A request offered from the first cycle after
                              it and a RESET_SEEN read in the first ring cycle, which must return done 1, error 0
                              and the value 1. RESET_SEEN set on all nodes, and the configuration of every slice
                              read back as reset. Nothing is accepted before the top is enabled. A 300 ns reset
                              during which a RESET_SEEN read returns 1 and a write of 1 has no effect, both with
                              done 1 and error 0, and core registers refuse. ``rst_n`` 2 to 7 ring cycles
                              after a write of CTRL.ENABLE to each slice, and 0 to 2 after one to the top. The
                              write returns done 1 with either error, since the core may have acknowledged it
                              before the reset, and the node stays disabled (CTRL 0, and for a slice WAS_ENABLED 0
                              and a request to it unanswered) until ENABLE is written again. For each of the nine
                              nodes, ``rst_n`` falls after a ``clk`` edge and just before a ``ring_clk`` edge, and
                              a packet reaching the node two ring cycles later must fail at once (done 1, error 1)
                              while ``rst_n`` is still low.
                              Then a read of INDEX_BASE_LO on slice 3 and of the top's ID, each under a 40 ns
                              ``rst_n`` that falls in the middle of one ``clk`` cycle, once for each of the 55
                              cycles (60 ns) after the packet reaches its node, the slice's register written with a
                              new value before each read. Every packet must return with done 1, and with error 1 or
                              with error 0 and the value from before the reset, and both outcomes must occur at
                              each node. Slice 3 is then configured and serves 60 requests.
``+test=ring_reset +seed=2``  ``ring_rst_n`` for 40 ns at every ring cycle of one access while requests keep
                              running; the packet in flight never returns; a write sent during the reset and
                              one sent in the first ring cycle after it are lost; an access in the third
                              ring cycle works; configuration, enables and counters kept
``+test=both_resets +seed=3`` The test protocol in shift mode (below), then both resets together for 40 ns, twice,
                              from random traffic with a packet in flight; the packet never returns; a write in the
                              first ring cycle after is lost; a RESET_SEEN read in the third ring cycle returns
                              done 1, error 0 and the value 1; RESET_SEEN set; start-up and traffic again
``+test=bist``                The test protocol in capture mode (below), then the register map (ID, read-only and
                              unmapped addresses, RESET_SEEN writes, a node that does not exist), and on every
                              slice the masks of INDEX_BASE, BUCKET_BITS above 20, PARITY_INJECT read back, a
                              counter write, and WAS_ENABLED kept when ENABLE is cleared. BIST_START refused after
                              an enable and before INIT_DONE. After a core reset, BIST on slice 3 while seven
                              slices carry traffic (BIST_BUSY, refused while busy, BIST_DONE within 3,456 cycles,
                              BIST_FAIL 0, INIT_DONE again, then traffic on slice 3). BIST_DONE clear after the
                              next core reset. BIST on all slices at once, then traffic. In capture mode, the top
                              ID read and BIST_FAIL set on every slice, because every memory is bypassed. A shift
                              of 400 cycles and back, each change of ``scan_en`` showing one blank ``test_ph0``
                              cycle as a pause of ``fw_out`` of at least 14 edges, then functional mode and
                              traffic.
``+test=random +seed=11``     6,000 requests over 24 dense sets, three on each slice (up to six fingerprints
                              each, so lines are evicted, written back and read again), and 300 sparse
                              fingerprints, with random gaps, offers withdrawn or changed while not ready,
                              and random memory timing changed twice. Error counters are read during traffic
                              and all three are 0 at the end on every slice.
``+test=random +seed=12``     The same with another seed.
============================= =====================================================================================

The handshake of a ring access lasts five ring cycles from the packet's
arrival at its node to the fall of the synchronized acknowledge, so the reset
sweep of ``core_reset`` covers it with one ring cycle to spare. In zero-delay
simulation a packet whose result changes under the ring side's capture still
returns with error 1, so the sweep finds such a fault only through the ring
node's assertion that ``xing_rdata`` and ``xing_error`` do not change while the
synchronized acknowledge is high. The sweep reaches the targets of slice 3 and
the top, at one phase of ``ring_clk`` against ``clk`` for each seed.

Every ring reset of ``ring_reset`` is released between ``ring_clk`` edges.
A release exactly on an edge moves the packet sent in the first ring cycle
after it to the third edge, where the design rightly serves it.

The ``bist`` and ``both_resets`` runs begin with the test protocol of the
interface (Test modes), before their functional reset. ``test_mode`` is 1 from
time 0, with ``scan_en`` 0 in ``bist`` (capture) and 1 in ``both_resets``
(shift). ``test_clk`` runs at 2.5 ns, ``clk`` and ``ring_clk`` are held low
and every functional input is idle. Both resets are low for 100 ns and then
high for 2 us, in which each phase pulses 200 times. No phase pulses while
``rst_n`` is low, so the slices are never reset there, and the run fails if an
assertion of the RTL needs a functional reset. In capture mode ``fw_in`` is
held at a constant that ``fw_out`` must carry at the end, which shows that
``test_ph0`` pulsed. In shift mode nothing at the ports shows it, because in a
netlist ``fw_out`` carries chain data. Then ``scan_en`` falls, both resets
fall, the clocks start, ``test_mode`` falls 20 ns later and the run's own
100 ns reset follows. RTL runs start from zeros, so the protocol finds only an
assertion that fails from that state.

Review findings
---------------

=============== ==================================================================================
finding         run and case
=============== ==================================================================================
DR-01           ``miss_storm``, two entries with three waiters each, last beats one cycle apart
DR-02           ``miss_storm``, every entry of slice 6 busy with misses waiting behind
DR-03           ``hits``, insert rates; ``workload``, ``hit_rate_pct``
DR-04           ``hits``, exactly 8 cycles on every slice; ``workload``, ``hit_latency_cycles``
DR-05           ``collisions``, stale copies below the home slot
DR-06           ``core_reset``, traffic offered before and after the enable
DR-07           ``miss_storm``, long list under hit streams; ``bist``, BIST while others run
DR-09           ``errors``, parity injection in every field
DR-14           ``errors``, read error with inserts on the list
DR-15           ``collisions``, G replaces F's home slot
DR-16           ``fill_insert``
DR-17           ``core_reset``, reset during the ENABLE write
DR-18           ``miss_storm``, long list under a hit stream to its own slice
DR-19           ``bist``, BIST_START refused after an enable
DR-20           ``make netlist-capture`` and ``make netlist-capture-fault`` on the routed slice
=============== ==================================================================================

The other findings are judged outside the bench. DR-10 and DR-12 concern
size and floorplan and are judged by synthesis and the slice's placed
utilization, and DR-11 by the top's floorplan and global route. DR-08 is
judged by the netlist scan simulation (Scan) and DR-13 by the hold buffer
share (see Physical flow, Figures outside sign-off).

Four-state simulation
---------------------

``tests/four_state/run.sh`` compiles ``fpc_top`` with ``tb/fpc_x_tb.sv`` in
Icarus (``iverilog -g2012``) and runs it. The bench holds every input at a
known value, applies both resets for 100 ns, and then checks at every ``clk``
and ``ring_clk`` edge for 500 ns that ``dp_req_ready``, ``dp_rsp_valid``,
``m_axi_arvalid``, ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_rready``,
``m_axi_bready`` and ``ring_out_valid`` are neither X nor Z. Its last line is
``1 passed, 0 failed`` or ``0 passed, 1 failed``, and the script exits non-zero
on failure. The build goes to ``build/four_state`` unless ``BUILD_DIR`` is set.
The bench passes on the RTL and fails as it should (``0 passed, 1 failed``)
when ``dp_req_ready`` is driven by a flop without reset.

Netlist simulations
-------------------

Two gate-level simulations run the top's netlist with the slice netlist linked
into its eight instances. Their cell models are written at run time from the
Liberty functions of the kit's LVT, RVT and SLVT libraries by
``tests/netlist/cells.tcl``. Liberty gives the clock gate no function, so
``tests/netlist/fpc_nl_cells.sv`` models it, together with empty tap, filler
and decap cells. The macros take the bench's memory models. Both benches
build with Verilator (``--binary --timing``, four build threads) and are
therefore two-state, with zero delay.

BIST
~~~~

``tests/netlist/run_bist.sh SLICE TOP`` builds and runs ``fpc_nl_bist_tb``
with ``clk`` at 1.111 ns, ``ring_clk`` at 10 ns and ``test_mode`` 0. The bench
drives the ring itself, one packet at a time, and ends with ``BENCH PASS`` or
``BENCH FAIL`` after the errors it printed.

================ ==============================================================================
step             check
================ ==============================================================================
reset            both resets low for 100 ns; the top's ID reads 0x46504301
before BIST      every slice reads INIT_DONE with BIST_BUSY, BIST_DONE, BIST_FAIL and
                 WAS_ENABLED 0, and CTRL 0; nothing is enabled, so every slice holds its
                 request credits
start            BIST_START written to slices 0 to 7 in turn; slice 7 then reads BIST_BUSY and
                 refuses a second start with error 1
result           every slice reads BIST_DONE and INIT_DONE with BIST_FAIL 0; slice 0 within
                 3,456 cycles of its start
after BIST       ENABLE on every slice and the top; per slice an insert returns STORED and a
                 lookup of it PRESENT with the address; BIST_START is refused; STATUS reads
                 IDLE and WAS_ENABLED
throughout       ``dp_req_ready`` 0 until the top is enabled, no bucket read or write-back,
                 every packet returns to ``ring_out`` with its own fields and ``done`` 1
================ ==============================================================================

``run_bist.sh --stuck SLICE TOP`` forces bit 77 of the read data of way 2 in
slice 5 to 1 and must fail with BIST_FAIL on slice 5 alone. The build is kept
in ``build/netlist/bist`` while its sources are unchanged, so the second mode
runs in seconds.

Scan
~~~~

``tests/netlist/run_scan.sh SLICE TOP SLICE_CHAINS TOP_CHAINS`` builds and
runs ``fpc_nl_scan_tb`` and then compares its trace with
``tests/netlist/scan_check.py``. The chain files are the ones that the scan
step writes for each level, with each chain's flops in order from its scan
input.

The bench holds ``test_mode`` at 1, ``clk`` and ``ring_clk`` low and every
data input at 0, runs ``test_clk`` at 400 MHz and applies ``rst_n`` and
``ring_rst_n`` for 100 ns with ``scan_en`` at 1. A phase period starts at each
rise of column 0's clock at the slice pins, and is a shift or a capture period
by the sequenced scan enable at slice 0's ``scan_en`` pin. After each rise the
bench puts a random bit on every ``scan_in``, and for each period it writes
the bits that the rise took and ``scan_out`` as it stood just before the rise.
It checks the column clocks of every period:

* in shift, columns 1, 2 and 3 rise exactly once, 2.5, 5 and 7.5 ns after
  column 0;
* in capture, every column rises exactly once, together with column 0;
* no column rises in a blank period.

The sequence is two loads' worth of shifts, then a capture from each of the
four divider states followed by as many shifts as the longest channel holds
flops plus 16, and then the same four states once more. For a capture,
``scan_en`` falls 0.3 ns after the rise of ``test_ph0`` or after one of the
three ``test_clk`` edges that follow it. In the first four it rises again in
the blank period that the change causes, which gives exactly one capture
period, and the bench fails otherwise. In the last four the bench keeps to the
16 cycles of the interface document, with ``scan_en`` low for 16 ``test_clk``
cycles and then high for 16 before it counts shifts. That gives three capture
periods from every state.

``scan_check.py`` builds each channel from the chain files: the top's chain
``c``, then chain ``c`` of slices 0, 4, 1, 5, 2, 6, 3 and 7. In the netlist,
flattened by Yosys, the first flop of each chain must be fed from the last
flop of the previous one, or from ``scan_in[c]``, through buffers, inverters
and lockup latches, and ``scan_out[c]`` from the last flop of slice 7's
chain. The inversions on the way fix each flop's polarity. The script then
follows the trace period by period:

* every ``scan_out`` bit that left a shifted-in bit equals the bit taken
  exactly the channel's length of shift periods before, with the channel's
  inversion;
* at each capture edge, the value of every scan flop's D is evaluated from the
  loaded state over the netlist's cells, with their Liberty functions in three
  values (0, 1, unknown), the data inputs at 0, ``test_mode`` 1, the macros'
  outputs unknown, and the flops outside the chains unknown apart from the
  controller's selection register at capture. A flop takes D when every clock
  gate on its clock path is enabled, and keeps its value otherwise;
* every ``scan_out`` bit that left a captured bit equals that prediction;
* no scan flop may capture an unknown, which stands for an X in the unload,
  since the simulation itself cannot show one.

The run fails on any difference, on a clock error in the bench, on a channel
that does not join up, and when no capture is compared.

Scan capture through the memory wrappers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In test mode each way wrapper returns its test register in place of the
macro's read data (specification, Test). ``tests/netlist/run_capture.sh SLICE
SLICE_CHAINS`` uses this to test the tag compare and parity logic of P2 by
scan. It simulates ``fpc_slice`` alone with ``fpc_nl_capture_tb``: ``test_mode``
1, both resets high, every data input 0, and ``clk`` and ``ring_clk`` taken
from one 100 MHz tester clock. The cells, the build and its limits are those
of the other netlist simulations.

``tests/cases/capture_patterns.py`` writes the 215 patterns of
``tests/cases/capture_patterns.txt``, and the script fails when the file
differs from its output. A pattern gives fingerprint bits 95:3 for the P2
request register and a 128-bit entry for the way test register. The expected
results follow from the entry format of the interface document. A way hits
when the entry's valid bit is 1, its 128 bits have even parity and its tag
(bits 124:40) equals fingerprint bits 95:11. The parity error is the odd
parity of the entry, and the hit address is the entry's bits 39:0 on a hit
and 0 otherwise.

=============== ======= ======================================================================
group           count   entry against the request
=============== ======= ======================================================================
hit             10      valid, even, same tag; random fields, then every tag and address bit 0,
                        then every bit 1
random          24      random, one in three with the request's tag, random valid and parity
valid, parity   11      the request's tag with valid 0 (even and odd), and a valid even entry
                        with bit 127, 126, 125, 124, 82, 40, 39, 20 or 0 inverted
tag bit         170     valid and even, the tag different in one bit; every bit once as 1
                        against 0 and once as 0 against 1
=============== ======= ======================================================================

``tests/netlist/capture_vectors.py`` turns the patterns into tester cycles
with the chain file. It finds the flops by name (``u_core.p2_fp[i]_reg``,
``g_way[w].u_way_ram.bypass_q[i]_reg``, ``u_core.p3_hit[w]_reg``,
``u_core.p3_bad_any_reg`` and ``u_core.p3_hit_addr[i]_reg``), takes each one's
polarity from the chain file, loads 0 into every other flop, and stops when
one of them is on no chain. A flop of the kit stores its D or SI and drives
QN, so the loaded bit is the register's value. The cycles begin with a flush,
random bits shifted in and out without a capture and compared in full, which
proves the length and inversion of every chain. Each pattern then takes as
many shifts as the longest chain holds flops, one capture edge with
``scan_en`` 0, and its unload while the next pattern shifts in. The hit of
each way, the parity error and the 40 bits of the hit address are compared,
9,675 captured bits and every bit of the flush, and the run fails on any
difference.

The four way wrappers share one write data bus, so their test registers
always hold the same value, and synthesis keeps a single copy
(``g_way[3].u_way_ram.bypass_q``). Every pattern therefore gives all four
ways the same entry and expects the same result from each. The script loads
every copy that the chain file lists.

For the fault runs the nets of the logic cone in front of the four hit flops
and the parity error flop are traced from their D pins back to flops, macro
outputs and ports. Each net is put in one of three groups by what feeds it:
the test path (a request or test register flop), the macro read data, or the
mode select (``test_mode`` and its buffers). The script then writes a copy of
the netlist in which every chosen net is cut from its driver and fed through
a saboteur. The net is held at 0 or at 1 when the bench's fault index selects
one of its two faults, and follows its driver otherwise. Verilator's
``force`` is not used, because a forced net between inlined cells does not
follow its driver and fails fault-free patterns.

``run_capture.sh --fault`` holds one net of way 1's compare at 0 and then
at 1. The net is the smallest one that joins tag bit 37 of the request
(``p2_fp[45]``) with bit 77 of the entry. The run passes only when the
patterns detect both faults. ``run_capture.sh --coverage`` injects both
faults on a draw of test-path nets (``FAULT_SAMPLE``, 200, or every one with
0) and of the other nets (``FAULT_OTHERS``, 10), runs the patterns up to the
first difference for each fault, and writes a summary with every undetected
fault to ``coverage.txt``. A fault that disturbs a shift is detected by the
flush. The coverage run fails only when a simulation fails or a fault has no
result.

BIST with memory faults
~~~~~~~~~~~~~~~~~~~~~~~

``tests/netlist/run_bist_fault.sh SLICE`` builds ``fpc_nl_bist_fault_tb``,
which simulates ``fpc_slice`` alone in functional mode as node 5, with
``clk`` at 1.111 ns and ``ring_clk`` at 10 ns. The bench applies both resets
for 100 ns, reads STATUS through the ring until INIT_DONE, writes
BIST_START, and reads STATUS until BIST_DONE and INIT_DONE are both set. It
runs four times, and the script passes only when every run reads BIST_FAIL as
expected.

=============== ============================================================ ==========
run             fault                                                        BIST_FAIL
=============== ============================================================ ==========
``none``        none                                                         0
``way_cell``    way 2 SRAM, row 173, bit 77 stuck at 0                       1
``lru_cell``    LRU register file, row 40, bit 3 stuck at 1                  1
``wait_cell``   waiting-list register file, row 17, bit 45 stuck at 0        1
=============== ============================================================ ==========

A stuck cell is written into the macro model's storage after every ``clk``
edge, so it holds from one write to the next read.

Running the netlist simulations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make netlist-bist`` and ``make netlist-scan`` run the two scripts on the
netlists named by ``NETLIST_SLICE`` and ``NETLIST_TOP`` and on the chain files
named by ``NETLIST_SLICE_CHAINS`` and ``NETLIST_TOP_CHAINS``, with the final
netlists and ``build/LEVEL/scan_chains.json`` as defaults. Outputs go to
``build/netlist/bist`` and ``build/netlist/scan``. Run directly, each script
builds in ``BUILD_DIR`` when it is set.

``make netlist-capture``, ``make netlist-capture-fault``, ``make
netlist-capture-coverage`` and ``make netlist-bist-fault`` take the slice
netlist and chain file from the same two variables. Their outputs go to
``NETLIST_CAPTURE_DIR`` (``build/netlist/capture``) and
``NETLIST_BIST_FAULT_DIR`` (``build/netlist/bist_fault``), and
``NETLIST_FAULT_SAMPLE`` and ``NETLIST_FAULT_OTHERS`` set the draw of the
coverage run. The capture runs keep one build of the netlist and one of its
copy with saboteurs.

Neither simulation has delays or parasitics, so neither says anything about
timing, and neither shows X. The scan run does not check the top's test clock
controller, the lockup latches or the reset synchronizers as storage, since
they are outside the chains, nor the functional clocks in test mode, which it
holds low. Its patterns are random, so it gives no fault coverage. The BIST
run starts every slice at once from one reset and covers neither BIST during
traffic nor a reset during BIST, which the RTL bench covers.

Netlist results
~~~~~~~~~~~~~~~

The scan and BIST runs were made on the final top of R33 with the slice of
R31, and the slice's own runs on the slice of R36 after its ECO, each with
the chain files of its build.

=============================================== ===========================================================
run                                             result
=============================================== ===========================================================
scan (R33, R31)                                 pass, 71,861 periods with 16 capture edges, 59,431
                                                shifted and 458,184 captured bits compared, none differ,
                                                none unknown
BIST (R33, R31)                                 pass
capture (R36)                                   pass, 215 patterns
capture ``--fault`` (R36)                       pass, both stuck values on the tag-compare net detected
BIST fault (R36)                                pass, BIST_FAIL with each memory fault and not without one
capture ``--coverage``, every test-path net     4,366 of 4,368 test-path faults detected, 0 of 34 on macro
and 20 others (R08)                             read data, 1 of 6 on the mode select
capture ``--coverage``, defaults (R08)          402 of 402 test-path faults, 0 of 16 on macro read data, 1
                                                of 4 on the mode select
capture ``--coverage``, defaults (R36)          399 of 400 test-path faults, 0 of 20 on macro read data
=============================================== ===========================================================

Each run fails as it should on a broken input:

=============================================== ===================== =====================================
input                                           netlists              result
=============================================== ===================== =====================================
``run_bist.sh --stuck``                         scan step's, both     BIST_FAIL on slice 5 alone
                                                levels
two flops of slice chain 3 swapped in the chain scan step's slice     45 bits differ
file
capture patterns without the 170 tag bit        routed slice (R08)    the stuck-at 0 of ``--fault``
patterns                                                              undetected
BIST fault run with the D pin of                routed slice (R08)    BIST_FAIL 0 with every fault
``u_bist.fail_reg`` tied to 0
=============================================== ===================== =====================================

The logic cone of the hit and parity error flops holds 2,770 nets (R08):
2,184 on the test path, 512 macro read data outputs and 74 nets of the mode
select. A fault in the compare is found only by its own tag bit pattern, so
the coverage run over every test-path net takes 47 minutes in four
processes on a loaded machine (R08). ``make netlist-capture-coverage`` therefore draws 200
test-path nets and 10 others by default.

Two test-path faults stay undetected, stuck-at 0 on the nets (``_30258_``
and ``_30259_`` in R08) that carry the parity errors of ways 0 and 1 and of
way 2 into the OR that loads ``p3_bad_any``. Every way holds the same entry
in test mode, so when one way has odd parity all four have it, and the
other inputs of the OR hide the fault. For the same reason the patterns
cannot test anything that needs the ways to differ, such as the hit address
of one way among several or the victim choice, and neither is observed. The
macro read data is selected away in test mode, and the mode select is held
at its test value, so faults there are left to BIST and to functional runs,
which read through the same multiplexers. No fault run shows that coverage.
In two-state simulation a disabled macro reads 0, which hides a select stuck
at its functional value in most bits. The readers of the LRU and
waiting-list test registers are not targeted.

The draw of R36 leaves one more undetected, stuck-at 1 on ``_30932_``,
the output of an AND2x2 that reaches only the parity result. Why the
patterns miss it has not been traced.

A BIST build takes about 7 minutes and a scan build 11 to 13 minutes. The
scan simulation takes 4 to 7 minutes and its reference about 3. The capture
and BIST fault builds take about 2 minutes, and their simulations seconds.

Bench runs on netlists
~~~~~~~~~~~~~~~~~~~~~~

Sign-off also runs the bench on the netlists of each level. In a netlist
with scan chains, a shift in test mode loads chain data into every flop,
port registers included, so the dedup, AXI4 and ring outputs carry
chain data until both resets have fallen. The memory model, the scoreboard
and the ring host ignore them from the first shift until then.

At the top the same shift reaches the slices' pins, and only the slices'
chains take it, so the top's gate-level runs take the routed slice's
netlist without tap cells as the slice's model (``make
slice-logic_netlist``). The function checks in CI read the slice as RTL and
do not build that netlist.

Running
-------

The bench files are every ``tb/fpc_tb*.sv`` after the RTL and the memory
models. A manual build and run from the repository root::

   verilator --binary --timing -Wno-fatal --top-module fpc_tb -j 4 \
     --Mdir build/bench -o fpc_tb_sim \
     $(find rtl -name '*.sv' | sort) tb/models/*.sv tb/fpc_tb_*.sv tb/fpc_tb.sv
   build/bench/fpc_tb_sim +test=collisions +period_ns=1.111

Status
------

All twelve runs pass. Together they take 36 seconds of run time at the top
and 31 seconds in the slice configuration, both measured while other jobs
loaded the machine, and the Verilator build takes about six minutes.
Sign-off's bench group passes at both levels (R31 for the slice, R33 for
the top), with ``hit_rate_pct`` 100 and ``hit_latency_cycles`` 8 from the
workload run.

The default draws of mutants stand as follows.

========== ================ ===================== ==============================
level      all (bar 26)     control (bar 14)      survivors
========== ================ ===================== ==============================
top        26 of 30 (R22)   19 of 20 (R22)        the first five below
slice      29 of 30 (R29)   19 of 20 (R29)        the last two below
========== ================ ===================== ==============================

The survivors have these causes.

========================================= ==========================================================================
mutant                                    why no run fails
========================================= ==========================================================================
write-back arbiter order, slice 3         only the order of write-backs changes, which the interface leaves free
``keep[11]`` and BUCKET_BITS bit 0, slice 5 11 <= 7 + B holds for B exactly when it holds for B with bit 0 cleared,
                                          so the mutant is equivalent (checked for all 32 values of B)
phase 3 enable of the test clock          only the phase of column 3 stops, which clocks nothing in capture
                                          mode, and shift mode needs the scan chains of the netlist
``stage1`` of the ring reset synchronizer slice 7's node leaves ring reset one ring edge early, while every node
without reset, slice 7                    ahead of it is still in reset and sends nothing, and it holds no packet,
                                          so no output changes (reasoned from the RTL, not proved)
merge without the hit term, slice 0       a request cannot hit while an entry holds its fingerprint, because an
                                          entry's line is never in the cache
fill arbiter order, slice                 only the order of waiting fills changes, which the interface leaves free
B accepted in any entry state, slice      it differs only for a B response to an entry with no write-back
                                          outstanding, which AXI4 does not allow and the interface does not define
========================================= ==========================================================================

The ring timing case of ``core_reset`` catches the stage 2 mutant of the
core reset synchronizer (slice 1).

Coverage over all twelve runs is 100% of the RTL's lines (955) and 100% of its
branches (485), with no exclusion. It counts a module's instances as one, so it
says nothing about each slice, which the mutants judge instead.

Readings of the documents
-------------------------

Where the documents leave a choice, the bench takes the following reading.

* A way whose parity is odd counts in PARITY_ERRORS even when its valid bit is
  the inverted one.
* The insert rates are checked within 2 cycles over the measured window, once
  the slice's 8 credits are in use.
