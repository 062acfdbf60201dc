#!/usr/bin/env python3
"""Compares the hold slack of each endpoint inside the tile, alone and in flat timing."""
import argparse
import csv
import math
import sys


def read(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"{path}: no endpoint")
    for row in rows:
        for key in ("slack", "arrival", "required", "launch_clock", "capture_clock"):
            value = float(row[key])
            if math.isnan(value):
                sys.exit(f"{path}: no {key} for {row['endpoint']}")
            row[key] = value
    return rows


def percentile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def kind(endpoint):
    return endpoint.rsplit("/", 1)[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("alone")
    parser.add_argument("flat")
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    alone = {row["endpoint"]: row for row in read(args.alone)}
    flat = read(args.flat)

    # Pairs, same endpoint and launch register
    pairs = []
    missing = []
    other_start = 0
    for row in flat:
        base = alone.get(row["endpoint"])
        if base is None:
            missing.append(f"{row['scope']}/{row['endpoint']}")
            continue
        if base["startpoint"] != row["startpoint"]:
            other_start += 1
        pairs.append((row, base))
    if not pairs:
        sys.exit("no endpoint found in both runs")
    scopes = sorted({row["scope"] for row in flat})

    # Distribution of flat less alone
    differences = [row["slack"] - base["slack"] for row, base in pairs]
    slacks = [row["slack"] for row in flat]
    label = args.label
    print(f"{label} endpoints: {len(flat)} flat over {len(scopes)} tiles, {len(alone)} alone, "
          f"{len(pairs)} paired, {len(missing)} flat only, {other_start} with another worst launch register")
    for name in missing:
        print(f"{label} flat only: {name}")
    print(f"{label} flat minus alone (ps): worst {min(differences):.2f}, 0.1th {percentile(differences, 0.001):.2f}, "
          f"1st {percentile(differences, 0.01):.2f}, median {percentile(differences, 0.5):.2f}, "
          f"99th {percentile(differences, 0.99):.2f}, best {max(differences):.2f}")
    for pin in ("D", "SI", "ENA"):
        subset = [row["slack"] - base["slack"] for row, base in pairs if kind(row["endpoint"]) == pin]
        if subset:
            print(f"{label}   {pin:3s} {len(subset):6d} ends: worst {min(subset):.2f}, 1st {percentile(subset, 0.01):.2f}, "
                  f"median {percentile(subset, 0.5):.2f}")
    for scope in scopes:
        subset = [row["slack"] - base["slack"] for row, base in pairs if row["scope"] == scope]
        print(f"{label}   {scope}: worst {min(subset):.2f}, median {percentile(subset, 0.5):.2f}")
    print(f"{label} flat slack (ps): worst {min(slacks):.2f}; below 0: {sum(s < 0 for s in slacks)}, "
          f"below 2: {sum(s < 2 for s in slacks)}, below 5: {sum(s < 5 for s in slacks)}, "
          f"below 10: {sum(s < 10 for s in slacks)}")
    alone_slacks = [row["slack"] for row in alone.values()]
    print(f"{label} alone slack (ps): worst {min(alone_slacks):.2f}; below 0: {sum(s < 0 for s in alone_slacks)}, "
          f"below 5: {sum(s < 5 for s in alone_slacks)}, below 15: {sum(s < 15 for s in alone_slacks)}")

    # Clock and data parts of the difference
    # skew: launch early less capture late; check: uncertainty, hold and
    # reconvergence credit; data: launch clock pin to endpoint.
    def terms(item):
        return (item["launch_clock"] - item["capture_clock"], item["required"] - item["capture_clock"],
                item["arrival"] - item["launch_clock"])

    def parts(row, base):
        skew, check, data = (a - b for a, b in zip(terms(row), terms(base)))
        return skew - check, data

    clock_parts = [parts(row, base)[0] for row, base in pairs]
    data_parts = [parts(row, base)[1] for row, base in pairs]
    print(f"{label} clock part (ps): worst {min(clock_parts):.2f}, 0.1th {percentile(clock_parts, 0.001):.2f}, "
          f"median {percentile(clock_parts, 0.5):.2f}; data part: worst {min(data_parts):.2f}, "
          f"below -1: {sum(d < -1 for d in data_parts)}")
    for bound in (20, 30, 50):
        near = [row["slack"] - base["slack"] for row, base in pairs if base["slack"] < bound]
        if near:
            print(f"{label} ends below {bound} ps alone: {len(near)}, worst difference {min(near):.2f}")

    # Worst endpoints and their terms
    print(f"{label} worst {args.worst}: tile endpoint, alone, flat, difference, and the difference in "
          f"skew, check and data")
    ranked = sorted(pairs, key=lambda pair: pair[0]["slack"] - pair[1]["slack"])
    for row, base in ranked[:args.worst]:
        skew, check, data = (a - b for a, b in zip(terms(row), terms(base)))
        print(f"{label}   {row['scope']}/{row['endpoint']} from {row['startpoint']}: {base['slack']:.2f} "
              f"{row['slack']:.2f} {row['slack'] - base['slack']:+.2f}  skew {skew:+.2f} check {check:+.2f} "
              f"data {data:+.2f}")


if __name__ == "__main__":
    main()
