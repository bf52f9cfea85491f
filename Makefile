SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 4

include flow/flow.mk


help:
	@echo "make ci          the landing suite (the README's test command)"
	@echo "make formal      statistics counter proof"
	@echo "make cng_port-place, cng_top-place   flow up to detailed placement"
	@echo "make signoff     every level from a clean checkout, then sign-off"
	@echo "make handoff     views of both levels, before and after the kit update"

ci:
	scripts/ci.sh

formal:
	mkdir -p build/formal
	sby -f -d build/formal/stat_counter formal/stat_counter.sby

.PHONY: help ci formal

# the README's pictures, made from the final databases
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/picture.tcl

pictures: $(cng_top_BUILD)/final.odb $(cng_port_BUILD)/final.odb
	mkdir -p doc/images
	ODB=$(cng_top_BUILD)/final.odb PNG=doc/images/cng_top_final.png WIDTH=300 $(PICTURE)
	ODB=$(cng_port_BUILD)/final.odb PNG=doc/images/cng_port_final.png WIDTH=900 $(PICTURE)

.PHONY: pictures

include scripts/checks.mk
include scripts/checks_sim.mk
include scripts/handoff.mk
include scripts/kit.mk

# the bump array for the top's drop analysis, from its power grid
bumps: $(cng_top_BUILD)/floorplan.odb
	ODB=$< OUT=signoff/cng_top.bumps.toml openroad -no_init -exit scripts/bump_sites.tcl

# A pad over a grid that lost M9 straps must stop the generator.
bumps-test: $(cng_top_BUILD)/floorplan.odb
	@log=$(cng_top_BUILD)/bumps_test.log; \
	if ODB=$< OUT=$(cng_top_BUILD)/bumps_test.toml DAMAGE=tests/cases/bump_sites/damage.tcl \
	    openroad -no_init -exit scripts/bump_sites.tcl > $$log 2>&1; then \
	  echo "bumps-test: the damaged grid passed"; exit 1; fi; \
	grep -q "lands on [0-2] VDD straps" $$log || { echo "bumps-test: failed for another reason"; tail -5 $$log; exit 1; }; \
	echo "bumps-test: $$(grep -o 'pad at .* straps' $$log | head -1)"

# Every level from its RTL to GDS, then sign-off and the own checks. The
# partition is built first; then scripts/signoff_lanes.sh runs the rest in
# two lanes of THREADS threads each (the top's build beside the partition's
# sign-off and kit ECO, then the top's kit ECO beside the sign-offs and own
# checks). A failing step stops nothing that does not read it, and fails the
# target at the end. The kit update's ECO follows on the signed databases,
# the partition first.
signoff: cng_port-final
	@THREADS=$(THREADS) MAKE="$(MAKE)" scripts/signoff_lanes.sh

.PHONY: bumps bumps-test signoff
