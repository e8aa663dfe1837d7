# Latency of the RTL and of both netlists, from Poppy runs of the workload and the converter stream

LATENCY_DIR ?= build/latency
LATENCY_SYNTH ?= $(SYNTH_DIR)
LATENCY_LAYOUT ?= $(LAYOUT_DIR)
LATENCY_RUN ?= workload
LATENCY_THREADS ?= 2
LATENCY_DESIGNS := rtl synth routed

# The converter's 15.36 MSps on the 7.0 ns clock comes in gaps of 9 and 10
# cycles, which the workload never uses. The bench prints its timing figures
# for the workload case alone, so this stream is a workload case in a folder
# of its own.
LATENCY_STREAM := converter_143
LATENCY_STREAM_CASES ?= $(or $(SIM_CASES),tests/cases)/$(LATENCY_STREAM)
LATENCY_STREAM_PERIOD := 7

latency_netlist.synth := $(LATENCY_SYNTH)/$(TOP).v
latency_netlist.routed := $(LATENCY_DIR)/routed/$(TOP).v
latency_sources.rtl := $(RTL_FILES)
latency_sources.synth := $(latency_netlist.synth)
latency_sources.routed := $(latency_netlist.routed)

# Netlists start from unknown values and run with the kit's cell models. The
# routed netlist has scan flops, whose scan_en and test_mode the bench holds
# low.
LATENCY_FLAGS := --timescale 1ns/1ps -nospecify --cache $(LATENCY_DIR)/cache \
	--threads $(LATENCY_THREADS) --build-threads $(LATENCY_THREADS)

.PHONY: latency latency-netlists $(addprefix latency-,$(LATENCY_DESIGNS))

latency: $(addprefix latency-,$(LATENCY_DESIGNS))
	python3 tests/latency/latency_table.py \
		$(foreach design,$(LATENCY_DESIGNS),$(design)=$(LATENCY_DIR)/$(design)/$(LATENCY_RUN).log) \
		$(foreach design,$(LATENCY_DESIGNS),--stream $(design)=$(LATENCY_DIR)/$(design)/$(LATENCY_STREAM).log) \
		> $(LATENCY_DIR)/latency.txt.new \
		|| { cat $(LATENCY_DIR)/latency.txt.new; rm -f $(LATENCY_DIR)/latency.txt.new; exit 1; }
	mv $(LATENCY_DIR)/latency.txt.new $(LATENCY_DIR)/latency.txt
	@cat $(LATENCY_DIR)/latency.txt

# Routed netlist without fill, decap and antenna cells
# The netlists are not prerequisites, so that no rule of the flow can rebuild
# the reference synthesis or layout from here. The routed netlist is written
# on every call, since the layout folder may have changed.
latency-netlists:
	@test -f $(latency_netlist.synth) || { echo "latency: no netlist $(latency_netlist.synth)"; exit 1; }
	@test -f $(LATENCY_LAYOUT)/final.def || { echo "latency: no layout $(LATENCY_LAYOUT)/final.def"; exit 1; }
	@mkdir -p $(dir $(latency_netlist.routed))
	@echo "latency: routed netlist from $(LATENCY_LAYOUT)/final.def"
	@rm -f $(latency_netlist.routed)
	@SCAN_DEF=$(LATENCY_LAYOUT)/final.def SCAN_NETLIST=$(latency_netlist.routed) LAYOUT_THREADS=$(LATENCY_THREADS) \
	  openroad -exit -no_init -no_splash flow/scan_netlist.tcl \
	  > $(dir $(latency_netlist.routed))netlist.log 2>&1 \
	  || { tail -n 20 $(dir $(latency_netlist.routed))netlist.log; rm -f $(latency_netlist.routed); exit 1; }
	@test -s $(latency_netlist.routed) || { echo "latency: no routed netlist written"; exit 1; }

latency-synth latency-routed: latency-netlists

$(addprefix latency-,$(LATENCY_DESIGNS)): latency-%:
	mkdir -p $(LATENCY_DIR)/$*
	printf '%s\n' $(latency_sources.$*) $(SRAM_MODELS) > $(LATENCY_DIR)/$*/files.f
	printf -- '-v %s\n' $(SIM_CELLS) >> $(LATENCY_DIR)/$*/files.f
	printf '%s\n' $(SIM_BENCH) >> $(LATENCY_DIR)/$*/files.f
	poppy sim -f $(LATENCY_DIR)/$*/files.f --top $(SIM_TOP) --seed 1 $(LATENCY_FLAGS) \
		+test=$(LATENCY_RUN) +period_ns=8 $(sim_cases) > $(LATENCY_DIR)/$*/$(LATENCY_RUN).log 2>&1 || true
	@grep -h '^FIGURE latency\|^FIGURE ref\|^latency at\|^impulse section' $(LATENCY_DIR)/$*/$(LATENCY_RUN).log
	@$(call sim_verdict,$(LATENCY_DIR)/$*/$(LATENCY_RUN).log)
	@test -f $(LATENCY_STREAM_CASES)/workload.stim.hex \
	  || { echo "latency: no stream case $(LATENCY_STREAM_CASES)/workload.stim.hex"; exit 1; }
	poppy sim -f $(LATENCY_DIR)/$*/files.f --top $(SIM_TOP) --seed 1 $(LATENCY_FLAGS) \
		+test=workload +period_ns=$(LATENCY_STREAM_PERIOD) +cases=$(LATENCY_STREAM_CASES) \
		> $(LATENCY_DIR)/$*/$(LATENCY_STREAM).log 2>&1 || true
	@grep -h '^FIGURE latency\|^FIGURE ref\|^FIGURE cycles\|^latency at\|^impulse section' \
		$(LATENCY_DIR)/$*/$(LATENCY_STREAM).log
	@$(call sim_verdict,$(LATENCY_DIR)/$*/$(LATENCY_STREAM).log)
