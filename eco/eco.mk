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
