#!/usr/bin/env python3
"""Hand-off views of the routed block."""

import argparse
import json
import math
import re
import shutil
import subprocess
import sys
from pathlib import Path

from views_common import ViewError, add_session_arguments, add_timing_arguments, read_records, run_sessions

MODES = ("func_a", "func_b", "shift")
CORNERS = ("slow", "fast")

# Clocks that run in each mode, and the ports whose paths the read-back times through each model
RUNNING_CLOCKS = {
    "func_a": ("core_clk", "rx_clk_a", "apb_clk"),
    "func_b": ("core_clk", "rx_clk_b", "apb_clk"),
    "shift": ("scan_clk",),
}
PROBES = {
    "func_a": "from rx_data[0] from qm_ready from apb_psel to qm_valid to cal_xon[0] to apb_prdata[0]",
    "func_b": "from rx_data[0] from qm_ready from apb_psel to qm_valid to cal_xon[0] to apb_prdata[0]",
    "shift": "from scan_in[0] from rx_data[0] from qm_ready to scan_out[0] to qm_valid to apb_prdata[0]",
}

# Session outputs, with the field count of each record
PHYSICAL_FIELDS = {"die": 2, "ports": 2, "cells": 2, "nets": 1}
TIMING_FIELDS = {"latency": 2, "slack": 2, "port": 3}
READ_FIELDS = {
    "lef": {"size": 2, "pin": 3, "obs": 1, "covered": 1},
    "lib": {"path": 3, "slack": 2},
    "netlist": {"cells": 1, "ports": 1, "supply": 2},
    "pg_netlist": {"cells": 1, "ports": 1, "supply": 2},
    "sdc": {"unannotated": 1, "slack": 2},
    "db": {"design": 1, "cells": 1},
}

# Spacing of a wide M7 wire to its neighbours (um), kept clear around each supply pin in the abstract
M7_WIDE_SPACING = 0.072

# Slack that a written file may move, in ps
SLACK_TOLERANCE = 0.5
# Slack that a port path may move from the block to the model, in ps. The read-back times the model with
# propagated clocks, from the block's clock pin, so an input gains the block's late latency and an output loses its
# early one. Both follow from the mean arrival and the constraints' derates, which only estimate the registers' own
# arrivals: the block times a port against its reference register, the model from the register at the port, and
# the two differ by up to the tree's skew (60 ps at most) and the derates on it (5% of about 350 ps at SS). The
# check is therefore coarse: it catches a lost arc or a latency counted twice or not at all, which moves a path by
# the whole latency (183 ps at least, scan_clk at FF), not a few ps.
MODEL_TOLERANCE = 100.0
LATE_DERATE = 1.05
EARLY_DERATE = 0.95


def probe_clock(mode, port):
    """Return the clock of a probe port's path."""
    if mode == "shift":
        return "scan_clk"
    if port.startswith("rx_"):
        return "rx_clk_a" if mode == "func_a" else "rx_clk_b"
    return "apb_clk" if port.startswith("apb_") else "core_clk"


def paths(out_dir):
    """Return the file of each view under the hand-off folder."""
    out = Path(out_dir)
    views = {
        "gds": out / "gds" / "ilkrx.gds",
        "lef": out / "lef" / "ilkrx.lef",
        "netlist": out / "netlist" / "ilkrx.v",
        "pg_netlist": out / "netlist" / "ilkrx_pg.v",
        "db": out / "db" / "ilkrx.odb",
        "def": out / "db" / "ilkrx.def",
        "manifest": out / "manifest.json",
        "wrapper": out / "check" / "handoff_top.v",
    }
    for corner in CORNERS:
        views[f"spef_{corner}"] = out / "spef" / f"ilkrx_{corner}.spef"
    for mode in MODES:
        views[f"top_{mode}"] = out / "sdc" / f"ilkrx_{mode}_top.sdc"
        for corner in CORNERS:
            views[f"sdc_{mode}_{corner}"] = out / "sdc" / f"ilkrx_{mode}_{corner}.sdc"
            views[f"lib_{mode}_{corner}"] = out / "lib" / f"ilkrx_{mode}_{corner}.lib"
    return views


