#!/usr/bin/env bash
# Stops with an error when a tool that the checks run is missing from this machine.
set -euo pipefail
for tool in verilator yosys openroad klayout gatesyn laypnr poppy eqcheck signoff; do
  if ! command -v "$tool" > /dev/null; then
    echo "tools: $tool is not installed on this machine" >&2
    exit 1
  fi
done
