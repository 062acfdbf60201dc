#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import json
import math
import re
import sys
from pathlib import Path

LIMITS = {
    "utilization_pct": 58.0,
    "utilization_band_pct": 1.0,
    "channel_um": 12.0,
    "aspect": 2.0,
    "aspect_tolerance_pct": 1.0,
    "slvt_pct": 32.0,
    "latency_cycles": 16,
    "blend_latency_cycles": 19,
    "power_ratio": 1.3,
    "ir_pct": 3.0,
    "ir_power_scale": 1.25,
    "skew_ps": 100.0,
    "barred_cells": 0,
    "buffer_lead_ps": 100.0,
    # Project targets for release 1.6, not the specification's
    "hold_buffers": 6500,
    "top_hold_buffers": 2000,
    "top_hold_inputs": 600,
    "top_hold_outputs": 100,
    "top_hold_scan_in": 300,
    "top_cells": 56000,
    "top_slvt_pct": 3.0,
    "top_leakage_uw": 60.0,
}


class Unmeasured(Exception):
    pass


def read_text(path, what):
    if not path:
        raise Unmeasured(f"no {what} given")
    file = Path(path)
    if not file.is_file():
        raise Unmeasured(f"{what} missing: {path}")
    return file.read_text(errors="replace")


def read_json(path, what):
    try:
        return json.loads(read_text(path, what))
    except json.JSONDecodeError as error:
        raise Unmeasured(f"{what} unreadable: {error}")


def read_figures(path, what):
    figures = {}
    for line in read_text(path, what).splitlines():
        name, _, value = line.partition("\t")
        figures[name] = value
    return figures


def figure(figures, name, what):
    if name not in figures:
        raise Unmeasured(f"{what} has no {name}")
    return figures[name]


def number(figures, name, what):
    try:
        return float(figure(figures, name, what))
    except ValueError:
        raise Unmeasured(f"{what}: {name} is not a number")


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


# Files a sign-off report lists under "inputs" that differ from the checkout.
def changed_inputs(report, pattern, root):
    if not report.get("inputs"):
        raise Unmeasured("sign-off report lists no inputs, so its age is unknown")
    changed = []
    for name, digest in report["inputs"].items():
        if re.search(pattern, name):
            path = Path(root) / name
            if not path.is_file() or sha256(path) != digest:
                changed.append(name)
    return changed


def short(path):
    return Path(path).name


# TARGETS
# Each returns the measured figure and whether it passes.

def tile_utilization(args, limits):
    target = limits["utilization_pct"]
    band = limits["utilization_band_pct"]
    text = read_text(args.floorplan_log, "floorplan check log")
    match = re.search(r"^die .* utilization ([\d.]+)%$", text, re.M)
    if not match:
        raise Unmeasured(f"no utilization line in {short(args.floorplan_log)}")
    read = re.search(r"Reading DEF file: (\S+)", text)
    if read and Path(read.group(1)).is_file() \
            and Path(read.group(1)).stat().st_mtime > Path(args.floorplan_log).stat().st_mtime:
        raise Unmeasured(f"{short(args.floorplan_log)} is older than {short(read.group(1))}")
    value = float(match.group(1))
    source = short(read.group(1)) if read else short(args.floorplan_log)
    return f"{value:.2f} % ({source}, floorplan check)", abs(value - target) <= band


def tile_channels(args, limits):
    top = read_figures(args.top_figures, "top layout figures")
    tiles = int(number(top, "tiles", "top layout figures"))
    rows = int(number(top, "tile_rows", "top layout figures"))
    if tiles != 8 or rows != 2:
        return f"{tiles} tiles in {rows} rows, not 8 in 2", False
    gaps = [float(value) for value in figure(top, "row_gaps_um", "top layout figures").split()]
    channels = [float(value) for value in figure(top, "center_channel_um", "top layout figures").split()]
    if len(gaps) != 6 or len(channels) != 1:
        raise Unmeasured(f"{len(gaps)} row gaps and {len(channels)} center channels, not 6 and 1")
    widths = gaps + channels
    measured = (f"gaps {min(gaps):.3f} to {max(gaps):.3f} um, center {channels[0]:.3f} um "
                f"({short(figure(top, 'database', 'top layout figures'))})")
    return measured, min(widths) >= 0.0 and max(widths) <= limits["channel_um"]


