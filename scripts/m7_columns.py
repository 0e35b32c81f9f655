#!/usr/bin/env python3
"""M7 use per column and the blocked wiring of each M7 strap-pair offset."""

import argparse
import re
import sys


def read_def(path):
    units = 1000
    tracks = None
    rows = []
    use = {}
    in_nets = False
    special = False
    layer = None
    last = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("TRACKS X") and line.split()[-2] == "M7":
                fields = line.split()
                tracks = (int(fields[2]), int(fields[4]), int(fields[6]))
            elif line.startswith("ROW "):
                fields = line.split()
                x, y, count, step = int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])
                rows.append((x, y, x + count * step))
            elif line.startswith("NETS "):
                in_nets, special = True, False
            elif line.startswith("SPECIALNETS "):
                in_nets, special = True, True
            elif line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                in_nets = False
            elif in_nets and not special:
                match = re.search(r"(?:ROUTED|NEW)\s+(\S+)", line)
                if not match:
                    continue
                layer = match.group(1)
                last = None
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", line[match.end():])
                for px, py in points:
                    if px == "*":
                        px = last[0]
                    if py == "*":
                        py = last[1]
                    point = (int(px), int(py))
                    if last is not None and layer == "M7" and point[0] == last[0] and point[1] != last[1]:
                        use[point[0]] = use.get(point[0], 0) + abs(point[1] - last[1])
                    last = point
    if tracks is None or not rows:
        sys.exit("m7_columns: FAIL, no M7 tracks or rows in the DEF")
    return units, tracks, rows, use


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pitch", type=float, default=10.8)
    parser.add_argument("--width", type=float, default=0.288)
    parser.add_argument("--gap", type=float, default=0.072)
    parser.add_argument("--spacing", type=float, default=0.072)
    parser.add_argument("--step", type=float, default=0.032)
    parser.add_argument("--columns", action="store_true")
    args = parser.parse_args()

    units, (start, count, step), rows, use = read_def(args.def_path)
    core_left = min(x for x, _, _ in rows) / units
    core_right = max(end for _, _, end in rows) / units
    centres = [(start + index * step) / units for index in range(count)]
    wire = {round(x / units, 3): length / units for x, length in use.items()}
    total = sum(wire.values())
    used = sum(1 for centre in centres if wire.get(round(centre, 3), 0) > 0)
    print(f"m7_columns: core x {core_left:.3f} to {core_right:.3f}, {count} M7 tracks, "
          f"{used} carry wire, {total:.0f} um of M7 signal wire")

    # Reach of one strap: a track is blocked when its wire would come within the wide-wire spacing
    half_wire = 0.016
    reach = args.width / 2 + args.spacing + half_wire
    pair = (args.width + args.gap) / 2

    if args.columns:
        columns = int((core_right - core_left) // args.pitch) + 1
        print("column  x_from   tracks_used  wire_um")
        for column in range(columns):
            low = core_left + column * args.pitch
            high = low + args.pitch
            inside = [c for c in centres if low <= c < high]
            busy = [c for c in inside if wire.get(round(c, 3), 0) > 0]
            length = sum(wire.get(round(c, 3), 0) for c in inside)
            print(f"{column:6d}  {low:7.2f}  {len(busy):4d}/{len(inside):<4d}  {length:9.1f}")

    results = []
    offset = 0.0
    while offset < args.pitch - 1e-9:
        blocked_tracks = 0
        blocked_wire = 0.0
        first = core_left + offset
        x = first
        pairs = 0
        while x + pair + args.width / 2 <= core_right:
            low, high = x - pair - reach, x + pair + reach
            for centre in centres:
                if low < centre < high:
                    blocked_tracks += 1
                    blocked_wire += wire.get(round(centre, 3), 0)
            pairs += 1
            x += args.pitch
        results.append((blocked_wire, blocked_tracks, offset, pairs))
        offset = round(offset + args.step, 6)
    results.sort()
    print("offset_um  pairs  blocked_tracks  blocked_wire_um")
    for blocked_wire, blocked_tracks, offset, pairs in results[:8]:
        print(f"{offset:9.3f}  {pairs:5d}  {blocked_tracks:14d}  {blocked_wire:15.1f}")
    worst = results[-1]
    print(f"worst: offset {worst[2]:.3f}, {worst[1]} tracks, {worst[0]:.1f} um")


if __name__ == "__main__":
    main()
