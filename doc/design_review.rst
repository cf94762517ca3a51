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
      one cycle apart. The second fill reaches P3 while the single                                                                       each, interleaved returns); pipeline model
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
DR-07 A long waiting list is released while every slice streams    high     The walk reserves a place before each row read and P0 counts ``miss_storm`` (long list under a hit
      hits, so the walk overfills the response queue. BIST in               the reservations. BIST starts only before the first enable   stream), ``bist``
      mid-traffic shares the way port with late fills.                      after a reset, and the zero-initialization follows.
DR-08 The divider has no reset and ``scan_en`` drives the clock    high     The divider is reset by ``rst_n``, ``scan_en`` is registered scan simulation through shift, capture and
      selects directly, so a change of ``scan_en`` while two                on ``test_clk``, and the column clocks are gated off while   shift from every divider state (not yet
      phases are high gives some columns an extra edge.                     the selection changes. The tester waits 16 cycles.           built)
DR-09 One bit of a dirty way flips. The tag still matches, so a    high     A way with odd parity is invalid everywhere, never hits and  ``errors`` (an injected bit in every
      lookup returns a corrupted address, or the way is written             is never written back. PARITY_ERRORS counts it, and          field)
      back over good data.                                                  PARITY_INJECT inverts a chosen bit of the next way write.
DR-10 Cell bars of 48,000 and 30,000 would let synthesis pass at   medium   The ``cells`` settings are 32,000 and 20,000, so the bars    first synthesis of each level
      three times the estimates.                                            fall at twice the estimates.
DR-11 Per-slice read-request and write-back buses give the spine's high     Read requests and write-backs merge column by column in      top floorplan and global route
      busiest cut about 2,300 nets, which M4 and M6 cannot carry            registered stages, R and B are one bus each, and responses
      in 70 um.                                                             return on one bus per column. The cut is about 1,250.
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
      slot 0 and returns A1, which an acknowledged insert
      replaced.
DR-16 An insert to set S is in P1 when a fill of another           high     The set term of the admission rule applies to fills too, so  ``fill_insert``; pipeline model
      fingerprint of S is injected. The fill reads the set before           a fill waits while an insert to its set is in P1 or P2.
      the insert's write, takes the same invalid way and
      overwrites the acknowledged insert.
DR-17 A core reset hits while the ring holds its request for the   high     The core side comes out of reset with an abort flag and      ``core_reset`` (reset during the ENABLE
      ENABLE write. After release the core completes the access             answers a request already high with an error and no access.  write)
      and runs enabled with the reset index base.
DR-18 Four places are free and three hits are in P1 to P3. P0      high     The walk takes a place only beyond the ``k`` promised to     ``miss_storm`` (long list under a hit
      admits a fourth, then the walk takes a place, and one                 requests in P1 to P3, and P0 admits nothing while the walk   stream); pipeline model
      response has none, since P1 to P3 cannot stall.                       waits.
DR-19 Dirty lines sit in the ways when BIST is started on an idle  high     BIST_START is accepted only while the slice has not been     ``bist`` (start refused after an enable)
      slice. The march and the zero-initialization destroy them,            enabled since its core reset.
      and a later lookup returns an older address from the index.
DR-20 In capture every macro is disabled and drives X, so the tag  medium   In both test modes each memory wrapper replaces the read     scan capture simulation on the final
      compare and parity logic behind the way SRAMs cannot be               data by a register loaded from its write data, so scan       netlist (not yet built)
      tested by scan.                                                       controls and observes that logic.
===== ============================================================ ======== ============================================================ ==========================================

Review of the first full pass
-----------------------------

The runs of both levels through sign-off (slice R06 and R08, top R11) were
read for causes before closure. Each finding names the stage where the
fault is made, and is fixed there.

===== ============================================================ ============================================================ ==========================================
id    failing case                                                 fix                                                          run that shows it
===== ============================================================ ============================================================ ==========================================
RV-1  The slice's ECO rerouted every net and lost 137 ps of setup  The tree stage takes out the chains and feeds each gate from R25: sign-off setup +20.5 ps and hold
      (R06 -37.6 ps, R08 -174.7 ps). It also took out the tree     the tree net that brings its flops to the mean. Shift repair +6.3 ps in every mode and corner (R15a
      builder's delay chains ahead of clock gates and repaired     frees the gates' SE pins. Repair on global routes keeps 45   and R17b: hold met, setup -1.2 and -20.6
      test-mode hold (-289.1 ps) that the pre-route repair never   ps of setup margin. The ECO repairs on extracted parasitics  ps)
      saw, since a gate whose SE is held at 1 passes no rising     in sessions of its own (extract, repair, route), repairs the
      edge in the timer.                                           touched nets again on their global routes, and routes only
                                                                   the nets it touched.
