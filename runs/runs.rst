Runs
====

One row a run that reached a stage worth recording. Slacks are at the slow
corner in the functional mode with ideal clocks until a clock tree is built;
hold before the tree is not meaningful and is given only for completeness.
Area is the synthesized cell area with macros.

===== ============ ======== ==================== ========= ======== =========== ========== ===== ==========
run   level        commit   stage reached        WNS (ps)  TNS (ps) hold (ps)   overflow   DRC   area (um2)
===== ============ ======== ==================== ========= ======== =========== ========== ===== ==========
R01   fpc_slice    43bf70d  synthesis, 12/16/20  n/a       n/a      n/a         n/a        n/a   10,200
                            entries
R02   fpc_slice    b5c3a48  detailed placement   +91.7 *   0        -11.9       n/a        n/a   10,241
R03   fpc_top      b5c3a48  detailed placement   -152.1    -296.9   -11.8       n/a        n/a   4,328
R04   fpc_slice    f00bf86  repair on global     +5.1      0        +10.0       n/a        n/a   10,195
                            routes (func)
R05   fpc_top      3dad281  clock tree, repair   -364.4    n/a      -197.8      n/a        n/a   4,342
                            stopped
R06   fpc_slice    3f4e1ac  routed, sign-off     -37.6     -380     -289.1      n/a        0     10,195
                            (extracted)
R07   fpc_top      f9c299a  routed, GDS          -174.4    -245.9   +10.0       n/a        0     4,342
                            (global routes)
R08   fpc_slice    working  ECO on the routed    +5.0 *    n/a      +10.0       n/a        n/a   10,195
                   tree     slice, routed again
                            (not rebuildable)
R09   fpc_top      85b5335  routed, GDS          +5.5      0        +9.3        n/a        0     4,342
                            (global routes)
R10   fpc_top      e3fd101  ECO on the routed    +3.0      0        -11.0       n/a        0     4,342
                            top, routed again,
                            sign-off (extracted)
R11   fpc_top      8f0f549  tree corrected,      +23.1     0        -65.4       n/a        0     4,342
                            chains in clock
                            order, ECO, sign-off
                            (extracted)
R13   fpc_slice    58ed459  closure flow, ECO on -1.5      -2.9     -20.6       none       0     10,241
                            touched nets,
                            sign-off (extracted)
R15a  fpc_slice    784042d  frozen outline, ECO  -1.2      -1.2     +7.7        none       0     10,241
                            in six sessions,
                            sign-off (extracted)
R15b  fpc_slice    cfc44ee  ECO margins 25 ps    -33.7     -299.4   n/a         none       0     10,241
                            and 20%, sign-off
                            slack only
R16   fpc_top      0548c3a  trial on R13's       -25.4     -107.5   +10.0       n/a        118   4,342
                            views, routed, ECO
                            repairs (estimates)
R17a  fpc_slice    70da7cb  R15a's repaired      -14.2     -67.0    met         none       0     10,241
                   (ECO)    layout, repair on
                            global routes,
                            sign-off (extracted)
R17b  fpc_slice    c9c9c30  macro buffers under  -20.6     -118     met         none       0     10,241
                   (ECO)    the straps, tree
                            stage on, sign-off
                            (extracted)
R18   fpc_top      c214aeb  on R15a's views,     met       0        met         none       363   4,342
                            grid clear of the
                            slice pins, ECO,
                            sign-off (extracted)
R19   fpc_slice    f9ea34d  R's ID decoded at    -60.3     -518     met         none       0     10,162
                   (ECO)    the pin, sign-off
                            (extracted)
R20   fpc_top      d0c9997  trees for test_clk   met       0        met         none       0     4,342
                   (ECO)    and the lockup
                            clocks, all nets
                            routed after the
                            ECO, sign-off
                            (extracted)
R21   fpc_slice    665893d  R17b's layout, way   -20.6     -118     met         none       0     10,241
                   (ECO)    leads set on the
                            routed extraction,
                            sign-off (extracted)
R22   fpc_slice    78c3dcc  beat match           -87.4     -87.4    -3.6        none       0     10,285
                            registered, ECO,
                            sign-off (extracted)
