#!/usr/bin/env python3
import sys

import odb

# Prints the [power] feed points for signoff/ulrx.toml: the centre of each met5
# supply pin on the west and east edges.
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
for name in ("VDD", "VSS"):
    points = []
    for bpin in block.findBTerm(name).getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer().getName() != "met5":
                continue
            x = (box.xMin() + box.xMax()) / 2 / dbu
            y = (box.yMin() + box.yMax()) / 2 / dbu
            points.append(f'["met5", {x:.2f}, {y:.2f}]')
    print(f"sources.{name} = [")
    for index in range(0, len(points), 4):
        print("  " + ", ".join(points[index:index + 4]) + ",")
    print("]")