def top_aspect(args, limits):
    top = read_figures(args.top_figures, "top layout figures")
    width = number(top, "die_width_um", "top layout figures")
    height = number(top, "die_height_um", "top layout figures")
    aspect = width / height
    deviation = 100.0 * abs(aspect - limits["aspect"]) / limits["aspect"]
    return f"{aspect:.4f} ({width:.3f} x {height:.3f} um)", deviation <= limits["aspect_tolerance_pct"]


def rectangle(path, what):
    figures = read_figures(path, what)
    corners = int(number(figures, "die_corners", what))
    is_rectangle = figure(figures, "die_rectangle", what) == "1"
    shape = "rectangle" if is_rectangle else f"{corners} corners, not a rectangle"
    return f"{shape} ({short(figure(figures, 'database', what))})", is_rectangle


def top_rectangle(args, limits):
    return rectangle(args.top_figures, "top layout figures")


def tile_rectangle(args, limits):
    return rectangle(args.tile_figures, "tile layout figures")


def slvt_share(path, what):
    figures = read_figures(path, what)
    cells = number(figures, "logic_cells", what)
    slvt_cells = number(figures, "slvt_cells", what)
    if cells <= 0:
        raise Unmeasured(f"{what} counts no logic cells")
    share = 100.0 * slvt_cells / cells
    return share, f"{share:.2f} % ({slvt_cells:.0f} of {cells:.0f} logic cells, {short(figure(figures, 'database', what))})"


def slvt(path, what, limits):
    share, measured = slvt_share(path, what)
    return measured, share <= limits["slvt_pct"]


def slvt_tile(args, limits):
    return slvt(args.tile_figures, "tile layout figures", limits)


def slvt_top(args, limits):
    return slvt(args.top_figures, "top layout figures", limits)


# The tile asserts the latency of every pair in every bench run, so the
# figure is the one its assertion states, and the bench must have passed on
# the tile's current sources.
def pixel_latency(args, limits):
    source = read_text(args.tile_rtl, "tile RTL")
    match = re.search(r"assert\s*\([^;]*\$past[^;]*\)\s*else\s*\$error\(\s*\"[^\"]*?\b(\d+) cycles\b[^\"]*?\b(\d+) with a second fetch",
                      source)
    if not match:
        raise Unmeasured(f"no latency assertion in {short(args.tile_rtl)}")
    plain, blended = int(match.group(1)), int(match.group(2))

    report = read_json(args.bench_report, "bench report")
    bench = report.get("checks", {}).get("bench")
    if not bench:
        raise Unmeasured(f"{short(args.bench_report)} has no bench check")
    runs = [item for item in bench.get("items", []) if item.get("name", "").startswith("run/")]
    failed = [item["name"] for item in runs if item.get("status") != "pass"]
    design = json.loads(read_text(args.tile_design, "tile design file"))
    pattern = "^(" + "|".join(re.escape(name) for name in design["files"]) + ")$"
    changed = changed_inputs(report, pattern, args.root)

    measured = f"{plain}/{blended} by assertion ({short(args.tile_rtl)}), {len(runs) - len(failed)} of {len(runs)} bench runs pass"
    if changed:
        measured += f", bench older than {', '.join(short(name) for name in changed)}"
    elif failed:
        measured += f", failed: {', '.join(failed)}"
    passes = (bench.get("status") == "pass" and runs and not failed and not changed
              and plain <= limits["latency_cycles"] and blended <= limits["blend_latency_cycles"])
    return measured, bool(passes)


def power_ratio(args, limits):
    result = read_json(args.power_ratio, "power ratio result")
    if "ratio" not in result:
        raise Unmeasured(f"{short(args.power_ratio)} has no ratio")
    ratio = float(result["ratio"])
    virus = result.get("virus", {}).get("total_mw")
    workload = result.get("workload", {}).get("total_mw")
    measured = f"{ratio:.3f}"
    if virus is not None and workload is not None:
        measured += f" ({virus:.1f} / {workload:.1f} mW cell power)"
    return measured, ratio >= limits["power_ratio"]


