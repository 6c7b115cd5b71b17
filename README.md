# TOUBA-ULRX uplink receiver

`ulrx` is the uplink baseband of a single-sector LPWAN access point: a random-phase
DSSS receiver with successive interference cancellation. It stores one 2,048-chip
symbol window of 8-bit I/Q samples, searches 512 sample offsets with 24 despreading
lanes, sends soft symbols of the strongest users to the FEC decoder, and rebuilds and
subtracts two users per pass with the decoder's decisions. It is one flat block in
sky130hd at 80 MHz with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![Routed ulrx, run route24g](runs/ulrx_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with their tests are
in [doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/),
and the integration notes for the chip are in [doc/integration.rst](doc/integration.rst).

**The design is not signed off.** The latest full run, route24g, ends at SIGNOFF OPEN
for `ulrx`, which is not a pass: setup, slew, clocks and antenna are open, with hold,
DRC, LVS, routing, equivalence and the bench passing. Revision B's figures come from its ECO on
route24g's layout. Release 1.0 has not been made, because it needs SIGNOFF PASS.

## Targets and results

Revision A figures come from run route24g: RTL commit `2d01710` (frozen at `283435a`
with the one-hot port B select), the frozen outline, and a clean build of flow
commit `5e74bee` through detailed routing. Its ECO stage on the routed database did
not converge and was stopped, so fill, final views and GDS were made from the routed
database by the flow's own stage scripts at the same commit
(`runs/electrical.rst`, "Route24g"). The whole `signoff run` on that layout is in
`runs/reports/signoff_route24g.txt`. Timing rests on the SRAM's typical-only view,
so SRAM paths are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, `func`, ss 1.60 V 100 C, 12.5 ns | slack >= 0 | -0.218 ns, 26 endpoints (`u_peak_unit/first_free[6]` to `u_peak_table/amp_i_q[274]`); met at tt and ff | `signoff run`, route24g |
| Setup, `scan`, 40 ns | slack >= 0 | met at every corner | `signoff run`, route24g |
| Hold at ss, tt and ff | slack >= 0 | met, worst +0.021 ns at ff | `signoff run`, route24g |
| Slew and capacitance | Liberty and SDC limits | 620 pins over 0.75 ns at ss, 127 at tt, none at ff, on 35 nets; capacitance met | `signoff run`, route24g |
| Clock-pin slew at tt | 150 ps | 199 ps, 15 of 8,040 pins over | `signoff run`, route24g |
| Port-register skew | within 0.5 ns of the mean | 0.869 ns at ss (`u_dl_pipe/stage1_q[59]`) | `signoff run`, route24g |
| Uncertainty, port delays, drivers, loads | locked limits | sdc, constrained and exceptions groups pass | `signoff run`, route24g |
| Utilization | 46% at RTL freeze | 46.6% placed, 48.3% final (core 2,786.22 x 2,322.88 um) | route24g, `flow/utilization.py` |
| Outline | die area at most 6,581,000 um2, aspect about 1.2 | 6,580,138 um2 (2,806.46 x 2,344.64 um), aspect 1.20 | `signoff run` goals, route24g |
| Signal layers | met1 to met4 | met1 to met4; global route overflow 0 (23.3% usage), detailed route 0 violations; routing, DRC and LVS groups pass; 2 antenna nets open | `signoff run`, route24g |
| Register skew, SRAM clock pins | skew at most 0.4 ns at ss; SRAM pins within 0.1 ns of the register mean | skew 1.209 / 0.763 / 0.566 ns at ss / tt / ff; SRAM pins up to +0.535 ns at ss | `flow/check_clock_tree.sh`, route24g |
| Static IR drop | 3% per rail | 0.38% VDD (6.77 mV), 0.36% VSS (6.44 mV) | `signoff run` ir, route24g |
| Power | none set | 168.4 mW at tt on the workload | `signoff run` power, route24g |
| Stall-free pass | at most 2,064 cycles | 2,055 cycles | bench `test=workload`, `signoff run`, route24g |
| Full symbol (S = 22, 40 cancellation passes) | within 163,840 cycles | 127,707 cycles | bench `test=budget`, route24g |
| Cells | about 36,000 (estimate); 72,000 planned | 78,072 in the flow's mapping at synthesis; we read the 36,000 estimate as an ABC-mapped count (35,536 at 24 lanes), which is our reading, not the requirements' | `build/ulrx/synth_cells.txt`, runs/trial_synthesis.rst |
| Mutants | 26 of 30, 14 of 20 control | 100% of mutants, 100% of control mutants | `signoff run` mutants, route24g |
| Coverage | 90% lines and branches | 99.5% lines, 98.9% branches | `signoff run` coverage, route24g |
| Revision B disturbance | at most 1% of revision A's cells (1,046 of 104,694) | 5 cells (2 added, 3 removed, none moved or resized), first ECO run | `signoff run` goals, `ulrx_revb` on route24g |
| Revision B sign-off | SIGNOFF PASS in both modes at every corner | SIGNOFF FAIL on the first ECO run: revision A's setup, slew and clock misses, one antenna net, and 742 slew pins at ss from 2 mm address wires to the spares (a trial with repeaters failed in placement, see `runs/revb.rst`); equivalence, RTL, frozen, DRC, LVS and routing pass | `signoff run`, `ulrx_revb` on route24g, `runs/reports/signoff_revb_route24g_run1.txt` |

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
  pins, grid and `[power]` feed points derived from it.
- Constraints by mode, and the flow from synthesis to GDS: placement, clock tree,
  repair at ss, tt and ff, global routing with antenna repair and a last setup and
  hold repair, detailed routing, fill, extraction and GDS. On route24g hold is met at
  every corner, and the routing, DRC, LVS, equivalence, gate simulation, crossings,
  IR, power and SDC groups of sign-off pass.
- The cause of the router's violations on its own routed database: it holds the
  clock roots' non-default rule against its first route. With the rule taken off,
  route24g's routed database reads back with no violation, and revision B's ECO
  routes clean (`runs/electrical.rst`, `runs/revb.rst`).
- The project's own checks on route24g: scan shift through all eight chains on the
  final netlist, four-state reset simulation, floorplan, utilization and SRAM pin
  slew pass, the last with all 144 address pins within the macro's 0.04 ns at tt
  (worst 0.0389 ns; 2 were over on route24e). The clock tree check fails
  (`runs/reports/own_checks_route24g.txt`). Each check is seen to fail on a broken
  copy.
- Revision B's bench (STALL_THR 0 to 3 against a decoder in bursts, checked cycle by
  cycle), mutants and its trace match with revision A at STALL_THR 0; its ECO on
  route24g's final layout from the spare cells.
