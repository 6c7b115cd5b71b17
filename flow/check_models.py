#!/usr/bin/env python3
"""Checks that the hand-off's Liberty models of one mode keep their corners apart.

With several corners loaded in one session, write_timing_model gives the fast model
the slow corner's clock-to-output, which would hide hold misses at the chip level.
flow/handoff.sh writes each model in a session of its own; this check reads the
three models of a mode and fails unless every clock-to-output arc (rising_edge,
cell_rise and cell_fall, each table entry) and every clock-tree path arc is slower
at ss than at tt, and slower at tt than at ff. It also fails on a missing or
unreadable model, on a model without such arcs, and on models whose pins or arcs
differ between corners.

usage: flow/check_models.py SS.lib TT.lib FF.lib
"""
import re
import sys

ARC_TYPES = ("rising_edge", "falling_edge", "max_clock_tree_path", "min_clock_tree_path")
TABLES = ("cell_rise", "cell_fall")


def arcs(path):
    """Returns {(pin, related pin, timing type, table): [values]} of the delay arcs."""
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"check_models: cannot read {path}: {error}")
    found = {}
    pin = related = kind = table = None
    for number, line in enumerate(text.splitlines(), 1):
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin, related, kind, table = match.group(1), None, None, None
            continue
        match = re.match(r'\s*timing\s*\(\s*\)', line)
        if match:
            related = kind = table = None
            continue
        match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?\s*;', line)
        if match:
            related = match.group(1)
            continue
        match = re.match(r'\s*timing_type\s*:\s*([a-z_]+)\s*;', line)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r'\s*([a-z_]+)\s*\(', line)
        if match and match.group(1) in TABLES + ("rise_transition", "fall_transition",
                                                  "rise_constraint", "fall_constraint"):
            table = match.group(1)
            continue
        match = re.match(r'\s*values\s*\(\s*"([^"]*)"\s*\)', line)
        if match and kind in ARC_TYPES and table in TABLES:
            if related is None and kind.endswith("clock_tree_path"):
                related = "-"
            if pin is None or related is None:
                raise SystemExit(f"check_models: {path}:{number}: values outside a pin's arc")
            try:
                values = [float(value) for value in match.group(1).split(",")]
            except ValueError:
                raise SystemExit(f"check_models: {path}:{number}: unparsed values: {line.strip()}")
            found[(pin, related, kind, table)] = values
    if not found:
        raise SystemExit(f"check_models: {path} has no clock-to-output or clock-tree arcs")
    return found


def main(argv):
    if len(argv) != 4:
        raise SystemExit(__doc__.strip().splitlines()[-1])
    models = [arcs(path) for path in argv[1:]]
    keys = set(models[0])
    for path, model in zip(argv[2:], models[1:]):
        if set(model) != keys:
            missing = sorted(keys ^ set(model))[:3]
            raise SystemExit(f"check_models: {path} has other arcs than {argv[1]}, as {missing}")
    misses = []
    for key in sorted(keys):
        ss, tt, ff = (model[key] for model in models)
        if not len(ss) == len(tt) == len(ff):
            misses.append(f"{key}: tables of different sizes")
            continue
        for index, (slow, typical, fast) in enumerate(zip(ss, tt, ff)):
            if not slow > typical > fast:
                misses.append(f"{key}[{index}]: ss {slow} tt {typical} ff {fast}")
    print(f"check_models: {len(keys)} arcs in {argv[1]}, {argv[2]}, {argv[3]}")
    if misses:
        for miss in misses[:10]:
            print(f"  not slower at ss than tt than ff: {miss}")
        print(f"check_models: FAIL, {len(misses)} table entries out of corner order")
        return 1
    print("check_models: pass, every entry is slower at ss than at tt, and at tt than at ff")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
