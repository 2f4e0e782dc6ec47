#!/usr/bin/env python3
import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

from capture_patterns import macro_name

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out", "rdata_out"}
GRADED = {"fakeregfile_128x64": (("wmask_in", 64), ("raddr_in", 7), ("waddr_in", 7), ("ren_in", 1), ("wen_in", 1)),
          "fakeram_256x128": (("addr_in", 8), ("we_in", 1), ("ce_in", 1)),
          "fakeram_256x64": (("addr_in", 8), ("we_in", 1), ("ce_in", 1))}
BUFFER = re.compile(r"^(BUF|HB\dx|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


def fail(message):
    sys.exit(f"capture faults: {message}")


def bits_of(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit.strip() for bit in expression[1:-1].split(",")]
    return [expression]


def read_netlist(path):
    text = Path(path).read_text()
    start = text.find(");")
    if not text.startswith("module") or start < 0:
        fail(f"{path} does not start with a module header")
    cells = {}
    for match in INSTANCE.finditer(text, start + 2):
        kind, name, body = match.groups()
        if kind in ("module", "input", "output", "wire"):
            continue
        cells[name] = (kind, {pin: bits_of(expression) for pin, expression in CONNECTION.findall(body)})
    if not cells:
        fail(f"no cell instance read from {path}")
    loads = defaultdict(list)
    driver = {}
    for name, (kind, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUTS:
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return cells, loads, driver


def sv_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else name + " "


# CLOCK GATES
# A chain flop takes the capture edge when every clock gate between tck and
# its CLK pin holds a 1 in its enable latch. The path back through buffers,
# inverters and the clock multiplexer is followed to find them.
def clock_gates(cells, driver, flop):
    gates = []
    inversions = 0
    net = cells[flop][1]["CLK"][0]
    for _ in range(200):
        if net not in driver:
            return gates, inversions
        name, _ = driver[net]
        kind, pins = cells[name]
        if kind.startswith("ICG"):
            gates.append(name)
            net = pins["CLK"][0]
        elif BUFFER.match(kind) or INVERTER.match(kind):
            inversions += bool(INVERTER.match(kind))
            net = pins["A"][0]
        elif kind.startswith("AO22") and name.lstrip("\\").startswith("u_clk_mux_"):
            net = pins["B1"][0]
        else:
            fail(f"clock path of {flop} meets {kind} {name}")
    fail(f"clock path of {flop} does not end")


# BRANCH POINT
# Where a pin's net feeds the macro alone, the bypass takes its value further
# back. The branch is the first net, going back through single-input buffers
# and inverters, that feeds anything else.
def branch_net(cells, loads, driver, net):
    for _ in range(20):
        if net not in driver:
            return None
        name, _ = driver[net]
        kind, pins = cells[name]
        if not (BUFFER.match(kind) or INVERTER.match(kind)):
            return None
        net = pins["A"][0]
        if len(loads[net]) > 1:
            return net
    return None


def main():
    parser = argparse.ArgumentParser(description="Stuck-at faults on the macro inputs and capture views of the chain flops.")
    parser.add_argument("netlist")
    parser.add_argument("flops", help="flop order written by capture_patterns.py")
    parser.add_argument("-o", "--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cells, loads, driver = read_netlist(args.netlist)
    flops = [line.split("\t")[2] for line in Path(args.flops).read_text().splitlines()]
    out = Path(args.out)

    # NEXT STATE OF EVERY CHAIN FLOP
    # Only nets of the netlist are read, never a net inside a cell model:
    # one such reference slowed the whole simulation about 15 times. With tck
    # low the enable latch of a clock gate is open, so it holds ENA | SE.
    net = lambda cell, pin: f"dut.{sv_name(cells[cell][1][pin][0])}"
    views = []
    gate_count = defaultdict(int)
    for number, instance in enumerate(flops):
        name = "\\" + instance.replace("\\[", "[").replace("\\]", "]")
        if name not in cells:
            fail(f"chain flop {instance} is not in {args.netlist}")
        gates, inversions = clock_gates(cells, driver, name)
        if inversions % 2:
            fail(f"{instance} is clocked through an odd number of inverters")
        for gate in gates:
            gate_count[gate] += 1
        enable = " & ".join(f"({net(gate, 'ENA')} | {net(gate, 'SE')})" for gate in gates) or "1'b1"
        data = f"({net(name, 'SE')} ? {net(name, 'SI')} : {net(name, 'D')})"
        views.append(f"    state[{number}] = {enable} ? {data} : ~{net(name, 'QN')};")

    # FAULT LIST
    # Two faults on the net at each graded pin, stuck at 0 and at 1, then two
    # on the branch net of each pin whose own net reaches the macro alone.
    faults = []
    branches = []
    macros = sorted((name for name, (kind, _) in cells.items() if kind in GRADED),
                    key=lambda name: (cells[name][0], name))
    for name in macros:
        kind, pins = cells[name]
        macro = macro_name(name.lstrip("\\").rsplit(".", 1)[0])
        for pin, width in GRADED[kind]:
            nets = pins.get(pin, [])
            if len(nets) != width:
                fail(f"{name} pin {pin} has {len(nets)} bits, {width} expected")
            for bit in range(width):
                net = nets[width - 1 - bit]
                others = [load for load in loads[net] if load[0] != name]
                source = driver.get(net, ("-", ""))[0]
                source_kind = cells[source][0] if source in cells else "port"
                shared = "shared" if others else "alone"
                for value in (0, 1):
                    faults.append((macro, pin, bit, value, net, "pin", shared, source_kind, source))
                if not others:
                    branch = branch_net(cells, loads, driver, net)
                    if branch:
                        upstream = driver.get(branch, ("-", ""))[0]
                        upstream_kind = cells[upstream][0] if upstream in cells else "port"
                        branches += [(macro, pin, bit, value, branch, "branch", "shared", upstream_kind, upstream)
                                     for value in (0, 1)]
    faults += branches

    plant = "\n".join(f"      {number}: force dut.{sv_name(fault[4])} = 1'b{fault[3]};" for number, fault in enumerate(faults))
    release = "\n".join(f"      {number}: release dut.{sv_name(fault[4])};" for number, fault in enumerate(faults))
    (out / "capture_faults.svh").write_text(
        f"// Written by tests/scan/capture_faults.py from {args.netlist}.\n"
        f"localparam int FAULTS = {len(faults)};\n\n"
        "function automatic logic [FLOPS-1:0] next_state();\n    logic [FLOPS-1:0] state;\n"
        + "\n".join(views) + "\n    return state;\nendfunction\n\n"
        "task automatic plant_fault(input int fault);\n    case (fault)\n" + plant + "\n    endcase\nendtask\n\n"
        "task automatic release_fault(input int fault);\n    case (fault)\n" + release + "\n    endcase\nendtask\n")
    (out / "faults.txt").write_text(
        "fault\tmacro\tpin\tbit\tstuck\tnet\tsite\tnet loads\tdriver\tdriver instance\n"
        + "".join(f"{number}\t" + "\t".join(map(str, fault)) + "\n" for number, fault in enumerate(faults)))

    # SAMPLE FOR THE FULL SHIFT-OUT RUN
    # One pin bit of every class on every macro, both stuck values, and one
    # branch net of every macro that has any.
    rng = random.Random(args.seed)
    sample = []
    groups = defaultdict(list)
    for number, fault in enumerate(faults):
        key = (fault[0], fault[1]) if fault[5] == "pin" else (fault[0], "branch")
        groups[key].append(number)
    for key in sorted(groups):
        first = rng.choice(groups[key][::2])
        sample += [first, first + 1]
    (out / "sample.txt").write_text("".join(f"{number}\n" for number in sample))

    pin_faults = sum(fault[5] == "pin" for fault in faults)
    print(f"{len(macros)} macros, {pin_faults} pin faults and {len(faults) - pin_faults} branch faults; "
          f"{len(sample)} in the sample; {len(flops)} chain flops under the clock gates "
          f"{', '.join(f'{gate.lstrip(chr(92))} {count}' for gate, count in sorted(gate_count.items()))}")


if __name__ == "__main__":
    main()
