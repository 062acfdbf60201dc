#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_maps import BLOCK, OUTLINE, VIRIDIS, Canvas, Unreadable, read_def, read_sizes  # noqa: E402

MAP_WIDTH_PX = 1200
BIN_UM = 2.0
HOT = (255, 0, 0)


# INPUTS

def read_passes(path):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    passes = []
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if not re.fullmatch(r"\d+", line.strip()):
            raise Unreadable(f"{path}:{number}: not a track count")
        passes.append(int(line))
    if not passes:
        raise Unreadable(f"{path}: no pass of the global router")
    return passes


def read_log(path):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    layers = {}
    in_table = False
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if "Final congestion report" in line:
            in_table, layers = True, {}
        elif in_table and re.match(r"^(M\d+|Total)\s", line):
            match = re.match(r"^(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", line)
            if not match:
                raise Unreadable(f"{path}:{number}: unparsable congestion row")
            layers[match.group(1)] = (int(match.group(2)), int(match.group(3)), float(match.group(4)),
                                      int(match.group(7)))
            if match.group(1) == "Total":
                in_table = False
    if "Total" not in layers:
        raise Unreadable(f"{path}: no final congestion table")
    return layers


def read_report(path):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    edges = []
    kind = usage = None
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        line = line.strip()
        if line.startswith("violation type:"):
            match = re.match(r"violation type: (Horizontal|Vertical) congestion$", line)
            if not match:
                raise Unreadable(f"{path}:{number}: unparsable violation type")
            kind = match.group(1)[0]
        elif line.startswith("comment:"):
            match = re.match(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$", line)
            if not match:
                raise Unreadable(f"{path}:{number}: unparsable comment")
            usage = int(match.group(3))
        elif line.startswith("bbox"):
            match = re.match(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if not match or kind is None or usage is None:
                raise Unreadable(f"{path}:{number}: unparsable or misplaced bbox")
            box = [float(value) for value in match.groups()]
            edges.append((kind, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, usage))
            kind = usage = None
        elif line and not line.startswith("srcs:"):
            raise Unreadable(f"{path}:{number}: unparsable line")
    return edges


def read_pins(path, prefix):
    xs = []
    pin = None
    with path.open() as handle:
        for line in handle:
            if line.startswith("END PINS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET", line)
            if match:
                pin = match.group(1)
            match = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and pin and pin.startswith(prefix):
                xs.append(int(match.group(1)))
                pin = None
    return xs


# REGIONS
# Bands of the floorplan, found from the placed macros: the tile rows, the
# bank bands between each row and its strip's logic band, the center channel,
# the gaps between tiles, the west and east blocks, and the composition bus
# span of each logic band.

def regions_of(die, blocks, comp_span):
    tiles = [box for name, master, box in blocks if master == "wfsa_tile"]
    buffers = [box for name, master, box in blocks if master.startswith("fakeregfile")]
    if len(tiles) != 8 or not buffers:
        raise Unreadable("DEF: expected 8 tiles and the tile buffers")
    west = min(box[0] for box in tiles)
    east = max(box[2] for box in tiles)
    middle = (die[1] + die[3]) / 2
    south_tiles = [box for box in tiles if box[3] < middle]
    north_tiles = [box for box in tiles if box[1] > middle]
    south_row = (min(box[1] for box in south_tiles), max(box[3] for box in south_tiles))
    north_row = (min(box[1] for box in north_tiles), max(box[3] for box in north_tiles))
    south_bank = min(box[1] for box in buffers if box[3] < middle)
    north_bank = max(box[3] for box in buffers if box[1] > middle)
    comp_left, comp_right = comp_span

    def region(x, y):
        if x < west:
            return "west block"
        if x > east:
            return "east block"
        for box in tiles:
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return f"over tile row {'south' if box[3] < middle else 'north'}"
        if south_row[0] <= y <= south_row[1] or north_row[0] <= y <= north_row[1]:
            return "gaps between tiles"
        if south_row[1] < y < north_row[0]:
            return "center channel"
        side = "south" if y < middle else "north"
        if south_bank <= y < south_row[0] or north_row[1] < y <= north_bank:
            return f"bank band {side}"
        if comp_left <= x <= comp_right:
            return f"composition bus stage {side}"
        return f"logic band {side}"

    return region


# MAP

def draw(edges, die, blocks, title, path):
    scale = MAP_WIDTH_PX / (die[2] - die[0])
    width, height = MAP_WIDTH_PX, int(round((die[3] - die[1]) * scale))
    margin = 40
    canvas = Canvas(width + 2 * margin, height + 2 * margin + 30)

    def pixel(x, y):
        return margin + int(round((x - die[0]) * scale)), margin + 30 + int(round((die[3] - y) * scale))

    for name, master, box in blocks:
        left, top = pixel(box[0], box[3])
        right, bottom = pixel(box[2], box[1])
        canvas.box(left, top, right, bottom, BLOCK)
    columns = int(np.ceil((die[2] - die[0]) / BIN_UM))
    rows = int(np.ceil((die[3] - die[1]) / BIN_UM))
    grid = np.zeros((rows, columns))
    for kind, x, y, overflow in edges:
        column = min(int((x - die[0]) / BIN_UM), columns - 1)
        row = min(int((y - die[1]) / BIN_UM), rows - 1)
        grid[row, column] += overflow
    filled = grid[grid > 0]
    full_scale = max(10.0, float(np.percentile(filled, 99))) if filled.size else 10.0
    for row in range(rows):
        for column in range(columns):
            if grid[row, column] <= 0:
                continue
            value = min(grid[row, column] / full_scale, 1.0)
            position = value * (len(VIRIDIS) - 1)
            low = int(min(position, len(VIRIDIS) - 2))
            fraction = position - low
            rgb = tuple(int(a + (b - a) * fraction) for a, b in zip(VIRIDIS[low], VIRIDIS[low + 1]))
            left, top = pixel(die[0] + column * BIN_UM, die[1] + (row + 1) * BIN_UM)
            right, bottom = pixel(die[0] + (column + 1) * BIN_UM, die[1] + row * BIN_UM)
            canvas.box(left, top, max(right, left + 1), max(bottom, top + 1), rgb)
    for name, master, box in blocks:
        left, top = pixel(box[0], box[3])
        right, bottom = pixel(box[2], box[1])
        canvas.frame(left, top, right, bottom, OUTLINE)
    left, top = pixel(die[0], die[3])
    right, bottom = pixel(die[2], die[1])
    canvas.frame(left, top, right, bottom, OUTLINE)
    canvas.text(margin, 10, title, scale=2)
    for index, rgb in enumerate(VIRIDIS):
        canvas.box(margin + index * 30, bottom + 8, margin + (index + 1) * 30, bottom + 20, rgb)
    canvas.text(margin + len(VIRIDIS) * 30 + 10, bottom + 8,
                f"0 TO {full_scale:.0f} TRACKS A {BIN_UM:.0f} UM BIN", scale=2)
    canvas.write_png(path)


def main():
    parser = argparse.ArgumentParser(
        formatter_class=argparse.RawDescriptionHelpFormatter,
        description="Map and table of the top's global routing overflow, by layer and by floorplan band.",
        epilog="""make top-congestion runs it after the top's global route, with the
overflow of each pass taken from the router's log:

  top=build/flow-top/orfs
  python3 scripts/congestion_map.py \\
      --log $top/logs/asap7/wfsa_top/base/5_1_grt.log --passes build/congestion/passes.txt \\
      --report $top/reports/asap7/wfsa_top/base/congestion.rpt \\
      --def $top/results/asap7/wfsa_top/base/5_0_placed.def \\
      --lef build/flow-top/tile/wfsa_tile.lef build/macro-views/fakeregfile_128x64.lef \\
            $FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef \\
      --png doc/images/congestion_top.png --table build/congestion_top.txt

It exits 1 on a missing input, an unparsable line, or a report whose
overflow does not add up to the log's final table.""")
    parser.add_argument("--log", type=Path, required=True, help="global route log")
    parser.add_argument("--passes", type=Path, required=True,
                        help="overflow of each pass of the global router in tracks, one a line, the last pass last")
    parser.add_argument("--report", type=Path, required=True, help="final congestion report of the router")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="placed DEF of the same layout")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="LEFs of the macros")
    parser.add_argument("--png", type=Path, required=True)
    parser.add_argument("--table", type=Path, required=True)
    parser.add_argument("--title", default="TOP CONGESTION AT GLOBAL ROUTE")
    args = parser.parse_args()

    try:
        passes = read_passes(args.passes)
        layers = read_log(args.log)
        edges = read_report(args.report)
        die, blocks = read_def(args.def_path, read_sizes(args.lef))
        comp_pins = read_pins(args.def_path, "comp_in")
        if not comp_pins:
            raise Unreadable(f"{args.def_path}: no comp_in pins")
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", args.def_path.read_text()[:4000])
        if not units:
            raise Unreadable(f"{args.def_path}: no units")
        region = regions_of(die, blocks, (min(comp_pins) / float(units.group(1)), max(comp_pins) / float(units.group(1))))
    except (Unreadable, OSError) as error:
        print(f"congestion map: FAIL: {error}")
        return 1

    total = sum(edge[3] for edge in edges)
    if total != layers["Total"][3]:
        print(f"congestion map: FAIL: the report's edges add up to {total} tracks, "
              f"the log's final table to {layers['Total'][3]}")
        return 1

    by_region = {}
    for kind, x, y, overflow in edges:
        entry = by_region.setdefault(region(x, y), {"H": 0, "V": 0, "edges": 0, "peak": (0, 0, 0)})
        entry[kind] += overflow
        entry["edges"] += 1
        if overflow > entry["peak"][0]:
            entry["peak"] = (overflow, x, y)

    lines = [f"Global routing overflow: {passes[-1]} tracks in the last pass, "
             f"{layers['Total'][3]} tracks over the adjusted capacity in the final report",
             "",
             f"{'Layer':<8}{'Resource':>10}{'Demand':>10}{'Usage':>8}{'Overflow':>10}"]
    for name, (resource, demand, usage, overflow) in layers.items():
        lines.append(f"{name:<8}{resource:>10}{demand:>10}{usage:>7.1f}%{overflow:>10}")
    lines += ["", f"{'Region':<32}{'Horizontal':>11}{'Vertical':>9}{'Total':>7}{'Edges':>7}  Worst edge (um)"]
    for name, entry in sorted(by_region.items(), key=lambda item: -(item[1]["H"] + item[1]["V"])):
        peak = entry["peak"]
        lines.append(f"{name:<32}{entry['H']:>11}{entry['V']:>9}{entry['H'] + entry['V']:>7}{entry['edges']:>7}"
                     f"  {peak[0]} at ({peak[1]:.1f}, {peak[2]:.1f})")
    args.table.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    draw(edges, die, blocks,
         f"{args.title}: {passes[-1]} TRACKS LAST PASS, {layers['Total'][3]} FINAL", args.png)
    return 0


if __name__ == "__main__":
    sys.exit(main())
