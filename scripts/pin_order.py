#!/usr/bin/env python3
"""Pin order of the routed block."""

import argparse
import math
import re
import sys
from collections import Counter

from check_floorplan import PIN_SIDES

EDGES = ["west", "east", "north", "south"]
EDGE_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
# The edge of each port group is the one that the floorplan check holds the placed design to
EDGE_GROUPS = PIN_SIDES
EDGE_TITLES = {
    "west": "West edge, PCS rx bundle",
    "east": "East edge, queue manager",
    "north": "North edge, calendar",
    "south": "South edge, APB, clocks, resets and scan",
}
SUPPLY_USES = {"POWER", "GROUND"}
BUFFER_MACRO = re.compile(r"u_elastic_buffer\.g_macro\\\[(\d+)\\\]")
BANK_MACRO = re.compile(r"u_linked_list\.g_bank\\\[(\d+)\\\]")

# DEF orientations as (x, y) to (x', y')
ORIENTS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}

PIN_START = re.compile(
    r"^\s*- (\S+) \+ NET (\S+)( \+ SPECIAL)?( \+ DIRECTION (\w+))?( \+ USE (\w+))?\s*(;)?\s*$")
PIN_PORT = re.compile(r"^\s*\+ PORT\s*$")
PIN_LAYER = re.compile(
    r"^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*(;)?\s*$")
PIN_PLACE = re.compile(r"^\s*\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)\s*(;)?\s*$")


class Stop(Exception):
    pass


def fail_now(message):
    raise Stop(message)


def clog2(value):
    return math.ceil(math.log2(value)) if value > 1 else 0


def evaluate(expression, names):
    # Translate $clog2 and the conditional, the only forms the top header uses
    text = expression.replace("$clog2", "clog2").replace("/", "//")
    ternary = re.match(r"^(.*?)\?(.*):(.*)$", text)
    if ternary:
        text = f"({ternary.group(2)}) if ({ternary.group(1)}) else ({ternary.group(3)})"
    return int(eval(text, {"__builtins__": {}, "clog2": clog2}, dict(names)))