# Drop is linear in current, so the two levels' drops at virus power are
# added and scaled to 1.25 times that power.
def static_ir(args, limits):
    scale = limits["ir_power_scale"]

    tile_report = read_json(args.tile_report, "tile sign-off report")
    if "ir_drop_pct" not in tile_report.get("figures", {}):
        raise Unmeasured(f"{short(args.tile_report)} has no ir_drop_pct")
    changed = changed_inputs(tile_report, r"\.def$", args.root)
    if changed:
        raise Unmeasured(f"tile sign-off report is older than {', '.join(short(name) for name in changed)}")
    tile = float(tile_report["figures"]["ir_drop_pct"])
    tile_source = f"tile sign-off {tile_report.get('verdict', 'no verdict')}"

    top_report = Path(args.top_report) if args.top_report else None
    if top_report and top_report.is_file():
        report = read_json(top_report, "top sign-off report")
        if "ir_drop_pct" not in report.get("figures", {}):
            raise Unmeasured(f"{short(top_report)} has no ir_drop_pct")
        top = float(report["figures"]["ir_drop_pct"])
        top_source = "top sign-off"
    else:
        text = read_text(args.top_ir_log, "top IR estimate log")
        drops = dict(re.findall(r"^(VDD|VSS) worst static drop .*\(([\d.]+)%\)", text, re.M))
        if set(drops) != {"VDD", "VSS"}:
            raise Unmeasured(f"{short(args.top_ir_log)} lacks the drop of {' and '.join(sorted({'VDD', 'VSS'} - set(drops)))}")
        database = re.search(r"^IR estimate from \S+/(\S+)$", text, re.M)
        if database and args.top_results:
            layout = Path(args.top_results) / database.group(1)
            if layout.is_file() and layout.stat().st_mtime > Path(args.top_ir_log).stat().st_mtime:
                raise Unmeasured(f"top IR estimate is older than {layout.name}")
        top = max(float(value) for value in drops.values())
        top_source = "top estimate"

    combined = (tile + top) * scale
    measured = f"{combined:.2f} % (({tile:.3f} {tile_source} + {top:.2f} {top_source}) x {scale:g})"
    return measured, combined <= limits["ir_pct"]


def register_skew(args, limits):
    routed = [path for path in args.routed_top if Path(path).is_file()]
    if not routed:
        raise Unmeasured("not measured: no routed top")
    if not args.skew_figures:
        raise Unmeasured(f"not measured: no flat timing of {short(routed[0])}")
    skews = {}
    for path in args.skew_figures:
        figures = read_figures(path, "flat timing figures")
        if figure(figures, "mode", "flat timing figures") != "func":
            raise Unmeasured(f"{short(path)} is not a functional-mode run")
        skews[figure(figures, "corner", "flat timing figures")] = number(figures, "skew_ps", "flat timing figures")
        registers = int(number(figures, "registers", "flat timing figures"))
    if sorted(skews) != ["fast", "slow"]:
        raise Unmeasured(f"flat timing figures for {', '.join(sorted(skews))}, not for slow and fast")
    measured = ", ".join(f"{skew:.1f} ps {corner}" for corner, skew in skews.items())
    measured += f" ({registers} registers, flat)"
    return measured, max(skews.values()) <= limits["skew_ps"]


# The tile's read data minimum allows each buffer's clock pins to lead the
# register mean by this much at most. The figures are flat timing's, at
# both corners.
def buffer_clock_lead(args, limits):
    routed = [path for path in args.routed_top if Path(path).is_file()]
    if not routed:
        raise Unmeasured("not measured: no routed top")
    if not args.skew_figures:
        raise Unmeasured(f"not measured: no flat timing of {short(routed[0])}")
    leads = {}
    for path in args.skew_figures:
        what = f"flat timing figures {short(path)}"
        figures = read_figures(path, what)
        pins = int(number(figures, "buffer_clock_pins", what))
        if pins != 64:
            raise Unmeasured(f"{short(path)} times {pins} buffer clock pins, not 64")
        leads[figure(figures, "corner", what)] = (number(figures, "buffer_lead_min_ps", what),
                                                  number(figures, "buffer_lead_max_ps", what))
    if sorted(leads) != ["fast", "slow"]:
        raise Unmeasured(f"flat timing figures for {', '.join(sorted(leads))}, not for slow and fast")
    measured = ", ".join(f"{low:.1f} to {high:.1f} ps {corner}" for corner, (low, high) in sorted(leads.items()))
    measured += " (64 pins, flat)"
    return measured, max(high for _, high in leads.values()) <= limits["buffer_lead_ps"]


