import argparse
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "four_state")
BENCH = "tests/four_state/ulrx_reset_tb.sv"
MACRO_MODEL = "tb/sram_model.sv"
TIME_LIMIT = 120

# FAULT
# The flush counter loses its reset, so it stays unknown through the reset and
# fec_flush and fec_dec_ready never become known after release.
FAULT_FILE = "rtl/ulrx_dec_fifo.sv"
FAULT_LINE = "flush_count <= 3'd4;"


def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("PDK_ROOT is not set")
    folder = os.path.join(pdk, "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
    models = [os.path.join(folder, "primitives.v"), os.path.join(folder, "sky130_fd_sc_hd.v")]
    for path in models:
        if not os.path.exists(path):
            sys.exit("missing kit model %s" % path)
    return models


def design_files():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return json.load(handle)["files"]


def faulty_copy(folder, files):
    os.makedirs(os.path.join(folder, "rtl"), exist_ok=True)
    for path in files:
        shutil.copyfile(os.path.join(ROOT, path), os.path.join(folder, path))

    target = os.path.join(folder, FAULT_FILE)
    with open(target) as handle:
        lines = handle.readlines()
    kept = [line for line in lines if line.strip() != FAULT_LINE]
    removed = len(lines) - len(kept)
    if removed != 1:
        sys.exit("expected one line '%s' in %s, found %d" % (FAULT_LINE, FAULT_FILE, removed))
    with open(target, "w") as handle:
        handle.writelines(kept)
    return [os.path.join(folder, path) for path in files]


def run_step(command, log):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT)
        except subprocess.TimeoutExpired:
            sys.exit("%s ran past %d s, see %s" % (command[0], TIME_LIMIT, log))
        except FileNotFoundError:
            sys.exit("%s is not installed" % command[0])
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of ulrx in Icarus.")
    parser.add_argument("--fault", action="store_true",
                        help="run on a copy of the RTL without the reset of the flush counter; "
                             "exits 0 only if the check fails there")
    options = parser.parse_args()

    folder = os.path.join(BUILD, "fault" if options.fault else "clean")
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)

    # SOURCES
    # The bench goes first, so its timescale also covers the RTL and the macro model.
    rtl = design_files()
    if options.fault:
        rtl = faulty_copy(folder, rtl)
    sources = [BENCH, MACRO_MODEL] + rtl + kit_models()

    # COMPILE
    start = time.monotonic()
    image = os.path.join(folder, "ulrx_reset_tb.vvp")
    compile_log = os.path.join(folder, "compile.log")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-s", "ulrx_reset_tb",
               "-o", image] + sources
    if run_step(command, compile_log) != 0:
        sys.exit("compile failed, see %s" % compile_log)

    # SIMULATE
    sim_log = os.path.join(folder, "sim.log")
    code = run_step(["vvp", "-n", image], sim_log)
    seconds = time.monotonic() - start
    with open(sim_log) as handle:
        output = handle.read()
    sys.stdout.write(output)
    lines = [line.strip() for line in output.splitlines()]
    passed = "FOUR STATE PASS" in lines
    failed = "FOUR STATE FAIL" in lines

    # VERDICT
    if options.fault:
        if failed and not passed:
            print("fault caught in %.1f s: the check fails without the reset of flush_count in %s"
                  % (seconds, FAULT_FILE))
            return 0
        print("fault not caught in %.1f s (exit code %d), see %s" % (seconds, code, sim_log))
        return 1
    if passed and not failed and code == 0:
        print("four-state check passed in %.1f s" % seconds)
        return 0
    print("four-state check failed in %.1f s (exit code %d), see %s" % (seconds, code, sim_log))
    return 1


if __name__ == "__main__":
    sys.exit(main())
