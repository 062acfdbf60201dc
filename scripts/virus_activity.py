#!/usr/bin/env python3
import argparse
import json
import re
import statistics
import sys
from pathlib import Path

TILES = [f"u_tile_{index}" for index in range(8)]
LANES = 2
PERIOD_PS = 1000
LANE_REGISTERS = re.compile(r"u_issue\.(s4_valid|s4_second|s4_lane_en\[\d\]|bank_ren\[\d\])(\$.*)?")


def fail(message):
    print(f"virus activity: FAIL: {message}")
    sys.exit(1)


def read_table(path):
    if not path.is_file():
        fail(f"missing {path}")
    lines = path.read_text(errors="replace").splitlines()
    words = lines[0].split() if lines else []
    if len(words) != 2 or words[0] != "duration_ps" or not words[1].isdigit() or int(words[1]) == 0:
        fail(f"{path} has no duration")
    duration = int(words[1])
    nets = {}
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if len(words) != 4 or not all(word.isdigit() for word in words[1:]):
            fail(f"{path}:{number}: unreadable line: {line}")
        nets[words[0]] = (int(words[1]), int(words[2]), int(words[3]))
    return duration, nets


# Cell instances of a netlist as (cell, name, {pin: net}).
def instances(path):
    if not path.is_file():
        fail(f"missing {path}")
    text = path.read_text()
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        yield cell, name.lstrip("\\"), {pin: net.strip().lstrip("\\") for pin, net in pins.items()}


def net_key(net):
    return net.replace("\\", "").replace(" ", "")


def lookup(nets, name, where):
    if name not in nets:
        fail(f"net {name} is not in the activity of {where}")
    toggles, high, unknown = nets[name]
    if unknown:
        fail(f"net {name} of {where} is unknown for {unknown} ps")
    return toggles, high


def toggle_rate(nets, names, cycles, where):
    if not names:
        fail(f"no nets to measure in {where}")
    return statistics.mean(lookup(nets, name, where)[0] for name in names) / cycles


def duty(nets, names, duration, where):
    if not names:
        fail(f"no nets to measure in {where}")
    return statistics.mean(lookup(nets, name, where)[1] for name in names) / duration


def bus(nets, stem):
    return sorted(name for name in nets if re.fullmatch(re.escape(stem) + r"\[\d+\]", name))


# Share of cycles in which a register holds 1, from the net on its Q or QN pin.
def register_duty(nets, register, duration, where):
    net, inverted = register
    value = duty(nets, [net], duration, where)
    return 1 - value if inverted else value


# LANES
# Stage 4 of issue holds one fetch a cycle. A lane's enable there is the
# pair's read for a primary fetch and the lane's nonzero weight for a
# neighbour fetch, and a neighbour fetch always enables a lane, so the bank
# read enable is high for the primary fetches that read and for every
# neighbour fetch. The enables hold their value through a cycle without a
# fetch, so every idle cycle is counted as a stale enable: the blend share is
# exact for a stage busy in every cycle and a lower bound otherwise.
def lanes(table, registers, duration, where):
    def value(name):
        if name not in registers:
            fail(f"no register {name} in the tile netlist")
        return register_duty(table, registers[name], duration, where)

    fetches = value("s4_valid")
    neighbour = value("s4_second")
    reads = statistics.mean(value(f"bank_ren[{bank}]") for bank in range(4))
    pairs = fetches - neighbour
    reading = reads - neighbour
    figures = {"pairs": pairs, "neighbour": neighbour, "reading": reading, "blend": []}
    for lane in range(LANES):
        blends = value(f"s4_lane_en[{lane}]") - reading - (1 - fetches)
        figures["blend"].append(max(blends, 0.0) / reading if reading > 0 else 0.0)
    return figures


