# Hand-off views of tarawera_ecr

# The layout and the sign-off run that the views and figures come from. The
# release takes its own, for example
#   make handoff handoff-check handoff-doc HANDOFF_LAYOUT=build/release/layout \
#     HANDOFF_SIGNOFF=build/signoff-release HANDOFF_RUN=signoff-release
HANDOFF_LAYOUT ?= $(LAYOUT_DIR)
# The hand-off is written at the flow's 7.0 ns grade, so it is compared with
# that grade's sign-off run.
HANDOFF_SIGNOFF ?= build/signoff/$(LAYOUT_TOP)_143
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 2
HANDOFF_DATABASE ?= $(HANDOFF_LAYOUT)/10_fill.odb
HANDOFF_DEF ?= $(HANDOFF_LAYOUT)/final.def
HANDOFF_GDS ?= $(HANDOFF_LAYOUT)/final.gds
HANDOFF_MODES ?= func shift
HANDOFF_CORNERS := slow typ fast
HANDOFF_VIEW_MODES ?= func shift
HANDOFF_PYTHON ?= python3
HANDOFF_TIMER ?= sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_EXTRACTOR ?= openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

handoff_name := $(HANDOFF_DIR)/$(LAYOUT_TOP)
handoff_spefs := $(foreach corner,$(HANDOFF_CORNERS),$(handoff_name)_$(corner).spef)
handoff_scripts := flow/settings.tcl scripts/handoff_views.tcl

# Kit views that the antenna figures read
handoff_kit := $(FLOW_HOME)/platforms/ihp-sg13g2
handoff_sram_lefs := $(foreach master,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_512x64_c2_bm_bist,$(firstword $(wildcard $(handoff_kit)/lef/$(master).lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(master).lef) missing-lef-of-$(master)))
handoff_lefs := $(handoff_kit)/lef/sg13g2_tech.lef $(handoff_kit)/lef/sg13g2_stdcell.lef $(handoff_sram_lefs)

# Timing view of a mode at a corner. The functional views keep the names of
# earlier releases, and a mode without views of its own is compared against
# the first mode's.
handoff_lib = $(handoff_name)$(if $(filter-out $(firstword $(HANDOFF_VIEW_MODES)),$(1)),_$(1))_$(2).lib
handoff_view_of = $(call handoff_lib,$(if $(filter $(1),$(HANDOFF_VIEW_MODES)),$(1),$(firstword $(HANDOFF_VIEW_MODES))),$(2))
handoff_libs := $(foreach mode,$(HANDOFF_VIEW_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_lib,$(mode),$(corner))))

# Settings of the router's model writer that OpenROAD lacks, kept with the
# router's other files
HANDOFF_MODEL_SETUP ?= $(wildcard tools/handoff_model.tcl)

# The functional constraints hold test_mode and scan_en at 0 only where
# LAYOUT_SDC is unset, so it is taken out of the environment.
handoff_env = env -u LAYOUT_SDC LAYOUT_TOP=$(LAYOUT_TOP) LAYOUT_THREADS=$(HANDOFF_THREADS) \
  LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) LAYOUT_IN=$(HANDOFF_DATABASE) \
  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_TOP=$(LAYOUT_TOP)

# A timer's log passes only without a warning or an error.
handoff_clean_log = ! grep -E -i -m 5 '(^|[^a-z])(warning|error)[^a-z]' $(1)

# Routed layout
# The database, DEF and GDS are compared by content and never named as
# prerequisites. As prerequisites they would bring in the layout stages'
# rules, which can rerun a stage. Build them with make layout-final first.
handoff-layout:
	@for file in $(HANDOFF_DATABASE) $(HANDOFF_DEF) $(HANDOFF_GDS); do \
	  test -f $$file || { echo "handoff: no routed layout yet ($$file)"; exit 2; }; \
	done

$(HANDOFF_WORK)/database.inputs: handoff-layout
	@mkdir -p $(@D)
	@sha256sum $(HANDOFF_DATABASE) $(HANDOFF_DEF) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(handoff_name).gds: handoff-layout
	@mkdir -p $(@D)
	@cmp -s $(HANDOFF_GDS) $@ || cp $(HANDOFF_GDS) $@

