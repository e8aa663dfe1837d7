# Testbench runs in Poppy, the four-state simulator

SIM_DIR := build/sim
SIM_TOP := tarawera_ecr_tb
SIM_BENCH := $(wildcard tb/*.sv)
SIM_RUNS := workload impulse_lags converge delay255 loop taps resets host_slots clip_count clip_meet \
	clip_stop hold_seen
SIM_SEEDS := 1 2 3

# clock-gate cell model, read from the PDK at run time
SIM_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

SIM_THREADS ?= 2

# A patched copy of the design brings its own cases.
SIM_CASES ?=
sim_cases = $(if $(SIM_CASES),+cases=$(SIM_CASES))

# The runs have no delays, so the hold checks in the macro models would fire at every
# clock edge. They are switched off.
POPPY_FLAGS := --timescale 1ns/1ps -nospecify --cache $(SIM_DIR)/cache \
	--threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# a run passes when the bench printed BENCH PASS and no BENCH FAIL
sim_verdict = ! grep -q 'BENCH FAIL' $(1) && grep -qx 'BENCH PASS' $(1) \
	|| { tail -n 20 $(1); echo "$(1): failed"; exit 1; }

.PHONY: sim sim-random sim-xcheck $(addprefix sim-,$(SIM_RUNS)) $(addprefix sim-random-,$(SIM_SEEDS))
.PHONY: $(SIM_DIR)/files.f

sim: $(addprefix sim-,$(SIM_RUNS))

$(SIM_DIR):
	mkdir -p $@

# written on every call, since it is cheap and follows PDK_ROOT
$(SIM_DIR)/files.f: | $(SIM_DIR)
	printf '%s\n' $(RTL_FILES) $(SRAM_MODELS) > $@
	printf -- '-v %s\n' $(SIM_CELLS) >> $@
	printf '%s\n' $(SIM_BENCH) >> $@

$(addprefix sim-,$(SIM_RUNS)): sim-%: $(SIM_DIR)/files.f
	poppy sim -f $< --top $(SIM_TOP) --seed 1 $(POPPY_FLAGS) +test=$* +period_ns=8 $(sim_cases) \
		> $(SIM_DIR)/$*.log 2>&1 || true
	@$(call sim_verdict,$(SIM_DIR)/$*.log)

# resets from a random start state of the design
sim-random: $(addprefix sim-random-,$(SIM_SEEDS))

$(addprefix sim-random-,$(SIM_SEEDS)): sim-random-%: $(SIM_DIR)/files.f
	poppy sim -f $< --top $(SIM_TOP) --seed $* $(POPPY_FLAGS) \
		--two-state=random:$* --two-state-module tarawera_ecr +test=resets +period_ns=8 \
		> $(SIM_DIR)/random_$*.log 2>&1 || true
	@$(call sim_verdict,$(SIM_DIR)/random_$*.log)

# no control output unknown after reset
sim-xcheck: $(SIM_DIR)/files.f
	poppy sim -f $< --top $(SIM_TOP) --seed 1 $(POPPY_FLAGS) +test=xcheck +period_ns=8 \
		> $(SIM_DIR)/xcheck.log 2>&1 || true
	@$(call sim_verdict,$(SIM_DIR)/xcheck.log)

# Checks inside the design: the slot schedule of the lane clock gates, the load
# gates and the broadcast register, the gated registers against release 1.1,
# the reset values of registers that no port shows, and the half-slots that
# the APB phase sweeps reach.
# The bench reaches inside the design, so it runs here and not in sign-off.
INSIDE_DIR := $(SIM_DIR)/inside
INSIDE_BENCH := $(SIM_BENCH) tb/inside/inside_tb.sv tb/inside/gate_checks.sv tb/inside/multicycle_checks.sv
INSIDE_RUNS := workload impulse_lags taps resets host_slots
INSIDE_MUTANTS := 1 5 25 30 92 94 102 109 eco1-31 gate_carry_slot2 gate_operand_no_reset gate_head_slot5 \
	gate_sum_branch gate_clone_slot2 gate_read_inverted gate_read_low_half gate_tap_slot_only \
	gate_lane_drain2 gate_tap_priority tap_ahead_no_forward mcp_cor_read_slot2 mcp_cap_read_before_write \
	mcp_cap_take_early
INSIDE_MUTANT_RUN := resets

# The resets run never changes only the Q half of a selected tap. In the taps
# run the I half saturates while Q still adapts.
INSIDE_MUTANT_RUN_gate_read_low_half := taps

# The two-cycle reads: the correlator reads in every run, and host capture
# reads meet a running capture only in host_slots.
INSIDE_MUTANT_RUN_mcp_cor_read_slot2 := workload
INSIDE_MUTANT_RUN_mcp_cap_read_before_write := host_slots
INSIDE_MUTANT_RUN_mcp_cap_take_early := host_slots

# The APB phase sweeps at the 7.0 ns grade. The bench's apb_clk of 20 ns
# leaves half-slots of the sample period unreached there, so these runs drive
# apb_clk at 24.5 ns from inside_tb (+apb_period_ns), and the same runs at
# 20 ns must fail the reach check.
SWEEP_RUNS := host_slots clip_meet hold_seen
SWEEP_FLAGS := +period_ns=7 +apb_period_ns=24.5
SWEEP_SLOW_FLAGS := +period_ns=7

# At 7.0 ns the CTRL write near the end of host_slots lands at sample 1261,
# after the update point at sample 1100, so LOOP_SRC takes effect only at the
# next one, after the bench has read FREQ and INTEG. At 8.0 ns it lands at
# sample 1087, just ahead of that update point. Exactly these two failures are
# allowed there, and the run at 8.0 ns checks both reads.
SWEEP_ALLOWED_host_slots := FREQ from fw_in: |INTEG from fw_in: |2 failures$$

# passes when the run reached its verdict and printed no other BENCH FAIL line
sweep_verdict = grep -q '^BENCH PASS$$\|^BENCH FAIL $(2): [0-9]* failures$$' $(1) \
	&& ! grep 'BENCH FAIL' $(1) $(if $(SWEEP_ALLOWED_$(2)),| grep -Ev '^BENCH FAIL $(2): ($(SWEEP_ALLOWED_$(2)))') \
	|| { tail -n 20 $(1); echo "$(1): failed"; exit 1; }

.PHONY: sim-inside sim-inside-mutants $(addprefix sim-inside-,$(INSIDE_RUNS))
.PHONY: $(INSIDE_DIR)/files.f $(addprefix sim-inside-mutant-,$(INSIDE_MUTANTS))
.PHONY: sim-inside-sweep7 $(addprefix sim-inside-sweep7-,$(SWEEP_RUNS))
.PHONY: sim-inside-sweep7-apb20 $(addprefix sim-inside-sweep7-apb20-,$(SWEEP_RUNS))

sim-inside: $(addprefix sim-inside-,$(INSIDE_RUNS)) sim-inside-sweep7

$(INSIDE_DIR)/files.f:
	mkdir -p $(@D)
	printf '%s\n' $(RTL_FILES) $(SRAM_MODELS) > $@
	printf -- '-v %s\n' $(SIM_CELLS) >> $@
	printf '%s\n' $(INSIDE_BENCH) >> $@

$(addprefix sim-inside-,$(INSIDE_RUNS)): sim-inside-%: $(INSIDE_DIR)/files.f
	poppy sim -f $< --top inside_tb --seed 1 $(POPPY_FLAGS) +test=$* +period_ns=8 $(sim_cases) \
		> $(INSIDE_DIR)/$*.log 2>&1 || true
	@grep -h '^lane 0 gate\|^broadcast register\|^reset values\|^load gate\|^tap gate selects\|^release 1.1 registers\|^tap write priority\|^register decode\|^tap write ahead\|^APB sweep\|^two-cycle' \
		$(INSIDE_DIR)/$*.log
	@$(call sim_verdict,$(INSIDE_DIR)/$*.log)

sim-inside-sweep7: $(addprefix sim-inside-sweep7-,$(SWEEP_RUNS))

$(addprefix sim-inside-sweep7-,$(SWEEP_RUNS)): sim-inside-sweep7-%: $(INSIDE_DIR)/files.f
	poppy sim -f $< --top inside_tb --seed 1 $(POPPY_FLAGS) +test=$* $(SWEEP_FLAGS) $(sim_cases) \
		> $(INSIDE_DIR)/sweep7_$*.log 2>&1 || true
	@grep -h '^APB sweep\|^BENCH' $(INSIDE_DIR)/sweep7_$*.log
	@$(call sweep_verdict,$(INSIDE_DIR)/sweep7_$*.log,$*)

# passes when the reach check failed
sim-inside-sweep7-apb20: $(addprefix sim-inside-sweep7-apb20-,$(SWEEP_RUNS))

$(addprefix sim-inside-sweep7-apb20-,$(SWEEP_RUNS)): sim-inside-sweep7-apb20-%: $(INSIDE_DIR)/files.f
	poppy sim -f $< --top inside_tb --seed 1 $(POPPY_FLAGS) +test=$* $(SWEEP_SLOW_FLAGS) $(sim_cases) \
		> $(INSIDE_DIR)/sweep7_apb20_$*.log 2>&1 || true
	@grep '^BENCH FAIL $*: .* of the sweep reached [0-9]* of the 16 half-slots' $(INSIDE_DIR)/sweep7_apb20_$*.log \
		|| { tail -n 20 $(INSIDE_DIR)/sweep7_apb20_$*.log; echo "sweep of $* at apb_clk 20 ns: reach check passed"; exit 1; }

# Each sign-off survivor that these checks answer must fail them, and so must
# each mutant of the load gates. Its RTL copy is written from the current RTL
# into the build folder.
sim-inside-mutants: $(addprefix sim-inside-mutant-,$(INSIDE_MUTANTS)) sim-inside-sweep7-apb20

$(addprefix sim-inside-mutant-,$(INSIDE_MUTANTS)): sim-inside-mutant-%:
	python3 tests/mutants/mutate.py $* --out $(INSIDE_DIR)/mutant_$* $(RTL_FILES)
	cp $(INSIDE_DIR)/mutant_$*/files.txt $(INSIDE_DIR)/mutant_$*/files.f
	printf '%s\n' $(SRAM_MODELS) >> $(INSIDE_DIR)/mutant_$*/files.f
	printf -- '-v %s\n' $(SIM_CELLS) >> $(INSIDE_DIR)/mutant_$*/files.f
	printf '%s\n' $(INSIDE_BENCH) >> $(INSIDE_DIR)/mutant_$*/files.f
	poppy sim -f $(INSIDE_DIR)/mutant_$*/files.f --top inside_tb --seed 1 $(POPPY_FLAGS) \
		+test=$(or $(INSIDE_MUTANT_RUN_$*),$(INSIDE_MUTANT_RUN)) +period_ns=8 \
		> $(INSIDE_DIR)/mutant_$*.log 2>&1 || true
	@grep -m 1 'BENCH FAIL' $(INSIDE_DIR)/mutant_$*.log \
		|| { tail -n 20 $(INSIDE_DIR)/mutant_$*.log; echo "mutant $*: not caught"; exit 1; }

# Both resets with the APB reset released first, the core's release swept over
# the first six apb_clk cycles, and APB accesses back to back from the APB
# release on. A run of its own, since the top-level bench is locked. It runs at
# both clocks, and with 4 lanes at 8.0 ns; the bridge's earlier copy of the
# core's reset (mutant bridge_alive_preset) must fail it.
RESET_ORDER_DIR := $(SIM_DIR)/reset_order
RESET_ORDER_BENCH := tb/reset_order/reset_order_tb.sv
RESET_ORDER_RUNS := clk8 clk7 lanes4
RESET_ORDER_FLAGS_clk8 := +period_ns=8
RESET_ORDER_FLAGS_clk7 := +period_ns=7
RESET_ORDER_FLAGS_lanes4 := +period_ns=8 -GLANES=4

.PHONY: sim-reset-order sim-reset-order-mutant $(addprefix sim-reset-order-,$(RESET_ORDER_RUNS))
.PHONY: $(RESET_ORDER_DIR)/files.f

sim-reset-order: $(addprefix sim-reset-order-,$(RESET_ORDER_RUNS))

$(RESET_ORDER_DIR)/files.f:
	mkdir -p $(@D)
	printf '%s\n' $(RTL_FILES) $(SRAM_MODELS) > $@
	printf -- '-v %s\n' $(SIM_CELLS) >> $@
	printf '%s\n' $(RESET_ORDER_BENCH) >> $@

$(addprefix sim-reset-order-,$(RESET_ORDER_RUNS)): sim-reset-order-%: $(RESET_ORDER_DIR)/files.f
	poppy sim -f $< --top reset_order_tb --seed 1 $(POPPY_FLAGS) $(RESET_ORDER_FLAGS_$*) \
		> $(RESET_ORDER_DIR)/$*.log 2>&1 || true
	@grep -h '^reset order' $(RESET_ORDER_DIR)/$*.log || true
	@$(call sim_verdict,$(RESET_ORDER_DIR)/$*.log)

# passes when the mutant fails the run with an OKAY read of the wrong data or
# an effect of an access that ended with the error
sim-reset-order-mutant:
	python3 tests/mutants/mutate.py bridge_alive_preset --out $(RESET_ORDER_DIR)/mutant $(RTL_FILES)
	cp $(RESET_ORDER_DIR)/mutant/files.txt $(RESET_ORDER_DIR)/mutant/files.f
	printf '%s\n' $(SRAM_MODELS) >> $(RESET_ORDER_DIR)/mutant/files.f
	printf -- '-v %s\n' $(SIM_CELLS) >> $(RESET_ORDER_DIR)/mutant/files.f
	printf '%s\n' $(RESET_ORDER_BENCH) >> $(RESET_ORDER_DIR)/mutant/files.f
	poppy sim -f $(RESET_ORDER_DIR)/mutant/files.f --top reset_order_tb --seed 1 $(POPPY_FLAGS) \
		+period_ns=8 > $(RESET_ORDER_DIR)/mutant.log 2>&1 || true
	@grep -m 3 'BENCH FAIL.*\(an OKAY read of\|CAP_ADDR reads\|GAIN reads\)' $(RESET_ORDER_DIR)/mutant.log \
		|| { tail -n 20 $(RESET_ORDER_DIR)/mutant.log; echo "mutant bridge_alive_preset: not caught"; exit 1; }
