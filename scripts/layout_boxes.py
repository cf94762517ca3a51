"""Writes the die, macros and placed cells of a database as boxes in JSON.

openroad -python scripts/layout_boxes.py DATABASE OUTPUT.json
"""
import json
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()


def box(shape):
    return [shape.xMin() / unit, shape.yMin() / unit, shape.xMax() / unit, shape.yMax() / unit]


cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if not inst.isPlaced() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        continue
    if master.isBlock():
        kind = "macro"
    elif inst.isBlock() or master.getType().startswith("CORE"):
        name = inst.getName()
        if master.isSequential():
            kind = "flop"
        elif "clk" in master.getName().lower() or master.getName().startswith("ICG"):
            kind = "clock"
        else:
            kind = "logic"
    else:
        kind = "other"
    cells.append({"kind": kind, "box": box(inst.getBBox()), "name": inst.getName(), "master": master.getName()})

pins = []
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for shape in pin.getBoxes():
            pins.append(box(shape))

json.dump({"die": box(block.getDieArea()), "core": box(block.getCoreArea()), "cells": cells, "pins": pins},
          open(sys.argv[2], "w"))
