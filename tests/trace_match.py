"""Port trace of the sustained workload against the committed reference.

python3 tests/trace_match.py            builds the bench, runs +test=workload +trace, compares
python3 tests/trace_match.py --write    writes tests/cases/workload_trace.txt.gz instead

The reference holds one line per clk cycle with the hex value of every top-level port, in
the order of PORTS; line n is cycle n of the run, so the cycle number is not stored.
"""

import argparse
import gzip
import json
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
REFERENCE = os.path.join(ROOT, "tests", "cases", "workload_trace.txt.gz")
BUILD = os.path.join(ROOT, "build", "bench", "trace")
THREADS = 8

PORTS = [
    "rst_n", "fe_i", "fe_q", "fe_first", "fe_valid", "fe_ready",
    "apb_presetn", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata",
    "apb_prdata", "apb_pready", "apb_pslverr",
    "fec_soft_valid", "fec_soft_data", "fec_soft_ready", "fec_dec_valid", "fec_dec_data",
    "fec_dec_ready", "fec_flush", "dl_in", "dl_out", "test_mode", "scan_en", "scan_in",
    "scan_out", "apb_pclk",
]


def kit_models():
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    folder = os.path.join(pdk, "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
    models = [os.path.join(folder, "primitives.v"), os.path.join(folder, "sky130_fd_sc_hd.v")]
    for path in models:
        if not os.path.exists(path):
            sys.exit("missing kit model %s" % path)
    return models


def build():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]
    sources = [os.path.join(ROOT, path) for path in design["files"] + bench["files"]]
    includes = ["-I" + os.path.join(ROOT, path) for path in ["rtl", "tb"] + design.get("inc", [])]
    os.makedirs(BUILD, exist_ok=True)
    command = [
        "verilator", "--binary", "--timing", "-j", str(THREADS), "-Wno-fatal", "-Wno-lint",
        "-Wno-style", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
        "-DUNIT_DELAY=", "--top-module", bench["top"], "--Mdir", os.path.join(BUILD, "obj"),
        "-o", "ulrx_tb",
    ] + includes + kit_models() + sources
    log = os.path.join(BUILD, "build.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit("bench build failed, see %s" % log)
    return os.path.join(BUILD, "obj", "ulrx_tb")


def run(binary):
    result = subprocess.run([binary, "+test=workload", "+trace", "+period_ns=12.5"], cwd=ROOT,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = []
    verdict = None
    for line in result.stdout.splitlines():
        if line.startswith("TRACE "):
            fields = line.split()
            if int(fields[1]) != len(lines) + 1:
                sys.exit("trace lines out of order at cycle %s" % fields[1])
            lines.append(" ".join(fields[2:]))
        elif line.startswith("BENCH "):
            verdict = line.strip()
    with open(os.path.join(BUILD, "workload.log"), "w") as handle:
        handle.write(result.stdout)
    if not lines:
        sys.exit("the workload printed no trace")
    return lines, verdict


def first_difference(reference, trace):
    for index, (want, got) in enumerate(zip(reference, trace)):
        if want != got:
            return index
    if len(reference) != len(trace):
        return min(len(reference), len(trace))
    return None


def report(reference, trace, index):
    cycle = index + 1
    if index >= len(reference) or index >= len(trace):
        print("traces differ in length: reference %d cycles, this run %d cycles"
              % (len(reference), len(trace)))
        print("first mismatch at cycle %d" % cycle)
        return
    want = reference[index].split()
    got = trace[index].split()
    print("first mismatch at cycle %d" % cycle)
    for name, expected, seen in zip(PORTS, want, got):
        if expected != seen:
            print("  %-15s reference %s, this run %s" % (name, expected, seen))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--write", action="store_true", help="write the reference from this run")
    parser.add_argument("--reference", default=REFERENCE, help="reference trace to compare with")
    parser.add_argument("--binary", help="use a bench already built")
    args = parser.parse_args()

    binary = args.binary or build()
    trace, verdict = run(binary)
    print("workload: %d cycles traced, %s" % (len(trace), verdict or "no verdict"))

    if args.write:
        if verdict != "BENCH PASS":
            sys.exit("the workload did not pass, so its trace is no reference")
        with gzip.open(args.reference, "wt") as handle:
            handle.write("\n".join(trace) + "\n")
        print("wrote %s" % os.path.relpath(args.reference, ROOT))
        return 0

    if not os.path.exists(args.reference):
        sys.exit("no reference trace %s; make one with --write" % args.reference)
    with gzip.open(args.reference, "rt") as handle:
        reference = handle.read().splitlines()
    index = first_difference(reference, trace)
    if index is not None:
        report(reference, trace, index)
        print("TRACE MISMATCH")
        return 1
    print("trace matches the reference over %d cycles" % len(trace))
    print("TRACE MATCH")
    return 0


if __name__ == "__main__":
    sys.exit(main())
