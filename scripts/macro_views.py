#!/usr/bin/env python3
"""Writes run-time copies of macro Liberty views with every power group and the leakage removed."""
import argparse
import pathlib
import re
import sys


def strip_groups(text, names):
    """Removes each group whose head is one of names, braces and all."""
    head = re.compile(r"\b(" + "|".join(names) + r")\s*\([^)]*\)\s*\{")
    out = []
    position = 0
    removed = 0
    while True:
        match = head.search(text, position)
        if not match:
            out.append(text[position:])
            break
        out.append(text[position:match.start()])
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            raise ValueError(f"unbalanced group at offset {match.start()}")
        position = index
        removed += 1
    return "".join(out), removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()
    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)

    for view in map(pathlib.Path, args.views):
        text = view.read_text()
        text, groups = strip_groups(text, ["internal_power", "leakage_power"])
        text, attributes = re.subn(r"^\s*cell_leakage_power\s*:[^;]*;\s*$\n?", "", text, flags=re.M)

        # Timing must stay exactly as shipped, and no power may remain.
        if groups == 0:
            sys.exit(f"{view}: no power group found, so this is not the view expected")
        if re.search(r"\b(internal_power|leakage_power)\s*\(|\bcell_leakage_power\s*:", text):
            sys.exit(f"{view}: power data left after stripping")
        before = re.findall(r"\b(?:cell_rise|cell_fall|rise_constraint|fall_constraint)\b", view.read_text())
        after = re.findall(r"\b(?:cell_rise|cell_fall|rise_constraint|fall_constraint)\b", text)
        if before != after:
            sys.exit(f"{view}: timing tables changed")

        # Written only when its content changes, so that what reads it is not
        # redone for a new date alone.
        target = folder / view.name
        if not target.exists() or target.read_text() != text:
            target.write_text(text)
        print(f"{view.name}: {groups} power groups and {attributes} leakage attributes removed")


main()
