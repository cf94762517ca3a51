R01: first synthesis of the slice and the choice of MSHR_ENTRIES
================================================================

The slice RTL of commit 43bf70d was synthesized with the flow's synthesis
script (yosys, read_slang, clock gating onto ICGx1, LVT RVT SLVT at the slow
corner, 1,111 ps) three times, with ``MSHR_ENTRIES`` set to 12, 16 and 20 by
``read_slang -G``. Nothing else differed between the three runs.

=============== ======== ======= ============ ========= ============
MSHR_ENTRIES    cells    flops   clock gates  buffers   area (um2)
=============== ======== ======= ============ ========= ============
12              33,823   5,839   64           2,170     10,200
16              39,091   6,631   76           2,446     10,900
20              43,860   7,426   88           2,721     11,500
=============== ======== ======= ============ ========= ============

Area includes the six macros (about 5,950 um2). Each entry costs about 1,250
cells and 200 flops: the 93-bit fingerprint with its compare, the bucket
result and the latest-insert address.

Decision
--------

The specification asks for the entry count within 12 to 20 that brings the
slice nearest its 24,000-cell estimate, so ``MSHR_ENTRIES`` is 12. Even at 12
the slice is 41% over the estimate, and within the size bar of 48,000 (1.5
times the ``cells`` setting of 32,000). Most of the excess lies in flops that
hold their value: ASAP7 has no enable flop, so every held register costs a
mux unless a clock gate covers at least eight bits of it.

The top's own logic came to 26,758 cells with 10,166 flops in the flow's first
top synthesis of the same RTL, against an estimate of 15,000 and a bar of
30,000. Its flops are mostly the credit-sized response places, the read-request
and write-back merge places, and the R and B broadcast stages.

Not run here: placement and timing, which are in later records.
