# tarawera_ecr: synthesis, layout, sign-off and CI

TOP := tarawera_ecr
CONFIG := signoff/$(TOP).toml
# LANES must equal the RTL default, which the testbench and sign-off use.
LANES ?= 8
THREADS ?= 8
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

RTL_FILES := \
  rtl/ecr_sync.sv \
  rtl/ecr_reset_sync.sv \
  rtl/ecr_clock_gate.sv \
  rtl/ecr_sram_256x32.sv \
  rtl/ecr_sram_512x32.sv \
  rtl/ecr_sram_512x64.sv \
  rtl/ecr_rx_path.sv \
  rtl/ecr_nco.sv \
  rtl/ecr_ref_delay.sv \
  rtl/ecr_lane.sv \
  rtl/ecr_canceller.sv \
  rtl/ecr_freq_loop.sv \
  rtl/ecr_capture.sv \
  rtl/ecr_regs.sv \
  rtl/ecr_apb_bridge.sv \
  rtl/tarawera_ecr.sv

SRAM_MODEL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS = \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v

include tools/tools.mk

# Speed grade of the flow
# The layout is built at 7.0 ns and signed off at both grades. Synthesis and
# the layout read one file a mode: the grade's constraints followed by the
# mode's own, and in func the multicycle paths, joined in the build folder.
FLOW_GRADE ?= 143
FLOW_SDC_DIR := build/constraints/$(FLOW_GRADE)
MODE_SDC_FILES := $(foreach mode,func shift,$(FLOW_SDC_DIR)/$(mode).sdc)

$(FLOW_SDC_DIR)/func.sdc: constraints/grade_$(FLOW_GRADE).sdc constraints/func.sdc constraints/multicycle.sdc
$(FLOW_SDC_DIR)/shift.sdc: constraints/grade_$(FLOW_GRADE).sdc constraints/shift.sdc
$(MODE_SDC_FILES):
	@mkdir -p $(@D)
	@{ echo "# Joined by make from $^"; cat $^; } > $@.new
	@mv $@.new $@

# Synthesis
# build/ may be a link to a cache that outlives the checkout, so the stage is
# keyed on the content of its inputs rather than on file dates. A fresh
# checkout then redoes nothing that is still valid.
SYNTH_DIR ?= build/$(TOP)/synth
SYNTH_HIERARCHY ?= 0
SYNTH_SDC := $(FLOW_SDC_DIR)/func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
# The key takes the constraints' sources, which exist before make joins them.
synth_inputs := $(RTL_FILES) tools/synth.tcl constraints/grade_$(FLOW_GRADE).sdc constraints/func.sdc \
  constraints/multicycle.sdc
synth_key := $(shell { sha256sum $(synth_inputs) 2>&1; \
  echo '$(LANES) $(SYNTH_HIERARCHY) $(SYNTH_VERSION) $(PDK_ROOT)'; } | sha256sum | cut -c1-16)
SYNTH_STAMP := $(SYNTH_DIR)/done.$(synth_key)

# Layout
LAYOUT_DIR ?= build/$(TOP)/layout
LAYOUT_NETLIST := $(SYNTH_NETLIST)
LAYOUT_SDC := $(FLOW_SDC_DIR)/func.sdc
LAYOUT_THREADS := $(THREADS)
PLACED_DEF := $(LAYOUT_DIR)/7_detail_place.def
ROUTED_DEF := $(LAYOUT_DIR)/final.def
ROUTED_GDS := $(LAYOUT_DIR)/final.gds

include tools/sim.mk
include tools/latency.mk
include tests/proofs.mk
include flow/layout.mk
include flow/scan.mk
include flow/handoff.mk

# Sign-off judges the netlist and layout of the folders above. SIGNOFF_FLAGS
# takes --record or --release.
SIGNOFF_FLAGS ?=
SIGNOFF = signoff run $(CONFIG) -j $(THREADS) -D synth=$(SYNTH_DIR) -D layout=$(LAYOUT_DIR)
# The same layout at the 7.0 ns grade
CONFIG_143 := signoff/$(TOP)_143.toml
SIGNOFF_143 = signoff run $(CONFIG_143) -j $(THREADS) -D synth=$(SYNTH_DIR) -D layout=$(LAYOUT_DIR)


.PHONY: all synth lint model-test bench bench-143 mutants early equivalence layout-signoff layout-signoff-143 ci signoff clean

all: synth

synth: $(SYNTH_STAMP)

$(SYNTH_NETLIST): $(SYNTH_STAMP) ;

