#!/usr/bin/env python3
"""Bus skew of the Gray pointer crossings."""

import argparse
import sys
from pathlib import Path

from views_common import (PARASITICS, ViewError, add_session_arguments, add_timing_arguments, check_database,
                          number, pick_spef, read_records, rst_table, run_sessions, text_table, timing_environment,
                          write_rst)

FIELDS = {"session": 3, "bit": 11, "unclocked": 4, "nopath": 4}


def read_bits(path, mode, corner):
    """Return {bus: {bit: figures}} and the faults of one session."""
    buses = {}
    faults = []
    parasitics = None
    for kind, words in read_records(path, FIELDS):
        if kind == "session":
            if words[:2] != [mode, corner]:
                raise ViewError(f"{path}: written for {words[0]} {words[1]}")
            parasitics = words[2]
            print(f"gray skew: {mode} parasitics {parasitics}")
        elif kind == "bit":
            bus, bit, launch, capture, edge, latency, arrival, delay, slack, source, sync = words
            where = f"{path.name}: {bus}[{bit}]"
            buses.setdefault(bus, {})[int(bit)] = {
                "launch": launch, "capture": capture, "edge": edge, "latency": number(latency, where),
                "arrival": number(arrival, where), "delay": number(delay, where), "slack": number(slack, where),
                "source": source, "sync": sync}
        elif kind == "unclocked":
            faults.append(f"{mode} {words[0]}[{words[1]}]: {words[2]} or {words[3]} has no single clock")
        elif kind == "nopath":
            faults.append(f"{mode} {words[0]}[{words[1]}]: no max-delay path from {words[2]} to {words[3]}")
    if parasitics is None:
        raise ViewError(f"{path}: no session record")
    return parasitics, buses, faults


def main():
    parser = argparse.ArgumentParser()
    add_session_arguments(parser)
    add_timing_arguments(parser)
    parser.add_argument("--modes", default="func_a func_b")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--max-skew", type=float, default=600.0)
    parser.add_argument("--max-delay", type=float, default=600.0)
    args = parser.parse_args()

    print(f"gray skew: {args.db}")
    try:
        check_database(args)
        spef = pick_spef(args)
        print(f"gray skew: parasitics from {spef or 'the database, extracted where it is routed'}")
        sessions = {f"gray_skew_{mode}_{args.corner}": timing_environment(args, mode, args.corner, spef)
                    for mode in args.modes.split()}
        outputs = run_sessions(args, "gray_skew_dump.tcl", sessions, "gray skew")
        results = {settings["VIEWS_MODE"]: read_bits(outputs[name], settings["VIEWS_MODE"], args.corner)
                   for name, settings in sessions.items()}
    except (OSError, ViewError) as error:
        print(f"gray skew: FAIL, {error}")
        return 1

    failures = []
    bus_rows = []
    bit_rows = []
    kinds = set()
    for mode, (parasitics, buses, faults) in results.items():
        kinds.add(parasitics)
        failures += faults
        crossings = 0
        for bus, bits in sorted(buses.items()):
            clocks = {(figures["launch"], figures["capture"]) for figures in bits.values()}
            if len(clocks) != 1:
                failures.append(f"{mode} {bus}: bits launched or captured by different clocks {sorted(clocks)}")
                continue
            launch, capture = clocks.pop()
            if launch == capture or len(bits) < 2:
                print(f"gray skew: {mode} {bus} is no multi-bit crossing, left out")
                continue
            crossings += 1
            if sorted(bits) != list(range(len(bits))):
                failures.append(f"{mode} {bus}: bits {sorted(bits)} found, not 0 to {len(bits) - 1}")

            # Skew of the arrivals at the first stages
            arrivals = [figures["arrival"] for figures in bits.values()]
            skew = max(arrivals) - min(arrivals)
            verdict = "PASS"
            if skew > args.max_skew:
                failures.append(f"{mode} {bus}: bus skew {skew:.1f} ps over {args.max_skew:.0f}")
                verdict = "FAIL"

            # Each bit's data path against the max-delay bound
            for bit, figures in sorted(bits.items()):
                bit_verdict = "PASS"
                if figures["delay"] > args.max_delay or figures["slack"] < 0:
                    failures.append(f"{mode} {bus}[{bit}]: data path {figures['delay']:.1f} ps against the "
                                    f"{args.max_delay:.0f} ps bound, slack {figures['slack']:.1f}")
                    bit_verdict = verdict = "FAIL"
                bit_rows.append([mode, bus, bit, figures["edge"], f"{figures['latency']:.1f}",
                                 f"{figures['delay']:.1f}", f"{figures['arrival']:.1f}",
                                 f"{figures['slack']:.1f}", bit_verdict])
            worst_delay = max(figures["delay"] for figures in bits.values())
            worst_slack = min(figures["slack"] for figures in bits.values())
            bus_rows.append([mode, bus, f"{launch} to {capture}", len(bits), f"{min(arrivals):.1f}",
                             f"{max(arrivals):.1f}", f"{skew:.1f}", f"{worst_delay:.1f}", f"{worst_slack:.1f}",
                             verdict])
        if not crossings:
            failures.append(f"{mode}: no Gray bus crosses into a synchronizer")

    bus_headers = ["mode", "bus", "crossing", "bits", "first", "last", "skew", "worst path", "worst slack", "result"]
    bit_headers = ["mode", "bus", "bit", "edge", "latency", "data path", "arrival", "slack", "result"]
    print()
    print(text_table(bit_headers, bit_rows))
    print()
    print(text_table(bus_headers, bus_rows))
    print()

    rst = Path(args.out_dir) / "gray_skew.rst"
    lead = (f"Gray pointer crossings of ``{args.db}`` at the {args.corner} corner, in ps, with parasitics "
            f"{' and '.join(PARASITICS.get(kind, kind) for kind in sorted(kinds))}. Arrivals at the first "
            "synchronizer stage count from the launching clock edge, the launching clock's latency included. "
            f"Bus skew is held to {args.max_skew:.0f} ps, and each bit's data path to the "
            f"{args.max_delay:.0f} ps max-delay bound.")
    write_rst(rst, "Gray pointer bus skew", lead,
              [rst_table([header.capitalize() for header in bus_headers], bus_rows),
               rst_table([header.capitalize() for header in bit_headers], bit_rows)])
    print(f"gray skew: table in {rst}")

    for failure in failures:
        print(f"  FAIL {failure}")
    print(f"gray skew: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
