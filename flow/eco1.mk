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
ECO1_SIGNOFF_DIR := build/signoff/$(TOP)_eco1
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

# Functional patch
# The registers whose next state the RTL change alters. Their cones and the
# new registers' cones are taken from the patched netlist; see eco_patch.py.
ECO1_CHANGED := '^\\u_regs\.read_data\['
ECO1_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach size,256x32 512x32 512x64,\
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
ECO1_PATCH := $(ECO1_DIR)/patch.tcl

$(ECO1_PATCH): $(ECO1_SYNTH_STAMP) $(SYNTH_STAMP) $(LAYOUT_DIR)/final.def scripts/eco_patch.py
	python3 scripts/eco_patch.py --start $(LAYOUT_DIR)/final.def --release $(SYNTH_NETLIST) \
	  --patched $(ECO1_SYNTH_DIR)/$(TOP).v --changed $(ECO1_CHANGED) \
	  $(addprefix --liberty ,$(ECO1_LIBERTY)) --out $(ECO1_DIR)/patch.json --tcl $@ \
	  | tee $(ECO1_DIR)/patch.txt

# Layout
# The stage rules of the release serve with the ECO's folder. The ECO starts
# from the release's routed database before metal fill, and fills again.
ECO1_LAYOUT := $(ECO1_DIR)/layout
eco1_release_layout := $(LAYOUT_DIR)
LAYOUT_DIR := $(ECO1_LAYOUT)
$(eval $(call layout_stage,1_eco,$(eco1_release_layout)/9_eco.odb,flow/eco1.tcl,\
  $(ECO1_PATCH) $(eco1_release_layout)/9_eco.parasitics $(LAYOUT_SDC),\
  ECO_PATCH=$(ECO1_PATCH) LAYOUT_PARASITICS=$(eco1_release_layout)/9_eco.parasitics \
  LAYOUT_REPORTS=$(ECO1_LAYOUT)/reports))
$(eval $(call layout_extraction,1_eco))
$(eval $(call layout_stage,2_repair,$(ECO1_LAYOUT)/1_eco.odb,flow/eco1_repair.tcl,\
  flow/eco1_settings.tcl $(ECO1_LAYOUT)/1_eco.parasitics $(eco1_release_layout)/9_eco.def $(LAYOUT_SDC),\
  LAYOUT_PARASITICS=$(ECO1_LAYOUT)/1_eco.parasitics LAYOUT_REPORTS=$(ECO1_LAYOUT)/reports \
  ECO_START_DEF=$(eco1_release_layout)/9_eco.def ECO_ROUND=repair))
$(eval $(call layout_extraction,2_repair))
$(eval $(call layout_stage,3_repair,$(ECO1_LAYOUT)/2_repair.odb,flow/eco1_repair.tcl,\
  flow/eco1_settings.tcl $(ECO1_LAYOUT)/2_repair.parasitics $(eco1_release_layout)/9_eco.def $(LAYOUT_SDC),\
  LAYOUT_PARASITICS=$(ECO1_LAYOUT)/2_repair.parasitics LAYOUT_REPORTS=$(ECO1_LAYOUT)/reports \
  ECO_START_DEF=$(eco1_release_layout)/9_eco.def ECO_ROUND=repair2))
$(eval $(call layout_extraction,3_repair))
$(eval $(call layout_stage,4_fill,$(ECO1_LAYOUT)/3_repair.odb,flow/fill.tcl,,LAYOUT_REPORTS=$(ECO1_LAYOUT)/reports))
LAYOUT_DIR := $(eco1_release_layout)

define eco1_timing
$(ECO1_LAYOUT)/reports/final_summary_$(1).txt: $(ECO1_LAYOUT)/3_repair.parasitics flow/timing.tcl constraints/$(1).sdc
	@echo "layout: ECO 1 timing of $(1)"
	@$$(layout_env) LAYOUT_REPORTS=$(ECO1_LAYOUT)/reports LAYOUT_MODE=$(1) LAYOUT_IN=$(ECO1_LAYOUT)/3_repair.odb \
	  LAYOUT_PARASITICS=$(ECO1_LAYOUT)/3_repair.parasitics \
	  $$(PNR) $$(PNR_ARGS) flow/timing.tcl > $(ECO1_LAYOUT)/logs/timing_$(1).log 2>&1 \
	  || { tail -n 30 $(ECO1_LAYOUT)/logs/timing_$(1).log; rm -f $$@; exit 1; }
endef
$(foreach mode,$(LAYOUT_MODES),$(eval $(call eco1_timing,$(mode))))

$(ECO1_LAYOUT)/final.def: $(ECO1_LAYOUT)/4_fill.odb
	cp $(ECO1_LAYOUT)/4_fill.def $@

