#!/usr/bin/env python3
"""Hold at FF of the paths into the tiles, and the clock arrivals that set the tile's input minimums."""
import argparse
import collections
import csv
import math
import re
import statistics
import sys


def read(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"{path}: no row")
    return rows


def number(row, key, path):
    value = float(row[key])
    if math.isnan(value):
        sys.exit(f"{path}: no {key} for {row.get('endpoint') or row.get('pin')}")
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--alone", required=True, help="inputs.tsv of the tile alone")
    parser.add_argument("--flat", required=True, help="inputs.tsv of the flat run")
    parser.add_argument("--clocks", help="clocks.tsv of the flat run")
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    label = args.label

    # Paths into the tiles
    alone = {row["endpoint"]: row for row in read(args.alone)}
    groups = collections.defaultdict(list)
    for row in read(args.flat):
        base = alone.get(row["endpoint"])
        if base is None:
            sys.exit(f"{args.flat}: {row['endpoint']} has no path in the tile alone")
        slack = number(row, "slack", args.flat)
        bare = slack - number(row, "tile_buffers", args.flat)
        effective = slack - number(base, "slack", args.alone)
        groups[row["group"]].append((slack, bare, effective, row))

    print(f"{label} {'group':10s} {'ends':>5s} {'flat':>8s} {'no tile':>8s} {'below':>6s} {'delay':>8s}  worst delay at")
    print(f"{label} {'':10s} {'':>5s} {'slack':>8s} {'buffers':>8s} {'10 ps':>6s} {'seen':>8s}")
    for group, entries in groups.items():
        slack = min(entry[0] for entry in entries)
        bare = min(entry[1] for entry in entries)
        short = sum(entry[1] < 10 for entry in entries)
        effective, row = min(((entry[2], entry[3]) for entry in entries), key=lambda pair: pair[0])
        print(f"{label} {group:10s} {len(entries):5d} {slack:8.2f} {bare:8.2f} {short:6d} {effective:8.2f}  "
              f"{row['scope']}/{row['endpoint']} from {row['startpoint']}")

    if not args.clocks:
        return

    # Clock arrivals, nominal
    clocks = read(args.clocks)
    arrival = {row["pin"]: number(row, "nominal", args.clocks) for row in clocks}
    top = [arrival[row["pin"]] for row in clocks
           if row["clock"] == "core_clk" and row["cell"] != "wfsa_tile_port" and not row["cell"].startswith("fake")
           and not row["pin"].startswith("u_tile_")]
    top_mean = statistics.mean(top)
    print(f"{label} top registers on core_clk: {len(top)}, mean {top_mean:.1f} ps, {min(top):.1f} to {max(top):.1f}")
    tile_mean = {}
    for row in clocks:
        match = re.match(r"(u_tile_\d+)/", row["pin"])
        if match and row["cell"] != "wfsa_tile_port":
            tile_mean.setdefault(match.group(1), []).append(arrival[row["pin"]])
    tile_mean = {tile: statistics.mean(values) for tile, values in tile_mean.items()}
    for tile in sorted(tile_mean):
        print(f"{label} {tile}: register mean {tile_mean[tile]:.1f} ps ({tile_mean[tile] - top_mean:+.1f} on the top), "
              f"clock pin {arrival[tile + '/core_clk']:.1f} ps")
    memories = {row["pin"]: arrival[row["pin"]] for row in clocks if row["cell"].startswith("fake")}
    leads = sorted(top_mean - value for value in memories.values())
    print(f"{label} memory clock pins ahead of the top mean: {leads[0]:.1f} to {leads[-1]:.1f} ps, "
          f"median {statistics.median(leads):.1f}, over {len(leads)}")

    # Tile register mean after the driver's clock
    for group, entries in groups.items():
        worst = None
        for _, _, _, row in entries:
            pins = [pin for pin in (row["startpoint"] + "/CLK", row["startpoint"] + "/rclk") if pin in arrival]
            if not pins:
                continue
            late = tile_mean[row["scope"]] - arrival[pins[0]]
            if worst is None or late > worst[0]:
                worst = (late, row)
        if worst:
            print(f"{label} {group}: tile mean after the driver's clock by at most {worst[0]:.1f} ps "
                  f"({worst[1]['scope']} from {worst[1]['startpoint']})")


if __name__ == "__main__":
    main()
