FLOW_HOME  ?= /opt/orfs/flow
export FLOW_HOME
SHELL      := /bin/bash
.SHELLFLAGS := -o pipefail -ec
BUILD      := build/flow
ROOT       := $(CURDIR)
NUM_CORES  ?= 8
VARIANT    ?= base
RESULTS    := $(BUILD)/results/asap7/ifg/$(VARIANT)
STAMPS     := $(BUILD)/stamps/$(VARIANT)

# DFFHQx4 has no scan twin, and the platform sets DONT_USE_CELLS itself.
DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ROOT)/$(BUILD) FLOW_VARIANT=$(VARIANT) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

OPENROAD = cd $(ROOT) && QT_QPA_PLATFORM=offscreen RESULTS=$(RESULTS) VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) \
	openroad -exit -no_init -threads $(NUM_CORES)

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: synth floorplan place check-placed early bench bench-1250mhz clean
.DELETE_ON_ERROR:

# A stamp holds the hash of a stage's inputs, and its target reruns only when that changes.
define stamp
$(STAMPS)/$(1).hash: $(2) FORCE
	@mkdir -p $$(@D)
	@cat $(2) | sha256sum | cut -d' ' -f1 > $$@.new
	@echo "$(DONT_USE) $(NUM_CORES)" | sha256sum | cut -c1-8 >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
FORCE:

# SYNTHESIS
# Synthesis reads one SDC file, so the 1.25 GHz grade's file and the func SDC are joined for it
# (flow/config.mk); ABC maps for that grade's clk period.
SYNTH_INPUTS = $(RTL) flow/config.mk flow/grade_1250mhz.sdc flow/ifg_func.sdc design.json
$(eval $(call stamp,synth,$(SYNTH_INPUTS)))
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.hash
	rm -f $(RESULTS)/1_* $(RESULTS)/clock_period.txt
	mkdir -p $(BUILD) && cat flow/grade_1250mhz.sdc flow/ifg_func.sdc > $(BUILD)/ifg_func_synth.sdc
	$(ORFS) synth
	touch $@
synth: $(RESULTS)/1_synth.odb

# FLOORPLAN AND POWER GRID
FLOORPLAN_INPUTS = $(RESULTS)/1_synth.odb flow/floorplan.tcl flow/pdn.tcl flow/common.tcl flow/ifg.pins
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/$(VARIANT)-floorplan.log

# SCAN SWAP
SCAN_INPUTS = $(RESULTS)/2_floorplan.odb flow/scan.tcl flow/common.tcl
$(eval $(call stamp,scan,$(SCAN_INPUTS)))
$(RESULTS)/3_scan.odb: $(STAMPS)/scan.hash
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/$(VARIANT)-scan.log
floorplan: $(RESULTS)/3_scan.odb

# PLACEMENT
GLOBAL_INPUTS = $(RESULTS)/3_scan.odb flow/global_place.tcl flow/checks.tcl flow/common.tcl flow/grade_1250mhz.sdc flow/ifg_func.sdc
$(eval $(call stamp,global,$(GLOBAL_INPUTS)))
$(RESULTS)/4_1_global.odb: $(STAMPS)/global.hash
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(BUILD)/$(VARIANT)-global.log

PLACE_INPUTS = $(RESULTS)/4_1_global.odb flow/place.tcl flow/stitch.tcl flow/checks.tcl flow/common.tcl flow/grade_1250mhz.sdc flow/ifg_func.sdc
$(eval $(call stamp,place,$(PLACE_INPUTS)))
$(RESULTS)/4_place.odb: $(STAMPS)/place.hash
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/$(VARIANT)-place.log
place: $(RESULTS)/4_place.odb

# CHECKS
check-placed: $(RESULTS)/4_place.odb
	$(OPENROAD) flow/check_placed.tcl

# Both speed grades on the one placed database, each run in full.
early: $(RESULTS)/4_place.odb
	status=0; \
	signoff run signoff/ifg.toml -j $(NUM_CORES) --early $(RESULTS)/4_place.odb --out $(BUILD)/signoff-early || status=1; \
	signoff run signoff/ifg_1250mhz.toml -j $(NUM_CORES) --early $(RESULTS)/4_place.odb \
		--out $(BUILD)/signoff-early-1250mhz || status=1; \
	exit $$status

BENCH_OUT ?= $(BUILD)/signoff-bench
bench:
	signoff run signoff/ifg.toml -j $(NUM_CORES) --only lock,design,bench --out $(BENCH_OUT)