def measure(work, run, tile_netlist, top_netlist):
    duration, top = read_table(work / f"{run}.top.act")
    cycles = duration / PERIOD_PS
    figures = {}

    # PORTS
    for stem in ("fill_data", "pix_data", "comp_in", "comp_out"):
        figures[f"{stem} toggles per bit and cycle"] = toggle_rate(top, bus(top, stem), cycles, run)
    figures["pixel beats per cycle"] = duty(top, ["pix_valid"], duration, run)

    # TILE BUFFERS
    macros = sorted({name.split(".")[0] for name in top if re.match(r"u_buf_t\d_b\d\.u_macro\.ren_in$", name)})
    if len(macros) != 32:
        fail(f"{len(macros)} tile buffers in the activity of {run}, not 32")
    figures["buffer reads per cycle"] = 32 * duty(top, [f"{m}.u_macro.ren_in" for m in macros], duration, run)
    figures["buffer writes per cycle"] = 32 * duty(top, [f"{m}.u_macro.wen_in" for m in macros], duration, run)
    figures["buffer write data toggles per bit and cycle"] = statistics.mean(
        toggle_rate(top, bus(top, f"{m}.u_macro.wdata_in"), cycles, run) for m in macros)
    figures["buffer read data toggles per bit and cycle"] = statistics.mean(
        toggle_rate(top, bus(top, f"{m}.u_macro.rdata_out"), cycles, run) for m in macros)

    # REGISTERS AND CLOCK GATES
    gates = {}
    outputs = {"top": [], "tile": []}
    registers = {}
    for level, netlist in (("tile", tile_netlist), ("top", top_netlist)):
        for cell, name, pins in instances(netlist):
            if level == "tile" and cell.startswith("ICG"):
                if "ENA" not in pins:
                    fail(f"clock gate {name} of {netlist} has no enable net")
                group = re.sub(r"\[\d+\]", "", name.removesuffix(".u_icg"))
                gates.setdefault(group, []).append(net_key(pins["ENA"]))
            if re.match(r"(DFF|SDF|DHL|DLL)", cell):
                net = pins.get("QN") or pins.get("Q")
                if net:
                    outputs[level].append(net_key(net))
                lane_register = LANE_REGISTERS.fullmatch(name)
                if level == "tile" and net and lane_register:
                    registers[lane_register.group(1)] = (net_key(net), "QN" in pins)
    if not gates or not outputs["tile"] or not outputs["top"]:
        fail("no clock gates or registers found in the netlists")
    tile_tables = []
    for tile in TILES:
        tile_duration, table = read_table(work / f"{run}.{tile}.act")
        if tile_duration != duration:
            fail(f"the {run} activity of {tile} lasts {tile_duration} ps, the top's {duration} ps")
        tile_tables.append(table)
    for group, enables in sorted(gates.items()):
        figures[f"tile gate {group} open"] = statistics.mean(
            duty(table, enables, duration, f"{run} {tile}") for tile, table in zip(TILES, tile_tables))
    figures["tile clock gates open, mean"] = statistics.mean(
        duty(table, sum(gates.values(), []), duration, f"{run} {tile}") for tile, table in zip(TILES, tile_tables))
    figures["tile register toggles per cycle"] = statistics.mean(
        toggle_rate(table, outputs["tile"], cycles, f"{run} {tile}") for tile, table in zip(TILES, tile_tables))
    top_registers = [net for net in outputs["top"] if net in top]
    if len(top_registers) < 0.99 * len(outputs["top"]):
        fail(f"only {len(top_registers)} of {len(outputs['top'])} top register outputs have activity")
    figures["top register toggles per cycle"] = toggle_rate(top, top_registers, cycles, run)

    # PAIRS AND LANES
    per_lane = {}
    pairs = []
    for tile, table in zip(TILES, tile_tables):
        tile_lanes = lanes(table, registers, duration, f"{run} {tile}")
        pairs.append(tile_lanes["pairs"])
        for lane, share in enumerate(tile_lanes["blend"]):
            per_lane[f"{tile} lane {lane}"] = share
    figures["pairs per tile and cycle, least"] = min(pairs)
    figures["pairs per tile and cycle, most"] = max(pairs)
    figures["lane pixels blending, least of 16 lanes"] = min(per_lane.values())
    figures["lane pixels blending, mean of 16 lanes"] = statistics.mean(per_lane.values())
    return figures, per_lane


def read_ratio(path):
    if not path.is_file():
        fail(f"missing {path}")
    try:
        summary = json.loads(path.read_text())
        return {"ratio": float(summary["ratio"]),
                **{role: {"total_mw": float(summary[role]["total_mw"]), "start_ps": int(summary[role]["start_ps"])}
                   for role in ("virus", "workload")}}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path} is unreadable ({error.__class__.__name__}: {error})")


def main():
    parser = argparse.ArgumentParser(description="What the virus drives, against the workload, on the final netlists.")
    parser.add_argument("--work", required=True, help="the power ratio's folder")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--virus", default="virus", help="the bench run taken as the virus")
    parser.add_argument("--workload", default="workload")
    parser.add_argument("--min-lane-blend", type=float, default=0.99,
                        help="least share of every lane's pixels that must blend in the virus")
    args = parser.parse_args()
    work = Path(args.work)
    runs = {}
    lanes_of = {}
    for role in ("virus", "workload"):
        runs[role], lanes_of[role] = measure(work, getattr(args, role), Path(args.tile_netlist),
                                             Path(args.top_netlist))
    summary = read_ratio(work / "ratio.virus.workload.json")

    print(f"{'figure':58} {'virus':>9} {'workload':>9}")
    for name in runs["virus"]:
        print(f"{name:58} {runs['virus'][name]:9.3f} {runs['workload'][name]:9.3f}")
    print(f"{'cell power, mW (power ratio)':58} {summary['virus']['total_mw']:9.2f} {summary['workload']['total_mw']:9.2f}")
    print()
    print(f"{'share of the lane pixels that blend':58} {args.virus:>9} {args.workload:>9}")
    for name in lanes_of["virus"]:
        print(f"{name:58} {lanes_of['virus'][name]:9.3f} {lanes_of['workload'][name]:9.3f}")
    print(f"virus activity: power ratio {summary['ratio']:.3f}, windows from "
          f"{summary['virus']['start_ps'] / 1000:.1f} and {summary['workload']['start_ps'] / 1000:.1f} ns")
    Path(args.out).write_text(json.dumps({"runs": runs, "lanes": lanes_of, "ratio": summary["ratio"]}, indent=1) + "\n")

    least = min(lanes_of["virus"], key=lanes_of["virus"].get)
    if lanes_of["virus"][least] < args.min_lane_blend:
        fail(f"{least} blends {lanes_of['virus'][least]:.3f} of its pixels in the {args.virus} run, "
             f"below {args.min_lane_blend}")
    print(f"virus activity: PASS: every lane blends at least {lanes_of['virus'][least]:.3f} of its pixels "
          f"in the {args.virus} run ({least} least, bound {args.min_lane_blend})")


if __name__ == "__main__":
    main()
