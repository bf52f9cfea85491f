SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 4

include flow/flow.mk


help:
	@echo "make ci          the landing suite (the README's test command)"
	@echo "make formal      statistics counter proof"
	@echo "make formal-regs statistics high-word capture proof"
	@echo "make cng_port-place, cng_top-place   flow up to detailed placement"
	@echo "make signoff     every level from a clean checkout, then sign-off"
	@echo "make handoff     views of both levels, before and after the kit update"

ci:
	scripts/ci.sh

formal:
	mkdir -p build/formal
	sby -f -d build/formal/stat_counter formal/stat_counter.sby

formal-regs:
	mkdir -p build/formal
	sby -f -d build/formal/port_regs formal/port_regs.sby

.PHONY: help ci formal formal-regs

# the README's pictures, made from the final databases
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/picture.tcl

# with each spare cluster framed (scripts/mark_spares.py)
pictures: $(cng_top_BUILD)/final.odb $(cng_port_BUILD)/final.odb
	mkdir -p doc/images
	ODB=$(cng_top_BUILD)/final.odb PNG=doc/images/cng_top_final.png BOXES=$(cng_top_BUILD)/spare_boxes.txt WIDTH=300 $(PICTURE)
	python3 scripts/mark_spares.py doc/images/cng_top_final.png $(cng_top_BUILD)/spare_boxes.txt
	ODB=$(cng_port_BUILD)/final.odb PNG=doc/images/cng_port_final.png BOXES=$(cng_port_BUILD)/spare_boxes.txt WIDTH=900 $(PICTURE)
	python3 scripts/mark_spares.py doc/images/cng_port_final.png $(cng_port_BUILD)/spare_boxes.txt

.PHONY: pictures

# The pins-and-outline files are release 1.0's. To make them again, build
# commit ceb54b0 and name its build folder in RELEASE_BUILD.
OUTLINE_SOURCE := release 1.0's final DEF (commit ceb54b0)
outline-pins:
	@test -n "$(RELEASE_BUILD)" || { echo "outline-pins: RELEASE_BUILD must name a build folder of release 1.0"; exit 1; }
	python3 scripts/outline_pins.py $(RELEASE_BUILD)/cng_port/final.def flow/cng_port/outline_pins.def "$(OUTLINE_SOURCE)" fakeregfile_128x64
	python3 scripts/outline_pins.py $(RELEASE_BUILD)/cng_top/final.def flow/cng_top/outline_pins.def "$(OUTLINE_SOURCE)" cng_port

# A pin left out of the file, or an SRAM moved in it, must stop the floorplan.
OUTLINE_CASES := missing_pin:"ports have no pin" moved_sram:"the floorplan puts it at"
outline-pins-test: $(cng_port_BUILD)/synth.v
	@for case in $(OUTLINE_CASES); do \
	  name=$${case%%:*}; dir=$(cng_port_BUILD)/outline_test/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; ln -s $(cng_port_BUILD)/synth.v $$dir/synth.v; \
	  python3 tests/cases/outline_pins/damage.py $$name flow/cng_port/outline_pins.def $$dir/outline_pins.def || exit 1; \
	  OUTLINE_PINS=$$dir/outline_pins.def BLOCK=cng_port BUILD=$$dir $(OPENROAD_RUN) flow/floorplan.tcl > $$dir/floorplan.log 2>&1 & \
	done; \
	wait; \
	for case in $(OUTLINE_CASES); do \
	  name=$${case%%:*}; reason=$${case#*:}; dir=$(cng_port_BUILD)/outline_test/$$name; \
	  if test -f $$dir/floorplan.odb; then echo "outline-pins-test: $$name made a floorplan"; exit 1; fi; \
	  grep -q "$$reason" $$dir/floorplan.log || { echo "outline-pins-test: $$name failed for another reason"; tail -3 $$dir/floorplan.log; exit 1; }; \
	  echo "outline-pins-test: $$name stops the floorplan"; \
	done

.PHONY: outline-pins outline-pins-test

include scripts/checks.mk
include scripts/checks_sim.mk
include scripts/handoff.mk
include scripts/headroom.mk
include scripts/eco_lookup.mk
include scripts/kit.mk
include scripts/meco.mk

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
