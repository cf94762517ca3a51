# Patmos-FPC

Patmos-FPC is the hot fingerprint cache of an all-flash array controller. It
answers lookups and inserts of 96-bit fingerprint prefixes from eight slices,
each a 4-way, 256-set cache with 12 miss-status entries, and reads and writes
a lossy index of 64-byte buckets in DRAM over one AXI4 master. The top steers
requests, collects tagged responses, runs a 100 MHz register ring through the
slices and carries a 272-bit flash write-data bus from west to east. The kit
is ASAP7 and the core clock is 900 MHz. The slice (`fpc_slice`) is a hardened
partition with six SRAM macros; the top (`fpc_top`) places eight of them about
a horizontal spine.

![slice after its ECO](runs/img/slice_r31_eco.png)

The slice after its ECO (run R31): way SRAMs and register files in blue,
flops orange, other cells grey.

**Status: the slice is signed off on the current RTL; the top is not.**
The last finished slice layout is R36 (commit 048855e), built from an
empty folder, which ended with `SIGNOFF PASS fpc_slice` in every mode and
corner and repeats R31's figures. The last finished top layout is R33
(built on commits 36bd82d and d49de09, recorded in b040888), routed and through its ECO on R31's slice views. It was
never given a sign-off verdict. Its one sign-off run failed the
port-register skew and stopped when the machine ran out of memory, and the
ECO's last routing left 187 violations on scan-enable nets. R33's
database no longer exists, and the top's finish stage, which sets those
port registers' clocks and routes those violations again, has not yet run
on the top. The top on R36's views repeated R33 to its routing (repair on
global routes setup +0.2 ps and hold +10.0 ps, no routing violation) and
was in its ECO when the working session ended. The flat timing, the top's
figures and the top's netlist simulations below are therefore of R33 with
R31's slice.

