#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:-${IN:-$root/build/flow/6_final.odb}}
chains=${CHAINS:-$root/build/flow/4_scan_chains.txt}
work=${SCAN_SHIFT_DIR:-$root/build/scan_shift}

fail() {
  echo "scan_shift: fail, $*" >&2
  exit 1
}

for tool in openroad iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

# release 12 and older leave the delayed nets of the kit's timing checks undriven, so every cell flop reads X
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p' | head -n 1 || true)
[ -n "$version" ] && [ "$version" -ge 13 ] || fail "iverilog 13 or later is needed, found '${version:-unknown}'"

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
kit=(
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
  "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

bench=$root/tests/scan_shift_tb.sv
generator=$root/scripts/scan_shift.py
for file in "$database" "$chains" "$bench" "$generator" "${kit[@]}"; do
  [ -f "$file" ] || fail "$file not found"
done
database=$(cd "$(dirname "$database")" && pwd)/$(basename "$database")

mkdir -p "$work"
rm -f "$work"/{netlist.tcl,netlist.v,netlist_delayed.v,delayed_flops.v,scan_shift_chains.svh,scan_shift.vvp}
rm -f "$work"/{netlist,compile,run}.log

# netlist
cat > "$work/netlist.tcl" <<EOF
read_db {$database}
write_verilog {$work/netlist.v}
EOF
status=0
openroad -no_init -exit -threads 4 "$work/netlist.tcl" > "$work/netlist.log" 2>&1 || status=$?
[ "$status" = 0 ] || fail "openroad exit status $status, see $work/netlist.log"
[ -s "$work/netlist.v" ] || fail "openroad wrote no netlist, see $work/netlist.log"

# chain description for the bench, and flop models with a clock-to-Q delay
python3 "$generator" --netlist "$work/netlist.v" --chains "$chains" --cells "$cells/sg13g2_stdcell.v" \
  --bench "$work/scan_shift_chains.svh" --models "$work/delayed_flops.v" --delayed "$work/netlist_delayed.v"

# compile
# drop the kit's 'sorry' lines about edge-sensitive timing paths, since timing is not simulated here
status=0
iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -I "$work" -o "$work/scan_shift.vvp" \
  "$bench" "$work/delayed_flops.v" "$work/netlist_delayed.v" "${kit[@]}" > "$work/compile.log" 2>&1 || status=$?
grep -v 'sorry: ifnone with an edge-sensitive path' "$work/compile.log" || true
[ "$status" = 0 ] || fail "iverilog exit status $status, see $work/compile.log"
[ -f "$work/scan_shift.vvp" ] || fail "iverilog wrote no output"

# simulate
status=0
timeout 900 vvp -n "$work/scan_shift.vvp" > "$work/run.log" 2>&1 || status=$?
cat "$work/run.log"
[ "$status" = 0 ] || fail "vvp exit status $status"
[ "$(grep -c '^scan_shift: chain [0-9]* .* bits ' "$work/run.log")" = 8 ] || fail "the bench did not report eight chains"
grep -q '^scan_shift: fail' "$work/run.log" && fail "scan chains do not shift as listed"
grep -q '^scan_shift: pass' "$work/run.log" || fail "the bench gave no result"
