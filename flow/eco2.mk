# ECO 2: HOLD_SEEN and the revision in ID, made in metal on release 2.1's layout
#
# The release's RTL, bench and model stay as they are. ECO 2's changes are
# patches in eco/eco2, applied in name order to a copy in the build folder.

ECO2_DIR ?= build/eco2
ECO2_SOURCE := $(ECO2_DIR)/source
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_COPIED := rtl model tb tests
ECO2_SOURCE_INPUTS := $(sort $(shell find $(ECO2_COPIED) -type f -not -name '*.pyc' -not -path '*/.pytest_cache/*')) \
  $(ECO2_PATCHES)
ECO2_SOURCE_KEY := $(shell cat $(ECO2_SOURCE_INPUTS) | sha256sum | cut -c1-16)
ECO2_SOURCE_STAMP := $(ECO2_SOURCE)/done.$(ECO2_SOURCE_KEY)
ECO2_RTL_FILES := $(addprefix $(ECO2_SOURCE)/,$(RTL_FILES))
ECO2_BENCH := $(ECO2_SOURCE)/tb/tarawera_ecr_tb.sv

.PHONY: eco2-source

eco2-source: $(ECO2_SOURCE_STAMP)

$(ECO2_SOURCE_STAMP):
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)
	cp -r $(ECO2_COPIED) $(ECO2_SOURCE)/
	for patch in $(ECO2_PATCHES); do \
	  patch -d $(ECO2_SOURCE) -p1 --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	touch $@

# Model tests of the patched model
.PHONY: eco2-model-test

eco2-model-test: $(ECO2_SOURCE_STAMP)
	python3 -m pytest -q -p no:cacheprovider $(ECO2_SOURCE)/tests/test_model.py

# Sign-off of the ECO
# The start is release 2.1's routed layout in the release's own folder.
ECO2_CONFIG := signoff/$(TOP)_eco2.toml
ECO2_SIGNOFF_DIR := build/signoff/$(TOP)_eco2
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_LAYOUT := $(ECO2_DIR)/layout
ECO2_SIGNOFF = signoff run $(ECO2_CONFIG) -j $(THREADS) -D release=$(LAYOUT_DIR) \
  -D synth=$(ECO2_SYNTH_DIR) -D layout=$(ECO2_LAYOUT)

# The bench and coverage checks read the sources alone, so they run before
# the ECO's netlist and layout exist.
.PHONY: eco2-bench

eco2-bench: $(ECO2_SOURCE_STAMP)
	$(ECO2_SIGNOFF) --only lock,design,bench,coverage --out build/signoff-eco2-bench

# Synthesis of the patched RTL, with the release's script and constraints
# The stage is keyed on the RTL and its patch alone, so a change of the bench
# or the model leaves the netlist and the layout built from it alone.
ECO2_SYNTH_KEY := $(shell { sha256sum $(RTL_FILES) eco/eco2/rtl.patch tools/synth.tcl $(SYNTH_SDC) 2>&1; \
  echo '$(LANES) $(SYNTH_VERSION) $(PDK_ROOT)'; } | sha256sum | cut -c1-16)
ECO2_SYNTH_STAMP := $(ECO2_SYNTH_DIR)/done.$(ECO2_SYNTH_KEY)
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/$(TOP).v

.PHONY: eco2-synth

eco2-synth: $(ECO2_SYNTH_STAMP)

$(ECO2_SYNTH_NETLIST): $(ECO2_SYNTH_STAMP) ;

$(ECO2_SYNTH_STAMP): | $(ECO2_SOURCE_STAMP)
	@mkdir -p $(ECO2_SYNTH_DIR)
	@rm -f $(ECO2_SYNTH_DIR)/done.*
	@echo "synthesis: $(TOP) with ECO 2, in $(ECO2_SYNTH_DIR)"
	@SYNTH_TOP=$(TOP) SYNTH_OUT=$(ECO2_SYNTH_DIR) SYNTH_RTL="$(ECO2_RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) \
	  LANES=$(LANES) SYNTH_THREADS=$(THREADS) SYNTH_HIERARCHY=0 \
	  $(SYNTHESIZE) > $(ECO2_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(ECO2_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "^cells\|^registers\|^area" $(ECO2_SYNTH_DIR)/results.txt
	@touch $@

# Four-state reset check and checks inside the design, on the patched copy
# The release's rules run with the ECO's RTL, bench and cases, each in a
# folder of its own. The inside checks need the patched copy of their own
# bench too, since its second register bank expects the ECO's ID and STATUS.
ECO2_SIM_VARS = RTL_FILES="$(ECO2_RTL_FILES)" SIM_BENCH="$(ECO2_BENCH)" SIM_CASES=$(ECO2_SOURCE)/tests/cases
ECO2_INSIDE_BENCH = $(ECO2_BENCH) $(ECO2_SOURCE)/tb/inside/inside_tb.sv $(ECO2_SOURCE)/tb/inside/gate_checks.sv

.PHONY: eco2-xcheck eco2-inside

eco2-xcheck: $(ECO2_SOURCE_STAMP)
	$(MAKE) --no-print-directory sim-xcheck SIM_DIR=$(ECO2_DIR)/sim $(ECO2_SIM_VARS)

eco2-inside: $(ECO2_SOURCE_STAMP)
	$(MAKE) --no-print-directory sim-inside SIM_DIR=$(ECO2_DIR)/sim $(ECO2_SIM_VARS) \
	  INSIDE_BENCH="$(ECO2_INSIDE_BENCH)"
