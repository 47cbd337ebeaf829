# RELEASE 1.1 FUNCTION
# The frozen tree stays as it is, so that make still rebuilds the database of release 1.0.1. The
# RTL, model and test changes of release 1.1 are eco/track_measure.patch, applied to a copy of the
# tree in build/eco/src. NUM_CORES comes from the Makefile.
ECO_DIR   := build/eco
ECO_SRC   := $(ECO_DIR)/src
ECO_PATCH := eco/track_measure.patch
ECO_TREE  := design.json $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*')
ECO_DESIGNS := $(ECO_DIR)/design-patched.json $(ECO_DIR)/design-frozen.json

.PHONY: eco-src eco-model-test eco-bench eco-function eco-four-state eco-bench-frozen

# PATCHED COPY
# The copy is made afresh, and a hunk that does not apply exactly stops the target.
$(ECO_SRC)/.patched: $(ECO_PATCH) $(ECO_TREE)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@
eco-src: $(ECO_SRC)/.patched

$(ECO_DESIGNS) &: $(ECO_SRC)/.patched eco/copy_design.py
	python3 eco/copy_design.py $(ECO_SRC) $(ECO_DIR)

# MODEL
# The model's self-test, then the cases written again by the patched generator, which must equal
# the cases of the patch.
eco-model-test: $(ECO_SRC)/.patched
	cd $(ECO_SRC) && python3 model/test_model.py
	rm -rf $(ECO_DIR)/cases
	cd $(ECO_SRC) && python3 model/gen_cases.py --out $(ROOT)/$(ECO_DIR)/cases
	diff -r $(ECO_DIR)/cases $(ECO_SRC)/tests/cases

# BENCH, COVERAGE, MUTANTS AND FOUR-STATE CHECK
eco-bench: $(ECO_DESIGNS)
	signoff run signoff/ifg_eco.toml -j $(NUM_CORES) --only lock,design,bench --out $(ECO_DIR)/signoff-bench

eco-function: $(ECO_DESIGNS)
	signoff run signoff/ifg_eco.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants \
		--out $(ECO_DIR)/signoff-function

eco-four-state: $(ECO_SRC)/.patched
	FOUR_STATE_OUT=$(ROOT)/$(ECO_DIR)/four_state $(ECO_SRC)/tb/four_state.sh

# The patched bench and cases on the frozen RTL. The runs learning and floor fail on their
# detection words and the other ten pass, so this target ends in SIGNOFF FAIL.
eco-bench-frozen: $(ECO_DESIGNS)
	signoff run signoff/ifg_eco.toml -D rtl=frozen -j $(NUM_CORES) --only design,bench \
		--out $(ECO_DIR)/signoff-frozen

# PATCHED SYNTHESIS
# The netlist that the sign-off of release 1.1 compares the ECO layout with (files.synth of
# signoff/ifg_eco.toml): the patched RTL through the same ORFS synthesis as release 1.0.1, in a work
# folder of its own. The patched copy is a function of the patch and the tree, so the stamp hashes those.
ECO_FLOW  := $(ECO_DIR)/flow
ECO_SYNTH := $(ECO_FLOW)/results/asap7/ifg/base/1_2_yosys.v
ECO_RTL    = $(addprefix $(ROOT)/$(ECO_SRC)/,$(RTL))
ORFS_ECO   = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ROOT)/$(ECO_FLOW) FLOW_VARIANT=base \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" VERILOG_FILES="$(ECO_RTL)"
$(eval $(call stamp,eco-synth,$(ECO_PATCH) $(SYNTH_INPUTS)))
$(ECO_SYNTH): $(STAMPS)/eco-synth.hash | $(ECO_SRC)/.patched
	rm -rf $(ECO_FLOW)
	$(ORFS_ECO) synth
	touch $@
.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)

# LAYOUT ECO
# On the final database of release 1.0.1: the edit and the routing of the changed nets
# (eco/track_measure_eco.tcl), the sign-off extraction of the result, hold at FF timed as sign-off
# times it (eco/track_measure_hold.tcl), and the GDS. The final layout of release 1.1 is 9_eco.
MEASURE_ROUTE_INPUTS = $(RESULTS)/8_hold.odb eco/track_measure_eco.tcl flow/common.tcl
$(eval $(call stamp,eco-measure,$(MEASURE_ROUTE_INPUTS)))
$(RESULTS)/9_eco_route.odb: $(STAMPS)/eco-measure.hash
	$(OPENROAD) eco/track_measure_eco.tcl 2>&1 | tee $(BUILD)/$(VARIANT)-eco-measure.log

