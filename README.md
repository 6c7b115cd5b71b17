# TOUBA-ULRX uplink receiver

`ulrx` is the uplink baseband of a single-sector LPWAN access point: a random-phase
DSSS receiver with successive interference cancellation. It stores one 2,048-chip
symbol window of 8-bit I/Q samples, searches 512 sample offsets with 24 despreading
lanes, sends soft symbols of the strongest users to the FEC decoder, and rebuilds and
subtracts two users per pass with the decoder's decisions. It is one flat block in
sky130hd at 80 MHz with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![Routed ulrx, run route24k](runs/ulrx_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with their tests are
in [doc/design_review.rst](doc/design_review.rst). Run records are in [runs/](runs/),
and the integration notes for the chip are in [doc/integration.rst](doc/integration.rst).

**Both levels reach SIGNOFF PASS in route24k (`ulrx` and `ulrx_revb`); the
project's own clock-tree check fails, so the design is not signed off as a whole
and no release is made.** Route24k is one `make signoff` from a clean checkout at eight
threads with one stop (placement at `73aac09`, the tree step onwards at `942cab3`,
far subtrees and setup by sizing in place): `SIGNOFF PASS ulrx: 28 passed`
(`runs/reports/signoff_route24k.txt`, recorded in `runs/signoff.csv`), with setup
+0.123 ns at ss (`fe_valid` to `u_sample_writer/win_din0[18]`) and hold +0.0001 ns
at ff (`fec_dec_data[7]` to `u_dec_fifo/in_data[7]`, a port path). Revision B's
ECO on route24k's layout changes 21 cells and signs off too: `SIGNOFF PASS
ulrx_revb: 29 passed` (`runs/reports/signoff_revb_route24k.txt`, `runs/revb.rst`).
Open: the own clock-tree check (`signoff/pending`), which fails on register skew
(0.719 ns at ss against 0.4 ns) and the SRAM clock pins (+0.188 ns against
0.1 ns); every other own check passes. Release 1.0 is held for it, and for a clean
run at the flow's last commit, which adds the ECO's reroute stage to route24k's.
Route24j, the run before, ended at SIGNOFF FAIL with 25 groups passed (setup -0.751 ns at ss, one upper clock
net at 0.835 ns; `runs/reports/signoff_route24j.txt`).

Route24j carried the SRAM clock branches of the tree step (tree trial t8a) and the
slew repair after the antenna rounds. Since route24j the flow has had five changes:

- The leaves and SRAM branches are balanced with clock wires timed on met2, the
  router's leaf layers (register skew of the detailed route at ss 1.144 -> 0.736
  ns, trials t8e and t8f; `runs/clock_tree.rst`).
- The nets of a stuck ECO route are routed again from fresh global routes, since
  `5904bff` in a stage of its own after the ECO and after the slew repair; the
  first version, three retries in the ECO's own session (`2909b6a`), left
  route24k's 620 violations as they were (`runs/electrical.rst`).
- Far subtrees (`942cab3`): a clock buffer more than 600 um from its net's driver
  gets a sibling buffer of the same depth nearer to it; route24j's electrical miss,
  a 1.9 mm upper clock net, is gone from the tree (trial t9a2; `runs/clock_tree.rst`).
- Setup is repaired in the ECO and after the antenna rounds by sizing cells up in
  place only, which keeps every extracted wire valid (`ef1b902`): on route24j's
  antenna rounds' result setup at ss went from -1.084 to +0.121 ns in the session
  (trials t9b and t9d; `runs/electrical.rst`).
- Clock trim on the global route (`e21057a`), a stage of its own that resized and
  inserted balancing delay cells on the global route's parasitics: register skew
  at ss on the global route 0.604 -> 0.349 ns (trial t9g), but 0.724 ns after
  route24l's detailed route, no better than without it; taken out again
  (`runs/clock_tree.rst`).

Three clean `make signoff` runs followed, at eight threads each:

- Route24k: placement at `73aac09`, the tree step onwards at `942cab3` (the first
  four changes), SIGNOFF PASS for `ulrx` (above). Its ECO session read setup
  -0.390 ns at ss before its repairs and -0.031 ns after sizing in place; its route
  stuck at 620 violations, which its antenna session, a session of its own, took
  to 0 (as did the reroute stage now in the flow, trial t9i; `runs/electrical.rst`).
  The slew repair after the antenna rounds read 0 slew and 0 capacitance pins and
  setup -0.030 ns at ss, sized three cells up in place to +0.084 ns, and routed
  clean. Its revision B signs off as well.
- Route24l: all at `e21057a` (with the clock trim stage, whose figures equal
  t9g's), then the reroute stage (`5904bff`) after its detailed route. Its
  detailed route shows that the trim does not hold (`runs/clock_tree.rst`), and
  its ECO stopped on a padding check: an antenna diode that the detailed route
  stage added after routing abuts a padded tie cell, which the ECO's locked
  legalisation cannot move
  (`runs/electrical.rst`, "Route24l's ECO stopped on a padding check").
- Route24m: a clean `make signoff` at `b695ff5` (the flow of `8055a41`), started
  at the end of this session.

## Targets and results

Revision A figures come from two runs. Route24h-t7d's ECO route is byte for byte
that of route24i, whose whole sign-off run gives the same figures for the groups
below. Route24h-t7d is route24h's routed database
(RTL `2d01710`, the frozen outline, a clean `make signoff` build through detailed
routing, identical to route24g's) taken through the ECO stage of `31f5c87` (six
threads), fill, final views and GDS; its sign-off ran the antenna, slack, clocks,
electrical and routing groups only (`runs/reports/signoff_route24h_t7d.txt`, not
recorded). Route24g-e1 is the same routed database through the ECO stage of
`47a8f46`, with the whole `signoff run` (`runs/reports/signoff_route24g_e1.txt`,
not recorded); rows that name it come from there. Figures marked route24g are
from route24g's layout without the ECO stage (`runs/reports/signoff_route24g.txt`). Timing rests on the SRAM's
typical-only view, so SRAM paths are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, `func`, ss 1.60 V 100 C, 12.5 ns | slack >= 0 | +0.123 ns; met at tt and ff (route24j: -0.751 ns, one path) | `signoff run` slack, route24k |
| Setup, `scan`, 40 ns | slack >= 0 | met at every corner | `signoff run` slack, route24h-t7d |
| Hold at ss, tt and ff | slack >= 0 | met, worst +0.0001 ns at ff on a port path (route24j: +0.052 ns) | `signoff run` slack, route24k |
| Slew and capacitance | Liberty and SDC limits | met at every corner in both modes (route24j: 6 slew pins at ss on one upper clock net, 0.835 ns) | `signoff run` electrical, route24k |
| Clock-pin slew at tt | 150 ps | 125.8 ps, no pin over (199.1 ps on 15 pins in route24h-t7d and route24i) | `signoff run` clocks, route24j |
| Port-register skew | within 0.5 ns of the mean | 0.381 ns at ss | `signoff run` clocks, route24h-t7d |
| Uncertainty, port delays, drivers, loads | locked limits | sdc, constrained and exceptions groups pass | `signoff run`, route24g-e1 |
| Utilization | 46% at RTL freeze | 46.6% placed, 48.3% final (core 2,786.22 x 2,322.88 um) | route24g, `flow/utilization.py` |
| Outline | die area at most 6,581,000 um2, aspect about 1.2 | 6,580,138 um2 (2,806.46 x 2,344.64 um), aspect 1.20 | `signoff run` goals, route24g-e1 |
| Signal layers | met1 to met4 | met1 to met4; global route overflow 0 (23.3% usage); detailed route and the ECO's incremental route 0 violations; routing passes; antenna fails on one net (ratio 518.5 against 400 on met3) on route24h-t7d, and passed on route24g-e1, whose DRC and LVS pass | `signoff run`, route24h-t7d and route24g-e1 |
| Register skew, SRAM clock pins | skew at most 0.4 ns at ss; SRAM pins within 0.1 ns of the register mean | skew 0.719 / 0.492 / 0.398 ns at ss / tt / ff; SRAM pins up to +0.188 ns at ss (route24j 0.743 ns and +0.252 ns) | `flow/check_clock_tree.sh`, route24k (`runs/reports/own_checks_route24k.txt`) |
| Static IR drop | 3% per rail | 0.38% (6.77 mV) worst rail | `signoff run` ir, route24g-e1 |
| Power | none set | 168.2 mW at tt on the workload | `signoff run` power, route24g-e1 |
| Stall-free pass | at most 2,064 cycles | 2,055 cycles | bench `test=workload`, `signoff run`, route24g-e1 |
| Full symbol (S = 22, 40 cancellation passes) | within 163,840 cycles | 127,707 cycles | bench `test=budget`, route24g (the bench runs the RTL) |
| Cells | about 36,000 (estimate); 72,000 planned | 78,072 in the flow's mapping at synthesis; we read the 36,000 estimate as an ABC-mapped count (35,536 at 24 lanes), which is our reading, not the requirements' | `build/ulrx/synth_cells.txt`, runs/trial_synthesis.rst |
| Mutants | 26 of 30, 14 of 20 control | 100% of mutants, 100% of control mutants | `signoff run` mutants, route24g |
| Coverage | 90% lines and branches | 99.5% lines, 98.9% branches | `signoff run` coverage, route24g |
| Revision B disturbance | at most 1% of revision A's cells | 21 cells changed, of at most 1,046 (route24j: 19) | `signoff run` goals, `ulrx_revb` in route24k |
| Revision B sign-off | SIGNOFF PASS in both modes at every corner | SIGNOFF PASS, 29 groups passed; setup +0.122 ns at ss, hold +0.00004 ns; its scan shift check passes (route24j: SIGNOFF FAIL on revision A's two misses) | `signoff run`, `ulrx_revb` in route24k, `runs/reports/signoff_revb_route24k.txt` |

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
- The ECO stage on the routed database (`runs/electrical.rst`): extraction at each
  corner with the kit's rules and via resistances (it now reads sign-off's slack),
  delay cells kept out of its repairs, the diodes of nets over the slew limit
  removed and put back by antenna rounds in a session of their own, and the tree's
  one long-wire delay cell swapped. On route24g it routed clean and took setup from
  -0.218 to +0.063 ns, antenna nets from 2 to 0, slew pins from 620 to 25 and the
  port-register skew from 0.869 to 0.423 ns.
- Slew and capacitance, open since route24d, now pass on route24h-t7d: the two
  upper clock nets that broke the limit are routed again on met3 and met4 once the
  global router is made to see them change, and long data wires get a repeater
  halfway (`runs/electrical.rst`, "ECO trials on route24h's routed database").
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
- `make ci` in 5 minutes 11 seconds from a clean clone of `01c00fd` with an empty
  `HOME` on this machine, exit 0, beside a global placement (6 minutes 19 seconds
  at `cc07b5e`), down from 48 minutes (`runs/ci_time.rst`).

Open (each in `signoff/pending` with its figure and cause, or named here):

- Revision A signs off in route24k. Route24j's two sign-off items are gone there:
  setup (-0.751 ns at ss on `u_peak_unit/first_free[6]` to
  `u_peak_table/amp_q_q[292]`, through eight `clkbuf_2` wire buffers) now +0.123
  ns after sizing in place, and the 1.9 mm upper clock net
  `clknet_6_33_0_clk_regs` no longer exists (far subtrees). Hold at ff is met by
  0.0001 ns on a port path, with no margin left. Route24k's ECO route stuck at 620
  violations, which its antenna session cleared; the reroute stage (`5904bff`) now
  does that in the flow.
- Clock tree (`signoff/pending`), after six attempts (`runs/clock_tree.rst`):
  register skew 0.719 ns and SRAM clock pins +0.188 ns from the register mean at ss
  on route24k, the run whose `ulrx` signs off; its other own checks pass
  (`runs/reports/own_checks_route24k.txt`). Route24j read 0.743 ns and +0.252 ns. Balancing on met2 took the
  detailed route's skew at ss from 1.144 to 0.736 ns (t8f); routing every upper
  clock net again on met3 and met4 took 0.04 ns off (t8c, not kept); a trim in the
  ECO on the routed database moved the early end by 0.05 ns and stuck the route
  (t9c, dropped); the trim on the global route read 0.349 ns at ss there and an
  SRAM offset of 0.148 ns (t9g), but 0.724 ns and 0.198 ns after route24l's
  detailed route, where the lane-gated leaves come out earlier and a group of
  ungated leaves later than the global route estimated (`runs/clock_tree.rst`,
  "The trim after detailed routing"). The check fails on register
  skew over 0.4 ns at ss as well as on the SRAM offset since `a102f1f`. The other
  own checks (floorplan, scan shift through all eight chains, four-state reset,
  utilization, SRAM pin slew) pass on route24j.
- Release 1.0: both levels pass sign-off in route24k, but the own clock-tree check
  fails, and route24k's flow (`942cab3`) lacks the reroute stage of the last
  commit. No release has been made; `signoff run --release` and `make handoff`
  wait for a clean run at the release commit.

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