$(ECO1_LAYOUT)/final.gds: $(ECO1_LAYOUT)/final.def flow/merge_gds.py
	$(LAYOUT_KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$< -rd gds_file=$@ \
	  > $(ECO1_LAYOUT)/logs/merge_gds.log 2>&1 || { tail -n 20 $(ECO1_LAYOUT)/logs/merge_gds.log; exit 1; }

.PHONY: eco1-patch eco1-layout

eco1-patch: $(ECO1_PATCH)

eco1-layout: $(ECO1_LAYOUT)/final.def $(ECO1_LAYOUT)/final.gds \
  $(foreach mode,$(LAYOUT_MODES),$(ECO1_LAYOUT)/reports/final_summary_$(mode).txt)

# Cells of the release that the ECO removes
# The ECO stage lists every gate that it swept, and the sign-off
# configuration takes the list from this generated file. The check writes the
# list of the current ECO layout to the build folder and fails where it
# differs from the committed one.
ECO1_REMOVED := signoff/$(TOP)_eco1_removed.toml

define eco1_removed_list
{ echo '# Generated by make eco1-removed from the ECO stage report ($(ECO1_LAYOUT)/reports/eco1.txt)'; \
  echo '[frozen]'; \
  echo 'except = ['; \
  awk '/^swept / { printf "  \"%s\",\n", $$2 }' $(ECO1_LAYOUT)/reports/eco1.txt; \
  echo ']'; } > $(1)
endef

.PHONY: eco1-removed eco1-removed-check

eco1-removed: $(ECO1_LAYOUT)/1_eco.odb
	$(call eco1_removed_list,$(ECO1_REMOVED))

eco1-removed-check: $(ECO1_LAYOUT)/1_eco.odb
	$(call eco1_removed_list,$(ECO1_DIR)/removed.toml)
	@cmp -s $(ECO1_DIR)/removed.toml $(ECO1_REMOVED) \
	  || { diff $(ECO1_REMOVED) $(ECO1_DIR)/removed.toml | head -n 20; \
	       echo "eco1: $(ECO1_REMOVED) differs from the ECO layout's list; make eco1-removed writes it"; exit 1; }
	@echo "eco1: $$(grep -c '^  \"' $(ECO1_REMOVED)) removed cells, as listed in $(ECO1_REMOVED)"

# Project checks on the ECO layout
.PHONY: eco1-equivalence

eco1-equivalence: eco1-layout
	TOP=$(TOP) LANES=$(LANES) THREADS=$(THREADS) \
	  $(EQUIVALENCE) $(ECO1_DIR)/equivalence $(ECO1_LAYOUT)/final.def $(ECO1_SYNTH_DIR)/stages $(ECO1_RTL_FILES)

.PHONY: eco1-layout-check eco1-scan-check

eco1-layout-check: eco1-layout
	$(LAYOUT_PYTHON) scripts/check_floorplan.py --config $(ECO1_CONFIG) \
	  --start $(LAYOUT_DIR)/4_scan_swap.def $(ECO1_LAYOUT)/final.def

eco1-scan-check: eco1-layout
	$(MAKE) --no-print-directory scan-check SCAN_DIR=$(ECO1_DIR)/scan SCAN_DEF=$(ECO1_LAYOUT)/final.def

# Picture of the changed area for the run record
.PHONY: eco1-picture

eco1-picture: $(ECO1_LAYOUT)/final.def scripts/eco_picture.py
	$(LAYOUT_KLAYOUT) -zz -r scripts/eco_picture.py -rd start=$(LAYOUT_DIR)/final.def \
	  -rd final=$(ECO1_LAYOUT)/final.def -rd picture=runs/eco1_area.png -rd picture_width=1200

# Four-state reset check and latency table of the patched design
# The release's rules run on the patched copy, each in a folder of its own.
ECO1_BENCH := $(ECO1_SOURCE)/tb/tarawera_ecr_tb.sv
eco1_sim_vars = RTL_FILES="$(ECO1_RTL_FILES)" SIM_BENCH="$(ECO1_BENCH)"

.PHONY: eco1-xcheck eco1-latency

eco1-xcheck: eco1-source
	$(MAKE) --no-print-directory sim-xcheck SIM_DIR=$(ECO1_DIR)/sim $(eco1_sim_vars)

eco1-latency: eco1-layout eco1-synth
	$(MAKE) --no-print-directory latency LATENCY_DIR=$(ECO1_DIR)/latency \
	  LATENCY_SYNTH=$(ECO1_SYNTH_DIR) LATENCY_LAYOUT=$(ECO1_LAYOUT) $(eco1_sim_vars)

# Hand-off views of the ECO layout
# The release's rules write them from the ECO's database, DEF and GDS, and
# hold them against the ECO's sign-off run.
ECO1_HANDOFF_DIR := $(ECO1_DIR)/handoff
eco1_handoff_vars = HANDOFF_LAYOUT=$(ECO1_LAYOUT) HANDOFF_DATABASE=$(ECO1_LAYOUT)/4_fill.odb \
  HANDOFF_DIR=$(ECO1_HANDOFF_DIR) HANDOFF_SIGNOFF=$(ECO1_SIGNOFF_DIR)

.PHONY: eco1-handoff eco1-handoff-check eco1-handoff-doc

eco1-handoff: eco1-layout
	$(MAKE) --no-print-directory handoff $(eco1_handoff_vars)

eco1-handoff-check: eco1-handoff
	$(MAKE) --no-print-directory handoff-check $(eco1_handoff_vars)

eco1-handoff-doc: eco1-handoff
	$(MAKE) --no-print-directory handoff-doc $(eco1_handoff_vars)

# Sign-off of the ECO layout, after the project's own checks on it
ECO1_SCRIPTS ?= eco1-removed-check eco1-layout-check eco1-xcheck eco1-scan-check eco1-equivalence eco1-latency

.PHONY: signoff-eco1

signoff-eco1: eco1-layout $(ECO1_SCRIPTS)
	$(ECO1_SIGNOFF) $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF_DIR)