$(SYNTH_STAMP): | $(SYNTH_SDC)
	@mkdir -p $(SYNTH_DIR)
	@rm -f $(SYNTH_DIR)/done.*
	@echo "synthesis: $(TOP), LANES=$(LANES), in $(SYNTH_DIR)"
	@SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) \
	  LANES=$(LANES) SYNTH_THREADS=$(THREADS) SYNTH_HIERARCHY=$(SYNTH_HIERARCHY) \
	  $(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "^cells\|^registers\|^area\|^worst\|^total" $(SYNTH_DIR)/results.txt
	@touch $@

lint:
	$(LINT) $(RTL_FILES)

model-test:
	python3 -m pytest -q tests/test_model.py

# Sign-off checks
bench:
	$(SIGNOFF) --only lock,design,bench,coverage --out build/signoff-bench

bench-143:
	$(SIGNOFF_143) --only lock,design,bench --out build/signoff-bench-143

mutants:
	$(SIGNOFF) --only mutants --out build/signoff-mutants

early: layout-place
	$(SIGNOFF) --early $(PLACED_DEF) --out build/signoff-early

EQUIVALENCE_DIR ?= build/$(TOP)/equivalence

equivalence: layout-final
	TOP=$(TOP) LANES=$(LANES) THREADS=$(THREADS) \
	  $(EQUIVALENCE) $(EQUIVALENCE_DIR) $(ROUTED_DEF) $(SYNTH_DIR)/stages $(RTL_FILES)

# Macros, supplies, routing and slack of the routed layout, and its slack at
# the 7.0 ns grade
layout-signoff: layout-final
	$(SIGNOFF) --only lock,macros,grid,routing,slack --out build/signoff-layout

layout-signoff-143: layout-final
	$(SIGNOFF_143) --only lock,slack --out build/signoff-layout-143

# CI: every step runs, and the summary line counts them. The mutants need
# only the RTL and the testbench, so they run beside the flow. A step whose
# miss tb/pending lists under the step's own name counts as skipped.
CI_BESIDE ?= mutants
CI_STEPS ?= lint model-test bench bench-143 sim-inside sim-inside-mutants sim-reset-order sim-reset-order-mutant \
  synth layout-place layout-check \
  early layout-final equivalence layout-signoff layout-signoff-143

ci_step = $(MAKE) --no-print-directory $(1) > build/ci/$(1).log 2>&1; echo $$? > build/ci/$(1).status

ci:
	@mkdir -p build/ci
	@rm -f build/ci/*.status build/ci/summary
	@$(foreach step,$(CI_BESIDE),($(call ci_step,$(step))) &) \
	$(foreach step,$(CI_STEPS),echo "ci: $(step)"; $(call ci_step,$(step));) \
	wait
	@passed=0; failed=0; skipped=0; \
	for step in $(CI_STEPS) $(CI_BESIDE); do \
	  echo "=== $$step"; \
	  tail -n 25 build/ci/$$step.log; \
	  if [ "$$(cat build/ci/$$step.status)" = 0 ]; then \
	    passed=$$((passed + 1)); echo "--- $$step passed"; \
	  elif grep -q "^$$step[[:space:]]" tb/pending; then \
	    skipped=$$((skipped + 1)); echo "--- $$step failed, and tb/pending lists it"; \
	  else \
	    failed=$$((failed + 1)); echo "--- $$step FAILED (build/ci/$$step.log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed, $$skipped skipped" > build/ci/summary; \
	cat build/ci/summary; \
	test $$failed -eq 0

# The whole sign-off and the project's own checks, outside CI
# Both grades are signed off, one after the other, and each gives its verdict
# even where the other fails.
SIGNOFF_SCRIPTS ?= layout-check layout-check-test layout-spare-list sim-xcheck sim-inside sim-reset-order \
  scan-check latency equivalence

.PHONY: signoff-125 signoff-143

signoff: synth layout-final $(SIGNOFF_SCRIPTS)
	@status=0; \
	$(SIGNOFF_143) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

signoff-143: synth layout-final
	$(SIGNOFF_143) $(SIGNOFF_FLAGS)

signoff-125: synth layout-final
	$(SIGNOFF) $(SIGNOFF_FLAGS)

clean:
	rm -rf build/$(TOP) build/ci build/signoff build/signoff-bench build/signoff-mutants \
	  build/signoff-early build/signoff-layout build/signoff-front build/latency build/proofs

# Extra and density rules of the kit
# They take over an hour on this die, so they run apart from the main
# sign-off, on the layout folder's GDS and in a folder of their own. The
# densities by layer and window follow from our own script.
DRC_EXTRA_OUT ?= build/drc-extra

.PHONY: drc-extra
drc-extra:
	@status=0; \
	signoff run signoff/$(TOP)_drc.toml --only drc -j $(THREADS) -D synth=$(SYNTH_DIR) \
	  -D layout=$(LAYOUT_DIR) --out $(DRC_EXTRA_OUT) || status=$$?; \
	$(LAYOUT_PYTHON) scripts/fill_density.py $(ROUTED_GDS) --exempt TopMetal2 || status=$$?; \
	exit $$status

# Fill density of the layer with the lowest 800 um window (Metal4 on route-10)
DENSITY_LAYER ?= Metal4

.PHONY: fill-picture
fill-picture: doc/fill_density.png
doc/fill_density.png: $(ROUTED_GDS) scripts/density_picture.py
	QT_QPA_PLATFORM=offscreen $(LAYOUT_KLAYOUT) -zz -r scripts/density_picture.py -rd gds=$< \
	  -rd layer_name=$(DENSITY_LAYER) -rd tile_size=25 -rd threads=$(THREADS) -rd picture=$@ \
	  -rd picture_width=900
