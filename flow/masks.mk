# Mask check of ECO 2's layout against release 2.1's

MASK_REF ?= build/$(TOP)/layout/final.gds
MASK_NEW ?= build/eco2/layout/final.gds
MASK_DIR ?= build/mask-check
MASK_FLAGS ?=
MASK_CHECK = $(LAYOUT_PYTHON) scripts/mask_check.py

.PHONY: eco2-start-check mask-check mask-check-test

# Start of ECO 2
# Main's rebuilt layout must be release 2.1's, because ECO 2 patches it and the
# mask check compares against it. The DEF is checked by its checksum. A GDS
# written again carries a new date, so it is compared by shapes instead, with
# MASK_FLAGS=--identical against the release build.
ECO2_START_SUM ?= eco/eco2/start.sha256

eco2-start-check:
	@sha256sum --check --strict --quiet $(ECO2_START_SUM) || { \
	  echo "eco2-start-check: FAIL, $$(awk '{ print $$2 }' $(ECO2_START_SUM)) is not release 2.1's layout" \
	    "(checksum in $(ECO2_START_SUM))"; exit 1; }
	@echo "eco2-start-check: $$(awk '{ print $$2 }' $(ECO2_START_SUM)) is release 2.1's layout"

# Layer comparison
# Main's layout is taken as the reference only once it has passed as the start.
mask-check: $(if $(filter build/$(TOP)/layout/final.gds,$(MASK_REF)),eco2-start-check)
	@mkdir -p $(MASK_DIR)
	@rm -f $(MASK_DIR)/report.txt
	$(MASK_CHECK) compare $(MASK_REF) $(MASK_NEW) $(MASK_FLAGS) --report $(MASK_DIR)/report.txt

# Test of the check on copies of the reference
# Each copy has one shape moved by 0.1 um. A base shape must fail the check with
# that layer alone named and counted at every placement of its cell, and a Metal2
# wire must pass with Metal2 listed. The copies take 160 MB each, so each is
# removed once its case has passed.
MASK_TEST_DIR ?= build/mask-check-test
MASK_TEST_CELL ?= sg13g2_nand2_1

# Case: $(1) name, $(2) layer, $(3) options of the copy, $(4) exit status,
# $(5) changed base layers, $(6) changed metal layers
define mask_case
	@$(MASK_CHECK) shift $(MASK_REF) $(MASK_TEST_DIR)/$(1).gds --layer $(2) $(3) > $(MASK_TEST_DIR)/$(1).shift
	@status=0; $(MASK_CHECK) compare $(MASK_REF) $(MASK_TEST_DIR)/$(1).gds \
	  --report $(MASK_TEST_DIR)/$(1).txt > /dev/null || status=$$?; \
	times=$$(sed -n 's/.*(placed \([0-9]*\) times).*/\1/p' $(MASK_TEST_DIR)/$(1).shift); \
	test "$$status" = $(4) \
	  && grep -qx 'changed base layers: $(5)' $(MASK_TEST_DIR)/$(1).txt \
	  && grep -qx 'changed metal layers: $(6)' $(MASK_TEST_DIR)/$(1).txt \
	  && grep -qE "^[^ ]+ +$(2) +[a-z]+ +[0-9]+ +[0-9]+ +$$times +$$times +changed$$" $(MASK_TEST_DIR)/$(1).txt \
	  || { cat $(MASK_TEST_DIR)/$(1).shift; grep -v ' same$$' $(MASK_TEST_DIR)/$(1).txt; \
	    echo "mask-check-test: FAIL on $(1) (exit $$status)"; exit 1; }
	@echo "mask-check-test: $(1): $$(tail -n 1 $(MASK_TEST_DIR)/$(1).txt)"
endef

mask-check-test:
	@mkdir -p $(MASK_TEST_DIR)
	@rm -f $(MASK_TEST_DIR)/*.txt $(MASK_TEST_DIR)/*.shift
	$(call mask_case,activ_fill,1/22,,1,Activ.filler (1/22),none)
	@rm $(MASK_TEST_DIR)/activ_fill.gds
	$(call mask_case,cell_poly,5/0,--cell $(MASK_TEST_CELL),1,GatPoly.drawing (5/0),none)
	@rm $(MASK_TEST_DIR)/cell_poly.gds
	$(call mask_case,metal2,10/0,,0,none,Metal2.drawing (10/0))
	@grep -qx 'changed masks: Metal2' $(MASK_TEST_DIR)/metal2.txt \
	  || { echo "mask-check-test: FAIL, Metal2 is not listed as a changed mask"; exit 1; }

# The same copy fails where the files must be identical.
	@status=0; $(MASK_CHECK) compare $(MASK_REF) $(MASK_TEST_DIR)/metal2.gds --identical \
	  --report $(MASK_TEST_DIR)/identical.txt > /dev/null || status=$$?; \
	test $$status = 1 || { echo "mask-check-test: FAIL, --identical gave exit $$status"; exit 1; }
	@echo "mask-check-test: identical: $$(tail -n 1 $(MASK_TEST_DIR)/identical.txt)"
	@rm $(MASK_TEST_DIR)/metal2.gds

# A file that cannot be read is an error, never a pass.
	@status=0; $(MASK_CHECK) compare $(MASK_REF) $(MASK_TEST_DIR)/missing.gds > /dev/null 2>&1 || status=$$?; \
	test $$status = 2 || { echo "mask-check-test: FAIL, a missing file gave exit $$status"; exit 1; }
	@echo "mask-check-test: missing file: error, as it must be"
	@echo "mask-check-test: PASS"
