#!/usr/bin/env python3
import re
import sys
import tomllib

import odb

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
UTILIZATION = 46.0
BAND = 3.0
ROW_ORIENTS = ["R0", "MX", "R0", "MX"]
DL_CHANNEL = (120.0, 160.0)
WEST = ("fe_", "apb_", "scan_", "test_mode", "clk", "rst_n")
EAST = ("fec_",)
CHAINS = ["clk"] * 7 + ["apb_pclk"]

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
config = settings(sys.argv[2])
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


die = block.getDieArea()
core = block.getCoreArea()
insts = block.getInsts()

# ROUTING LAYERS
check(config.get("MAX_ROUTING_LAYER") == "met4",
      f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, signals must stay on met1 to met4")
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer().getName()
            check(layer in ("met1", "met2", "met3", "met4"), f"pin {bterm.getName()} on {layer}")

# UTILIZATION
macro_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in insts if i.getMaster().isBlock())
cell_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in insts if not i.getMaster().isBlock())
utilization = 100.0 * (macro_area + cell_area) / (core.dx() * core.dy())
print(f"utilization {utilization:.1f}% (macros, cells and taps over the core)")
check(abs(utilization - UTILIZATION) <= BAND, f"utilization {utilization:.1f}% outside {UTILIZATION} +- {BAND}%")

# MACROS
srams = [i for i in insts if i.getMaster().getName() == SRAM]
check(len(srams) == 8, f"{len(srams)} SRAMs, expected 8")
boxes = []
for inst in srams:
    box = inst.getBBox()
    name = inst.getName()
    boxes.append((name, box))
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is not fixed")
    check(box.xMin() >= core.xMin() and box.xMax() <= core.xMax() and
          box.yMin() >= core.yMin() and box.yMax() <= core.yMax(), f"{name} lies outside the core")
    x, y = inst.getLocation()
    check(x % 5 == 0 and y % 5 == 0, f"{name} is off the manufacturing grid")
for index, (name, box) in enumerate(boxes):
    for other, other_box in boxes[index + 1:]:
        overlap = (min(box.xMax(), other_box.xMax()) > max(box.xMin(), other_box.xMin()) and
                   min(box.yMax(), other_box.yMax()) > max(box.yMin(), other_box.yMin()))
        check(not overlap, f"{name} overlaps {other}")

rows = sorted({inst.getBBox().yMin() for inst in srams})
check(len(rows) == 4, f"SRAMs stand in {len(rows)} rows, expected 4")
window_x = {inst.getBBox().xMin() for inst in srams if "u_win" in inst.getName()}
residual_x = {inst.getBBox().xMin() for inst in srams if "u_res" in inst.getName()}
check(len(window_x) == 1 and len(residual_x) == 1, "the window and residual sets do not each form one column")
if len(window_x) == 1 and len(residual_x) == 1 and len(rows) == 4:
    window_x = window_x.pop()
    residual_x = residual_x.pop()
    width = srams[0].getMaster().getWidth()
    check(window_x < residual_x, "the window column is not west of the residual column")
    gap = um(residual_x - window_x - width)
    check(DL_CHANNEL[0] <= gap <= DL_CHANNEL[1], f"columns {gap:.1f} um apart, expected {DL_CHANNEL}")
    check(residual_x + width < (core.xMin() + core.xMax()) / 2 + width, "the macro block is not west of centre")
    for inst in srams:
        match = re.search(r"u_(win|res)([0-3])/", inst.getName())
        row = rows.index(inst.getBBox().yMin())
        check(match is not None and int(match.group(2)) == row, f"{inst.getName()} stands in row {row + 1}")
        check(inst.getOrient() == ROW_ORIENTS[row],
              f"{inst.getName()} in row {row + 1} is {inst.getOrient()}, expected {ROW_ORIENTS[row]}")

    # KEEP-OUTS
    # Every channel of the macro block, outer ones and the downlink channel included,
    # lies under soft blockages.
    soft = [b.getBBox() for b in block.getBlockages() if b.isSoft()]
    height = srams[0].getMaster().getHeight()
    edges = [core.yMin()] + [edge for row in rows for edge in (row, row + height)] + [core.yMax()]
    channels = [(window_x, edges[i], residual_x + width, edges[i + 1]) for i in range(0, len(edges), 2)]
    channels.append((window_x + width, core.yMin(), residual_x, core.yMax()))
    for x0, y0, x1, y1 in channels:
        covered = any(b.xMin() <= x0 and b.yMin() <= y0 and b.xMax() >= x1 and b.yMax() >= y1 for b in soft)
        check(covered, f"no soft blockage over the channel ({um(x0):.1f}, {um(y0):.1f}) to ({um(x1):.1f}, {um(y1):.1f})")

    # PIN SIDES
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        check(len(pins) > 0, f"pin {name} is not placed")
        if not pins:
            continue
        box = pins[0].getBBox()
        west = box.xMin() == die.xMin()
        east = box.xMax() == die.xMax()
        north = box.yMax() == die.yMax()
        south = box.yMin() == die.yMin()
        in_channel = window_x + width < box.xMin() and box.xMax() < residual_x
        if name.startswith("dl_in"):
            check(north and in_channel, f"{name} is not on the north edge inside the downlink channel")
        elif name.startswith("dl_out"):
            check(south and in_channel, f"{name} is not on the south edge inside the downlink channel")
        elif name.startswith(EAST):
            check(east, f"{name} is not on the east edge")
        elif name.startswith(WEST):
            check(west, f"{name} is not on the west edge")
        else:
            failures.append(f"{name} has no edge in the pin plan")
        if name == "clk":
            middle = (die.yMin() + die.yMax()) / 2
            check(abs((box.yMin() + box.yMax()) / 2 - middle) < 0.02 * die.dy(), "clk is not at the middle of the west edge")

