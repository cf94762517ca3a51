import argparse
import json
import os
import re
import sys
import tomllib

from cells import read_database

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from bumps import BUMP_PITCH_UM, BUMP_SIZE_UM, bump_sites, die_um  # noqa: E402

# The specification allows 3% per rail at 1.25 times the load, which the top's
# grid and the slice's share as 1.8% and 0.6% at the load itself.
SHARED_LIMIT_PCT = 3.0
LOAD_MARGIN = 1.25

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["fpc_slice", "fpc_top"])
parser.add_argument("database")
parser.add_argument("power", help="power of each instance, TSV from shift_power.py")
parser.add_argument("folder", help="for the voltage files and the figures")
parser.add_argument("--supply", type=float, required=True, help="VDD at the typical corner, V")
parser.add_argument("--bumps", nargs=2, metavar=("VDD_FILE", "VSS_FILE"),
                    help="bump positions as x, y, size, volts lines for analyze_power_grid")
parser.add_argument("--slice-ir", help="the slice's figures, to judge the shared limit at the top")
parser.add_argument("--connect", action="store_true",
                    help="connect the supply pins of cells added since the grid with its rules, in this session only")
args = parser.parse_args()

limit_pct = tomllib.load(open(f"signoff/{args.level}.limits.toml", "rb"))["limits"]["ir_drop_pct"]
design = read_database(args.database)
block = design.getBlock()
os.makedirs(args.folder, exist_ok=True)

# The IR solver adds the timer's own power of a cell to the power set here,
# so no cell may have a Liberty view in this session. The SRAM-Vt buffers
# give the units and no placed cell uses them.
design.evalTclString("read_liberty [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_SRAM_TT_nldm_220122.lib*]")
if any(inst.getMaster().getName().endswith("_SRAM") for inst in block.getInsts()):
    raise SystemExit("a placed cell has a Liberty view, and its power would count twice")
design.evalTclString("source $::env(PLATFORM_DIR)/setRC.tcl")

# setRC.tcl stops at M7, so the top's M8 and M9 take their resistance from
# the kit's extraction rules, the first entry of each layer's table
platform = os.environ["PLATFORM_DIR"]
named = set(re.findall(r"-layer (M\d)", open(f"{platform}/setRC.tcl").read()))
rules = open(f"{platform}/rcx_patterns.rules").read()
for metal, ohms in re.findall(r"^Metal (\d) RESOVER 0\n.*\n\S+ \S+ \S+ (\S+)", rules, re.M):
    if f"M{metal}" not in named:
        design.evalTclString(f"set_layer_rc -layer M{metal} -resistance {ohms}")
design.evalTclString(f"set_pdnsim_net_voltage -net VDD -voltage {args.supply}")
design.evalTclString("set_pdnsim_net_voltage -net VSS -voltage 0")

# cells that repair steps add have open supply pins until global_connect runs
if args.connect:
    design.evalTclString("global_connect")
    print("     supply pins connected in this session by the rules stored with the grid")
open_supply = [inst.getName() for inst in block.getInsts() for iterm in inst.getITerms()
               if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
if open_supply:
    raise SystemExit(f"{len(open_supply)} supply pins are open, such as on {open_supply[0]}, "
                     "so their cells would draw no current (global_connect was not run after they were added)")

lines = open(args.power).read().splitlines()
if not lines or lines[0] != "instance\tpower_w":
    raise SystemExit(f"{args.power} is not a power table")
total = 0.0
commands = []
for line in lines[1:]:
    name, _, watts = line.partition("\t")
    if not re.fullmatch(r"[\d.]+(e[+-]?\d+)?", watts):
        raise SystemExit(f"{args.power} has an unreadable line: {line}")
    if block.findInst(name) is None:
        raise SystemExit(f"{args.power} names {name}, which {args.database} lacks")
    commands.append(f"set_pdnsim_inst_power -inst {{{name}}} -power {watts}")
    total += float(watts)
design.evalTclString("\n".join(commands))
print(f"{block.getName()}: {len(commands)} instances, {1000 * total:.3f} mW at {args.supply} V")

bumps = {}
if args.bumps:
    bumps = dict(zip(("VDD", "VSS"), args.bumps))
elif args.level == "fpc_top":
    # the bump plan that sign-off's sources are generated from
    for net, sites in bump_sites(die_um(block)).items():
        volts = args.supply if net == "VDD" else 0.0
        bumps[net] = os.path.join(args.folder, f"{net}.bumps")
        with open(bumps[net], "w") as file:
            for x, y in sites:
                file.write(f"{x}, {y}, {BUMP_SIZE_UM}, {volts}\n")
    print(f"     {BUMP_SIZE_UM} um bumps, staggered, {BUMP_PITCH_UM} um apart for each rail, by scripts/bumps.py")
else:
    print("     fed over the supply pins")

figures = {"level": args.level, "database": args.database, "supply_v": args.supply, "power_w": total, "rails": {}}
failures = []
for net in ("VDD", "VSS"):
    source = f"-vsrc {bumps[net]}" if net in bumps else ""
    voltages = os.path.join(args.folder, f"{net}.voltage.csv")
    report = design.evalTclString(f"utl::teeStringBegin; analyze_power_grid -net {net} {source} "
                                  f"-voltage_file {voltages}; utl::teeStringEnd")
    found = re.search(r"Worstcase IR drop: *([\d.eE+-]+) V", report)
    drawn = re.search(r"Total power *: *([\d.eE+-]+) W", report)
    if not found or not drawn:
        raise SystemExit(f"analyze_power_grid gave no worst drop or power for {net}:\n{report}")
    if abs(float(drawn[1]) - total) > 0.01 * total:
        raise SystemExit(f"the grid of {net} draws {1000 * float(drawn[1]):.3f} mW of the {1000 * total:.3f} mW set")
    drop_pct = 100 * float(found[1]) / args.supply
    figures["rails"][net] = {"drop_mv": 1000 * float(found[1]), "drop_pct": drop_pct}
    holds = drop_pct <= limit_pct
    print(f"{'ok  ' if holds else 'FAIL'} {net} drop {1000 * float(found[1]):.2f} mV, {drop_pct:.3f}%, limit {limit_pct}%")
    if not holds:
        failures.append(net)
    if args.slice_ir:
        inside = json.load(open(args.slice_ir))["rails"][net]["drop_pct"]
        shared = LOAD_MARGIN * (drop_pct + inside)
        holds = shared <= SHARED_LIMIT_PCT
        print(f"{'ok  ' if holds else 'FAIL'} {net} top and slice {drop_pct:.3f}% + {inside:.3f}% at {LOAD_MARGIN} "
              f"times the load {shared:.3f}%, limit {SHARED_LIMIT_PCT}%")
        if not holds:
            failures.append(f"{net} shared")

json.dump(figures, open(os.path.join(args.folder, "ir_shift.json"), "w"), indent=1)
if args.level == "fpc_top" and not args.slice_ir:
    raise SystemExit("the slice's shift drop is needed for the shared limit: give --slice-ir")
if failures:
    raise SystemExit(f"static IR drop in shift above its limit on {', '.join(failures)}")