def read_rtl_ports(path, top, overrides):
    """Bit names of every port of the top module, in declaration order."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"\bmodule\s+{top}\s*#\((.*?)\)\s*\((.*?)\);", text, re.S)
    if not match:
        fail_now(f"FAIL rtl: no header of module {top} in {path}")
    names = {}
    for line in match.group(1).splitlines():
        found = re.match(r"\s*(?:parameter|localparam)\s+(?:int\s+)?(\w+)\s*=\s*(.*?)\s*,?\s*$", line)
        if found:
            names[found.group(1)] = evaluate(found.group(2), names)
            if found.group(1) in overrides:
                names[found.group(1)] = overrides[found.group(1)]
    ports = []
    for line in match.group(2).splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        found = re.match(r"(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[([^\]:]+):([^\]]+)\])?\s*(\w+)\s*,?$",
                         line)
        if not found:
            fail_now(f"FAIL rtl: cannot read the port line '{line}' in {path}")
        name = found.group(4)
        if found.group(2) is None:
            ports.append(name)
            continue
        ends = sorted((evaluate(found.group(2), names), evaluate(found.group(3), names)))
        ports.extend(f"{name}[{bit}]" for bit in range(ends[0], ends[1] + 1))
    return ports


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def transform(orient, x, y):
    if orient not in ORIENTS:
        fail_now(f"FAIL parse: unknown orientation {orient}")
    return ORIENTS[orient](x, y)


def read_def(path):
    """Header, rows, tracks, macros and pins of a DEF, up to END PINS."""
    design = {"units": None, "die": None, "rows": [], "tracks": {}, "macros": [], "pins": [],
              "pin_count": None}
    section = None
    pin = None
    port = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            # Read one pin statement after another, and stop at any line of another form
            if section == "PINS":
                if words[:2] == ["END", "PINS"]:
                    if pin is not None:
                        fail_now(f"FAIL parse: line {number}: pin {pin['name']} has no closing ';'")
                    return design
                if pin is None:
                    found = PIN_START.match(line)
                    if not found:
                        fail_now(f"FAIL parse: line {number}: {line.strip()}")
                    pin = {"name": found.group(1), "net": found.group(2), "special": bool(found.group(3)),
                           "direction": found.group(5), "use": found.group(7) or "SIGNAL", "ports": [],
                           "line": number}
                    port = None
                    if found.group(8):
                        design["pins"].append(pin)
                        pin = None
                    continue
                found = PIN_PORT.match(line)
                if found:
                    port = {"shapes": [], "place": None}
                    pin["ports"].append(port)
                    continue
                found = PIN_LAYER.match(line) or PIN_PLACE.match(line)
                if not found:
                    fail_now(f"FAIL parse: line {number}: {line.strip()}")
                if port is None:
                    port = {"shapes": [], "place": None}
                    pin["ports"].append(port)
                if found.re is PIN_LAYER:
                    port["shapes"].append((found.group(1), *map(int, found.group(2, 3, 4, 5))))
                else:
                    port["place"] = (found.group(1), int(found.group(2)), int(found.group(3)), found.group(4))
                if found.groups()[-1]:
                    design["pins"].append(pin)
                    pin = None
                    port = None
                continue
            # Keep only the macros of the components
            if section == "COMPONENTS":
                if words[:2] == ["END", "COMPONENTS"]:
                    section = None
                    continue
                found = re.match(r"^\s*- (\S+) (fake\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if found:
                    design["macros"].append({"name": found.group(1), "master": found.group(2),
                                             "x": int(found.group(3)), "y": int(found.group(4)),
                                             "orient": found.group(5)})
                continue
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    fail_now(f"FAIL parse: line {number}: the die is no rectangle")
                design["die"] = tuple(numbers)
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4])))
            elif words[0] == "TRACKS":
                design["tracks"][(words[8], words[1])] = int(words[6])
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
            elif words[0] == "PINS":
                section = "PINS"
                design["pin_count"] = int(words[1])
    fail_now(f"FAIL parse: no END PINS in {path}")


def edge_of(name):
    for pattern, edge in EDGE_GROUPS:
        if re.match(pattern, name):
            return edge
    return None


def bus_bits(ports, name):
    bits = [port for port in ports if re.fullmatch(rf"{name}\[\d+\]", port)]
    if not bits and name in ports:
        return [name]
    return sorted(bits, key=lambda port: int(port.split("[")[1][:-1]))


def buffer_centres(boxes):
    """Middle height of each elastic-buffer macro, by the word that it stores."""
    centres = {}
    for name, box in boxes.items():
        found = BUFFER_MACRO.match(name)
        if found:
            centres[int(found.group(1))] = (box[1] + box[3]) / 2
    return centres


def planned_order(ports, boxes):
    """Order of every edge as the flow's pin placement writes it, west and east north first."""
    bus = lambda name: bus_bits(ports, name)
    rx_data = bus("rx_data")
    qm_data = bus("qm_data")
    scan_in = bus("scan_in")
    scan_out = bus("scan_out")
    rx_clocks = ["rx_clk_a", "rx_clk_b", "rx_rst_n", "rx_valid"]
    qm_controls = ["qm_valid", "qm_ready", "qm_sop", "qm_eop", "qm_err"]
    apb = ["apb_clk", "apb_rst_n", "apb_psel", "apb_penable", "apb_pwrite"] + bus("apb_paddr") \
        + bus("apb_pwdata") + bus("apb_pstrb") + bus("apb_prdata") + ["apb_pready", "apb_pslverr", "apb_irq"]
    core = ["core_clk", "core_rst_n", "scan_clk", "scan_mode", "scan_en"]
    # Each rx word is level with its elastic-buffer macro, and the rx clocks lie between words 6 and 2
    centres = buffer_centres(boxes)
    west = [(centres[word], f"rx_data, word {word}", rx_data[64 * word:64 * word + 64]) for word in range(8)]
    west.append((centres[8], "rx_ctrl and rx_err", bus("rx_ctrl") + bus("rx_err")))
    west.append(((centres[6] + centres[2]) / 2, "rx clocks, reset and valid", rx_clocks))
    groups = {
        "west": [(label, names) for _, label, names in sorted(west, key=lambda group: -group[0])],
        "east": [
            ("qm_data, second cell", qm_data[256:][::-1]),
            ("qm controls", qm_controls),
            ("qm_chan and qm_bytes", bus("qm_chan") + bus("qm_bytes")),
            ("qm_data, first cell", qm_data[:256][::-1]),
        ],
        "north": [
            ("cal_xon", bus("cal_xon")),
            ("cal_slot", bus("cal_slot")),
        ],
        "south": [
            ("scan chains 0 and 1", [bit for chain in (0, 1) for bit in (scan_in[chain], scan_out[chain])]),
            ("APB", apb),
            ("core and scan clocks, core reset, scan controls", core),
            (f"scan chains 2 to {len(scan_in) - 1}",
             [bit for chain in range(2, len(scan_in)) for bit in (scan_in[chain], scan_out[chain])]),
        ],
    }
    return groups