# Session rule: $(1) session, $(2) views that it writes, $(3) script,
# $(4) further inputs, $(5) further settings
define handoff_session
$(HANDOFF_WORK)/$(1).inputs: $(HANDOFF_WORK)/database.inputs $(3) $(4) $(layout_common) handoff-layout
	@{ echo '$$(PNR) $$(PNR_ARGS) $$(HANDOFF_THREADS) $(1)'; \
	  sha256sum $$(filter-out handoff-layout,$$^); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(2) &: $(HANDOFF_WORK)/$(1).inputs
	@echo "handoff: $(1)"
	@$$(handoff_env) $(5) $$(PNR) $$(PNR_ARGS) $(3) > $(HANDOFF_WORK)/$(1).log 2>&1 \
	  || { tail -n 30 $(HANDOFF_WORK)/$(1).log; rm -f $(2); exit 1; }
endef

$(eval $(call handoff_session,abstract,$(HANDOFF_WORK)/abstract.lef $(handoff_name).v,flow/abstract.tcl,,\
  HANDOFF_ABSTRACT=$(HANDOFF_WORK)/abstract.lef))

# Each view is written in a session of its own, with one corner loaded. With
# several corners in one session the fast view gets the slow corner's delays.
$(foreach mode,$(HANDOFF_VIEW_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_session,$(mode)_$(corner),\
  $(call handoff_lib,$(mode),$(corner)),flow/handoff.tcl,\
  $(HANDOFF_WORK)/$(mode)_views.sdc $(handoff_name)_$(corner).spef $(HANDOFF_MODEL_SETUP),\
  HANDOFF_CORNER=$(corner) HANDOFF_SDC=$(HANDOFF_WORK)/$(mode)_views.sdc HANDOFF_LIB=$(call handoff_lib,$(mode),$(corner)) \
  HANDOFF_SPEF=$(handoff_name)_$(corner).spef HANDOFF_MODEL_SETUP=$(HANDOFF_MODEL_SETUP)))))

# Parasitics
# The place-and-route tool's own extraction gave setup slack 127 ps below
# sign-off's at the slow corner on route-04, so the open extractor that
# sign-off runs writes the SPEF files.
$(HANDOFF_WORK)/parasitics.inputs: $(HANDOFF_WORK)/database.inputs scripts/handoff_spef.tcl flow/settings.tcl handoff-layout
	@{ echo '$(HANDOFF_EXTRACTOR)'; sha256sum $(filter-out handoff-layout,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(handoff_spefs) &: $(HANDOFF_WORK)/parasitics.inputs
	@echo "handoff: parasitics"
	@HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_TOP=$(LAYOUT_TOP) HANDOFF_DEF=$(HANDOFF_DEF) \
	  $(HANDOFF_EXTRACTOR) scripts/handoff_spef.tcl > $(HANDOFF_WORK)/parasitics.log 2>&1 \
	  || { tail -n 30 $(HANDOFF_WORK)/parasitics.log; rm -f $(handoff_spefs); exit 1; }

# Abstract with the antenna figures of every signal pin
$(handoff_name).lef: $(HANDOFF_WORK)/abstract.lef $(HANDOFF_WORK)/database.inputs scripts/lef_antenna.py
	@echo "handoff: antenna figures"
	@$(HANDOFF_PYTHON) scripts/lef_antenna.py --def $(HANDOFF_DEF) $(foreach lef,$(handoff_lefs),--lef $(lef)) \
	  --abstract $< --out $@ --table $(HANDOFF_WORK)/antenna.tsv

# Constraints
# Each mode's constraints are HANDOFF_SDC_PREFIX followed by the mode's name:
# by default the flow's own, joined with its speed grade.
HANDOFF_SDC_PREFIX ?= $(dir $(LAYOUT_SDC))
handoff_sdc_of = $(HANDOFF_SDC_PREFIX)$(1).sdc

# write_timing_model counts the driving cell of the clock port into every
# arc, so the timing views are written from copies without it.
$(HANDOFF_WORK)/%_views.sdc: $(HANDOFF_SDC_PREFIX)%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# Each mode's file is read by any timer: the port references are resolved on
# the routed layout, with the clock arrivals of all three corners.
define handoff_mode
$(handoff_name).$(1).sdc: $(call handoff_sdc_of,$(1)) scripts/handoff_sdc.tcl $(handoff_scripts) $(handoff_name).v \
  $(handoff_spefs)
	@echo "handoff: constraints of $(1)"
	@HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_TOP=$(LAYOUT_TOP) HANDOFF_MODE=$(1) \
	  HANDOFF_MODE_SDC=$(call handoff_sdc_of,$(1)) HANDOFF_OUT=$$@.new \
	  $$(HANDOFF_TIMER) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$(1).log 2>&1 \
	  || { tail -n 30 $(HANDOFF_WORK)/sdc_$(1).log; rm -f $$@.new; exit 1; }
	@$$(call handoff_clean_log,$(HANDOFF_WORK)/sdc_$(1).log) || { rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(mode))))

