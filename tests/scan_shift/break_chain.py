#!/usr/bin/env python3
import sys

import odb

source, target, broken = sys.argv[1], sys.argv[2], int(sys.argv[3])

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()


def is_buffer(inst):
    inputs = [i for i in inst.getITerms() if i.isInputSignal()]
    outputs = [i for i in inst.getITerms() if i.isOutputSignal()]
    return len(inputs) == 1 and len(outputs) == 1 and inst.getMaster().getName().startswith(
        ("sky130_fd_sc_hd__buf_", "sky130_fd_sc_hd__clkbuf_", "sky130_fd_sc_hd__dlygate"))


def next_flop(net):
    # Repair may have put buffers between a Q and the next SCD.
    nets = [net]
    seen = set()
    while nets:
        current = nets.pop(0)
        seen.add(current.getName())
        for iterm in current.getITerms():
            if iterm.getMTerm().getName() == "SCD":
                return iterm.getInst()
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and is_buffer(inst):
                output = next(i for i in inst.getITerms() if i.isOutputSignal())
                if output.getNet() is not None and output.getNet().getName() not in seen:
                    nets.append(output.getNet())
    return None


def chain_of(index):
    flops = []
    seen = set()
    flop = next_flop(block.findBTerm(f"scan_in[{index}]").getNet())
    while flop is not None and flop.getId() not in seen:
        flops.append(flop)
        seen.add(flop.getId())
        flop = next_flop(flop.findITerm("Q").getNet())
    return flops


# ONE FLOP LEFT OUT
# The middle flop's SCD takes its predecessor's scan input, so the chain loses one
# flop and shifts one cycle early.
flops = chain_of(broken)
middle = len(flops) // 2
skipped = flops[middle - 1]
net = skipped.findITerm("SCD").getNet()
flops[middle].findITerm("SCD").connect(net)
print(f"chain {broken}: {len(flops)} flops traced, {skipped.getName()} left out, "
      f"{len(chain_of(broken))} flops traced after the change")

odb.write_db(database, target)
