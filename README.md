# TOUBA-ULRX uplink receiver

`ulrx` is the uplink baseband of a single-sector LPWAN access point: a random-phase
DSSS receiver with successive interference cancellation. It stores one 2,048-chip
symbol window of 8-bit I/Q samples, searches 512 sample offsets with 24 despreading
lanes, sends soft symbols of the strongest users to the FEC decoder, and rebuilds and
subtracts two users per pass with the decoder's decisions. It is one flat block in
sky130hd at 80 MHz with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![Placed ulrx](runs/ulrx_place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with their tests are
in [doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

## Targets and results

Figures come from the placed database of RTL commit `c653d3a` (run place24b) and the
bench on the same RTL. Placement figures use ideal clocks, placement parasitics and the
SRAM's typical-only view, so they are estimates. Nothing is signed off yet.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, `func`, ss 1.60 V 100 C, 12.5 ns | slack >= 0 | +0.055 ns (estimate) | place24b |
| Setup, `scan`, 40 ns | slack >= 0 | +5.317 ns (estimate) | place24b |
| Hold at ss and ff | slack >= 0 | not measured (no clock tree yet) | |
| Uncertainty, port delays, drivers, loads | locked limits | in the SDC; early sign-off's sdc check passes | `make ci-flow` |
| Utilization | 46% at RTL freeze | 47.1% placed | place24b |
| Outline aspect | about 1.2 | 1.20 (core 2,748.5 x 2,293.0 um) | place24b |
| Signal layers | met1 to met4 | set in the flow; not routed yet | |
| Static IR drop | 3% per rail | not run | |
| Stall-free pass | at most 2,064 cycles | 2,055 cycles | bench, `test=workload` |
| Full symbol (S = 22, 40 cancellation passes) | within 163,840 cycles | 127,707 cycles | bench, `test=budget` |
| Cells | about 36,000 (estimate); 72,000 planned | 35,536 ABC-mapped, 76,648 in the flow's mapping | `runs/trial_synthesis.rst` |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 17 of 20 | `signoff --only mutants` |
| Coverage | 90% lines and branches | 99.5% lines, 98.9% branches | `signoff --only coverage` |


## Status

Closed:

- Specification, interface notes and the review table with a test or run for each
  finding.
- Full-size RTL with 24 lanes, reference model, self-checking bench (nine runs),
  mutants and coverage above their bars.
- Reference trace of the sustained workload, and one restructuring for closure
  (`pass_stall` from a flop) that matches it cycle for cycle, with its proof and run
  record (`runs/stall_path.rst`).
- Constraints by mode and the flow through placement on the designed floorplan, with
  the floorplan check and the early sign-off in CI.

Open:

- Clock tree, post-tree repair at both corners, routing, antennas, fill, GDS and the
  hand-off views. `make cts`, `make route`, `make gds` and `make signoff` stop with
  "not built yet".
- The whole `signoff run` (timing with extracted parasitics, hold, electrical, power,
  IR drop, DRC, LVS, gate-level simulation, equivalence, crossings after layout) has
  not been run, so there is no signoff/pending list yet and the block is not signed
  off.
- The project's own scripts for clock skew and clock-pin slew at every corner and
  the SRAM pin slew at tt. The four-state reset simulation (`tests/four_state/run.py`)
  and the scan shift simulation through all eight chains of the placed netlist
  (`make check-scan`, 7 x 1,122 flops on `clk` and 86 on `apb_pclk`) run in CI, and
  each is seen to fail on a broken copy.
- In scan shift the SRAM chip selects follow the chains, so a port 1 read can meet a
  port 0 write on one row (seen once by the SRAM model in a 2,308-cycle shift). Holding
  the chip selects off in `test_mode` is a design decision still to take.
- Revision B: only its register patch exists (`eco/revb.patch`). The ECO stage and
  `signoff/ulrx_revb.toml` are not written.
- The worst placed path is the peak unit's 24-way lane-result select, a 16-level
  chain across the lane bank (`runs/placement.rst`).
- The four spare flops have their clocks tied and show as unclocked in the timer.
- `make ci` took 48 minutes from a clean clone on this machine, 34 of them in
  timing-driven global placement, against the 20-minute aim.

Known limits of the design and its tests, also listed in the specification or the
review table:

- Load-pass stalls can be placed only in the first cycles of a load pass, so the
  window-side replay is exercised there only.
- A decoder that loses a decision stalls the block until the next clk reset.
- In cancellation passes a new user is entered at the first offset within one sample
  of it that crosses THRESH, often one sample early, because only hits at an entry's
  own offset measure it again.
- Three control mutants survive the bench (the bar of 14 of 20 is met):
  `dec_quiet` stuck at 0, whose only effect needs a lost decision; `slot_valid[1]`
  stuck at 0 in the turnaround wait, which after the restructuring ends the turnaround
  one wait early while the first cancellation pass then holds on the same condition;
  and the table clear no longer gating offset writes, which by reasoning cannot
  coincide with a write, because a clear comes only at a load pass's start, after the
  drain has ended. None has a port-level test, and none has been proved equivalent.

## Tools

The project needs these tools, as installed on the build machine:

- `signoff`, the sign-off command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the sky130hd platform,
  Yosys with `read_slang`, OpenSTA, Verilator 5, Icarus Verilog and KLayout.
- The sky130A kit in `$PDK_ROOT`, with `sky130_fd_sc_hd` and `sky130_sram_macros`.
- Python 3 with numpy and pytest (`.ci/run` installs them), SBY with z3 for the
  stall proof, and pngquant for the layout picture.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, the sign-off command on the lock, design and bench groups
(with mutants and coverage), the reference trace match, the stall proof, the
four-state reset simulation, the scan shift simulation, and the flow from synthesis
through global placement with the floorplan check and the early sign-off.

Stages of the flow: `make synth`, `make floorplan`, `make place`, `make report`,
`make picture`. Build results go to `build/`, which is kept out of the repository.