def um(value, units):
    return f"{value / units:.3f}"


def table(headers, rows):
    columns = list(zip(headers, *rows)) if rows else [[header] for header in headers]
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def heading(text, mark):
    return [text, mark * len(text), ""]


class Checker:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)
        print(message)


def place_pins(design, checker):
    """Centre, box, layer and edge of every signal pin."""
    x0, y0, x1, y1 = design["die"]
    placed = []
    for pin in design["pins"]:
        if pin["use"] in SUPPLY_USES:
            continue
        name = pin["name"]
        if len(pin["ports"]) != 1:
            checker.fail(f"FAIL ports: pin {name} has {len(pin['ports'])} ports, one is expected")
            continue
        port = pin["ports"][0]
        if port["place"] is None or not port["shapes"]:
            checker.fail(f"FAIL boundary: pin {name} is not placed")
            continue
        _, px, py, orient = port["place"]
        corners = []
        layers = set()
        for layer, ax, ay, bx, by in port["shapes"]:
            layers.add(layer)
            for cx, cy in ((ax, ay), (bx, by)):
                tx, ty = transform(orient, cx, cy)
                corners.append((px + tx, py + ty))
        box = (min(c[0] for c in corners), min(c[1] for c in corners),
               max(c[0] for c in corners), max(c[1] for c in corners))
        touched = []
        if box[0] >= x0 and box[1] >= y0 and box[2] <= x1 and box[3] <= y1:
            touched = [edge for edge, hit in (("west", box[0] == x0), ("east", box[2] == x1),
                                              ("south", box[1] == y0), ("north", box[3] == y1)) if hit]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if not touched:
            checker.fail(f"FAIL boundary: pin {name} at ({um(centre[0], design['units'])}, "
                         f"{um(centre[1], design['units'])}) is not on the die boundary")
            continue
        group = edge_of(name)
        if group is None:
            checker.fail(f"FAIL edge: pin {name} belongs to no edge group")
            continue
        if group not in touched:
            checker.fail(f"FAIL edge: pin {name} is on the {' and '.join(touched)} edge, its group is {group}")
            continue
        layer = "+".join(sorted(layers))
        if layer != EDGE_LAYERS[group]:
            checker.fail(f"FAIL layer: pin {name} is on {layer}, the {group} edge uses {EDGE_LAYERS[group]}")
        placed.append({"name": name, "edge": group, "layer": layer, "box": box, "centre": centre})
    return placed