R23   fpc_top      5c36ed4  on R21's views with  -4.0      -15.7    -19.7       none       0     4,342
                            wires, delay after
                            the top's mux,
                            routed (ECO's
                            extraction)
R24   fpc_slice    bed7077  R22's layout, hold   +15.1     0        +3.2        none       0     10,285
                   (ECO)    cells moved and
                            slew split on the
                            routed extraction,
                            sign-off (extracted)
R25   fpc_slice    a9f3fcc  from synthesis with  +20.5     0        +6.3        none       0     10,285
                   (ECO     the committed flow,
                   14529aa) gate trim in the
                            tree, sign-off
                            (extracted)
R26   fpc_slice    78c3dcc  area trials on R22's n/a       n/a      n/a         n/a        n/a   10,285
                            stage databases
R27   fpc_top      9d98abf  R23's layout, hold   +5.3      0        +5.8        none       0     4,342
                   (ECO)    cell taken off its
                            own hold path,
                            sign-off timing
                            (extracted)
R28   fpc_top      5c2f66a  from synthesis on    +7.3      0        +7.4        none       113   4,342
                   (ECO     R25's views, ECO,
                   7aac493) sign-off without DRC
                            (extracted)
R29   fpc_slice    7aac493  R25's routing, ECO   +20.5     0        +6.3        none       0     10,285
                            with the wider leads
                            search, sign-off
                            (extracted)
R30   fpc_slice    23ca588  area trials on R25's +45.3     0        +10.1       none       n/a   10,285
                            placement to global
                            routes (global
                            routes, T1)
R31   fpc_slice    7962532  from synthesis after +16.3     0        +4.1        none       0     10,284
                   (ECO     the ring target's
                   36bd82d) change, ECO,
                            sign-off (extracted)
R32   fpc_top      ca178d0  trial on R31's views +3.9      n/a      +3.3        none       0     4,322
                            before its ECO,
                            routed, ECO
                            (extracted)
R33   fpc_top      7962532  on R31's views,      +10.0     0        +4.8        none       187   4,322
                   (36bd82d routed, ECO, first
                   and      sign-off stopped
                   d49de09) (extracted)
R34   fpc_slice    f0f91a2  R31 built again from +16.3     0        +4.1        none       0     10,284
                            a clean folder, ECO,
                            views (ECO's last
                            extraction)
R35   fpc_slice    09cdb1f  R34 built again from +16.3     0        +4.1        none       0     10,284
                            a clean folder, ECO,
                            views (ECO's last
                            extraction)
R36   fpc_slice    048855e  R35 built again from +16.3     0        +4.1        none       0     10,284
                            a clean folder, ECO,
                            views, sign-off
                            (ECO's last
                            extraction)
R36   fpc_top      048855e  on R36's views,      +0.2      0        +10.0       none       0     4,322
                            routed, ECO not
                            ended (global
                            routes)
===== ============ ======== ==================== ========= ======== =========== ========== ===== ==========

\* R02: with ``slice_id`` at 0 ps; -152.8 ps with the committed 667 ps
budget on that static tie. R08: extracted parasitics in the flow before
rerouting, hold judged with ``test_mode`` and ``scan_en`` free.

