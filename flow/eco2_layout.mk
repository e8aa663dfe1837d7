# ECO 2 layout: spare cells connected in metal on the routed database of release 2.1
#
# The patch is the connection list eco/eco2/connections.txt. The release's
# stage rules serve with the ECO's folder and settings, and the ECO starts
# from the release's routed database before metal fill, then fills again.

ECO2_DIR ?= build/eco2
ECO2_LAYOUT := $(ECO2_DIR)/layout
ECO2_CONNECTIONS := eco/eco2/connections.txt
ECO2_SETTINGS := flow/eco2_settings.tcl
ECO2_SDC := constraints/eco2_func.sdc constraints/eco2_shift.sdc
eco2_release_layout := $(LAYOUT_DIR)
eco2_release_settings := $(LAYOUT_SETTINGS)

LAYOUT_DIR := $(ECO2_LAYOUT)
LAYOUT_SETTINGS := $(ECO2_SETTINGS)
layout_common := flow/settings.tcl flow/stage.tcl $(LAYOUT_SETTINGS)
$(eval $(call layout_stage,1_patch,$(eco2_release_layout)/9_eco.odb,flow/eco2_patch.tcl,\
  $(ECO2_CONNECTIONS) flow/eco2_connect.tcl,\
  ECO_CONNECTIONS=$(ECO2_CONNECTIONS) LAYOUT_REPORTS=$(ECO2_LAYOUT)/reports LAYOUT_SETTINGS=$(ECO2_SETTINGS)))
$(eval $(call layout_extraction,1_patch))
$(eval $(call layout_stage,2_fill,$(ECO2_LAYOUT)/1_patch.odb,flow/eco2_fill.tcl,\
  flow/fill_rules.json $(ECO2_LAYOUT)/1_patch.parasitics $(ECO2_SDC),\
  LAYOUT_PARASITICS=$(ECO2_LAYOUT)/1_patch.parasitics LAYOUT_REPORTS=$(ECO2_LAYOUT)/reports \
  LAYOUT_SETTINGS=$(ECO2_SETTINGS)))
LAYOUT_DIR := $(eco2_release_layout)
LAYOUT_SETTINGS := $(eco2_release_settings)
layout_common := flow/settings.tcl flow/stage.tcl $(LAYOUT_SETTINGS)

# Timing of the patched layout in each mode, with ECO 2's constraints
define eco2_timing
$(ECO2_LAYOUT)/reports/final_summary_$(1).txt: $(ECO2_LAYOUT)/1_patch.parasitics flow/timing.tcl $(ECO2_SDC) \
  $(ECO2_SETTINGS)
	@echo "layout: ECO 2 timing of $(1)"
	@$$(layout_env) LAYOUT_REPORTS=$(ECO2_LAYOUT)/reports LAYOUT_MODE=$(1) LAYOUT_IN=$(ECO2_LAYOUT)/1_patch.odb \
	  LAYOUT_PARASITICS=$(ECO2_LAYOUT)/1_patch.parasitics LAYOUT_SETTINGS=$(ECO2_SETTINGS) \
	  $$(PNR) $$(PNR_ARGS) flow/timing.tcl > $(ECO2_LAYOUT)/logs/timing_$(1).log 2>&1 \
	  || { tail -n 30 $(ECO2_LAYOUT)/logs/timing_$(1).log; rm -f $$@; exit 1; }
endef
$(foreach mode,$(LAYOUT_MODES),$(eval $(call eco2_timing,$(mode))))

$(ECO2_LAYOUT)/final.def: $(ECO2_LAYOUT)/2_fill.odb
	cp $(ECO2_LAYOUT)/2_fill.def $@

