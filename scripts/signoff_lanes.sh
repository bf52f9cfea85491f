#!/bin/bash
# Sign-off of every level once the partition is built (make signoff), in two
# lanes that run side by side with THREADS threads each:
#
#   lane A                         lane B
#   sign-off of cng_port           make cng_top-final
#   make cng_port-eco-final
#   ------------------ both lanes end ------------------
#   sign-off of cng_port_eco       make cng_top-eco-final
#   sign-off of cng_top
#   own checks (make signoff-checks)
#   ------------------ both lanes end ------------------
#   sign-off of cng_top_eco with both lanes' threads
#   own checks after the kit update (make signoff-checks ECO=1)
#
# A step runs when the steps that it reads have passed; a failed step stops
# nothing else, and the script fails at the end, naming every failed step.
# Each line of a lane carries the lane's letter.
set -uo pipefail
: "${THREADS:?THREADS must be set}"
MAKE=${MAKE:-make}
state=$(mktemp -d)
trap 'rm -rf "$state"' EXIT

# $1: step name; the rest: its command. Leaves a mark for a passed step.
step() {
  local name=$1; shift
  local start=$SECONDS
  if "$@"; then
    touch "$state/$name"
    echo "SIGNOFF STEP PASS: $name ($((SECONDS - start)) s)"
  else
    echo "SIGNOFF STEP FAIL: $name ($((SECONDS - start)) s)"
    echo "$name" >> "$state/failed"
  fi
}
passed() { [ -e "$state/$1" ]; }
# $1: lane letter, $2: function; output prefixed, run in the background
lane() { "$2" 2>&1 | sed -u "s/^/$1| /" & }

a1() {
  step signoff-cng_port signoff run -j "$THREADS" signoff/cng_port.toml
  step cng_port-eco-final "$MAKE" cng_port-eco-final
}
b1() {
  step cng_top-final "$MAKE" cng_top-final
}
a2() {
  passed cng_port-eco-final && step signoff-cng_port_eco signoff run -j "$THREADS" signoff/cng_port_eco.toml
  passed cng_top-final && step signoff-cng_top signoff run -j "$THREADS" signoff/cng_top.toml
  passed cng_top-final && step signoff-checks "$MAKE" signoff-checks
}
b2() {
  passed cng_top-final && passed cng_port-eco-final && step cng_top-eco-final "$MAKE" cng_top-eco-final
}

lane A a1; lane B b1; wait
lane A a2; lane B b2; wait
if passed cng_top-eco-final; then
  step signoff-cng_top_eco signoff run -j $((2 * THREADS)) signoff/cng_top_eco.toml
  step signoff-checks-eco "$MAKE" signoff-checks ECO=1
fi

for name in cng_top-final cng_port-eco-final cng_top-eco-final; do
  passed "$name" || echo "$name" >> "$state/failed"
done
if [ -s "$state/failed" ]; then
  echo "SIGNOFF LANES FAIL: failed or not run: $(sort -u "$state/failed" | paste -sd ' ')"
  exit 1
fi
echo "SIGNOFF LANES: every step passed"
