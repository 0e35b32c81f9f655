#!/usr/bin/env python3
"""SLVT share and utilization."""

import argparse
import re
import sys
from pathlib import Path

from views_common import (ViewError, add_session_arguments, check_database, number, read_records, rst_table,
                          run_sessions, text_table, write_rst)

FIELDS = {"session": 1, "core": 5, "master": 5}
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def classify(name, kind):
    """Return macro, fill, tap or logic for a master."""
    if kind == "BLOCK":
        return "macro"
    if kind == "CORE_SPACER" or name.startswith(("FILLER", "DECAP")):
        return "fill"
    if kind == "CORE_WELLTAP" or name.startswith("TAPCELL"):
        return "tap"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    add_session_arguments(parser)
    parser.add_argument("--max-slvt", type=float, default=28.0, help="largest SLVT share of logic cells, in %%")
    parser.add_argument("--max-utilization", type=float, default=70.0, help="utilization ceiling, in %%")
    args = parser.parse_args()

    print(f"cell usage: {args.db}")
    try:
        check_database(args)
        outputs = run_sessions(args, "cell_usage_dump.tcl", {"cell_usage": {}}, "cell usage")
        records = read_records(outputs["cell_usage"], FIELDS)
        core = None
        counts = {}
        areas = {}
        standard = {}
        for kind, words in records:
            where = f"{outputs['cell_usage'].name}: {kind} {words[0]}"
            if kind == "core":
                x0, y0, x1, y1 = (number(word, where) for word in words[:4])
                core = (x1 - x0) * (y1 - y0)
            elif kind == "master":
                name, master_kind, count, width, height = words
                group = classify(name, master_kind)
                match = re.search(r"_ASAP7_75t_(R|L|SL)$", name)
                if group != "macro":
                    if not match:
                        raise ViewError(f"{where}: no threshold voltage in the name")
                    standard[THRESHOLDS[match[1]]] = standard.get(THRESHOLDS[match[1]], 0) + int(count)
                if group == "logic":
                    group = THRESHOLDS[match[1]]
                counts[group] = counts.get(group, 0) + int(count)
                areas[group] = areas.get(group, 0.0) + int(count) * number(width, where) * number(height, where)
        if not core:
            raise ViewError("no core area")
    except (OSError, ViewError) as error:
        print(f"cell usage: FAIL, {error}")
        return 1

    failures = []

    # SLVT share of the logic cells, by count and by area
    logic_count = sum(counts.get(vt, 0) for vt in THRESHOLDS.values())
    logic_area = sum(areas.get(vt, 0.0) for vt in THRESHOLDS.values())
    if not logic_count:
        print("cell usage: FAIL, no logic cells")
        return 1
    vt_rows = []
    for vt in THRESHOLDS.values():
        vt_rows.append([vt, counts.get(vt, 0), f"{100.0 * counts.get(vt, 0) / logic_count:.1f}",
                        f"{areas.get(vt, 0.0):.1f}", f"{100.0 * areas.get(vt, 0.0) / logic_area:.1f}"])
    vt_rows.append(["all", logic_count, "100.0", f"{logic_area:.1f}", "100.0"])
    slvt_share = 100.0 * counts.get("SLVT", 0) / logic_count
    overall_share = 100.0 * standard.get("SLVT", 0) / sum(standard.values())
    if slvt_share > args.max_slvt:
        failures.append(f"SLVT share {slvt_share:.1f}% of {logic_count} logic cells, over {args.max_slvt:.0f}%")

    # Utilization of the core by logic cells, taps and macros
    used = logic_area + areas.get("tap", 0.0) + areas.get("macro", 0.0)
    utilization = 100.0 * used / core
    use_rows = [["logic cells", logic_count, f"{logic_area:.1f}"],
                ["tap cells", counts.get("tap", 0), f"{areas.get('tap', 0.0):.1f}"],
                ["macros", counts.get("macro", 0), f"{areas.get('macro', 0.0):.1f}"],
                ["fill and decap cells, not counted", counts.get("fill", 0), f"{areas.get('fill', 0.0):.1f}"],
                ["core", "-", f"{core:.1f}"]]
    if utilization > args.max_utilization:
        failures.append(f"utilization {utilization:.1f}% over {args.max_utilization:.0f}%")

    vt_headers = ["threshold", "cells", "share %", "area um2", "area %"]
    use_headers = ["part", "count", "area um2"]
    print()
    print(text_table(vt_headers, vt_rows))
    print(f"SLVT share {slvt_share:.1f}% of logic cells, limit {args.max_slvt:.0f}%")
    print(f"SLVT share {overall_share:.1f}% of all {sum(standard.values())} standard cells, fill, decap and taps "
          "included, for information")
    print()
    print(text_table(use_headers, use_rows))
    print(f"utilization {utilization:.1f}%, ceiling {args.max_utilization:.0f}%")
    print()

    rst = Path(args.out_dir) / "cell_usage.rst"
    lead = (f"Cells of ``{args.db}``. The SLVT share counts logic cells only, without fill, decap and tap cells. "
            f"Utilization is the area of logic cells, taps and macros over the core: {utilization:.1f}%, against a "
            f"ceiling of {args.max_utilization:.0f}%. The SLVT share is {slvt_share:.1f}%, against at most "
            f"{args.max_slvt:.0f}%. Counted over all standard cells, fill, decap and taps included, it is "
            f"{overall_share:.1f}%.")
    write_rst(rst, "Cell usage", lead, [rst_table([header.capitalize() for header in vt_headers], vt_rows),
                                        rst_table([header.capitalize() for header in use_headers], use_rows)])
    print(f"cell usage: table in {rst}")

    for failure in failures:
        print(f"  FAIL {failure}")
    print(f"cell usage: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