def replace_first_line(path, header, comment):
    """Put the project's header in place of the writer's own first line."""
    lines = Path(path).read_text().splitlines(keepends=True)
    if not lines:
        raise ViewError(f"{path} is empty")
    if "generated-by" in lines[0]:
        lines = lines[1:]
    Path(path).write_text(comment.format(header) + "\n" + "".join(lines))


def open_supply_pins(path, layer, spacing):
    """Cut the supply pin shapes, with their spacing, out of the abstract's obstruction on their layer.

    The writer covers each used layer with one rectangle, pins included, and a chip router may then refuse to land on
    the pins. The obstruction is split into vertical slabs at the edges of the spaced pins, and each slab is cut
    around the pins that it crosses.
    """
    text = Path(path).read_text()
    pins = []
    for name in ("VDD", "VSS"):
        found = re.search(rf"^  PIN {name}\n(.*?)^  END {name}\n", text, re.S | re.M)
        if not found:
            raise ViewError(f"{path} has no pin {name}")
        current = None
        for line in found.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                current = words[1]
            elif words[:1] == ["RECT"] and current == layer:
                pins.append(tuple(float(word) for word in words[1:5]))
    obstruction = re.search(rf"^(    LAYER {layer} ;\n)     RECT  (\S+) (\S+) (\S+) (\S+) ;\n", text, re.M)
    if not pins or not obstruction:
        raise ViewError(f"{path} has no {layer} supply pins or no single {layer} obstruction")
    x0, y0, x1, y1 = (float(value) for value in obstruction.group(2, 3, 4, 5))
    holes = [(left - spacing, bottom - spacing, right + spacing, top + spacing) for left, bottom, right, top in pins]
    edges = sorted({x0, x1} | {round(value, 4) for hole in holes for value in (hole[0], hole[2]) if x0 < value < x1})
    rects = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((hole[1], hole[3]) for hole in holes if hole[0] < right and hole[2] > left)
        floor = y0
        for bottom, top in spans:
            if bottom > floor:
                rects.append((left, floor, right, bottom))
            floor = max(floor, top)
        if floor < y1:
            rects.append((left, floor, right, y1))
    body = "".join(f"     RECT  {a:.4f} {b:.4f} {c:.4f} {d:.4f} ;\n".replace(".0000", "")
                   for a, b, c, d in rects if c - a > 1e-4 and d - b > 1e-4)
    Path(path).write_text(text[:obstruction.start()] + obstruction.group(1) + body + text[obstruction.end():])
    return len(pins)


def single(records, kind, where):
    """Return the words of the one record of a kind."""
    found = [words for record_kind, words in records if record_kind == kind]
    if len(found) != 1:
        raise ViewError(f"{where}: {len(found)} '{kind}' records, not one")
    return found[0]


def port_widths(netlist):
    """Return {port: (msb, lsb) or None} from the module header of a netlist."""
    widths = {}
    text = Path(netlist).read_text()
    body = text[text.index("module ilkrx"):text.index("endmodule")]
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        widths[match.group(5)] = (int(match.group(3)), int(match.group(4))) if match.group(2) else None
    if not widths:
        raise ViewError(f"{netlist}: no port declarations")
    return widths, body


def write_wrapper(netlist, wrapper):
    """Write a top that holds only the block, every port passed through."""
    widths, body = port_widths(netlist)
    lines = ["// Read-back top of the timing views, written by scripts/handoff.py", ""]
    lines.append(f"module handoff_top ({', '.join(widths)});")
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", body, re.M):
        lines.append(f"  {match.group(1)} {match.group(2) or ''}{match.group(3)};")
    lines.append("")
    lines.append("  ilkrx u_block (" + ",\n    ".join(f".{port}({port})" for port in widths) + ");")
    lines.append("endmodule")
    Path(wrapper).parent.mkdir(parents=True, exist_ok=True)
    Path(wrapper).write_text("\n".join(lines) + "\n")


