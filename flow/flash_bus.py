import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from openroad import Design, Tech

import odb_query as query

out = os.environ["OUT"]

tech = Tech()
query.read_views(tech)
design = Design(tech)
design.readDb(f"{out}/2_floorplan.odb")
block = design.getBlock()
site = block.getRows()[0].getSite()
row_height = site.getHeight()
site_width = site.getWidth()
core = block.getCoreArea()
margin = query.to_dbu(block, float(os.environ["FLOORPLAN_FLASH_BUS_MARGIN_UM"]))


def row_orient(y):
    return next(row.getOrient() for row in block.getRows() if row.getOrigin()[1] == y)


def overlaps(x, y, width, height, taken):
    return any(box.xMin() < x + width and x < box.xMax() and box.yMin() < y + height and y < box.yMax() for box in taken)


def place_near(inst, x, y, step, taken):
    """The site nearest x, stepping inwards by step, in the row at y where inst overlaps no placed cell."""
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    x = core.xMin() + (x - core.xMin()) // site_width * site_width
    while overlaps(x, y, width, height, taken):
        x += step
    inst.setOrient(row_orient(y))
    inst.setLocation(x, y)
    inst.setLocation(x, 2 * y - inst.getBBox().yMin())
    inst.setPlacementStatus("FIRM")
    taken.append(inst.getBBox())


# the bus has its first stage at the west edge and its second at the east
# edge. a register between two far pins costs the placer the same wire
# wherever it stands on the line, so it can drift far from its port, and
# the long wire then misses setup. each register is placed in the row of
# its port, as near the edge as a free site allows.
taken = [inst.getBBox() for inst in block.getInsts() if inst.isPlaced()]
sides = [("fw_in", "west_q", core.xMin() + margin, site_width),
         ("fw_out", "east_q", core.xMax() - margin, -site_width)]
for port_name, register, edge_x, step in sides:
    placed = []
    for port in query.ports(block, port_name):
        _, bit = query.bit_order(port.getName())
        inst = block.findInst(f"u_flash_bus.{register}\\[{bit}\\]_reg")
        if inst is None:
            sys.exit(f"no flash bus register u_flash_bus.{register}[{bit}]")
        port_y = port.getBBox().yCenter()
        y = core.yMin() + (port_y - core.yMin()) // row_height * row_height
        x = edge_x if step > 0 else edge_x - inst.getMaster().getWidth()
        place_near(inst, x, y, step, taken)
        placed.append(inst.getBBox())
    low_x = min(box.xMin() for box in placed)
    high_x = max(box.xMax() for box in placed)
    print(f"u_flash_bus.{register}: {len(placed)} registers from x {query.to_um(block, low_x):.2f} to {query.to_um(block, high_x):.2f} um")

design.writeDb(f"{out}/2_floorplan.odb")
