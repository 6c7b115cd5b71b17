# TOUBA-ULRX uplink receiver

`ulrx` is the uplink baseband of a single-sector LPWAN access point: a random-phase
DSSS receiver with successive interference cancellation. It stores one 2,048-chip
symbol window of 8-bit I/Q samples, searches 512 sample offsets with 24 despreading
lanes, sends soft symbols of the strongest users to the FEC decoder, and rebuilds and
subtracts two users per pass with the decoder's decisions. It is one flat block in
sky130hd at 80 MHz with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros. Revision B
moves the pass stall threshold into a register field and is built as a functional
ECO on revision A's routed database.

![Routed ulrx, run route24s](runs/ulrx_route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst), and the notes for chip integration
are in [doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/).

## Where it stands

Release 1.2 is not signed off, because no `make signoff` from a clean checkout has
built its layout. The figures in this README come from run route24s, whose
stages ran from committed files but on copies of earlier runs' build folders
(`runs/route24s.rst`). Run route24t, one `make signoff SIGNOFF_ARGS=--record` of
`4aec89f` (the release's design and flow) from a clean clone with an empty build
folder, is under way (`runs/route24t.rst`), and `signoff/pending` lists the item
until it passes. On route24s:

- `ulrx`: `SIGNOFF PASS ulrx: 28 passed`, recorded in `runs/signoff.csv`
  (`runs/reports/signoff_route24s.txt`); setup at ss +0.107 ns, hold at ff
  +0.032 ns.
- `ulrx_revb`: `SIGNOFF PASS ulrx_revb: 29 passed`, recorded in `runs/signoff.csv`
  (`runs/reports/signoff_revb_route24s.txt`), with 21 cells changed (18 added, 3
  removed) against at most 1,046; setup at ss +0.107 ns, hold at ff +0.032 ns.
  Its scan shift check passes, and fails on the broken copy; the lane proof of
  its synthesised netlist proves all 24 lanes.
- Own checks: every one passes, each fault run failing as it must
  (`runs/reports/own_checks_route24s.txt`). On the corner extraction register
  skew is 0.358 / 0.223 / 0.156 ns at ss / tt / ff, the SRAM clock pins are within
  0.083 ns of the register mean, and the SRAM address pins within 0.0380 ns at tt.
- With the release bars, after the recorded runs on the same build:
  `SIGNOFF PASS ulrx: 29 passed` and `SIGNOFF PASS ulrx_revb: 30 passed`
  (`runs/reports/release_route24s.txt`, `runs/reports/release_revb_route24s.txt`).
- `make handoff` on route24s's layouts built the views of both revisions and
  passed the models' corner check, and `doc/integration.rst` gives route24s's
  figures.
- `make ci` from a clean clone of the release commit `2029521` with an empty
  `HOME`: exit 0 in 13 minutes 17 seconds (`runs/ci_time.rst`).

Since release 1.1 the flow reads its clock-tree and SRAM pin-slew checks on the
corner extraction of `flow/extract.tcl` (max rules at ss, nom at tt, min at ff,
with the kit's via resistances), which the ECO stage, the clock trim and the
hand-off's SPEF use; `make ci` runs revision B's bench and trace match; and
`make check-lane-rtl` proves the 24 points that sign-off's rtl check leaves to
random runs. On release 1.1's layout the corner extraction put an SRAM clock pin
+0.106 ns from the register mean at ss (route24q). The clock trim now times each
corner on its own extraction (`3196ea0`, route24r: register skew 0.401 ns), and a
clock split stage moves the early registers that share a leaf with the stall
flop's useful-skew delay cell (`436a0f3`, route24s: 0.358 ns).

## Release 1.2

Release 1.2 describes the design and flow of commit `436a0f3`, built in run
route24s. The release commit, tagged `release-1.2`, adds the records and documents
of that run, none of which the build runs. It is not signed off, because no `make
signoff` from a clean checkout has built its layout.

## Release 1.1

Release 1.1 describes the design and flow of commit `dfc0101`, built and signed
off in run route24o. The release commit, tagged `release-1.1`, adds the records,
the documents and the hand-off models' corner check (`flow/check_models.py`, its
call in `flow/handoff.sh` and its fault run in the Makefile's hand-off target),
none of which `make signoff` runs.

## Release 1.0

Release 1.0 describes the design and flow of commit `0f1be7e`, built and signed
off in run route24m. The release commit, tagged `release-1.0`, adds the records,
the documents, the `make release` target and `flow/integration_figures.py`, none of
which the build runs. Route24m is one `make signoff SIGNOFF_ARGS=--record` from a
clean clone of `0f1be7e` at eight threads, with the sign-off runs of both levels,
recorded and with the release bars, made on the same build (`runs/release.rst`).

- `ulrx`: `SIGNOFF PASS ulrx: 28 passed` (`runs/reports/signoff_route24m.txt`), and
  `SIGNOFF PASS ulrx: 29 passed` with the release bars
  (`runs/reports/release_route24m.txt`).
- `ulrx_revb`: `SIGNOFF PASS ulrx_revb: 30 passed` with the release bars, with 21
  cells changed against at most 1,046 (`runs/reports/signoff_revb_route24m.txt`).
- Own checks: every one passes except the clock tree, which missed its register
  skew and SRAM balance targets (0.719 ns at ss, SRAM pins up to +0.189 ns,
  `runs/reports/own_checks_route24m.txt`). Release 1.0 is therefore not signed
  off against every target of its specification.

## Targets and results

Every figure comes from run route24s (flow at `436a0f3`) unless the row names
another run. Route24s was not one clean `make signoff`, so these figures stand
until route24t gives its own.
Timing rests on the SRAM's typical-only view, so SRAM paths are estimates.

| Target | Specification | Revision A | Revision B | Source |
|---|---|---|---|---|
| Setup, `func`, ss 1.60 V 100 C, 12.5 ns | slack >= 0 | +0.107 ns (`u_peak_unit/near[23]` to `u_peak_table/amp_q_q[292]`) | +0.107 ns, same path | `signoff run` slack |
| Setup, `scan`, 40 ns | slack >= 0 | +6.650 ns at ss | +6.655 ns at ss | `signoff run` slack |
| Hold at ss, tt and ff | slack >= 0 | +0.032 ns at ff, on the port path `scan_in[1]` to `u_win1/replay_addr[1]` | +0.032 ns at ff, same path | `signoff run` slack |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over at every corner in both modes | 0 pins over | `signoff run` electrical |
| Clock-pin slew at tt | 150 ps | 133.95 ps | 133.95 ps | `signoff run` clocks |
| Port-register skew | within 0.5 ns of the mean | 0.135 ns at ss | 0.135 ns at ss | `signoff run` clocks |
| Register skew | at most 0.4 ns at ss | route24s (`436a0f3`), corner extraction: 0.358 ns (tt 0.223, ff 0.156); route24r 0.401 ns, route24q 0.389 ns | the tree is revision A's | `flow/check_clock_tree.sh` |
| SRAM clock pins | within 0.1 ns of the register mean | route24s, corner extraction: within 0.083 ns at ss and tt, 0.053 ns at ff; route24q missed at ss (+0.106 ns at `u_win3/u_macro/clk0`) | the tree is revision A's | `flow/check_clock_tree.sh` |
| SRAM address pin slew | 0.04 ns at tt | route24s, nominal extraction: all 144 within, worst 0.0380 ns | not run on revision B | `flow/check_sram_slew.tcl` |
| RTL to final netlist | proved equal | sign-off's rtl check passes with 24 of 24,564 points on random runs; `make check-lane-rtl` proves all 24 lanes of `1_synth.v` (162 points each), and sign-off's equiv check proves the final netlist equal to `1_synth.v` | rtl check: 24 of 24,573 points on random runs; `make check-lane-rtl-revb` proves all 24 lanes of revision B's `1_synth.v` against the patched RTL, and equiv passes as on revision A | `signoff run` rtl and equiv, `make check-lane-rtl` |
| Routing, DRC, LVS, antenna | clean | 0 router violations, 0 DRC markers, LVS clean, 0 antenna nets | clean, as revision A | `signoff run` |
| Outline | die area at most 6,581,000 um2 | 6,580,138 um2 (2,806.46 x 2,344.64 um) | unchanged | `signoff run` goals |
| Utilization | 46% at RTL freeze | 46.6% placed, 48.3% final | unchanged | `flow/utilization.py` |
| Static IR drop | 3% per rail | 0.38% (6.78 mV) VDD, 0.36% (6.45 mV) VSS | 0.38% VDD, 0.36% VSS | `signoff run` ir |
| Power | none set | 168.6 mW at tt on the workload (estimate), clock 39.3 mW | 168.6 mW (estimate) | `signoff run` power |
| Stall-free pass | at most 2,064 cycles | 2,055 cycles | 2,055 cycles at STALL_THR 0 | bench `test=workload` |
| Full symbol (S = 22, 40 cancellation passes) | within 163,840 cycles | 127,707 cycles | 127,707 cycles | bench `test=budget` |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 control | 30 of 30, 20 of 20 control | `signoff run` mutants |
| Coverage | 90% lines and branches | 99.5% lines, 98.9% branches | 99.5% lines, 98.9% branches | `signoff run` coverage |
| Cells | about 36,000 (estimate); 72,000 planned | 78,072 in the flow's mapping at synthesis; we read the 36,000 estimate as an ABC-mapped count (35,536 at 24 lanes), which is our reading, not the requirements' | | `signoff run` size, `runs/trial_synthesis.rst` |
| Revision B disturbance | at most 1% of revision A's cells | | 21 cells changed (18 added, 3 removed), of at most 1,046 | `signoff run` goals |
| Scan shift, all eight chains | passes, fails on a broken chain | passes; the broken copy fails | passes with the STALL_THR flops in chain 5; the broken copy fails | `make own-checks`, `make own-checks-revb` |

## Status

Closed:

- Specification, interface notes, and the review table with a test or run for each
  finding.
- Full-size RTL with 24 lanes, reference model, self-checking bench, mutants and
  coverage above their bars. The RTL was frozen at `283435a`. Its one later change,
  the one-hot port B select (`2d01710`), came from a sign-off setup miss
  (`runs/stall_path.rst`).
- Three restructurings for closure, each trace-exact over the 74,020-cycle workload
  and proved in SBY: `pass_stall` from a flop, the one-hot lane and port A selects
  (`runs/peak_select.rst`), and the one-hot port B select.
- The frozen outline (core 2,786.22 x 2,322.88 um). The channels, macro rows, pins,
  grid and `[power]` feed points are derived from it.
- Constraints by mode, and the flow from synthesis to GDS in one `make signoff`.
  It covers placement, the clock tree from the floorplan, repair at ss, tt and ff,
  global and detailed routing with antenna repair, and the ECO stage on the routed
  database. The ECO stage extracts at each corner, sizes cells in place for setup,
  repairs hold and slew, and routes stuck nets again in a session of their own
  (`runs/electrical.rst`); its slew stage trims the clock tree twice on the
  extracted wires, and a split stage then moves early registers that share a
  branch with a late useful-skew branch (`runs/clock_tree.rst`). Fill, the final
  views, the GDS and the extraction of each corner follow.
- Revision A and revision B at SIGNOFF PASS on route24o from one clean `make
  signoff` (release 1.1, `runs/route24o.rst`), with the clock tree then read on the
  flow's single rule file.
- Revision B's bench (STALL_THR 0 to 3 against a decoder in bursts, checked cycle by
  cycle), its mutants, and its trace match with revision A at STALL_THR 0. Its ECO
  is built from the spare cells of revision A's placement (`runs/revb.rst`).
- Hand-off views of both revisions, built by `make handoff` from route24s's
  layouts (15 files each), with the models' corner check passing for both modes
  of both revisions and its fault run failing, and the integration notes with
  route24s's figures (`flow/integration_figures.py build route24s`).
- `make ci` in 13 minutes 17 seconds from a clean clone of `2029521` (release 1.2)
  with an empty `HOME`, exit 0, with revision B's bench and trace match and the
  lane proof (`runs/ci_time.rst`). A change to `rtl/` that
  leaves `eco/revb.patch` unable to apply now fails `ci-function-revb` and
  `ci-trace-revb`.

Open:

- Sign-off of release 1.2. Both levels pass the sign-off command on route24s,
  recorded and with the release bars, and every own check passes there, but
  route24s was built on copies of earlier runs' build folders. Route24t, the
  clean `make signoff` of the same design and flow, is under way
  (`runs/route24t.rst`).
- The mean clk insertion delay at ss is 5.504 ns on the max extraction (the
  integration notes' table), which the chip's clock budget must allow for: the
  clock trim and the split stage balance the tree by making its early branches
  later.
- A latent padding hazard: the detailed route stage's own antenna repair places
  its diodes without regard to the tie cells' padding, so a diode can abut a
  padded `conb_1`, which stopped route24l's ECO on its placement check
  (`runs/electrical.rst`).
  Route24m to route24o did not meet it. One-site placement blockages beside each
  tie cell keep the diodes off (trial t10b). They are in the flow after release
  1.1 (`flow/tie_blockages.tcl`); trial t12a ran the ECO's antenna stage with them
  on route24n's first reroute result (0 antenna nets, 0 router violations, the
  padding check passes). Route24p, the first full run with them, signed off
  both levels with route24o's layout.

Known limits of the design and its tests, also listed in the specification or the
review table:

- Load-pass stalls can be placed only in the first cycles of a load pass, so the
  window-side replay is exercised there only.
- A decoder that loses a decision stalls the block until the next clk reset.
- In cancellation passes a new user is entered at the first offset within one sample
  of it that crosses THRESH, often one sample early, because only hits at an entry's
  own offset measure it again.
- The table clear never meets a table write, which the bench cannot show at the
  ports. `tests/formal/table_clear.sby` proves it by induction instead.
- The clock tree keeps the builder's 697 dummy loads (7.8 pF). In trial t13a on
  route24o's tree, removing them raised register skew at ss by 37 ps and saved
  4.9 mW of clock power at tt (`runs/clock_tree.rst`, "Dummy loads").
- The SDC sets no clock-path slew limit, so clock-pin slew is judged by sign-off at
  tt and reported by `flow/check_clock_tree.sh`.
- Every SRAM path, the SRAM clock balance, the SRAM pin slew and the macro power
  rest on the macro's typical-only Liberty view, derated by 10% at ss and ff.

## Runs

The run table, from the first placement to route24t, is in
[runs/README.rst](runs/README.rst), and each closure step has its record there:
the clock tree, slew and the ECO stage, routing, revision B, the stall path, and CI
time. Route24k, the run before route24m, signed off both levels with the flow
before the reroute stage and gave the same own-check figures.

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
(with mutants and coverage) of both revisions, the reference trace match of both
revisions, the stall proof, the lane proof against the RTL, the four-state reset
simulation, the scan shift simulation, and the flow from synthesis through global
placement with the floorplan check and the early sign-off. The steps
run as four parallel jobs (`CI_JOBS`), and global placement skips its timing-driven
reweighting (`ULRX_GPL_TIMING=0`), which only the slack after placement depends on.

Stages of the flow: `make synth`, `make floorplan`, `make place`, `make report`,
`make picture`, `make cts`, `make route`, `make gds`. `make signoff` builds revision
A to GDS, runs `signoff run signoff/ulrx.toml` whole and the project's own checks
(`make signoff-a`), then builds revision B by its ECO on that layout and runs
`signoff run signoff/ulrx_revb.toml` and its scan shift check. It takes about five
and a half hours at eight threads and runs outside CI. `make release` then runs
both levels with the release bars, which compare the figures with
`runs/signoff.csv`, so it follows a recorded `make signoff SIGNOFF_ARGS=--record`.

`make handoff` writes the hand-off views of both revisions from their layouts into
`build/handoff/ulrx` and `build/handoff/ulrx_revb`: GDS, LEF abstract, netlists,
SPEF at the three extraction corners, the SDC of each mode, and Liberty models of
each mode at ss, tt and ff, each written in a session of its own and checked to
be slower at ss than at tt than at ff (`flow/check_models.py`, whose fault run puts
the ss model in the ff place and must fail). None of them is committed. `flow/pin_order.cfg` is the pin order, and
`flow/integration_figures.py build RUN` prints the tables of the integration notes
from a run's build folder. Build results go to `build/`, which is kept out of the
repository.
