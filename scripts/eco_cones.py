#!/usr/bin/env python3
"""Changed fan-in cones between two synthesized netlists of one design."""

import argparse
import gzip
import hashlib
import json
import random
import re
import sys


class EcoError(Exception):
    pass


# LIBERTY
def read_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            pins = {}
            functions = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                head = body[pin.end():pin.end() + 4000]
                head = head[:head.find("timing") if "timing" in head else len(head)]
                direction = re.search(r"\bdirection\s*:\s*(\w+)", head)
                if not direction:
                    continue
                pins[pin.group(1)] = direction.group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", head)
                if function:
                    functions[pin.group(1)] = function.group(1)
            state = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)) or "clock_gating_integrated_cell" in body
            cells[name] = {"pins": pins, "state": state, "functions": functions}
    if not cells:
        raise EcoError("no cell found in the Liberty files")
    return cells


# FUNCTIONS
# Every net is simulated on the same random values of the registers and
# inputs in both netlists, each bit of a wide integer one pattern. Logic that
# gives equal values on every pattern is taken as equal. The equivalence
# check of the finished layout against the changed RTL proves the result.
PATTERNS = 1 << 14
MASK = (1 << PATTERNS) - 1


def source_value(name):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "big")
    return random.Random(seed).getrandbits(PATTERNS)


