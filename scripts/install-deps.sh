#!/usr/bin/env bash
# Debian packages that the suite calls; the EDA tools come with the machine
set -euo pipefail
debian_tools=(make:make tclsh:tcl python3:python3 sha256sum:coreutils git:git)
missing=()
for pair in "${debian_tools[@]}"; do
  command -v "${pair%%:*}" >/dev/null || missing+=("${pair##*:}")
done
if [ ${#missing[@]} -gt 0 ]; then
  apt-get update -q
  DEBIAN_FRONTEND=noninteractive apt-get install -y -q "${missing[@]}"
fi
status=0
for tool in yosys openroad verilator iverilog sby signoff; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status
