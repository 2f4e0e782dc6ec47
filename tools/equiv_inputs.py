#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# Fill, decap and tap cells have neither pins in the netlist nor a function in
# the libraries. They are left out of the copy instead of being listed as
# ignored cells, which would weaken the claim of the proof.
EMPTY_CELL = re.compile(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;\s*$")
MODULE_HEAD = re.compile(r"\bmodule\s+([A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;", re.S)


def fail(message):
    sys.exit(f"equivalence inputs: {message}")


def strip_netlist(text, top, ports):
    heads = [match for match in MODULE_HEAD.finditer(text) if match.group(1) == top]
    if len(heads) != 1:
        fail(f"expected one module {top} in the netlist, found {len(heads)}")
    head = heads[0]
    if "endmodule" not in text[head.end():]:
        fail("the netlist ends before endmodule, it may still be being written")

    # PORT LIST
    names = [name.strip() for name in head.group(3).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        fail(f"{top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    new_head = text[head.start():head.start(3)] + ", ".join(kept) + text[head.end(3):head.end()]
    body = text[head.end():]

    # OUTPUTS TO WIRES
    for port in ports:
        output = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = output.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body, count=1)
        if count != 1:
            fail(f"no output declaration of {port}")
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;\n", re.M)
        first = wire.search(body)
        if first:
            body = body[:first.end()] + wire.sub("", body[first.end():])

    # CELLS WITHOUT PINS
    lines = body.splitlines(keepends=True)
    kept_lines = [line for line in lines if not EMPTY_CELL.match(line)]
    return text[:head.start()] + new_head + "".join(kept_lines), len(lines) - len(kept_lines)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


# Registers are free under mode replace rather than paired. Every ASAP7
# flip-flop stores the complement of D in its Liberty model, which a paired job
# counts as a polarity fault on each register, and polarity: either is refused
# beside the clock multiplexers of the RTL.
def write_job(args, top, clocks):
    constants = []
    for pair in args.constant:
        name, _, value = pair.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {pair} is not PORT=0 or PORT=1")
        constants.append(f"{name}: {value}")

    lines = [
        "input_paths:",
        f"  - ['{args.reference}', '{args.reference}.boxes']",
        f"  - ['{args.candidate}', '{args.reference}.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(args.lib)}",
        f"mode: {args.mode}",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(constants) + "}")
    # The pulse guard cannot hold across asynchronous clocks, so with more
    # than one clock it is off and glitches and crossings go unchecked here.
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if args.hints:
        lines.append(f"hints: {quoted(args.hints)}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "trace_vcd: 'difference.vcd'",
    ]
    (args.run_dir / "job.yaml").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=Path, required=True, help="design.json")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--run-dir", type=Path, required=True)
    parser.add_argument("--candidate", required=True, help="netlist copy, relative to the run folder")
    parser.add_argument("--reference", required=True, help="relative to the run folder")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="PORT=0|1")
    parser.add_argument("--hints", action="append", default=[], help="relative to the run folder")
    parser.add_argument("--mode", default="replace")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    top = design["top"]
    clocks = [clock["port"] for clock in design.get("clocks", [])]
    if not clocks:
        fail(f"{args.design} names no clock")
    for lib in args.lib:
        if not Path(lib).is_file():
            fail(f"no library {lib}")
    for folder in args.hints:
        if not (args.run_dir / folder).is_dir():
            fail(f"no hint folder {folder}")

    text, dropped = strip_netlist(args.netlist.read_text(), top, args.remove_port)
    (args.run_dir / args.candidate).write_text(text)
    write_job(args, top, clocks)
    print(f"netlist copy {args.candidate}: {dropped} cells without pins left out, "
          f"ports removed: {' '.join(args.remove_port) or 'none'}")


if __name__ == "__main__":
    main()