MEASURE_SPEF_DIR = $(BUILD)/$(VARIANT)-eco-measure-parasitics/parasitics
MEASURE_SPEF = $(foreach corner,SS TT FF,$(MEASURE_SPEF_DIR)/$(corner).spef)
$(MEASURE_SPEF) &: $(RESULTS)/9_eco_route.odb
	signoff run signoff/ifg.toml -D variant=$(VARIANT) -D stage=9_eco_route --only parasitics \
		--out $(BUILD)/$(VARIANT)-eco-measure-parasitics

MEASURE_HOLD_INPUTS = $(RESULTS)/9_eco_route.odb $(MEASURE_SPEF) eco/track_measure_hold.tcl flow/common.tcl \
	flow/ifg_func.sdc
$(eval $(call stamp,eco-measure-hold,$(MEASURE_HOLD_INPUTS)))
$(RESULTS)/9_eco.odb: $(STAMPS)/eco-measure-hold.hash
	export SPEF_DIR=$(MEASURE_SPEF_DIR); $(OPENROAD) eco/track_measure_hold.tcl 2>&1 \
		| tee $(BUILD)/$(VARIANT)-eco-measure-hold.log
$(RESULTS)/9_eco.def $(RESULTS)/9_eco.v: $(RESULTS)/9_eco.odb

.PHONY: eco-layout
eco-layout: $(RESULTS)/9_eco.gds

# SIGN-OFF OF RELEASE 1.1
# The ECO layout, the patched synthesis and the patched design files, the whole sign-off of
# signoff/ifg_eco.toml with its figures recorded in runs/signoff.csv, and each own check of the
# release on the ECO layout. The floorplan is the release's, which the ECO keeps (outline and base
# layers frozen), so the utilization check reads the same floorplan. The congestion check reads the
# global routing that the ECO stage left in 9_eco_route.odb. The four-state check runs on the
# patched RTL.
ECO_SIGNOFF_OUT = $(BUILD)/signoff-eco
ECO_FINAL = FINAL=$(RESULTS)/9_eco FINAL_TAG=1.1 VIEWS=$(BUILD)/views/$(VARIANT)-1.1
.PHONY: signoff-1.1 views-1.1 check-views-1.1 check-views-selftest-1.1 check-handoff-1.1 picture-1.1
signoff-1.1:
	failed=""; \
	$(MAKE) --no-print-directory eco-layout eco-synth $(ECO_DESIGNS) || failed="$$failed eco-layout"; \
	signoff run signoff/ifg_eco.toml --record --out $(ECO_SIGNOFF_OUT) \
		2>&1 | tee $(BUILD)/$(VARIANT)-signoff-eco.log || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory check-utilization || failed="$$failed check-utilization"; \
	for check in check-slvt check-clock check-scan; do \
		$(MAKE) --no-print-directory $$check ODB=$(RESULTS)/9_eco.odb SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics \
			|| failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory check-congestion ODB=$(RESULTS)/9_eco_route.odb || failed="$$failed check-congestion"; \
	$(MAKE) --no-print-directory eco-four-state || failed="$$failed eco-four-state"; \
	if [ -n "$$failed" ]; then echo "make signoff-1.1: failed:$$failed"; exit 1; fi; \
	echo "make signoff-1.1: every step passed"

# VIEWS OF RELEASE 1.1
# make views, check-views, check-views-selftest and check-handoff do both releases; these targets
# do release 1.1 alone, from the ECO layout, in build/flow/views/base-1.1.
views-1.1:
	$(MAKE) --no-print-directory views-layout $(ECO_FINAL)
check-views-1.1:
	$(MAKE) --no-print-directory check-views-layout $(ECO_FINAL)
check-views-selftest-1.1:
	$(MAKE) --no-print-directory check-views-selftest-layout $(ECO_FINAL)
check-handoff-1.1:
	$(MAKE) --no-print-directory check-handoff-layout $(ECO_FINAL) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)

# doc/images/ifg_eco_nets.png, the two nets that the ECO routed again, is made by this target. The
# GUI build of openroad draws the highlight, offscreen.
picture-1.1: $(RESULTS)/9_eco.odb
	cd $(ROOT) && QT_QPA_PLATFORM=offscreen RESULTS=$(RESULTS) FINAL_ODB=$(RESULTS)/9_eco.odb \
		PICTURE_DIR=$(PICTURE_DIR) openroad -gui -exit -no_init eco/picture.tcl