def final_top_figures(args):
    what = "top layout figures"
    figures = read_figures(args.top_figures, what)
    database = short(figure(figures, "database", what))
    if database != "6_final.odb":
        raise Unmeasured(f"not measured: {what} are of {database}, not of 6_final.odb")
    return figures, database


def top_cells(args, limits):
    figures, database = final_top_figures(args)
    cells = number(figures, "logic_cells", "top layout figures")
    if cells <= 0:
        raise Unmeasured("top layout figures count no placed cell")
    return f"{cells:.0f} placed cells ({database})", cells <= limits["top_cells"]


def top_slvt(args, limits):
    final_top_figures(args)
    share, measured = slvt_share(args.top_figures, "top layout figures")
    return measured, share <= limits["top_slvt_pct"]


# TOP LEAKAGE
# Cell power is the Total group less the Macro group, as in the power ratio.
# Leakage depends on the state that the cells are held in, so the larger of
# the two runs is judged.
POWER_RUNS = ("workload", "virus")
POWER_LINE = re.compile(r"^(\w+) top power (Total|Macro) (\S+) (\S+) (\S+) (\S+)$", re.M)


def top_leakage(args, limits):
    text = read_text(args.top_power, "top power table")
    groups = {}
    for run, group, *values in POWER_LINE.findall(text):
        try:
            watts = [float(value) for value in values]
        except ValueError:
            watts = []
        if len(watts) != 4 or not all(math.isfinite(value) for value in watts):
            raise Unmeasured(f"not measured: {run} top power {group} in {short(args.top_power)} is not a number")
        groups[run, group] = watts
    leakage = {}
    power = {}
    for run in POWER_RUNS:
        for group in ("Total", "Macro"):
            if (run, group) not in groups:
                raise Unmeasured(f"not measured: no {run} top power {group} line in {short(args.top_power)}")
        total, macro = groups[run, "Total"], groups[run, "Macro"]
        leakage[run] = 1e6 * (total[2] - macro[2])
        power[run] = 1e3 * (total[3] - macro[3])
        if leakage[run] < 0 or power[run] < 0:
            raise Unmeasured(f"not measured: the {run} run's Macro group exceeds its Total in {short(args.top_power)}")
    measured = (f"leakage {leakage['workload']:.1f} / {leakage['virus']:.1f} uW, "
                f"cell power {power['workload']:.1f} / {power['virus']:.1f} mW (workload / virus)")
    return measured, max(leakage.values()) <= limits["top_leakage_uw"]


# BARRED CELLS
# Instances in a level's final netlist whose cell matches one of the flow's
# barred patterns.
CELL_INSTANCE = re.compile(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", re.M)


def barred_cells(args, limits, netlist, level):
    patterns = [pattern for text in args.barred for pattern in text.split()]
    if not patterns:
        raise Unmeasured("no barred cell patterns given")
    text = read_text(netlist, f"{level} final netlist")
    counts = {}
    instances = 0
    for match in CELL_INSTANCE.finditer(text):
        cell = match.group(1)
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        instances += 1
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns):
            counts[cell] = counts.get(cell, 0) + 1
    if instances == 0:
        raise Unmeasured(f"no cell instance found in {short(netlist)}")
    total = sum(counts.values())
    measured = f"{total} of {instances} instances"
    if counts:
        measured += " (" + ", ".join(f"{count} {cell}" for cell, count in sorted(counts.items())) + ")"
    return measured, total <= limits["barred_cells"]


# HOLD BUFFERS
# Counted in both final databases, with the tile's count once for every
# tile instance in the top.
def hold_level(path, level):
    what = f"{level} layout figures"
    figures = read_figures(path, what)
    database = short(figure(figures, "database", what))
    if database != "6_final.odb":
        raise Unmeasured(f"not measured: {what} are of {database}, not of 6_final.odb")
    buffers = int(number(figures, "hold_buffers", what))
    if buffers == 0:
        raise Unmeasured(f"no buffer named {figure(figures, 'hold_names', what)} in the {level}'s {database}")
    others = int(number(figures, "hold_other_instances", what))
    return figures, buffers, others, figure(figures, "hold_other_cells", what).split()


