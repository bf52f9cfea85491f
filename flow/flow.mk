FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW := $(FLOW_PROJECT)/flow
FLOW_BUILD ?= $(FLOW_PROJECT)/build
FLOW_PYTHON ?= python3
THREADS ?= 8
NUM_PROFILES ?=
CORE_PERIOD_PS := 941

export FLOW_HOME PDK_ROOT THREADS FLOW_BUILD
export PROJECT := $(FLOW_PROJECT)

cng_port_DESIGN ?= $(FLOW_PROJECT)/designs/cng_port.json
cng_top_DESIGN ?= $(FLOW_PROJECT)/design.json
cng_port_PARAMS := $(if $(NUM_PROFILES),NUM_PROFILES $(NUM_PROFILES))
cng_top_PARAMS :=
cng_port_MACROS := fakeregfile_128x64
cng_top_MACROS := fakeregfile_128x64
cng_port_ECO_ROUND2 :=
cng_top_ECO_ROUND2 := yes
cng_port_KIT_SCRIPT = $(FLOW)/kit_eco.tcl
cng_port_BLACKBOXES :=
cng_top_BLACKBOXES := cng_port
cng_port_VIEWS :=
cng_top_VIEWS = $(cng_port_BUILD)/views/cng_port.lef $(cng_port_BUILD)/views/cng_port.slow.lib $(cng_port_BUILD)/views/cng_port.fast.lib \
  $(cng_port_BUILD)/views/cng_port.typical.lib
cng_port_LATENCIES = $(cng_port_BUILD)/views/cng_port.slow.latency $(cng_port_BUILD)/views/cng_port.fast.latency \
  $(cng_port_BUILD)/views/cng_port.typical.latency
cng_top_TREE_INPUTS = $(cng_port_LATENCIES)
cng_port_GDS_IN :=
cng_top_GDS_IN = $(cng_port_BUILD)/views/cng_port.lef $(cng_port_BUILD)/final.gds

