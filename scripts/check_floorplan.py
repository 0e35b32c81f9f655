#!/usr/bin/env python3
"""Floorplan and scan check of a placed ilkrx DEF."""

import argparse
import os
import re
import sys
from collections import defaultdict

CLOCK_DOMAINS = {"rx_clk_a": "rx", "rx_clk_b": "rx", "apb_clk": "apb", "core_clk": "core"}
PIN_SIDES = [
    (r"rx_", "west"),
    (r"qm_", "east"),
    (r"cal_", "north"),
    (r"apb_|core_clk$|core_rst_n$|scan_", "south"),
]
ALLOWED_ORIENTS = {"N": "R0", "FN": "MY"}
PLAN_CHANNELS = {"elastic buffer": 25.0, "datapath": 35.0}
CHANNEL_TOLERANCE = 5.0
UTILIZATION_RANGE = (-2.0, 8.0)
LEAST_LOGIC_COLUMN = 60.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "wire_layers": set()}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                    design["die"] = numbers[:4]
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
                for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    if stripped.startswith(name + " "):
                        section = name
                continue
            if stripped.startswith("END "):
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if section == "COMPONENTS":
                words = text.split()
                placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", text)
                design["components"][words[1]] = {
                    "master": words[2],
                    "location": (float(placed.group(2)), float(placed.group(3))) if placed else None,
                    "orient": placed.group(4) if placed else None,
                    "halo": tuple(float(value) for value in halo.groups()) if halo else None,
                }
            elif section == "PINS":
                name = text.split()[1]
                layer = re.search(r"\+ LAYER (\w+)", text)
                placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
                design["pins"][name] = {
                    "net": re.search(r"\+ NET (\S+)", text).group(1),
                    "layer": layer.group(1) if layer else None,
                    "location": (float(placed.group(2)), float(placed.group(3))) if placed else None,
                    "special": "+ SPECIAL" in text,
                }
            elif section == "NETS":
                name = text.split()[1]
                design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
                for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", text):
                    design["wire_layers"].add(layer)
    return design


