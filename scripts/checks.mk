CHECKS_BUILD := $(FLOW_BUILD)/checks-sta
CHECKS := $(FLOW_PROJECT)/scripts
CHECKS_CASES := $(FLOW_PROJECT)/tests/cases

# Every check reads the final layouts and the full sign-off runs, and ECO=1
# those of the kit update's ECO. PLACED=1 reads the placed databases
# instead, with estimated parasitics and ideal clocks, to try the checks
# before routing; it signs off nothing.
ifeq ($(PLACED),1)
CHECKS_OUT := $(CHECKS_BUILD)/placed
CHECKS_PORT_RUN := $(CHECKS_OUT)/cng_port
CHECKS_TOP_RUN := $(CHECKS_OUT)/cng_top
CHECKS_PORT_ODB ?= $(FLOW_BUILD)/cng_port/placed.odb
CHECKS_TOP_ODB ?= $(FLOW_BUILD)/cng_top/placed.odb
CHECKS_FLAT_ENV := IDEAL_CLOCKS=1
else ifeq ($(ECO),1)
CHECKS_OUT := $(CHECKS_BUILD)/eco
CHECKS_PORT_RUN := $(FLOW_BUILD)/signoff/cng_port_eco
CHECKS_TOP_RUN := $(FLOW_BUILD)/signoff/cng_top_eco
CHECKS_PORT_ODB := $(FLOW_BUILD)/cng_port_eco/final.odb
CHECKS_TOP_ODB := $(FLOW_BUILD)/cng_top_eco/final.odb
CHECKS_FLAT_ENV :=
# the kit update's ECO places nothing anew, so its sizing figure is the signed partition's
CHECKS_PORT_PLACED := $(FLOW_BUILD)/cng_port/placed.odb
else
CHECKS_OUT := $(CHECKS_BUILD)/final
CHECKS_PORT_RUN := $(FLOW_BUILD)/signoff/cng_port
CHECKS_TOP_RUN := $(FLOW_BUILD)/signoff/cng_top
CHECKS_PORT_ODB := $(FLOW_BUILD)/cng_port/final.odb
CHECKS_TOP_ODB := $(FLOW_BUILD)/cng_top/final.odb
CHECKS_FLAT_ENV :=
endif

# netlists and estimated parasitics of the placed databases, in the folders
# of a sign-off run
flat-timing-inputs:
ifeq ($(PLACED),1)
	@mkdir -p $(CHECKS_OUT)
	@ODB=$(CHECKS_PORT_ODB) OUT=$(CHECKS_PORT_RUN) openroad -no_init -exit -threads 1 $(CHECKS)/flat_timing_placed.tcl \
	  > $(CHECKS_OUT)/cng_port.log 2>&1 & \
	ODB=$(CHECKS_TOP_ODB) OUT=$(CHECKS_TOP_RUN) BLOCK_LIBS=$(FLOW_BUILD)/cng_port/views/cng_port.slow.lib \
	  openroad -no_init -exit -threads 1 $(CHECKS)/flat_timing_placed.tcl > $(CHECKS_OUT)/cng_top.log 2>&1; \
	status=$$?; wait $$! && exit $$status
endif

# flat timing, one session for each mode and corner
CHECKS_FLAT_RUNS := func.SS func.FF shift.SS shift.FF
CHECKS_FLAT_TIMING = $(CHECKS_FLAT_ENV) PORT_RUN=$(CHECKS_PORT_RUN) TOP_RUN=$(CHECKS_TOP_RUN) REPORTS=$(CHECKS_OUT) \
  sta -no_init -exit -threads 1 $(CHECKS)/flat_timing.tcl

# $(1): runs as MODE.CORNER or MODE.CORNER.CASE, each started in the
# background, $(2): the log's prefix
define flat_sessions
	for run in $(1); do \
	  set -- $$(echo $$run | tr . ' '); \
	  MODE=$$1 CORNER=$$2 DAMAGE=$${3:+$(CHECKS_CASES)/flat_timing/$$3.tcl} $(CHECKS_FLAT_TIMING) \
	    > $(CHECKS_OUT)/$(2).$$run.log 2>&1 & \
	done
endef

# A session fails on any error or warning, but for the tap cells, which have
# no Liberty.
flat-timing: flat-timing-inputs
	@mkdir -p $(CHECKS_OUT)
	@$(call flat_sessions,$(CHECKS_FLAT_RUNS),flat_timing); wait
	@failed=; summary=; \
	for run in $(CHECKS_FLAT_RUNS); do \
	  log=$(CHECKS_OUT)/flat_timing.$$run.log; \
	  grep "^FLAT TIMING" $$log || echo "FLAT TIMING FAIL: $$run: no verdict in $$log"; \
	  if ! grep -q "^FLAT TIMING PASS" $$log || \
	    grep -E "^(Error|Warning)|\[ERROR" $$log | grep -vE "module (TAPCELL|FILLER|DECAP)\w* not found"; then \
	    reason=$$(sed -n 's/^FLAT TIMING FAIL: //p' $$log | head -n 1); \
	    failed="$$failed$${failed:+; }$${reason:-$$run: an error or warning}"; fi; \
	  summary="$$summary$${summary:+; }$$(sed -n 's/^FLAT TIMING PASS: //p' $$log)"; \
	done; \
	if [ -n "$$failed" ]; then echo "FLAT TIMING FAIL: $$failed"; exit 1; fi; \
	echo "FLAT TIMING PASS: $$summary"

