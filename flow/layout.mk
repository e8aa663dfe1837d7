# Layout stages of tarawera_ecr

LAYOUT_TOP ?= tarawera_ecr
LAYOUT_NETLIST ?= build/$(LAYOUT_TOP)/synth/$(LAYOUT_TOP).v
LAYOUT_SDC ?= build/constraints/143/func.sdc
LAYOUT_DIR ?= build/$(LAYOUT_TOP)/layout
LAYOUT_THREADS ?= 8
LAYOUT_PYTHON ?= python3
LAYOUT_VIEWER ?= openroad -exit -no_init -no_splash
LAYOUT_KLAYOUT ?= klayout
LAYOUT_EXTRACTOR ?= openroad -exit -no_init -no_splash
LAYOUT_MODES ?= func shift
LAYOUT_SETTINGS ?=

layout_common := flow/settings.tcl flow/stage.tcl $(LAYOUT_SETTINGS)
layout_env = LAYOUT_TOP=$(LAYOUT_TOP) LAYOUT_NETLIST=$(LAYOUT_NETLIST) \
  LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_THREADS=$(LAYOUT_THREADS) \
  LAYOUT_REPORTS=$(LAYOUT_DIR)/reports LAYOUT_SETTINGS=$(LAYOUT_SETTINGS)

# Stage rule: $(1) stage, $(2) input database or netlist, $(3) script,
# $(4) further inputs, $(5) further settings
# A stage is redone only when the hash of its inputs changes, so new file
# times, as in a fresh checkout over a kept build folder, redo nothing.
define layout_stage
$(LAYOUT_DIR)/$(1).inputs: $(2) $(3) $(4) $(layout_common) layout-always
	@mkdir -p $$(@D)
	@{ echo '$$(PNR) $$(PNR_ARGS) $$(LAYOUT_THREADS)'; \
	  sha256sum $$(filter-out layout-always,$$^); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).inputs
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout: $(1)"
	@$$(layout_env) $(5) LAYOUT_IN=$(2) LAYOUT_OUT=$$@ \
	  $$(PNR) $$(PNR_ARGS) $(3) > $(LAYOUT_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/logs/$(1).log; rm -f $$@; exit 1; }
endef

# Extraction rule: $(1) routed stage, $(2) earlier routed stage
# The stage's DEF is extracted as sign-off extracts it, and the file
# $(1).parasitics lists one SPEF for each corner. Where the DEF is the same
# as the earlier stage's, as after an ECO that found nothing to fix, the
# earlier stage's SPEF files serve.
define layout_extraction
$(LAYOUT_DIR)/$(1).parasitics.inputs: $(LAYOUT_DIR)/$(1).odb flow/extract.tcl $(layout_common) layout-always \
  $(if $(2),$(LAYOUT_DIR)/$(2).parasitics)
	@{ echo '$$(LAYOUT_EXTRACTOR)'; \
	  sha256sum $$(filter-out layout-always,$$^); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_DIR)/$(1).parasitics: $(LAYOUT_DIR)/$(1).parasitics.inputs
	@if [ -n "$(2)" ] && cmp -s $(LAYOUT_DIR)/$(1).def $(LAYOUT_DIR)/$(2).def; then \
	  echo "layout: $(1) extraction, the same as $(2)'s"; \
	  cp $(LAYOUT_DIR)/$(2).parasitics $$@; \
	else \
	  echo "layout: $(1) extraction"; \
	  $$(layout_env) LAYOUT_IN=$(LAYOUT_DIR)/$(1).def LAYOUT_OUT=$$@ \
	    $$(LAYOUT_EXTRACTOR) flow/extract.tcl > $(LAYOUT_DIR)/logs/$(1)_extraction.log 2>&1 \
	    || { tail -n 30 $(LAYOUT_DIR)/logs/$(1)_extraction.log; rm -f $$@; exit 1; }; \
	fi
endef

