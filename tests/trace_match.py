"""Port trace of the sustained workload against the committed reference.

python3 tests/trace_match.py            builds the bench, runs +test=workload +trace, compares
python3 tests/trace_match.py --write    writes tests/cases/workload_trace.txt.gz instead
python3 tests/trace_match.py --design designs/ulrx_revb.json    revision B, whose workload
                                        leaves STALL_THR at 0, against the same reference

The reference holds one line per clk cycle with the hex value of every top-level port, in
the order of PORTS; line n is cycle n of the run, so the cycle number is not stored.
Exit status 1 is a mismatch, 2 a run that could not be made or judged.
"""

import argparse
import gzip
import json
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
REFERENCE = os.path.join(ROOT, "tests", "cases", "workload_trace.txt.gz")
THREADS = 4

PORTS = [
    "rst_n", "fe_i", "fe_q", "fe_first", "fe_valid", "fe_ready",
    "apb_presetn", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata",
    "apb_prdata", "apb_pready", "apb_pslverr",
    "fec_soft_valid", "fec_soft_data", "fec_soft_ready", "fec_dec_valid", "fec_dec_data",
    "fec_dec_ready", "fec_flush", "dl_in", "dl_out", "test_mode", "scan_en", "scan_in",
    "scan_out", "apb_pclk",
]


def stop(message):
    print(message)
    sys.exit(2)


def kit_models():
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    folder = os.path.join(pdk, "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
    models = [os.path.join(folder, "primitives.v"), os.path.join(folder, "sky130_fd_sc_hd.v")]
    for path in models:
        if not os.path.exists(path):
            stop("missing kit model %s" % path)
    return models


# The RTL files of the design description, or their namesakes in another folder.
def rtl_files(design, rtl):
    files = [os.path.join(ROOT, path) for path in design["files"]]
    if rtl:
        files = [os.path.join(os.path.abspath(rtl), os.path.basename(path)) for path in files]
    for path in files:
        if not os.path.exists(path):
            stop("missing RTL file %s" % path)
    return files


def build(design_path, rtl, folder):
    with open(design_path) as handle:
        design = json.load(handle)
    bench = design["bench"]
    files = rtl_files(design, rtl)
    sources = files + [os.path.join(ROOT, path) for path in bench["files"]]
    includes = ["-I" + path for path in [os.path.dirname(files[0]), os.path.join(ROOT, "tb")]]
    includes += ["-I" + os.path.join(ROOT, path) for path in design.get("inc", [])]
    os.makedirs(folder, exist_ok=True)
    # The C++ is compiled without optimization. Its main evaluation file (7 MB) takes
    # four minutes at Verilator's -Os and 30 s at -O0, and the workload still runs in
    # a few seconds.
    command = [
        "verilator", "--binary", "--timing", "-j", str(THREADS), "-Wno-fatal", "-Wno-lint",
        "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
        "-Wno-style", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
        "-DUNIT_DELAY=", "--top-module", bench["top"], "--Mdir", os.path.join(folder, "obj"),
        "-o", "ulrx_tb",
    ] + includes + kit_models() + sources
    log = os.path.join(folder, "build.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        stop("bench build failed, see %s" % log)
    return os.path.join(folder, "obj", "ulrx_tb")


def run(binary, folder):
    result = subprocess.run([binary, "+test=workload", "+trace", "+period_ns=12.5"], cwd=ROOT,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = []
    verdict = None
    for line in result.stdout.splitlines():
        if line.startswith("TRACE "):
            fields = line.split()
            if int(fields[1]) != len(lines) + 1:
                stop("trace lines out of order at cycle %s" % fields[1])
            lines.append(" ".join(fields[2:]))
        elif line.startswith("BENCH "):
            verdict = line.strip()
    with open(os.path.join(folder, "workload.log"), "w") as handle:
        handle.write(result.stdout)
    if not lines:
        stop("the workload printed no trace")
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
    parser.add_argument("--design", default="design.json", help="design description with the RTL and bench")
    parser.add_argument("--rtl", help="folder whose files replace the design's RTL files of the same names")
    parser.add_argument("--build", help="build folder (default build/bench/trace, with the design's name)")
    args = parser.parse_args()

    design_path = os.path.join(ROOT, args.design)
    name = os.path.splitext(os.path.basename(design_path))[0]
    folder = args.build or os.path.join(ROOT, "build", "bench", "trace" if name == "design" else "trace_" + name)
    folder = os.path.abspath(folder)
    if args.write and (name != "design" or args.rtl):
        stop("the reference is written from revision A's own RTL only")
    binary = args.binary or build(design_path, args.rtl, folder)
    trace, verdict = run(binary, folder)
    print("workload: %d cycles traced, %s" % (len(trace), verdict or "no verdict"))

    if args.write:
        if verdict != "BENCH PASS":
            stop("the workload did not pass, so its trace is no reference")
        with gzip.open(args.reference, "wt") as handle:
            handle.write("\n".join(trace) + "\n")
        print("wrote %s" % os.path.relpath(args.reference, ROOT))
        return 0

    if not os.path.exists(args.reference):
        stop("no reference trace %s; make one with --write" % args.reference)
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
