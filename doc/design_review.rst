Design review
=============

The plan was reviewed twice before the RTL, from the requirements and the plan
alone. Each finding below is a failing case worked through the plan, with the
fix now in the specification and the test or run that covers it. Severity is
high for a wrong result, a deadlock or an unmeetable target, and medium
otherwise. Bench runs are named by their ``+test`` argument, listed in the
verification document.

First review
------------

===== ============================================================ ======== ============================================================ ==========================================
id    failing case                                                 severity fix, or reason for none                                      covered by
===== ============================================================ ======== ============================================================ ==========================================
DR-01 Two entries, each with waiters, get their last read beats    high     Only one fill is in P1 to P3 or in the walk at a time.       ``miss_storm`` (two entries, three waiters
      one cycle apart. The second fill reaches P3 while the single                                                                   each, interleaved returns); pipeline model
      walk is still reading the first list, and one list's
      responses are lost.
DR-02 A cold cache misses until the miss file is full. A request   high     The fill has its own injection register, overtakes a held    ``miss_storm``; both protocol models
      then waits in P0 for an entry, and the fill that would free           request and is exempt from the resource terms.               (deadlock)
      one cannot pass it. The slice deadlocks.
DR-03 Insert hits to one set run at one per three cycles and to    medium   None. An insert needs a read and a write of the single-port  ``hits`` (lookup-hit rate, insert rates),
      different sets at one per two, against one request a cycle.           way SRAM. The rate requirement is met by lookup hits, and    ``workload`` (``hit_rate_pct``)
                                                                            the insert rates are specified.
DR-04 The latency table left out the hop from the column hub to    medium   Table corrected to 8 cycles. The input and response queues   ``hits`` (exactly 8 on every slice),
      the slice pin register, and an unbypassed queue adds more.            and every top queue are bypassed when empty.                 ``workload`` (``hit_latency_cycles``)
DR-05 F at A1 sits in slot 0 and is later written back at A2 into  medium   A bucket read matches the home slot alone. Two write-backs   ``collisions`` (stale copy in a lower
      its home slot 2. A later miss takes the lowest matching slot          of different fingerprints to one slot are order free.        slot); message model
      and returns the superseded A1.
DR-06 A core reset alone returns the index base and B to their     high     The core stays disabled until the ring sets ENABLE, and      ``core_reset`` (traffic offered before and
      reset values, and after the zero-initialization the slice             RESET_SEEN records the reset. Each reset has a minimum       after the enable)
      writes back to the reset base.                                        length.
DR-07 A long waiting list is released while every slice streams    high     The walk reserves a place before each row read and P0        ``miss_storm`` (long list under a hit
      hits, so the walk overfills the response queue. BIST in               counts the reservations. BIST starts only before the first   stream), ``bist``
      mid-traffic shares the way port with late fills.                      enable after a reset, and the zero-initialization follows.
DR-08 The divider has no reset and ``scan_en`` drives the clock    high     The divider is reset by ``rst_n``, ``scan_en`` is registered scan simulation through shift, capture and
      selects directly, so a change of ``scan_en`` while two phases         on ``test_clk``, and the column clocks are gated off while   shift from every divider state (not yet
      are high gives some columns an extra edge.                            the selection changes. The tester waits 16 cycles.           built)
DR-09 One bit of a dirty way flips. The tag still matches, so a    high     A way with odd parity is invalid everywhere, never hits and  ``errors`` (an injected bit in every field)
      lookup returns a corrupted address, or the way is written             is never written back. PARITY_ERRORS counts it, and
      back over good data.                                                  PARITY_INJECT inverts a chosen bit of the next way write.
DR-10 Cell bars of 48,000 and 30,000 would let synthesis pass at   medium   The ``cells`` settings are 32,000 and 20,000, so the bars    first synthesis of each level
      three times the estimates.                                            fall at twice the estimates.
DR-11 Per-slice read-request and write-back buses give the spine's high     Read requests and write-backs merge column by column in      top floorplan and global route
      busiest cut about 2,300 nets, which M4 and M6 cannot carry in         registered stages, R and B are one bus each, and responses
      70 um.                                                                return on one bus per column. The cut is about 1,250.
DR-12 Six macros and about 5,500 scan flops do not fit a 165 x 103 medium   The outline is derived from the first synthesis at 54%.      placed utilization of the slice
      um slice at 54%.
DR-13 The macro inputs of a slice need 50 ps of hold at every      medium   The macros are clocked 40 to 50 ps ahead of the flops, delay hold-buffer area after routing (not yet
      corner, which alone exceeds 8% of the cell area in hold               cells may fix hold, and the top's tree reaches each slice    run)
      buffers.                                                              early by its insertion delay.
DR-14 An AXI4 read error with an insert merged into the list gave  medium   The error reaches only the lookups ahead of the first insert ``errors`` (read error with an insert in
      ERROR to lookups queued after the insert, whose value is              in the list.                                                 the list)
      known.
===== ============================================================ ======== ============================================================ ==========================================

Second review
-------------

===== ============================================================ ======== ============================================================ ==========================================
id    failing case                                                 severity fix, or reason for none                                      covered by
===== ============================================================ ======== ============================================================ ==========================================
DR-15 Another writer left F at A1 in slot 0. F is inserted at A2,  high     A bucket read matches the home slot alone, and every writer  ``collisions`` (G replaces F's home slot);
      written back to its home slot 2, and G with the same bucket           of the index must use the home slot. F is then ABSENT, which message model
      and home slot later replaces it. A lookup of F falls back to          the lossy index allows.
      slot 0 and returns A1, which an acknowledged insert replaced.
DR-16 An insert to set S is in P1 when a fill of another           high     The set term of the admission rule applies to fills too, so  ``fill_insert``; pipeline model
      fingerprint of S is injected. The fill reads the set before           a fill waits while an insert to its set is in P1 or P2.
      the insert's write, takes the same invalid way and overwrites
      the acknowledged insert.
DR-17 A core reset hits while the ring holds its request for the   high     The core side comes out of reset with an abort flag and      ``core_reset`` (reset during the ENABLE
      ENABLE write. After release the core completes the access and         answers a request already high with an error and no access.  write)
      runs enabled with the reset index base.
DR-18 Four places are free and three hits are in P1 to P3. P0      high     The walk takes a place only beyond the ``k`` promised to     ``miss_storm`` (long list under a hit
      admits a fourth, then the walk takes a place, and one                 requests in P1 to P3, and P0 admits nothing while the walk   stream); pipeline model
      response has none, since P1 to P3 cannot stall.                       waits.
DR-19 Dirty lines sit in the ways when BIST is started on an idle  high     BIST_START is accepted only while the slice has not been     ``bist`` (start refused after an enable)
      slice. The march and the zero-initialization destroy them, and        enabled since its core reset.
      a later lookup returns an older address from the index.
DR-20 In capture every macro is disabled and drives X, so the tag  medium   In both test modes each memory wrapper replaces the read     scan capture simulation on the final
      compare and parity logic behind the way SRAMs cannot be               data by a register loaded from its write data, so scan       netlist (not yet built)
      tested by scan.                                                       controls and observes that logic.
===== ============================================================ ======== ============================================================ ==========================================
