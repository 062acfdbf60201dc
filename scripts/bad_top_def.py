#!/usr/bin/env python3
"""Writes a copy of a top DEF with four floorplan faults for the top floorplan check."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# PINS
def edit_pin(text, name, pattern, replacement):
    block = re.compile(r"(\n\s*- " + re.escape(name) + r" \+ NET .*?;)", re.S)
    found = block.search(text)
    if not found:
        sys.exit(f"bad_top_def: no pin {name}")
    changed, count = re.subn(pattern, replacement, found.group(1))
    if count != 1:
        sys.exit(f"bad_top_def: pin {name} does not match {pattern}")
    return text[:found.start()] + changed + text[found.end():]

text = edit_pin(text, "pix_valid", r"(\+ (?:FIXED|PLACED) \( )\d+( \d+ \) \w+)", r"\g<1>96\2")
text = edit_pin(text, "fill_valid", r"\+ LAYER M4 ", "+ LAYER M6 ")

# MACROS
def turn(text, name, before, after):
    line = re.compile(r"(\n\s*- " + re.escape(name) + r" \S+ \+ (?:FIXED|PLACED) \( \d+ \d+ \) )" + before + " ;")
    text, count = line.subn(r"\g<1>" + after + " ;", text)
    if count != 1:
        sys.exit(f"bad_top_def: {name} is not placed {before}")
    return text

text = turn(text, "u_buf_t5_b2.u_macro", "S", "N")
text = turn(text, "u_desc.u_ram_0.u_macro", "N", "FN")

open(target, "w").write(text)
