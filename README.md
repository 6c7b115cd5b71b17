# TOUBA-ULRX uplink receiver

`ulrx` is the uplink baseband of a single-sector LPWAN access point: a random-phase
DSSS receiver with successive interference cancellation. It stores one 2,048-chip
symbol window of 8-bit I/Q samples, searches 512 sample offsets with 24 despreading
lanes, sends soft symbols of the strongest users to the FEC decoder, and rebuilds and
subtracts two users per pass with the decoder's decisions. It is one flat block in
sky130hd at 80 MHz with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![Routed ulrx, run route24e](runs/ulrx_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with their tests are
in [doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/).

## Targets and results

Figures come from run route24e: RTL commit `2d01710` (frozen at `283435a` with the
one-hot port B select), the frozen outline, and the flow of commit `a544a7e` through
detailed routing, with fill, final views and GDS made from the routed database
because the ECO stage on it did not finish. The whole `signoff run` on that layout
(`runs/reports/signoff_route24e.txt`) is SIGNOFF FAIL: the design is not signed off.
Timing rests on the SRAM's typical-only view, so SRAM paths are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, `func`, ss 1.60 V 100 C, 12.5 ns | slack >= 0 | +0.077 ns (into `pass_stall`), met at every corner | `signoff run`, route24e |
| Setup, `scan`, 40 ns | slack >= 0 | met at every corner | `signoff run`, route24e |
| Hold at ss, tt and ff | slack >= 0 | met at ss; -0.032 ns at tt (7 endpoints), -0.020 ns at ff (14 endpoints) | `signoff run`, route24e |
| Slew and capacitance | Liberty and SDC limits | 1,004 pins over 0.75 ns at ss, 20 at tt, none at ff; capacitance met | `signoff run`, route24e |
| Clock-pin slew at tt | 150 ps | 205 ps, 21 of 8,040 pins over | `signoff run`, route24e |
| Uncertainty, port delays, drivers, loads | locked limits | sdc, constrained and exceptions groups pass | `signoff run`, route24e |
| Utilization | 46% at RTL freeze | 46.6% placed, 47.8% final (core 2,786.22 x 2,322.88 um) | route24e, `flow/utilization.py` |
| Outline | die area at most 6,581,000 um2, aspect about 1.2 | 6,580,138 um2 (2,806.46 x 2,344.64 um), aspect 1.20 | `signoff run` goals, route24e |
| Signal layers | met1 to met4 | met1 to met4; global route overflow 0, detailed route 0 violations; routing, DRC and LVS groups pass; 2 antenna nets open | `signoff run`, route24e |
| Clock skew, SRAM clock pins | within about 100 ps of the registers | +0.458 ns at ss, +0.398 at tt, +0.335 at ff | `flow/check_clock_tree.sh`, route24e |
| Static IR drop | 3% per rail | 0.37% VDD, 0.36% VSS | `signoff run` ir, route24e |
| Power | none set | 166.8 mW at tt on the workload | `signoff run` power, route24e |
| Stall-free pass | at most 2,064 cycles | 2,055 cycles | bench `test=workload`, `signoff run`, route24e |
| Full symbol (S = 22, 40 cancellation passes) | within 163,840 cycles | 127,707 cycles | bench `test=budget`, route24e |
| Cells | about 36,000 (estimate); 72,000 planned | 78,072 in the flow's mapping at synthesis; we read the 36,000 estimate as an ABC-mapped count (35,536 at 24 lanes), which is our reading, not the requirements' | `build/ulrx/synth_cells.txt`, runs/trial_synthesis.rst |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | `signoff run` mutants, route24e |
| Coverage | 90% lines and branches | 99.5% lines, 98.9% branches | `signoff run` coverage, route24e |

## Status

Closed:

- Specification, interface notes and the review table with a test or run for each
  finding.
- Full-size RTL with 24 lanes, reference model, self-checking bench, mutants and
  coverage above their bars, in CI. RTL frozen at `283435a`; the one later change,
  the one-hot port B select (`2d01710`), came from a sign-off setup miss
  (`runs/stall_path.rst`).
- Three restructurings for closure, each trace-exact over the 74,020-cycle workload
  with a proof in SBY: `pass_stall` from a flop, the one-hot lane and port A selects
  (`runs/peak_select.rst`) and the one-hot port B select.
- The frozen outline (core 2,786.22 x 2,322.88 um), with the channels, macro rows,
  pins, grid and `[power]` feed points derived from it; 46.1% at the floorplan check.
- Constraints by mode, and the flow from synthesis to GDS: placement, clock tree,
  repair at ss and ff, global and detailed routing with antenna repair, fill,
  extraction and GDS (`make gds`). On route24e setup is met at every corner, and the
  routing, DRC, LVS, equivalence, gate simulation, crossings, IR, power and SDC
  groups of sign-off pass.
- The project's own checks in `make signoff`: scan shift through all eight chains
  on the final netlist, four-state reset simulation, floorplan and utilization pass
  on route24e (`runs/reports/own_checks_route24e.txt`). Each is seen to fail on a
  broken copy.
- Revision B's bench (STALL_THR 0 to 3 against a decoder in bursts, checked cycle by
  cycle), mutants (30 of 30) and its trace match with revision A at STALL_THR 0.
- `make handoff` for the views of both revisions, and the integration notes
  (`doc/integration.rst`, figures of route24d).
- `make ci` in 8 minutes 46 seconds from a clean clone on four cores, down from 48
  minutes; 5 minutes 6 seconds in a clean clone of commit `82a1157` on this machine.
  Its steps run as parallel jobs, and its global placement leaves out the
  timing-driven reweighting, which the flow keeps for 0.41 ns more setup slack at
  placement (`runs/ci_time.rst`).

Open (each in `signoff/pending` with its figure and cause):

- Not signed off. `signoff run` on route24e fails electrical (1,004 slew pins at
  ss, most on long nets with antenna diodes), slack (hold -0.032 ns at tt and
  -0.020 ns at ff, 21 endpoints), clocks (clock-pin slew 205 ps at tt, port-register
  skew 0.568 ns at ss against 0.5 ns) and antenna (two nets).
- The ECO stage (`flow/eco_route.tcl`) meant to fix the first three on the routed
  database did not finish on route24e. Its first run stopped on a pin without
  access point (DRT-1231), its second took every tap as a changed cell and was
  stopped, and the third, with the retry on DRT-1231, did not converge (7,632
  router violations after seventeen iterations) and was stopped
  (`runs/electrical.rst`).
- The clock tree is the stock builder with our patches, not yet redesigned from
  the floorplan: register skew 0.779 ns and SRAM clock pins +0.458 ns from the
  register mean at ss (`runs/clock_tree.rst`).
- SRAM address slew at tt: 2 of 144 pins over the macro's 0.04 ns (99 on route24d).
- Revision B has no routed layout: its ECO on route24e's database ended with 529
  router violations and four antenna diodes that found no free site beside
  revision A's fill (`runs/revb.rst`). `make signoff` has not been run as one
  target from a clean checkout, and release 1.0 has not been made.
- `doc/integration.rst` still gives route24d's figures.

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