def hold_buffers(args, limits):
    _, tile, tile_others, tile_cells = hold_level(args.tile_figures, "tile")
    top_figures, top, top_others, top_cells = hold_level(args.top_figures, "top")
    if "tiles" not in top_figures:
        raise Unmeasured("top layout figures count no wfsa_tile instance")
    tiles = int(number(top_figures, "tiles", "top layout figures"))
    total = top + tiles * tile
    measured = f"{total} ({top} top + {tiles} x {tile} tile)"
    if tile_others or top_others:
        cells = sorted(set(tile_cells + top_cells))
        shown = " ".join(cells[:3]) + (f" and {len(cells) - 3} more cells" if len(cells) > 3 else "")
        measured += f", not buffers: {tile_others} tile, {top_others} top ({shown})"
        return measured, False
    return measured, total <= limits["hold_buffers"]


# The top's own hold buffers, all or those that the census puts in one
# class. A non-buffer named like them fails every class.
def top_hold(args, limits, limit, name, text):
    what = "top layout figures"
    figures, buffers, others, cells = hold_level(args.top_figures, "top")
    database = short(figure(figures, "database", what))
    if name:
        if "hold_census_error" in figures:
            raise Unmeasured(f"not measured: hold buffer census failed: {figures['hold_census_error']}")
        count = int(number(figures, name, what))
        measured = f"{count} of {buffers} {text} ({database})"
    else:
        count = buffers
        measured = f"{count} {text} ({database})"
    if others:
        shown = " ".join(sorted(set(cells))[:3])
        return measured + f", not buffers: {others} ({shown})", False
    return measured, count <= limits[limit]


TARGETS = [
    ("tile_utilization", lambda l: f"{l['utilization_pct']:g} +- {l['utilization_band_pct']:g} %", tile_utilization),
    ("tile_channels", lambda l: f"0 to {l['channel_um']:g} um", tile_channels),
    ("top_aspect", lambda l: f"{l['aspect']:.2f} within {l['aspect_tolerance_pct']:g} %", top_aspect),
    ("top_rectangle", lambda l: "rectangle", top_rectangle),
    ("tile_rectangle", lambda l: "rectangle", tile_rectangle),
    ("slvt_tile", lambda l: f"at most {l['slvt_pct']:g} %", slvt_tile),
    ("slvt_top", lambda l: f"at most {l['slvt_pct']:g} %", slvt_top),
    ("pixel_latency", lambda l: f"{l['latency_cycles']:g} / {l['blend_latency_cycles']:g} cycles", pixel_latency),
    ("power_ratio", lambda l: f"at least {l['power_ratio']:g}", power_ratio),
    ("static_ir", lambda l: f"at most {l['ir_pct']:g} % at {l['ir_power_scale']:g} x", static_ir),
    ("register_skew", lambda l: f"at most {l['skew_ps']:g} ps", register_skew),
    ("barred_tile", lambda l: f"at most {l['barred_cells']:g} cells",
     lambda args, limits: barred_cells(args, limits, args.tile_netlist, "tile")),
    ("barred_top", lambda l: f"at most {l['barred_cells']:g} cells",
     lambda args, limits: barred_cells(args, limits, args.top_netlist, "top")),
    ("hold_buffers", lambda l: f"1.6: at most {l['hold_buffers']:g} on die", hold_buffers),
    ("top_hold_buffers", lambda l: f"1.6: at most {l['top_hold_buffers']:g}",
     lambda args, limits: top_hold(args, limits, "top_hold_buffers", None, "top hold buffers")),
    ("top_hold_inputs", lambda l: f"1.6: at most {l['top_hold_inputs']:g}",
     lambda args, limits: top_hold(args, limits, "top_hold_inputs", "hold_from_input_ports", "fed from input ports")),
    ("top_hold_outputs", lambda l: f"1.6: at most {l['top_hold_outputs']:g}",
     lambda args, limits: top_hold(args, limits, "top_hold_outputs", "hold_at_output_ports", "at output ports")),
    ("top_hold_scan_in", lambda l: f"1.6: at most {l['top_hold_scan_in']:g}",
     lambda args, limits: top_hold(args, limits, "top_hold_scan_in", "hold_at_scan_inputs", "at scan inputs")),
    ("buffer_lead", lambda l: f"at most {l['buffer_lead_ps']:g} ps", buffer_clock_lead),
    ("top_cells", lambda l: f"1.6: at most {l['top_cells']:g}", top_cells),
    ("top_slvt", lambda l: f"1.6: at most {l['top_slvt_pct']:g} %", top_slvt),
    ("top_leakage", lambda l: f"1.6: at most {l['top_leakage_uw']:g} uW at FF", top_leakage),
]