$(ECO2_LAYOUT)/final.gds: $(ECO2_LAYOUT)/final.def flow/merge_gds.py
	$(LAYOUT_KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$< -rd gds_file=$@ \
	  > $(ECO2_LAYOUT)/logs/merge_gds.log 2>&1 || { tail -n 20 $(ECO2_LAYOUT)/logs/merge_gds.log; exit 1; }

.PHONY: eco2-patch eco2-layout eco2-paths

eco2-patch: $(ECO2_LAYOUT)/1_patch.odb

eco2-layout: $(ECO2_LAYOUT)/final.def $(ECO2_LAYOUT)/final.gds \
  $(foreach mode,$(LAYOUT_MODES),$(ECO2_LAYOUT)/reports/final_summary_$(mode).txt)

# Slack of the joined paths, in both modes: the start on its extraction and
# on placement estimates, the start with the patch applied in memory on
# placement estimates, and the patched layout on its extraction
ECO2_PATHS := start:0:$(eco2_release_layout)/9_eco.odb:$(eco2_release_layout)/9_eco.parasitics \
  start_estimate:0:$(eco2_release_layout)/9_eco.odb:placement \
  patch_estimate:1:$(eco2_release_layout)/9_eco.odb:placement \
  patch:0:$(ECO2_LAYOUT)/1_patch.odb:$(ECO2_LAYOUT)/1_patch.parasitics \
  start_ground:0:$(eco2_release_layout)/9_eco.odb:$(ECO2_DIR)/fill-ground/release/ground.parasitics \
  patch_ground:0:$(ECO2_LAYOUT)/1_patch.odb:$(ECO2_DIR)/fill-ground/eco2/ground.parasitics

define eco2_paths_rule
$(ECO2_LAYOUT)/reports/eco2_paths_$(1)_$(5).txt: $(3) $(if $(filter placement,$(4)),,$(4)) \
  flow/eco2_paths.tcl flow/eco2_connect.tcl $(ECO2_CONNECTIONS) $(ECO2_SDC) $(ECO2_SETTINGS)
	@mkdir -p $(ECO2_LAYOUT)/logs
	@echo "layout: ECO 2 joined paths, $(1), $(5)"
	@$$(layout_env) LAYOUT_REPORTS=$(ECO2_LAYOUT)/reports LAYOUT_MODE=$(5) LAYOUT_IN=$(3) \
	  LAYOUT_PARASITICS=$(4) ECO_LABEL=$(1) ECO_APPLY=$(2) ECO_CONNECTIONS=$(ECO2_CONNECTIONS) \
	  LAYOUT_SETTINGS=$(ECO2_SETTINGS) \
	  $$(PNR) $$(PNR_ARGS) flow/eco2_paths.tcl > $(ECO2_LAYOUT)/logs/paths_$(1)_$(5).log 2>&1 \
	  || { tail -n 30 $(ECO2_LAYOUT)/logs/paths_$(1)_$(5).log; rm -f $$@; exit 1; }
endef
eco2_field = $(word $(1),$(subst :, ,$(2)))
$(foreach run,$(ECO2_PATHS),$(foreach mode,$(LAYOUT_MODES),$(eval $(call eco2_paths_rule,$(call \
  eco2_field,1,$(run)),$(call eco2_field,2,$(run)),$(call eco2_field,3,$(run)),$(call eco2_field,4,$(run)),$(mode)))))

eco2-paths: $(foreach run,$(ECO2_PATHS),$(foreach mode,$(LAYOUT_MODES),\
  $(ECO2_LAYOUT)/reports/eco2_paths_$(call eco2_field,1,$(run))_$(mode).txt))

# Extra and density rules of the kit on the ECO's GDS, alone on the machine
.PHONY: eco2-drc-extra

eco2-drc-extra: $(ECO2_LAYOUT)/final.gds
	$(MAKE) --no-print-directory drc-extra LAYOUT_DIR=$(ECO2_LAYOUT) DRC_EXTRA_OUT=$(ECO2_DIR)/drc-extra

# Upper bound of the fill's load: the filled layout with its fill drawn as
# ground, extracted and timed in both modes against the same layout without
# fill, with the release's fill for comparison
ECO2_GROUND := $(ECO2_DIR)/fill-ground

define eco2_ground_rule
$(ECO2_GROUND)/$(1)/ground.parasitics: $(2) scripts/fill_ground.tcl flow/extract.tcl
	@mkdir -p $(ECO2_GROUND)/$(1)
	@echo "layout: fill drawn as ground, $(1)"
	@$$(layout_env) LAYOUT_REPORTS=$(ECO2_GROUND)/$(1) LAYOUT_IN=$(2) LAYOUT_OUT=$(ECO2_GROUND)/$(1)/ground.def \
	  $$(PNR) $$(PNR_ARGS) scripts/fill_ground.tcl > $(ECO2_GROUND)/$(1)/ground.log 2>&1 \
	  || { tail -n 20 $(ECO2_GROUND)/$(1)/ground.log; exit 1; }
	@$$(layout_env) LAYOUT_REPORTS=$(ECO2_GROUND)/$(1) LAYOUT_IN=$(ECO2_GROUND)/$(1)/ground.def LAYOUT_OUT=$$@ \
	  $$(LAYOUT_EXTRACTOR) flow/extract.tcl > $(ECO2_GROUND)/$(1)/extract.log 2>&1 \
	  || { tail -n 20 $(ECO2_GROUND)/$(1)/extract.log; rm -f $$@; exit 1; }
endef
$(eval $(call eco2_ground_rule,release,$(eco2_release_layout)/final.def))
$(eval $(call eco2_ground_rule,eco2,$(ECO2_LAYOUT)/final.def))

# $(1) label, $(2) database, $(3) parasitics listing, $(4) mode
define eco2_slack_rule
$(ECO2_GROUND)/slack-$(1)/fill_ports_$(4).txt: $(2) $(3) scripts/fill_slack.tcl flow/timing.tcl $(ECO2_SDC) $(ECO2_SETTINGS)
	@mkdir -p $(ECO2_GROUND)/slack-$(1)
	@echo "layout: slack, $(1), $(4)"
	@$$(layout_env) LAYOUT_SETTINGS=$(ECO2_SETTINGS) LAYOUT_MODE=$(4) LAYOUT_IN=$(2) LAYOUT_PARASITICS=$(3) \
	  LAYOUT_REPORTS=$(ECO2_GROUND)/slack-$(1) $$(PNR) $$(PNR_ARGS) scripts/fill_slack.tcl \
	  > $(ECO2_GROUND)/slack-$(1)/$(4).log 2>&1 || { tail -n 20 $(ECO2_GROUND)/slack-$(1)/$(4).log; rm -f $$@; exit 1; }
endef
$(foreach mode,$(LAYOUT_MODES),\
  $(eval $(call eco2_slack_rule,release-nofill,$(eco2_release_layout)/9_eco.odb,$(eco2_release_layout)/9_eco.parasitics,$(mode)))\
  $(eval $(call eco2_slack_rule,release-ground,$(eco2_release_layout)/9_eco.odb,$(ECO2_GROUND)/release/ground.parasitics,$(mode)))\
  $(eval $(call eco2_slack_rule,eco2-nofill,$(ECO2_LAYOUT)/1_patch.odb,$(ECO2_LAYOUT)/1_patch.parasitics,$(mode)))\
  $(eval $(call eco2_slack_rule,eco2-ground,$(ECO2_LAYOUT)/1_patch.odb,$(ECO2_GROUND)/eco2/ground.parasitics,$(mode))))

.PHONY: eco2-fill-ground
eco2-fill-ground: $(foreach run,release-nofill release-ground eco2-nofill eco2-ground,\
  $(foreach mode,$(LAYOUT_MODES),$(ECO2_GROUND)/slack-$(run)/fill_ports_$(mode).txt))
	$(LAYOUT_PYTHON) scripts/fill_slack_table.py release-nofill=$(ECO2_GROUND)/slack-release-nofill \
	  release-ground=$(ECO2_GROUND)/slack-release-ground eco2-nofill=$(ECO2_GROUND)/slack-eco2-nofill \
	  eco2-ground=$(ECO2_GROUND)/slack-eco2-ground | tee $(ECO2_GROUND)/slack-table.txt

# Picture of the used spares and the wires of the nets that the patch touches
.PHONY: eco2-picture

eco2-picture: runs/eco2_area.png
runs/eco2_area.png: $(ECO2_LAYOUT)/final.def $(ECO2_CONNECTIONS) scripts/eco2_picture.py
	QT_QPA_PLATFORM=offscreen $(LAYOUT_KLAYOUT) -zz -r scripts/eco2_picture.py -rd def_file=$< \
	  -rd connections=$(ECO2_CONNECTIONS) -rd picture=$@ -rd picture_width=900
