#!/usr/bin/env python3
"""Cells of each unit."""

import argparse
import gzip
import re
import sys
from pathlib import Path

# Rows and the instance paths that they hold
# A cell takes the row of the longest path that begins its name.
UNITS = [
    ("Elastic buffer and rx capture", ["u_elastic_buffer", "u_rx_clock_mux"]),
    ("Burst parser", ["u_burst_parser"]),
    ("Cell cutter", ["u_cell_cutter"]),
    ("Enqueue", ["u_linked_list.u_enqueue"]),
    ("Free list", ["u_linked_list.u_free_list"]),
    ("Virtual-FIFO manager", ["u_linked_list.u_vfifo_manager"]),
    ("Flow control", ["u_flow_control"]),
    ("Dequeue and output queue", ["u_linked_list.u_dequeue"]),
    ("APB slave and core registers", ["u_apb_slave", "u_core_regs"]),
    ("Clocking and resets", ["u_reset_control", "u_core_clock_mux", "u_apb_clock_mux"]),
]
REST = "Other"

HEADER = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")
MODULE = re.compile(r"^\s*module\s+(\w+)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


class UnitError(Exception):
    pass


def read_liberty(paths):
    """Return the pin directions of each cell, and the names of flops and macros."""
    directions = {}
    flops = set()
    macros = set()
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)")
    direction_pattern = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
    flop_pattern = re.compile(r"^\s*ff\s*\(")
    memory_pattern = re.compile(r"^\s*memory\s*\(")
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell, pin = match[1], None
                    directions.setdefault(cell, {})
                elif cell is None:
                    continue
                elif match := pin_pattern.match(line):
                    pin = match[1]
                elif (match := direction_pattern.match(line)) and pin:
                    directions[cell].setdefault(pin, match[1])
                elif flop_pattern.match(line):
                    flops.add(cell)
                elif memory_pattern.match(line):
                    macros.add(cell)
    return directions, flops, macros


def read_netlist(path):
    """Return the top module's name and cells, each as (type, name, {pin: [nets]})."""
    cells = []
    top = None
    current = None
    with open(path) as handle:
        for line in handle:
            if top is None:
                if match := MODULE.match(line):
                    top = match[1]
                continue
            if line.startswith("endmodule"):
                break
            match = HEADER.match(line)
            if match and match[1] not in KEYWORDS:
                current = (match[1], match[2].lstrip("\\"), {})
                cells.append(current)
            elif current is not None:
                if match := CONNECTION.match(line):
                    nets = [net.strip() for net in match[2].strip("{} ").split(",")]
                    current[2][match[1]] = [net for net in nets if net and "'" not in net]
                elif line.strip() == ");":
                    current = None
    if top is None:
        raise UnitError(f"{path}: no module")
    return top, cells


def row_of_name(name):
    """Return the row of a cell that the netlist names by its source path."""
    best, length = REST, 0
    for row, prefixes in UNITS:
        for prefix in prefixes:
            if name.startswith(prefix + ".") and len(prefix) > length:
                best, length = row, len(prefix)
    return best


def most_common(rows, order):
    """Return the row that most of the given rows are, the earlier row on a tie."""
    counts = {}
    for row in rows:
        counts[row] = counts.get(row, 0) + 1
    return max(counts, key=lambda row: (counts[row], -order[row])) if counts else None


