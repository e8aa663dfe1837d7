# Hand-off views of tarawera_ecr

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 4
HANDOFF_DATABASE ?= $(LAYOUT_DIR)/10_fill.odb
HANDOFF_GDS ?= $(LAYOUT_DIR)/final.gds
HANDOFF_MODES ?= func shift
HANDOFF_TIMING_SDC ?= constraints/func.sdc

handoff_name := $(HANDOFF_DIR)/$(LAYOUT_TOP)
handoff_sdc := $(HANDOFF_WORK)/func_views.sdc

# The constraints hold test_mode and scan_en at 0 only where LAYOUT_SDC is
# unset, so it is taken out of the environment to get functional views.
handoff_env = env -u LAYOUT_SDC LAYOUT_TOP=$(LAYOUT_TOP) LAYOUT_THREADS=$(HANDOFF_THREADS) \
  LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) LAYOUT_IN=$(HANDOFF_DATABASE) \
  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC=$(handoff_sdc)

# Routed layout
# The database and the GDS are compared by content and never named as
# prerequisites. As prerequisites they would bring in the layout stages'
# rules, which can rerun a stage. Build them with make layout-final first.
handoff-layout:
	@for file in $(HANDOFF_DATABASE) $(HANDOFF_GDS); do \
	  test -f $$file || { echo "handoff: no routed layout yet ($$file)"; exit 2; }; \
	done

$(HANDOFF_WORK)/database.inputs: handoff-layout
	@mkdir -p $(@D)
	@sha256sum $(HANDOFF_DATABASE) > $@.new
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

$(eval $(call handoff_session,abstract,$(handoff_name).lef $(handoff_name).v,flow/abstract.tcl))
$(eval $(call handoff_session,slow,$(handoff_name)_slow.lib $(handoff_name)_slow.spef,flow/handoff.tcl,$(handoff_sdc),\
  HANDOFF_CORNER=slow HANDOFF_LIB=$(handoff_name)_slow.lib HANDOFF_SPEF=$(handoff_name)_slow.spef))
$(eval $(call handoff_session,typ,$(handoff_name)_typ.lib,flow/handoff.tcl,$(handoff_sdc),\
  HANDOFF_CORNER=typ HANDOFF_LIB=$(handoff_name)_typ.lib HANDOFF_SPEF=$(HANDOFF_WORK)/$(LAYOUT_TOP)_typ.spef))
$(eval $(call handoff_session,fast,$(handoff_name)_fast.lib $(handoff_name)_fast.spef,flow/handoff.tcl,$(handoff_sdc),\
  HANDOFF_CORNER=fast HANDOFF_LIB=$(handoff_name)_fast.lib HANDOFF_SPEF=$(handoff_name)_fast.spef))

# Constraints
# write_timing_model counts the driving cell of the clock port into every
# arc, so the timing views are written from a copy without it.
$(handoff_sdc): $(HANDOFF_TIMING_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(handoff_name).%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

.PHONY: handoff handoff-layout
handoff: $(handoff_name).gds $(handoff_name).lef $(handoff_name).v \
  $(foreach corner,slow typ fast,$(handoff_name)_$(corner).lib) \
  $(foreach corner,slow fast,$(handoff_name)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(handoff_name).$(mode).sdc)