- `make handoff` wrote the views of both revisions from route24g's layouts (GDS,
  LEF abstract, netlists, SPEF at three corners, the SDC of each mode and Liberty
  models at ss, tt and ff, each written in a session of its own), and
  `doc/integration.rst` gives route24g's figures.
- `make ci` in 6 minutes 40 seconds from a clean clone of `75ddac4` with an empty
  `HOME` on this machine (6 minutes 22 seconds at `088ceef`), down from 48 minutes
  (`runs/ci_time.rst`).

Open (each in `signoff/pending` with its figure and cause):

- Not signed off. `signoff run` on route24g fails slack (setup -0.218 ns at ss on a
  chain of small buffers that repair strung on one long select net), electrical
  (620 slew pins at ss, most on delay-cell nets that carry 23 antenna diodes each),
  clocks and antenna (two nets). With those listed as pending, the recorded run
  (`--record`) ends at SIGNOFF OPEN, which is not a pass.
- The ECO stage (`flow/eco_route.tcl`) that should repair the first two on the
  routed database did not converge on route24g: 3,300 router violations after ten
  iterations, all at the south end of the macro channel, where its new cells and
  the diode-laden nets crowd the downlink pins.
- Clock tree, after three attempts (`runs/clock_tree.rst`): register skew 1.209 ns
  and SRAM clock pins +0.535 ns from the register mean at ss on route24g. The router
  puts 75 to 92% of the tree on met1 and met2 against the tree step's met3 estimate.
  Routing the clock's upper nets on met3 and met4 cut the skew at global route from
  0.656 to 0.523 ns at ss; that change is not yet in the flow.
- Revision B on route24g: SIGNOFF FAIL. It keeps revision A's setup, slew and clock
  misses, has one antenna net, and adds slew misses on the 2 mm wires from the APB
  decode to the regs group's spares (`runs/revb.rst`); its rows are in the pending
  list.
- Release 1.0: `signoff run --release` needs SIGNOFF PASS for both levels, so no
  release has been made. `make signoff` now runs both revisions as one target, but
  it has not yet been run as one target from a clean checkout end to end: route24g's
  ECO stage was stopped, and its later stages and revision B were run by hand at
  the same commits.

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
- The clock tree keeps the builder's dummy loads (about 700), and the SDC sets no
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
`make picture`, `make cts`, `make route`, `make gds`. `make signoff` builds revision
A to GDS, runs `signoff run signoff/ulrx.toml` whole and the project's own checks
(`make signoff-a`), then builds revision B by its ECO on that layout and runs
`signoff run signoff/ulrx_revb.toml` and its scan shift check; it takes hours and
runs outside CI. `make handoff`
writes the hand-off views of both revisions from their layouts into
`build/handoff/`, as the integration notes ([doc/integration.rst](doc/integration.rst))
describe. Build results go to `build/`, which is kept out of the repository.
