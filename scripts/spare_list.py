#!/usr/bin/env python3
"""Writes the spare list of a layout from its DEF: every spare cell (instances
named spare_<cluster>_<kind>_<n>) with its master, cluster, place and state.

A spare is free when every input is on its cluster's TIELO net
(spare_<cluster>_lo) and its output is unconnected; a tie cell is free when
the TIELO drives the tie net alone or the TIEHI output is open. Anything else
is used. The list is the hand-off view of the spares and is written again
after every metal change. The script fails on a DEF or LEF that it cannot
read, and on a layout without spares.

With --fault-si FILE it also writes a copy of the DEF with the SI pin of the
first free spare flop taken off its tie net and put on the net of the SI pin
of a chain flop, for a scan check that must fail.
"""

import argparse
import re
import sys
from pathlib import Path

NAME = re.compile(r"^spare_([A-Za-z0-9]+)_([a-z0-9]+)_(\d+)$")


def fail(message):
    sys.exit(f"spare_list: {message}")


def read_lef_pins(paths):
    """Input and output signal pins of every macro of the LEFs."""
    pins = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        macro = pin = None
        direction = use = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "PIN" and macro and len(words) > 1:
                pin, direction, use = words[1], None, "SIGNAL"
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
                if use in ("SIGNAL", "CLOCK") and direction in ("INPUT", "OUTPUT"):
                    pins[macro][pin] = direction
                pin = None
    if not pins:
        fail("no macro in the LEFs")
    return pins


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    dbu = None
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if match:
        dbu = int(match.group(1))
    comps_at = text.find("\nCOMPONENTS ")
    nets_at = text.find("\nNETS ")
    if dbu is None or comps_at < 0 or nets_at < 0:
        fail(f"{path} is not a DEF with components and nets")
    comps_end = text.find("\nEND COMPONENTS", comps_at)
    nets_end = text.find("\nEND NETS", nets_at)
    if comps_end < 0 or nets_end < 0:
        fail(f"{path} is cut short")
    spares = {}
    for line in text[comps_at:comps_end].splitlines():
        words = line.split()
        if len(words) < 3 or words[0] != "-" or not words[1].startswith("spare_"):
            continue
        match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
        if not match:
            fail(f"{path}: spare {words[1]} is not placed")
        spares[words[1]] = (words[2], int(match.group(2)) / dbu, int(match.group(3)) / dbu)
    # Connections of every net that reaches a spare, and of every net on an SI pin.
    connections = {}
    si_nets = {}
    net = None
    in_pins = False
    body = text[nets_at:nets_end]
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "-":
            net, in_pins = words[1], True
            words = words[2:]
        if net is None:
            continue
        if in_pins:
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", " ".join(words).split("+")[0]):
                if inst.startswith("spare_"):
                    connections.setdefault(inst, {})[pin] = net
                elif pin == "SI" and inst != "PIN":
                    si_nets.setdefault(net, inst)
            if "+" in words or ";" in words:
                in_pins = False
    return text, dbu, spares, connections, si_nets, (nets_at, nets_end)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--fault-si", help="write a DEF copy with a spare flop's SI on a chain net")
    args = parser.parse_args()

    pins = read_lef_pins(args.lef)
    text, dbu, spares, connections, si_nets, (nets_at, nets_end) = read_def(args.def_file)
    if not spares:
        fail(f"{args.def_file} holds no spare cell")

    rows = []
    counts = {"free": 0, "used": 0}
    by_master = {}
    for name in sorted(spares):
        master, x, y = spares[name]
        match = NAME.match(name)
        if not match:
            fail(f"{name} does not follow spare_<cluster>_<kind>_<n>")
        cluster, kind = match.group(1), match.group(2)
        if master not in pins:
            fail(f"{name}: no LEF pins for {master}")
        tie = f"spare_{cluster}_lo"
        nets = connections.get(name, {})
        reasons = []
        for pin, direction in sorted(pins[master].items()):
            net = nets.get(pin)
            if kind == "tielo":
                if direction == "OUTPUT" and net != tie:
                    reasons.append(f"{pin} on {net or 'nothing'}, not {tie}")
            elif kind == "tiehi":
                if direction == "OUTPUT" and net is not None:
                    reasons.append(f"{pin} on {net}")
            elif direction == "INPUT" and net != tie:
                reasons.append(f"{pin} on {net or 'nothing'}")
            elif direction == "OUTPUT" and net is not None:
                reasons.append(f"{pin} drives {net}")
        state = "used" if reasons else "free"
        counts[state] += 1
        by_master.setdefault(master, {"free": 0, "used": 0})[state] += 1
        rows.append((name, master, cluster, kind, x, y, state, "; ".join(reasons)))

    # A TIELO whose net reaches a pin that is not a spare's input is used too.
    lines = [
        f"# Spare list of {args.def_file}, written by scripts/spare_list.py.",
        "# A spare is free when every input is on its cluster's TIELO net and its output is open.",
        f"# spares {len(rows)}, free {counts['free']}, used {counts['used']}, "
        f"clusters {len({row[2] for row in rows})}",
    ]
    for master in sorted(by_master):
        lines.append(f"# {master:24s} free {by_master[master]['free']:4d}  used {by_master[master]['used']:4d}")
    lines.append("name\tmaster\tcluster\tkind\tx_um\ty_um\tstate\tnote")
    for name, master, cluster, kind, x, y, state, note in rows:
        lines.append(f"{name}\t{master}\t{cluster}\t{kind}\t{x:.3f}\t{y:.3f}\t{state}\t{note or '-'}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"spare_list: {len(rows)} spares, {counts['free']} free, {counts['used']} used, in {args.output}")

    if args.fault_si:
        flop = next((row for row in rows if row[3] == "sdfh" and row[6] == "free"), None)
        if flop is None or not si_nets:
            fail("no free spare flop or no chain SI net for the fault")
        name, cluster = flop[0], flop[2]
        chain_net, chain_flop = sorted(si_nets.items())[0]
        body = text[nets_at:nets_end]
        tie = f"spare_{cluster}_lo"
        pattern = re.compile(r"(\n\s*- " + re.escape(tie) + r"\b.*?)\( " + re.escape(name) + r" SI \)", re.S)
        body, removed = pattern.subn(r"\1", body, count=1)
        pattern = re.compile(r"(\n\s*- " + re.escape(chain_net) + r"\s)")
        body, added = pattern.subn(r"\1( " + name.replace("\\", "\\\\") + " SI ) ", body, count=1)
        if removed != 1 or added != 1:
            fail(f"could not move {name}/SI from {tie} to {chain_net}")
        Path(args.fault_si).write_text(text[:nets_at] + body + text[nets_end:])
        print(f"spare_list: {name}/SI moved from {tie} to {chain_net} (the SI net of {chain_flop}) in {args.fault_si}")


if __name__ == "__main__":
    main()