design_files = $(addprefix $(FLOW_PROJECT)/,$(shell $(FLOW_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null))

# A stage reruns when the content of its inputs changes. Each stamp holds one
# hash of the inputs and is rewritten only when that hash moves.
# Two makes may judge the same stamp at once (the lanes of make signoff), so
# each writes its own temporary file and replaces the stamp in one move.
define stamp
	@mkdir -p $(dir $@); new=$@.new.$$$$; \
	{ sha256sum $(sort $(1)); echo '$(2)'; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

FLOW_COMMON := $(FLOW)/lib.tcl $(FLOW)/scan.tcl $(FLOW_PROJECT)/constraints/cng_common.sdc
FLOW_LATE := $(FLOW_COMMON) $(FLOW)/late.tcl
OPENROAD_RUN = openroad -no_init -exit -threads $(THREADS)

define block_rules
$(1)_BUILD := $$(FLOW_BUILD)/$(1)
$(1)_FILES = $$(call design_files,$$($(1)_DESIGN))
$(1)_SETUP := $$(addprefix $$(FLOW)/$(1)/,setup.tcl floorplan.tcl scan.tcl outline_pins.def) $$(FLOW)/spares.tcl \
  $$(wildcard $$(FLOW)/$(1)/repeaters.tcl $$(FLOW)/$(1)/power.tcl) $$(wildcard $$(FLOW_PROJECT)/constraints/$(1)_*.sdc)
$(1)_LATE_SETUP := $$($(1)_SETUP) $$(FLOW)/$(1)/backend.tcl $$(wildcard $$(FLOW)/$(1)/clock.tcl) $$($(1)_TREE_INPUTS)
$(1)_ENV = BLOCK=$(1) BUILD=$$($(1)_BUILD)
$(1)_ECO := $$(wildcard $$(FLOW)/$(1)/eco.tcl)
$(1)_DROUTED = $$($(1)_BUILD)/$$(if $$($(1)_ECO),drouted,routed).odb
$(1)_ECO1 = $$($(1)_BUILD)/$$(if $$($(1)_ECO_ROUND2),eco1,routed).odb

$$($(1)_BUILD)/synth.stamp: flow-always
	$$(call stamp,$$($(1)_FILES) $$(FLOW)/synth.tcl,$$($(1)_PARAMS) $$($(1)_BLACKBOXES) $$(CORE_PERIOD_PS))

$$($(1)_BUILD)/synth.v: $$($(1)_BUILD)/synth.stamp
	@test -n "$$($(1)_FILES)" || { echo "no RTL files in $$($(1)_DESIGN)"; exit 1; }
	cd $$(FLOW_PROJECT) && BLOCK=$(1) OUT=$$($(1)_BUILD) CORE_PERIOD_PS=$$(CORE_PERIOD_PS) \
	  MACROS="$$($(1)_MACROS)" PARAMS="$$($(1)_PARAMS)" BLACKBOXES="$$($(1)_BLACKBOXES)" FILES="$$($(1)_FILES)" \
	  yosys -c $$(FLOW)/synth.tcl > $$($(1)_BUILD)/synth.log 2>&1 || { tail -20 $$($(1)_BUILD)/synth.log; exit 1; }
	$$(FLOW_PYTHON) $$(FLOW)/cell_count.py $$($(1)_BUILD)/synth_stat.txt | tee $$($(1)_BUILD)/synth.cells.rpt

$$($(1)_BUILD)/floorplan.stamp: flow-always
	$$(call stamp,$$($(1)_BUILD)/synth.v $$($(1)_VIEWS) $$(FLOW)/floorplan.tcl $$(FLOW_COMMON) $$($(1)_SETUP),)

$$($(1)_BUILD)/gplace.stamp: flow-always
	$$(call stamp,$$($(1)_BUILD)/floorplan.odb $$(FLOW)/gplace.tcl $$(FLOW_COMMON) $$($(1)_SETUP),)

$$($(1)_BUILD)/placed.stamp: flow-always
	$$(call stamp,$$($(1)_BUILD)/gplace.odb $$(FLOW)/place.tcl $$(FLOW_COMMON) $$($(1)_SETUP),)

$$($(1)_BUILD)/floorplan.odb: $$($(1)_BUILD)/synth.v $$($(1)_VIEWS) $$($(1)_BUILD)/floorplan.stamp
	$$($(1)_ENV) $$(OPENROAD_RUN) $$(FLOW)/floorplan.tcl > $$($(1)_BUILD)/floorplan.log 2>&1 || { tail -20 $$($(1)_BUILD)/floorplan.log; exit 1; }

$$($(1)_BUILD)/gplace.odb: $$($(1)_BUILD)/floorplan.odb $$($(1)_BUILD)/gplace.stamp
	$$($(1)_ENV) $$(OPENROAD_RUN) $$(FLOW)/gplace.tcl > $$($(1)_BUILD)/gplace.log 2>&1 || { tail -20 $$($(1)_BUILD)/gplace.log; exit 1; }

$$($(1)_BUILD)/placed.odb: $$($(1)_BUILD)/gplace.odb $$($(1)_BUILD)/placed.stamp
	$$($(1)_ENV) $$(OPENROAD_RUN) $$(FLOW)/place.tcl > $$($(1)_BUILD)/place.log 2>&1 || { tail -20 $$($(1)_BUILD)/place.log; exit 1; }
	ODB=$$($(1)_BUILD)/placed.odb PNG=$$($(1)_BUILD)/placed.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit $$(FLOW)/image.tcl > $$($(1)_BUILD)/image.log 2>&1

$$($(1)_BUILD)/cts.stamp: flow-always
	$$(call stamp,$$($(1)_BUILD)/placed.odb $$(FLOW)/cts.tcl $$(FLOW_LATE) $$($(1)_LATE_SETUP),)

$$($(1)_BUILD)/grt.stamp: flow-always
	$$(call stamp,$$($(1)_BUILD)/cts.odb $$(FLOW)/grt.tcl $$(FLOW_LATE) $$($(1)_LATE_SETUP),)

$$($(1)_BUILD)/route.stamp: flow-always
	$$(call stamp,$$($(1)_BUILD)/grt.odb $$(FLOW)/route.tcl $$(FLOW_LATE) $$($(1)_LATE_SETUP),)

$$($(1)_BUILD)/fill.stamp: flow-always
	$$(call stamp,$$($(1)_BUILD)/routed.odb $$(FLOW)/fill.tcl $$(FLOW_LATE) $$($(1)_LATE_SETUP),)

$$($(1)_BUILD)/gds.stamp: flow-always
	$$(call stamp,$$($(1)_BUILD)/final.def $$($(1)_GDS_IN) $$(FLOW)/gds.sh,)

$$($(1)_BUILD)/cts.odb: $$($(1)_BUILD)/placed.odb $$($(1)_BUILD)/cts.stamp
	$$($(1)_ENV) $$(OPENROAD_RUN) $$(FLOW)/cts.tcl > $$($(1)_BUILD)/cts.log 2>&1 || { tail -20 $$($(1)_BUILD)/cts.log; exit 1; }

$$($(1)_BUILD)/grt.odb: $$($(1)_BUILD)/cts.odb $$($(1)_BUILD)/grt.stamp
	$$($(1)_ENV) $$(OPENROAD_RUN) $$(FLOW)/grt.tcl > $$($(1)_BUILD)/grt.log 2>&1 || { tail -20 $$($(1)_BUILD)/grt.log; exit 1; }

# A block with an ECO script keeps the detailed router's database as
# drouted.odb, and its ECO stage writes routed.odb from it (the top in two
# rounds, below). The top's ECO
# routing met DRT-1231 on a new pin in each of its first three attempts
# (run 015), so the stage starts reroute.sh once more before it fails.
$$($(1)_DROUTED): $$($(1)_BUILD)/grt.odb $$($(1)_BUILD)/route.stamp
	$$($(1)_ENV) $$(OPENROAD_RUN) $$(FLOW)/route.tcl > $$($(1)_BUILD)/route.log 2>&1 || { tail -20 $$($(1)_BUILD)/route.log; exit 1; }
	$$(if $$($(1)_ECO),mv $$($(1)_BUILD)/routed.odb $$@)

ifneq ($$($(1)_ECO),)
$$($(1)_BUILD)/eco.stamp: flow-always
	$$(call stamp,$$($(1)_DROUTED) $$($(1)_ECO) $$(FLOW)/eco.tcl $$(FLOW)/eco_round.tcl $$(FLOW)/extract.tcl $$(FLOW)/reroute.tcl $$(FLOW)/reroute.sh $$(FLOW)/release_pins.tcl $$(FLOW_LATE) $$($(1)_LATE_SETUP),)

$$($(1)_ECO1): $$($(1)_DROUTED) $$($(1)_BUILD)/eco.stamp
	ODB=drouted.odb SPEF=drouted.spef $$($(1)_ENV) $$(OPENROAD_RUN) $$(FLOW)/extract.tcl > $$($(1)_BUILD)/eco_extract.log 2>&1 || \
	  { tail -20 $$($(1)_BUILD)/eco_extract.log; exit 1; }
	$$($(1)_ENV) $$(OPENROAD_RUN) $$(FLOW)/eco_round.tcl > $$($(1)_BUILD)/eco.log 2>&1 || { tail -20 $$($(1)_BUILD)/eco.log; exit 1; }
	ODB=eco_edit.odb STAGE=eco $$($(1)_ENV) $$(FLOW)/reroute.sh $$($(1)_BUILD)/eco_route.log || \
	  ODB=eco_edit.odb STAGE=eco $$($(1)_ENV) $$(FLOW)/reroute.sh $$($(1)_BUILD)/eco_route.log
	$$(if $$($(1)_ECO_ROUND2),mv $$($(1)_BUILD)/routed.odb $$@)
endif

# The top's second round repairs on the first round's database extracted
# again, since the first times its own new nets on estimates (run 015). The
# partition signed off after one round (run 014).
ifneq ($$($(1)_ECO_ROUND2),)
$$($(1)_BUILD)/eco2.stamp: flow-always
	$$(call stamp,$$($(1)_BUILD)/eco1.odb $$($(1)_ECO) $$(FLOW)/eco.tcl $$(FLOW)/eco_round2.tcl $$(wildcard $$(FLOW)/$(1)/eco2.tcl) $$(FLOW)/extract.tcl $$(FLOW)/reroute.tcl $$(FLOW)/reroute.sh $$(FLOW)/release_pins.tcl $$(FLOW_LATE) $$($(1)_LATE_SETUP),)

$$($(1)_BUILD)/eco2.odb: $$($(1)_BUILD)/eco1.odb $$($(1)_BUILD)/eco2.stamp
	ODB=eco1.odb SPEF=eco1.spef $$($(1)_ENV) $$(OPENROAD_RUN) $$(FLOW)/extract.tcl > $$($(1)_BUILD)/eco2_extract.log 2>&1 || \
	  { tail -20 $$($(1)_BUILD)/eco2_extract.log; exit 1; }
	$$($(1)_ENV) $$(OPENROAD_RUN) $$(FLOW)/eco_round2.tcl > $$($(1)_BUILD)/eco2.log 2>&1 || { tail -20 $$($(1)_BUILD)/eco2.log; exit 1; }
	ODB=eco2_edit.odb STAGE=eco2 $$($(1)_ENV) $$(FLOW)/reroute.sh $$($(1)_BUILD)/eco2_route.log || \
	  ODB=eco2_edit.odb STAGE=eco2 $$($(1)_ENV) $$(FLOW)/reroute.sh $$($(1)_BUILD)/eco2_route.log
	mv $$($(1)_BUILD)/routed.odb $$@

# The second round times its own changes on estimated wires, and in run 020
# its routing left a setup miss of 30 ps and shorts on two nets, so the
# round's routed result is checked on its extracted wires and closed in
# rounds of its own (flow/close_loop.sh).
$$($(1)_BUILD)/close.stamp: flow-always
	$$(call stamp,$$($(1)_BUILD)/eco2.odb $$(FLOW)/close_loop.sh $$(FLOW)/$(1)/close_round.tcl $$(FLOW)/release_drc.tcl $$(FLOW)/eco_check.tcl \
	  $$($(1)_ECO) $$(FLOW)/eco.tcl $$(wildcard $$(FLOW)/$(1)/eco2.tcl) $$(FLOW)/extract.tcl $$(FLOW)/reroute.tcl $$(FLOW)/reroute.sh $$(FLOW)/release_pins.tcl \
	  $$(FLOW_LATE) $$($(1)_LATE_SETUP),)

$$($(1)_BUILD)/routed.odb: $$($(1)_BUILD)/eco2.odb $$($(1)_BUILD)/close.stamp
	START=$$($(1)_BUILD)/eco2.odb START_DRC=$$($(1)_BUILD)/eco2.drc.rpt ROUND_SCRIPT=$$(FLOW)/$(1)/close_round.tcl PREFIX=close ROUNDS=3 \
	  $$($(1)_ENV) $$(FLOW)/close_loop.sh > $$($(1)_BUILD)/close_loop.log 2>&1 || { tail -20 $$($(1)_BUILD)/close_loop.log; exit 1; }
	grep -h "^close\|^round\|^loop" $$($(1)_BUILD)/close_loop.log
endif

$$($(1)_BUILD)/final.odb $$($(1)_BUILD)/final.def &: $$($(1)_BUILD)/routed.odb $$($(1)_BUILD)/fill.stamp
	$$($(1)_ENV) $$(OPENROAD_RUN) $$(FLOW)/fill.tcl > $$($(1)_BUILD)/fill.log 2>&1 || { tail -20 $$($(1)_BUILD)/fill.log; exit 1; }
	ODB=$$($(1)_BUILD)/final.odb PNG=$$($(1)_BUILD)/final.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit $$(FLOW)/image.tcl > $$($(1)_BUILD)/image.log 2>&1

$$($(1)_BUILD)/final.gds: $$($(1)_BUILD)/final.def $$($(1)_GDS_IN) $$($(1)_BUILD)/gds.stamp
	BLOCK=$(1) BUILD=$$($(1)_BUILD) $$(FLOW)/gds.sh $$($(1)_GDS_IN) > $$($(1)_BUILD)/gds.log 2>&1 || { tail -20 $$($(1)_BUILD)/gds.log; exit 1; }

$(1)-ci-check: $$($(1)_BUILD)/gplace.odb
	@for mode in func shift; do \
	  MODE=$$$$mode $$($(1)_ENV) ODB=$$< $$(OPENROAD_RUN) $$(FLOW)/ci_check.tcl > $$($(1)_BUILD)/ci_check.$$$$mode.log 2>&1 & \
	done; \
	wait; \
	for mode in func shift; do \
	  log=$$($(1)_BUILD)/ci_check.$$$$mode.log; \
	  grep -q "CI CHECK PASS" $$$$log || { grep -A20 "constraints begin" $$$$log | grep -v STA-1; grep "CI CHECK\|Error" $$$$log; exit 1; }; \
	  grep -h "CI CHECK\|not checked" $$$$log | sed "s/^/$(1) $$$$mode: /"; \
	done

$(1)-floorplan-check: $$($(1)_BUILD)/placed.odb
	BLOCK=$(1) ODB=$$< openroad -no_init -exit $$(FLOW_PROJECT)/scripts/floorplan_check.tcl > $$($(1)_BUILD)/floorplan_check.log 2>&1; \
	  status=$$$$?; grep -E "utilization|chain|FLOORPLAN" $$($(1)_BUILD)/floorplan_check.log; exit $$$$status

$(1)-synth: $$($(1)_BUILD)/synth.v
$(1)-floorplan: $$($(1)_BUILD)/floorplan.odb
$(1)-gplace: $$($(1)_BUILD)/gplace.odb
$(1)-place: $$($(1)_BUILD)/placed.odb
$(1)-cts: $$($(1)_BUILD)/cts.odb
$(1)-grt: $$($(1)_BUILD)/grt.odb
$(1)-droute: $$($(1)_DROUTED)
$(1)-route: $$($(1)_BUILD)/routed.odb
$(1)-final: $$($(1)_BUILD)/final.odb $$($(1)_BUILD)/final.gds
.PHONY: $(1)-synth $(1)-floorplan $(1)-gplace $(1)-place $(1)-cts $(1)-grt $(1)-droute $(1)-route $(1)-final $(1)-ci-check $(1)-floorplan-check
endef

$(eval $(call block_rules,cng_port))

# views of the routed partition for the top, one corner per session
$(cng_port_BUILD)/abstract.stamp: flow-always
	$(call stamp,$(cng_port_BUILD)/final.odb $(FLOW)/abstract.tcl $(FLOW_LATE) $(cng_port_LATE_SETUP),)

$(cng_top_VIEWS) $(cng_port_LATENCIES) &: $(cng_port_BUILD)/final.odb $(cng_port_BUILD)/abstract.stamp
	for corner in slow fast typical; do \
	  CORNER=$$corner BLOCK=cng_port BUILD=$(cng_port_BUILD) $(OPENROAD_RUN) $(FLOW)/abstract.tcl \
	    > $(cng_port_BUILD)/abstract.$$corner.log 2>&1 || { tail -20 $(cng_port_BUILD)/abstract.$$corner.log; exit 1; }; \
	done

cng_port-abstract: $(cng_top_VIEWS)
.PHONY: cng_port-abstract
$(eval $(call block_rules,cng_top))

.PHONY: flow-always
flow-always:

# CI: the partition through global placement, held to its constraints, macros
# and supplies in both modes
flow-ci: cng_port-ci-check

CI_CHECK_RUN = PROJECT=$(FLOW_PROJECT) BLOCK=cng_port BUILD=$(cng_port_BUILD) ODB=$(cng_port_BUILD)/gplace.odb \
  $(OPENROAD_RUN) $(FLOW)/ci_check.tcl

# Each bad case must fail, for the reason it was built for.
FLOW_CI_CASES := unmatched:"the constraints warn" unconstrained:"finds unconstrained" macro:"overlaps" supply:"supply pins unconnected"
flow-ci-test: $(cng_port_BUILD)/gplace.odb
	@for case in $(FLOW_CI_CASES); do \
	  name=$${case%%:*}; \
	  MODE=func DAMAGE=$(FLOW_PROJECT)/tests/cases/flow_ci/damage_$$name.tcl $(CI_CHECK_RUN) \
	    > $(cng_port_BUILD)/ci_test.$$name.log 2>&1 & \
	done; \
	wait; \
	for case in $(FLOW_CI_CASES); do \
	  name=$${case%%:*}; reason=$${case#*:}; log=$(cng_port_BUILD)/ci_test.$$name.log; \
	  if grep -q "CI CHECK PASS" $$log; then echo "flow-ci-test: $$name passed the checks"; exit 1; fi; \
	  grep -q "CI CHECK FAIL: .*$$reason" $$log || { echo "flow-ci-test: $$name failed for another reason"; grep "CI CHECK\|Error" $$log; exit 1; }; \
	  echo "flow-ci-test: $$name fails as expected"; \
	done

# floorplan and scan targets on the placed database
floorplan-check: cng_port-floorplan-check

FLOORPLAN_CASE := $(FLOW_PROJECT)/tests/cases/floorplan_check
floorplan-check-test: $(cng_port_BUILD)/placed.odb
	@log=$(cng_port_BUILD)/floorplan_check_test.log; \
	if BLOCK=cng_port ODB=$< SETUP=$(FLOORPLAN_CASE)/setup.tcl DAMAGE=$(FLOORPLAN_CASE)/damage.tcl \
	    openroad -no_init -exit $(FLOW_PROJECT)/scripts/floorplan_check.tcl > $$log 2>&1; then \
	  echo "floorplan-check-test: the bad case passed"; exit 1; fi; \
	while read -r expected; do \
	  grep "FLOORPLAN CHECK FAIL:" $$log | grep -qF "$$expected" || { echo "floorplan-check-test: no failure '$$expected'"; exit 1; }; \
	done < $(FLOORPLAN_CASE)/expected.txt; \
	echo "floorplan-check-test: the bad case fails on every damaged target"

.PHONY: flow-ci flow-ci-test floorplan-check floorplan-check-test

# The kit update as an ECO on each level's signed database, the partition
# first: its views serve the top's ECO. The kit's outputs are made by
# scripts/kit.mk.
KIT_DIR := $(FLOW_BUILD)/kit
KIT_FILES := $(addprefix $(KIT_DIR)/,banned.txt setRC.tcl rcx_patterns.rules)
cng_port_KIT_VIEWS :=
cng_top_KIT_VIEWS = $(subst $(cng_port_BUILD)/,$(cng_port_KIT_BUILD)/,$(cng_top_VIEWS) $(cng_port_LATENCIES))
cng_port_KIT_GDS_IN :=
cng_top_KIT_GDS_IN = $(cng_port_KIT_BUILD)/views/cng_port.lef $(cng_port_KIT_BUILD)/final.gds

define kit_rules
$(1)_KIT_BUILD := $$(FLOW_BUILD)/$(1)_eco
$(1)_KIT_ENV = BLOCK=$(1) BUILD=$$($(1)_KIT_BUILD) KIT=$$(KIT_DIR)
$(1)_KIT_LOOP := $$(wildcard $$(FLOW)/$(1)/kit_loop.sh)

# The partition takes the update in one round (run 014). The top repeats
# repair, routing of the changed nets and a check of the routed wires until
# the check is clean, within a fixed number of rounds (flow/cng_top/kit_loop.sh).
ifeq ($$($(1)_KIT_LOOP),)
$$($(1)_KIT_BUILD)/eco.stamp: flow-always
	$$(call stamp,$$($(1)_BUILD)/final.odb $$(KIT_FILES) $$($(1)_KIT_VIEWS) $$($(1)_KIT_SCRIPT) $$(FLOW)/kit_swap.tcl \
	  $$(FLOW)/eco.tcl $$(FLOW)/extract.tcl $$(FLOW)/reroute.tcl $$(FLOW)/reroute.sh $$(FLOW)/release_pins.tcl $$(FLOW_LATE) $$($(1)_LATE_SETUP) $$($(1)_ECO),)

$$($(1)_KIT_BUILD)/routed.odb: $$($(1)_BUILD)/final.odb $$(KIT_FILES) $$($(1)_KIT_VIEWS) $$($(1)_KIT_BUILD)/eco.stamp
	ODB=$$($(1)_BUILD)/final.odb SPEF=signed.spef $$($(1)_KIT_ENV) $$(OPENROAD_RUN) $$(FLOW)/extract.tcl \
	  > $$($(1)_KIT_BUILD)/extract.log 2>&1 || { tail -20 $$($(1)_KIT_BUILD)/extract.log; exit 1; }
	SIGNED=$$($(1)_BUILD)/final.odb $$($(1)_KIT_ENV) $$(OPENROAD_RUN) $$($(1)_KIT_SCRIPT) > $$($(1)_KIT_BUILD)/eco.log 2>&1 || \
	  { tail -20 $$($(1)_KIT_BUILD)/eco.log; exit 1; }
	ODB=eco_edit.odb STAGE=eco $$($(1)_KIT_ENV) $$(FLOW)/reroute.sh $$($(1)_KIT_BUILD)/eco_route.log || \
	  ODB=eco_edit.odb STAGE=eco $$($(1)_KIT_ENV) $$(FLOW)/reroute.sh $$($(1)_KIT_BUILD)/eco_route.log
else
$$($(1)_KIT_BUILD)/eco.stamp: flow-always
	$$(call stamp,$$($(1)_BUILD)/final.odb $$(KIT_FILES) $$($(1)_KIT_VIEWS) $$(wildcard $$(FLOW)/$(1)/kit_* $$(FLOW)/$(1)/eco2.tcl) $$($(1)_ECO) \
	  $$(FLOW)/kit_swap.tcl $$(FLOW)/eco.tcl $$(FLOW)/eco_check.tcl $$(FLOW)/close_loop.sh $$(FLOW)/release_drc.tcl $$(FLOW)/extract.tcl $$(FLOW)/reroute.tcl $$(FLOW)/reroute.sh $$(FLOW)/release_pins.tcl \
	  $$(FLOW_LATE) $$($(1)_LATE_SETUP),)

$$($(1)_KIT_BUILD)/routed.odb: $$($(1)_BUILD)/final.odb $$(KIT_FILES) $$($(1)_KIT_VIEWS) $$($(1)_KIT_BUILD)/eco.stamp
	SIGNED=$$($(1)_BUILD)/final.odb $$($(1)_KIT_ENV) $$($(1)_KIT_LOOP) > $$($(1)_KIT_BUILD)/kit_loop.log 2>&1 || \
	  { tail -20 $$($(1)_KIT_BUILD)/kit_loop.log; exit 1; }
endif

$$($(1)_KIT_BUILD)/final.odb $$($(1)_KIT_BUILD)/final.def &: $$($(1)_KIT_BUILD)/routed.odb
	$$($(1)_KIT_ENV) $$(OPENROAD_RUN) $$(FLOW)/fill.tcl > $$($(1)_KIT_BUILD)/fill.log 2>&1 || { tail -20 $$($(1)_KIT_BUILD)/fill.log; exit 1; }
	ODB=$$($(1)_KIT_BUILD)/final.odb PNG=$$($(1)_KIT_BUILD)/final.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit $$(FLOW)/image.tcl \
	  > $$($(1)_KIT_BUILD)/image.log 2>&1

$$($(1)_KIT_BUILD)/final.gds: $$($(1)_KIT_BUILD)/final.def $$($(1)_KIT_GDS_IN)
	BLOCK=$(1) BUILD=$$($(1)_KIT_BUILD) $$(FLOW)/gds.sh $$($(1)_KIT_GDS_IN) > $$($(1)_KIT_BUILD)/gds.log 2>&1 || \
	  { tail -20 $$($(1)_KIT_BUILD)/gds.log; exit 1; }

$(1)-eco-final: $$($(1)_KIT_BUILD)/final.odb $$($(1)_KIT_BUILD)/final.gds
.PHONY: $(1)-eco-final
endef

$(eval $(call kit_rules,cng_port))
$(eval $(call kit_rules,cng_top))

# the partition's views after the kit update, one corner per session
$(cng_port_KIT_BUILD)/abstract.stamp: flow-always
	$(call stamp,$(cng_port_KIT_BUILD)/final.odb $(KIT_FILES) $(FLOW)/abstract.tcl $(FLOW_LATE) $(cng_port_LATE_SETUP),)

$(cng_top_KIT_VIEWS) &: $(cng_port_KIT_BUILD)/final.odb $(KIT_FILES) $(cng_port_KIT_BUILD)/abstract.stamp
	for corner in slow fast typical; do \
	  CORNER=$$corner $(cng_port_KIT_ENV) $(OPENROAD_RUN) $(FLOW)/abstract.tcl \
	    > $(cng_port_KIT_BUILD)/abstract.$$corner.log 2>&1 || { tail -20 $(cng_port_KIT_BUILD)/abstract.$$corner.log; exit 1; }; \
	done