# Spare cells, for the chip's metal-only ECOs
# An ECO's list marks the spares that it uses (HANDOFF_SPARE_FLAGS=--connections FILE).
HANDOFF_SPARE_FLAGS ?=

$(handoff_name)_spares.csv: handoff-layout scripts/spare_list.py
	@mkdir -p $(@D)
	@$(HANDOFF_PYTHON) scripts/spare_list.py $(HANDOFF_DEF) $(HANDOFF_SPARE_FLAGS) --out $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@

.PHONY: handoff handoff-layout
handoff: $(handoff_name).gds $(handoff_name).lef $(handoff_name).v $(handoff_libs) $(handoff_spefs) \
  $(foreach mode,$(HANDOFF_MODES),$(handoff_name).$(mode).sdc) $(handoff_name)_spares.csv

# Timing of the views
# A fresh timer reads only the hand-off netlist, SPEF, SDC and the kit's
# Liberty, one mode and corner at a time. Its worst slack must come within
# 5 ps of the sign-off run's, and the clock, port and reference figures of
# the integration notes come from the same sessions.
handoff_figures := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_WORK)/timing/$(mode)_$(corner).tsv))

define handoff_timing
$(HANDOFF_WORK)/timing/$(1)_$(2).tsv: $(handoff_name).$(1).sdc scripts/clock_report.tcl $(handoff_scripts) \
  $(handoff_name).v $(handoff_name)_$(2).spef
	@mkdir -p $$(@D)
	@echo "handoff: timing of $(1) at $(2)"
	@HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_TOP=$(LAYOUT_TOP) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	  HANDOFF_SDC=$(handoff_name).$(1).sdc HANDOFF_FIGURES=$$@.new \
	  $$(HANDOFF_TIMER) scripts/clock_report.tcl > $$(@D)/$(1)_$(2).log 2>&1 \
	  || { tail -n 30 $$(@D)/$(1)_$(2).log; rm -f $$@.new; exit 1; }
	@$$(call handoff_clean_log,$$(@D)/$(1)_$(2).log) || { rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_timing,$(mode),$(corner)))))

# The figure tables name the sign-off run and the layout's commit, which a
# release run gives, for example HANDOFF_RUN=signoff-release HANDOFF_COMMIT=1a2b3c4.
HANDOFF_RUN ?= $(HANDOFF_SIGNOFF)
HANDOFF_COMMIT ?= $(shell git rev-parse --short HEAD)

.PHONY: handoff-check
handoff-check: $(handoff_figures) $(handoff_name).lef scripts/handoff_figures.py
	$(HANDOFF_PYTHON) scripts/handoff_figures.py --signoff $(HANDOFF_SIGNOFF)/report.json \
	  --run '$(HANDOFF_RUN)' --commit '$(HANDOFF_COMMIT)' --antenna $(HANDOFF_WORK)/antenna.tsv \
	  --abstract $(handoff_name).lef --tech-lef $(handoff_kit)/lef/sg13g2_tech.lef \
	  --out $(HANDOFF_DIR)/handoff_figures.rst $(handoff_figures)

# Figures of the integration notes
# Only a passing check is copied, so the notes never show a layout whose
# views missed sign-off's timing.
.PHONY: handoff-doc
handoff-doc: handoff-check
	cp $(HANDOFF_DIR)/handoff_figures.rst doc/handoff_figures.rst

# Port arcs of the views against flat timing
# Each mode and corner is timed twice under the mode's hand-off constraints
# with every port delay at 0: flat on the netlist and SPEF, and through the
# Liberty view in a wrapper. Like the layout, the views are compared by content
# and never named as prerequisites, so this check never remakes them. Views in
# another folder get their own results folder, for example
#   make -j2 handoff-views-check HANDOFF_DIR=../release/handoff HANDOFF_ARCS_DIR=build/handoff-arcs/release
HANDOFF_ARCS_DIR ?= $(HANDOFF_WORK)/arcs

handoff_view_files := $(handoff_name).v $(handoff_libs) $(handoff_spefs) \
  $(foreach mode,$(HANDOFF_MODES),$(handoff_name).$(mode).sdc)