BENCH_1250MHZ_OUT ?= $(BUILD)/signoff-bench-1250mhz
bench-1250mhz:
	signoff run signoff/ifg_1250mhz.toml -j $(NUM_CORES) --only lock,design,bench --out $(BENCH_1250MHZ_OUT)

clean:
	rm -rf $(BUILD)/results/asap7/ifg/$(VARIANT) $(BUILD)/logs/asap7/ifg/$(VARIANT) \
		$(BUILD)/reports/asap7/ifg/$(VARIANT) $(BUILD)/objects/asap7/ifg/$(VARIANT) $(STAMPS)

# OWN CHECKS
# Each takes its database from ODB (make check-slvt ODB=build/...), and a miss fails the target.
# The clock check runs at SS, TT and FF, and reads SPEF_DIR/SS.spef, TT.spef and FF.spef when SPEF_DIR is given, and estimates the
# wires otherwise.
CHECK_OPENROAD = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(NUM_CORES)
SPEF_DIR ?=
.PHONY: model-test function four-state seeding threshold framing bench-1.0.1 check-utilization check-slvt check-congestion check-clock check-scan check-selftest ci

# The model's self-test, then the cases written again by both generators, which must equal tests/cases.
CASES_OUT ?= build/cases
model-test:
	python3 model/test_model.py
	rm -rf $(CASES_OUT)
	python3 model/gen_cases.py --out $(CASES_OUT)
	python3 tests/gen_extra_cases.py --out $(CASES_OUT)
	diff -r $(CASES_OUT) tests/cases

FUNCTION_OUT ?= $(BUILD)/signoff-function
function:
	signoff run signoff/ifg.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out $(FUNCTION_OUT)

four-state:
	tb/four_state.sh

# Two pixels of one channel from power-up, with unknown floors: no floor write and no detection word
# may be unknown.
seeding:
	tests/icarus.sh seeding

# ifg_stream_in against release 1.2's copy under random traffic, framing errors and resets: every
# output must match in every cycle.
FRAMING_RELEASE ?= 3b96b47
framing:
	mkdir -p build/framing
	git show $(FRAMING_RELEASE):rtl/ifg_stream_in.v | sed 's/^module ifg_stream_in (/module ifg_stream_in_release (/' \
		> build/framing/ifg_stream_in_release.v
	grep -q '^module ifg_stream_in_release (' build/framing/ifg_stream_in_release.v
	TEST_EXTRA=build/framing/ifg_stream_in_release.v tests/icarus.sh framing

# Pixels at several detection thresholds, each hot bit checked against the floor plus the threshold.
threshold:
	tests/icarus.sh threshold

# RELEASE 1.0.1 ON THE MAINLINE'S BENCH
# The RTL of release 1.0.1, taken from its release commit, under the mainline's bench and cases. The
# learning rule of release 1.1 is missing there, so the runs learning and floor fail on their detection
# words, the other ten pass, and the target is expected to end in SIGNOFF FAIL. The design file and the
# configuration are copies of the mainline's with the RTL paths moved into OLD_DIR.
OLD_RELEASE ?= c6d0793
OLD_DIR ?= build/release-1.0.1
bench-1.0.1:
	rm -rf $(OLD_DIR) && mkdir -p $(OLD_DIR)
	git archive $(OLD_RELEASE) rtl | tar -x -C $(OLD_DIR)
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
		design["files"] = [sys.argv[1] + "/" + path for path in design["files"]]; \
		json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(OLD_DIR)
	sed 's|^design = "design.json"$$|design = "$(OLD_DIR)/design.json"|' signoff/ifg.toml > $(OLD_DIR)/ifg_1_0_1.toml
	grep -qx 'design = "$(OLD_DIR)/design.json"' $(OLD_DIR)/ifg_1_0_1.toml
	signoff run $(OLD_DIR)/ifg_1_0_1.toml -j $(NUM_CORES) --only design,bench --out $(OLD_DIR)/signoff

check-utilization: ODB ?= $(RESULTS)/2_floorplan.odb
check-utilization: $(RESULTS)/3_scan.odb
	ODB=$(ODB) $(CHECK_OPENROAD) signoff/checks/utilization.tcl

check-slvt: ODB ?= $(RESULTS)/8_hold.odb
check-slvt:
	ODB=$(ODB) $(CHECK_OPENROAD) signoff/checks/slvt_share.tcl

check-congestion: ODB ?= $(RESULTS)/5_2_grt.odb
check-congestion:
	ODB=$(ODB) $(CHECK_OPENROAD) signoff/checks/congestion.tcl

