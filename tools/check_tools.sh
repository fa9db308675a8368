#!/usr/bin/env bash
# Every command that the build and the tests call must be on the path.
set -u
missing=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad yosys verilator klayout sby; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    missing=1
  fi
done
exit $missing