def port_groups(ports, widths):
    """Return port patterns that cover the ports, with a whole bus as NAME[*]."""
    bits = {}
    singles = []
    for port in ports:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        if match:
            bits.setdefault(match.group(1), set()).add(int(match.group(2)))
        else:
            singles.append(port)
    patterns = sorted(singles)
    for bus, found in sorted(bits.items()):
        width = widths.get(bus)
        if width and found == set(range(min(width), max(width) + 1)):
            patterns.append(f"{bus}[*]")
        else:
            patterns += [f"{bus}[{bit}]" for bit in sorted(found)]
    return patterns


def write_top_sdc(mode, written_sdc, latencies, widths, target, header):
    """Write the short constraints of the block's boundary for the top."""
    text = re.sub(r"\\\n\s*", " ", Path(written_sdc).read_text())
    clocks = RUNNING_CLOCKS[mode]
    lines = [f"# Fafnir-ILKRX clocks, latencies and port budgets for the top, mode {mode}", f"# {header}", ""]

    # Clocks
    lines.append("# Clocks")
    for clock in clocks:
        match = re.search(r"^create_clock -name " + clock + r" -period ([\d.]+) .*$", text, re.M)
        if not match:
            raise ViewError(f"{written_sdc}: no clock {clock}")
        lines.append(f"create_clock -name {clock} -period {float(match.group(1)):g} [get_ports {clock}]")
        for kind in ("setup", "hold"):
            uncertainty = re.search(r"^set_clock_uncertainty -" + kind + r" ([\d.]+) (?:\[get_clocks \{)?" + clock
                                    + r"\b", text, re.M)
            if not uncertainty:
                raise ViewError(f"{written_sdc}: no {kind} uncertainty on {clock}")
            lines.append(f"set_clock_uncertainty -{kind} {float(uncertainty.group(1)):g} [get_clocks {clock}]")
    lines.append("")

    # Latencies of both corners
    lines.append("# Block insertion, the mean clock arrival at the port registers (ps)")
    lines.append("# The timing views already hold it. Balance the neighbours' registers to it, and keep it off the")
    lines.append("# block's own clock pins. Set ilkrx_corner to fast for the fast corner.")
    entries = []
    for corner in CORNERS:
        values = " ".join(f"{clock} {latencies[corner][clock]:.1f}" for clock in clocks)
        entries.append(f"{corner} {{{values}}}")
    lines.append(f"set ilkrx_latency {{{' '.join(entries)}}}")
    lines.append("set ilkrx_corner [expr {[info exists ::ilkrx_corner] ? $::ilkrx_corner : \"slow\"}]")
    lines.append("dict for {clock latency} [dict get $ilkrx_latency $ilkrx_corner] {")
    lines.append("  set_clock_latency $latency [get_clocks $clock]")
    lines.append("}")
    lines.append("")

    # Port budgets, grouped by clock, bound and value
    budgets = {}
    pattern = re.compile(r"^(set_input_delay|set_output_delay) ([\d.-]+) -clock \[get_clocks \{?(\w+)\}?\] "
                         r"(?:-(min|max) )?-add_delay(?: -reference_pin \[get_pins \{[^}]+\}\])? \[get_ports \{?([^{}]+?)\}?\]$")
    for line in text.splitlines():
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = pattern.match(line)
        if not match:
            raise ViewError(f"{written_sdc}: unparsed line '{line}'")
        command, value, clock, bound, port = match.groups()
        if clock not in clocks:
            continue
        budgets.setdefault((command, clock, bound or "", float(value)), []).append(port)
    if not budgets:
        raise ViewError(f"{written_sdc}: no port budgets")
    lines.append("# Port budgets, counted from the clock at the block's registers")
    for (command, clock, bound, value), ports in sorted(budgets.items()):
        for group in port_groups(ports, widths):
            bound_option = f" -{bound}" if bound else ""
            lines.append(f"{command} -clock {clock}{bound_option} {value:g} [get_ports {{{group}}}]")
    lines.append("")

    # Loads
    loads = sorted(set(re.findall(r"^set_load -pin_load ([\d.]+) \[get_ports", text, re.M)))
    if len(loads) != 1:
        raise ViewError(f"{written_sdc}: output loads {loads}, not one value")
    lines.append("# Output load that the budgets assume (fF)")
    lines.append(f"set_load {float(loads[0]):g} [all_outputs]")
    lines.append("")

    # Test controls and reset bounds
    lines.append("# Test controls and reset bounds")
    kept = 0
    for line in text.splitlines():
        if (line.startswith("set_case_analysis") and "[get_ports" in line) or \
           (line.startswith(("set_max_delay", "set_false_path")) and "[get_ports" in line and "get_clocks" not in line):
            lines.append(line)
            kept += 1
    if not kept:
        raise ViewError(f"{written_sdc}: no test controls or reset bounds")
    Path(target).write_text("\n".join(lines) + "\n")