def attribute(cells, directions, macros):
    """Return the row of each cell and how many made-up names each rule settled."""
    rows = [row for row, _ in UNITS] + [REST]
    order = {row: index for index, row in enumerate(rows)}
    bit = {row: 1 << index for index, row in enumerate(rows)}

    # Connect drivers and readers
    drivers = {}
    readers = {}
    for index, (kind, name, pins) in enumerate(cells):
        pin_directions = directions.get(kind)
        if pin_directions is None:
            raise UnitError(f"{name}: cell type {kind} is in no Liberty file")
        for pin, nets in pins.items():
            if pin not in pin_directions:
                raise UnitError(f"{name}: {kind} has no pin {pin}")
            for net in nets:
                if pin_directions[pin] == "output":
                    drivers[net] = index
                else:
                    readers.setdefault(net, []).append(index)
    fanout = [set() for _ in cells]
    fanin = [set() for _ in cells]
    for net, loads in readers.items():
        if net in drivers:
            for load in loads:
                fanout[drivers[net]].add(load)
                fanin[load].add(drivers[net])

    # Name the row of cells with source names
    # Macros take no row here, so that the logic around them counts with the unit that drives or reads them.
    owner = [None] * len(cells)
    gates = []
    for index, (kind, name, _) in enumerate(cells):
        if re.fullmatch(r"_\d+_", name):
            gates.append(index)
        elif kind not in macros:
            owner[index] = row_of_name(name)
    made_up = set(gates)

    # Sort the gates from the registers they feed back to those that feed them
    waiting = {index: len(fanout[index] & made_up) for index in gates}
    ready = [index for index in gates if waiting[index] == 0]
    backward = []
    while ready:
        index = ready.pop()
        backward.append(index)
        for source in fanin[index] & made_up:
            waiting[source] -= 1
            if waiting[source] == 0:
                ready.append(source)
    if len(backward) != len(gates):
        raise UnitError(f"{len(gates) - len(backward)} cells lie on combinational loops")

    # Gather the rows that each gate feeds and is fed by
    feeds = {}
    for index in backward:
        mask = 0
        for load in fanout[index]:
            mask |= feeds[load] if load in made_up else bit.get(owner[load], 0)
        feeds[index] = mask
    fed_by = {}
    for index in reversed(backward):
        mask = 0
        for source in fanin[index]:
            mask |= fed_by[source] if source in made_up else bit.get(owner[source], 0)
        fed_by[index] = mask

    # Settle each gate by the first rule that names one row
    def single(mask):
        return mask and not mask & (mask - 1)

    settled = {"feeds one unit": 0, "fed by that unit": 0, "by its sources": 0, "by most readers": 0,
               "by most sources": 0, "by the macros it feeds": 0}
    for index in backward:
        outward, inward = feeds[index], fed_by[index]
        if single(outward):
            mask, rule = outward, "feeds one unit"
        elif single(outward & inward):
            mask, rule = outward & inward, "fed by that unit"
        elif not outward and single(inward):
            mask, rule = inward, "by its sources"
        elif outward:
            owner[index] = most_common((owner[load] for load in fanout[index] if owner[load]), order)
            settled["by most readers"] += 1
            continue
        else:
            continue
        owner[index] = rows[mask.bit_length() - 1]
        settled[rule] += 1
    for index in reversed(backward):
        if owner[index] is None:
            owner[index] = most_common((owner[source] for source in fanin[index] if owner[source]), order)
            settled["by most sources" if owner[index] else "by the macros it feeds"] += 1

    # Give a gate that only macros read, such as a tie cell, the row of the macros' path
    for index in backward:
        if owner[index] is None:
            owner[index] = most_common((row_of_name(cells[load][1]) for load in fanout[index]), order) or REST
    return owner, settled


def rst_table(header, lines):
    """Return a simple reStructuredText table."""
    widths = [max(len(str(line[column])) for line in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        cells = [str(line[0]).ljust(widths[0])] + [str(text).rjust(width) for text, width in zip(line[1:], widths[1:])]
        out.append("  ".join(cells).rstrip())
    out.append(rule)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path, help="flat netlist of the flow's synthesis")
    parser.add_argument("--summary", required=True, type=Path, help="the synthesis summary with the cell count")
    parser.add_argument("--liberty", required=True, nargs="+", type=Path, help="Liberty files of cells and macros")
    parser.add_argument("--output", required=True, type=Path, help="reStructuredText table to write")
    parser.add_argument("--source", default="", help="commit and target, for the table's header")
    args = parser.parse_args()

    print(f"unit cells: reading {args.netlist}")
    summary = re.search(r"\bcells (\d+)", args.summary.read_text()) if args.summary.is_file() else None
    if not summary:
        raise UnitError(f"{args.summary}: no cell count")
    directions, flops, macros = read_liberty(args.liberty)
    top, cells = read_netlist(args.netlist)
    print(f"unit cells: {len(cells)} cells in {top}")
    owner, settled = attribute(cells, directions, macros)
    print("unit cells: gates settled " + ", ".join(f"{rule} {count}" for rule, count in settled.items()))

    # Count cells, flops and macros by row
    counts = {row: [0, 0, 0] for row, _ in UNITS + [(REST, None)]}
    for (kind, name, _), row in zip(cells, owner):
        if kind in macros:
            counts.setdefault(f"SRAM {kind}", [0, 0, 0])[2] += 1
        else:
            counts[row][0] += 1
            counts[row][1] += kind in flops
    missing = [row for row, _ in UNITS if not counts[row][0]]
    if missing:
        raise UnitError("no cells in " + ", ".join(missing))

    # Check the sum against the synthesis count, which holds macros too
    standard = sum(count[0] for count in counts.values())
    total_flops = sum(count[1] for count in counts.values())
    total_macros = sum(count[2] for count in counts.values())
    if standard + total_macros != int(summary[1]):
        raise UnitError(f"{standard} cells and {total_macros} macros do not add up to the {summary[1]} of "
                        f"{args.summary}")

    lines = []
    for row, (number, flop, macro) in counts.items():
        if macro:
            lines.append([row, "", "", "", macro])
        elif number:
            lines.append([row, f"{number:,}", f"{100.0 * number / standard:.1f}", f"{flop:,}", ""])
    lines.append(["Total", f"{standard:,}", "100.0", f"{total_flops:,}", total_macros])
    table = rst_table(["Unit", "Cells", "Share %", "Flops", "Macros"], lines)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(f".. Generated by make unit-cells{args.source}; do not edit.\n\n{table}\n")
    print(table)
    print(f"unit cells: {standard} cells and {total_macros} macros, {standard + total_macros} as synthesis counts; "
          f"table in {args.output}")


if __name__ == "__main__":
    try:
        main()
    except UnitError as error:
        print(f"unit cells: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