# Timing rule: $(1) mode
define layout_timing
$(LAYOUT_DIR)/reports/timing_$(1).inputs: $(LAYOUT_DIR)/9_eco.odb $(LAYOUT_DIR)/9_eco.parasitics \
  flow/extract.tcl flow/timing.tcl $(dir $(LAYOUT_SDC))$(1).sdc $(layout_common) layout-always
	@mkdir -p $$(@D)
	@{ echo '$$(PNR) $$(PNR_ARGS) $$(LAYOUT_THREADS)'; \
	  sha256sum $$(filter-out layout-always,$$^); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(LAYOUT_DIR)/reports/final_summary_$(1).txt: $(LAYOUT_DIR)/reports/timing_$(1).inputs
	@echo "layout: timing of $(1)"
	@$$(layout_env) LAYOUT_MODE=$(1) LAYOUT_IN=$(LAYOUT_DIR)/9_eco.odb \
	  LAYOUT_PARASITICS=$(LAYOUT_DIR)/9_eco.parasitics \
	  $$(PNR) $$(PNR_ARGS) flow/timing.tcl > $(LAYOUT_DIR)/logs/timing_$(1).log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/logs/timing_$(1).log; rm -f $$@; exit 1; }
endef

$(eval $(call layout_stage,1_floorplan,$(LAYOUT_NETLIST),flow/floorplan.tcl,flow/macros.tcl))
$(eval $(call layout_stage,2_pins,$(LAYOUT_DIR)/1_floorplan.odb,flow/pins.tcl,doc/interface.rst))
$(eval $(call layout_stage,3_pdn,$(LAYOUT_DIR)/2_pins.odb,flow/pdn.tcl))
$(eval $(call layout_stage,4_scan_swap,$(LAYOUT_DIR)/3_pdn.odb,flow/scan_swap.tcl))
$(eval $(call layout_stage,5_global_place,$(LAYOUT_DIR)/4_scan_swap.odb,flow/place.tcl,$(LAYOUT_SDC)))
$(eval $(call layout_stage,6_scan_stitch,$(LAYOUT_DIR)/5_global_place.odb,flow/scan_stitch.tcl,$(LAYOUT_SDC)))
$(eval $(call layout_stage,6_spares,$(LAYOUT_DIR)/6_scan_stitch.odb,flow/spares.tcl,$(LAYOUT_SDC)))
$(eval $(call layout_stage,7_detail_place,$(LAYOUT_DIR)/6_spares.odb,flow/detail_place.tcl,$(LAYOUT_SDC)))
$(eval $(call layout_stage,8_cts,$(LAYOUT_DIR)/7_detail_place.odb,flow/cts.tcl,$(LAYOUT_SDC)))
$(eval $(call layout_stage,9_route,$(LAYOUT_DIR)/8_cts.odb,flow/route.tcl,$(LAYOUT_SDC)))
$(eval $(call layout_extraction,9_route))
$(eval $(call layout_stage,9_eco,$(LAYOUT_DIR)/9_route.odb,flow/eco.tcl,\
  $(LAYOUT_DIR)/9_route.parasitics flow/extract.tcl $(LAYOUT_SDC),\
  LAYOUT_PARASITICS=$(LAYOUT_DIR)/9_route.parasitics))
$(eval $(call layout_extraction,9_eco,9_route))
$(foreach mode,$(LAYOUT_MODES),$(eval $(call layout_timing,$(mode))))
$(eval $(call layout_stage,10_fill,$(LAYOUT_DIR)/9_eco.odb,flow/fill.tcl,\
  flow/fill_rules.json $(LAYOUT_DIR)/9_eco.parasitics $(foreach mode,$(LAYOUT_MODES),$(dir $(LAYOUT_SDC))$(mode).sdc),\
  LAYOUT_PARASITICS=$(LAYOUT_DIR)/9_eco.parasitics))

# Hand-off layout
$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/10_fill.odb
	cp $(LAYOUT_DIR)/10_fill.def $@

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def flow/merge_gds.py
	$(LAYOUT_KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$< -rd gds_file=$@ \
	  > $(LAYOUT_DIR)/logs/merge_gds.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/merge_gds.log; exit 1; }

# Density, congestion and timing of the placed design
$(LAYOUT_DIR)/reports/placed.done: $(LAYOUT_DIR)/7_detail_place.odb flow/place_report.tcl
	@mkdir -p $(@D)
	@echo "layout: placement reports"
	@$(layout_env) LAYOUT_IN=$< $(PNR) $(PNR_ARGS) flow/place_report.tcl \
	  > $(LAYOUT_DIR)/logs/place_report.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/logs/place_report.log; exit 1; }
	@touch $@