def check_gds(path, manifest):
    """Read the GDS and hold its top cell to the die."""
    import klayout.db as kdb
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        return [f"gds: {path} cannot be read ({str(error).splitlines()[0]})"]
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["ilkrx"]:
        return [f"gds: top cells {tops}, not ilkrx alone"]
    box = layout.top_cell().dbbox()
    width, height = manifest["die"]
    if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
        return [f"gds: outline {box} reaches beyond the die {width} x {height}"]
    if box.width() * box.height() < 0.99 * width * height:
        return [f"gds: outline {box} covers less than the die {width} x {height}"]
    print(f"handoff: gds top cell ilkrx, {box.width():.3f} x {box.height():.3f} um")
    return []


def check_lef(output, manifest):
    """Hold the abstract to the die, the ports and the grid."""
    records = read_records(output, READ_FIELDS["lef"])
    failures = []
    width, height = (float(value) for value in single(records, "size", "lef"))
    if abs(width - manifest["die"][0]) > 0.001 or abs(height - manifest["die"][1]) > 0.001:
        failures.append(f"lef: size {width} x {height}, not the die {manifest['die'][0]} x {manifest['die'][1]}")
    pins = [words for kind, words in records if kind == "pin"]
    signals = [words for words in pins if words[1] not in ("POWER", "GROUND")]
    if len(signals) != manifest["ports"][0]:
        failures.append(f"lef: {len(signals)} signal pins, not {manifest['ports'][0]}")
    for name, _kind, layers in signals:
        if layers not in ("M4", "M5"):
            failures.append(f"lef: pin {name} on {layers}, not on M4 or M5 alone")
    supplies = {name: (kind, layers) for name, kind, layers in pins if kind in ("POWER", "GROUND")}
    if supplies != {"VDD": ("POWER", "M7"), "VSS": ("GROUND", "M7")}:
        failures.append(f"lef: supply pins {supplies}, not VDD and VSS on M7 alone")
    blocked = set(single(records, "obs", "lef")[0].split(","))
    missing = [f"M{level}" for level in range(1, 8) if f"M{level}" not in blocked]
    if missing:
        failures.append(f"lef: no obstruction on {', '.join(missing)}")
    covered = int(single(records, "covered", "lef")[0])
    if covered:
        failures.append(f"lef: {covered} supply pin shapes lie under an obstruction of their layer")
    closed = sorted(blocked & {"M8", "M9"})
    if closed:
        failures.append(f"lef: obstruction on {', '.join(closed)}, which the chip grid needs")
    if not failures:
        print(f"handoff: lef {width} x {height} um, {len(signals)} signal pins, VDD and VSS on M7, "
              f"obstructions on M1 to M7 but over the supply pins, M8 and M9 open")
    return failures


