import collections
import json
import re
import sys

stat_path, slvt_max_pct = sys.argv[1], float(sys.argv[2])

# stat -json shares the file with the log lines written while Liberty is read
text = open(stat_path).read()
stat = json.loads(text[text.index("\n{") + 1:])
module = next(iter(stat["modules"].values()))

by_vt = collections.Counter()
kinds = collections.Counter()
for cell, count in dict(module["num_cells_by_type"]).items():
    found = re.fullmatch(r"(\w+?)_ASAP7_75t_(L|R|SL)", cell)
    if not found:
        kinds["macros and blocks"] += count
        continue
    by_vt[found[2]] += count
    if re.match(r"(DFF|SDF)", cell):
        kinds["flops"] += count
    elif cell.startswith("ICG"):
        kinds["clock gates"] += count

cells = sum(by_vt.values())
print(f"cells {cells}  area {module['area']:.1f} um2  sequential {module['sequential_area']:.1f} um2")
for name, count in kinds.items():
    print(f"{name} {count}")
for vt, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
    print(f"{name} {by_vt[vt]} ({100 * by_vt[vt] / cells:.1f}%)")

slvt_pct = 100 * by_vt["SL"] / cells
if slvt_pct > slvt_max_pct:
    sys.exit(f"SLVT is {slvt_pct:.1f}% of cells, above {slvt_max_pct:g}%")