The top is built on the slice's views as released in `views/`, which
`make views-check` holds equal to the slice's build, so the two levels can
be built side by side. The slice took 3.1 hours to its views and the top
1.6 hours to its routing (R36), its ECO two to three more by R33's times,
and the top's sign-off takes about four, so the top can only be finished
and signed off on a machine that keeps its build folder for about nine
hours. The open items are in
`signoff/pending` and under Open work. The RTL was frozen at commit f00bf86;
the changes since, each with its reason, are listed in the specification
(RTL freeze). Every figure below names its run, and each run record gives
its commit.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| lookup-hit rate | 100% of cycles | 100% (`hit_rate_pct`) | bench `+test=workload` |
| uncontended hit latency | at most 10 cycles | 8 cycles | bench `+test=workload`, `+test=hits` |
| slice cells (synthesis) | 48,000 bar, 24,000 estimate | 34,438 (R25 34,282) | R31 |
| top cells of its own (synthesis) | 30,000 bar, 15,000 estimate | 26,908 (R07 27,162) | R31 |
| miss-status entries | 12 to 20 | 12 | R01 |
| slice setup, slow corner, sign-off | 0 | +16.3 ps | R36 (R31 the same) |
| slice hold, every mode and corner, sign-off | 0 | +4.1 ps | R36 (R31 the same) |
| top setup and hold, sign-off on the slice's Liberty view | 0 | met in every mode and corner: setup +10.0 ps, hold +4.8 ps (R28 +7.3 and +7.4 ps on the RTL before 9c3a97d; R23 setup -14.6 ps on one endpoint) | R33 |
| top and slices, flat timing in OpenSTA, nothing untimed | 0 | nothing untimed; func setup +10.0 ps, hold +4.3 ps; shift and capture hold at the fast corner -1.0 ps and -0.1 ps on two endpoints in column 0's slices, the ring node's request into the core's synchronizer (R28 -12.0 ps, R23 -47.2 ps) | R33 with R31, flat run |
| detailed-routing violations | 0 | slice 0; top 187 after its ECO's last routing, on scan-enable nets | R36, R33 |
| DRC, LVS, equivalence | sign-off | slice passes; top LVS, equivalence and rtl pass, DRC not judged on R33 | R36, R33 |
| slice die | 20,650 um2 (181.008 x 113.94 um) | 20,624 um2 (181.008 x 113.94 um) | R25 |
| slice macro clocks ahead of the flops | 40 to 50 ps | 45.7, 42.3, 44.3 and 44.5 ps on sign-off's parasitics | R36 |
| clock-pin slew, typical corner | 60 ps | slice 34.5 ps (R29; R31 passes sign-off's check); top passes sign-off's check (R33; R28 36.6 ps, R23 131.2 ps on 10 register clock pins) | R29, R31, R33 |
| port-register skew | 55.6 ps | slice 49.6 ps at the slow corner, none of 1,802 over; top 55.9 ps on 10 of 1,287, the AXI4 write-response registers behind one clock gate | R36, R33 |
| slices' flops against the top's mean flop, slow corner | within 10 ps | every slice within 2.6 ps (R20: columns 0 and 1 +20.4 to +30.3 ps) | R33 |
| data-pin slew | 320 ps | slice 315.4 ps (R29; R31 passes sign-off's check); top passes sign-off's check with the limit on every pin, the slices' input pins included (R33; R27: 824 slice input pins over, up to 770.0 ps) | R29, R31, R33 |
| hold buffers, all modes together | under 8% of cell area | slice 5.05%; top 7.37% (R28 6.87%, R11 9.64%) | R31, R33 |
| static IR drop | slice 0.6%, top 1.8% of the 3% limit | slice passes sign-off's IR check (R31; R29 0.487% at a tree buffer), 0.436% (VDD) and 0.343% (VSS) in shift (R31); top 0.590% (VDD) and 0.587% (VSS) in shift (R33), functional 0.446% and 0.641% from the bumps on R21's slice views (R23), not yet judged on R33 | R31, R29, R33, R23 |
| SLVT share | at most 32% of cells | slice 12.9%, top 4.3% | R31, R33 |
| slice utilization and aspect | 54% (within 3 points), 1.6:1 | 57.9% routed, 1.589 | R31, R25 |
| top channels | at most 12 um | 4.32 um | R03 |
| scan chains | 8 a level, 72 in all | 72; the shift, capture, shift simulation passes on the routed netlists (59,431 bits shifted in, 458,184 captured, none differ) | R33 with R31 |
| scan capture through the memory wrappers | patterns pass, a compare fault is caught | 215 patterns pass; both stuck values on a tag-compare net caught; 399 of 400 sampled test-path faults detected, one stuck-at 1 on the parity path missed (R36); 4,366 of 4,368 in full (R08) | R36, R08 |
| BIST on netlists | passes, and reports a memory fault | the slice's BIST reports a stuck cell in a way SRAM, the LRU and the waiting list, and passes without one (R36); through the ring on the top's netlist it passes (R33 with R31) | R36, R33 |
| mutants caught | 26 of 30, 14 of 20 in control | top 26 and 19 (default draws), slice 29 and 19 | bench commit 3687589 |
| coverage | 90% of lines and branches | 100% and 100% | CI |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/common` | cell wrappers: synchronizers, reset synchronizer, clock gate, clock mux, lockup latch |
| `rtl/slice` | the slice partition, its cache core, ring node, registers, march BIST and memory wrappers |
| `rtl/top` | the top: request port, column hubs, merges, AXI4 master, flash bus, test clock controller |
| `tb` | the testbench `fpc_tb`, its reference model, and the macro simulation models in `tb/models` |
| `model` | the two Murphi protocol models (`make model`) |
| `constraints` | SDC of each level in the modes func, shift and capture |
| `flow` | the OpenROAD stages, their settings by level, and the synthesis bodies of the cell wrappers |
| `scripts` | the floorplan and scan target check, the design file generator, layout pictures |
| `signoff` | the sign-off configurations, the specification's locked limits and the pending list |
| `doc` | specification, interface, integration notes, design review, verification, models, flow |
| `runs` | the run table and a record of each run that decided something |
| `views` | the slice's abstract and timing views, released by `make slice-views` from the slice's build, on which the top is built |

`design.json` and `designs/fpc_slice.json` are generated by
`scripts/design_files.py`; run it after adding or removing an RTL or bench file.

## Building and testing

The tools are those installed on the machine: Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, rumur, KLayout's Python module, and the sign-off
command `signoff`, which is the project's sign-off. Only `SIGNOFF PASS` is
signed off.

| command | what it does |
|---|---|
| `make -j 3 ci` | the test command (about 30 minutes), which `.ci/run` calls: lock, design, bench and coverage checks with the mutants at the top, lock, design and bench of the slice, the slice through detailed placement with its floorplan and scan check, the top's synthesis, `signoff run --early` on both levels, and the four-state Icarus run |
| `make slice-STAGE`, `make top-STAGE` | a level through a stage (`synth` to `gds`, see the flow document), databases in `build/LEVEL/` |
| `make gds` | both levels to GDS, the slice's views included |
| `make signoff` | both levels to GDS with their ECOs, `signoff run` on each level, then flat timing, the netlist simulations and the figures; every step runs and the target fails if one failed |
| `make slice-eco`, `make top-eco` | each level's ECO on its routed database (`flow/eco.tcl`), whose layout, views and netlists go to `build/LEVEL/eco/` |
| `make slice-views`, `make views-check`, `make views-check-test` | the slice's views released into `views/`; the released views compared with the slice's build, which the top's GDS and sign-off wait for; and the comparison shown refusing a changed view |
| `make top-finish` | the top's finish on the ECO's layout (`flow/finish.tcl`, `flow/finish_route.py`): port-register clocks, each mode and corner timed, the ECO's routing violations routed again; the top's final layout is in `build/fpc_top/finish/` |
| `make netlist-bist`, `make netlist-scan` | the BIST through the ring and the 72-chain shift simulation on the final netlists |
| `make netlist-capture`, `make netlist-capture-fault`, `make netlist-capture-coverage`, `make netlist-bist-fault` | scan capture through the memory wrappers' test registers on the slice netlist, the same with a stuck-at fault on a tag-compare net, stuck-at coverage of the compare and parity cone, and the BIST with a stuck memory cell, which it must report |
| `make figures-slice`, `make figures-top` | the figures that sign-off does not measure (SLVT share, hold buffers over all modes, utilization and clocks, shift IR drop and the IR maps) |
| `make flat-timing` | setup and hold of the whole hierarchy in OpenSTA, both levels' final netlists and parasitics linked, every mode at both corners, summary in `build/flat/` |
| `make handoff`, `make handoff-views`, `make handoff-test` | the hand-off of both levels in `build/handoff/` with sha256 sums: layouts, netlists, parasitics, the slice's views, each mode's constraints written out as numbers and read back without a warning, pin orders and the scan channels; the small views copied into `views/`; and each of its checks shown failing on a bad input |
| `make bump-sources` | the top's sign-off IR sources, written from the bump plan in `scripts/bumps.py` |
| `make model` | both protocol models, outside CI |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files, and a stage is redone when the content of its inputs changes.

## Open work

The items that are not met stand in `signoff/pending` with their figures.
The next builds, in order:

* The top from its floorplan on the released views (`make top-finish`,
  eight threads for routing and the ECO), side by side with the slice
  (`make slice-gds slice-abstract slice-logic_netlist`, four threads),
  each about 4.5 hours. Then `make views-check`, the slice's sign-off, the
  top's sign-off alone (`signoff run -j 8 --record`, about four hours with
  DRC), flat timing, figures, netlist simulations and the hand-off. The
  ECO is kept after each of its sessions, so a stopped run goes on from the
  last one. This is the first run of the finish stage on the top.
* The flat timing's hold miss of 1.0 ps in the test modes at the fast
  corner on the ring node's request into the core's synchronizer. The
  slice alone has 21.3 ps there after its ECO, and the top takes about
  22 ps from it through the derates on the slice's two separate column
  trees (R35 record). A hold margin on that pin in the slice's test modes
  is the planned fix, after the next flat run is read.
* The slice's utilization (57.9% against 57%, R31). Six trials did not
  take back the 159 um2 without losing setup or hold (R26, R30); the best,
  BUFx8 and BUFx4 in the gated subtrees, would take back about 89 um2.
* Synthesis keeps one test register for the four ways, since they share
  write data, so scan cannot give two ways different entries, and two
  faults on the OR into the parity result stay undetected.
* Seven mutants survive the default draws, five at the top and two at the
  slice, each on behaviour that the interface leaves free or that cannot
  occur, one of them by a reading of the RTL that no proof has checked
  (verification document). The top's draw is caught at 26 of 30, its bar.
* The release (the rest of the hand-off views under `views/`,
  `[[rebuilt]]` entries, `signoff run --release`) waits for the closure
  runs.
* No ECO script or metal patch has been set aside: every ECO step in
  `flow/eco.tcl` and `flow/finish.tcl` is part of the current build.