def parse_limit(text):
    name, _, value = text.partition("=")
    if name not in LIMITS:
        raise argparse.ArgumentTypeError(f"no limit {name}; known: {', '.join(LIMITS)}")
    try:
        return name, float(value)
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text}: not a number")


def read_pending(path):
    """Rows of the pending list whose key names no sign-off check, by key."""
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            key, _, reason = line.strip().partition(" ")
            if not reason.strip():
                raise SystemExit(f"check targets: FAIL: {path}:{number}: a pending row without its reason")
            if ":" not in key:
                rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser(description="Targets that sign-off does not measure, one line each.")
    parser.add_argument("--root", default=".", help="checkout that the sign-off reports' inputs are relative to")
    parser.add_argument("--tile-figures", required=True)
    parser.add_argument("--top-figures", required=True)
    parser.add_argument("--floorplan-log", required=True)
    parser.add_argument("--tile-rtl", default="rtl/wfsa_tile.sv")
    parser.add_argument("--tile-design", default="designs/wfsa_tile.json")
    parser.add_argument("--bench-report", required=True)
    parser.add_argument("--power-ratio", required=True)
    parser.add_argument("--top-power", default="", help="the power ratio's table of the top's power groups")
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--top-report", default="")
    parser.add_argument("--top-ir-log", required=True)
    parser.add_argument("--top-results", default="", help="folder of the database that the IR estimate names")
    parser.add_argument("--routed-top", nargs="*", default=[])
    parser.add_argument("--skew-figures", nargs="*", default=[], help="flat timing figures, functional mode, one file a corner")
    parser.add_argument("--tile-netlist", default="", help="the tile's final netlist")
    parser.add_argument("--top-netlist", default="", help="the top's final netlist")
    parser.add_argument("--barred", nargs="*", default=[], help="cell name patterns that no final netlist may hold, separated by spaces")
    parser.add_argument("--limit", type=parse_limit, action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--only", nargs="*", default=[], help="targets to judge, all by default")
    parser.add_argument("--pending", default="", help="the pending list, whose rows keyed by a target's name hold its miss open")
    args = parser.parse_args()

    limits = dict(LIMITS)
    limits.update(args.limit)
    unknown = set(args.only) - {name for name, _, _ in TARGETS}
    if unknown:
        parser.error(f"no target {', '.join(sorted(unknown))}")

    pending = read_pending(args.pending) if args.pending else {}
    failed = 0
    judged = 0
    held_open = 0
    print(f"{'target':<17} {'limit':<24} {'measured':<70} result")
    for name, limit_text, check in TARGETS:
        if args.only and name not in args.only:
            continue
        judged += 1
        measured_at_all = True
        try:
            measured, passes = check(args, limits)
        except Unmeasured as reason:
            measured, passes, measured_at_all = str(reason), False, False
        except (KeyError, ValueError, TypeError, OSError, ZeroDivisionError) as error:
            measured, passes, measured_at_all = f"unreadable input: {error!r}", False, False
        # A listed miss stays open; a listed target that is met, or that
        # could not be measured, fails.
        result = "PASS" if passes else "FAIL"
        if name in pending:
            if passes:
                measured += ", met but listed as pending"
                result = "FAIL"
                passes = False
            elif measured_at_all:
                result = "OPEN"
                passes = True
                held_open += 1
        failed += not passes
        print(f"{name:<17} {limit_text(limits):<24} {measured:<70} {result}")
    print(f"check targets: {failed} of {judged} failed, {held_open} open on the pending list")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