def sort_edges(placed):
    edges = {edge: [pin for pin in placed if pin["edge"] == edge] for edge in EDGES}
    for edge in ("west", "east"):
        edges[edge].sort(key=lambda pin: -pin["centre"][1])
    for edge in ("north", "south"):
        edges[edge].sort(key=lambda pin: pin["centre"][0])
    return edges


def check_spacing(design, edges, groups, checker):
    """Overlap and pitch of each edge, with a tolerance of one track of its layer.

    The rx groups on the west edge each have a pitch of their own, so the gaps between groups are not held to it.
    """
    units = design["units"]
    pitches = {}
    for edge, pins in edges.items():
        if len(pins) < 2:
            continue
        axis = 1 if edge in ("west", "east") else 0
        direction = "Y" if axis else "X"
        along = [pin["centre"][axis] for pin in pins]
        if edge in ("west", "east"):
            along = [-value for value in along]
        for before, after in zip(pins, pins[1:]):
            if edge in ("west", "east"):
                overlap = after["box"][3] >= before["box"][1]
            else:
                overlap = after["box"][0] <= before["box"][2]
            if overlap:
                checker.fail(f"FAIL overlap: pins {before['name']} and {after['name']} overlap on the {edge} edge")
        layer = EDGE_LAYERS[edge]
        track = design["tracks"].get((layer, direction))
        if track is None:
            checker.fail(f"FAIL pitch: no {direction} tracks of {layer} in the DEF")
            continue
        group_of = {name: label for label, names in groups[edge] for name in names}
        runs = {}
        for index, (before, after) in enumerate(zip(pins, pins[1:])):
            if edge == "west" and group_of.get(before["name"]) != group_of.get(after["name"]):
                continue
            runs.setdefault(group_of.get(before["name"]) if edge == "west" else edge, []).append(
                (along[index + 1] - along[index], before["name"], after["name"]))
        gaps = []
        for run_gaps in runs.values():
            pitch = sum(gap for gap, _, _ in run_gaps) / len(run_gaps)
            for gap, first, second in run_gaps:
                if abs(gap - pitch) > track:
                    checker.fail(f"FAIL pitch: the {edge} edge has a gap of {um(gap, units)} um between {first} "
                                 f"and {second}, its mean pitch is {um(pitch, units)} um and one track is "
                                 f"{um(track, units)} um")
            gaps += [gap for gap, _, _ in run_gaps]
        if not gaps:
            checker.fail(f"FAIL pitch: no two pins of one group on the {edge} edge")
            continue
        pitches[edge] = {"pitch": sum(gaps) / len(gaps), "low": min(gaps), "high": max(gaps), "track": track,
                         "span": along[-1] - along[0]}
    return pitches


def check_ports(design, expected, checker):
    counts = Counter(pin["name"] for pin in design["pins"] if pin["use"] not in SUPPLY_USES)
    for name in expected:
        if name not in counts:
            checker.fail(f"FAIL missing: port {name} is not in the DEF")
    for name, count in counts.items():
        if count > 1:
            checker.fail(f"FAIL duplicate: port {name} appears {count} times in the DEF")
        if name not in expected:
            checker.fail(f"FAIL unknown: pin {name} is no port of the RTL")
    if design["pin_count"] != len(design["pins"]):
        checker.fail(f"FAIL count: the PINS header gives {design['pin_count']} pins, the section holds "
                     f"{len(design['pins'])}")


def check_order(edges, groups, checker):
    for edge in EDGES:
        planned = [name for _, names in groups[edge] for name in names]
        found = [pin["name"] for pin in edges[edge]]
        if found == planned:
            continue
        for index, (have, want) in enumerate(zip(found, planned)):
            if have != want:
                checker.fail(f"FAIL order: the {edge} edge has {have} at position {index + 1}, the flow places "
                             f"{want} there")
                break
        else:
            checker.fail(f"FAIL order: the {edge} edge has {len(found)} pins, the flow places {len(planned)}")


