#!/usr/bin/env python3
"""Writes a run-time copy of a macro's LEF whose obstruction on one layer
reaches the macro's edge.

The tile buffer's abstract leaves a strip of M4 free between its pin edge and
its M4 obstruction. The ends of its M4 supply rails and its signal pins lie in
that strip, so any via or jog that the router puts there breaks the spacing
to a rail. The copy obstructs the strip the way the descriptor SRAM's
abstract does. Pins, supply pins, size and every other obstruction stay as
they are, and the script stops if anything else would change.
"""
import argparse
import pathlib
import re
import sys


def obstruction_block(text, macro):
    """Returns the start and end offsets of the OBS section of one macro."""
    start = re.search(rf"^MACRO {re.escape(macro)}\s*$", text, re.M)
    if not start:
        sys.exit(f"no MACRO {macro} in the LEF")
    end = re.search(rf"^END {re.escape(macro)}\s*$", text[start.end():], re.M)
    if not end:
        sys.exit(f"no END {macro} in the LEF")
    body_end = start.end() + end.start()
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text[start.end():body_end], re.M | re.S)
    if not obs:
        sys.exit(f"{macro} has no OBS section")
    return start.end() + obs.start(1), start.end() + obs.end(1), text[start.end():body_end]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("lef")
    args = parser.parse_args()

    source = pathlib.Path(args.lef)
    text = source.read_text()
    first, last, body = obstruction_block(text, args.macro)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        sys.exit(f"{args.macro} has no SIZE")
    width = size.group(1)

    # Within the OBS section, the rectangles of the named layer run until the
    # next LAYER statement.
    section = text[first:last]
    layer = re.search(rf"^(\s*LAYER {re.escape(args.layer)} ;\s*\n)((?:\s*RECT [^;]*;\s*\n)+)", section, re.M)
    if not layer:
        sys.exit(f"{args.macro} has no {args.layer} obstruction")
    rects = re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*;", layer.group(2))
    if len(rects) != 1:
        sys.exit(f"{args.macro}: expected one {args.layer} obstruction, found {len(rects)}")
    x0, y0, x1, y1 = rects[0]
    if float(x0) == 0.0 and x1 == width:
        sys.exit(f"{args.macro}: the {args.layer} obstruction already reaches both edges")
    indent = re.match(r"\s*", layer.group(2)).group(0)
    new_rects = f"{indent}RECT 0 {y0} {width} {y1} ;\n"
    new_section = section[:layer.start(2)] + new_rects + section[layer.end(2):]
    new_text = text[:first] + new_section + text[last:]

    # Only that one rectangle may differ.
    old_lines = text.splitlines()
    new_lines = new_text.splitlines()
    changed = [(a, b) for a, b in zip(old_lines, new_lines) if a != b]
    if len(old_lines) != len(new_lines) or len(changed) != 1:
        sys.exit(f"{args.macro}: the copy would change {len(changed)} lines, expected one")

    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / source.name
    # Written only when its content changes, so that the flow's stages that
    # read it are not redone for a new date alone.
    if not target.exists() or target.read_text() != new_text:
        target.write_text(new_text)
    print(f"{source.name}: {args.layer} obstruction {x0} {y0} {x1} {y1} -> 0 {y0} {width} {y1}")


main()
