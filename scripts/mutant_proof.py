#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

TILE_SOURCES = ["rtl/wfsa_tile_pkg.sv", "rtl/wfsa_clock_gate.sv", "rtl/wfsa_tile_table.sv",
                "rtl/wfsa_tile_inq.sv", "rtl/wfsa_tile_select.sv", "rtl/wfsa_tile_xform.sv",
                "rtl/wfsa_tile_issue.sv", "rtl/wfsa_tile_texel.sv", "rtl/wfsa_tile_filter.sv",
                "rtl/wfsa_tile_blend.sv", "rtl/wfsa_tile_outq.sv", "rtl/wfsa_tile.sv",
                "models/ICGx1_ASAP7_75t_R.sv"]

# Stages behind the row fraction, for the lemmas of its proof
TILE_FRACTION = ["s5_frac_v", "s5_pick0", "s5_pick1", "u_texel.s6_side", "u_texel.s7_side",
                 "s8_frac_v", "s8_base", "s8_du", "s8_dv", "s8_duv"] + \
                [f"g_lane[{lane}].u_filter.{name}" for lane in (0, 1)
                 for name in ("s9_frac_v", "s9_dh", "s10_product")] + ["s11_pixel"]

# Registers that tell whether the tile holds a job
TILE_JOBS = ["rst_n", "bist_en_q", "job_valid_q", "queue_empty", "s0_valid", "s1_valid", "s2_valid",
             "u_issue.s3_valid", "u_issue.s4_valid"]

# Reads and read data from the issue stage to the filter, for the lemmas of
# the read enable's proof
TILE_READS = TILE_JOBS + ["s5_valid", "s5_check", "s5_pick0", "s5_pick1", "u_texel.s6_valid", "u_texel.s6_read",
                          "u_texel.s6_check", "u_texel.s6_side", "u_texel.s7_valid", "u_texel.s7_check",
                          "u_texel.s7_side", "u_texel.s7_rdata", "s8_base", "s8_du", "s8_dv", "s8_duv"]

# MUTANTS
# Each change writes a surviving mutant of sign-off's list back into the RTL:
# the lines of 'file' from 'line' on must read 'old' exactly and are replaced
# by 'new'. The bad change of each reaches a port, so that the proof is seen
# to fail.
MUTANTS = {
    "issue_frac": {
        "units": [("tile", "wfsa_tile", TILE_SOURCES, TILE_FRACTION)],
        "wrapper": "formal/issue_frac.sv",
        "file": "rtl/wfsa_tile_issue.sv",
        "mutant": (277, ["    s5_frac_v <= s4_lane_en != '0 ? s4_v[7:0] : 8'd0;"],
                   ["    s5_frac_v <= s4_lane_en != '0 ? s4_v[7:0] : 8'h80;"]),
        "bad": (277, ["    s5_frac_v <= s4_lane_en != '0 ? s4_v[7:0] : 8'd0;"],
                ["    s5_frac_v <= s4_lane_en != '0 ? s4_v[7:0] ^ 8'h80 : 8'd0;"]),
    },
    "issue_address": {
        "units": [("tile", "wfsa_tile", TILE_SOURCES, TILE_READS)],
        "wrapper": "formal/issue_address.sv",
        "file": "rtl/wfsa_tile_issue.sv",
        "mutant": (212, ["      ren_next   = {4{s4_valid && s4_lane_en != '0}};"],
                   ["      ren_next   = {4{s4_valid && 1'b1}};"]),
        "bad": (212, ["      ren_next   = {4{s4_valid && s4_lane_en != '0}};"],
                ["      ren_next   = {4{s4_valid && s4_lane_en[0]}};"]),
    },
    "mbist_out_en": {
        "units": [("mbist", "wfsa_mbist", ["rtl/wfsa_mbist.sv"], ["state", "out_en", "out_read"]),
                  ("tile", "wfsa_tile", TILE_SOURCES, TILE_JOBS + ["bist_rd_q"])],
        "wrapper": "formal/mbist_out_en.sv",
        "file": "rtl/wfsa_mbist.sv",
        # The condition is at 1 for the out_en register alone.
        "mutant": (126, ["        FINISH:",
                         "          if (timer == 4'd0) begin",
                         "            state        <= IDLE;",
                         "            done         <= 1'b1;",
                         "            own          <= 1'b0;",
                         "            out_en       <= 1'b0;",
                         "            tables_clear <= 1'b1;",
                         "          end"],
                   ["        FINISH: begin",
                    "          out_en <= 1'b0;",
                    "          if (timer == 4'd0) begin",
                    "            state        <= IDLE;",
                    "            done         <= 1'b1;",
                    "            own          <= 1'b0;",
                    "            tables_clear <= 1'b1;",
                    "          end",
                    "        end"]),
        "bad": (114, ["            out_en    <= 1'b1;"],
                ["            out_en    <= 1'b0;"]),
    },
}


