SHELL = bash
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

include flow/config.mk
export PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
include $(PLATFORM_DIR)/config.mk
export SRAM_LEF = $(ULRX_VIEWS)/$(SRAM).lef
export SRAM_LIB = $(ULRX_VIEWS)/$(SRAM)_TT_1p8V_25C.lib

BUILD = build/ulrx
ORFS_WORK = $(CURDIR)/$(BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/sky130hd/ulrx/base
OPENROAD = openroad -no_init -no_splash -exit
STAGE = flow/run_stage.sh
RTL_FILES = $(VERILOG_FILES:$(ULRX_ROOT)/%=%)
FLOW_SDC = constraints/ulrx_flow.sdc constraints/ulrx_common.sdc
MODE_SDC = constraints/ulrx_func.sdc constraints/ulrx_scan.sdc $(FLOW_SDC)
COMMON_TCL = flow/libs.tcl flow/config.mk

# CONTENT STAMPS
# A stage reruns when the content of an input changes, not its date: each input
# has a hash file that is rewritten only when the hash differs.
HASH = $(BUILD)/hash
hashed = $(addprefix $(HASH)/,$(addsuffix .sha,$(1)))
$(HASH)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:

# The synthesis inputs that design.json gives: its top and its file list. Its bench
# entries change no netlist.
RTL_STAMP = $(HASH)/rtl_list.txt
$(RTL_STAMP): FORCE
	@mkdir -p $(@D)
	@python3 -c "import json; d = json.load(open('design.json')); print('\n'.join([d['top']] + d['files'] + d.get('inc', [])))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# VIEWS
$(SRAM_LEF) $(SRAM_LIB) &: $(call hashed,flow/make_views.py)
	python3 flow/make_views.py $(ULRX_VIEWS)

# SYNTHESIS
$(BUILD)/1_synth.v: $(RTL_STAMP) $(call hashed,$(RTL_FILES) flow/config.mk constraints/ulrx_func.sdc $(SRAM_LIB) $(SRAM_LEF))
	rm -rf $(ORFS_RESULTS)/1_* $(ORFS_WORK)/logs/sky130hd/ulrx/base/1_*
	$(STAGE) synth $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	  $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/sky130hd/ulrx/base/synth_stat.txt $(BUILD)/synth_stat.txt
	python3 flow/count_cells.py $(BUILD)/synth_stat.txt | tee $(BUILD)/synth_cells.txt

# FLOORPLAN
$(BUILD)/2_1_floorplan.odb: $(call hashed,flow/floorplan.tcl flow/scan_cells.tcl $(COMMON_TCL) $(BUILD)/1_synth.v)
	$(STAGE) 2_1_floorplan $(OPENROAD) flow/floorplan.tcl

$(BUILD)/2_2_macros.odb: $(call hashed,flow/macros.tcl $(COMMON_TCL) $(BUILD)/2_1_floorplan.odb)
	$(STAGE) 2_2_macros $(OPENROAD) flow/macros.tcl

$(BUILD)/2_3_pins.odb: $(call hashed,flow/pins.tcl flow/pin_order.cfg $(COMMON_TCL) $(BUILD)/2_2_macros.odb)
	$(STAGE) 2_3_pins $(OPENROAD) flow/pins.tcl

$(BUILD)/2_4_grid.odb: $(call hashed,flow/grid.tcl $(COMMON_TCL) $(BUILD)/2_3_pins.odb)
	$(STAGE) 2_4_grid $(OPENROAD) flow/grid.tcl

$(BUILD)/2_5_taps.odb: $(call hashed,flow/taps.tcl $(COMMON_TCL) $(BUILD)/2_4_grid.odb)
	$(STAGE) 2_5_taps $(OPENROAD) flow/taps.tcl

$(BUILD)/2_6_scan.odb: $(call hashed,flow/scan_replace.tcl flow/scan_cells.tcl $(COMMON_TCL) $(BUILD)/2_5_taps.odb)
	$(STAGE) 2_6_scan $(OPENROAD) flow/scan_replace.tcl

# PLACEMENT
# ULRX_GPL_TIMING=0 drops the timing-driven reweighting of global placement, as CI
# does. The setting is one of the stage's inputs, so a database placed one way is
# never reused for the other.
export ULRX_GPL_TIMING ?= 1
GPL_STAMP = $(HASH)/gpl_timing.txt
$(GPL_STAMP): FORCE
	@mkdir -p $(@D)
	@echo $(ULRX_GPL_TIMING) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/3_1_global.odb: $(GPL_STAMP) $(call hashed,flow/global_place.tcl $(COMMON_TCL) $(FLOW_SDC) $(BUILD)/2_6_scan.odb)
	$(STAGE) 3_1_global $(OPENROAD) flow/global_place.tcl

$(BUILD)/3_2_stitch.odb: $(call hashed,flow/scan_stitch.tcl $(COMMON_TCL) $(FLOW_SDC) $(BUILD)/3_1_global.odb)
	$(STAGE) 3_2_stitch $(OPENROAD) flow/scan_stitch.tcl

$(BUILD)/3_3_spares.odb: $(call hashed,flow/spares.tcl $(COMMON_TCL) $(BUILD)/3_2_stitch.odb)
	$(STAGE) 3_3_spares $(OPENROAD) flow/spares.tcl

$(BUILD)/3_4_repair.odb: $(call hashed,flow/repair.tcl $(COMMON_TCL) $(FLOW_SDC) $(BUILD)/3_3_spares.odb)
	$(STAGE) 3_4_repair $(OPENROAD) flow/repair.tcl

$(BUILD)/3_place.odb: $(call hashed,flow/detail_place.tcl $(COMMON_TCL) $(BUILD)/3_4_repair.odb)
	$(STAGE) 3_place $(OPENROAD) flow/detail_place.tcl

# CLOCK TREE
$(BUILD)/4_1_tree.odb: $(call hashed,flow/cts.tcl $(COMMON_TCL) $(FLOW_SDC) $(BUILD)/3_place.odb)
	$(STAGE) 4_1_tree $(OPENROAD) flow/cts.tcl

$(BUILD)/4_cts.odb: $(call hashed,flow/cts_repair.tcl flow/corners.tcl $(COMMON_TCL) $(FLOW_SDC) $(BUILD)/4_1_tree.odb)
	$(STAGE) 4_2_repair $(OPENROAD) flow/cts_repair.tcl

# ROUTING
$(BUILD)/5_1_grt.odb: $(call hashed,flow/global_route.tcl flow/corners.tcl $(COMMON_TCL) $(FLOW_SDC) $(BUILD)/4_cts.odb)
	$(STAGE) 5_1_grt $(OPENROAD) flow/global_route.tcl

$(BUILD)/5_2_route.odb: $(call hashed,flow/detail_route.tcl flow/tie_blockages.tcl $(COMMON_TCL) $(BUILD)/5_1_grt.odb)
	$(STAGE) 5_2_route $(OPENROAD) flow/detail_route.tcl

# The ECO repairs on wires extracted at each corner (max, nom and min rules for ss,
# tt and ff) and reroutes only the nets that changed, then repairs antennas. It
# runs once. A second round, reading the first one's extraction, was tried on
# route24g and made the slew misses worse (41 pins at ss against 25): its repair
# again put long-wire buffers on nets that it could not time (runs/electrical.rst).
eco_extract = \
	for rc in max nom min; do \
	  $(STAGE) 5_3_extract$(1)_$$rc env ULRX_ODB=$(2) ULRX_RC=$$rc ULRX_SPEF=$(BUILD)/5_3_eco$(1)_$$rc.spef \
	    $(OPENROAD) flow/extract.tcl || exit 1; \
	done
eco_round = \
	$(call eco_extract,$(1),$(2)); \
	$(STAGE) 5_3_eco$(1) env ULRX_ECO_ROUND=$(1) ULRX_ECO_IN=$(2) ULRX_ECO_SPEF=$(BUILD)/5_3_eco$(1)_ \
	  ULRX_ECO_OUT=$(BUILD)/5_3_eco$(1)_route.odb $(OPENROAD) flow/eco_route.tcl || exit 1; \
	$(STAGE) 5_3_reroute$(1) env ULRX_ECO_IN=$(BUILD)/5_3_eco$(1)_route.odb \
	  ULRX_DRC=$(BUILD)/reports/eco$(1)_route_drc.rpt ULRX_ECO_OUT=$(BUILD)/5_3_eco$(1)_route.odb \
	  $(OPENROAD) flow/eco_reroute.tcl || exit 1; \
	$(STAGE) 5_3_antenna$(1) env ULRX_ECO_ROUND=$(1) ULRX_ECO_IN=$(BUILD)/5_3_eco$(1)_route.odb \
	  ULRX_ECO_OUT=$(3) $(OPENROAD) flow/eco_antenna.tcl || exit 1
$(BUILD)/5_3_eco1_antenna.odb: $(call hashed,flow/eco_setup.tcl flow/eco_route.tcl flow/eco_finish.tcl \
    flow/eco_reroute.tcl flow/eco_antenna.tcl flow/tie_blockages.tcl flow/extract.tcl flow/corners.tcl $(COMMON_TCL) $(FLOW_SDC) $(BUILD)/5_2_route.odb)
	$(call eco_round,1,$(BUILD)/5_2_route.odb,$(BUILD)/5_3_eco1_antenna.odb)

# The antenna rounds' result is extracted again, the clock tree is trimmed on that
# extraction, and a net that the reroutes took over 0.70 ns at ss gets a stronger
# driver or a repeater (flow/eco_slew.tcl); the antenna rounds then run on what
# that changed. This pass runs twice: the route of the nets that the first trim
# changed moved registers by up to 0.12 ns against the mean (trials t11a and
# t11b), and the second trim reads that route.
eco_slew = \
	$(call eco_extract,$(1)_slew,$(2)); \
	$(STAGE) 5_3_slew$(1) env ULRX_ECO_ROUND=$(1)_slew ULRX_ECO_IN=$(2) \
	  ULRX_ECO_SPEF=$(BUILD)/5_3_eco$(1)_slew_ ULRX_ECO_OUT=$(BUILD)/5_3_eco$(1)_slew_route.odb \
	  $(OPENROAD) flow/eco_slew.tcl || exit 1; \
	$(STAGE) 5_3_reroute$(1)_slew env ULRX_ECO_IN=$(BUILD)/5_3_eco$(1)_slew_route.odb \
	  ULRX_DRC=$(BUILD)/reports/eco$(1)_slew_route_drc.rpt ULRX_ECO_OUT=$(BUILD)/5_3_eco$(1)_slew_route.odb \
	  $(OPENROAD) flow/eco_reroute.tcl || exit 1; \
	$(STAGE) 5_3_antenna$(1)_slew env ULRX_ECO_ROUND=$(1)_slew ULRX_ECO_IN=$(BUILD)/5_3_eco$(1)_slew_route.odb \
	  ULRX_ECO_OUT=$(3) $(OPENROAD) flow/eco_antenna.tcl || exit 1
$(BUILD)/5_3_eco.odb: $(call hashed,flow/eco_setup.tcl flow/eco_slew.tcl flow/clock_trim.tcl flow/eco_finish.tcl \
    flow/eco_reroute.tcl flow/eco_antenna.tcl flow/tie_blockages.tcl flow/extract.tcl flow/corners.tcl $(COMMON_TCL) $(FLOW_SDC) \
    $(BUILD)/5_3_eco1_antenna.odb)
	$(call eco_slew,1,$(BUILD)/5_3_eco1_antenna.odb,$(BUILD)/5_3_eco1_slew_antenna.odb)
	$(call eco_slew,2,$(BUILD)/5_3_eco1_slew_antenna.odb,$(BUILD)/5_3_eco.odb)

# The trim moves a cell only where all its sinks lie on one side of its window, so
# registers that share a branch with a late useful-skew branch stay early: on
# route24r eight registers of one leaf set register skew at 0.401 ns at ss. The
# split pass, on the extraction of the slew passes' result, steps such a cell later
# and the delay cell under it back (flow/clock_split.tcl); its nets are routed and
# the antenna rounds run as in the slew passes.
$(BUILD)/5_3_split.odb: $(call hashed,flow/eco_setup.tcl flow/eco_split.tcl flow/clock_trim.tcl flow/clock_split.tcl \
    flow/eco_finish.tcl flow/eco_reroute.tcl flow/eco_antenna.tcl flow/tie_blockages.tcl flow/extract.tcl flow/corners.tcl \
    $(COMMON_TCL) $(FLOW_SDC) $(BUILD)/5_3_eco.odb)
	$(call eco_extract,3_split,$(BUILD)/5_3_eco.odb)
	$(STAGE) 5_3_split env ULRX_ECO_ROUND=3_split ULRX_ECO_IN=$(BUILD)/5_3_eco.odb \
	  ULRX_ECO_SPEF=$(BUILD)/5_3_eco3_split_ ULRX_ECO_OUT=$(BUILD)/5_3_eco3_split_route.odb \
	  $(OPENROAD) flow/eco_split.tcl
	$(STAGE) 5_3_reroute3_split env ULRX_ECO_IN=$(BUILD)/5_3_eco3_split_route.odb \
	  ULRX_DRC=$(BUILD)/reports/eco3_split_route_drc.rpt ULRX_ECO_OUT=$(BUILD)/5_3_eco3_split_route.odb \
	  $(OPENROAD) flow/eco_reroute.tcl
	$(STAGE) 5_3_antenna3_split env ULRX_ECO_ROUND=3_split ULRX_ECO_IN=$(BUILD)/5_3_eco3_split_route.odb \
	  ULRX_ECO_OUT=$@ $(OPENROAD) flow/eco_antenna.tcl

$(BUILD)/5_4_fill.odb: $(call hashed,flow/fill.tcl $(COMMON_TCL) $(BUILD)/5_3_split.odb)
	$(STAGE) 5_4_fill $(OPENROAD) flow/fill.tcl

# FINAL VIEWS
$(BUILD)/6_final.odb: $(call hashed,flow/final.tcl $(COMMON_TCL) $(BUILD)/5_4_fill.odb)
	$(STAGE) 6_final $(OPENROAD) flow/final.tcl

# The own checks read the final layout with the extraction that the ECO stage and
# the clock trim use, one corner each: max rules for ss, nom for tt, min for ff.
FINAL_SPEF = $(BUILD)/6_final_max.spef $(BUILD)/6_final_nom.spef $(BUILD)/6_final_min.spef
$(BUILD)/6_final_%.spef: $(call hashed,flow/extract.tcl $(COMMON_TCL) $(BUILD)/6_final.odb)
	$(STAGE) 6_extract_$* env ULRX_ODB=$(BUILD)/6_final.odb ULRX_RC=$* ULRX_SPEF=$@ $(OPENROAD) flow/extract.tcl

$(BUILD)/6_final.gds: $(call hashed,flow/gds.py $(BUILD)/6_final.odb $(SRAM_LEF))
	$(STAGE) 6_gds python3 flow/gds.py $(BUILD)

# REPORTS AND PICTURE
$(BUILD)/reports/place.txt: $(call hashed,flow/report.tcl $(COMMON_TCL) $(MODE_SDC) $(BUILD)/3_place.odb)
	$(STAGE) report_func env ULRX_MODE=func $(OPENROAD) flow/report.tcl
	$(STAGE) report_scan env ULRX_MODE=scan $(OPENROAD) flow/report.tcl
	cat $(BUILD)/reports/place_func.txt $(BUILD)/reports/place_scan.txt > $@

$(BUILD)/reports/stall.txt: $(call hashed,flow/report_stall.tcl $(COMMON_TCL) $(MODE_SDC) $(BUILD)/3_place.odb)
	$(STAGE) report_stall $(OPENROAD) flow/report_stall.tcl

runs/ulrx_place.png: $(call hashed,flow/picture.tcl $(BUILD)/3_place.odb)
	QT_QPA_PLATFORM=offscreen $(STAGE) picture $(OPENROAD) flow/picture.tcl
	pngquant --force --ext .png 64 $@

runs/ulrx_route.png: $(call hashed,flow/picture_route.tcl $(BUILD)/6_final.odb)
	QT_QPA_PLATFORM=offscreen $(STAGE) picture_route $(OPENROAD) flow/picture_route.tcl
	pngquant --force --ext .png 64 $@

# The [power] feed points of signoff/ulrx.toml, after the outline changes.
power-sources: $(BUILD)/2_4_grid.odb
	@openroad -python -no_splash -exit flow/power_sources.py $(BUILD)/2_4_grid.odb 2> /dev/null

# CHECKS
check-floorplan: $(BUILD)/3_2_stitch.odb
	openroad -python -no_splash -exit flow/check_floorplan.py $(BUILD)/3_2_stitch.odb flow/config.mk

check-floorplan-fault: $(BUILD)/3_2_stitch.odb
	openroad -python -no_splash -exit flow/broken_copy.py $(BUILD)/3_2_stitch.odb build/flow/fault
	! openroad -python -no_splash -exit flow/check_floorplan.py build/flow/fault/flipped.odb flow/config.mk
	! openroad -python -no_splash -exit flow/check_floorplan.py $(BUILD)/3_2_stitch.odb build/flow/fault/met5.mk
	@echo "check_floorplan fails on both broken copies"

early: $(BUILD)/3_place.odb
	signoff run signoff/ulrx.toml --early $(BUILD)/3_place.odb --out build/flow/early

ci-flow: check-floorplan check-floorplan-fault ci-early

ci-early: $(BUILD)/3_2_stitch.odb
	signoff run signoff/ulrx.toml --early $(BUILD)/3_2_stitch.odb --out build/flow/early

# SCAN SHIFT
# The broken run leaves one flop out of chain 3 in a copy and must fail with exit 1.
# The two runs write separate folders, so they can run as parallel jobs.
check-scan: check-scan-clean check-scan-broken
	@echo "scan shift passes on the netlist and fails on the broken copy"

check-scan-clean: $(BUILD)/3_2_stitch.odb
	python3 tests/scan_shift/scan_shift.py $(BUILD)/3_2_stitch.odb --chains $(BUILD)/scan_chains.txt --out build/scan_sim/clean

check-scan-broken: $(BUILD)/3_2_stitch.odb
	python3 tests/scan_shift/scan_shift.py $(BUILD)/3_2_stitch.odb --chains $(BUILD)/scan_chains.txt --out build/scan_sim/broken --break-chain 3; test $$? -eq 1

# REVISION B
# The ECO patches a copy of the RTL, synthesises it, and edits a copy of revision
# A's routed database with the spare cells.
REVB = build/revb
REVB_ORFS = $(CURDIR)/$(REVB)/orfs
REVB_ORFS_RESULTS = $(REVB_ORFS)/results/sky130hd/ulrx/base

$(REVB)/rtl/ulrx_regs.sv: $(call hashed,eco/revb.patch flow/revb_rtl.sh $(RTL_FILES))
	flow/revb_rtl.sh

$(REVB)/1_synth.v: $(REVB)/rtl/ulrx_regs.sv $(call hashed,flow/config.mk constraints/ulrx_func.sdc $(SRAM_LIB) $(SRAM_LEF))
	rm -rf $(REVB_ORFS_RESULTS)/1_* $(REVB_ORFS)/logs/sky130hd/ulrx/base/1_*
	mkdir -p $(REVB)/logs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(REVB_ORFS) \
	  VERILOG_FILES="$(addprefix $(CURDIR)/$(REVB)/,$(RTL_FILES))" $(REVB_ORFS_RESULTS)/1_2_yosys.v > $(REVB)/logs/synth.log 2>&1
	cp $(REVB_ORFS_RESULTS)/1_2_yosys.v $@

$(REVB)/start.odb: $(BUILD)/6_final.odb
	mkdir -p $(REVB)
	cp $< $@

$(REVB)/7_revb.odb: $(call hashed,flow/eco_revb.tcl flow/extract.tcl flow/corners.tcl $(COMMON_TCL) $(FLOW_SDC) $(BUILD)/scan_chains.txt) $(REVB)/start.odb
	mkdir -p $(REVB)/logs
	for rc in max nom min; do \
	  env ULRX_ODB=$(REVB)/start.odb ULRX_RC=$$rc ULRX_SPEF=$(REVB)/revision_a_$$rc.spef \
	    $(OPENROAD) flow/extract.tcl > $(REVB)/logs/extract_$$rc.log 2>&1 || exit 1; \
	done
	$(OPENROAD) flow/eco_revb.tcl > $(REVB)/logs/eco.log 2>&1

$(REVB)/7_revb.gds: $(call hashed,flow/gds_revb.py) $(REVB)/7_revb.odb $(SRAM_LEF)
	python3 flow/gds_revb.py $(REVB) 7_revb $(ULRX_VIEWS)

check-scan-revb: $(REVB)/7_revb.odb
	python3 tests/scan_shift/scan_shift.py $(REVB)/7_revb.odb --chains $(REVB)/scan_chains.txt --out build/scan_sim/revb
	chain=$$(awk 'NR == FNR { length_a[$$2] = $$4; next } $$4 != length_a[$$2] { print $$2 }' \
	  $(BUILD)/scan_chains.txt $(REVB)/scan_chains.txt); \
	test -n "$$chain" || { echo "no chain of revision B holds the STALL_THR flops" >&2; exit 1; }; \
	python3 tests/scan_shift/scan_shift.py $(REVB)/7_revb.odb --chains $(REVB)/scan_chains.txt \
	  --out build/scan_sim/revb_broken --break-chain $$chain; test $$? -eq 1
	@echo "scan shift passes on revision B's netlist and fails on a copy of the chain that holds the STALL_THR flops"

revb: $(REVB)/1_synth.v $(REVB)/7_revb.gds

ci-function-revb: $(REVB)/rtl/ulrx_regs.sv
	signoff run signoff/ulrx_revb.toml --only lock,design,bench,mutants,coverage --out build/ci/revb_function

# Revision B with STALL_THR at 0 must give revision A's reference trace. The second run
# takes the field from CTRL bits 1:0 in a copy, so that ENABLE sets the threshold to 1, and
# must end in a mismatch (exit 1).
REVB_FAULT = build/revb_fault
ci-trace-revb: $(REVB)/rtl/ulrx_regs.sv
	python3 tests/trace_match.py --design designs/ulrx_revb.json
	rm -rf $(REVB_FAULT)
	mkdir -p $(REVB_FAULT)
	cp -r $(REVB)/rtl $(REVB_FAULT)/rtl
	sed -i 's/stall_thr_q <= bus_wdata\[5:4\];/stall_thr_q <= bus_wdata[1:0];/' $(REVB_FAULT)/rtl/ulrx_regs.sv
	! cmp -s $(REVB)/rtl/ulrx_regs.sv $(REVB_FAULT)/rtl/ulrx_regs.sv
	python3 tests/trace_match.py --design designs/ulrx_revb.json --rtl $(REVB_FAULT)/rtl --build build/bench/trace_revb_fault; \
	  test $$? -eq 1
	@echo "revision B matches the reference trace at STALL_THR 0, and the copy with the wrong field does not"

signoff-revb: revb
	signoff run signoff/ulrx_revb.toml -j $(NUM_CORES) --out build/signoff/ulrx_revb $(SIGNOFF_ARGS)

# Revision B's own checks: the scan shift through every chain, the STALL_THR flops
# included, passes on its netlist and fails on a copy of the chain that holds them
# with one flop left out, and its lanes are proved equal to its RTL.
own-checks-revb: check-scan-revb check-lane-rtl-revb

# HAND-OFF
# GDS, LEF abstract, netlists, SPEF at each extraction corner, the SDC of each mode
# and Liberty models at ss, tt and ff for both revisions. The views are written
# from the layouts as they stand, which make gds and make revb build, so a missing
# layout stops the target instead of starting a rebuild.
HANDOFF = build/handoff

handoff: handoff-a handoff-b
	$(MAKE) check-models-fault

# The models' corner check fails on a set whose fast model is the slow one.
check-models-fault:
	@set -e; for name in ulrx ulrx_revb; do \
	  dir=$(HANDOFF)/$$name; \
	  if python3 flow/check_models.py $$dir/ulrx_func_ss_100C_1v60.lib $$dir/ulrx_func_tt_025C_1v80.lib \
	      $$dir/ulrx_func_ss_100C_1v60.lib > $(HANDOFF)/check_models_fault_$$name.log 2>&1; then \
	    echo "check_models passed $$name's set with the ss model in the ff place" >&2; exit 1; \
	  fi; \
	  if ! grep -q "^check_models: FAIL" $(HANDOFF)/check_models_fault_$$name.log; then \
	    cat $(HANDOFF)/check_models_fault_$$name.log >&2; \
	    echo "check_models did not judge $$name's set" >&2; exit 1; \
	  fi; \
	  tail -1 $(HANDOFF)/check_models_fault_$$name.log; \
	done
	@echo "the models' corner check fails on a set with the ss model in the ff place"

handoff-a:
	flow/handoff.sh $(BUILD)/6_final $(HANDOFF)/ulrx gds

handoff-b:
	flow/handoff.sh $(REVB)/7_revb $(HANDOFF)/ulrx_revb revb

# CONTINUOUS INTEGRATION
# The test command that the README gives. Global placement runs without its
# timing-driven reweighting, which took 33 of CI's 48 minutes: the floorplan check,
# the early sign-off and the scan shift judge no slack, and the flow's own placement
# keeps the reweighting. The steps run as parallel jobs, because each writes only
# its own folder under build/ and the flow steps share nothing but the stitched
# database, which one make builds once. The flow comes first, since its chain from
# synthesis to the early sign-off is the longest. With -k every step runs, and the
# target fails if any failed.
CI_JOBS ?= 4
ci:
	$(MAKE) -k -j $(CI_JOBS) --output-sync=target ULRX_GPL_TIMING=0 \
	  ci-flow ci-trace-revb check-scan ci-function ci-function-revb ci-trace ci-formal check-lane-rtl \
	  check-lane-rtl-fault ci-model ci-four-state

ci-model:
	python3 -m pytest -q tests/test_model.py

ci-function:
	signoff run signoff/ulrx.toml --only lock,design,bench,mutants,coverage --out build/ci/function

ci-trace:
	python3 tests/trace_match.py

# The table clear proof passes only when its proof task passes and its free-clear
# task fails.
ci-formal: ci-formal-pass-stall ci-formal-table-clear ci-formal-peak-select

ci-formal-pass-stall:
	sby -f -d build/formal/pass_stall tests/formal/pass_stall.sby

ci-formal-table-clear:
	sby -f --prefix build/formal/table_clear tests/formal/table_clear.sby

ci-formal-peak-select:
	sby -f -d build/formal/peak_select tests/formal/peak_select.sby

# LANES AGAINST THE RTL
# Sign-off's rtl check leaves the odd and next_odd registers of the twelve even
# lanes undecided and rests them on its random runs, although synthesis keeps both
# with the RTL's logic. Each lane module of the synthesised netlist is proved equal
# to the RTL's lane here, register by register, and sign-off's equiv check proves
# the final netlist equal to the synthesised one. The fault run inverts the offset
# parity that next_odd takes in a copy of the RTL, and lane 0 must fail.
LANE_FAULT = build/formal/lane_rtl_fault
check-lane-rtl: $(BUILD)/1_synth.v
	env ULRX_NETLIST=$(BUILD)/1_synth.v ULRX_RTL=rtl ULRX_OUT=build/formal/lane_rtl yosys -q -c tests/formal/lane_rtl.tcl

check-lane-rtl-fault: $(BUILD)/1_synth.v
	rm -rf $(LANE_FAULT)
	mkdir -p $(LANE_FAULT)
	cp -r rtl $(LANE_FAULT)/rtl
	sed -i 's/next_odd <= next_offset\[0\];/next_odd <= ~next_offset[0];/' $(LANE_FAULT)/rtl/ulrx_lane.sv
	! cmp -s rtl/ulrx_lane.sv $(LANE_FAULT)/rtl/ulrx_lane.sv
	env ULRX_NETLIST=$(BUILD)/1_synth.v ULRX_RTL=$(LANE_FAULT)/rtl ULRX_OUT=$(LANE_FAULT)/out ULRX_LANES=1 \
	  yosys -q -c tests/formal/lane_rtl.tcl > $(LANE_FAULT)/run.log 2>&1; \
	  test $$? -eq 1 && grep -q "^lane_rtl: lane 0 NOT PROVED" $(LANE_FAULT)/run.log
	@echo "the lane proof fails on the copy with the inverted offset parity"

check-lane-rtl-revb: $(REVB)/1_synth.v
	env ULRX_NETLIST=$(REVB)/1_synth.v ULRX_RTL=$(REVB)/rtl ULRX_OUT=build/formal/lane_rtl_revb yosys -q -c tests/formal/lane_rtl.tcl

# The second run removes a reset from a copy of the RTL and must report a failure.
ci-four-state:
	python3 tests/four_state/run.py
	python3 tests/four_state/run.py --fault

# TARGETS BY STAGE
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_6_scan.odb
place: $(BUILD)/3_place.odb
report: $(BUILD)/reports/place.txt $(BUILD)/reports/stall.txt
picture: runs/ulrx_place.png runs/ulrx_route.png
cts: $(BUILD)/4_cts.odb

route: $(BUILD)/5_4_fill.odb
gds: $(BUILD)/6_final.gds

# SIGN-OFF
# Both revisions: revision A's whole sign-off run and the project's own checks on
# its final layout, then revision B's ECO on that layout, its whole sign-off run and
# its own checks. Every step runs, and the target fails if any of them failed.
# signoff-a alone stops after revision A.
SIGNOFF_OUT = build/signoff/ulrx
SIGNOFF_ARGS ?=
FINAL_VIEWS = $(BUILD)/1_synth.v $(BUILD)/6_final.odb $(BUILD)/6_final.gds
signoff: $(FINAL_VIEWS)
	@failed=""; \
	$(MAKE) signoff-a || failed="$$failed signoff-a"; \
	$(MAKE) signoff-revb SIGNOFF_ARGS="$(SIGNOFF_ARGS)" || failed="$$failed signoff-revb"; \
	$(MAKE) own-checks-revb || failed="$$failed own-checks-revb"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed" >&2; exit 1; fi

signoff-a: $(FINAL_VIEWS)
	@failed=""; \
	signoff run signoff/ulrx.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	$(MAKE) own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff-a: failed:$$failed" >&2; exit 1; fi

# RELEASE
# The release bars compare each level's figures with runs/signoff.csv and refuse
# --record, so a release follows the recorded make signoff and writes to folders of
# its own.
release: $(FINAL_VIEWS) $(REVB)/7_revb.gds
	@failed=""; \
	signoff run signoff/ulrx.toml -j $(NUM_CORES) --out build/signoff/ulrx_release --release \
	  || failed="$$failed ulrx"; \
	signoff run signoff/ulrx_revb.toml -j $(NUM_CORES) --out build/signoff/ulrx_revb_release --release \
	  || failed="$$failed ulrx_revb"; \
	if [ -n "$$failed" ]; then echo "make release: failed:$$failed" >&2; exit 1; fi

own-checks: $(FINAL_VIEWS)
	@failed=""; \
	for check in check-floorplan check-scan-final ci-four-state check-lane-rtl check-lane-rtl-fault check-utilization \
	    check-clock-tree check-clock-tree-fault check-sram-slew check-sram-slew-fault; do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed" >&2; exit 1; fi

check-scan-final: $(BUILD)/6_final.odb
	python3 tests/scan_shift/scan_shift.py $(BUILD)/6_final.odb --chains $(BUILD)/scan_chains.txt --out build/scan_sim/final
	python3 tests/scan_shift/scan_shift.py $(BUILD)/6_final.odb --chains $(BUILD)/scan_chains.txt --out build/scan_sim/final_broken --break-chain 3; test $$? -eq 1
	@echo "scan shift passes on the final netlist and fails on the broken copy"

# CLOCK TREE AND SRAM PIN SLEW
# Skew, insertion delay and clock-pin slew at every corner and mode, and the SRAM
# pin slew at tt, each on its corner's extraction. The fault copies are timed with
# placement parasitics, because the SPEF does not match them. Both checks refuse
# the extraction of another corner.
check-clock-tree: $(BUILD)/6_final.odb $(FINAL_SPEF)
	flow/check_clock_tree.sh $(BUILD)/6_final.odb build/checks/clock_tree $(BUILD)/6_final_

check-clock-tree-fault: $(BUILD)/6_final.odb $(FINAL_SPEF)
	openroad -python -no_splash -exit flow/broken_clock_tree.py $(BUILD)/6_final.odb build/checks/fault
	ULRX_CHECK_DB=build/checks/fault/sram_clock_delayed.odb ULRX_MODE=func ULRX_CORNER=ff \
	  ULRX_CHECK_REPORT=build/checks/fault/clock_delayed.txt $(OPENROAD) flow/check_clock_tree.tcl > /dev/null; \
	  test $$? -eq 1 && grep -q "^FAIL clk SRAM clock pin u_res0/u_macro/clk1 " build/checks/fault/clock_delayed.txt
	ULRX_CHECK_DB=$(BUILD)/6_final.odb ULRX_CHECK_SPEF=$(BUILD)/6_final_max.spef ULRX_CHECK_SDC=build/checks/fault/clock_limit.sdc \
	  ULRX_MODE=func ULRX_CORNER=ss ULRX_CHECK_REPORT=build/checks/fault/clock_limit.txt \
	  $(OPENROAD) flow/check_clock_tree.tcl > /dev/null; \
	  test $$? -eq 1 && grep -q "^FAIL clk: .* over the clock-path limit" build/checks/fault/clock_limit.txt
	ULRX_CHECK_DB=$(BUILD)/6_final.odb ULRX_CHECK_SPEF=$(BUILD)/6_final_nom.spef \
	  ULRX_MODE=func ULRX_CORNER=ss ULRX_CHECK_REPORT=build/checks/fault/clock_extraction.txt \
	  $(OPENROAD) flow/check_clock_tree.tcl > /dev/null; \
	  test $$? -eq 1 && grep -q "^FAIL .* not the max extraction" build/checks/fault/clock_extraction.txt
	ULRX_CHECK_DB=build/checks/fault/register_clock_delayed.odb ULRX_MODE=func ULRX_CORNER=ss \
	  ULRX_CHECK_REPORT=build/checks/fault/register_delayed.txt $(OPENROAD) flow/check_clock_tree.tcl > /dev/null; \
	  test $$? -eq 1 && grep -q "^FAIL clk register skew .* at ss, over 0.400 ns" build/checks/fault/register_delayed.txt
	@echo "check_clock_tree fails on all four faults"

check-sram-slew: $(BUILD)/6_final.odb $(BUILD)/6_final_nom.spef
	ULRX_CHECK_DB=$(BUILD)/6_final.odb ULRX_CHECK_SPEF=$(BUILD)/6_final_nom.spef ULRX_CHECK_REPORT=build/checks/sram_slew.txt \
	  $(OPENROAD) flow/check_sram_slew.tcl

check-sram-slew-fault: $(BUILD)/6_final.odb $(BUILD)/6_final_max.spef
	openroad -python -no_splash -exit flow/broken_sram_buffer.py $(BUILD)/6_final.odb build/checks/fault
	ULRX_CHECK_DB=build/checks/fault/sram_buffer_removed.odb ULRX_CHECK_REPORT=build/checks/fault/sram_buffer_removed.txt \
	  $(OPENROAD) flow/check_sram_slew.tcl > /dev/null; \
	  test $$? -eq 1 && grep -q "^FAIL u_res0/u_macro/addr1\[0\] " build/checks/fault/sram_buffer_removed.txt
	ULRX_CHECK_DB=$(BUILD)/6_final.odb ULRX_CHECK_SPEF=$(BUILD)/6_final_max.spef \
	  ULRX_CHECK_REPORT=build/checks/fault/sram_slew_extraction.txt $(OPENROAD) flow/check_sram_slew.tcl > /dev/null; \
	  test $$? -eq 1 && grep -q "^FAIL .* not the nom extraction" build/checks/fault/sram_slew_extraction.txt
	@echo "check_sram_slew fails on the copy without a pin buffer and on the max extraction"

check-utilization: $(BUILD)/6_final.odb
	openroad -python -no_splash -exit flow/utilization.py $(BUILD)/3_place.odb $(BUILD)/6_final.odb

.PHONY: ci ci-model ci-function ci-trace ci-formal ci-formal-pass-stall ci-formal-table-clear ci-formal-peak-select
.PHONY: ci-four-state check-scan check-scan-clean check-scan-broken
.PHONY: synth floorplan place report picture power-sources check-floorplan check-floorplan-fault early ci-flow ci-early cts route gds signoff
.PHONY: signoff-a release own-checks-revb revb signoff-revb check-scan-revb ci-function-revb ci-trace-revb handoff handoff-a handoff-b
.PHONY: check-lane-rtl check-lane-rtl-fault check-lane-rtl-revb
.PHONY: own-checks check-scan-final check-utilization check-clock-tree check-clock-tree-fault check-sram-slew check-sram-slew-fault