.PHONY: layout-always layout-floorplan layout-pins layout-pdn layout-scan-swap \
  layout-global-place layout-scan-stitch layout-spares layout-place layout-place-report layout-cts \
  layout-route layout-eco layout-timing layout-fill layout-final layout-spare-list layout-check \
  layout-check-test layout-picture
layout-always:

layout-floorplan: $(LAYOUT_DIR)/1_floorplan.odb
layout-pins: $(LAYOUT_DIR)/2_pins.odb
layout-pdn: $(LAYOUT_DIR)/3_pdn.odb
layout-scan-swap: $(LAYOUT_DIR)/4_scan_swap.odb
layout-global-place: $(LAYOUT_DIR)/5_global_place.odb
layout-scan-stitch: $(LAYOUT_DIR)/6_scan_stitch.odb
layout-spares: $(LAYOUT_DIR)/6_spares.odb
layout-place: $(LAYOUT_DIR)/7_detail_place.odb
layout-place-report: $(LAYOUT_DIR)/reports/placed.done
layout-cts: $(LAYOUT_DIR)/8_cts.odb
layout-route: $(LAYOUT_DIR)/9_route.odb
layout-eco: $(LAYOUT_DIR)/9_eco.odb
layout-timing: $(foreach mode,$(LAYOUT_MODES),$(LAYOUT_DIR)/reports/final_summary_$(mode).txt)
layout-fill: $(LAYOUT_DIR)/10_fill.odb
layout-final: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds layout-timing
layout-spare-list: $(LAYOUT_DIR)/spare_cells.csv

# Floorplan and scan targets
layout-check: $(LAYOUT_DIR)/7_detail_place.odb
	$(LAYOUT_PYTHON) scripts/check_floorplan.py \
	  --start $(LAYOUT_DIR)/4_scan_swap.def $(LAYOUT_DIR)/7_detail_place.def

# The same check on a copy of the placed design with one spare group moved to
# the south-west corner must fail on the reach of the spares.
layout-check-test: $(LAYOUT_DIR)/7_detail_place.odb
	@mkdir -p $(LAYOUT_DIR)/reports
	@sed -E '/^ *- spare_r2_c05_/ s/PLACED \( -?[0-9]+ -?[0-9]+ \)/PLACED ( 10080 11340 )/' \
	  $(LAYOUT_DIR)/7_detail_place.def > $(LAYOUT_DIR)/reports/spares_moved.def
	@$(LAYOUT_PYTHON) scripts/check_floorplan.py $(LAYOUT_DIR)/reports/spares_moved.def \
	  > $(LAYOUT_DIR)/reports/spares_moved.log 2>&1; \
	  status=$$?; grep '^FAIL' $(LAYOUT_DIR)/reports/spares_moved.log; \
	  test $$status -eq 1 && grep -q '^FAIL [0-9]* registers within' $(LAYOUT_DIR)/reports/spares_moved.log \
	  || { echo "layout: the check passed a spare group moved away"; exit 1; }

# Setup slack at slow by endpoint class, placed and routed, in func
.PHONY: slack-classes-placed slack-classes-routed
slack-classes-placed: $(LAYOUT_DIR)/reports/placed.done
	@$(LAYOUT_PYTHON) scripts/slack_classes.py $(LAYOUT_DIR)/reports/placed_endpoints.txt \
	  | tee $(LAYOUT_DIR)/reports/placed_classes.txt
slack-classes-routed: $(LAYOUT_DIR)/reports/final_summary_func.txt
	@$(LAYOUT_PYTHON) scripts/slack_classes.py $(LAYOUT_DIR)/reports/final_endpoints_func.txt \
	  | tee $(LAYOUT_DIR)/reports/final_classes.txt

# Spare cells of the routed layout, a hand-off file for metal-only ECOs
$(LAYOUT_DIR)/spare_cells.csv: $(LAYOUT_DIR)/final.def scripts/spare_list.py
	@$(LAYOUT_PYTHON) scripts/spare_list.py $< --out $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@

# Pictures of the placed and routed design and of its spare groups
layout-picture: doc/layout.png doc/layout_density.png doc/spares.png
doc/layout_density.png: $(LAYOUT_DIR)/7_detail_place.odb scripts/layout_picture.tcl
	LAYOUT_DEF=$(LAYOUT_DIR)/7_detail_place.def LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) scripts/layout_picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1