# SLVT share at each level and over the whole block
slvt-share:
	@mkdir -p $(CHECKS_OUT)
	@PORT_ODB=$(CHECKS_PORT_ODB) TOP_ODB=$(CHECKS_TOP_ODB) openroad -no_init -exit -threads 1 $(CHECKS)/vt_share.tcl \
	  > $(CHECKS_OUT)/vt_share.log 2>&1; \
	status=$$?; grep -E "cells,|SLVT SHARE" $(CHECKS_OUT)/vt_share.log; exit $$status

# partition utilization
partition-utilization:
	@mkdir -p $(CHECKS_OUT)
	@ODB=$(CHECKS_PORT_ODB) $(if $(CHECKS_PORT_PLACED),PLACED_ODB=$(CHECKS_PORT_PLACED)) openroad -no_init -exit -threads 1 $(CHECKS)/utilization.tcl \
	  > $(CHECKS_OUT)/utilization.log 2>&1; \
	status=$$?; grep -E "um2|UTILIZATION" $(CHECKS_OUT)/utilization.log; exit $$status

# latency in every workload run of both levels
latency-check:
	@tclsh $(CHECKS)/latency.tcl $(CHECKS_PORT_RUN) $(CHECKS_TOP_RUN)

# Every check runs, each ends in one verdict line, and the target fails when
# any of them failed.
CHECKS_SIGNOFF := flat-timing slvt-share partition-utilization latency-check scan-flush four-state $(if $(filter 1,$(ECO)),banned-check)
signoff-checks:
	@mkdir -p $(CHECKS_OUT)
	@failed=0; \
	for check in $(CHECKS_SIGNOFF); do \
	  log=$(CHECKS_OUT)/$$check.log; \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check > $$log 2>&1; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  line=$$(grep -E "PASS|FAIL" $$log | tail -n 1); \
	  echo "$$verdict  $$check ($$((SECONDS - start)) s): $${line:-$$(tail -n 1 $$log)}"; \
	done; \
	exit $$failed

# Each bad case must fail, for the reason it was built for.
CHECKS_FLAT_CASES := func.FF.tight_clock func.FF.unextracted_buffer
checks-test: flat-timing-inputs
	@mkdir -p $(CHECKS_OUT)/latency_case/bench $(CHECKS_OUT)/latency_case/gatesim
	@for stage in bench gatesim; do \
	  cp $(CHECKS_CASES)/latency/workload.txt "$(CHECKS_OUT)/latency_case/$$stage/run.test=workload,seed=1.log"; \
	done
	@$(call flat_sessions,$(CHECKS_FLAT_CASES),flat_timing_case); \
	PORT_ODB=$(CHECKS_PORT_ODB) TOP_ODB=$(CHECKS_TOP_ODB) DAMAGE=$(CHECKS_CASES)/vt_share/damage.tcl \
	  openroad -no_init -exit -threads 1 $(CHECKS)/vt_share.tcl > $(CHECKS_OUT)/vt_share_case.log 2>&1; \
	ODB=$(CHECKS_PORT_ODB) DAMAGE=$(CHECKS_CASES)/utilization/damage.tcl \
	  openroad -no_init -exit -threads 1 $(CHECKS)/utilization.tcl > $(CHECKS_OUT)/utilization_case.log 2>&1; \
	tclsh $(CHECKS)/latency.tcl $(CHECKS_OUT)/latency_case > $(CHECKS_OUT)/latency_case.log 2>&1; \
	wait
	@failed=0; \
	for case in \
	  "flat_timing_case.func.FF.tight_clock:FLAT TIMING FAIL: .*setup slack" \
	  "flat_timing_case.func.FF.unextracted_buffer:FLAT TIMING FAIL: .*without parasitics" \
	  "vt_share_case:SLVT SHARE FAIL: cng_port SLVT share" \
	  "utilization_case:UTILIZATION FAIL: cng_port" \
	  "latency_case:LATENCY FAIL: .*measured 13 cycles"; do \
	  name=$${case%%:*}; reason=$${case#*:}; log=$(CHECKS_OUT)/$$name.log; \
	  if grep -qE "^[A-Z ]+ PASS" $$log; then echo "checks-test: $$name passed"; failed=1; \
	  elif grep -q "$$reason" $$log; then echo "checks-test: $$name fails as expected: $$(grep -m1 "$$reason" $$log)"; \
	  else echo "checks-test: $$name failed for another reason"; grep "FAIL\|Error" $$log; failed=1; fi; \
	done; \
	exit $$failed

.PHONY: flat-timing-inputs flat-timing slvt-share partition-utilization latency-check signoff-checks checks-test
