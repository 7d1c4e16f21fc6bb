#!/usr/bin/env python3
"""Flop bits of the RTL behind a clock gate, and flop bits with a load enable that no gate serves.

usage: scripts/clock_gating.py [TREE]    (TREE holds design.json and rtl/; default the checkout)

The RTL is elaborated by Yosys (read_slang, proc, flatten, opt -full, opt_dff), so that a bank loaded on
an enable shows as a flop with an enable pin. A flop is gated when its clock comes from the GCLK output
of a sg13g2_slgcp_1 cell.
"""
import json
import os
import subprocess
import sys
import tempfile

tree = os.path.abspath(sys.argv[1] if len(sys.argv) > 1 else ".")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

with open(os.path.join(tree, "design.json")) as handle:
    design = json.load(handle)

# flop cells of the generic netlist, by whether they have a load enable
enabled_types = {"$dffe", "$adffe", "$sdffe", "$sdffce", "$aldffe", "$dffsre"}
plain_types = {"$dff", "$adff", "$sdff", "$aldff", "$dffsr"}

with tempfile.TemporaryDirectory() as scratch:
    netlist = os.path.join(scratch, "elaborated.json")
    libraries = [os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")]
    libraries += [os.path.join(kit, "sg13g2_sram", "lib", f"{macro}_slow_1p08V_125C.lib")
                  for macro in ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")]
    commands = [f"read_liberty -lib {library}" for library in libraries]
    includes = " ".join(f"-I {folder}" for folder in design["inc"])
    commands += [
        f"read_slang --top {design['top']} {includes} {' '.join(design['files'])}",
        f"hierarchy -check -top {design['top']}",
        "proc",
        "flatten",
        "opt -full",
        "opt_dff",
        f"write_json {netlist}",
    ]
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], cwd=tree,
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"yosys failed:\n{result.stderr[-4000:]}")
    with open(netlist) as handle:
        module = json.load(handle)["modules"][design["top"]]

# nets driven by a clock gate
gate_outputs = set()
gates = 0
for cell in module["cells"].values():
    if cell["type"] == "sg13g2_slgcp_1":
        gates += 1
        gate_outputs.update(cell["connections"]["GCLK"])

counts = {"gated": 0, "enabled": 0, "plain": 0}
enabled_by_type = {}
gated_by_type = {}
for name, cell in module["cells"].items():
    kind = cell["type"]
    if not kind.startswith("$") or ("dff" not in kind and "dlatch" not in kind):
        continue
    if kind not in enabled_types and kind not in plain_types:
        sys.exit(f"unclassified storage cell {name} of type {kind}")
    width = int(cell["parameters"]["WIDTH"], 2)
    clock = cell["connections"]["CLK"]
    if len(clock) != 1:
        sys.exit(f"{name}: clock of {len(clock)} bits")
    if clock[0] in gate_outputs:
        counts["gated"] += width
        gated_by_type[kind] = gated_by_type.get(kind, 0) + width
    elif kind in enabled_types:
        counts["enabled"] += width
        enabled_by_type[kind] = enabled_by_type.get(kind, 0) + width
    else:
        counts["plain"] += width

if gates == 0 or counts["gated"] == 0:
    sys.exit("no clock gate or no gated flop found")
total = sum(counts.values())
print(f"clock gates {gates}")
print(f"flop bits {total}")
print(f"flop bits behind a gate {counts['gated']} "
      f"({', '.join(f'{kind} {bits}' for kind, bits in sorted(gated_by_type.items()))})")
print(f"flop bits with a load enable and no gate {counts['enabled']} "
      f"({', '.join(f'{kind} {bits}' for kind, bits in sorted(enabled_by_type.items()))})")
print(f"flop bits without an enable {counts['plain']}")
print(f"enabled flop bits behind a gate {counts['gated']} of {counts['gated'] + counts['enabled']} "
      f"({100.0 * counts['gated'] / (counts['gated'] + counts['enabled']):.1f}%)")
