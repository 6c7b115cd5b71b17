#!/usr/bin/env python3
import os
import re
import sys

import odb

source, folder = sys.argv[1], sys.argv[2]
os.makedirs(folder, exist_ok=True)

# One macro flipped out of its row's orientation.
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
macro = next(i for i in block.getInsts() if i.getMaster().isBlock() and "u_win1/" in i.getName())
before = macro.getBBox()
x0, y0 = before.xMin(), before.yMin()
macro.setPlacementStatus("PLACED")
macro.setOrient("R0" if macro.getOrient() == "MX" else "MX")
after = macro.getBBox()
x, y = macro.getLocation()
macro.setLocation(x + x0 - after.xMin(), y + y0 - after.yMin())
macro.setPlacementStatus("LOCKED")
odb.write_db(database, os.path.join(folder, "flipped.odb"))

# Signal routing allowed on met5.
settings = open("flow/config.mk").read()
settings = re.sub(r"(export MAX_ROUTING_LAYER\s*=\s*)met4", r"\1met5", settings)
open(os.path.join(folder, "met5.mk"), "w").write(settings)
