FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW := $(FLOW_PROJECT)/flow
FLOW_BUILD ?= $(FLOW_PROJECT)/build
FLOW_PYTHON ?= python3
THREADS ?= 8
NUM_PROFILES ?=
CORE_PERIOD_PS := 941

export FLOW_HOME PDK_ROOT THREADS
export PROJECT := $(FLOW_PROJECT)

cng_port_DESIGN ?= $(FLOW_PROJECT)/designs/cng_port.json
cng_top_DESIGN ?= $(FLOW_PROJECT)/design.json
cng_port_PARAMS := $(if $(NUM_PROFILES),NUM_PROFILES $(NUM_PROFILES))
cng_top_PARAMS :=
cng_port_MACROS := fakeregfile_128x64
cng_top_MACROS := fakeregfile_128x64
cng_top_VIEWS := cng_port

design_files = $(addprefix $(FLOW_PROJECT)/,$(shell $(FLOW_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null))

# A stage reruns when the content of its inputs changes. Each stamp holds one
# hash of the inputs and is rewritten only when that hash moves.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(1)); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_COMMON := $(FLOW)/lib.tcl $(FLOW)/scan.tcl
OPENROAD_RUN = openroad -no_init -exit -threads $(THREADS)

define block_rules
$(1)_BUILD := $$(FLOW_BUILD)/$(1)
$(1)_FILES = $$(call design_files,$$($(1)_DESIGN))
$(1)_SETUP := $$(wildcard $$(FLOW)/$(1)/*.tcl) $$(wildcard $$(FLOW_PROJECT)/constraints/$(1)_*.sdc)
$(1)_ENV = BLOCK=$(1) BUILD=$$($(1)_BUILD)

$$($(1)_BUILD)/synth.stamp: flow-always
	$$(call stamp,$$($(1)_FILES) $$(FLOW)/synth.tcl,$$($(1)_PARAMS) $$(CORE_PERIOD_PS))

$$($(1)_BUILD)/synth.v: $$($(1)_BUILD)/synth.stamp
	@test -n "$$($(1)_FILES)" || { echo "no RTL files in $$($(1)_DESIGN)"; exit 1; }
	cd $$(FLOW_PROJECT) && BLOCK=$(1) OUT=$$($(1)_BUILD) CORE_PERIOD_PS=$$(CORE_PERIOD_PS) \
	  MACROS="$$($(1)_MACROS)" PARAMS="$$($(1)_PARAMS)" FILES="$$($(1)_FILES)" \
	  yosys -c $$(FLOW)/synth.tcl > $$($(1)_BUILD)/synth.log 2>&1 || { tail -20 $$($(1)_BUILD)/synth.log; exit 1; }
	$$(FLOW_PYTHON) $$(FLOW)/cell_count.py $$($(1)_BUILD)/synth_stat.txt | tee $$($(1)_BUILD)/synth.cells.rpt

$$($(1)_BUILD)/floorplan.stamp: flow-always
	$$(call stamp,$$($(1)_BUILD)/synth.v $$(FLOW)/floorplan.tcl $$(FLOW_COMMON) $$($(1)_SETUP),)

$$($(1)_BUILD)/gplace.stamp: flow-always
	$$(call stamp,$$($(1)_BUILD)/floorplan.odb $$(FLOW)/gplace.tcl $$(FLOW_COMMON) $$($(1)_SETUP),)

$$($(1)_BUILD)/placed.stamp: flow-always
	$$(call stamp,$$($(1)_BUILD)/gplace.odb $$(FLOW)/place.tcl $$(FLOW_COMMON) $$($(1)_SETUP),)

$$($(1)_BUILD)/floorplan.odb: $$($(1)_BUILD)/synth.v $$($(1)_BUILD)/floorplan.stamp
	$$($(1)_ENV) $$(OPENROAD_RUN) $$(FLOW)/floorplan.tcl > $$($(1)_BUILD)/floorplan.log 2>&1 || { tail -20 $$($(1)_BUILD)/floorplan.log; exit 1; }

$$($(1)_BUILD)/gplace.odb: $$($(1)_BUILD)/floorplan.odb $$($(1)_BUILD)/gplace.stamp
	$$($(1)_ENV) $$(OPENROAD_RUN) $$(FLOW)/gplace.tcl > $$($(1)_BUILD)/gplace.log 2>&1 || { tail -20 $$($(1)_BUILD)/gplace.log; exit 1; }

$$($(1)_BUILD)/placed.odb: $$($(1)_BUILD)/gplace.odb $$($(1)_BUILD)/placed.stamp
	$$($(1)_ENV) $$(OPENROAD_RUN) $$(FLOW)/place.tcl > $$($(1)_BUILD)/place.log 2>&1 || { tail -20 $$($(1)_BUILD)/place.log; exit 1; }
	ODB=$$($(1)_BUILD)/placed.odb PNG=$$($(1)_BUILD)/placed.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit $$(FLOW)/image.tcl > $$($(1)_BUILD)/image.log 2>&1

$(1)-synth: $$($(1)_BUILD)/synth.v
$(1)-floorplan: $$($(1)_BUILD)/floorplan.odb
$(1)-gplace: $$($(1)_BUILD)/gplace.odb
$(1)-place: $$($(1)_BUILD)/placed.odb
.PHONY: $(1)-synth $(1)-floorplan $(1)-gplace $(1)-place
endef

$(eval $(call block_rules,cng_port))
$(eval $(call block_rules,cng_top))

.PHONY: flow-always
flow-always:
