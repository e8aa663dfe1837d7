# Hand-off views of ECO 2

# ECO 2's hand-off reads ECO 2's own constraints, which drive the clock ports
# by a ramp in every hand-off session. The release's hand-off rules do the
# work, run on the ECO layout with these settings. Another layout takes a
# folder of its own, for example
#   make eco2-handoff eco2-handoff-views-check ECO2_HANDOFF_LAYOUT=build/tarawera_ecr/layout \
#     ECO2_HANDOFF_DATABASE=build/tarawera_ecr/layout/10_fill.odb ECO2_HANDOFF_DIR=build/eco2-views-start
ECO2_HANDOFF_LAYOUT ?= build/eco2/layout
ECO2_HANDOFF_DATABASE ?= $(ECO2_HANDOFF_LAYOUT)/2_fill.odb
ECO2_HANDOFF_DIR ?= build/eco2/handoff
ECO2_HANDOFF_SIGNOFF ?= build/signoff/$(TOP)_eco2
ECO2_HANDOFF_FIGURES ?= doc/eco2_handoff_figures.rst

eco2_handoff_vars = HANDOFF_LAYOUT=$(ECO2_HANDOFF_LAYOUT) HANDOFF_DATABASE=$(ECO2_HANDOFF_DATABASE) \
  HANDOFF_DIR=$(ECO2_HANDOFF_DIR) HANDOFF_SIGNOFF=$(ECO2_HANDOFF_SIGNOFF) HANDOFF_SDC_PREFIX=constraints/eco2_ \
  HANDOFF_SPARE_FLAGS="--connections $(ECO2_CONNECTIONS)"

.PHONY: eco2-handoff eco2-handoff-check eco2-handoff-doc eco2-handoff-views-check eco2-handoff-views-check-test

eco2-handoff:
	$(MAKE) --no-print-directory handoff $(eco2_handoff_vars)

# Each target below runs once the views are in place, so that two sessions
# never write the same view.
eco2-handoff-check: eco2-handoff
	$(MAKE) --no-print-directory handoff-check $(eco2_handoff_vars)

eco2-handoff-doc: eco2-handoff-check
	cp $(ECO2_HANDOFF_DIR)/handoff_figures.rst $(ECO2_HANDOFF_FIGURES)

eco2-handoff-views-check: eco2-handoff
	$(MAKE) --no-print-directory handoff-views-check $(eco2_handoff_vars)

# The test times its own flat and view sessions at slow, in a folder of its
# own, so that it can run beside the check.
eco2-handoff-views-check-test: eco2-handoff
	$(MAKE) --no-print-directory handoff-views-check-test $(eco2_handoff_vars) \
	  HANDOFF_ARCS_DIR=$(ECO2_HANDOFF_DIR)/work/arcs-test