RV-2  Clock-pin slew reached 253 ps in the slice and 150.1 ps at   The slice's leaf clusters are at most 20 um across and 16    R25: slice clock pins 34.5 ps, data pins
      the top against 60 ps. A gate's flops lie scattered, and its sinks. A data net over its slew limit on its global route is 315.4 ps; top R23 131.2 ps on ten
      40 um leaf clusters carried 100 to 166 um of wire. Data pins split before the ECO routes it.                              register clock pins, open
      reached 455 ps after the ECO's reroute.
RV-3  The slice's functional IR drop was 2.37% against 0.6%, all   The macro grid puts M5 straps at 1.08 um over each way SRAM  R17b: 0.441% (VSS) and 0.502% (VDD) before
      at the waiting-list register file, a 6 um wide macro that    and at 0.54 um over each register file, tied to the M6       its ECO
      met one strap of each supply.                                straps. Each macro's clock buffer stands under a pair of M5
                                                                   straps, not at a row's cut end.
RV-4  The hold-buffer share was judged per mode, where the rule    The specification and the figure count every mode's hold     R25: slice 4.42%; top R20 7.37%, open
      counts every mode's buffers together (top 9.65%, slice       buffers together. The slice's chains are stitched again in   until the top's final build
      9.01%).                                                      clock order after the tree (4,124 functional buffers in a
                                                                   first tree of this build, 1,018 after).
RV-5  At the top the test phases reach column 0's clock mux about  The test clock controller is placed by the floorplan, and    open (next top build)
      120 ps after clk's tree does: the phase gates stood near     the phase nets are built as clock nets.
      column 1, and repair buffered their nets as data.
RV-6  Flat timing left 41,052 gated flops untimed in shift, read   Untimed endpoints are counted and fail, a clock or mode      flat run on R08 and R11 (nothing untimed)
      no path as 0.0 ps, and gave -231.1 ps test-mode hold without without a path fails, and the budgets count from the top's
      a cause.                                                     own registers. The -231.1 ps was top outputs timed against a
                                                                   budget counted from a slice's macro pin.
RV-7  Port-register skew at the top was 66.4 ps against 55.6 ps on Leads of 10 ps, judged on the extracted layout.              R20 on R15a's views: 50.6 ps, none over
      439 registers, from 35 ps port leads set on placement
      estimates.
RV-8  The slices' flops sat +1.4 to +49.8 ps from the top's mean,  A column delay of cells and of wire pairs, solved at both    R20 +30.3 ps on the western columns; R23
      and a column chain met 10 ps at one corner only.             corners. The top's flops are delayed after their mux where a open
                                                                   column cannot be early enough, and the column cells'
                                                                   threshold voltages are set on the final extraction.
RV-9  The slice's rtl check failed on the reset synchronizer's     The reset synchronizer's and the two-flop synchronizer's RTL R15a: the rtl check passes
      body, whose first flop holds the inverse of the RTL register registers are named and held as their bodies hold them, and
      of its name.                                                 the write-back issue registers no constant or duplicate bit.
RV-10 Fifteen slice inputs met logic with no buffer.               Placement buffers every input (485 buffers).                 R13
RV-11 R08's row named no commit, and R12's script was not in the   Every figure kept comes from a run of a committed tree, and  R13
      repository.                                                  the ECO is ``flow/eco.tcl``.
RV-12 ``r_id_q[4]`` into the entries' clock-gate enables and the   The flow's three attempts (ECO margins, repair on global     R25: sign-off setup +20.5 ps, every
      P1 tag to P2 address path missed after the ECO.              routes, SLVT gates on failing enables) met the enable path   enable met (R22 -87.4 ps on one endpoint
                                                                   on global routes and missed it after detailed routing (R15a  through two hold cells)
                                                                   -1.2, R17a -14.2, R17b -20.6 ps). The ID decoded ahead of
                                                                   the pin register (R19) was reverted. The beat match's result
                                                                   is registered and updates its entry a cycle later (R22), and
                                                                   the ECO moves hold cells off failing setup paths on the
                                                                   routed layout.
RV-13 The top's sign-off IR figure (1.593%) was fed over the M9    Sign-off's sources come from the bump plan, and power is     R20 on R15a's views, from the bumps:
      straps along their whole length, not from bumps on a 50 um   read over the workload's mixed load. The rows beside the     0.438% (VDD) and 0.588% (VSS); R18 28.9%
      pitch, and over the whole run.                               slices lie under the core straps (a keep-out of four rows).
RV-14 Flat timing missed hold into the slices' port registers by   The views were written without the slice's wires, since the  R15a's views written again: -39.7 ps at
      56 ps more than the top's sign-off on the slice's views (R20 extraction was not read back into the timer. The abstract    the same pin; R23 on R21's new views
      -52.8 against +3.2 ps), and the top's tree was balanced on a script now writes the extraction as SPEF and reads it back
      clk insertion of 148.8 ps where the extracted slice has      before the timing model. The 5% derate inside the slice,
      233.7 ps.                                                    about 12 ps of hold, stays outside the model and is judged
                                                                   by flat timing.
===== ============================================================ ============================================================ ==========================================