doc/layout.png: $(LAYOUT_DIR)/final.def scripts/layout_picture.tcl
	LAYOUT_DEF=$(LAYOUT_DIR)/final.def LAYOUT_STYLE=routed LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) scripts/layout_picture.tcl > $(LAYOUT_DIR)/logs/picture_routed.log 2>&1
doc/spares.png: $(LAYOUT_DIR)/final.def scripts/spare_picture.py flow/settings.tcl
	$(LAYOUT_KLAYOUT) -zz -r scripts/spare_picture.py -rd def_file=$< -rd settings=flow/settings.tcl \
	  -rd picture=$@ -rd picture_width=900 > $(LAYOUT_DIR)/logs/picture_spares.log 2>&1 \
	  || { tail -n 20 $(LAYOUT_DIR)/logs/picture_spares.log; exit 1; }

# Upper bound of the fill's load
# The final layout with its fill drawn as grounded wiring is extracted and
# timed in both modes, against the same layout before fill.
FILL_GROUND_DIR := $(LAYOUT_DIR)/fill-ground
layout_mode_sdcs := $(foreach mode,$(LAYOUT_MODES),$(dir $(LAYOUT_SDC))$(mode).sdc)

$(FILL_GROUND_DIR)/ground.parasitics: $(LAYOUT_DIR)/final.def scripts/fill_ground.tcl flow/extract.tcl
	@mkdir -p $(FILL_GROUND_DIR)
	@echo "layout: fill drawn as ground"
	@$(layout_env) LAYOUT_REPORTS=$(FILL_GROUND_DIR) LAYOUT_IN=$< LAYOUT_OUT=$(FILL_GROUND_DIR)/ground.def \
	  $(PNR) $(PNR_ARGS) scripts/fill_ground.tcl > $(FILL_GROUND_DIR)/ground.log 2>&1 \
	  || { tail -n 20 $(FILL_GROUND_DIR)/ground.log; exit 1; }
	@$(layout_env) LAYOUT_REPORTS=$(FILL_GROUND_DIR) LAYOUT_IN=$(FILL_GROUND_DIR)/ground.def LAYOUT_OUT=$@ \
	  $(LAYOUT_EXTRACTOR) flow/extract.tcl > $(FILL_GROUND_DIR)/extract.log 2>&1 \
	  || { tail -n 20 $(FILL_GROUND_DIR)/extract.log; rm -f $@; exit 1; }

# $(1) label, $(2) parasitics listing, $(3) mode
define fill_slack_rule
$(FILL_GROUND_DIR)/slack-$(1)/fill_ports_$(3).txt: $(LAYOUT_DIR)/9_eco.odb $(2) scripts/fill_slack.tcl flow/timing.tcl \
  $(layout_mode_sdcs)
	@mkdir -p $(FILL_GROUND_DIR)/slack-$(1)
	@echo "layout: slack, $(1), $(3)"
	@$$(layout_env) LAYOUT_MODE=$(3) LAYOUT_IN=$(LAYOUT_DIR)/9_eco.odb LAYOUT_PARASITICS=$(2) \
	  LAYOUT_REPORTS=$(FILL_GROUND_DIR)/slack-$(1) $$(PNR) $$(PNR_ARGS) scripts/fill_slack.tcl \
	  > $(FILL_GROUND_DIR)/slack-$(1)/$(3).log 2>&1 \
	  || { tail -n 20 $(FILL_GROUND_DIR)/slack-$(1)/$(3).log; rm -f $$@; exit 1; }
endef
$(foreach mode,$(LAYOUT_MODES),\
  $(eval $(call fill_slack_rule,nofill,$(LAYOUT_DIR)/9_eco.parasitics,$(mode)))\
  $(eval $(call fill_slack_rule,ground,$(FILL_GROUND_DIR)/ground.parasitics,$(mode))))

.PHONY: fill-ground
fill-ground: $(foreach run,nofill ground,$(foreach mode,$(LAYOUT_MODES),$(FILL_GROUND_DIR)/slack-$(run)/fill_ports_$(mode).txt))
	$(LAYOUT_PYTHON) scripts/fill_slack_table.py nofill=$(FILL_GROUND_DIR)/slack-nofill \
	  ground=$(FILL_GROUND_DIR)/slack-ground | tee $(FILL_GROUND_DIR)/slack-table.txt