def macro_boxes(design, sizes, checker):
    units = design["units"]
    boxes = {}
    for macro in design["macros"]:
        if not (BUFFER_MACRO.match(macro["name"]) or BANK_MACRO.match(macro["name"])):
            continue
        if macro["master"] not in sizes:
            checker.fail(f"FAIL macro: no LEF size for {macro['master']}")
            continue
        width, height = (round(value * units) for value in sizes[macro["master"]])
        if macro["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[macro["name"]] = (macro["x"], macro["y"], macro["x"] + width, macro["y"] + height)
    return boxes


def group_rows(edge, groups, edges, units):
    """Positions and coordinate range of each group along one edge."""
    position = {pin["name"]: index + 1 for index, pin in enumerate(edges[edge])}
    centre = {pin["name"]: pin["centre"] for pin in edges[edge]}
    axis = 1 if edge in ("west", "east") else 0
    rows = []
    for label, names in groups[edge]:
        rows.append((label, f"{position[names[0]]} to {position[names[-1]]}", names[0], names[-1],
                     um(centre[names[0]][axis], units), um(centre[names[-1]][axis], units)))
    return rows


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def describe_west(design, edges, groups, boxes, core):
    units = design["units"]
    centre = {pin["name"]: pin["centre"][1] for pin in edges["west"]}
    lines = [
        "The west edge carries the PCS rx bundle on M4. Each 64-bit word of rx_data enters level with the "
        "elastic-buffer macro that stores it, and the control and error flags enter level with macro 8. The "
        "macros stand in two columns whose rows are offset by half a row, so the words interleave from north to "
        "south. Within a word, bit 0 is at the north end. The rx clocks, the rx reset and rx_valid enter between "
        "word 6 and word 2.",
        "",
    ]
    lines += table(["Group", "Positions", "First pin", "Last pin", "First y (um)", "Last y (um)"],
                   group_rows("west", groups, edges, units))
    lines.append("")

    macros = {}
    for name, box in boxes.items():
        found = BUFFER_MACRO.match(name)
        if found:
            macros[int(found.group(1))] = box
    split = (min(box[0] for box in macros.values()) + max(box[0] for box in macros.values())) / 2
    rows = []
    apart = []
    for word in range(9):
        if word < 8:
            names = [f"rx_data[{64 * word + bit}]" for bit in range(64)]
            label = f"{word} (rx_data[{64 * word + 63}:{64 * word}])"
        else:
            names = [name for name in centre if name.startswith(("rx_ctrl", "rx_err"))]
            label = "8 (rx_ctrl, rx_err)"
        low = min(centre[name] for name in names)
        high = max(centre[name] for name in names)
        box = macros[word]
        shared = overlap(low, high, box[1], box[3])
        if shared < high - low:
            apart.append(word)
        offset = (low + high) / 2 - (box[1] + box[3]) / 2
        rows.append((label, f"{um(high, units)} to {um(low, units)}", "west" if box[0] < split else "east",
                     f"{um(box[3], units)} to {um(box[1], units)}", um(max(shared, 0), units),
                     um(offset, units)))
    lines += [
        "The table compares each group with its macro. The overlap is the part of the group's span that lies "
        "within the macro's height, and the offset is the middle of the pins less the middle of the macro, "
        "positive to the north. "
        + ("Every group lies wholly within the height of its macro." if not apart else
           f"The pins of group{'s' if len(apart) > 1 else ''} {', '.join(map(str, apart))} reach beyond the "
           f"height of {'their macros' if len(apart) > 1 else 'its macro'}."),
        "",
    ]
    lines += table(["Word", "Pins y (um)", "Column", "Macro y (um)", "Overlap (um)", "Offset (um)"], rows)
    lines.append("")

    clocks = [centre[name] for name in ("rx_clk_a", "rx_clk_b", "rx_rst_n", "rx_valid")]
    middle = (core[1] + core[3]) / 2
    beside = [f"macro {word} in the {'west' if box[0] < split else 'east'} column"
              for word, box in sorted(macros.items()) if any(box[1] <= value <= box[3] for value in clocks)]
    lines += [
        f"The rx clocks, rx_rst_n and rx_valid lie between y = {um(min(clocks), units)} and "
        f"{um(max(clocks), units)} um, within {um(max(abs(value - middle) for value in clocks), units)} um of "
        f"the middle of the core height ({um(middle, units)} um). "
        + (f"At that height stand {' and '.join(beside)}." if beside else
           "No macro of the elastic buffer stands at that height."),
        "",
    ]
    return lines


def describe_east(design, edges, groups):
    units = design["units"]
    lines = [
        "The east edge carries the queue-manager port on M4, from north to south. The second cell of a transfer "
        "(``qm_data[511:256]``) comes first, with its highest bit at the north end. The handshake and packet "
        "flags, the channel and the byte count follow, bit 0 of each bus first, and the first cell "
        "(``qm_data[255:0]``) closes the edge with bit 0 at the south end. Each cell thus occupies one "
        "contiguous block of the edge, and the bits of the whole bus fall from north to south.",
        "",
    ]
    lines += table(["Group", "Positions", "First pin", "Last pin", "First y (um)", "Last y (um)"],
                   group_rows("east", groups, edges, units))
    lines.append("")
    return lines


def describe_north(design, edges, groups, boxes):
    units = design["units"]
    xs = [pin["centre"][0] for pin in edges["north"]]
    buffer_east = max(box[2] for name, box in boxes.items() if BUFFER_MACRO.match(name))
    banks_west = min(box[0] for name, box in boxes.items() if BANK_MACRO.match(name))
    lines = [
        "The north edge carries the calendar outputs on M5, from west to east, with cal_xon bit 0 first and "
        "cal_slot last. The flow spreads them over the core logic column only, which lies between the east "
        "column of the elastic buffer and the west banks.",
        "",
    ]
    lines += table(["Group", "Positions", "First pin", "Last pin", "First x (um)", "Last x (um)"],
                   group_rows("north", groups, edges, units))
    lines += [
        "",
        f"In this layout the pins lie between x = {um(min(xs), units)} and {um(max(xs), units)} um. The east "
        f"column of the elastic buffer ends at x = {um(buffer_east, units)} um and the west banks begin at "
        f"x = {um(banks_west, units)} um, so "
        + ("every calendar pin stands over the logic column."
           if buffer_east < min(xs) and max(xs) < banks_west else
           "some calendar pins stand over the macros, outside the logic column."),
        "",
    ]
    return lines


def describe_south(design, edges, groups):
    units = design["units"]
    chains = len([pin for pin in edges["south"] if pin["name"].startswith("scan_in[")])
    lines = [
        "The south edge carries the APB port, the core and scan clocks, the resets and the scan chains on M5, "
        "from west to east. Each chain has its scan_in and scan_out pins side by side. Chain 0 (rx flops) and "
        "chain 1 (APB flops) stand at the west end, next to the APB pins. The core clock, the scan clock, the "
        "core reset, scan_mode and scan_en follow the APB pins, and the core chains 2 to "
        f"{chains - 1} take the rest of the edge to the east, one pair after another. Each chain is stitched as "
        "a loop that starts and ends at its south end, and the core chains are strips of flops taken from west "
        "to east in the same order as their pins.",
        "",
    ]
    rows = group_rows("south", groups, edges, units)
    lines += table(["Group", "Positions", "First pin", "Last pin", "First x (um)", "Last x (um)"], rows)
    lines += [
        "",
        f"Because the pitch is even over the whole edge, the {len(groups['south'][1][1])} APB pins take most "
        f"of it (x = {rows[1][4]} to {rows[1][5]} um), and the pins of the core chains stand together at the "
        f"east end (x = {rows[3][4]} to {rows[3][5]} um).",
        "",
    ]
    return lines


def core_area(design):
    rows = design["rows"]
    ys = sorted({y for _, y in rows})
    height = min(b - a for a, b in zip(ys, ys[1:])) if len(ys) > 1 else 0
    return (min(x for x, _ in rows), ys[0], design["die"][2] - min(x for x, _ in rows), ys[-1] + height)


def write_page(args, design, edges, pitches, groups, boxes):
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    core = core_area(design)
    supplies = [pin for pin in design["pins"] if pin["use"] in SUPPLY_USES]
    signals = sum(len(pins) for pins in edges.values())
    lines = [
        f".. Generated by scripts/pin_order.py from {args.def_file} of {args.source}. Renew it with the "
        f"pins-doc target and do not edit it by hand.",
        "",
    ]
    lines += heading("Pin order", "=")
    lines += [
        f"The PCS, the queue manager and the other blocks around Fafnir-ILKRX must match the pin order of the "
        f"routed block on their side. This page gives that order, read from the block's routed DEF. The die is "
        f"{um(x1 - x0, units)} by {um(y1 - y0, units)} um, with its origin at the south-west corner. The DEF "
        f"holds {design['pin_count']} pins: {signals} signal pins and the supply pins "
        f"{' and '.join(pin['name'] for pin in supplies) or 'none'}.",
        "",
        "Every signal pin lies on the die boundary, on M4 on the west and east edges and on M5 on "
        "the north and south edges. Coordinates are the pin centres in um. Along each edge the pins stand on "
        "the routing tracks of their layer at an even pitch, which on the west edge holds within each rx group. "
        "Because each pin is moved to its nearest track, a gap can differ from the pitch by one track.",
        "",
    ]
    lines += heading("Summary", "-")
    rows = []
    for edge in EDGES:
        pins = edges[edge]
        spacing = pitches[edge]
        rows.append((edge.capitalize(), len(pins), EDGE_LAYERS[edge], pins[0]["name"], pins[-1]["name"],
                     um(spacing["pitch"], units), f"{um(spacing['low'], units)} to {um(spacing['high'], units)}",
                     um(spacing["span"], units)))
    tracks = {pitches[edge]["track"] for edge in EDGES}
    lines += table(["Edge", "Pins", "Layer", "First pin", "Last pin", "Pitch (um)", "Gaps (um)", "Span (um)"],
                   rows)
    lines += [
        "",
        "The first pin is the northernmost on the west and east edges and the westernmost on the north and south "
        "edges. The pitch is the mean distance between neighbouring pin centres (of one group on the west edge), "
        "and the span runs from the "
        "centre of the first pin to that of the last. One track is "
        + (f"{um(tracks.pop(), units)} um on both layers." if len(tracks) == 1 else
           " and ".join(f"{um(pitches[edge]['track'], units)} um on {EDGE_LAYERS[edge]}"
                        for edge in ("west", "north")) + "."),
        "",
    ]

    if supplies:
        lines += heading("Supply pins", "-")
        rows = []
        for pin in supplies:
            boxes_of_pin = []
            for port in pin["ports"]:
                _, px, py, orient = port["place"] or ("", 0, 0, "N")
                for layer, ax, ay, bx, by in port["shapes"]:
                    corners = [transform(orient, ax, ay), transform(orient, bx, by)]
                    boxes_of_pin.append((layer, px + min(c[0] for c in corners), py + min(c[1] for c in corners),
                                         px + max(c[0] for c in corners), py + max(c[1] for c in corners)))
            if not boxes_of_pin:
                fail_now(f"FAIL supply: pin {pin['name']} has no shape")
            straps = sorted({(box[1], box[3]) for box in boxes_of_pin})
            heights = sorted({(box[2] + box[4]) / 2 for box in boxes_of_pin})
            steps = sorted({round(b - a) for a, b in zip(heights, heights[1:])})
            rows.append((pin["name"], pin["use"].lower(), ", ".join(sorted({box[0] for box in boxes_of_pin})),
                         len(straps), len(boxes_of_pin),
                         f"{um(straps[0][0], units)} to {um(straps[-1][1], units)}",
                         f"{um(heights[0], units)} to {um(heights[-1], units)}",
                         ", ".join(um(step, units) for step in steps) or "none"))
        lines += [
            "The supply pins are shapes on the block's vertical M7 straps, one at each landing site where a "
            "horizontal M8 strap of the chip grid crosses a strap of its net. They lie inside the core rather "
            "than on an edge, and they are left out of the edge tables. The landing heights are the middle of each "
            "shape.",
            "",
        ]
        lines += table(["Pin", "Use", "Layer", "Straps", "Shapes", "x (um)", "Landing y (um)", "Pitch (um)"],
                       rows)
        lines.append("")

    describe = {
        "west": lambda: describe_west(design, edges, groups, boxes, core),
        "east": lambda: describe_east(design, edges, groups),
        "north": lambda: describe_north(design, edges, groups, boxes),
        "south": lambda: describe_south(design, edges, groups),
    }
    for edge in EDGES:
        pins = edges[edge]
        spacing = pitches[edge]
        lines += heading(EDGE_TITLES[edge], "-")
        lines += describe[edge]()
        direction = "north to south" if edge in ("west", "east") else "west to east"
        lines += [
            f"The {len(pins)} pins are listed from {direction}, on {EDGE_LAYERS[edge]} at a pitch of "
            f"{um(spacing['pitch'], units)} um.",
            "",
        ]
        lines += table(["No.", "Port", "Layer", "x (um)", "y (um)"],
                       [(index + 1, pin["name"], pin["layer"], um(pin["centre"][0], units),
                         um(pin["centre"][1], units)) for index, pin in enumerate(pins)])
        lines.append("")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")


def run(args):
    print(f"pin_order: reading {args.def_file}")
    design = read_def(args.def_file)
    if design["units"] is None or design["die"] is None:
        fail_now("FAIL parse: no UNITS or DIEAREA before the PINS section")
    if design["pin_count"] is None:
        fail_now("FAIL parse: no PINS section")
    print(f"pin_order: {len(design['pins'])} pins, header count {design['pin_count']}")

    overrides = dict((key, int(value)) for key, value in (item.split("=") for item in args.param))
    expected = read_rtl_ports(args.rtl, args.top, overrides)
    print(f"pin_order: {len(expected)} port bits in {args.rtl}")

    # Check the ports, then each pin against its edge
    checker = Checker()
    check_ports(design, expected, checker)
    placed = place_pins(design, checker)
    edges = sort_edges(placed)
    for edge in EDGES:
        print(f"pin_order: {edge} edge, {len(edges[edge])} pins")
    # Find the macros that the rx pins line up with
    boxes = macro_boxes(design, read_lef_sizes(args.lef), checker)
    if sum(1 for name in boxes if BUFFER_MACRO.match(name)) != 9 or not any(BANK_MACRO.match(n) for n in boxes):
        fail_now("FAIL macro: the elastic buffer and bank macros are not all in the DEF")
    # Compare the order and spacing with the flow's pin placement
    groups = planned_order(expected, boxes)
    pitches = check_spacing(design, edges, groups, checker)
    check_order(edges, groups, checker)
    if checker.failures:
        print(f"pin_order: FAIL, {len(checker.failures)} findings")
        return 1

    write_page(args, design, edges, pitches, groups, boxes)
    print(f"pin_order: wrote {args.out}")
    print("pin_order: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--rtl", default="rtl/ilkrx.sv", help="RTL of the top module")
    parser.add_argument("--top", default="ilkrx")
    parser.add_argument("--param", action="append", default=[], help="NAME=VALUE of a top parameter")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF")
    parser.add_argument("--source", required=True, help="source of the layout, such as 'commit 1a2b3c4'")
    parser.add_argument("--out", default="doc/pins.rst")
    args = parser.parse_args()
    try:
        return run(args)
    except Stop as stop:
        print(stop)
        return 1
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL read: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
