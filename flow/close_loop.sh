#!/usr/bin/env bash
# usage: BLOCK=name BUILD=dir START=odb ROUND_SCRIPT=tcl PREFIX=name ROUNDS=n
#        [START_DRC=report] flow/close_loop.sh
# Rounds of repair on a routed database until a check of its extracted
# wires is clean: each round repairs what the last check left open, routes
# only the nets that it changed, extracts the result and checks setup,
# hold, slew, capacitance, banned cells (flow/eco_check.tcl) and the
# router's violations. With START_DRC the start is checked first, and a
# clean start takes no round. A round still open at the limit fails.
set -uo pipefail
flow=$(dirname "$(readlink -f "$0")")
threads=${THREADS:-4}

session() {
  local log=$1 script=$2
  if ! openroad -no_init -exit -threads "$threads" "$script" > "$BUILD/$log" 2>&1; then
    tail -20 "$BUILD/$log"
    echo "loop: $script failed, see $BUILD/$log"
    exit 1
  fi
}

field() {
  awk -v key="$1" '$1 == key { $1 = ""; sub(/^ /, ""); print }' "$2"
}

# STAGE.check with the router's violations of REPORT; an unread report
# fails the loop
check() {
  local stage=$1 odb=$2 spef=$3 report=$4
  ODB=$odb SPEF=$spef STAGE=$stage session ${stage}_check.log "$flow/eco_check.tcl"
  local file=$BUILD/$stage.check
  local verdict
  verdict=$(field verdict "$file")
  if [ "$verdict" != clean ] && [ "$verdict" != open ]; then
    echo "loop: no verdict in $file"
    exit 1
  fi
  if [ ! -e "$report" ]; then
    echo "loop: no routing report $report"
    exit 1
  fi
  local violations
  violations=$(grep -c 'violation type:' "$report")
  echo "drc_violations $violations" >> "$file"
  echo "drc_report $report" >> "$file"
  if [ "$violations" -gt 0 ] && [ "$verdict" = clean ]; then
    sed -i 's/^verdict clean$/verdict open/' "$file"
  fi
  echo "$stage: $(grep -h '^check: setup' "$BUILD/${stage}_check.log"), $violations router violations"
}

start=$(date +%s)
rm -f "$BUILD/routed.odb" "$BUILD/routed.spef" "$BUILD/$PREFIX"*.check
odb=$START
spef=$BUILD/${PREFIX}0.spef
ODB=$START SPEF=${PREFIX}0.spef session ${PREFIX}0_extract.log "$flow/extract.tcl"
checked=
if [ -n "${START_DRC:-}" ]; then
  check ${PREFIX}0 "$START" ${PREFIX}0.spef "$START_DRC"
  checked=$BUILD/${PREFIX}0.check
  if [ "$(field verdict "$checked")" = clean ]; then
    ln -f "$START" "$BUILD/routed.odb"
    ln -f "$spef" "$BUILD/routed.spef"
    echo "loop: the start is clean"
    exit 0
  fi
fi

for round in $(seq 1 "$ROUNDS"); do
  stage=$PREFIX$round
  began=$(date +%s)

  # repair
  ROUND=$round START_ODB=$odb START_SPEF=$spef CHECK=$checked STAGE=$stage \
    session $stage.log "$ROUND_SCRIPT"

  # The router can stop on DRT-1231 three times in one reroute.sh, so the
  # stage gives it one more start before it fails.
  route_log=$BUILD/${stage}_route.log
  if ! ODB=${stage}_edit.odb STAGE=$stage "$flow/reroute.sh" "$route_log"; then
    route_log=$BUILD/${stage}_route_again.log
    ODB=${stage}_edit.odb STAGE=$stage "$flow/reroute.sh" "$route_log" ||
      { echo "loop: round $round did not route"; exit 1; }
  fi
  mv "$BUILD/routed.odb" "$BUILD/$stage.odb"

  # check on the routed wires
  ODB=$stage.odb SPEF=$stage.spef session ${stage}_extract.log "$flow/extract.tcl"
  check "$stage" "$stage.odb" "$stage.spef" "$BUILD/$stage.drc.rpt"
  checked=$BUILD/$stage.check

  echo "round $round: $(grep -h '^eco: .* cells added,' "$BUILD/$stage.log")"
  echo "round $round: $(grep -h '^reroute: ' "$route_log")"
  grep -h 'DRT-1231' "$BUILD/${stage}"_route*.log* | sed "s/^/round $round: /"
  echo "round $round: $(( ($(date +%s) - began) / 60 )) minutes"
  if [ "$(field verdict "$checked")" = clean ]; then
    ln -f "$BUILD/$stage.odb" "$BUILD/routed.odb"
    ln -f "$BUILD/$stage.spef" "$BUILD/routed.spef"
    echo "loop: clean after $round rounds, $(( ($(date +%s) - start) / 60 )) minutes"
    exit 0
  fi
  odb=$BUILD/$stage.odb
  spef=$BUILD/$stage.spef
done

echo "loop: still open after $ROUNDS rounds, see $checked"
exit 1
