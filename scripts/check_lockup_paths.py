#!/usr/bin/env python3
"""Proof of the hold false path from the scan lockups in func and mbist.

constraints/crossings.tcl sets ``set_false_path -hold`` from every lockup
latch (scan_chain*_lockup*) to the clocks clk and rr_clk in func and mbist,
where the mode SDC holds ``scan_en`` at 0 by case analysis. Where a lockup
and the flop it feeds hang on the same tree, that is a false path inside one
clock, which the sign-off leaves to the project to prove.

The claim proved here, on the flat routed netlist and the cells' Liberty:

1. every path from a lockup's output runs through buffers and inverters
   only, and ends on a pin of a sequential cell (or an output port);
2. each such sequential pin is an input of the cell's next-state function
   that does not change the next state while the cell's scan enable is 0;
3. that scan enable pin is driven from the port ``scan_en`` through buffers
   and inverters only, with an even number of inversions, so it is 0
   whenever ``scan_en`` is 0.

With scan_en at 0 a lockup's output can then never reach the state of any
register, so no setup or hold relation exists from a lockup in func or mbist
and the false path is exact. Anything else (another gate on the way, an
enable from other logic, an odd number of inversions, a cell without a
Liberty function, no lockup at all) fails the check.

Usage: check_lockup_paths.py --netlist final.v --lib A.lib[.gz] ... [--report R]
Exit 0 only when every lockup is proved.
"""
import argparse
import fnmatch
import gzip
import itertools
import re
import sys

# The same pattern as the SDC's get_cells, with its glob meaning.
LOCKUP = re.compile(fnmatch.translate("scan_chain*_lockup*"))


# LIBERTY
def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    """Cell name -> {'outputs': {pin: function}, 'inputs': set,
    'next_state': str or None, 'clocked_on': str or None, 'latch': bool}."""
    cells = {}
    for path in paths:
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        group = None
        direction = None
        function = None
        with open_text(path) as handle:
            for line in handle:
                text = line.strip()
                m = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text)
                if m and cell is None:
                    cell = m.group(1)
                    cell_depth = depth
                    cells[cell] = {"outputs": {}, "inputs": set(), "next_state": None,
                                   "clocked_on": None, "latch": False}
                elif cell is not None and pin is None:
                    m = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text)
                    if m:
                        pin = m.group(1)
                        pin_depth = depth
                        direction = function = None
                    elif re.match(r"ff\s*\(", text):
                        group = "ff"
                    elif re.match(r"latch\s*\(", text):
                        cells[cell]["latch"] = True
                    m = re.match(r"next_state\s*:\s*\"([^\"]*)\"", text)
                    if m and group == "ff":
                        cells[cell]["next_state"] = m.group(1)
                    m = re.match(r"clocked_on\s*:\s*\"([^\"]*)\"", text)
                    if m and group == "ff":
                        cells[cell]["clocked_on"] = m.group(1)
                elif pin is not None:
                    m = re.match(r"direction\s*:\s*(\w+)", text)
                    if m and depth == pin_depth + 1:
                        direction = m.group(1)
                    m = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                    if m and depth == pin_depth + 1:
                        function = m.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    if direction == "output":
                        cells[cell]["outputs"][pin] = function
                    elif direction == "input":
                        cells[cell]["inputs"].add(pin)
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
                    group = None
    return cells


def tokens(expr):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'()*&|+^01]", expr)


