#!/usr/bin/env python3
"""Placed or routed slack against the pending list."""

import argparse
import re
import sys


def read_report(path):
    """Return {clock: (wns, tns, failing)} from the flow's timing summary."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not re.match(r"clock\s+wns_ps\s+tns_ps\s+failing", lines[0]):
        raise ValueError(f"{path}: no timing summary header")
    clocks = {}
    for line in lines[1:]:
        if not line.strip():
            break
        match = re.fullmatch(r"(\w+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\d+)", line.strip())
        if not match:
            raise ValueError(f"{path}: unparsed line '{line}'")
        clocks[match[1]] = (float(match[2]), float(match[3]), int(match[4]))
    if not clocks:
        raise ValueError(f"{path}: no clock rows")
    return clocks


def read_corners(path):
    """Return {(corner, check): (wns, tns, failing)} from a mode's timing report after the tree."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = next((index for index, line in enumerate(lines)
                  if re.match(r"corner\s+check\s+wns_ps\s+tns_ps\s+failing", line)), None)
    if start is None:
        raise ValueError(f"{path}: no corner table")
    rows = {}
    for line in lines[start + 1:]:
        if not line.strip():
            break
        match = re.fullmatch(r"(\w+)\s+(setup|hold)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\d+)", line.strip())
        if not match:
            raise ValueError(f"{path}: unparsed line '{line}'")
        rows[(match[1], match[2])] = (float(match[3]), float(match[4]), int(match[5]))
    wanted = {(corner, check) for corner in ("slow", "fast") for check in ("setup", "hold")}
    if set(rows) != wanted:
        raise ValueError(f"{path}: corner table has {sorted(rows)}, wanted {sorted(wanted)}")
    return rows


def read_pending(path):
    """Return the keys of the pending list."""
    keys = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--clocks", default="core_clk rx_clk_a rx_clk_b apb_clk scan_clk")
    parser.add_argument("--mode", help="read a mode's corner table after the tree, for this mode")
    args = parser.parse_args()

    print(f"check_slack: {args.report}")
    try:
        pending = read_pending(args.pending)
        if args.mode:
            rows = read_corners(args.report)
        else:
            clocks = read_report(args.report)
    except (OSError, ValueError) as error:
        print(f"check_slack: FAIL, {error}")
        return 1

    failed = False
    if args.mode:
        for (corner, check), (wns, tns, failing) in sorted(rows.items()):
            key = f"{args.stage}_{check}_{args.mode}_{corner}"
            if wns >= 0:
                print(f"  ok   {check} at {corner}: WNS {wns} ps")
            elif key in pending:
                print(f"  open {check} at {corner}: WNS {wns} ps, TNS {tns} ps, {failing} endpoints, listed as {key}")
            else:
                print(f"  FAIL {check} at {corner}: WNS {wns} ps, TNS {tns} ps, {failing} endpoints, and no pending row {key}")
                failed = True
        print(f"check_slack: {'FAIL' if failed else 'PASS'}")
        return 1 if failed else 0

    for clock in args.clocks.split():
        if clock not in clocks:
            print(f"  FAIL {clock}: missing from the report")
            failed = True
            continue
        wns, tns, failing = clocks[clock]
        key = f"{args.stage}_slack_{clock}"
        if wns >= 0:
            print(f"  ok   {clock}: WNS {wns} ps")
        elif key in pending:
            print(f"  open {clock}: WNS {wns} ps, TNS {tns} ps, {failing} endpoints, listed as {key}")
        else:
            print(f"  FAIL {clock}: WNS {wns} ps, TNS {tns} ps, {failing} endpoints, and no pending row {key}")
            failed = True
    print(f"check_slack: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
