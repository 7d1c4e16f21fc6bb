#!/usr/bin/env python3
import argparse
import re
import sys

CHAIN_COUNT = 8
SHIFT_PORTS = ("core_clk", "reg_clk", "core_rst_n", "reg_rst_n", "test_mode", "scan_en", "scan_in", "scan_out")

# reg_clk runs at half the rate of core_clk, so a flop on the other clock shows as a length error
DIVIDERS = {"core_clk": 1, "reg_clk": 2}

# runs of ones and zeros, then a maximal-length 16-bit sequence whose 16-bit windows are all distinct,
# so 16 reads of a flop fix its position in the chain
RUN = 32
WINDOW = 16


def fail(message):
    print(f"scan_shift: fail, {message}", file=sys.stderr)
    sys.exit(1)


def read_chains(path):
    chains = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            line = line.strip()
            if not line:
                continue
            header = re.fullmatch(r"chain (\d+) (\S+) (\d+)", line)
            if header:
                index, clock, length = int(header[1]), header[2], int(header[3])
                if index != len(chains):
                    fail(f"{path}:{number}: chain {index} out of order")
                if clock not in DIVIDERS:
                    fail(f"{path}:{number}: unknown clock {clock}")
                chains.append({"clock": clock, "length": length, "flops": []})
            elif re.fullmatch(r"\S+", line) and chains:
                chains[-1]["flops"].append(line)
            else:
                fail(f"{path}:{number}: cannot parse '{line}'")

    if len(chains) != CHAIN_COUNT:
        fail(f"{path} lists {len(chains)} chains, {CHAIN_COUNT} expected")
    seen = {}
    for index, chain in enumerate(chains):
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {index} is listed as {chain['length']} flops but names {len(chain['flops'])}")
        if chain["length"] == 0:
            fail(f"chain {index} is empty")
        for flop in chain["flops"]:
            if flop in seen:
                fail(f"{flop} is listed in chain {seen[flop]} and chain {index}")
            seen[flop] = index
    return chains