def evaluate(expr, values):
    """Evaluate a Liberty Boolean expression: ! and ' invert, * & and a
    space are AND, + | OR, ^ XOR."""
    toks = tokens(expr)
    pos = [0]

    def peek():
        return toks[pos[0]] if pos[0] < len(toks) else None

    def take():
        tok = toks[pos[0]]
        pos[0] += 1
        return tok

    def primary():
        tok = take()
        if tok == "!":
            value = not primary()
        elif tok == "(":
            value = orexpr()
            if take() != ")":
                raise ValueError(f"unbalanced {expr!r}")
        elif tok in ("0", "1"):
            value = tok == "1"
        elif re.match(r"[A-Za-z_]", tok):
            if tok not in values:
                raise KeyError(tok)
            value = values[tok]
        else:
            raise ValueError(f"unexpected {tok!r} in {expr!r}")
        while peek() == "'":
            take()
            value = not value
        return value

    def andexpr():
        value = primary()
        while True:
            tok = peek()
            if tok in ("*", "&"):
                take()
                value = primary() and value
            elif tok is not None and (tok in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", tok)):
                value = primary() and value
            else:
                return value

    def xorexpr():
        value = andexpr()
        while peek() == "^":
            take()
            value = value != andexpr()
        return value

    def orexpr():
        value = xorexpr()
        while peek() in ("+", "|"):
            take()
            value = xorexpr() or value
        return value

    result = orexpr()
    if pos[0] != len(toks):
        raise ValueError(f"trailing tokens in {expr!r}")
    return result


def unate_kind(cell):
    """'buf', 'inv' or None for a one-input, one-output cell."""
    if len(cell["outputs"]) != 1 or len(cell["inputs"]) != 1 or cell["next_state"] or cell["latch"]:
        return None
    function = next(iter(cell["outputs"].values()))
    if function is None:
        return None
    pin = next(iter(cell["inputs"]))
    try:
        if evaluate(function, {pin: False}) is False and evaluate(function, {pin: True}) is True:
            return "buf"
        if evaluate(function, {pin: False}) is True and evaluate(function, {pin: True}) is False:
            return "inv"
    except (KeyError, ValueError):
        return None
    return None


def ignores_pin_when(cell, pin, enable, enable_value):
    """True where the cell's next state does not depend on pin while enable
    holds enable_value, for every value of the other inputs."""
    expr = cell["next_state"]
    names = sorted(set(t for t in tokens(expr) if re.match(r"[A-Za-z_]", t)))
    if pin not in names:
        return True
    if enable not in names:
        return False
    others = [n for n in names if n not in (pin, enable)]
    for combo in itertools.product([False, True], repeat=len(others)):
        values = dict(zip(others, combo))
        values[enable] = enable_value
        values[pin] = False
        low = evaluate(expr, values)
        values[pin] = True
        if evaluate(expr, values) != low:
            return False
    return True


# NETLIST
def read_netlist(path):
    text = open_text(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise SystemExit(f"FAIL no module in {path}")
    # The statement up to the first semicolon is the module's header.
    body = module.group(1).split(";", 1)[1]
    ports = {}
    instances = {}
    aliases = []
    name = r"(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)"
    for statement in body.split(";"):
        s = statement.strip()
        if not s:
            continue
        m = re.match(r"(input|output|inout)\s+(\[[^\]]*\]\s*)?(.*)$", s, re.S)
        if m:
            for port in m.group(3).split(","):
                ports[port.strip()] = m.group(1)
            continue
        if re.match(r"(wire|reg|tri|supply0|supply1)\b", s):
            continue
        m = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", s, re.S)
        if m:
            aliases.append((m.group(1).strip(), m.group(2).strip()))
            continue
        m = re.match(name + r"\s*" + name + r"\s*\((.*)\)\s*$", s, re.S)
        if not m:
            continue
        cell = m.group(1).strip()
        inst = m.group(2).strip()
        if inst.startswith("\\"):
            inst = inst[1:]
        pins = {}
        for pm in re.finditer(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", m.group(3)):
            net = pm.group(2).strip()
            if net:
                pins[pm.group(1)] = net[1:] if net.startswith("\\") else net
        instances[inst] = (cell, pins)
    return ports, instances, aliases


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []

    def say(text):
        lines.append(text)
        print(text)

    cells = read_liberty(args.lib)
    ports, instances, aliases = read_netlist(args.netlist)
    say(f"netlist {args.netlist}: {len(instances)} instances, {len(ports)} port declarations")
    say(f"Liberty: {len(cells)} cells from {len(args.lib)} files")
    if aliases:
        say(f"FAIL the netlist has {len(aliases)} assign statements, which this check does not follow")
        finish(lines, args.report, 1)

    drivers = {}
    loads = {}
    unread = {}
    problems = []
    for inst, (cell, pins) in instances.items():
        lib = cells.get(cell)
        for pin, net in pins.items():
            if lib is None:
                unread.setdefault(net, []).append((inst, pin))
                continue
            if pin in lib["outputs"]:
                drivers.setdefault(net, []).append((inst, pin))
            elif pin in lib["inputs"]:
                loads.setdefault(net, []).append((inst, pin))

    def port_of(net):
        return ports.get(re.sub(r"\[\d+\]$", "", net))

    def trace_forward(net, depth=0):
        """Sequential pins and output ports reached from net through
        buffers and inverters; problems otherwise."""
        ends = []
        if depth > 64:
            problems.append(f"buffer chain from {net} longer than 64 cells")
            return ends
        if port_of(net) == "output":
            ends.append(("port", net, None))
        for inst, pin in unread.get(net, []):
            problems.append(f"{net} reaches {inst}/{pin} ({instances[inst][0]}), a cell without "
                            "Liberty in the files read")
        for inst, pin in loads.get(net, []):
            cell = instances[inst][0]
            lib = cells[cell]
            kind = unate_kind(lib)
            if kind:
                out_pin = next(iter(lib["outputs"]))
                out_net = instances[inst][1].get(out_pin)
                if out_net is None:
                    problems.append(f"{inst} ({cell}) has no net on {out_pin}")
                    continue
                ends.extend(trace_forward(out_net, depth + 1))
            elif lib["next_state"] is not None:
                ends.append(("flop", inst, pin))
            else:
                problems.append(f"{net} reaches {inst}/{pin} ({cell}), which is neither a buffer, "
                                "an inverter nor a flop")
        return ends

    def trace_back(net, depth=0):
        """Number of inversions from the scan enable port to net, or None."""
        if net == args.scan_enable and ports.get(net) == "input":
            return 0
        if depth > 64:
            return None
        found = drivers.get(net, [])
        if len(found) != 1 or unread.get(net) or port_of(net):
            return None
        inst, _ = found[0]
        cell = instances[inst][0]
        lib = cells[cell]
        kind = unate_kind(lib)
        if not kind:
            return None
        in_pin = next(iter(lib["inputs"]))
        in_net = instances[inst][1].get(in_pin)
        if in_net is None:
            return None
        below = trace_back(in_net, depth + 1)
        if below is None:
            return None
        return below + (1 if kind == "inv" else 0)

    lockups = sorted(inst for inst in instances if LOCKUP.match(inst))
    say(f"lockups named scan_chain*_lockup*: {len(lockups)}")
    if not lockups:
        say("FAIL no lockup found: the exception of constraints/crossings.tcl names nothing to prove")
        finish(lines, args.report, 1)

    unknown = sorted({instances[i][0] for i in instances} - set(cells))
    flops_proved = 0
    failed = 0
    for lockup in lockups:
        cell, pins = instances[lockup]
        lib = cells.get(cell)
        if lib is None or not lib["latch"]:
            say(f"FAIL {lockup}: cell {cell} is not a latch in the Liberty read")
            failed += 1
            continue
        out_pins = list(lib["outputs"])
        problems.clear()
        ends = []
        for out_pin in out_pins:
            net = pins.get(out_pin)
            if net is not None:
                ends.extend(trace_forward(net))
        notes = []
        for kind, inst, pin in ends:
            if kind == "port":
                notes.append(f"port {inst} (no register)")
                continue
            fcell, fpins = instances[inst]
            flib = cells[fcell]
            enable = "SE" if "SE" in flib["inputs"] else None
            if enable is None:
                problems.append(f"{inst}/{pin} ({fcell}) has no scan enable pin SE")
                continue
            if not ignores_pin_when(flib, pin, enable, False):
                problems.append(f"{inst}/{pin} ({fcell}): the next state {flib['next_state']!r} "
                                f"depends on {pin} with {enable} at 0")
                continue
            inversions = trace_back(fpins.get(enable, ""))
            if inversions is None:
                problems.append(f"{inst}/{enable} is not driven from port {args.scan_enable} "
                                "through buffers and inverters alone")
                continue
            if inversions % 2:
                problems.append(f"{inst}/{enable} is {args.scan_enable} inverted ({inversions} inversions)")
                continue
            notes.append(f"{inst}/{pin} ({fcell}), {enable} from {args.scan_enable} "
                         f"through {inversions} inversions")
            flops_proved += 1
        if not ends and not problems:
            problems.append("the lockup reaches no register or port")
        if problems:
            failed += 1
            for problem in problems:
                say(f"FAIL {lockup}: {problem}")
        else:
            say(f"PASS {lockup}: " + "; ".join(notes))

    if unknown:
        say(f"note: {len(unknown)} cell types have no Liberty in the files read; a path that "
            f"reaches one fails: {', '.join(unknown)}")
    if failed:
        say(f"FAIL {failed} of {len(lockups)} lockups not proved: the hold false path from the "
            "lockups in func and mbist is not shown to be exact")
        finish(lines, args.report, 1)
    say(f"PASS all {len(lockups)} lockups proved: {flops_proved} register pins reached, each ignored "
        f"while {args.scan_enable} is 0")
    finish(lines, args.report, 0)


def finish(lines, report, status):
    if report:
        with open(report, "w") as handle:
            handle.write("# Written by scripts/check_lockup_paths.py\n")
            handle.write("\n".join(lines) + "\n")
    sys.exit(status)


if __name__ == "__main__":
    main()