From R04 on, slacks are with propagated clocks. R04's figures are those of
its global-route repair. Its global routes completed without error, but the
overflow was not printed (the stage runs the router without -verbose), so the
column says n/a; the global-route repair writes a congestion report only
when there is overflow, and none was written for R06 or R07. R06's slacks are
sign-off's on the extracted layout (TNS is the sum over the 34 missing
endpoints); R07's are the flow's on global routes, its sign-off run being
unfinished at this landing. R09's are the flow's on global
routes, R10's sign-off's in the functional mode (its test-mode hold is
-96.5 ps), R11's sign-off's over every mode (its functional hold is
-11.0 ps). R13's are sign-off's over every mode (TNS is the sum
over the two missing setup endpoints, hold is one scan input in the test
modes); its global routes had no overflow. The DRC column counts the
detailed router's own violations. R08 ran on a working tree whose ECO
script was not committed as run, so its figures cannot be rebuilt.
R15a's are sign-off's over every mode; synthesis to global routing ran on
commit 0548c3a and the ECO on 784042d. Commit 094844f has the same
settings; its rebuild's ECO touched the same 40 cells and 75 nets, and the
routed DEF came out byte for byte the one that R15a's sign-off read. R15b's are from
a sign-off run stopped after its timing checks. R16's are the flow's own
after its ECO's repairs, on placement estimates for the touched nets; its
routing ended with 118 violations. R17a and R17b are sign-off's over every mode, with
``-D layout`` naming their build folders. R17a's ECO sessions after the
test modes ran on a copy of R15a's repaired layout with commit 70da7cb's
script as finally written; R17b's stages up to routing ran on commit
70da7cb's flow, and its ECO's last sessions with the script of commit
c9c9c30. R18's synthesis to routing ran on commit c214aeb and its ECO on
70da7cb's script; its slacks are sign-off's over every mode, and the DRC
column counts the ECO's detailed-routing violations (its whole route had
none). R19's synthesis ran on commit 1fb4d48, its placement to routing on
f9ea34d, its ECO's sessions up to routing on 665893d's script and the last
two on 69c2685's; its slacks are
sign-off's over every mode (the setup TNS over 26 endpoints). R20's ECO ran
on commit 665893d's script, and its slacks are sign-off's over every mode.
R21 is R17b's layout with the ECO's last two sessions run on a copy of it,
the extraction on commit 26a948a's script and the leads session on
665893d's; its slacks are sign-off's over every mode. R22 ran from synthesis to its ECO
on commit 78c3dcc in a clone; its slacks are sign-off's over every mode.
R23's placement ran on commit 2084feb and its tree to routing on 5c36ed4,
on four threads; its slacks are the ECO's first extraction of the routed
top, before any ECO edit. R24 is R22's layout with the ECO's routed_repair
session and an extraction run on a copy of it with commit bed7077's
script; its slacks are sign-off's over every mode. R23 was signed off
later (its record): setup -14.6 ps on one endpoint, hold met, DRC passed.
R25 ran from placement to routing on commit a9f3fcc and its ECO and views
on 14529aa, in a clone, with synthesis, floorplan and grid taken from R22's
folder under equal input hashes; its slacks are sign-off's over every mode.
R27 is R23's layout with the routed_repair session of commit 9d98abf run on
a copy of it; its slacks are sign-off's over every mode, with the
constraints of commit dade768.
R30's are the repair's own on global routes for its first trial (smaller
buffers in the gated subtrees), the trials' flow being commit 23ca588's
with a patch of the tree script kept in its build folder.
R29 is R25's folder with its ECO and views made again on commit 7aac493's
flow, synthesis to routing kept under equal input hashes; its slacks are
sign-off's over every mode.
R28 ran from synthesis to routing on commit 5c2f66a and its ECO on
7aac493's scripts, in a clone on four threads; its slacks are sign-off's
over every mode, from a run without DRC, LVS, IR and the bench, and its
DRC column counts the violations that the ECO's last detailed routing left.
R31 ran from synthesis to routing on commit 7962532 in a clone on four
threads, and its ECO on 7113b09 up to the route session and on 36bd82d from
there; its slacks are sign-off's over every mode. R32 ran from the floorplan
to its ECO on commit ca178d0 in a clone with its own build folder, routing
and the ECO on six threads; its slacks are the ECO's last extraction in the
functional mode.
R33 was synthesized on commit 7962532, ran from the floorplan to routing
on 36bd82d in a clone and its ECO on d49de09, whose flow files are
36bd82d's; its slacks are sign-off's over every mode from the timing
files of its second sign-off run, and its DRC column counts the
violations that the ECO's last detailed routing left.
R34 is the slice built from synthesis to its views in an empty build
folder on commit f0f91a2, on the flow's thread counts; its slacks are the
ECO's last extraction in the functional mode.
R35 is the slice built from synthesis to routing in an empty build folder
on commit 22a3a36's flow and its ECO on 09cdb1f, on the flow's thread
counts, the ECO resumed once from its eighth session; its slacks are the
ECO's last extraction in the functional mode.
R36 is the slice built from synthesis to its views in an empty build
folder on commit 048855e, on the flow's thread counts, the ECO resumed
once from its sixth session; its slacks are the ECO's last extraction in
the functional mode, and its views are those released in views/. The
top of R36 is the top on those views from its floorplan, on 048855e's top
flow; its slacks are those of the repair on global routes.