.PHONY: handoff-views-present
handoff-views-present:
	@for file in $(handoff_view_files); do \
	  test -f $$file || { echo "handoff: no hand-off view $$file yet (make handoff)"; exit 2; }; \
	done

# Session rule: $(1) session, $(2) mode, $(3) corner, $(4) Liberty view, or
# none for flat timing, $(5) further prerequisites
define handoff_arc_session
$(HANDOFF_ARCS_DIR)/$(1)_$(2)_$(3).inputs: scripts/handoff_arcs.tcl scripts/handoff_views.tcl flow/settings.tcl \
  $(if $(4),scripts/handoff_compare.py) $(5) handoff-views-present
	@mkdir -p $$(@D)
	@{ echo '$$(HANDOFF_TIMER)'; sha256sum $$(filter-out handoff-views-present,$$^) $(handoff_name).$(2).sdc \
	  $(if $(4),$(4),$(handoff_name).v $(handoff_name)_$(3).spef); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(HANDOFF_ARCS_DIR)/$(1)_$(2)_$(3).tsv: $(HANDOFF_ARCS_DIR)/$(1)_$(2)_$(3).inputs
	@echo "handoff: $(1) arcs of $(2) at $(3)"
	@$(if $(4),$$(HANDOFF_PYTHON) scripts/handoff_compare.py wrapper --view $(4) --out $$(basename $$@).v &&) \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_TOP=$(LAYOUT_TOP) HANDOFF_ARC_SIDE=$(if $(4),view,flat) \
	  HANDOFF_CORNER=$(3) HANDOFF_MODE_SDC=$(handoff_name).$(2).sdc HANDOFF_VIEW_LIB=$(4) \
	  HANDOFF_WRAPPER=$$(basename $$@).v HANDOFF_ARCS=$$@.new \
	  $$(HANDOFF_TIMER) scripts/handoff_arcs.tcl > $$(basename $$@).log 2>&1 \
	  || { tail -n 30 $$(basename $$@).log; rm -f $$@.new; exit 1; }
	@$$(call handoff_clean_log,$$(basename $$@).log) || { rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_arc_session,flat,$(mode),$(corner)))\
  $(eval $(call handoff_arc_session,view,$(mode),$(corner),$(call handoff_view_of,$(mode),$(corner))))))

handoff_arc_cases := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  --case $(mode) $(corner) $(call handoff_view_of,$(mode),$(corner)) $(HANDOFF_ARCS_DIR)/flat_$(mode)_$(corner).tsv \
  $(HANDOFF_ARCS_DIR)/view_$(mode)_$(corner).tsv))

# Every mode of HANDOFF_VIEW_MODES is compared against its own views and can
# fail the check. Another mode is compared against the first mode's views and
# only reported, as for the views of release 1.1, which had none for shift:
#   make -j2 handoff-views-check HANDOFF_VIEW_MODES=func HANDOFF_DIR=... HANDOFF_ARCS_DIR=...
.PHONY: handoff-views-check
handoff-views-check: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_ARCS_DIR)/flat_$(mode)_$(corner).tsv $(HANDOFF_ARCS_DIR)/view_$(mode)_$(corner).tsv))
	@$(HANDOFF_PYTHON) scripts/handoff_compare.py compare --covered $(HANDOFF_VIEW_MODES) $(handoff_arc_cases) \
	  --table $(HANDOFF_ARCS_DIR)/largest.tsv --differences $(HANDOFF_ARCS_DIR)/differences.tsv \
	  --faults $(HANDOFF_ARCS_DIR)/faults.tsv > $(HANDOFF_ARCS_DIR)/compare.log 2>&1; \
	  status=$$?; cat $(HANDOFF_ARCS_DIR)/compare.log; exit $$status

# The check on a bad view
# A copy of each mode's slow view has the rising clock-to-output tables of one
# output lowered by 0.1 ns. Against the faults of the view itself, the
# comparison of that mode at slow must then find exactly one more, on that
# output's rising max arc. Its rising min arc is lowered too, which can only
# take a fault away.
HANDOFF_SHORTENED_PIN ?= tx_data[9]

# Test rule: $(1) mode, $(2) its folder
define handoff_views_test
$(2)/$(LAYOUT_TOP)_slow.lib: $(HANDOFF_ARCS_DIR)/view_$(1)_slow.inputs scripts/handoff_compare.py
	@mkdir -p $$(@D)
	@$(HANDOFF_PYTHON) scripts/handoff_compare.py shorten --view $(call handoff_view_of,$(1),slow) \
	  --pin '$(HANDOFF_SHORTENED_PIN)' --table cell_rise --by 0.1 --out $$@

