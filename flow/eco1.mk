# ECO 1: transmit clip counters on the routed database of release 1.0.1
#
# The release's RTL, bench and model stay as they are. The ECO's changes are
# patches in eco/eco1, applied in name order to a copy in the build folder.

ECO1_DIR ?= build/eco1
ECO1_SOURCE := $(ECO1_DIR)/source
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
eco1_copied := rtl model tb tests
eco1_source_inputs := $(sort $(shell find $(eco1_copied) -type f -not -name '*.pyc')) $(ECO1_PATCHES)
eco1_source_key := $(shell cat $(eco1_source_inputs) | sha256sum | cut -c1-16)
ECO1_SOURCE_STAMP := $(ECO1_SOURCE)/done.$(eco1_source_key)
ECO1_RTL_FILES := $(addprefix $(ECO1_SOURCE)/,$(RTL_FILES))

.PHONY: eco1-source

eco1-source: $(ECO1_SOURCE_STAMP)

$(ECO1_SOURCE_STAMP):
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r $(eco1_copied) $(ECO1_SOURCE)/
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SOURCE) -p1 --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	touch $@

# Sign-off of the ECO
ECO1_CONFIG := signoff/$(TOP)_eco1.toml
ECO1_SIGNOFF = signoff run $(ECO1_CONFIG) -j $(THREADS) -D release=$(LAYOUT_DIR) \
  -D synth=$(ECO1_DIR)/synth -D layout=$(ECO1_DIR)/layout

.PHONY: eco1-bench

eco1-bench: eco1-source
	$(ECO1_SIGNOFF) --only lock,design,bench --out build/signoff-eco1-bench

# Synthesis of the patched RTL, with the release's script and constraints
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
eco1_synth_key := $(shell { echo $(eco1_source_key); sha256sum tools/synth.tcl $(SYNTH_SDC) 2>&1; \
  echo '$(LANES) $(SYNTH_VERSION) $(PDK_ROOT)'; } | sha256sum | cut -c1-16)
ECO1_SYNTH_STAMP := $(ECO1_SYNTH_DIR)/done.$(eco1_synth_key)

.PHONY: eco1-synth

eco1-synth: $(ECO1_SYNTH_STAMP)

$(ECO1_SYNTH_STAMP): $(ECO1_SOURCE_STAMP)
	@mkdir -p $(ECO1_SYNTH_DIR)
	@rm -f $(ECO1_SYNTH_DIR)/done.*
	@echo "synthesis: $(TOP) with ECO 1, in $(ECO1_SYNTH_DIR)"
	@SYNTH_TOP=$(TOP) SYNTH_OUT=$(ECO1_SYNTH_DIR) SYNTH_RTL="$(ECO1_RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) \
	  LANES=$(LANES) SYNTH_THREADS=$(THREADS) SYNTH_HIERARCHY=0 \
	  $(SYNTHESIZE) > $(ECO1_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(ECO1_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "^cells\|^registers\|^area" $(ECO1_SYNTH_DIR)/results.txt
	@touch $@