def compile_function(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return compile(expression.strip(), function, "eval")


# NETLIST
NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, cells):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise EcoError(f"{path}: no module")
    body = module.group(3)
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind = declaration.group(1)
            if kind == "wire":
                continue
            for name in re.split(r"\s*,\s*", declaration.group(5).strip()):
                name = clean(name)
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = kind
                else:
                    ports[name] = kind
            continue
        if not statement or statement.startswith("assign"):
            if statement.startswith("assign"):
                raise EcoError(f"{path}: assign statements are not expected: {statement[:80]}")
            continue
        instance = re.match(r"(\w+)\s+(" + NAME + r")\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            raise EcoError(f"{path}: unreadable statement: {statement[:120]}")
        master, name, connections = instance.group(1), clean(instance.group(2)), instance.group(3)
        if master not in cells:
            raise EcoError(f"{path}: cell {master} of {name} is in no Liberty file")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(" + NAME + r"|1'b[01])?\s*\)", connections):
            if pin.group(2):
                pins[pin.group(1)] = clean(pin.group(2))
        for pin in pins:
            if pin not in cells[master]["pins"]:
                raise EcoError(f"{path}: {name} connects {pin}, which {master} lacks")
        pin_kinds = cells[master]["pins"]
        instances[name] = {"name": name, "master": master, "pins": pins, "state": cells[master]["state"],
                           "outputs": [pin for pin in pins if pin_kinds[pin] == "output"],
                           "inputs": [pin for pin in pins if pin_kinds[pin] != "output"]}
    return module.group(1), ports, instances


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.top, self.ports, self.instances = read_netlist(path, cells)
        self.driver = {}
        self.loads = {}
        for name, kind in self.ports.items():
            if kind == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads.setdefault(name, []).append(("port", name))
        for inst in self.instances.values():
            for pin in inst["outputs"]:
                net = inst["pins"][pin]
                if net in self.driver:
                    raise EcoError(f"{path}: net {net} has two drivers")
                self.driver[net] = (inst["name"], pin)
            for pin in inst["inputs"]:
                self.loads.setdefault(inst["pins"][pin], []).append((inst["name"], pin))
        self.values = {}
        self.functions = {}
        self.cells = cells

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if current in ("1'b0", "1'b1"):
                self.values[current] = MASK if current == "1'b1" else 0
            elif driver is None:
                self.values[current] = 0
            elif driver[0] == "port":
                self.values[current] = source_value("port " + driver[1])
            else:
                inst = self.instances[driver[0]]
                if inst["state"]:
                    self.values[current] = source_value(f"register {inst['name']}/{driver[1]}")
                else:
                    key = (inst["master"], driver[1])
                    if key not in self.functions:
                        function = self.cells[inst["master"]]["functions"].get(driver[1])
                        if function is None:
                            raise EcoError(f"{self.path}: {inst['master']}/{driver[1]} has no function")
                        self.functions[key] = (compile_function(function), sorted(set(re.findall(r"[A-Za-z_]\w*", function))))
                    code, inputs = self.functions[key]
                    missing = [pin for pin in inputs if pin not in inst["pins"]]
                    if missing:
                        raise EcoError(f"{self.path}: {inst['name']} leaves {missing} open")
                    pending = [inst["pins"][pin] for pin in inputs if inst["pins"][pin] not in self.values]
                    if pending:
                        if len(stack) > 10 ** 6:
                            raise EcoError(f"{self.path}: combinational loop at {current}")
                        stack.extend(pending)
                        continue
                    self.values[current] = eval(code, {"__builtins__": {}},
                                                {pin: self.values[inst["pins"][pin]] for pin in inputs}) & MASK
            stack.pop()
        return self.values[net]

    def endpoints(self):
        points = {}
        for inst in self.instances.values():
            if inst["state"]:
                for pin in inst["inputs"]:
                    points[f"{inst['name']}/{pin}"] = inst["pins"][pin]
        for name, kind in self.ports.items():
            if kind == "output":
                points[name] = name
        return points


# COMPARISON
def compare(base, new):
    base_points = base.endpoints()
    new_points = new.endpoints()
    only_base = sorted(set(base_points) - set(new_points))
    only_new = sorted(set(new_points) - set(base_points))
    if only_base or only_new:
        raise EcoError(f"endpoints differ: only in the base {only_base[:10]}, only in the new netlist {only_new[:10]}")
    changed = [point for point in sorted(new_points)
               if base.value(base_points[point]) != new.value(new_points[point])]

    # Constant values are never matched, since a rare product of many inputs
    # can read as a constant on random patterns.
    base_by_value = {}
    for net in sorted(base.driver):
        value = base.value(net)
        if value not in (0, MASK):
            base_by_value.setdefault(value, net)

    # The new cone stops at every net whose logic the base netlist already has.
    cone = {}
    reused = {}
    stack = [new_points[point] for point in changed]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        value = new.value(net)
        if value in base_by_value:
            reused[net] = base_by_value[value]
            continue
        driver = new.driver.get(net)
        if driver is None or driver[0] == "port" or new.instances[driver[0]]["state"]:
            raise EcoError(f"new net {net} has no equal in the base netlist and is not driven by logic")
        inst = new.instances[driver[0]]
        cone[inst["name"]] = inst
        stack.extend(inst["pins"][pin] for pin in inst["inputs"])

    # The base logic that only the changed endpoints read, swept once their
    # inputs move to the new cone.
    dead = set()
    dead_loads = {tuple(point.rsplit("/", 1)) for point in changed if "/" in point}
    queue = [base_points[point] for point in changed]
    while queue:
        net = queue.pop()
        driver = base.driver.get(net)
        if driver is None or driver[0] == "port" or driver[0] in dead or base.instances[driver[0]]["state"]:
            continue
        inst = base.instances[driver[0]]
        outputs = [inst["pins"][pin] for pin in inst["outputs"]]
        if all(load in dead_loads for output in outputs for load in base.loads.get(output, [])):
            dead.add(inst["name"])
            for pin in inst["inputs"]:
                dead_loads.add((inst["name"], pin))
                queue.append(inst["pins"][pin])

    # Each changed endpoint's base net must feed changed endpoints alone, so
    # that its loads can move to the new net as they stand in the layout.
    moves = []
    for point in changed:
        net = base_points[point]
        readers = [f"{load[0]}/{load[1]}" if load[0] != "port" else load[1] for load in base.loads.get(net, [])]
        others = [reader for reader in readers if reader not in changed]
        if others:
            raise EcoError(f"{point}: its base net {net} also feeds {others[:5]}")
        moves.append({"endpoint": point, "base_net": net, "new_net": new_points[point],
                      "base_driver": list(base.driver.get(net, ("", ""))),
                      "new_driver": list(new.driver.get(new_points[point], ("", "")))})

    boundary = {}
    for net, base_net in sorted(reused.items()):
        driver = base.driver.get(base_net)
        boundary[net] = {"base_net": base_net, "driver": list(driver) if driver else None}
    cells = []
    for name in sorted(cone):
        inst = cone[name]
        cells.append({"name": name, "master": inst["master"],
                      "inputs": {pin: inst["pins"][pin] for pin in sorted(inst["inputs"])},
                      "outputs": {pin: inst["pins"][pin] for pin in sorted(inst["outputs"])}})
    return {"changed": changed, "moves": moves, "cells": cells, "boundary": boundary,
            "dead": sorted(dead), "new_nets": sorted({net for cell in cells for net in cell["outputs"].values()})}


def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\"]", text) else text


def write_tcl(result, path):
    lines = ["set eco_moves {"]
    for move in result["moves"]:
        instance, pin = move["base_driver"]
        lines.append("    {" + " ".join(tcl_word(word) for word in (move["endpoint"], move["new_net"], instance, pin)) + "}")
    lines.append("}")
    lines.append("set eco_boundary {")
    for net, entry in result["boundary"].items():
        instance, pin = entry["driver"]
        lines.append("    {" + " ".join(tcl_word(word) for word in (net, entry["base_net"], instance, pin)) + "}")
    lines.append("}")
    lines.append("set eco_cells {")
    for cell in result["cells"]:
        pins = [word for pin, net in list(cell["inputs"].items()) + list(cell["outputs"].items()) for word in (pin, net)]
        lines.append("    {" + " ".join(tcl_word(word) for word in [cell["name"], cell["master"]] + pins) + "}")
    lines.append("}")
    lines.append("set eco_dead {" + " ".join(tcl_word(name) for name in result["dead"]) + "}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist that the layout was made from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="JSON with the cone to copy")
    parser.add_argument("--tcl", help="the same as Tcl lists, for the layout script")
    parser.add_argument("--expect", nargs="*", default=[], help="patterns that every changed endpoint must match")
    args = parser.parse_args()
    try:
        cells = read_cells(args.liberty)
        base = Netlist(args.base, cells)
        new = Netlist(args.new, cells)
        if base.top != new.top:
            raise EcoError(f"the netlists' tops differ: {base.top} and {new.top}")
        result = compare(base, new)
        if not result["changed"]:
            raise EcoError("no endpoint changed")
        if args.expect:
            stray = [point for point in result["changed"]
                     if not any(re.fullmatch(pattern, point) for pattern in args.expect)]
            if stray:
                raise EcoError(f"changed endpoints outside {args.expect}: {stray[:10]}")
        result["base"] = args.base
        result["new"] = args.new
        result["counts"] = {"changed_endpoints": len(result["changed"]), "cone_cells": len(result["cells"]),
                            "boundary_nets": len(result["boundary"]), "dead_cells": len(result["dead"])}
        with open(args.out, "w") as handle:
            json.dump(result, handle, indent=1)
        if args.tcl:
            write_tcl(result, args.tcl)
    except (EcoError, OSError) as error:
        print(f"eco cones: FAIL: {error}")
        return 1
    print(f"eco cones: {len(result['changed'])} changed endpoints: {' '.join(result['changed'])}")
    print(f"eco cones: {len(result['cells'])} cells in the new cone, {len(result['boundary'])} nets taken from the base, "
          f"{len(result['dead'])} base cells read only by the changed endpoints")
    for cell in result["cells"]:
        print(f"  new {cell['master']} {cell['name']}")
    for name in result["dead"]:
        print(f"  dead {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