def read_netlist(path, kit):
    with open(path) as source:
        text = source.read()

    module = re.search(r"^module\s+(\w+)", text, re.M)
    if not module:
        fail(f"no module in {path}")

    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)

    # a scan flop is any cell whose kit model has a scan data pin
    flops = {}
    for cell, name in re.findall(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\.", text, re.M):
        if cell in kit and "SCD" in kit[cell][0]:
            flops[name.removeprefix("\\")] = cell
    return text, module[1], ports, flops


def read_kit(path):
    with open(path) as source:
        text = source.read()
    cells = {}
    for cell, order, body in re.findall(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
        outputs = set()
        for names in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
            outputs.update(name.strip() for name in names.split(","))
        cells[cell] = ([name.strip() for name in order.split(",")], outputs)
    if not cells:
        fail(f"no cell models in {path}")
    return cells


def delayed_models(ports):
    # the kit's flops switch Q in the same time step as their clock, so a flop behind a deeper
    # clock branch would take its neighbour's new value; 100 ps on every output keeps shift order
    lines = ["`timescale 1ns/10ps", ""]
    for cell, (order, outputs) in sorted(ports.items()):
        lines.append(f"module scan_shift_{cell} ({', '.join(order)});")
        for pin in order:
            lines.append(f"  {'output' if pin in outputs else 'input'} {pin};")
        for pin in sorted(outputs):
            lines.append(f"  wire {pin}_model;")
        connections = ", ".join(f".{pin}({pin}_model)" if pin in outputs else f".{pin}({pin})" for pin in order)
        lines.append(f"  {cell} model ({connections});")
        for pin in sorted(outputs):
            lines.append(f"  assign #0.1 {pin} = {pin}_model;")
        lines.append("endmodule")
        lines.append("")
    return "\n".join(lines)


def lfsr_bits(count):
    # x^16 + x^14 + x^13 + x^11 + 1
    state = 0xACE1
    bits = []
    for _ in range(count):
        bits.append(state & 1)
        state = (state >> 1) ^ (0xB400 if state & 1 else 0)
    return bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--delayed", required=True)
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    kit = read_kit(arguments.cells)
    text, top, ports, scan_flops = read_netlist(arguments.netlist, kit)

    for port in SHIFT_PORTS:
        if port not in ports:
            fail(f"port {port} not in the netlist")
    for port in ("scan_in", "scan_out"):
        if ports[port][1] != f"[{CHAIN_COUNT - 1}:0]":
            fail(f"port {port} is {ports[port][1] or 'one bit'}, [{CHAIN_COUNT - 1}:0] expected")

    listed = set()
    for index, chain in enumerate(chains):
        for flop in chain["flops"]:
            if flop not in scan_flops:
                fail(f"chain {index} lists {flop}, which is not a scan flop in the netlist")
            listed.add(flop)
    unlisted = sorted(set(scan_flops) - listed)
    if unlisted:
        fail(f"{len(unlisted)} scan flops are in no chain, such as {unlisted[0]}")

    longest = max(chain["length"] for chain in chains)
    random_length = longest + WINDOW
    if random_length > 65535:
        fail(f"a chain of {longest} flops is too long for the 16-bit pattern")

    lines = []
    lines.append(f"localparam int CHAIN_COUNT = {CHAIN_COUNT};")
    lines.append(f"localparam int RUN = {RUN};")
    lines.append(f"localparam int WINDOW = {WINDOW};")
    lines.append(f"localparam int LONGEST = {longest};")
    lines.append(f"localparam int RANDOM_LENGTH = {random_length};")
    lines.append("")

    lines.append("function automatic int chain_length(input int chain);")
    lines.append("  case (chain)")
    for index, chain in enumerate(chains):
        lines.append(f"    {index}: return {chain['length']};")
    lines.append("    default: return 0;")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")

    lines.append("function automatic int chain_divider(input int chain);")
    lines.append("  case (chain)")
    for index, chain in enumerate(chains):
        lines.append(f"    {index}: return {DIVIDERS[chain['clock']]};")
    lines.append("    default: return 0;")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")

    lines.append("function automatic string chain_clock(input int chain);")
    lines.append("  case (chain)")
    for index, chain in enumerate(chains):
        lines.append(f"    {index}: return \"{chain['clock']}\";")
    lines.append("    default: return \"\";")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")

    value = sum(bit << position for position, bit in enumerate(lfsr_bits(random_length)))
    lines.append(f"localparam logic [RANDOM_LENGTH-1:0] RANDOM = {random_length}'h{value:0{(random_length + 3) // 4}x};")
    lines.append("")

    connections = []
    for port, (direction, _) in ports.items():
        if port in SHIFT_PORTS:
            connections.append(f"  .{port}({port})")
        elif direction == "input":
            connections.append(f"  .{port}('0)")
        else:
            connections.append(f"  .{port}()")
    lines.append(f"{top} dut (")
    lines.append(",\n".join(connections))
    lines.append(");")
    lines.append("")

    lines.append("task automatic check_positions(input int chain, input int tick);")
    lines.append("  case (chain)")
    for index, chain in enumerate(chains):
        lines.append(f"    {index}: begin")
        for position, flop in enumerate(chain["flops"]):
            lines.append(f"      check_flop({index}, {position}, tick, dut.\\{flop} .Q, \"{flop}\");")
        lines.append("    end")
    lines.append("  endcase")
    lines.append("endtask")

    with open(arguments.bench, "w") as bench:
        bench.write("// generated by scripts/scan_shift.py from the netlist and the chain list\n")
        bench.write("\n".join(lines) + "\n")

    scan_cells = sorted(set(scan_flops.values()))
    for cell in scan_cells:
        if "Q" not in kit[cell][1]:
            fail(f"scan flop cell {cell} has no Q output")
    with open(arguments.models, "w") as models:
        models.write("// generated by scripts/scan_shift.py from the kit's cell models\n")
        models.write(delayed_models({cell: kit[cell] for cell in scan_cells}))
    instance = re.compile(rf"^(\s*)({'|'.join(scan_cells)})(\s)", re.M)
    with open(arguments.delayed, "w") as delayed:
        delayed.write(instance.sub(r"\1scan_shift_\2\3", text))

    print(f"scan_shift: {len(listed)} scan flops in {len(chains)} chains, netlist {top}")


if __name__ == "__main__":
    main()
