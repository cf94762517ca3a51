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

![slice after its ECO](runs/img/slice_r15_eco.png)

The slice after its ECO (run R15a): way SRAMs and register files in blue,
flops orange, other cells grey.

**Status: not signed off.** The slice was rebuilt on its frozen outline
(R15a: synthesis to global routing on commit 0548c3a, the ECO on commit
784042d, whose settings commit 094844f restores). Its sign-off passes every
check but three: setup misses by 1.2 ps on one clock-gate enable driven from
the registered request ID, eight data pins reach 328 ps of slew against
320 ps at the fast corner, and the static IR drop is 0.668% against the
slice's 0.6% share. Hold is met in every mode and corner, and the clock
checks (clock-pin slew and port-register skew), DRC, LVS, equivalence,
crossings, the rtl check and the die goal now pass. The top still stands
at R11 on R08's slice views; a trial on R13's views (R16) tried the ring
clock balance and the ECO script that now serves both levels, and found
what the top's next build must change. The open items are in
`signoff/pending` and below. The RTL was frozen at commit f00bf86; the
changes since, each with its reason, are listed in the specification (RTL
freeze). Every figure below names its run, and each run record gives its
commit.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| lookup-hit rate | 100% of cycles | 100% (`hit_rate_pct`) | bench `+test=workload` |
| uncontended hit latency | at most 10 cycles | 8 cycles | bench `+test=workload`, `+test=hits` |
| slice cells (synthesis) | 48,000 bar, 24,000 estimate | 33,814 | R13 |
| top cells of its own (synthesis) | 30,000 bar, 15,000 estimate | 27,162 | R07 |
| miss-status entries | 12 to 20 | 12 | R01 |
| slice setup, slow corner, sign-off | 0 | -1.2 ps on 1 endpoint (R13 -1.5 ps on 2, R08 -174.7 ps on 75) | R15a |
| slice hold, every mode and corner, sign-off | 0 | met (R13 -20.6 ps on 1, R08 -33.6 ps on 20) | R15a |
| top setup and hold, sign-off on the slice's Liberty view | 0 | setup met; hold func -11.0 ps (60 endpoints, fast corner), shift and capture -65.4 ps (up to 53) | R11 |
| top and slices, flat timing in OpenSTA, nothing untimed | 0 | func setup -174.7 ps inside the slices; hold func -33.6 ps (fast); shift and capture -55.4 ps from the top into the slices | R08 and R11, flat run |
| detailed-routing violations | 0 | slice 0, top 0 | R15a, R11 |
| DRC, LVS, equivalence | sign-off | passed at both levels | R15a, R11 |
| slice die | 20,650 um2 (181.008 x 113.94 um) | 20,624 um2 (181.008 x 113.94 um) | R15a |
| slice macro clocks ahead of the flops | 40 to 50 ps | 51.8, 43.9, 59.5 and 58.7 ps (sign-off's parasitics) | R15a |
| clock-pin slew, typical corner | 60 ps | slice passes; top 150.1 ps (45 of 10,192 pins over) | R15a, R11 |
| port-register skew | 55.6 ps | slice passes; top 66.4 ps on 439 of 1,287 | R15a, R11 |
| data-pin slew | 320 ps | slice 328 ps, 8 pins (fast); top 455 ps, 61 pins | R15a, R11 |
| hold buffers, all modes together | under 8% of cell area | slice 2.96%; top 9.64% | R15a, R11 |
| static IR drop | slice 0.6%, top 1.8% of the 3% limit | slice 0.668% (VSS) beside the LRU register file (R13 0.717%, R06 2.37%); top on the staggered bump array 2.23% (VSS) functional on R11's grid, 1.38% with M8 and M9 at 12.5 um (an estimate on R11 with its grid rebuilt) | R15a, R11 |
| SLVT share | at most 32% of cells | slice 15.0%, top 3.7% (routed) | R15a, R11 |
| slice utilization and aspect | 54%, 1.6:1 | 57.0% routed, 1.589 | R15a |
| top channels | at most 12 um | 4.32 um | R03 |
| scan chains | 8 a level, 72 in all | 72; the shift, capture, shift simulation passes on the routed netlists | R08, R11 |
| scan capture through the memory wrappers | patterns pass, a compare fault is caught | 215 patterns pass; both stuck values on a tag-compare net caught; 4,366 of 4,368 test-path faults detected | R08 |
| BIST on netlists | passes, and reports a memory fault | passes; reports a stuck cell in a way SRAM, the LRU and the waiting list | R08 |
| mutants caught | 26 of 30, 14 of 20 in control | top 27 and 19, slice 29 and 19 (default draws) | bench commit d23102a |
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

* The slice's last setup miss, -1.2 ps from `u_core.r_id_q[2]` into a
  clock gate's enable. It has had three ECO margins (R13, R15a, R15b). The
  ECO times the touched nets on placement estimates and routes them
  afterwards, which took back 15 ps in R15a, so the ECO needs a repair on
  the touched nets' global routes before detailed routing; the path is
  decode logic, and pre-decoding the registered ID by location in the RTL
  is the next attempt after that. The same repair would catch the eight
  slew pins, which the flow's own report after those global routes listed.
* The slice's IR drop at the LRU register file's north-west corner (0.668%
  against 0.6%), and the way SRAMs' leads, which routing moved by 4 to
  14 ps after the ECO set them.
* The top on the next slice's views, with the ring clock balance, the
  top's M8 and M9 straps at 12.5 um and the bumps as pads. The R16 trial
  found that the top's M5 supply straps end beside the northern slices' M5
  pins (118 routing violations that did not clear), and that the ECO's
  test-mode hold sessions took functional setup to -25.4 ps, so the ECO
  needs a last functional setup session. Then route, ECO, sign-off and
  flat timing. Its outline is to be the frozen 741.042 x 300.78 um.
* Synthesis keeps one test register for the four ways, since they share
  write data, so scan cannot give two ways different entries, and two
  faults on the OR into the parity result stay undetected.
* Six mutants survive the default draws, each on behaviour that the
  interface leaves free or that cannot occur (verification document).
* The release (hand-off views committed under `views/`, `[[rebuilt]]`
  entries, `signoff run --release`) waits for the closure runs.
