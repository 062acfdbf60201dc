#!/usr/bin/env python3
"""Drop at listed IR hot spots in one or more sign-off runs.

Reads a hot-spot table written by scripts/ir_maps.py (--table) and, for
each top-level hot spot in it, the worst pin drop within a square of
--half um around its place in each sign-off run's ir/NET.voltage.csv.
VSS drop is the pin voltage, VDD drop is the supply less the pin voltage;
the supply is the one in the run's ir/VDD.log. A missing file, a line that
cannot be read, or a spot with no pin inside its square ends the script
with status 1.
"""
import argparse
import csv
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def read_pins(path):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    pins = []
    with path.open(newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or header[3:6] != ["X location", "Y location", "Voltage"]:
            raise Unreadable(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            try:
                pins.append((float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                raise Unreadable(f"{path}:{number}: unparsable line")
    if not pins:
        raise Unreadable(f"{path}: no pins")
    return pins


def read_supply(run):
    log = run / "ir" / "VDD.log"
    if not log.is_file():
        raise Unreadable(f"{log}: missing")
    match = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", log.read_text(), re.M)
    if not match or float(match.group(1)) <= 0:
        raise Unreadable(f"{log}: no supply voltage line")
    return float(match.group(1))


def read_spots(path, level):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    with path.open(newline="") as handle:
        rows = list(csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t"))
    spots = [row for row in rows if row.get("level") == level]
    if not spots:
        raise Unreadable(f"{path}: no {level} hot spots")
    return spots


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", type=Path, help="hot-spot table from scripts/ir_maps.py")
    parser.add_argument("runs", type=Path, nargs="+", help="sign-off output folders with ir/")
    parser.add_argument("--level", default="top")
    parser.add_argument("--half", type=float, default=1.05, help="half side of the square, um")
    args = parser.parse_args()
    try:
        spots = read_spots(args.table, args.level)
        runs = []
        for run in args.runs:
            supply = read_supply(run)
            runs.append((supply, {net: read_pins(run / "ir" / f"{net}.voltage.csv") for net in ("VDD", "VSS")}))
    except Unreadable as error:
        print(f"ir spots: FAIL: {error}")
        return 1
    print("net\trank\tx_um\ty_um\t" + "\t".join(f"drop_mv_{index}" for index in range(len(runs))))
    status = 0
    for spot in spots:
        net, x, y = spot["net"], float(spot["x_um"]), float(spot["y_um"])
        drops = []
        for supply, pins in runs:
            inside = [volt for px, py, volt in pins[net] if abs(px - x) <= args.half and abs(py - y) <= args.half]
            if not inside:
                print(f"ir spots: FAIL: no {net} pin within {args.half} um of ({x}, {y})")
                status = 1
                drops.append("nan")
                continue
            worst = max(inside) if net == "VSS" else supply - min(inside)
            drops.append(f"{1000 * worst:.2f}")
        print(f"{net}\t{spot['rank']}\t{x}\t{y}\t" + "\t".join(drops))
    return status


if __name__ == "__main__":
    sys.exit(main())
