#!/usr/bin/env python3
"""Scan chain list of a flat netlist."""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
CHAINS = 16

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "endmodule", "assign"}


def net_name(text):
    return text.strip()


def read_netlist(path):
    instances = {}
    aliases = {}
    with open(path) as handle:
        text = handle.read()
    for statement in text.split(";"):
        match = ASSIGN.match(statement)
        if match:
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        master, name, body = match.groups()
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body) if net}
        instances[name.strip()] = (master, pins)
    return text, instances, aliases


def trace(instances, aliases):
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name

    chains = []
    for index in range(CHAINS):
        net = aliases.get(f"scan_out[{index}]", f"scan_out[{index}]")
        flops = []
        inverters = 0
        seen = set()
        while net != f"scan_in[{index}]":
            net = aliases.get(net, net)
            if net == f"scan_in[{index}]":
                break
            name = drivers.get(net)
            if name is None or name in seen:
                sys.exit(f"scan chains: chain {index} stops at net {net} after {len(flops)} flops")
            seen.add(name)
            master, pins = instances[name]
            if master.startswith("SDF"):
                flops.append(name)
                net = pins["SI"]
            elif master.startswith(("BUF", "HB")):
                net = pins["A"]
            elif name.startswith("scan_out_gate_") and master.startswith("AND2"):
                net = pins["A"]
            elif master.startswith("INV"):
                inverters += 1
                net = pins["A"]
            else:
                sys.exit(f"scan chains: chain {index} passes {master} {name}")
        flops.reverse()
        chains.append((flops, inverters))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plusargs", help="write the chain lengths and inversions as plusargs")
    parser.add_argument("--tie", help="CHAIN:FLOP:VALUE, tie a flop's scan input in a copy of the netlist")
    parser.add_argument("--output", help="the copy for --tie")
    args = parser.parse_args()

    print(f"scan chains: reading {args.netlist}")
    text, instances, aliases = read_netlist(args.netlist)
    scan_flops = [name for name, (master, _) in instances.items() if master.startswith("SDF")]
    chains = trace(instances, aliases)

    # Check that every scan flop sits on exactly one chain
    on_chains = [name for flops, _ in chains for name in flops]
    if len(on_chains) != len(set(on_chains)):
        sys.exit("scan chains: a flop stands on two chains")
    missing = set(scan_flops) - set(on_chains)
    if missing:
        sys.exit(f"scan chains: {len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")

    for index, (flops, inverters) in enumerate(chains):
        print(f"scan chains: chain {index:2d} {len(flops):5d} flops, {inverters} inverters, "
              f"first {flops[0]}, last {flops[-1]}")
    print(f"scan chains: {len(on_chains)} scan flops, all on chains")

    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            for index, (flops, inverters) in enumerate(chains):
                handle.write(f"+chain_length_{index}={len(flops)}\n")
                handle.write(f"+chain_invert_{index}={(len(flops) + inverters) % 2}\n")

    if args.tie:
        chain, position, value = (int(field) for field in args.tie.split(":"))
        name = chains[chain][0][position - 1]
        pattern = re.compile(r"(\s" + re.escape(name) + r"\s*\([^;]*?\.SI\()\s*(\\\S+\s|[^()\s]+)\s*\)")
        text, count = pattern.subn(lambda match: match.group(1) + f"1'b{value})", text)
        if count != 1:
            sys.exit(f"scan chains: scan input of {name} not found")
        with open(args.output, "w") as handle:
            handle.write(text)
        print(f"scan chains: chain {chain} flop {position} ({name}) scan input tied to {value} in {args.output}")


if __name__ == "__main__":
    main()
