#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

database=${1:-${IN:-build/flow/6_final.odb}}
chains=${CHAINS:-build/flow/4_scan_chains.txt}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# a missing chain list
if CHAINS=$work/none.txt SCAN_SHIFT_DIR=$work/missing scripts/scan_shift.sh "$database" > "$work/missing.log" 2>&1; then
  echo "FAIL scan_shift passed without a chain list"
  exit 1
fi
if ! grep -q "^scan_shift: fail, .*none.txt not found" "$work/missing.log"; then
  echo "FAIL scan_shift failed, but not on the missing chain list"
  cat "$work/missing.log"
  exit 1
fi
echo "PASS missing chain list: $(grep '^scan_shift: fail' "$work/missing.log")"

# a chain list with a line that does not parse
sed '1s/$/ extra/' "$chains" > "$work/unparsed.txt"
if CHAINS=$work/unparsed.txt SCAN_SHIFT_DIR=$work/unparsed scripts/scan_shift.sh "$database" > "$work/unparsed.log" 2>&1; then
  echo "FAIL scan_shift passed a chain list with a line that does not parse"
  exit 1
fi
if ! grep -q "^scan_shift: fail, .*unparsed.txt:1: cannot parse" "$work/unparsed.log"; then
  echo "FAIL scan_shift failed, but not on the unparsed line"
  cat "$work/unparsed.log"
  exit 1
fi
echo "PASS unparsed line: $(grep '^scan_shift: fail' "$work/unparsed.log")"

# two flops of chain 2 swapped, and one flop of chain 5 left out
IN=$database CHAINS=$chains OUT=$work/broken.odb \
  openroad -no_init -exit -threads 4 tests/cases/scan_shift_broken_chains.tcl > "$work/broken_edit.log" 2>&1
grep -e '^chain 2:' -e '^chain 5:' "$work/broken_edit.log"
if CHAINS=$chains SCAN_SHIFT_DIR=$work/broken scripts/scan_shift.sh "$work/broken.odb" > "$work/broken.log" 2>&1; then
  echo "FAIL scan_shift passed a database with broken chains"
  exit 1
fi
length=$(awk '$1 == "chain" && $2 == 5 { print $4 }' "$chains")
expected=(
  '^scan_shift: chain 2 core_clk length [0-9]* bits [0-9]* fail, 2 flops out of place$'
  "^scan_shift: chain 5 core_clk length $length bits [0-9]* fail, .* the pattern arrives after $((length - 1)) shifts"
)
for line in "${expected[@]}"; do
  if ! grep -q "$line" "$work/broken.log"; then
    echo "FAIL scan_shift failed, but not with '$line'"
    cat "$work/broken.log"
    exit 1
  fi
done
if [ "$(grep -c '^scan_shift: chain [0-9]* .* pass$' "$work/broken.log")" != 6 ]; then
  echo "FAIL scan_shift failed on chains that were not broken"
  cat "$work/broken.log"
  exit 1
fi
echo "PASS broken chains:"
grep '^scan_shift: ' "$work/broken.log" | sed 's/^/  /'
