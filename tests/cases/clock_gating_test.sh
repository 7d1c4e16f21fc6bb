#!/usr/bin/env bash
set -uo pipefail

# known counts on a small case, and a failure on a design with no clock gate
cases=$(dirname "$0")
script=$cases/../../scripts/clock_gating.py

output=$(python3 "$script" "$cases/clock_gating" 2>&1)
status=$?
expected="flop bits behind a gate 4 (\$dff 4)
flop bits with a load enable and no gate 8 (\$dffe 8)
flop bits without an enable 2"
if [ $status -ne 0 ] || ! grep -qxF -f <(echo "$expected") <<< "$output" \
  || [ "$(grep -cxF -f <(echo "$expected") <<< "$output")" -ne 3 ]; then
  echo "$output"
  echo "FAIL counts of the small case"
  exit 1
fi
echo "PASS small case: 4 bits behind a gate, 8 enabled without one, 2 plain"

# the same case with its gate taken out and the gated register on the free clock
ungated=$(mktemp -d)
trap 'rm -rf "$ungated"' EXIT
mkdir -p "$ungated/rtl"
cp "$cases/clock_gating/design.json" "$ungated/"
sed -e '/sg13g2_slgcp_1 gate/,/);/d' -e 's/posedge gated_clock/posedge clock/' \
  "$cases/clock_gating/rtl/gating_case.sv" > "$ungated/rtl/gating_case.sv"
output=$(python3 "$script" "$ungated" 2>&1)
status=$?
if [ $status -eq 0 ] || ! grep -q 'no clock gate or no gated flop found' <<< "$output"; then
  echo "$output"
  echo "FAIL a design without a clock gate did not fail"
  exit 1
fi
echo "PASS design without a clock gate fails"