def fail(message):
    print(f"mutant proof: FAIL: {message}")
    sys.exit(1)


def run(command, work, log, timeout):
    with open(work / log, "w") as output:
        try:
            return subprocess.run(command, cwd=work, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {work / log}")


def yosys(work, name, script, timeout=600):
    (work / f"{name}.ys").write_text(script)
    if run(["yosys", "-q", "-l", f"{name}.log", f"{name}.ys"], work, f"{name}.out", timeout) != 0:
        fail(f"yosys step {name} failed, see {work / (name + '.log')}")


def write_mutant(mutant, change, work):
    lines = (ROOT / mutant["file"]).read_text().split("\n")
    line, old, new = mutant[change]
    first = line - 1
    if lines[first:first + len(old)] != old:
        fail(f"{mutant['file']} line {line} does not hold the lines that the change replaces")
    target = work / "gate" / mutant["file"]
    target.parent.mkdir(parents=True)
    target.write_text("\n".join(lines[:first] + new + lines[first + len(old):]))
    return target


def read_unit(work, side, unit, top, sources, exposed, mutated, mutated_source):
    files = [str(mutated) if source == mutated_source else str(ROOT / source) for source in sources]
    yosys(work, f"{side}_{unit}",
          f"read_slang --top {top} --ignore-assertions {' '.join(files)}\n"
          f"hierarchy -top {top}\n"
          "proc\n"
          "flatten\n"
          "memory -nomap\n"
          "memory_map\n"
          "opt_clean\n"
          + "".join(f"expose w:{name.replace('[', '?').replace(']', '?')}\n" for name in exposed) +
          f"rename {top} {side}_{unit}\n"
          f"write_rtlil {side}_{unit}.il\n")


def same_logic(gold, gate):
    def logic(path):
        lines = path.read_text().split("\n")
        return [re.sub(r"\b(gold|gate)_", "", line) for line in lines if not line.strip().startswith("attribute \\src ")]
    return logic(gold) == logic(gate)


# EQUAL START STATE
# Each register gets a mux that shows a free start value in the first step
# and its stored value after it. A register of the original and its
# counterpart in the mutated copy share the start value, so both copies start
# in one state that is otherwise free.
COPY_PREFIX = re.compile(r"^\\(gold|gate)((?:_[A-Za-z0-9]+)?\.)")


def share_start_state(raw, shared):
    lines = raw.read_text().split("\n")
    inits = {lines[index + 1].split()[-1]: line.split()[-1] for index, line in enumerate(lines)
             if line.startswith("  attribute \\init ")}
    top = lines.index("module \\miter")
    end = next(index for index in range(top, len(lines)) if lines[index] == "end")
    body, wires, cells = [], [], []
    starts = {}
    sides = {}
    index = top + 1
    number = 0
    while index < end:
        line = lines[index]
        if not line.startswith("  cell $ff "):
            body.append(line)
            index += 1
            continue
        block = []
        while lines[index] != "  end":
            block.append(lines[index])
            index += 1
        block.append(lines[index])
        index += 1
        width = next(int(text.split()[2]) for text in block if text.startswith("    parameter \\WIDTH "))
        q_index = next(k for k, text in enumerate(block) if text.startswith("    connect \\Q "))
        signal = block[q_index][len("    connect \\Q "):]
        key = COPY_PREFIX.sub(lambda match: "\\copy" + match.group(2), signal)
        if key == signal:
            if "x" in inits.get(signal, "x"):
                fail(f"{raw}: register {signal} of the wrapper has no initial value")
            body += block
            continue
        if signal in inits:
            fail(f"{raw}: register {signal} has an initial value")
        side = COPY_PREFIX.match(signal).group(1)
        sides.setdefault(key, []).append(side)
        if key not in starts:
            starts[key] = (f"\\start_{len(starts)}", width)
            wires.append(f"  wire width {width} input {len(starts) + 1000} \\start_{len(starts) - 1}")
        start, start_width = starts[key]
        if start_width != width:
            fail(f"{raw}: {signal} is {width} bits wide, its counterpart {start_width}")
        stored = f"\\stored_{number}"
        wires += [f"  attribute \\init {width}'{'0' * width}", f"  wire width {width} {stored}"]
        block[q_index] = f"    connect \\Q {stored}"
        body += block
        cells += [f"  cell $mux \\start_mux_{number}",
                  f"    parameter \\WIDTH {width}",
                  f"    connect \\A {stored}",
                  f"    connect \\B {start}",
                  "    connect \\S \\first_step",
                  f"    connect \\Y {signal}",
                  "  end"]
        number += 1
    unpaired = [key for key, found in sides.items() if sorted(found) != ["gate", "gold"]]
    if unpaired:
        fail(f"{raw}: {len(unpaired)} registers without a counterpart, first {unpaired[0]}")
    wires.append("  wire \\first_step")
    cells += ["  cell $initstate \\first_step_cell", "    connect \\Y \\first_step", "  end"]
    shared.write_text("\n".join(lines[:top + 1] + wires + body + cells + lines[end:]))
    return len(starts)


def prove(name, bad, build, timeout):
    mutant = MUTANTS[name]
    change = "bad" if bad else "mutant"
    work = build / (name + ("-bad" if bad else ""))
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    mutated = write_mutant(mutant, change, work)

    for unit, top, sources, exposed in mutant["units"]:
        read_unit(work, "gold", unit, top, sources, exposed, None, None)
        read_unit(work, "gate", unit, top, sources, exposed, mutated, mutant["file"])
        if mutant["file"] in sources and same_logic(work / f"gold_{unit}.il", work / f"gate_{unit}.il"):
            fail(f"the mutated {unit} reads as the same logic as the original")

    # MITER
    # Clock gates become clock enables, then every register steps on one
    # implicit clock.
    units = "".join(f"read_rtlil {side}_{unit}.il\n" for unit, *_ in mutant["units"] for side in ("gold", "gate"))
    yosys(work, "miter",
          units +
          f"read_verilog -sv -formal {ROOT / mutant['wrapper']}\n"
          "hierarchy -top miter\n"
          "proc\n"
          "flatten\n"
          "formalff -declockgate\n"
          "opt_clean\n"
          "formalff -clk2ff\n"
          "opt_clean\n"
          "select -assert-none t:$dlatch t:$adlatch t:$dlatchsr t:$dff t:$dffe t:$adff t:$sdff t:$aldff\n"
          "write_rtlil raw.il\n")
    pairs = share_start_state(work / "raw.il", work / "shared.il")

    # The clock is read only by the clock-gate latches, which are open while
    # it is low, so it is held low: each step is the low phase before an edge.
    yosys(work, "aiger",
          "read_rtlil shared.il\n"
          "hierarchy -top miter\n"
          "setattr -unset replaced_by_gclk w:core_clk\n"
          "delete -port miter/core_clk\n"
          "connect -set core_clk 1'0\n"
          "opt_expr -mux_undef\n"
          "opt\n"
          "chformal -lower\n"
          "delete t:$print\n"
          "write_rtlil final.il\n"
          "techmap\n"
          "opt -fast\n"
          "simplemap\n"
          "dffunmap\n"
          "aigmap\n"
          "opt_clean\n"
          "select -assert-none t:$anyseq t:$anyconst t:$anyinit\n"
          "write_aiger -zinit -map miter.aim -ywmap miter.ywa miter.aig\n")
    undefined = [line for line in (work / "final.il").read_text().split("\n")
                 if re.search(r"connect \S+ .*\b\d+'[01]*x", line)]
    if undefined:
        fail(f"{work / 'final.il'}: undefined constants left, first: {undefined[0].strip()}")

    abc = "read_aiger miter.aig; strash; print_stats; scorr -c -o -C 100000 -v; fold; dprove -v; print_status"
    (work / "abc.cmd").write_text(abc + "\n")
    run(["yosys-abc", "-c", abc], work, "abc.log", timeout)
    log = (work / "abc.log").read_text().split("\n")
    status = next((line.split()[2] for line in log if line.startswith("Status = ")), "none")
    verdict = {"1": "proved", "0": "disproved"}.get(status, "undecided")
    print(f"mutant proof: {name}{' (bad)' if bad else ''}: {pairs} register pairs, {verdict}, see {work / 'abc.log'}")
    return status == "1"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", default=list(MUTANTS))
    parser.add_argument("--bad", action="store_true")
    parser.add_argument("--build", default="build/mutant-proofs")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    failed = [name for name in args.names if not prove(name, args.bad, Path(args.build).resolve(), args.timeout)]
    if failed:
        fail(f"not proved: {' '.join(failed)}")
    print(f"mutant proof: PASS ({' '.join(args.names)})")


if __name__ == "__main__":
    main()
