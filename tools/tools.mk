# Commands of the tools that the flow runs

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

# Synthesis
SYNTHESIZE = $(GATESYN) tools/synth.tcl
SYNTH_VERSION := $(shell $(GATESYN) --version 2>/dev/null)

# Lint
# The lint takes no Liberty, so the kit cell and macros come as port lists.
LINT = $(GATESYN) lint --top $(TOP) --rules chip --portable --empty-blackboxes --ours tools/lint_cells.sv

# Place and route, as the layout's make file calls it
PNR = $(LAYPNR)
PNR_ARGS = -exit -no_init -no_splash

# Equivalence of a netlist with the RTL
EQUIVALENCE = GATESYN=$(GATESYN) LAYPNR=$(LAYPNR) EQCHECK=$(EQCHECK) tools/eqcheck.sh
