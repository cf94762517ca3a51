Verification
============

The testbench ``fpc_tb`` drives one ``fpc_top``, instantiated as ``dut``
without parameter overrides, at its ports alone. It was written from the
interface document and the specification, and it checks every response, every
AXI4 transfer, every ring packet and the flash bus against a reference model in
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
``ring_clk`` and 2.5 ns for ``test_clk``. The ring and test clocks start at
offsets taken from ``+seed``, so their phase against ``clk`` differs between
runs and drifts within a run. Every random choice comes from the bench's own
generators seeded by ``+seed`` (1 by default), so a run repeats exactly.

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
ports in ``rst_n``           from the second edge after ``rst_n`` falls: ``dp_req_ready``,
                             ``dp_rsp_valid``, ``m_axi_arvalid``, ``m_axi_awvalid``, ``m_axi_wvalid``,
                             ``m_axi_rready``, ``m_axi_bready`` are 0
ports out of reset           ``m_axi_rready`` and ``m_axi_bready`` are 1 from the ninth edge after
                             ``rst_n`` rises
ports in ``ring_rst_n``      ``ring_out_valid`` is 0 from the second ring edge after the fall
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

============================ =====================================================================================
plusargs                     drives and checks
============================ =====================================================================================
``+test=workload``           512 lines (two in each of 32 sets a slice) cached by inserts; 1,200 lookup hits
                             offered every cycle, printing ``FIGURE hit_rate_pct`` (accepted per cycle over
                             the window, goal 100, checked at 100); one uncontended hit per slice, printing
                             ``FIGURE hit_latency_cycles`` (exactly 8 expected, limit 10); then 6,000
                             requests offered every cycle, three in ten lookups of new fingerprints (misses),
                             the rest lookups and inserts of the cached lines, with the flash bus toggling
``+test=hits``               an insert and a lookup hit at exactly 8 cycles on every slice, and a hit on a
                             freshly filled line; 300 lookup hits to slice 5 and 400 spread over all slices,
                             each accepted in consecutive cycles; inserts to one slice at one per two cycles
                             and to one set at one per three, within 2 cycles over 90 to 120 acceptances
``+test=collisions``         one set back to back; one fingerprint back to back; five lookups merged onto a
                             held read (one read, answered in order); inserts merged onto a held read
                             (STORED before the read returns, lookups before them get the bucket, later ones
                             the insert); lookups and an insert on a fingerprint whose write-back waits for
                             B; stale copies below the home slot ignored, also after the cache's own
                             write-back; two fingerprints with one home slot both written back (either
                             image accepted, lookups follow it); G replacing F's home slot after F's
                             write-back (F ABSENT); four random sequences checking the LRU victims
``+test=fill_insert``        sixteen cases: a held read of G is released so that its beats land from 6
                             cycles before to 9 cycles after the acceptance of an insert of F to the same
                             set, with the set empty or with one free way; both F and G must stay
``+test=miss_storm``         all 12 entries of slice 6 held, 4 more misses wait with no thirteenth read,
                             56 hits to other slices answered meanwhile, IDLE 0 then 1; two entries with
                             three waiters each whose last beats arrive one cycle apart, in two orders; 20
                             lookups on one entry released under 400 hits to the same slice, then under
                             hits to all slices
``+test=errors``             SLVERR on either beat (both lookups ERROR, READ_ERRORS 1); SLVERR with two
                             inserts on the list (lookups ahead ERROR, later ones the insert, then a hit);
                             SLVERR on a write-back (WB_ERRORS 1, the index answers); PARITY_INJECT on
                             bits 127, 126, 125, 124, 101, 63, 40, 39, 20 and 0 of an insert (ARM clears,
                             the lookup misses and reads again, no write-back, PARITY_ERRORS as modelled),
                             on a fill, and on a dirty way replaced by the next insert
``+test=core_reset +seed=1`` ``rst_n`` for 40 ns in random traffic; a request offered from the first cycle
                             after it and a RESET_SEEN read in the first ring cycle; RESET_SEEN set on all
                             nodes; configuration read back as reset; nothing accepted before the top is
                             enabled; a 300 ns reset during which RESET_SEEN reads 1 and cannot be cleared
                             and core registers refuse; ``rst_n`` 2 to 7 ring cycles after a write of
                             slice 0 CTRL.ENABLE, after which the slice stays disabled (CTRL 0,
                             WAS_ENABLED 0, a request to it unanswered) until ENABLE is written again