def check_lib(output, name, block_slacks, latencies, mode):
    """Require a timed path through each probe port of the model, with the block's slack."""
    records = read_records(output, READ_FIELDS["lib"])
    failures = []
    found = []
    for kind, words in records:
        if kind != "path":
            continue
        direction, port, slack = words
        if slack == "none":
            failures.append(f"{name}: no path {direction} {port}")
            continue
        value = float(slack)
        if not math.isfinite(value):
            failures.append(f"{name}: path {direction} {port} has no slack")
            continue
        block = block_slacks.get(f"{direction} {port}")
        if block is None:
            failures.append(f"{name}: no slack of the block {direction} {port}")
            continue
        latency = latencies[probe_clock(mode, port)]
        expected = block + LATE_DERATE * latency if direction == "from" else block - EARLY_DERATE * latency
        if abs(value - expected) > MODEL_TOLERANCE:
            failures.append(f"{name}: path {direction} {port} has {value:.1f} ps through the model, against "
                            f"{expected:.1f} from the block's {block:.1f} and latency {latency:.1f}")
            continue
        found.append(f"{direction} {port} {value:.1f} ({expected:.1f})")
    if not found and not failures:
        failures.append(f"{name}: no path was timed")
    if not failures:
        print(f"handoff: {name} slack through the model (expected from the block), ps: {', '.join(found)}")
    return failures


def check_netlist(output, manifest, kind):
    """Hold a linked netlist to the database's cells and ports."""
    records = read_records(output, READ_FIELDS[kind])
    cells = int(single(records, "cells", kind)[0])
    ports = int(single(records, "ports", kind)[0])
    supplies = {words[0]: int(words[1]) for record, words in records if record == "supply"}
    expected = manifest["cells"][0] if kind == "pg_netlist" else manifest["cells"][1]
    failures = []
    if cells != expected:
        failures.append(f"{kind}: {cells} cells, not {expected}")
    # Supplies are ports of the netlist that holds them
    expected_ports = sum(manifest["ports"]) if kind == "pg_netlist" else manifest["ports"][0]
    if ports != expected_ports:
        failures.append(f"{kind}: {ports} ports, not {expected_ports}")
    if kind == "pg_netlist" and min(supplies.get("VDD", 0), supplies.get("VSS", 0)) < manifest["cells"][1]:
        failures.append(f"{kind}: supply pins connected {supplies}, fewer than the {manifest['cells'][1]} logic cells")
    if not failures:
        print(f"handoff: {kind} links with {cells} cells and {ports} ports")
    return failures


def check_sdc(output, manifest, mode, corner):
    """Require every driver annotated and the slacks of the session that wrote the views."""
    records = read_records(output, READ_FIELDS["sdc"])
    failures = []
    unannotated = int(single(records, "unannotated", "sdc")[0])
    if unannotated:
        failures.append(f"sdc {mode} {corner}: {unannotated} drivers without parasitics")
    for kind, words in records:
        if kind != "slack":
            continue
        check, value = words[0], float(words[1])
        expected = manifest["slack"][mode][corner][check]
        if not abs(value - expected) <= SLACK_TOLERANCE:
            failures.append(f"sdc {mode} {corner}: {check} slack {value:.3f} ps, not {expected:.3f} as signed off")
    if not failures:
        print(f"handoff: sdc {mode} {corner} gives the slacks as written, all drivers annotated")
    return failures


def check_db(output, manifest):
    """Hold the database copy to the design and its cells."""
    records = read_records(output, READ_FIELDS["db"])
    design = single(records, "design", "db")[0]
    cells = int(single(records, "cells", "db")[0])
    if design != "ilkrx" or cells != manifest["cells"][0]:
        return [f"db: design {design} with {cells} cells, not ilkrx with {manifest['cells'][0]}"]
    print(f"handoff: db holds ilkrx with {cells} cells")
    return []


