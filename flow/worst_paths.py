#!/usr/bin/env python3
# Worst setup and hold path of each mode from a sign-off run's timing reports, as the
# short excerpts under runs/reports.
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: flow/worst_paths.py SIGNOFF_FOLDER RUN_NAME")
folder, run = sys.argv[1], sys.argv[2]
print(f"Worst setup and hold paths of each mode in the sign-off run on {run} "
      f"(build/signoff/ulrx/timing/MODE/CORNER/*.rpt, clock groups), made by flow/worst_paths.py")
for mode in ["func", "scan"]:
    for corner, kind in [("ss_100C_1v60", "setup"), ("tt_025C_1v80", "hold"), ("ff_n40C_1v95", "hold")]:
        text = open(f"{folder}/timing/{mode}/{corner}/{kind}.rpt").read()
        worst = None
        for block in text.split("Startpoint:")[1:]:
            block = "Startpoint:" + block
            group = re.search(r"Path Group: (\S+)", block)
            slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \(\w+\)", block, re.M)
            if group is None or slack is None:
                sys.exit(f"unparsed path in {mode}/{corner}/{kind}.rpt")
            if group.group(1) not in ("clk", "apb_pclk"):
                continue
            if worst is None or float(slack.group(1)) < worst[0]:
                worst = (float(slack.group(1)), block)
        if worst is None:
            sys.exit(f"no clock path in {mode}/{corner}/{kind}.rpt")
        print(f"== {mode} {corner} {kind}")
        lines = worst[1].splitlines()
        print("\n".join(line for line in lines if line.startswith(("Startpoint", "Endpoint", "Path Group", "Path Type"))))
        print("\n".join(line for line in lines if "slack (" in line))
