#!/usr/bin/env python3
"""Prepares a scan shift run of one level's layout netlist."""

import argparse
import os
import re
import sys

CELL_SUFFIX = re.compile(r"^(\s*)(\w+_ASAP7_75t_)(L|SL)(\s)")
MODULE = re.compile(r"^\s*(?:module|primitive)\s+\\?([\w$.\[\]]+)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
CHAIN = re.compile(r"^chain (\d+) clock (\S+) length (\d+)$")


def fail(message):
    print(f"scan setup: {message}", file=sys.stderr)
    sys.exit(1)


def read_chains(path):
    if not os.path.isfile(path):
        fail(f"no chain report {path}")
    chains = {}
    flops = 0
    with open(path) as report:
        for line in report:
            match = CHAIN.match(line.rstrip())
            if match:
                current = int(match.group(1))
                if current in chains:
                    fail(f"chain {current} twice in {path}")
                chains[current] = {"clock": match.group(2), "length": int(match.group(3))}
                flops = 0
            elif line.startswith("  ") and chains:
                flops += 1
                chains[current]["listed"] = flops
    for chain, data in chains.items():
        if data.get("listed", 0) != data["length"]:
            fail(f"chain {chain} of {path} lists {data.get('listed', 0)} flops, not {data['length']}")
    if not chains:
        fail(f"no chains in {path}")
    return chains


# The kit ships RVT models only. The LVT and SLVT cells have the same
# functions, so the run-time copy names the RVT twin.
def copy_netlist(source, target):
    if not os.path.isfile(source):
        fail(f"no netlist {source}")
    masters = set()
    with open(source) as netlist, open(target, "w") as copy:
        for line in netlist:
            line = CELL_SUFFIX.sub(r"\1\2R\4", line)
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                masters.add(match.group(1))
            copy.write(line)
    return masters


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path, errors="replace") as source:
            for line in source:
                match = MODULE.match(line)
                if match:
                    names.add(match.group(1))
    return names


def top_ports(path, top):
    ports = []
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if re.match(rf"^\s*module\s+{top}\b", line):
                inside = True
            elif inside:
                match = PORT.match(line)
                if match:
                    direction, msb, lsb, name = match.groups()
                    width = int(msb) - int(lsb) + 1 if msb is not None else 1
                    ports.append((direction, name, width))
                elif re.match(r"^\s*(wire|endmodule)\b", line) or INSTANCE.match(line):
                    break
    if not ports:
        fail(f"no ports of {top} in {path}")
    return ports


def is_clock(name):
    return re.search(r"_clk(_\d+)?$", name) is not None


def is_reset(name):
    return re.search(r"_rst_n(_\d+)?$", name) is not None


def level_chains(args, top_inputs):
    chains = read_chains(args.chains)
    if args.port_chains is None:
        return chains

    # Partition chain c of port P comes out as chain 3P+c of the top
    port_chains = read_chains(args.port_chains)
    per_port = len(port_chains)
    for port in range(args.ports):
        for chain, data in port_chains.items():
            clock = f"{data['clock']}_{port}"
            if clock not in top_inputs:
                clock = data["clock"]
            if clock not in top_inputs:
                fail(f"port {port} chain {chain}: no top clock for {data['clock']}")
            number = per_port * port + chain
            if number in chains:
                fail(f"chain {number} is both a top and a partition chain")
            chains[number] = {"clock": clock, "length": data["length"], "via": f"u_port{port}"}
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--port-netlist")
    parser.add_argument("--port-chains")
    parser.add_argument("--ports", type=int, default=4)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    netlists = [os.path.join(args.out, f"{args.top}.v")]
    masters = copy_netlist(args.netlist, netlists[0])
    if args.port_netlist:
        netlists.append(os.path.join(args.out, "tm_port.v"))
        masters |= copy_netlist(args.port_netlist, netlists[1])

    # Every master needs a model
    for path in args.models:
        if not os.path.isfile(path):
            fail(f"no model file {path}")
    missing = sorted(masters - defined_modules(args.models + netlists))
    if missing:
        fail("no model for " + " ".join(missing))

    ports = top_ports(netlists[0], args.top)
    inputs = {name: width for direction, name, width in ports if direction == "input"}
    outputs = {name: width for direction, name, width in ports if direction == "output"}
    clocks = sorted(name for name in inputs if is_clock(name))
    if "scan_in" not in inputs or "scan_out" not in outputs or inputs["scan_in"] != outputs["scan_out"]:
        fail("scan_in and scan_out must both exist with one width")

    chains = level_chains(args, inputs)
    count = inputs["scan_in"]
    if sorted(chains) != list(range(count)):
        fail(f"chains {sorted(chains)} do not cover scan_in[{count - 1}:0]")
    for chain, data in chains.items():
        if data["clock"] not in clocks:
            fail(f"chain {chain} runs on {data['clock']}, which is not a clock input")

    # Chain table and the level's instance
    lines = [
        f"localparam int CLOCK_COUNT = {len(clocks)};",
        f"localparam int CHAIN_COUNT = {count};",
        "localparam string CLOCK_NAME [CLOCK_COUNT] = '{"
        + ", ".join(f'"{name}"' for name in clocks) + "};",
        "localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{"
        + ", ".join(str(chains[chain]["length"]) for chain in range(count)) + "};",
        "localparam int CHAIN_CLOCK [CHAIN_COUNT] = '{"
        + ", ".join(str(clocks.index(chains[chain]["clock"])) for chain in range(count)) + "};",
        "",
        "logic [CLOCK_COUNT-1:0] clocks;",
        "logic [CHAIN_COUNT-1:0] scan_in;",
        "wire [CHAIN_COUNT-1:0] scan_out;",
        "",
        f"{args.top} u_level (",
    ]
    connections = []
    for direction, name, width in ports:
        if name in ("scan_in", "scan_out"):
            value = name
        elif direction == "output":
            value = ""
        elif name in clocks:
            value = f"clocks[{clocks.index(name)}]"
        elif is_reset(name) or name in ("scan_en", "test_mode"):
            value = "1'b1"
        else:
            value = f"{width}'d0"
        connections.append(f"  .{name}({value})")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(os.path.join(args.out, "scan_level.svh"), "w") as header:
        header.write("\n".join(lines) + "\n")

    with open(os.path.join(args.out, "netlists.f"), "w") as listing:
        listing.write("\n".join(os.path.abspath(path) for path in netlists) + "\n")

    for chain in range(count):
        data = chains[chain]
        via = f" through {data['via']}" if "via" in data else ""
        print(f"chain {chain} clock {data['clock']} length {data['length']}{via}")


if __name__ == "__main__":
    main()
