#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_maps import GLYPHS, Canvas  # noqa: E402

WIDTH_PX = 800
BACKGROUND = (250, 250, 250)
DIE_EDGE = (0, 0, 0)

# COLOURS BY CLASS
MACRO_COLOURS = {
    "wfsa_tile": (170, 200, 235),
    "fakeregfile_128x64": (245, 165, 70),
    "fakeram7_128x64": (150, 95, 180),
}
LOGIC = np.array((70, 70, 70))
CLOCK = (220, 30, 30)
HOLD = (40, 150, 60)
PIN_COLOURS = [
    (r"^(span_|fill_)", (0, 120, 255)),
    (r"^reg_", (0, 170, 170)),
    (r"^pix_", (200, 0, 200)),
    (r"^comp_in", (230, 120, 0)),
    (r"^comp_out", (230, 120, 0)),
]
OTHER_PIN = (90, 90, 90)


class Unreadable(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    for path in paths:
        if not path.is_file():
            raise Unreadable(f"{path}: missing")
        for macro, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", path.read_text(), re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[macro] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise Unreadable("no cell sizes in the LEF files")
    return sizes


def sections(path):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and components and pins):
        raise Unreadable(f"{path}: no units, die area, components or pins")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    return scale, die, components.group(1), pins.group(1)


def cells(text, scale, sizes):
    for statement in text.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)\b.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if not match:
            if statement.strip():
                raise Unreadable(f"unplaced or unreadable component: {statement.strip()[:80]}")
            continue
        name, master, x, y, orientation = match.groups()
        if master not in sizes:
            raise Unreadable(f"no size for {master}")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        yield name, master, int(x) / scale, int(y) / scale, width, height


def pins(text, scale):
    for statement in text.split(";"):
        match = re.search(r"-\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if match:
            yield match.group(1), int(match.group(2)) / scale, int(match.group(3)) / scale


def main():
    parser = argparse.ArgumentParser(description="Floorplan picture of a placed or routed DEF: macros, cell density and pins.")
    parser.add_argument("--def", dest="def_path", required=True, type=Path)
    parser.add_argument("--lef", nargs="+", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef)
        scale, die, component_text, pin_text = sections(args.def_path)
        placed = list(cells(component_text, scale, sizes))
        ports = list(pins(pin_text, scale))
    except Unreadable as error:
        print(f"floorplan image: FAIL: {error}")
        return 1

    left, bottom, right, top = die
    um_per_px = (right - left) / WIDTH_PX
    margin, header = 12, 40
    columns = WIDTH_PX
    rows = int(np.ceil((top - bottom) / um_per_px))
    canvas = Canvas(columns + 2 * margin, rows + header + margin + 40)
    canvas.box(margin, header, margin + columns, header + rows, BACKGROUND)

    def pixel(x, y):
        return margin + int((x - left) / um_per_px), header + rows - int((y - bottom) / um_per_px)

    # CELL DENSITY
    # Standard-cell area a pixel, in grey; clock tree and hold buffers on top.
    density = np.zeros((rows, columns))
    clock_pixels, hold_pixels = set(), set()
    macros = []
    logic = 0
    for name, master, x, y, width, height in placed:
        if master in MACRO_COLOURS:
            macros.append((name, master, x, y, width, height))
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        logic += 1
        column = min(columns - 1, int((x + width / 2 - left) / um_per_px))
        row = min(rows - 1, int((top - y - height / 2) / um_per_px))
        density[row, column] += width * height
        if name.startswith(("clkbuf", "clkload", "sram_clock_tap")) or "clknet" in name:
            clock_pixels.add((row, column))
        elif name.startswith("hold"):
            hold_pixels.add((row, column))
    # Summed over bins of four pixels, so that rows of small cells read as a band.
    binned = density[:rows - rows % 4, :columns - columns % 4].reshape(rows // 4, 4, columns // 4, 4).sum(axis=(1, 3))
    density[:rows - rows % 4, :columns - columns % 4] = np.repeat(np.repeat(binned / 16, 4, axis=0), 4, axis=1)
    fill = np.clip(density / (um_per_px * um_per_px), 0.0, 1.0)[..., None]
    shade = (np.array(BACKGROUND) * (1 - fill) + LOGIC * fill).astype(np.uint8)
    region = canvas.pixels[header:header + rows, margin:margin + columns]
    occupied = density > 0
    region[occupied] = shade[occupied]
    for row, column in hold_pixels:
        region[row, column] = HOLD
    for row, column in clock_pixels:
        region[row, column] = CLOCK

    # MACROS
    for name, master, x, y, width, height in macros:
        x0, y1 = pixel(x, y)
        x1, y0 = pixel(x + width, y + height)
        canvas.box(x0, y0, x1, y1, MACRO_COLOURS[master])
        canvas.frame(x0, y0, x1 - 1, y1 - 1, (40, 40, 40))
        if master == "wfsa_tile":
            label = name.upper().replace("U_TILE_", "TILE ")
            canvas.text((x0 + x1) // 2 - 3 * 2 * len(label), (y0 + y1) // 2 - 7, label, scale=2, rgb=(30, 30, 80))

    # PINS
    for name, x, y in ports:
        colour = next((rgb for pattern, rgb in PIN_COLOURS if re.search(pattern, name)), OTHER_PIN)
        px, py = pixel(x, y)
        canvas.box(px - 2, py - 2, px + 3, py + 3, colour)
    canvas.frame(margin, header, margin + columns, header + rows, DIE_EDGE)

    # TITLE AND KEY
    canvas.text(margin, 8, args.title[:120], scale=2)
    canvas.text(margin, 24, f"{right - left:.0f} x {top - bottom:.0f} um, {logic} cells without fill and taps, {len(macros)} macros", scale=1)
    keys = [("TILE", MACRO_COLOURS["wfsa_tile"]), ("TILE BUFFER SRAM", MACRO_COLOURS["fakeregfile_128x64"]),
            ("DESCRIPTOR SRAM", MACRO_COLOURS["fakeram7_128x64"]), ("LOGIC", tuple(LOGIC)), ("CLOCK TREE", CLOCK),
            ("HOLD BUFFERS", HOLD), ("SPAN FILL PINS", (0, 120, 255)), ("REGISTER PINS", (0, 170, 170)),
            ("PIXEL PINS", (200, 0, 200)), ("COMPOSITION BUS PINS", (230, 120, 0))]
    x = margin
    y = header + rows + 8
    for label, colour in keys:
        width = 11 + 6 * len(label) + 12
        if x + width > canvas.width:
            x, y = margin, y + 14
        canvas.box(x, y, x + 8, y + 8, colour)
        canvas.text(x + 11, y + 1, label, scale=1)
        x += width

    args.out.parent.mkdir(parents=True, exist_ok=True)
    canvas.write_png(args.out)
    print(f"floorplan image: {args.out} {canvas.width} x {canvas.height} px, {len(macros)} macros, {len(ports)} pins, "
          f"{args.out.stat().st_size} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
