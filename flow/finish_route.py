import os
import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
out = os.environ["OUT"]
finish = f"{out}/finish"
radii = [float(value) for value in os.environ["FINISH_CLEAR_UM"].split()]


# evalTclString returns an error's message as its result, so each command
# is caught here and stops the session
def tcl(command):
    if design.evalTclString(f"catch {{{command}}} ::finish_message") != "0":
        sys.exit(f"finish: {command}: {design.evalTclString('set ::finish_message')}")


def step(text):
    tcl(f"step {{{text}}}")


tcl("set ::env(ECO_MODE) procs")
tcl("source flow/eco.tcl")
tcl(f"read_layout {finish}/clocked.odb")
tcl(f"set ::eco {finish}")
block = tech.getDB().getChip().getBlock()
units = block.getDbUnitsPerMicron()


# violations of a report in the router's format, each with its box and the
# names of its nets
def violations(report):
    found = []
    with open(report) as lines:
        for line in lines:
            line = line.strip()
            if line.startswith("violation type:"):
                found.append({"type": line.split(":", 1)[1].strip(), "nets": [], "box": None})
            elif line.startswith("srcs:"):
                for source in line.split()[1:]:
                    if source.startswith("net:"):
                        found[-1]["nets"].append(source[4:].replace("\\", ""))
            elif line.startswith("bbox"):
                match = re.fullmatch(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", line)
                if not match:
                    sys.exit(f"finish: unread line in {report}: {line}")
                found[-1]["box"] = [round(float(value) * units) for value in match.groups()[:4]]
            elif line:
                sys.exit(f"finish: unread line in {report}: {line}")
    if any(violation["box"] is None for violation in found):
        sys.exit(f"finish: a violation without its box in {report}")
    return found


def near(shape, box, reach):
    return (shape.xMin() <= box[2] + reach and shape.xMax() >= box[0] - reach
            and shape.yMin() <= box[3] + reach and shape.yMax() >= box[1] - reach)


# The nets named in the violations and every signal net with a wire within
# reach of one lose their wires. Clock nets keep theirs, so that the clocks
# stay as the ECO timed them. The boxes are filed by 10 um tiles.
def clear_near(found, radius):
    reach = round(radius * units)
    tile = 10 * units
    tiles = {}
    for violation in found:
        x0, y0, x1, y1 = violation["box"]
        for x in range((x0 - reach) // tile, (x1 + reach) // tile + 1):
            for y in range((y0 - reach) // tile, (y1 + reach) // tile + 1):
                tiles.setdefault((x, y), []).append(violation["box"])
    names = {name for violation in found for name in violation["nets"]}
    cleared = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getWire() is None:
            continue
        hit = net.getName() in names
        path = odb.dbWirePathItr()
        path.begin(net.getWire())
        wire_path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while not hit and path.getNextPath(wire_path):
            while not hit and path.getNextShape(shape):
                box = shape.shape.getBox()
                hit = any(near(box, nearby, reach)
                          for x in range(box.xMin() // tile, box.xMax() // tile + 1)
                          for y in range(box.yMin() // tile, box.yMax() // tile + 1)
                          for nearby in tiles.get((x, y), ()))
        if hit:
            odb.dbWire_destroy(net.getWire())
            cleared += 1
    return cleared


# the router's own reports are read, the ECO's last one first. a check of
# the whole layout in a fresh session (drt::check_drc) also reports false
# markers at its tiles' edges, where the router reports none.
found = violations(f"{out}/eco/route_drc.rpt")
step(f"{len(found)} violations left by the ECO's last routing")
for attempt, radius in enumerate(radii, 1):
    if not found:
        break
    cleared = clear_near(found, radius)
    step(f"attempt {attempt}: {cleared} nets within {radius} um of a violation routed again")
    if os.path.exists(f"{finish}/route_drc.rpt"):
        os.remove(f"{finish}/route_drc.rpt")
    tcl("detailed_route_retrying")
    found = violations(f"{finish}/route_drc.rpt")
    step(f"attempt {attempt}: {len(found)} violations")

tcl(f"write_routed {finish}")
if found:
    sys.exit(f"finish: {len(found)} routing violations left, {finish}/route_drc.rpt")
