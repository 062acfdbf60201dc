#!/usr/bin/env python3
"""Setup and hold windows of a block's port groups from its Liberty views."""
import argparse
import fnmatch
import re
import sys

GROUPS = [
    ("span in", ["span_valid", "span_data*"]),
    ("span out", ["span_ready"]),
    ("fill in", ["fill_valid", "fill_addr*", "fill_keep*", "fill_data*"]),
    ("fill out", ["fill_ready"]),
    ("pixel in", ["pix_ready"]),
    ("pixel out", ["pix_valid", "pix_data*"]),
    ("comp_in", ["comp_in*"]),
    ("comp_out", ["comp_out*"]),
    ("register in", ["reg_req", "reg_write", "reg_addr*", "reg_wdata*"]),
    ("register out", ["reg_ack", "reg_rdata*"]),
]
CHECKS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "delay"}


class LibertyError(Exception):
    pass


def block_end(text, start):
    """Index just past the brace block that opens at or after start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise LibertyError(f"unbalanced braces after offset {start}")


def numbers(block, table):
    """The first entry of each such table: its smallest slew and load."""
    values = []
    for match in re.finditer(table + r"\s*\([^)]*\)\s*\{", block):
        body = block[match.end():block_end(block, match.start()) - 1]
        found = re.search(r"values\s*\(([^)]*)\)", body)
        if not found:
            raise LibertyError(f"{table} without values")
        entries = re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", found.group(1))
        if not entries:
            raise LibertyError(f"{table} with empty values")
        values.append(float(entries[0]))
    return values


def read(path):
    """{pin: {'setup': max, 'hold': max, 'delay': (min, max)}} for pins timed on core_clk or reg_clk."""
    try:
        text = open(path).read()
    except OSError as error:
        raise LibertyError(str(error))
    pins = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        block = text[match.start():block_end(text, match.start())]
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", block):
            body = block[timing.start():block_end(block, timing.start())]
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", body)
            if not kind or kind.group(1) not in CHECKS:
                continue
            check = CHECKS[kind.group(1)]
            tables = ("rise_constraint", "fall_constraint") if check != "delay" else ("cell_rise", "cell_fall")
            values = [value for table in tables for value in numbers(body, table)]
            if not values:
                raise LibertyError(f"{path}: {name} has a {kind.group(1)} arc without values")
            entry = pins.setdefault(name, {})
            if check == "delay":
                low, high = entry.get("delay", (min(values), max(values)))
                entry["delay"] = (min(low, min(values)), max(high, max(values)))
            else:
                entry[check] = max(entry.get(check, -1e9), max(values))
    if not pins:
        raise LibertyError(f"{path}: no timed pin")
    return pins


def windows(slow, fast):
    rows = {}
    for group, patterns in GROUPS:
        names = [name for name in slow if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not names:
            raise LibertyError(f"no pin of group {group}")
        setup = [slow[name]["setup"] for name in names if "setup" in slow[name]]
        hold = [fast[name]["hold"] for name in names if name in fast and "hold" in fast[name]]
        late = [slow[name]["delay"][1] for name in names if "delay" in slow[name]]
        early = [fast[name]["delay"][0] for name in names if name in fast and "delay" in fast[name]]
        rows[group] = (max(setup) if setup else None, max(hold) if hold else None,
                       max(late) if late else None, min(early) if early else None, len(names))
    return rows


def show(value):
    return "-" if value is None else f"{value:8.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", nargs=2, metavar=("SLOW", "FAST"), required=True)
    parser.add_argument("--after", nargs=2, metavar=("SLOW", "FAST"), required=True)
    parser.add_argument("--scale", type=float, default=1.0, help="to ps from the views' time unit")
    args = parser.parse_args()
    try:
        before = windows(*[read(path) for path in args.before])
        after = windows(*[read(path) for path in args.after])
    except (LibertyError, ValueError) as error:
        print(f"liberty windows: FAIL: {error}")
        return 1
    print("ps at the smallest slew and load of each table; inputs: setup at SS and hold at FF, worst pin;")
    print("outputs: clock-to-output, latest at SS and earliest at FF")
    print(f"{'group':<13} {'pins':>5}   setup SS before/after   hold FF before/after   "
          f"output SS before/after   output FF before/after")
    for group, _ in GROUPS:
        b, a = before[group], after[group]
        print(f"{group:<13} {a[4]:5d}   {show(b[0] and b[0] * args.scale)} {show(a[0] and a[0] * args.scale)}   "
              f"{show(b[1] and b[1] * args.scale)} {show(a[1] and a[1] * args.scale)}   "
              f"{show(b[2] and b[2] * args.scale)} {show(a[2] and a[2] * args.scale)}   "
              f"{show(b[3] and b[3] * args.scale)} {show(a[3] and a[3] * args.scale)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
