#!/usr/bin/env python3
"""Layout pictures."""

import argparse
import re
import sys
import time
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from unit_cells import REST, UNITS, UnitError, attribute, read_liberty, read_netlist

# Colours of the units, in the order of the unit table, then the rest
UNIT_COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22,
                0x393b79]
REST_COLOUR = 0xc7c7c7

# Pin groups by port name
PIN_GROUPS = [
    ("rx bundle", r"rx_(data|ctrl|err|valid)", 0x006d77),
    ("queue manager", r"qm_", 0x6a3d9a),
    ("calendar", r"cal_", 0xb15928),
    ("APB", r"apb_", 0x33a02c),
    ("clocks and resets", r"(rx_clk|rx_rst|core_clk|core_rst)", 0xe41a1c),
    ("scan", r"scan_", 0x000000),
]

# Routed layers, signal wires first and the supply straps of M7 on top
ROUTED_LAYERS = [
    ("M5 signal", "M5", 0x9ecae1),
    ("M6 signal", "M6", 0xfdae6b),
    ("M7 signal", "M7", 0x74c476),
    ("M7 supply straps", "M7.SP", 0x525252),
]

MACRO_FILL = 0xeeeeee
MACRO_FRAME = 0x404040
TEXT_COLOUR = 0x202020
TICK = 3.0


class PictureError(Exception):
    pass