# SUPPLIES
unconnected = [i.getName() for i in insts for iterm in i.getITerms()
               if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
check(not unconnected, f"{len(unconnected)} supply pins unconnected, first {unconnected[:3]}")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        check(net.getName() in ("VDD", "VSS"), f"supply net {net.getName()}")


# FEED POINTS
# signoff/ulrx.toml feeds each supply at its met5 pins, which move with the outline.
power = tomllib.load(open("signoff/ulrx.toml", "rb")).get("power", {}).get("sources", {})
for name in ("VDD", "VSS"):
    pins = set()
    for bpin in block.findBTerm(name).getBPins():
        for box in bpin.getBoxes():
            pins.add((round((box.xMin() + box.xMax()) / 2 / dbu, 2), round((box.yMin() + box.yMax()) / 2 / dbu, 2)))
    sources = {(round(x, 2), round(y, 2)) for layer, x, y in power.get(name, [])}
    check(pins == sources, f"{name}: {len(pins - sources)} supply pins without a [power] source and "
          f"{len(sources - pins)} sources off the pins (make power-sources prints them)")


# SCAN CHAINS
# Each chain runs from scan_in[i] through SCD and Q to scan_out[i], in one domain.
def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        clock_input = driver.findITerm("CLK") or driver.findITerm("A")
        net = clock_input.getNet() if clock_input else None
    return None


scan_flops = {i.getName() for i in insts if i.findITerm("SCD") is not None and not i.getName().startswith("spare_")}
chained = set()
stitched = any(i.findITerm("SCD").getNet() is not None for i in insts if i.getName() in scan_flops)
if stitched:
    for index, domain in enumerate(CHAINS):
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        chain = []
        while net is not None and len(chain) <= len(scan_flops):
            nexts = [it.getInst() for it in net.getITerms() if it.getMTerm().getName() == "SCD"]
            if not nexts:
                break
            check(len(nexts) == 1, f"chain {index} forks after {len(chain)} flops")
            chain.append(nexts[0])
            net = nexts[0].findITerm("Q").getNet()
        check(len(chain) > 0, f"chain {index} is empty")
        if not chain:
            continue
        ends = net.getBTerms() if net is not None else []
        check(any(b.getName() == f"scan_out[{index}]" for b in ends), f"chain {index} does not reach scan_out[{index}]")
        roots = {clock_root(flop) for flop in chain}
        check(roots == {domain}, f"chain {index} is clocked from {sorted(map(str, roots))}, expected {domain}")
        check(not re.search(r"/stage1(\\?\[\d+\\?\])?\$", chain[-1].getName()),
              f"chain {index} ends on synchroniser stage {chain[-1].getName()}")
        chained.update(flop.getName() for flop in chain)
        print(f"chain {index}: {len(chain)} flip-flops on {domain}")
    check(chained == scan_flops, f"{len(scan_flops - chained)} scan flops in no chain")
else:
    print("scan chains not stitched yet")

for failure in failures:
    print(f"FAIL {failure}")
print(f"check_floorplan: {len(failures)} failures")
raise SystemExit(1 if failures else 0)