class Netlist:
    """Connectivity of the placed design, by pin."""

    def __init__(self, design, masters, port_directions):
        self.design = design
        self.masters = masters
        self.port_directions = port_directions
        self.net_of = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for net, pins in design["nets"].items():
            for owner, pin in pins:
                self.net_of[(owner, pin)] = net
                if owner == "PIN":
                    if self.port_direction(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                elif self.direction(owner, pin) == "OUTPUT":
                    self.driver[net] = (owner, pin)
                else:
                    self.loads[net].append((owner, pin))

    def master(self, instance):
        return self.masters.get(self.design["components"][instance]["master"], {"pins": {}})

    def direction(self, instance, pin):
        return self.master(instance)["pins"].get(pin, "INPUT")

    def port_direction(self, port):
        return self.port_directions.get(port, "INPUT")

    def inputs(self, instance):
        return [pin for pin, direction in self.master(instance)["pins"].items()
                if direction == "INPUT" and (instance, pin) in self.net_of]

    def is_buffer(self, instance):
        name = self.design["components"][instance]["master"]
        return name.startswith("BUF") or name.startswith("HB")

    def is_repeater(self, instance):
        """Buffers and the inverter pairs that timing repair puts on long nets."""
        return self.is_buffer(instance) or self.design["components"][instance]["master"].startswith("INV")


def check(args):
    failures = []

    def fail(message):
        failures.append(message)
        print("  FAIL " + message)

    def ok(message):
        print("  ok   " + message)

    settings = read_settings(args.config)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lef_files = [os.path.join(platform, name) for name in sorted(os.listdir(platform))
                 if name.startswith("asap7sc7p5t_28_") or name.startswith("fakeram7_256x") or name == "fakeregfile_64x64.lef"]
    masters = read_lef(lef_files)
    print(f"check_floorplan: reading {args.def_file}")
    design = read_def(args.def_file)
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    components = design["components"]

    port_directions = {}
    with open(args.def_file) as handle:
        text = handle.read()
    for name, direction in re.findall(r"^\s*- (\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION (\w+)", text, re.M):
        port_directions[name] = direction
    netlist = Netlist(design, masters, port_directions)

    # Utilization
    print("utilization")
    rows = design["rows"]
    if not rows:
        fail("the DEF has no rows")
        return failures
    core_x0 = min(row[0] for row in rows) / dbu
    core_y0 = min(row[1] for row in rows) / dbu
    site_height = 0.27
    core_x1 = max(row[0] + row[2] * row[3] for row in rows) / dbu
    core_y1 = max(row[1] for row in rows) / dbu + site_height
    halo = float(settings["ILKRX_MACRO_HALO"])
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    cell_area = 0.0
    macro_area = 0.0
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None:
            fail(f"no LEF for {component['master']} ({name})")
            continue
        width, height = master["size"]
        if master["class"] == "BLOCK":
            macro_area += width * height
        elif component["master"].startswith(("FILLER", "DECAP")):
            continue
        else:
            cell_area += width * height
    target = float(settings["ILKRX_UTILIZATION"]) * 100.0
    utilization = 100.0 * (cell_area + macro_area) / core_area
    low, high = target + UTILIZATION_RANGE[0], target + UTILIZATION_RANGE[1]
    message = f"utilization {utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2), target {target:.0f}% within {low:.0f} to {high:.0f}"
    (ok if low <= utilization <= high else fail)(message)
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    (ok if abs(aspect - float(settings["ILKRX_ASPECT"])) < 0.01 else fail)(f"die {die[2]:.2f} x {die[3]:.2f} um, aspect {aspect:.3f}")

    # Macros: orientation, halos and the planned columns
    print("macros")
    macros = {name: component for name, component in components.items()
              if masters.get(component["master"], {}).get("class") == "BLOCK"}
    boxes = {}
    for name, component in macros.items():
        width, height = masters[component["master"]]["size"]
        if component["location"] is None:
            fail(f"{name} is not placed")
            continue
        x, y = (value / dbu for value in component["location"])
        boxes[name] = (x, y, x + width, y + height)
        if component["orient"] not in ALLOWED_ORIENTS:
            fail(f"{name} has orientation {component['orient']}, only R0 or MY allowed")
        if component["halo"] is None or min(component["halo"]) / dbu < halo - 1e-6:
            fail(f"{name} has no halo of {halo} um")
        if abs(round(x * 1000) - x * 1000) > 1e-6 or abs(round(y * 1000) - y * 1000) > 1e-6:
            fail(f"{name} is off the manufacturing grid")
    by_master = defaultdict(list)
    for name in boxes:
        by_master[macros[name]["master"]].append(name)
    counts = {master: len(names) for master, names in by_master.items()}
    expected = {"fakeregfile_64x64": 9, "fakeram7_256x256": 4, "fakeram7_256x32": 4}
    (ok if counts == expected else fail)(f"macro counts {counts}")

    def columns(names):
        found = defaultdict(list)
        for name in names:
            found[(round(boxes[name][0], 3), macros[name]["orient"])].append(name)
        return sorted(found.items())

    regfile_columns = columns(by_master.get("fakeregfile_64x64", []))
    shape = [(len(names), ALLOWED_ORIENTS.get(orient, orient)) for (x, orient), names in regfile_columns]
    if shape == [(5, "MY"), (4, "R0")]:
        west = regfile_columns[0][0][0]
        east = regfile_columns[1][0][0]
        width = masters["fakeregfile_64x64"]["size"][0]
        channel = east - (west + width)
        expected_channel = PLAN_CHANNELS["elastic buffer"]
        (ok if abs(channel - expected_channel) <= CHANNEL_TOLERANCE else fail)(
            f"elastic buffer: 5 MY west of 4 R0, channel {channel:.1f} um (plan {expected_channel:.0f})")
    else:
        fail(f"elastic buffer columns are {shape}, plan is 5 MY west of 4 R0")
    bank_columns = columns(by_master.get("fakeram7_256x256", []))
    shape = [(len(names), ALLOWED_ORIENTS.get(orient, orient)) for (x, orient), names in bank_columns]
    if shape == [(2, "MY"), (2, "R0")] and regfile_columns:
        bank_west = bank_columns[0][0][0]
        bank_east = bank_columns[1][0][0]
        width = masters["fakeram7_256x256"]["size"][0]
        channel = bank_east - (bank_west + width)
        expected_channel = PLAN_CHANNELS["datapath"]
        (ok if abs(channel - expected_channel) <= CHANNEL_TOLERANCE else fail)(
            f"banks: 2 MY west of 2 R0, pins facing a channel of {channel:.1f} um (plan {expected_channel:.0f})")
        links_inside = all(bank_west + width <= boxes[name][0] and boxes[name][2] <= bank_east
                           for name in by_master.get("fakeram7_256x32", []))
        (ok if links_inside else fail)("link memories inside the datapath channel")
        regfile_east = max(box[2] for name, box in boxes.items() if macros[name]["master"] == "fakeregfile_64x64")
        column = bank_west - halo - (regfile_east + halo)
        (ok if column >= LEAST_LOGIC_COLUMN else fail)(
            f"core logic column {column:.1f} um between the elastic buffer and the banks (at least {LEAST_LOGIC_COLUMN:.0f})")
    else:
        fail(f"bank columns are {shape}, plan is 2 MY west of 2 R0")

    # Keep-outs: no cell inside a macro's halo
    print("keep-outs")
    intruders = []
    grid = defaultdict(list)
    for name, box in boxes.items():
        grid_box = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        grid[name] = grid_box
    for name, component in components.items():
        if name in macros or component["location"] is None:
            continue
        master = masters.get(component["master"])
        if master is None:
            continue
        x, y = (value / dbu for value in component["location"])
        width, height = master["size"]
        for macro, box in grid.items():
            if x < box[2] - 1e-6 and x + width > box[0] + 1e-6 and y < box[3] - 1e-6 and y + height > box[1] + 1e-6:
                intruders.append(f"{name} in the halo of {macro}")
                break
    (ok if not intruders else fail)(f"{len(intruders)} cells inside macro halos {intruders[:3]}")
    unplaced = [name for name, component in components.items() if component["location"] is None]
    (ok if not unplaced else fail)(f"{len(unplaced)} unplaced instances {unplaced[:3]}")

    # Pin sides by interface
    print("pins")
    misplaced = []
    counted = 0
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        side = None
        for pattern, edge in PIN_SIDES:
            if re.match(pattern, name):
                side = edge
                break
        if side is None:
            misplaced.append(f"{name} belongs to no interface")
            continue
        if pin["location"] is None:
            misplaced.append(f"{name} is not placed")
            continue
        x, y = (value / dbu for value in pin["location"])
        at_edge = {"west": abs(x - die[0]) < 1.0, "east": abs(x - die[2]) < 1.0,
                   "south": abs(y - die[1]) < 1.0, "north": abs(y - die[3]) < 1.0}
        if not at_edge[side]:
            misplaced.append(f"{name} is not on the {side} edge")
        counted += 1
    (ok if not misplaced else fail)(f"{counted} signal pins on their interface's edge {misplaced[:4]}")

    # Routing layers
    print("layers")
    top = settings.get("MAX_ROUTING_LAYER", "")
    (ok if top in LAYER_ORDER and LAYER_ORDER.index(top) <= LAYER_ORDER.index("M7") else fail)(
        f"flow routes signals up to {top or 'an unset layer'}, limit M7")
    high = sorted(layer for layer in design["wire_layers"] | {pin["layer"] for pin in design["pins"].values()
                                                                if not pin["special"] and pin["layer"]}
                  if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index("M7"))
    (ok if not high else fail)(f"signal wires and pins above M7: {high}")

    # Scan chains
    print("scan chains")
    clock_ports = set(CLOCK_DOMAINS) | {"scan_clk"}

    def clock_roots(net, seen=None):
        seen = seen if seen is not None else set()
        if net in seen:
            return set()
        seen.add(net)
        owner, pin = netlist.driver.get(net, (None, None))
        if owner is None:
            return set()
        if owner == "PIN":
            return {pin} & clock_ports
        master = components[owner]["master"]
        if masters.get(master, {}).get("class") == "BLOCK":
            return set()
        if master.startswith("ICG"):
            return clock_roots(netlist.net_of[(owner, "CLK")], seen)
        if master.startswith(("DFF", "SDF")):
            return set()
        roots = set()
        for input_pin in netlist.inputs(owner):
            roots |= clock_roots(netlist.net_of[(owner, input_pin)], seen)
        return roots

    domain_of = {}
    scan_flops = [name for name, component in components.items() if component["master"].startswith("SDF")]
    for name in scan_flops:
        roots = clock_roots(netlist.net_of.get((name, "CLK"), "")) - {"scan_clk"}
        domains = {CLOCK_DOMAINS[root] for root in roots}
        domain_of[name] = domains.pop() if len(domains) == 1 else None
    unknown = [name for name, domain in domain_of.items() if domain is None]
    (ok if not unknown else fail)(f"{len(scan_flops)} scan flops, each in one clock domain {unknown[:3]}")

    def driving_flop(net):
        for _ in range(6):
            owner, pin = netlist.driver.get(net, (None, None))
            if owner is None:
                return None
            if owner == "PIN":
                return "PIN"
            master = components[owner]["master"]
            if master.startswith(("DFF", "SDF")):
                return owner
            inputs = netlist.inputs(owner)
            if len(inputs) != 1:
                return None
            net = netlist.net_of[(owner, inputs[0])]
        return None

    def first_stage(name):
        if "sync_meta" in name:
            return True
        source = driving_flop(netlist.net_of.get((name, "D"), ""))
        if source == "PIN":
            return True
        return source is not None and domain_of.get(source) not in (None, domain_of.get(name))

    def next_stage(net):
        """Scan inputs and ports reached from a net through repeaters and the scan_out gates."""
        found = []
        stack = [net]
        while stack:
            current = stack.pop()
            for owner, pin in netlist.loads.get(current, []):
                if owner == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((owner, pin))
                elif netlist.is_repeater(owner) or owner.startswith("scan_out_gate_"):
                    outputs = [output for output, direction in netlist.master(owner)["pins"].items()
                               if direction == "OUTPUT" and (owner, output) in netlist.net_of]
                    stack.extend(netlist.net_of[(owner, output)] for output in outputs)
        return found

    chain_count = 2 + int(settings["ILKRX_CORE_CHAINS"])
    in_chain = {}
    lengths = {}
    for index in range(chain_count):
        port = f"scan_in[{index}]"
        if port not in design["pins"]:
            fail(f"no port {port}")
            continue
        flops = []
        reached = next_stage(design["pins"][port]["net"])
        end = None
        while True:
            stages = [stage for stage in reached if stage[0] != "PIN" or stage[1].startswith("scan_out")]
            if len(stages) != 1:
                fail(f"chain {index} branches or stops after {len(flops)} flops: {stages[:3]}")
                break
            owner, pin = stages[0]
            if owner == "PIN":
                end = pin
                break
            if owner in in_chain or len(flops) > len(scan_flops):
                fail(f"chain {index} loops at {owner}")
                break
            flops.append(owner)
            in_chain[owner] = index
            reached = next_stage(netlist.net_of.get((owner, "QN"), ""))
        if end != f"scan_out[{index}]" or not flops:
            if end is not None:
                fail(f"chain {index} ends at {end}")
            continue
        lengths[index] = len(flops)
        domains = {domain_of.get(name) for name in flops}
        wanted = "rx" if index == 0 else "apb" if index == 1 else "core"
        (ok if domains == {wanted} else fail)(f"chain {index}: {len(flops)} flops, domain {sorted(map(str, domains))}, plan {wanted}")
        if first_stage(flops[-1]):
            fail(f"chain {index} ends on the synchronizer first stage {flops[-1]}")
    loose = [name for name in scan_flops if name not in in_chain]
    (ok if not loose else fail)(f"{len(loose)} scan flops outside the chains {loose[:3]}")
    core_lengths = [lengths[index] for index in range(2, chain_count) if index in lengths]
    if core_lengths:
        spread = max(core_lengths) - min(core_lengths)
        (ok if spread <= 1 and len(core_lengths) == chain_count - 2 else fail)(
            f"{len(core_lengths)} core chains of {min(core_lengths)} to {max(core_lengths)} flops")
    else:
        fail("no core chain")
    extra = sorted(name for name in design["pins"] if re.match(r"scan_(in|out)\[(\d+)\]", name)
                   and int(re.search(r"\d+", name).group()) >= chain_count)
    (ok if not extra else fail)(f"scan ports beyond {chain_count} chains: {extra[:4]}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()
    for path in (args.def_file, args.config):
        if not os.path.isfile(path):
            print(f"check_floorplan: FAIL, cannot read {path}")
            return 2
    failures = check(args)
    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} findings")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
