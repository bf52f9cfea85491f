SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 4

include flow/flow.mk

SIGNOFF_RUN = signoff run -j $(THREADS)

help:
	@echo "make ci          the landing suite (the README's test command)"
	@echo "make formal      statistics counter proof"
	@echo "make cng_port-place, cng_top-place   flow up to detailed placement"
	@echo "make signoff     every level from a clean checkout, then sign-off"

ci:
	scripts/ci.sh

formal:
	mkdir -p build/formal
	sby -f -d build/formal/stat_counter formal/stat_counter.sby

.PHONY: help ci formal
