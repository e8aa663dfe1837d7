# Project checks on the ECO 2 layout

ECO2_CHECK_DEF ?= $(ECO2_LAYOUT)/final.def
eco2_checks_release := $(LAYOUT_DIR)

# Floorplan, pins, scan and spare groups
# The spares of the connection list are taken as used. They are exempt from
# the ties and open outputs that every other spare must keep, and the reach of
# the spare groups is counted over the unused cells alone. The start of
# placement is the release's, since the ECO moves no cell.
.PHONY: eco2-layout-check eco2-layout-check-test

eco2-layout-check: $(ECO2_CHECK_DEF)
	$(LAYOUT_PYTHON) scripts/check_floorplan.py --config $(ECO2_CONFIG) --used-spares $(ECO2_CONNECTIONS) \
	  --start $(eco2_checks_release)/4_scan_swap.def $(ECO2_CHECK_DEF)

# The same check with one used spare left out of the list must fail on that
# spare's connections.
ECO2_CHECK_TEST_DIR ?= $(ECO2_DIR)/checks
ECO2_CHECK_LEFT_OUT ?= spare_r7_c06_xor2_1

eco2-layout-check-test: $(ECO2_CHECK_DEF)
	@mkdir -p $(ECO2_CHECK_TEST_DIR)
	@grep -q '^$(ECO2_CHECK_LEFT_OUT) ' $(ECO2_CONNECTIONS) \
	  || { echo "eco2-layout-check-test: $(ECO2_CHECK_LEFT_OUT) is not in $(ECO2_CONNECTIONS)"; exit 1; }
	@grep -v '^$(ECO2_CHECK_LEFT_OUT) ' $(ECO2_CONNECTIONS) > $(ECO2_CHECK_TEST_DIR)/connections_short.txt
	@$(LAYOUT_PYTHON) scripts/check_floorplan.py --config $(ECO2_CONFIG) \
	  --used-spares $(ECO2_CHECK_TEST_DIR)/connections_short.txt $(ECO2_CHECK_DEF) \
	  > $(ECO2_CHECK_TEST_DIR)/spare_left_out.log 2>&1; \
	  status=$$?; grep '^FAIL' $(ECO2_CHECK_TEST_DIR)/spare_left_out.log; \
	  test $$status -eq 1 && grep -q '^FAIL every unused spare input .* such as $(ECO2_CHECK_LEFT_OUT)/' \
	    $(ECO2_CHECK_TEST_DIR)/spare_left_out.log \
	  || { echo "eco2-layout-check-test: the check passed $(ECO2_CHECK_LEFT_OUT) connected but not listed"; exit 1; }
	@echo "eco2-layout-check-test: failed on $(ECO2_CHECK_LEFT_OUT), as it must"

# Scan chains and shift simulation
# The HOLD_SEEN register stays off the chains, and every chain must be the
# release's, by length, clock and first and last flop.
# The reason is passed in single quotes, so it holds none.
ECO2_UNSCANNED := spare_r6_c06_sdfrbpq_1=HOLD_SEEN register of ECO 2, with its scan input and enable left \
  tied low so that the chains and their patterns stay as released
ECO2_RELEASE_CHAINS ?= $(SCAN_TRACED)

.PHONY: eco2-scan-check

eco2-scan-check: $(ECO2_CHECK_DEF) $(ECO2_RELEASE_CHAINS)
	$(MAKE) --no-print-directory scan-check SCAN_DIR=$(ECO2_DIR)/scan SCAN_DEF=$(ECO2_CHECK_DEF) \
	  SCAN_UNSCANNED="--unscanned '$(ECO2_UNSCANNED)'"
	@cmp -s $(ECO2_RELEASE_CHAINS) $(ECO2_DIR)/scan/chains.txt \
	  || { diff $(ECO2_RELEASE_CHAINS) $(ECO2_DIR)/scan/chains.txt; \
	       echo "eco2-scan-check: the chains differ from the release's ($(ECO2_RELEASE_CHAINS))"; exit 1; }
	@echo "eco2-scan-check: $$(grep -vc '^#' $(ECO2_DIR)/scan/chains.txt) chains as the release's"

# Spare list of the ECO layout, with the net that each used spare drives
ECO2_SPARE_LIST ?= $(ECO2_LAYOUT)/spare_cells.csv

.PHONY: eco2-spare-list

eco2-spare-list: $(ECO2_SPARE_LIST)

$(ECO2_SPARE_LIST): $(ECO2_CHECK_DEF) $(ECO2_CONNECTIONS) scripts/spare_list.py
	@$(LAYOUT_PYTHON) scripts/spare_list.py $< --connections $(ECO2_CONNECTIONS) --out $@.new \
	  || { rm -f $@.new; exit 1; }
	@mv $@.new $@

# Latency table of the patched design
# The bench of the patched copy reads the patched cases, whose reads of ID
# and STATUS expect the ECO's values.
ECO2_LATENCY_LAYOUT ?= $(ECO2_LAYOUT)

.PHONY: eco2-latency

eco2-latency: $(ECO2_LATENCY_LAYOUT)/final.def $(ECO2_SYNTH_STAMP)
	$(MAKE) --no-print-directory latency LATENCY_DIR=$(ECO2_DIR)/latency LATENCY_SYNTH=$(ECO2_SYNTH_DIR) \
	  LATENCY_LAYOUT=$(ECO2_LATENCY_LAYOUT) SIM_CASES=$(ECO2_SOURCE)/tests/cases $(ECO2_SIM_VARS)

# Equivalence of the ECO layout with the patched RTL
.PHONY: eco2-equivalence

eco2-equivalence: $(ECO2_CHECK_DEF) $(ECO2_SYNTH_STAMP)
	TOP=$(TOP) LANES=$(LANES) THREADS=$(THREADS) \
	  $(EQUIVALENCE) $(ECO2_DIR)/equivalence $(ECO2_CHECK_DEF) $(ECO2_SYNTH_DIR)/stages $(ECO2_RTL_FILES)

# Sign-off of the ECO layout, after the project's own checks on it
ECO2_SCRIPTS ?= eco2-layout-check eco2-layout-check-test eco2-spare-list eco2-xcheck eco2-inside eco2-scan-check \
  eco2-equivalence eco2-latency eco2-paths eco2-fill-ground mask-check mask-check-test

.PHONY: signoff-eco2

signoff-eco2: eco2-layout $(ECO2_SCRIPTS)
	$(ECO2_SIGNOFF) $(SIGNOFF_FLAGS) --out $(ECO2_SIGNOFF_DIR)