def read_back(args, views, manifest, kinds):
    """Read each view back in a session of its own, and return the failures."""
    sessions = {}
    files = {}
    for kind in kinds:
        if kind in ("lef", "netlist", "pg_netlist", "db"):
            sessions[f"read_{kind}"] = {"HANDOFF_STEP": kind, "HANDOFF_FILE": str(views[kind]),
                                        "HANDOFF_TECH_LEF": args.lefs.split()[0]}
            files[f"read_{kind}"] = kind
        elif kind.startswith("lib_"):
            mode, corner = kind[4:].rsplit("_", 1)
            sessions[f"read_{kind}"] = {"HANDOFF_STEP": "lib", "HANDOFF_FILE": str(views[kind]),
                                        "HANDOFF_WRAPPER": str(views["wrapper"]),
                                        "HANDOFF_TOP_SDC": str(views[f"top_{mode}"]),
                                        "HANDOFF_CORNER": corner, "HANDOFF_PROBES": PROBES[mode]}
        elif kind.startswith("sdc_"):
            mode, corner = kind[4:].rsplit("_", 1)
            libraries = {"slow": args.slow_libs, "fast": args.fast_libs}[corner]
            sessions[f"read_{kind}"] = {"HANDOFF_STEP": "sdc", "HANDOFF_FILE": str(views[kind]),
                                        "VIEWS_LIBS": libraries, "VIEWS_SPEF": str(views[f"spef_{corner}"])}
    outputs = run_sessions(args, "handoff_read.tcl", sessions, "handoff") if sessions else {}

    failures = []
    if "gds" in kinds:
        failures += check_gds(views["gds"], manifest)
    for name in sessions:
        kind = name[len("read_"):]
        if kind == "lef":
            failures += check_lef(outputs[name], manifest)
        elif kind in ("netlist", "pg_netlist"):
            failures += check_netlist(outputs[name], manifest, kind)
        elif kind == "db":
            failures += check_db(outputs[name], manifest)
        elif kind.startswith("lib_"):
            mode, corner = kind[4:].rsplit("_", 1)
            failures += check_lib(outputs[name], views[kind].name, manifest["port_slack"][mode][corner],
                                  manifest["latency"][mode][corner], mode)
        elif kind.startswith("sdc_"):
            mode, corner = kind[4:].rsplit("_", 1)
            failures += check_sdc(outputs[name], manifest, mode, corner)
    return failures


