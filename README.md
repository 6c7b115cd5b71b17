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

Figures come from RTL commit `283435a`: its placement (run place24d), clock tree and
global route (run route24d) and the bench on the same RTL. Placement and tree figures
use placement parasitics, global-route figures the router's estimate, and all rest on
the SRAM's typical-only view, so they are estimates. The whole sign-off run on the routed layout (run route24d) is not signed off: its misses stand in `signoff/pending` and are listed below.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, `func`, ss 1.60 V 100 C, 12.5 ns | slack >= 0 | -0.333 ns at one endpoint (extracted) | `signoff run`, route24d |
| Setup, `scan`, 40 ns | slack >= 0 | met at every corner (extracted) | `signoff run`, route24d |
| Hold at ss and ff | slack >= 0 | met at ss; -0.006 ns at one endpoint at ff | `signoff run`, route24d |
| Uncertainty, port delays, drivers, loads | locked limits | in the SDC; early sign-off's sdc check passes | `make ci-flow` |
| Utilization | 46% at RTL freeze | 47.3% placed (core 2,748.5 x 2,290.2 um); 46% needs a core of 2,786.2 x 2,322.9 um | place24d, doc/plan.rst |
| Outline aspect | about 1.2 | 1.200 | place24d |
| Signal layers | met1 to met4 | met1 to met4, global route overflow 0, detailed route 0 violations; LVS passes | route24d |
| Clock skew, SRAM clock pins | within about 100 ps of the registers | +0.392 ns at ss, +0.321 at tt, +0.290 at ff after routing (+0.139 / +0.099 / +0.090 at the tree) | `flow/check_clock_tree.sh`, runs/clock_tree.rst |
| Static IR drop | 3% per rail | 0.35% VDD, 0.36% VSS (static, 4 mW per macro added) | `signoff run` ir, route24d |
| Stall-free pass | at most 2,064 cycles | 2,055 cycles | bench, `test=workload` |
| Full symbol (S = 22, 40 cancellation passes) | within 163,840 cycles | 127,707 cycles | bench, `test=budget` |
| Cells | about 36,000 (estimate); 72,000 planned | 78,072 in the flow's mapping at synthesis (RTL `2d01710`); we read the 36,000 estimate as an ABC-mapped count (35,536 at 24 lanes), which is our reading, not the requirements' | `build/ulrx/synth_cells.txt`, runs/trial_synthesis.rst |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | `signoff --only mutants` |
| Coverage | 90% lines and branches | 99.5% lines, 98.9% branches | `signoff --only coverage` |

## Status

Closed:

- Specification, interface notes and the review table with a test or run for each
  finding.
- Full-size RTL with 24 lanes, reference model, self-checking bench (ten runs),
  mutants and coverage above their bars, in CI.
- Two restructurings for closure, each trace-exact over the 74,020-cycle workload
  with a proof in SBY: `pass_stall` from a flop (`runs/stall_path.rst`) and the
  one-hot lane and port A selects of the peak unit (`runs/peak_select.rst`).
- Constraints by mode, and the flow from synthesis through placement, clock tree,
  repair at ss and ff, global and detailed routing with antenna repair, fill,
  extraction and GDS (`make gds`). The floorplan check and the early sign-off run in
  CI.
- The project's own checks in `make signoff`: scan shift through all eight chains
  on the final netlist, four-state reset simulation, clock skew, insertion delay and
  clock-pin slew at ss, tt and ff in both modes, SRAM pin slew at tt, and
  utilization. Each is seen to fail on a broken copy.
- `make ci` in 8 minutes 46 seconds from a clean clone on four cores, down from 48 minutes.
  Its steps run as parallel jobs, and its global placement leaves out the
  timing-driven reweighting, which the flow keeps for 0.41 ns more setup slack at
  placement (`runs/ci_time.rst`).

Open:

- Not signed off. Run route24e (RTL `2d01710`, frozen outline, commit `271ce6f`
  for the bench) is being built: placement, clock tree, global and detailed route
  are done, the ECO stage on the routed database and the whole sign-off run follow.
  Its figures so far: 78,072 cells at synthesis; utilization 46.6% at placement
  (core 2,786.22 x 2,322.88 um); setup WNS at ss +0.498 ns at placement (ideal
  clocks), +0.074 ns after the tree, +0.076 ns after global-route repair;
  global route overflow 0; detailed route 0 violations, two antenna nets left after
  two repair rounds; extracted before the ECO, setup +0.307 ns at ss and hold
  -0.086 ns at ff in the flow's SDC.
- The last whole sign-off run (route24d, RTL `283435a`) failed electrical, slack,
  clocks, routing and DRC; its misses stand in `signoff/pending` with their causes,
  and `runs/electrical.rst`, `runs/stall_path.rst` and the flow changes of this
  landing address each (tie cell per SRAM pin, one-hot port B, slew margins at
  global route, the ECO stage, `flow/final.tcl` writing the database first).
- The clock tree is still the stock builder followed by our patches
  (`runs/clock_tree.rst`); it has not been redesigned from the floorplan, and the
  SRAM clock pins sat +0.39 ns from the register mean at ss on route24d.
- Revision B: bench, mutants, trace match at STALL_THR 0 and the ECO script are in
  place; the ECO has not yet run on a routed revision A.

Known limits of the design and its tests, also listed in the specification or the
review table:

- Load-pass stalls can be placed only in the first cycles of a load pass, so the
  window-side replay is exercised there only.
- A decoder that loses a decision stalls the block until the next clk reset.
- In cancellation passes a new user is entered at the first offset within one sample
  of it that crosses THRESH, often one sample early, because only hits at an entry's
  own offset measure it again.
- The table clear never meets a table write, which the bench cannot show at the
  ports; `tests/formal/table_clear.sby` proves it by induction instead.
- The clock tree keeps the builder's dummy loads (over 700), and the SDC sets no
  clock-path slew limit, so clock-pin slew is judged by sign-off at tt and reported
  by `flow/check_clock_tree.sh`.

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
through global placement with the floorplan check and the early sign-off. The steps
run as four parallel jobs (`CI_JOBS`), and global placement skips its timing-driven
reweighting (`ULRX_GPL_TIMING=0`), which only the slack after placement depends on.

Stages of the flow: `make synth`, `make floorplan`, `make place`, `make report`,
`make picture`, `make cts`, `make route`, `make gds`. `make signoff` builds the
block to GDS, runs `signoff run signoff/ulrx.toml` whole and then the project's own
checks (`make own-checks`); it takes hours and runs outside CI. `make handoff`
writes the hand-off views of both revisions from their layouts into
`build/handoff/`, as the integration notes ([doc/integration.rst](doc/integration.rst))
describe. Build results go to `build/`, which is kept out of the repository.
