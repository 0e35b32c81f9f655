#!/usr/bin/env python3
"""Clock tree insertion and skew."""

import argparse
import sys
from pathlib import Path

from views_common import (PARASITICS, ViewError, add_session_arguments, add_timing_arguments, check_database,
                          number, pick_spef, read_records, rst_table, run_sessions, text_table, timing_environment,
                          write_rst)

FIELDS = {"session": 3, "tree": 4, "sink": 6, "other": 3, "unclocked": 3}

# Clock of each tree by mode
TREE_CLOCKS = {
    "func_a": {"core": "core_clk", "rx": "rx_clk_a", "apb": "apb_clk"},
    "func_b": {"core": "core_clk", "rx": "rx_clk_b", "apb": "apb_clk"},
    "shift": {"core": "scan_clk", "rx": "scan_clk", "apb": "scan_clk"},
}

# SRAM clock pins on each tree: the elastic buffer writes on rx and reads on core, the banks and links are core
SRAM_PINS = {"core": 17, "rx": 9, "apb": 0}

# Insertion cap of each clock port, in ps, in table order; the rx clocks reach their tree through the mux
PORT_ORDER = {"core_clk": 380.0, "rx_clk_a": 450.0, "rx_clk_b": 450.0, "apb_clk": None, "scan_clk": None}


def statistics(values):
    """Return (count, min, mean, max) of a list of latencies."""
    if not values:
        return 0, None, None, None
    return len(values), min(values), sum(values) / len(values), max(values)


def measure(path, mode, corner):
    """Return the trees of one session as {tree: {clock, flop, sram}} and the faults found in it."""
    trees = {}
    faults = []
    parasitics = None
    for kind, words in read_records(path, FIELDS):
        where = f"{path.name}: {kind} {' '.join(words[:3])}"
        if kind == "session":
            if words[:2] != [mode, corner]:
                raise ViewError(f"{path}: written for {words[0]} {words[1]}")
            parasitics = words[2]
            print(f"clock trees: {mode} {corner} parasitics {parasitics}")
        elif kind == "tree":
            trees[words[0]] = {"clock": words[1], "flop": [], "sram": []}
        elif kind == "sink":
            tree, sink, _edge, late, _early, _pin = words
            if tree not in trees or sink not in ("flop", "sram"):
                raise ViewError(f"{where}: unknown tree or sink kind")
            trees[tree][sink].append(number(late, where))
        elif kind == "other":
            faults.append(f"{mode} {corner} {words[0]}: the tree drives {words[2]} ({words[1]}), neither a sink "
                          f"nor a buffer or clock gate")
        elif kind == "unclocked":
            faults.append(f"{mode} {corner} {words[0]}: {words[1]} {words[2]} has no arrival of the tree's clock")
    if parasitics is None:
        raise ViewError(f"{path}: no session record")
    return parasitics, trees, faults


