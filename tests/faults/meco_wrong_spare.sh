#!/usr/bin/env bash
# usage: tests/faults/meco_wrong_spare.sh LEVEL (cng_port_meco or cng_top_meco)
# Deliberate test bug: the first spare gate input of the ECO goes back onto
# its cluster's tie net in build/LEVEL/final.odb, which equivalence with the
# patched netlist must catch.
set -euo pipefail
LEVEL=$1 openroad -no_init -exit "$(dirname "$0")/meco_wrong_spare.tcl"
