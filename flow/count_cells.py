#!/usr/bin/env python3
import re
import sys

text = open(sys.argv[1]).read()
summary = text[text.rindex("=== design hierarchy ==="):]
summary = summary[summary.rindex(" cells\n"):summary.index(" submodules\n")]

counts = {}
areas = {}
for count, area, name in re.findall(r"^\s+(\d+)\s+([\d.E+-]+)\s+(\S+)\s*$", summary, re.M):
    counts[name] = int(count)
    areas[name] = float(area)


def total(names):
    return sum(counts[name] for name in names), sum(areas[name] for name in names)


groups = {
    "macros": [n for n in counts if n.startswith("sky130_sram_")],
    "buffers": [n for n in counts if re.match(r"sky130_fd_sc_hd__(clk)?buf_", n)],
    "ties": [n for n in counts if n.startswith("sky130_fd_sc_hd__conb")],
    "flip-flops": [n for n in counts if re.match(r"sky130_fd_sc_hd__s?e?df", n)],
    "clock gates": [n for n in counts if "dlclkp" in n],
}
standard = [n for n in counts if n not in groups["macros"]]
aside = set(groups["buffers"]) | set(groups["ties"])
logic = [n for n in standard if n not in aside]

print(f"{'group':<24}{'cells':>8}{'area um2':>12}")
for label, names in groups.items():
    cells, area = total(names)
    print(f"{label:<24}{cells:>8}{area:>12.0f}")
cells, area = total(logic)
print(f"{'logic (no buffers, ties)':<24}{cells:>8}{area:>12.0f}")
cells, area = total(standard)
print(f"{'all standard cells':<24}{cells:>8}{area:>12.0f}")
