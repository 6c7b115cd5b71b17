#!/usr/bin/env python3
import os
import sys

import odb

source, folder = sys.argv[1], sys.argv[2]
os.makedirs(folder, exist_ok=True)

# A clock pin moved behind a chain of six buffers, at least 0.25 ns at ff and over
# 0.6 ns at ss: one SRAM clock pin, and in a second copy one register's.
def delayed(source, instance, pin_name, output):
    database = odb.dbDatabase.create()
    odb.read_db(database, source)
    block = database.getChip().getBlock()
    master = database.findMaster("sky130_fd_sc_hd__clkbuf_1")
    supplies = {"VPWR": block.findNet("VDD"), "VPB": block.findNet("VDD"),
                "VGND": block.findNet("VSS"), "VNB": block.findNet("VSS")}
    pin = block.findInst(instance).findITerm(pin_name)
    net = pin.getNet()
    found, x, y = pin.getAvgXY()
    pin.disconnect()
    for index in range(6):
        buffer = odb.dbInst_create(block, master, f"fault_clock_buffer_{index}")
        buffer.setLocation(x, y)
        buffer.setPlacementStatus("PLACED")
        for name, supply in supplies.items():
            buffer.findITerm(name).connect(supply)
        buffer.findITerm("A").connect(net)
        net = odb.dbNet_create(block, f"fault_clock_net_{index}")
        buffer.findITerm("X").connect(net)
    pin.connect(net)
    odb.write_db(database, os.path.join(folder, output))


delayed(source, "u_res0/u_macro", "clk1", "sram_clock_delayed.odb")
delayed(source, "u_pass_seq/pass_stall$_DFF_PN0_", "CLK", "register_clock_delayed.odb")

# A clock-path limit of 0.1 ns, which most pins of the tree exceed at ss.
with open(os.path.join(folder, "clock_limit.sdc"), "w") as constraints:
    constraints.write("set_max_transition -clock_path 0.100 [all_clocks]\n")