def build(args, views):
    """Write every view from the routed database."""
    for view in views.values():
        view.parent.mkdir(parents=True, exist_ok=True)
    header = f"written by scripts/handoff.py (make handoff) from the routed database of {args.source}"

    # Copy the GDS and the database
    shutil.copyfile(args.gds, views["gds"])
    shutil.copyfile(args.db, views["db"])
    shutil.copyfile(Path(args.db).with_suffix(".def"), views["def"])
    print("handoff: GDS, database and DEF copied")

    # Write the abstract, the netlists and the parasitics
    physical = {"HANDOFF_STEP": "physical", "HANDOFF_LEF": str(views["lef"].resolve()),
                "HANDOFF_NETLIST": str(views["netlist"].resolve()),
                "HANDOFF_PG_NETLIST": str(views["pg_netlist"].resolve()),
                "HANDOFF_SPEFS": " ".join(str(views[f"spef_{corner}"].resolve()) for corner in CORNERS),
                "VIEWS_SET_RC": args.set_rc, "VIEWS_RCX_RULES": args.rcx_rules}
    output = run_sessions(args, "handoff_write.tcl", {"physical": physical}, "handoff")["physical"]
    records = read_records(output, PHYSICAL_FIELDS)
    manifest = {
        "source": args.source,
        "die": [float(value) for value in single(records, "die", "physical")],
        "ports": [int(value) for value in single(records, "ports", "physical")],
        "cells": [int(value) for value in single(records, "cells", "physical")],
        "nets": int(single(records, "nets", "physical")[0]),
    }
    replace_first_line(views["lef"], f"Fafnir-ILKRX block abstract, {header}", "# {}")
    opened = open_supply_pins(views["lef"], "M7", M7_WIDE_SPACING)
    print(f"handoff: {opened} supply pin shapes cut out of the M7 obstruction")

    # Write the timing models and the constraints, one session a corner
    sessions = {}
    for mode in MODES:
        for corner in CORNERS:
            libraries = {"slow": args.slow_libs, "fast": args.fast_libs}[corner]
            sessions[f"timing_{mode}_{corner}"] = {
                "HANDOFF_STEP": "timing", "VIEWS_MODE": mode, "VIEWS_CORNER": corner,
                "VIEWS_SDC": f"constraints/{mode}.sdc", "VIEWS_LIBS": libraries, "VIEWS_SET_RC": args.set_rc,
                "VIEWS_SPEF": str(views[f"spef_{corner}"].resolve()),
                "HANDOFF_LIB": str(views[f"lib_{mode}_{corner}"].resolve()), "HANDOFF_PROBES": PROBES[mode],
                "HANDOFF_SDC": str(views["manifest"].parent.resolve() / "check" / f"written_{mode}_{corner}.sdc")}
    outputs = run_sessions(args, "handoff_write.tcl", sessions, "handoff")
    latencies = {}
    manifest["slack"] = {}
    for name, settings in sessions.items():
        mode, corner = settings["VIEWS_MODE"], settings["VIEWS_CORNER"]
        records = read_records(outputs[name], TIMING_FIELDS)
        latencies.setdefault(mode, {})[corner] = {words[0]: float(words[1]) for kind, words in records
                                                  if kind == "latency"}
        manifest["slack"].setdefault(mode, {})[corner] = {words[0]: float(words[1]) for kind, words in records
                                                          if kind == "slack"}
        manifest.setdefault("port_slack", {}).setdefault(mode, {})[corner] = {
            f"{words[0]} {words[1]}": float(words[2]) for kind, words in records if kind == "port"}
        replace_first_line(settings["HANDOFF_LIB"], f"Fafnir-ILKRX timing model, mode {mode}, {corner} corner, "
                           f"{header}", "/* {} */")
    manifest["latency"] = latencies

    # Keep each session's constraints, whose reference pins follow the corner, and write the top's
    widths, _ = port_widths(views["netlist"])
    for mode in MODES:
        for corner in CORNERS:
            written = views["manifest"].parent / "check" / f"written_{mode}_{corner}.sdc"
            replace_first_line(written, f"Fafnir-ILKRX constraints, mode {mode}, {corner} corner, as signed off, "
                               f"{header}", "# {}")
            shutil.copyfile(written, views[f"sdc_{mode}_{corner}"])
        write_top_sdc(mode, views[f"sdc_{mode}_slow"], latencies[mode], widths, views[f"top_{mode}"], header)
    write_wrapper(views["netlist"], views["wrapper"])
    views["manifest"].write_text(json.dumps(manifest, indent=1) + "\n")
    print(f"handoff: every view written to {views['manifest'].parent}")
    return manifest


def main():
    parser = argparse.ArgumentParser()
    add_session_arguments(parser)
    add_timing_arguments(parser)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--source", default="an unnamed commit")
    parser.add_argument("--check", nargs="*", default=None,
                        help="only read back these views (KIND or KIND=FILE) against the manifest of the last build")
    args = parser.parse_args()
    views = paths(args.out_dir)
    kinds = ["gds", "lef", "netlist", "pg_netlist", "db"] + \
        [f"lib_{mode}_{corner}" for mode in MODES for corner in CORNERS] + \
        [f"sdc_{mode}_{corner}" for mode in MODES for corner in CORNERS]

    try:
        if args.check is None:
            manifest = build(args, views)
        else:
            manifest = json.loads(views["manifest"].read_text())
            kinds = []
            for item in args.check:
                kind, _, file = item.partition("=")
                # A SPEF is read through the func_a constraints, and a top file with the slow model of its mode
                if kind.startswith("spef_"):
                    view, read = kind, f"sdc_func_a_{kind[5:]}"
                elif kind.startswith("top_"):
                    view, read = kind, f"lib_{kind[4:]}_slow"
                else:
                    view, read = kind, kind
                if view not in views:
                    raise ViewError(f"unknown view {kind}")
                if file:
                    views[view] = Path(file)
                kinds.append(read)
        failures = read_back(args, views, manifest, kinds)
    except (OSError, ValueError, KeyError, ViewError) as error:
        print(f"handoff: FAIL, {error}")
        return 1
    for failure in failures:
        print(f"  FAIL {failure}")
    print(f"handoff: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
