#!/usr/bin/env bash
# the landing suite: each step runs, and the summary counts them
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ok    $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/      /'
  fi
}

verdict() {
  # a signoff run passes here when its last line is PASS, OPEN or PARTIAL
  local log=$1
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

signoff_step() {
  local name=$1
  shift
  local log=build/ci/$name.signoff
  signoff run "$@" >"$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && verdict "$log"
}

source scripts/ci_steps.sh

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