def main():
    parser = argparse.ArgumentParser()
    add_session_arguments(parser)
    add_timing_arguments(parser)
    parser.add_argument("--modes", default="func_a func_b shift")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--core-insertion", type=float, default=380.0)
    parser.add_argument("--rx-insertion", type=float, default=450.0)
    parser.add_argument("--skew", type=float, default=60.0)
    parser.add_argument("--rst", default=None, help="table file, by default clock_trees.rst in the output folder")
    parser.add_argument("--source", default=None, help="commit of the routed database, for the table's first line")
    args = parser.parse_args()

    print(f"clock trees: {args.db}")
    try:
        check_database(args)
        spef = pick_spef(args)
        print(f"clock trees: parasitics from {spef or 'the database, extracted where it is routed'}")
        sessions = {}
        for mode in args.modes.split():
            if mode not in TREE_CLOCKS:
                raise ViewError(f"unknown mode {mode}")
            for corner in args.corners.split():
                sessions[f"clock_trees_{mode}_{corner}"] = timing_environment(args, mode, corner, spef)
        outputs = run_sessions(args, "clock_tree_dump.tcl", sessions, "clock trees")
        results = {}
        for name, settings in sessions.items():
            key = (settings["VIEWS_MODE"], settings["VIEWS_CORNER"])
            results[key] = measure(outputs[name], *key)
    except (OSError, ViewError) as error:
        print(f"clock trees: FAIL, {error}")
        return 1

    # Hold each tree to its limits
    insertion_limits = {("core", "func_a"): args.core_insertion, ("core", "func_b"): args.core_insertion,
                        ("rx", "func_a"): args.rx_insertion, ("rx", "func_b"): args.rx_insertion}
    rows = []
    port_rows = []
    failures = []
    kinds = set()
    for (mode, corner), (parasitics, trees, faults) in results.items():
        kinds.add(parasitics)
        failures += faults
        for tree, clock in TREE_CLOCKS[mode].items():
            if tree not in trees:
                failures.append(f"{mode} {corner} {tree}: no tree behind a test mux")
                continue
            found = trees[tree]
            if found["clock"] != clock:
                failures.append(f"{mode} {corner} {tree}: clocked by {found['clock']}, not {clock}")
            if len(found["sram"]) != SRAM_PINS[tree]:
                failures.append(f"{mode} {corner} {tree}: {len(found['sram'])} SRAM clock pins, "
                                f"not {SRAM_PINS[tree]}")
            flops = statistics(found["flop"])
            srams = statistics(found["sram"])
            everything = found["flop"] + found["sram"]
            if not found["flop"]:
                failures.append(f"{mode} {corner} {tree}: no registers")
                continue
            insertion = max(everything)
            skew = max(everything) - min(everything)
            insertion_limit = insertion_limits.get((tree, mode))
            verdict = "PASS"
            if insertion_limit is not None and insertion > insertion_limit:
                failures.append(f"{mode} {corner} {tree}: insertion {insertion:.1f} ps over {insertion_limit:.0f}")
                verdict = "FAIL"
            if skew > args.skew:
                spans = [f"{label} {min(values):.1f} to {max(values):.1f}"
                         for label, values in (("flops", found["flop"]), ("SRAM pins", found["sram"])) if values]
                failures.append(f"{mode} {corner} {tree}: skew {skew:.1f} ps over {args.skew:.0f} "
                                f"({', '.join(spans)})")
                verdict = "FAIL"
            limits = f"{insertion_limit:.0f}/{args.skew:.0f}" if insertion_limit is not None else f"-/{args.skew:.0f}"
            rows.append([mode, corner, tree, found["clock"], flops[0], *(f"{value:.1f}" for value in flops[1:]),
                         srams[0], *(f"{value:.1f}" if value is not None else "-" for value in srams[1:]),
                         f"{insertion:.1f}", f"{skew:.1f}", limits, verdict])

        # Show the spread of scan_clk over all trees
        if mode == "shift" and trees:
            flops = [value for found in trees.values() for value in found["flop"]]
            srams = [value for found in trees.values() for value in found["sram"]]
            if flops:
                everything = flops + srams
                rows.append([mode, corner, "all", "scan_clk", len(flops),
                             *(f"{value:.1f}" for value in statistics(flops)[1:]), len(srams),
                             *(f"{value:.1f}" if value is not None else "-" for value in statistics(srams)[1:]),
                             f"{max(everything):.1f}", f"{max(everything) - min(everything):.1f}", "-", "-"])

        # Gather the sinks of each clock port that runs in the mode
        for clock in sorted(set(TREE_CLOCKS[mode].values()), key=list(PORT_ORDER).index):
            sinks = [value for tree, found in trees.items() if TREE_CLOCKS[mode].get(tree) == clock
                     for value in found["flop"] + found["sram"]]
            if not sinks:
                failures.append(f"{mode} {corner} {clock}: no sinks")
                continue
            count, low, mean, high = statistics(sinks)
            skew = high - low
            cap = PORT_ORDER[clock]
            verdict = "PASS" if (cap is None or high <= cap) and skew <= args.skew else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{mode} {corner} {clock}: insertion {high:.1f} ps or skew {skew:.1f} ps over "
                                f"its caps")
            port_rows.append([mode, corner, clock, count, f"{low:.1f}", f"{mean:.1f}", f"{high:.1f}", f"{skew:.1f}",
                              f"{cap:.0f}" if cap is not None else "-", f"{args.skew:.0f}", verdict])

    headers = ["mode", "corner", "tree", "clock", "flops", "min", "mean", "max", "srams", "min", "mean", "max",
               "insertion", "skew", "limits", "result"]
    print()
    print(text_table(headers, rows))
    print()

    # Write the hand-off table
    rst = Path(args.rst) if args.rst else Path(args.out_dir) / "clock_trees.rst"
    source = f" of {args.source}" if args.source else ""
    port_headers = ["Mode", "Corner", "Clock port", "Sinks", "Min", "Mean", "Max", "Skew", "Insertion cap",
                    "Skew cap", "Result"]
    port_lead = (f"Clock insertion of each clock port, in ps, from the routed database, with parasitics "
                 f"{' and '.join(PARASITICS.get(kind, kind) for kind in sorted(kinds))}. The sinks are the "
                 "register and SRAM clock pins that the port reaches in the mode, rx_clk_a and rx_clk_b through the "
                 "rx clock mux, and scan_clk through the test muxes of all trees. Each latency is the late arrival at "
                 "the clock pin, counted from the port, at the corner's libraries with the constraints' late "
                 "derate. Skew is the spread of the sinks' latencies.")
    lead = (f"Clock latencies of ``{args.db}``, in ps, with parasitics "
            f"{' and '.join(PARASITICS.get(kind, kind) for kind in sorted(kinds))}. Each latency is the late arrival at "
            "the clock pin, at the corner's libraries with the constraints' late derates, counted from the clock port. Flops "
            "and SRAM clock pins are shown apart. Insertion is the latest arrival over both, and skew is the spread "
            "over both. The limits column gives the insertion limit over the skew limit. In shift mode, the row of "
            "all trees has no limit of its own, and the table above holds scan_clk to the skew cap.")
    rst_headers = ["Mode", "Corner", "Tree", "Clock", "Flops", "Min", "Mean", "Max", "SRAMs", "Min", "Mean", "Max",
                   "Insertion", "Skew", "Limits", "Result"]
    generated = (f".. Generated by scripts/check_clock_trees.py (make views) from {args.db}{source}. "
                 "Renew it with make insertion-doc.\n\n")
    write_rst(rst, "Clock insertion", port_lead, [rst_table(port_headers, port_rows), "Each tree\n---------\n\n"
                                                  + lead + "\n\n" + rst_table(rst_headers, rows)])
    rst.write_text(generated + rst.read_text())
    print(f"clock trees: table in {rst}")

    for failure in failures:
        print(f"  FAIL {failure}")
    print(f"clock trees: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
