#!/usr/bin/env bash
# Check the synthesis, layout, simulation and equivalence tools
set -euo pipefail
missing=""
for command in gatesyn laypnr poppy eqcheck; do
  command -v "$command" > /dev/null || missing="$missing $command"
done
if [ -n "$missing" ]; then
  echo "missing tools:$missing"
  exit 1
fi
for command in gatesyn laypnr eqcheck; do
  echo "$command: $($command --version 2>&1 | head -n 1)"
done
