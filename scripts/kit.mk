# The kit update, derived from the installed ASAP7 platform at build time:
# the banned cells, the flow's layer RC and the extraction rules, each with
# the raised capacitance of M2 to M6.
FLOW_PROJECT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD ?= $(FLOW_PROJECT)/build
FLOW_PYTHON ?= python3

KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_BUILD := $(FLOW_BUILD)/kit
KIT_SCRIPT := $(FLOW_PROJECT)/scripts/kit_update.py
KIT_LIB_TCL := $(FLOW_PROJECT)/flow/lib.tcl
KIT_RUN = $(FLOW_PYTHON) $(KIT_SCRIPT) --lib-tcl $(KIT_LIB_TCL)
KIT_OUTPUTS := $(KIT_BUILD)/banned.txt $(KIT_BUILD)/setRC.tcl $(KIT_BUILD)/rcx_patterns.rules
KIT_INPUTS := $(KIT_SCRIPT) $(KIT_LIB_TCL) $(KIT_PLATFORM)/setRC.tcl $(KIT_PLATFORM)/rcx_patterns.rules \
  $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(wildcard $(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_*_nldm_*.lib*)

# A failed run leaves no output behind, so nothing reads a stale list.
$(KIT_OUTPUTS) &: $(KIT_INPUTS)
	@mkdir -p $(KIT_BUILD)
	@$(KIT_RUN) --platform $(KIT_PLATFORM) --out $(KIT_BUILD) > $(KIT_BUILD)/kit_update.log 2>&1; \
	  status=$$?; cat $(KIT_BUILD)/kit_update.log; \
	  if [ $$status -ne 0 ]; then rm -f $(KIT_OUTPUTS); exit 1; fi

kit-update: $(KIT_OUTPUTS)

# A sound platform of hand-written cells passes with the expected list, and
# each fault must stop the script for its own reason.
KIT_CASES := $(FLOW_PROJECT)/tests/cases/kit_update
KIT_TEST := $(KIT_BUILD)/test
KIT_PLATFORM_MAKE = $(FLOW_PYTHON) $(KIT_CASES)/make_platform.py --lib-tcl $(KIT_LIB_TCL)

kit-update-test: $(KIT_SCRIPT) $(KIT_CASES)/make_platform.py $(KIT_CASES)/expected.txt $(KIT_CASES)/banned.txt
	@rm -rf $(KIT_TEST)
	@mkdir -p $(KIT_TEST)
	@$(KIT_PLATFORM_MAKE) --out $(KIT_TEST)/sound
	@$(KIT_RUN) --platform $(KIT_TEST)/sound --out $(KIT_TEST)/sound/out > $(KIT_TEST)/sound.log 2>&1 || \
	  { cat $(KIT_TEST)/sound.log; echo "kit-update-test: the sound platform fails"; exit 1; }
	@cmp -s $(KIT_CASES)/banned.txt $(KIT_TEST)/sound/out/banned.txt || \
	  { diff $(KIT_CASES)/banned.txt $(KIT_TEST)/sound/out/banned.txt; echo "kit-update-test: other banned cells"; exit 1; }
	@grep -qF "M6: capacitance 1.76146E-01 -> 1.90238E-01" $(KIT_TEST)/sound.log || \
	  { echo "kit-update-test: M6 was not raised by 8%"; exit 1; }
	@echo "kit-update-test: the sound platform passes with the expected banned cells and layer RC"
	@while read -r fault expected; do \
	  $(KIT_PLATFORM_MAKE) --out $(KIT_TEST)/$$fault --fault $$fault || exit 1; \
	  log=$(KIT_TEST)/$$fault.log; \
	  if $(KIT_RUN) --platform $(KIT_TEST)/$$fault --out $(KIT_TEST)/$$fault/out > $$log 2>&1; then \
	    echo "kit-update-test: the $$fault fault passed"; exit 1; fi; \
	  grep -qF -- "$$expected" $$log || { cat $$log; echo "kit-update-test: the $$fault fault failed for another reason"; exit 1; }; \
	  echo "kit-update-test: the $$fault fault fails as expected: $$(tail -1 $$log)"; \
	done < $(KIT_CASES)/expected.txt

# banned instances at both ECO levels and over the block
BANNED_PORT_ODB ?= $(FLOW_BUILD)/cng_port_eco/final.odb
BANNED_TOP_ODB ?= $(FLOW_BUILD)/cng_top_eco/final.odb
BANNED_RUN = openroad -no_init -exit $(FLOW_PROJECT)/scripts/banned_cells.tcl

banned-check: $(KIT_BUILD)/banned.txt
	@BANNED=$< PORT_ODB=$(BANNED_PORT_ODB) TOP_ODB=$(BANNED_TOP_ODB) $(BANNED_RUN) > $(KIT_BUILD)/banned_check.log 2>&1; \
	  status=$$?; grep -E "^(cng_port|cng_top|block|BANNED)" $(KIT_BUILD)/banned_check.log; \
	  [ $$status -eq 0 ] && grep -q "BANNED CELLS PASS" $(KIT_BUILD)/banned_check.log

# The signed partition with one more buffer swapped to the banned one must
# fail, and the check must name that instance.
BANNED_TEST_PORT_ODB ?= $(FLOW_BUILD)/cng_port/final.odb
BANNED_TEST_TOP_ODB ?= $(FLOW_BUILD)/cng_top/final.odb

banned-check-test: $(KIT_BUILD)/banned.txt
	@mkdir -p $(KIT_TEST)
	@BANNED=$< ODB=$(BANNED_TEST_PORT_ODB) OUT=$(KIT_TEST)/banned_port.odb openroad -no_init -exit \
	  $(FLOW_PROJECT)/tests/cases/banned_cells/damage.tcl > $(KIT_TEST)/banned_damage.log 2>&1 || \
	  { tail -5 $(KIT_TEST)/banned_damage.log; exit 1; }
	@damaged=$$(sed -n 's/^damaged: \([^ ]*\) .*/\1/p' $(KIT_TEST)/banned_damage.log); \
	  test -n "$$damaged" || { echo "banned-check-test: no buffer was damaged"; exit 1; }; \
	  log=$(KIT_TEST)/banned_check.log; \
	  if BANNED=$< PORT_ODB=$(KIT_TEST)/banned_port.odb TOP_ODB=$(BANNED_TEST_TOP_ODB) $(BANNED_RUN) > $$log 2>&1; then \
	    echo "banned-check-test: the damaged partition passed"; exit 1; fi; \
	  grep -q "BANNED CELLS FAIL: [0-9]* banned instances in the block" $$log && grep -E "^cng_port .* $$damaged( |$$)" $$log || \
	    { tail -5 $$log; echo "banned-check-test: the check failed for another reason"; exit 1; }; \
	  echo "banned-check-test: the damaged partition fails on $$damaged"

.PHONY: kit-update kit-update-test banned-check banned-check-test
