#!/usr/bin/env python3
import os
import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"


# No sky130hd cell meets the 0.04 ns limit of addr0, wmask0 and addr1 at ss, and
# repair_design stops on it. The copy drops it, and the SDC sets a limit that a
# buffer beside each pin meets.
def liberty_copy(text):
    dropped = len(re.findall(r"^\s*max_transition\s*:\s*0\.04\s*;\s*$", text, re.M))
    if dropped != 3:
        sys.exit(f"expected the 0.04 ns limit on addr0, wmask0 and addr1, found {dropped}")
    return re.sub(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)


# The kit's LEF has no antenna values, so the router would leave nets into the
# macro unprotected. The copy gives each input pin a gate area.
def lef_copy(text):
    def add_antenna(match):
        body = match.group(0)
        if "DIRECTION INPUT" not in body or "ANTENNAGATEAREA" in body:
            return body
        return body.replace("DIRECTION INPUT ;", "DIRECTION INPUT ;\n      ANTENNAGATEAREA 0.06 ;", 1)

    result, count = re.subn(r"PIN (\S+)\n.*?END \1\n", add_antenna, text, flags=re.S)
    inputs = result.count("ANTENNAGATEAREA 0.06 ;")
    if inputs != 59:
        sys.exit(f"expected 59 input pins on {MACRO}, found {inputs}")
    return result


def main():
    out_dir = sys.argv[1]
    kit = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_sram_macros")
    os.makedirs(out_dir, exist_ok=True)

    with open(os.path.join(kit, "lib", f"{MACRO}_TT_1p8V_25C.lib")) as source:
        liberty = liberty_copy(source.read())
    with open(os.path.join(out_dir, f"{MACRO}_TT_1p8V_25C.lib"), "w") as target:
        target.write(liberty)

    with open(os.path.join(kit, "lef", f"{MACRO}.lef")) as source:
        lef = lef_copy(source.read())
    with open(os.path.join(out_dir, f"{MACRO}.lef"), "w") as target:
        target.write(lef)


if __name__ == "__main__":
    main()
