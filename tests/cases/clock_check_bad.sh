#!/usr/bin/env bash
set -uo pipefail

# the clock check must fail on a database without a clock tree, where no sram clock pin is ahead
database=${1:?usage: clock_check_bad.sh PLACED_ODB}
log=$(mktemp)
trap 'rm -f "$log"' EXIT

env IN="$database" openroad -no_init -exit -threads 4 scripts/clock_report.tcl > "$log" 2>&1
status=$?
if [ $status -eq 0 ]; then
  echo "FAIL the clock check passed a database without a clock tree"
  exit 1
fi
if ! grep -q 'ahead of the core_clk mean at slow, not 0.90' "$log"; then
  tail -n 20 "$log"
  echo "FAIL the clock check failed for another reason"
  exit 1
fi
echo "PASS placed database without a tree:"
grep -m 3 'ahead of the core_clk mean' "$log" | sed 's/^/  /'

env IN=/nonexistent.odb openroad -no_init -exit -threads 1 scripts/clock_report.tcl > "$log" 2>&1
if [ $? -eq 0 ] || ! grep -q 'IN is not set or not readable' "$log"; then
  echo "FAIL a missing database did not fail the clock check"
  exit 1
fi
echo "PASS missing database"