$$(eval $$(call handoff_arc_session,shortened,$(1),slow,$(2)/$(LAYOUT_TOP)_slow.lib,$(2)/$(LAYOUT_TOP)_slow.lib))

.PHONY: handoff-views-check-test-$(1)
handoff-views-check-test-$(1): $(HANDOFF_ARCS_DIR)/flat_$(1)_slow.tsv $(HANDOFF_ARCS_DIR)/view_$(1)_slow.tsv \
  $(HANDOFF_ARCS_DIR)/shortened_$(1)_slow.tsv
	@$(HANDOFF_PYTHON) scripts/handoff_compare.py compare --covered $(1) --case $(1) slow \
	  $(call handoff_view_of,$(1),slow) $(HANDOFF_ARCS_DIR)/flat_$(1)_slow.tsv $(HANDOFF_ARCS_DIR)/view_$(1)_slow.tsv \
	  --faults $(2)/faults_view.tsv > $(2)/compare_view.log 2>&1; \
	  test $$$$? -le 1 || { cat $(2)/compare_view.log; exit 1; }
	@$(HANDOFF_PYTHON) scripts/handoff_compare.py compare --covered $(1) --case $(1) slow \
	  $(2)/$(LAYOUT_TOP)_slow.lib $(HANDOFF_ARCS_DIR)/flat_$(1)_slow.tsv $(HANDOFF_ARCS_DIR)/shortened_$(1)_slow.tsv \
	  --faults $(2)/faults_shortened.tsv > $(2)/compare_shortened.log 2>&1; \
	  test $$$$? -eq 1 || { cat $(2)/compare_shortened.log; echo "handoff: the shortened $(1) view passed"; exit 1; }
	@LC_ALL=C comm -13 $(2)/faults_view.tsv $(2)/faults_shortened.tsv > $(2)/faults_added.tsv
	@LC_ALL=C comm -23 $(2)/faults_view.tsv $(2)/faults_shortened.tsv > $(2)/faults_lost.tsv
	@printf '$(1)\tslow\toptimistic\t%s max rise (clk)\n' '$(HANDOFF_SHORTENED_PIN)' | cmp -s - $(2)/faults_added.tsv \
	  && ! grep -v -F '$(HANDOFF_SHORTENED_PIN) min rise' $(2)/faults_lost.tsv \
	  || { echo "handoff: the shortened $(1) view did not fail on exactly $(HANDOFF_SHORTENED_PIN) max rise"; \
	  cat $(2)/faults_added.tsv $(2)/faults_lost.tsv; exit 1; }
	@cat $(2)/faults_added.tsv
	@echo "handoff: the comparison of $(1) failed on exactly $(HANDOFF_SHORTENED_PIN) max rise, as it should"
endef
$(foreach mode,$(HANDOFF_VIEW_MODES),$(eval $(call handoff_views_test,$(mode),$(HANDOFF_ARCS_DIR)/shortened/$(mode))))

.PHONY: handoff-views-check-test
handoff-views-check-test: $(foreach mode,$(HANDOFF_VIEW_MODES),handoff-views-check-test-$(mode))

# Placed cells by unit, from the final DEF
# The viewer writes each unit's cells, the macros and the pins to a list, and
# KLayout draws it.
.PHONY: handoff-picture
handoff-picture: doc/layout_units.png
doc/layout_units.png: $(HANDOFF_WORK)/database.inputs scripts/layout_picture.tcl scripts/units_picture.py \
  flow/stage.tcl flow/settings.tcl
	@echo "handoff: picture of the units"
	@LAYOUT_DEF=$(HANDOFF_DEF) LAYOUT_STYLE=units LAYOUT_SHAPES=$(HANDOFF_WORK)/units.tsv \
	  LAYOUT_THREADS=$(HANDOFF_THREADS) $(LAYOUT_VIEWER) scripts/layout_picture.tcl > $(HANDOFF_WORK)/picture.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/picture.log; exit 1; }
	@$(LAYOUT_KLAYOUT) -zz -r scripts/units_picture.py -rd shapes=$(HANDOFF_WORK)/units.tsv -rd picture=$@ \
	  -rd picture_width=900 >> $(HANDOFF_WORK)/picture.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/picture.log; exit 1; }