``+test=ring_reset +seed=2`` ``ring_rst_n`` for 40 ns at every ring cycle of one access while requests keep
                             running; the packet in flight never returns; a write sent during the reset and
                             one sent in the first ring cycle after it are lost; an access in the third
                             ring cycle works; configuration, enables and counters kept
``+test=both_resets +seed=3`` both resets together for 40 ns, twice, from random traffic with a packet in
                             flight; the packet never returns; a write in the first ring cycle after is
                             lost; RESET_SEEN set; start-up and traffic again
``+test=bist``               register map (ID, read-only and unmapped addresses, masks, BUCKET_BITS above
                             20, RESET_SEEN and counter writes, a node that does not exist); BIST_START
                             refused after an enable and before INIT_DONE; after a core reset, BIST on
                             slice 3 while seven slices carry traffic: BIST_BUSY, refused while busy,
                             BIST_DONE within 3,456 cycles, BIST_FAIL 0, INIT_DONE again, then traffic on
                             slice 3; BIST_DONE clear after the next core reset
``+test=random +seed=11``    6,000 requests over 24 dense sets (up to six fingerprints each, so lines are
                             evicted, written back and read again) and 300 sparse fingerprints, with
                             random gaps, offers withdrawn or changed while not ready, and random memory
                             timing changed twice; error counters read during traffic and 0 at the end
``+test=random +seed=12``    the same with another seed
============================ =====================================================================================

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
=============== ==================================================================================

DR-10 and DR-12 concern size and floorplan and are judged by the synthesis and
placement runs R01 to R03. DR-11 needs the top's global route, which has not
run. DR-08, DR-13 and DR-20 need the scan shift and
capture simulation on the final netlists and the hold-buffer figures after
routing, which are not built yet, so nothing covers them so far.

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

All twelve runs pass on the RTL of commit 53a5922 and together take 26 seconds
of run time (the Verilator build takes about four minutes). ``signoff run
--only bench`` passes at both levels, with ``hit_rate_pct`` 100 and
``hit_latency_cycles`` 8 from the workload run.

Two faults of the bench itself were found against the RTL and fixed. The bench
drove the design's inputs with nonblocking assignments at the clock edge, and
because the design's clocks pass through its clock muxes, the registers behind
them took some of the new values at that same edge; the top node then served a
CTRL write with the next cycle's fields. Inputs now reach the design 100 ps
after the bench's edge. The ring-reset sweep released one of its resets exactly
on a ``ring_clk`` edge, which moved its first-cycle packet to the third edge,
where the design rightly serves it; that release now falls mid-cycle.

The first draw of mutants caught 20 of 30 over all modules and 11 of 20 in
control logic, against bars of 26 and 14. The survivors sit in BIST of slices
6 and 7, LRU forwarding of slices 1 and 7, the LRU policy of slice 0, the bucket
size of slice 5, the write-back arbiter of slice 3, the miss-status head and
B decode of slices 3 and 4, a write-back merge queue of hub 3, and a reset
synchronizer of slice 1. Each directed case runs on one or two slices, which
probably explains most of them; that reading has not been checked mutant by
mutant. Better tests for each survivor are the next work.

The four-state simulation passes (``1 passed, 0 failed``) and fails as it
should (``0 passed, 1 failed``) when ``dp_req_ready`` is driven by a flop
without reset. Coverage has not been measured.

Readings of the documents
-------------------------

Where the documents leave a choice, the bench takes the following reading.

* A read of RESET_SEEN reaches a ring-domain register, so it is served in the
  first ring cycle after ``rst_n`` ends. It may instead fail with error 1 under
  the rule that a packet reaching its node within three ring cycles of the
  release sees the core in reset; a success must read 1.
* A way whose parity is odd counts in PARITY_ERRORS even when its valid bit is
  the inverted one.
* When an ENABLE write meets a core reset, the packet must return with done 1.
  Error 0 is accepted only because the write may have completed before the
  reset, which clears ENABLE anyway; the slice must read CTRL 0 afterwards.
* The insert rates are checked within 2 cycles over the measured window, once
  the slice's 8 credits are in use.