check-clock: ODB ?= $(RESULTS)/8_hold.odb
check-clock:
	status=0; for corner in slow:SS typical:TT fast:FF; do \
		spef=$${SPEF_DIR:+$(SPEF_DIR)/$${corner#*:}.spef}; \
		ODB=$(ODB) CORNER=$${corner%:*} SPEF=$$spef $(CHECK_OPENROAD) signoff/checks/clock_tree.tcl || status=1; \
	done; exit $$status

check-scan: ODB ?= $(RESULTS)/8_hold.odb
check-scan:
	signoff/checks/scan_shift.sh $(ODB)

# Each check above on a damaged copy of its input, which it must fail (runs/own_checks.rst).
check-selftest:
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(RESULTS)/4_place.odb FINAL_ODB=$(RESULTS)/8_hold.odb \
		FINAL_SPEF_DIR=$(SPEF_DIR) signoff/checks/selftest.sh

# CONTINUOUS INTEGRATION
# The function checks, the bench at the 1.25 GHz grade, and the flow through placement, with the placed
# design held to its floorplan, scan and constraint targets at both grades.
# Each step runs in full; a step whose miss signoff/pending lists counts as a listed miss only with
# exactly its listed miss lines (flow/ci.sh).
ci:
	bash flow/ci.sh

# CLOCK TREE
# The tree, the scan chains ordered by its leaves, and setup and hold repair within each clock at
# both corners; then hold between clk and clk_axil at the fast corner alone, hold in shift at the
# fast corner alone, and setup again at the slow corner alone (flow/hold.tcl).
CTS_INPUTS = $(RESULTS)/4_place.odb flow/cts.tcl flow/hold.tcl flow/clock_pairs.tcl flow/checks.tcl flow/common.tcl flow/grade_1250mhz.sdc flow/ifg_func.sdc flow/ifg_shift.sdc
$(eval $(call stamp,cts,$(CTS_INPUTS)))
$(RESULTS)/5_1_cts.odb: $(STAMPS)/cts.hash
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/$(VARIANT)-cts.log
	export CORNER=fast STAGE_IN=5_0_tree.odb STAGE_OUT=5_0_hold_fast.odb; \
		$(OPENROAD) flow/hold.tcl 2>&1 | tee $(BUILD)/$(VARIANT)-hold-fast.log
	export CORNER=fast MODE=shift STAGE_IN=5_0_hold_fast.odb STAGE_OUT=5_0_hold_shift.odb; \
		$(OPENROAD) flow/hold.tcl 2>&1 | tee $(BUILD)/$(VARIANT)-hold-shift.log
	export CORNER=slow STAGE_IN=5_0_hold_shift.odb STAGE_OUT=5_1_cts.odb; \
		$(OPENROAD) flow/hold.tcl 2>&1 | tee $(BUILD)/$(VARIANT)-hold-slow.log
cts: $(RESULTS)/5_1_cts.odb

# ROUTING
ROUTE_INPUTS = $(RESULTS)/5_1_cts.odb flow/route.tcl flow/clock_pairs.tcl flow/checks.tcl flow/common.tcl flow/grade_1250mhz.sdc flow/ifg_func.sdc
$(eval $(call stamp,route,$(ROUTE_INPUTS)))
$(RESULTS)/6_final.odb: $(STAMPS)/route.hash
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/$(VARIANT)-route.log
$(RESULTS)/6_final.def: $(RESULTS)/6_final.odb
route: $(RESULTS)/6_final.odb

# GDS
# The .lyt names its LEFs relative to the DEF's folder, so it is written there, and the cells
# stay instances of the platform's GDS. The fakeram macros have no layout.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
STREAM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram7_256x256 fakeram_256x128 fakeram7_128x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_GDS = $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(RESULTS)/%.gds: $(RESULTS)/%.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(RESULTS)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(realpath $(RESULTS))
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=ifg -rd in_def=$(realpath $(RESULTS))/$*.def \
		-rd in_files="$(STREAM_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(RESULTS)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/$(VARIANT)-$*-gds.log
# ECO
# The sign-off extraction of the routed database drives the ECO stage, which mends the last signal
# slew and hold misses and routes the changed nets again (flow/eco.tcl).
ROUTE_SPEF = $(foreach corner,SS TT FF,$(BUILD)/$(VARIANT)-route-parasitics/parasitics/$(corner).spef)
$(ROUTE_SPEF) &: $(RESULTS)/6_final.odb
	signoff run signoff/ifg.toml -D variant=$(VARIANT) -D stage=6_final --only parasitics \
		--out $(BUILD)/$(VARIANT)-route-parasitics
ECO_INPUTS = $(RESULTS)/6_final.odb $(ROUTE_SPEF) flow/eco.tcl flow/clock_pairs.tcl flow/checks.tcl flow/common.tcl flow/grade_1250mhz.sdc flow/ifg_func.sdc
$(eval $(call stamp,eco,$(ECO_INPUTS)))
$(RESULTS)/7_eco.odb: $(STAMPS)/eco.hash
	export SPEF_DIR=$(BUILD)/$(VARIANT)-route-parasitics/parasitics; $(OPENROAD) flow/eco.tcl 2>&1 \
		| tee $(BUILD)/$(VARIANT)-eco.log
$(RESULTS)/7_eco.def: $(RESULTS)/7_eco.odb

# HOLD AT FF ALONE
# The last hold repair, timed as sign-off times it: the fast corner alone, with the extraction of the
# ECO database read before the SDC (flow/eco_hold.tcl). Its database is the final layout.
ECO_SPEF = $(foreach corner,SS TT FF,$(BUILD)/$(VARIANT)-eco-parasitics/parasitics/$(corner).spef)
$(ECO_SPEF) &: $(RESULTS)/7_eco.odb
	signoff run signoff/ifg.toml -D variant=$(VARIANT) -D stage=7_eco --only parasitics \
		--out $(BUILD)/$(VARIANT)-eco-parasitics
HOLD_INPUTS = $(RESULTS)/7_eco.odb $(ECO_SPEF) flow/eco_hold.tcl flow/checks.tcl flow/common.tcl flow/grade_1250mhz.sdc flow/ifg_func.sdc
$(eval $(call stamp,hold,$(HOLD_INPUTS)))
$(RESULTS)/8_hold.odb: $(STAMPS)/hold.hash
	export SPEF_DIR=$(BUILD)/$(VARIANT)-eco-parasitics/parasitics; $(OPENROAD) flow/eco_hold.tcl 2>&1 \
		| tee $(BUILD)/$(VARIANT)-eco-hold.log
$(RESULTS)/8_hold.def: $(RESULTS)/8_hold.odb
eco: $(RESULTS)/8_hold.odb

gds: $(RESULTS)/8_hold.gds

# VIEWS
# The hand-off views of the final layout: Liberty at SS, TT and FF, each written in a session of its
# own, the abstract LEF, the netlist, the SPEF of each corner, the SDC of each mode (func once for each
# speed grade), the GDS and the order of the scan chains.
# FINAL names the layout whose views are written (8_hold by default) and FINAL_TAG the folders of its
# extraction and logs.
FINAL ?= $(RESULTS)/8_hold
FINAL_TAG ?= final
VIEWS ?= $(BUILD)/views/$(VARIANT)
FINAL_SPEF_DIR = $(BUILD)/$(VARIANT)-$(FINAL_TAG)-parasitics/parasitics
FINAL_SPEF = $(foreach corner,SS TT FF,$(FINAL_SPEF_DIR)/$(corner).spef)
VIEWS_LOG = $(BUILD)/$(VARIANT)$(subst -final,,-$(FINAL_TAG))
$(FINAL_SPEF) &: $(FINAL).odb $(FINAL).gds
	signoff run signoff/ifg.toml -D variant=$(VARIANT) -D stage=$(notdir $(FINAL)) --only parasitics \
		--out $(BUILD)/$(VARIANT)-$(FINAL_TAG)-parasitics
views: $(FINAL_SPEF) $(FINAL).gds
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	for corner in slow typical fast; do \
		export CORNER=$$corner SPEF_DIR=$(FINAL_SPEF_DIR) VIEWS=$(VIEWS) FINAL_ODB=$(FINAL).odb; \
		$(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_LOG)-views-$$corner.log; \
	done
	cp $(FINAL).gds $(VIEWS)/ifg.gds
	for sdc in func:1250mhz func:1062mhz shift:; do \
		export MODE=$${sdc%:*} GRADE=$${sdc#*:} ODB=$(FINAL).odb VIEWS=$(VIEWS) SPEF_DIR=$(FINAL_SPEF_DIR) \
			HANDOFF_WORK=$(VIEWS_LOG)-handoff-sdc; $(OPENROAD) flow/handoff_sdc.tcl 2>&1 \
			| tee $(VIEWS_LOG)-handoff-$$MODE$${GRADE:+-$$GRADE}.log; \
	done
	mkdir -p $(VIEWS_LOG)-views-chains
	ODB=$(FINAL).odb SCAN_OUT=$(VIEWS_LOG)-views-chains $(CHECK_OPENROAD) signoff/checks/scan_chains.tcl \
		> $(VIEWS_LOG)-views-chains.log
	cp $(VIEWS_LOG)-views-chains/chains.txt $(VIEWS)/ifg_scan_chains.txt
	ls -l $(VIEWS)

# VIEW CHECKS
# The hand-off views against the final layout: Liberty at SS, TT and FF against flat timing of the final
# netlist with its SPEF, the abstract against the DEF and the pin order, the netlist against the
# layout and the chain file, and each grade's hand-off SDC against the worst slacks of sign-off at that
# grade (runs/views.rst).
# The self-tests damage each view once, and the hand-off SDCs twice.
.PHONY: check-views check-views-selftest check-handoff
check-views:
	status=0; for corner in slow typical fast; do \
		CORNER=$$corner VIEWS=$(VIEWS) NETLIST=$(FINAL).v SPEF_DIR=$(FINAL_SPEF_DIR) \
			sta -no_init -no_splash -threads $(NUM_CORES) -exit signoff/checks/views_liberty.tcl || status=1; \
	done; \
	$${PYTHON_EXE:-python3} signoff/checks/views_lef.py $(VIEWS)/ifg.lef $(FINAL).def flow/ifg.pins || status=1; \
	ODB=$(FINAL).odb NETLIST=$(VIEWS)/ifg.v CHAINS=$(VIEWS)/ifg_scan_chains.txt \
		$(CHECK_OPENROAD) signoff/checks/views_netlist.tcl || status=1; \
	exit $$status
check-views-selftest:
	VIEWS=$(VIEWS) FINAL=$(FINAL) SPEF_DIR=$(FINAL_SPEF_DIR) SIGNOFF_1062MHZ=$(SIGNOFF_OUT) \
		SIGNOFF_1250MHZ=$(SIGNOFF_1250MHZ_OUT) signoff/checks/views_selftest.sh
check-handoff:
	signoff/checks/handoff_sdc.sh $(VIEWS) 1062mhz=$(SIGNOFF_OUT) 1250mhz=$(SIGNOFF_1250MHZ_OUT)

# The abstract's outline and pins against those of an earlier release's abstract, REFERENCE_LEF,
# which make views writes in a clean checkout of that release's commit.
.PHONY: check-lef-pins
check-lef-pins:
	@test -n "$(REFERENCE_LEF)" || { echo "check-lef-pins: REFERENCE_LEF is not set"; exit 1; }
	python3 flow/compare_lef_pins.py $(REFERENCE_LEF) $(VIEWS)/ifg.lef

# PICTURES
# doc/images/ifg_routed.png and ifg_clock.png are made by this target from the final database.
PICTURE_DIR ?= doc/images
picture: $(FINAL).odb
	export PICTURE_DIR=$(PICTURE_DIR) FINAL_ODB=$(FINAL).odb; $(OPENROAD) flow/picture.tcl

.PHONY: cts route eco gds picture views

# SIGN-OFF
# Every stage to the GDS, the whole sign-off at both speed grades with their figures recorded in
# runs/signoff.csv, and the project's own checks of what sign-off does not measure. Every step runs; the
# target fails if any did, except for a check that fails with exactly a miss that signoff/pending lists
# (flow/ci.sh).
# Each sign-off run has a target of its own, because make -n executes every recipe line that names
# $(MAKE), and would otherwise start the run.
SIGNOFF_OUT = $(BUILD)/signoff-whole
SIGNOFF_1250MHZ_OUT = $(BUILD)/signoff-1250mhz
.PHONY: signoff signoff-run signoff-run-1250mhz
signoff:
	failed=""; \
	$(MAKE) --no-print-directory gds || failed="$$failed gds"; \
	$(MAKE) --no-print-directory signoff-run || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory signoff-run-1250mhz || failed="$$failed signoff-1250mhz"; \
	STEP_ARGS="SPEF_DIR=$(SIGNOFF_OUT)/parasitics" bash flow/ci.sh check-utilization check-slvt check-congestion \
		check-clock check-scan four-state check-selftest || failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; echo "make signoff: every step passed, but for the listed misses above"
signoff-run:
	signoff run signoff/ifg.toml -D variant=$(VARIANT) --record --out $(SIGNOFF_OUT) 2>&1 | tee $(BUILD)/$(VARIANT)-signoff.log
signoff-run-1250mhz:
	signoff run signoff/ifg_1250mhz.toml -D variant=$(VARIANT) --record --out $(SIGNOFF_1250MHZ_OUT) 2>&1 \
		| tee $(BUILD)/$(VARIANT)-signoff-1250mhz.log