def read_def(path, lefs, routed):
    """Read a DEF with its LEFs, with instance and pin names as properties."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.instance_property_name = "NAME"
    config.pin_property_name = "PIN"
    config.produce_routing = routed
    config.produce_special_routing = routed
    config.special_routing_suffix = ".SP"
    config.special_routing_datatype = 7
    config.produce_via_geometry = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    layout = db.Layout()
    layout.read(str(path), options)
    if layout.top_cell() is None:
        raise PictureError(f"{path}: no design")
    return layout


def lef_sizes(lefs):
    """Return the width and height of each LEF macro, in um."""
    sizes = {}
    name = None
    for path in lefs:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif words[:2] == ["END", name]:
                    name = None
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def outline_of(instance, sizes):
    """Return the placed outline of an instance from its LEF size."""
    if instance.cell.name not in sizes:
        raise PictureError(f"{instance.cell.name} has no size in the LEFs")
    width, height = sizes[instance.cell.name]
    return db.DBox(0, 0, width, height).transformed(instance.dcplx_trans)


def macro_label(name):
    """Return a short label for an SRAM instance."""
    for pattern, label in ((r"g_bank\[(\d+)\]", "Bank {}"), (r"g_link\[(\d+)\]", "Link {}"),
                           (r"u_elastic_buffer\.g_macro\[(\d+)\]", "EB{}")):
        match = re.search(pattern, name)
        if match:
            return label.format(match[1])
    return name.split(".")[0]


def add_text(cell, layer, text, x, y, height, vertical=False):
    """Draw text as polygons with its lower left corner at (x, y), in um."""
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, 0.001, height / 0.7)
    rotation = 90 if vertical else 0
    cell.shapes(layer).insert(region.transformed(db.ICplxTrans(1.0, rotation, False, round(x * 1000),
                                                               round(y * 1000))))


def box(x0, y0, x1, y1):
    return db.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000))


def macros_of(layout, names, sizes):
    """Return (label, DBox) of each macro instance."""
    found = []
    for instance in layout.top_cell().each_inst():
        if instance.cell.name in names:
            found.append((macro_label(instance.property("NAME") or instance.cell.name), outline_of(instance, sizes)))
    return found


def draw_macros(cell, fill, frame, text, macros):
    """Fill and frame each macro and put its label in the middle."""
    for label, outline in macros:
        cell.shapes(fill).insert(box(outline.left, outline.bottom, outline.right, outline.top))
        inner = outline.enlarged(-0.3, -0.3)
        cell.shapes(frame).insert(db.Region(box(outline.left, outline.bottom, outline.right, outline.top))
                                  - db.Region(box(inner.left, inner.bottom, inner.right, inner.top)))
        vertical = outline.height() > 2 * outline.width()
        across = outline.width() if vertical else outline.height()
        height = min(4.0, 0.4 * across)
        length = len(label) * height * 6.0 / 7.0
        if vertical:
            add_text(cell, text, label, outline.center().x + height / 2, outline.center().y - length / 2, height,
                     vertical=True)
        else:
            add_text(cell, text, label, outline.center().x - length / 2, outline.center().y - height / 2, height)


def legend_width(entries, size):
    """Return the width of a legend, in um."""
    return max(2.4 * size + len(label) * size * 6.0 / 7.0 for _, label in entries)


def legend(cell, text, entries, x, y, size):
    """Draw a legend of (layer, label) swatches downwards from (x, y) and return the next free y."""
    for layer, label in entries:
        if layer is None:
            add_text(cell, text, label, x, y - size, size)
        else:
            cell.shapes(layer).insert(box(x, y - size, x + 1.6 * size, y))
            add_text(cell, text, label, x + 2.4 * size, y - size, size)
        y -= 1.8 * size
    return y


def save(layout, layers, path, target, width):
    """Draw the given (layer index, fill, frame, pattern) list and save it as a PNG."""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for layer, fill, frame, pattern in layers:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.source_cellview = index
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    height = round(width * target.height() / target.width())
    view.save_image_with_options(str(path), width, height, 0, 2, 0, target, False)


def placed_picture(args, lefs):
    """Standard cells by unit, macros framed and named, pins as ticks coloured by group."""
    print(f"layout picture: unit of each cell from {args.netlist}", flush=True)
    directions, _, macros = read_liberty(args.liberty)
    _, cells = read_netlist(args.netlist)
    owner, _ = attribute(cells, directions, macros)
    netlist_macros = sum(kind in macros for kind, _, _ in cells)
    unit_of = {name: row for (_, name, _), row in zip(cells, owner) if row}

    print(f"layout picture: reading {args.def_file}", flush=True)
    source = read_def(args.def_file, lefs, routed=False)
    die = source.top_cell().dbbox()
    sizes = lef_sizes(lefs)

    out = db.Layout()
    out.dbu = 0.001
    top = out.create_cell("picture")
    rows = [row for row, _ in UNITS] + [REST]
    unit_layers = {row: out.layer(index + 1, 0) for index, row in enumerate(rows)}
    fill = out.layer(20, 0)
    frame = out.layer(21, 0)
    text = out.layer(22, 0)
    outline = out.layer(23, 0)
    pin_layers = [out.layer(30 + index, 0) for index in range(len(PIN_GROUPS))]

    # Draw the standard cells by unit
    counts = dict.fromkeys(rows, 0)
    macro_names = set(args.macros)
    for instance in source.top_cell().each_inst():
        name = instance.property("NAME")
        if name is None or instance.cell.name in macro_names:
            continue
        row = unit_of.get(name, REST)
        counts[row] += 1
        extent = outline_of(instance, sizes)
        top.shapes(unit_layers[row]).insert(box(extent.left, extent.bottom, extent.right, extent.top))
    if sum(counts[row] for row, _ in UNITS) == 0:
        raise PictureError("no cell of the DEF has a unit; the netlist does not belong to it")
    print("layout picture: " + ", ".join(f"{row} {count}" for row, count in counts.items()), flush=True)

    # Frame and name the macros
    macro_list = macros_of(source, macro_names, sizes)
    if len(macro_list) != netlist_macros:
        raise PictureError(f"{len(macro_list)} macros in the DEF, {netlist_macros} in the netlist")
    draw_macros(top, fill, frame, text, macro_list)

    # Mark each signal pin with a tick outside its edge
    pins = 0
    for index in source.layer_indexes():
        if not source.get_info(index).name.endswith(".PIN"):
            continue
        for shape in source.top_cell().shapes(index).each():
            port = shape.property("PIN")
            group = next((number for number, (_, pattern, _) in enumerate(PIN_GROUPS) if re.match(pattern, port or "")),
                         None)
            if group is None:
                continue
            where = shape.dbbox().center()
            if where.x <= die.left + 1:
                tick = box(die.left - TICK, where.y - 0.25, die.left, where.y + 0.25)
            elif where.x >= die.right - 1:
                tick = box(die.right, where.y - 0.25, die.right + TICK, where.y + 0.25)
            elif where.y >= die.top - 1:
                tick = box(where.x - 0.25, die.top, where.x + 0.25, die.top + TICK)
            else:
                tick = box(where.x - 0.25, die.bottom - TICK, where.x + 0.25, die.bottom)
            top.shapes(pin_layers[group]).insert(tick)
            pins += 1
    if not pins:
        raise PictureError("no signal pin in the DEF")
    top.shapes(outline).insert(db.Region(box(die.left - 0.4, die.bottom - 0.4, die.right + 0.4, die.top + 0.4))
                               - db.Region(box(die.left, die.bottom, die.right, die.top)))

    # Add the legend east of the die
    size = die.height() / 40
    x = die.right + 3 * TICK + size
    units = [(None, "Cells by unit")] + [(unit_layers[row], row) for row, _ in UNITS] + \
        [(unit_layers[REST], "Other: taps, ties, port and repair buffers")]
    ports = [(None, ""), (None, "Pins")] + \
        [(pin_layers[index], label) for index, (label, _, _) in enumerate(PIN_GROUPS)]
    memories = [(None, ""), (fill, "SRAM macro")]
    y = legend(top, text, units, x, die.top, size)
    y = legend(top, text, ports, x, y, size)
    legend(top, text, memories, x, y, size)

    layers = [(unit_layers[row], colour, colour, 0) for row, colour in zip(rows, UNIT_COLOURS + [REST_COLOUR])]
    layers += [(fill, MACRO_FILL, MACRO_FILL, 0), (frame, MACRO_FRAME, MACRO_FRAME, 0),
               (outline, MACRO_FRAME, MACRO_FRAME, 0)]
    layers += [(pin_layers[index], colour, colour, 0) for index, (_, _, colour) in enumerate(PIN_GROUPS)]
    layers.append((text, TEXT_COLOUR, TEXT_COLOUR, 0))
    width = legend_width(units + ports + memories, size)
    target = db.DBox(die.left - 2 * TICK, die.bottom - 2 * TICK, x + width + size, die.top + 2 * TICK)
    save(out, layers, args.output, target, args.width)
    print(f"layout picture: {counts[REST]} other cells, {len(macro_list)} macros, {pins} pins, {args.output}")


def routed_picture(args, lefs):
    """The wires on M5 to M7 and the M7 supply straps, with the macros framed and named."""
    print(f"layout picture: reading {args.def_file}", flush=True)
    layout = read_def(args.def_file, lefs, routed=True)
    top = layout.top_cell()
    die = top.dbbox()
    names = {layout.get_info(index).name: index for index in layout.layer_indexes()}
    missing = [name for _, name, _ in ROUTED_LAYERS if name not in names or top.bbox_per_layer(names[name]).empty()]
    if missing:
        raise PictureError(f"nothing drawn on {', '.join(missing)}")

    # Put the macros, the outline and the legend into a cell of their own
    notes = layout.create_cell("notes")
    top.insert(db.CellInstArray(notes.cell_index(), db.Trans()))
    fill = layout.layer(120, 0)
    frame = layout.layer(121, 0)
    text = layout.layer(122, 0)
    outline = layout.layer(123, 0)
    macro_list = macros_of(layout, set(args.macros), lef_sizes(lefs))
    if not macro_list:
        raise PictureError("no macro in the DEF")
    draw_macros(notes, fill, frame, text, macro_list)
    notes.shapes(outline).insert(db.Region(box(die.left - 0.4, die.bottom - 0.4, die.right + 0.4, die.top + 0.4))
                                 - db.Region(box(die.left, die.bottom, die.right, die.top)))
    size = die.height() / 40
    x = die.right + 2 * size
    swatches = [layout.layer(130 + number, 0) for number in range(len(ROUTED_LAYERS))]
    entries = [(None, "Layers")] + [(swatch, label) for swatch, (label, _, _) in zip(swatches, ROUTED_LAYERS)] + \
        [(None, ""), (fill, "SRAM macro")]
    legend(notes, text, entries, x, die.top, size)

    layers = [(fill, MACRO_FILL, MACRO_FILL, 0)]
    for swatch, (_, name, colour) in zip(swatches, ROUTED_LAYERS):
        layers += [(names[name], colour, colour, 0), (swatch, colour, colour, 0)]
    layers += [(frame, MACRO_FRAME, MACRO_FRAME, 0), (outline, MACRO_FRAME, MACRO_FRAME, 0),
               (text, TEXT_COLOUR, TEXT_COLOUR, 0)]
    target = db.DBox(die.left - size, die.bottom - size, x + legend_width(entries, size) + size, die.top + size)
    counts = {name: top.shapes(names[name]).size() for _, name, _ in ROUTED_LAYERS}
    save(layout, layers, args.output, target, args.width)
    print("layout picture: shapes " + ", ".join(f"{name} {count}" for name, count in counts.items()) +
          f", {args.output}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--view", required=True, choices=["placed", "routed"])
    parser.add_argument("--lefs", required=True, nargs="+", type=Path, help="technology, cell and macro LEFs")
    parser.add_argument("--macros", required=True, nargs="+", help="macro master names")
    parser.add_argument("--netlist", type=Path, help="synthesized netlist, for the unit of each cell")
    parser.add_argument("--liberty", nargs="+", type=Path, help="Liberty files of cells and macros")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    start = time.time()
    try:
        for path in [args.def_file] + args.lefs:
            if not path.is_file():
                raise PictureError(f"no file {path}")
        lefs = [str(path) for path in args.lefs]
        if args.view == "placed":
            if not args.netlist or not args.liberty:
                raise PictureError("the placed view needs --netlist and --liberty")
            placed_picture(args, lefs)
        else:
            routed_picture(args, lefs)
    except (OSError, PictureError, UnitError) as error:
        print(f"layout picture: FAIL, {error}", file=sys.stderr)
        return 1
    print(f"layout picture: done in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
