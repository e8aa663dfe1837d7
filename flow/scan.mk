# Scan shift simulation of the routed layout

SCAN_DIR ?= build/scan
SCAN_DEF ?= $(ROUTED_DEF)
SCAN_NETLIST := $(SCAN_DIR)/$(TOP).v
SCAN_TRACED := $(SCAN_DIR)/chains.txt
SCAN_CHAIN_LIST ?= $(SCAN_TRACED)
SCAN_CHAINS ?= 16
SCAN_THREADS ?= 8
SCAN_SEED ?= 1
SCAN_SPARES ?= spare_*
SCAN_UNSCANNED ?=
SCAN_SIM := $(SCAN_DIR)/obj/Vscan_shift_tb
SCAN_BENCH := tests/scan/scan_shift_tb.sv tests/scan/sg13g2_slgcp_1.sv

# Kit views
scan_kit := $(PDK_ROOT)/ihp-sg13g2/libs.ref
scan_srams := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_512x64_c2_bm_bist
scan_cell_liberty := $(scan_kit)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
scan_sram_liberty := $(foreach sram,$(scan_srams),$(scan_kit)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)
scan_lefs := $(scan_kit)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(scan_srams),$(scan_kit)/sg13g2_sram/lef/$(sram).lef)

.PHONY: scan-check scan-chains scan-netlist

scan-netlist: $(SCAN_NETLIST)
scan-chains: $(SCAN_TRACED)

# Routed netlist without supplies
$(SCAN_NETLIST): $(SCAN_DEF) flow/scan_netlist.tcl flow/settings.tcl flow/stage.tcl
	@mkdir -p $(@D)
	@echo "scan: netlist from $(SCAN_DEF)"
	@LAYOUT_THREADS=$(SCAN_THREADS) SCAN_DEF=$(SCAN_DEF) SCAN_NETLIST=$@ \
	  $(PNR) $(PNR_ARGS) flow/scan_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
	  || { tail -n 20 $(SCAN_DIR)/netlist.log; rm -f $@; exit 1; }

# Chains traced through the netlist
$(SCAN_TRACED): $(SCAN_NETLIST) scripts/scan_chains.py
	@echo "scan: tracing the chains"
	@python3 scripts/scan_chains.py --netlist $< --top $(TOP) --chains $(SCAN_CHAINS) \
	  --spares '$(SCAN_SPARES)' $(SCAN_UNSCANNED) $(addprefix --lef ,$(scan_lefs)) --out $@.new > $(SCAN_DIR)/chains.log 2>&1 \
	  || { cat $(SCAN_DIR)/chains.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@grep '^scan chains:' $(SCAN_DIR)/chains.log

# Cell models from Liberty
# The clock gate's Liberty is a statetable, which read_liberty skips, so the
# bench brings its own model. The SRAMs are empty shells because shift never
# reads them.
$(SCAN_DIR)/cells.v $(SCAN_DIR)/srams.v &: $(scan_cell_liberty) $(scan_sram_liberty)
	@mkdir -p $(SCAN_DIR)
	@TMPDIR=/tmp yosys -q -l $(SCAN_DIR)/models.log \
	  -p "read_liberty -ignore_miss_func $(scan_cell_liberty)" \
	  -p "write_verilog -noattr $(SCAN_DIR)/cells.v" \
	  -p "design -reset" \
	  -p "read_liberty -lib $(scan_sram_liberty)" \
	  -p "write_verilog -noattr -blackboxes $(SCAN_DIR)/srams.v"

$(SCAN_SIM): $(SCAN_BENCH) $(SCAN_DIR)/cells.v $(SCAN_DIR)/srams.v $(SCAN_NETLIST)
	@echo "scan: building the simulation"
	@verilator --binary --timing -j $(SCAN_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module scan_shift_tb \
	  -Mdir $(SCAN_DIR)/obj $^ > $(SCAN_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(SCAN_DIR)/build.log; exit 1; }

# Flush of every chain
scan-check: $(SCAN_TRACED) $(SCAN_SIM)
	@$(SCAN_SIM) +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) \
	  $$(awk '!/^#/ {printf "+chain_length_%d=%d ", $$1, $$2}' $(SCAN_CHAIN_LIST)) \
	  > $(SCAN_DIR)/shift.log 2>&1; \
	  status=$$?; grep -E '^chain|passed, ' $(SCAN_DIR)/shift.log; exit $$status
