#!/usr/bin/env python3
"""Hold buffers of a top census by port group."""
import argparse
import csv
import fnmatch
import sys

GROUPS = {
    "span": {"ports": ["span_*"], "registers": ["u_dispatch.queue*", "u_dispatch.span_ready*"]},
    "fill": {"ports": ["fill_*"], "registers": ["u_fill.in_*"]},
    "pix": {"ports": ["pix_*"], "registers": ["u_collect.read_ptr*", "u_collect.pix_valid*", "u_collect.pop_q*"]},
    "comp_in": {"ports": ["comp_in*"], "registers": ["u_comp.south_stage*"]},
    "comp_out": {"ports": ["comp_out*"], "registers": []},
    "reg": {"ports": ["reg_*"], "registers": ["u_regport.*_in*"]},
    "scan": {"ports": ["scan_*", "test_mode"], "registers": []},
}


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def group_of(row):
    """The port group that a hold buffer serves, or 'other'."""
    if row["source_kind"] == "input_port":
        for group, spec in GROUPS.items():
            if matches(row["source"], spec["ports"]):
                return group
    sinks = row["sinks"].split(",")
    if "output_port" in row["kinds"] or "scan_out_port" in row["kinds"]:
        for group, spec in GROUPS.items():
            if any(matches(sink, spec["ports"]) for sink in sinks):
                return group
    for group, spec in GROUPS.items():
        if spec["registers"] and any(matches(sink.rsplit("/", 1)[0], spec["registers"]) and sink.endswith("/D")
                                     for sink in sinks):
            return group
    if "scan_input" in row["kinds"]:
        return "scan hops"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("census", help="a top census table of make hold-census")
    args = parser.parse_args()
    try:
        with open(args.census, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        print(f"hold groups: FAIL: {error}")
        return 1
    needed = {"buffer", "kinds", "sinks", "source_kind", "source"}
    if not rows or not needed <= set(rows[0]):
        print(f"hold groups: FAIL: {args.census} has no census rows")
        return 1
    counts = {}
    for row in rows:
        group = group_of(row)
        counts[group] = counts.get(group, 0) + 1
    for group in list(GROUPS) + ["scan hops", "other"]:
        print(f"{group:10s} {counts.get(group, 0):6d}")
    print(f"{'all':10s} {len(rows):6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
