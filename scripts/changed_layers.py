#!/usr/bin/env python3
"""Lists the layers whose shapes differ between two DEF files of one die.

Wires, patches and vias of regular and special nets are compared layer by
layer, and cells by name, master, place and orientation, so that a
metal-only change shows which masks it touches. Exits with 1 when a file
cannot be read or a routing statement cannot be parsed.
"""

import argparse
import re
import sys
from collections import Counter

TECH_LEF = "/opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef"


def fail(text):
    sys.exit(f"changed_layers: {text}")


def via_layers(lef_path, def_text):
    """Cut layer of each via, from the technology LEF and the DEF's VIAS."""
    layers = {}
    try:
        lef = open(lef_path).read()
    except OSError as error:
        fail(f"cannot read {lef_path}: {error}")
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", lef, flags=re.M | re.S):
        cuts = [layer for layer in re.findall(r"LAYER (\S+) ;", body) if layer.startswith("V")]
        if cuts:
            layers[name] = cuts[0]
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, flags=re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, flags=re.S)
            if not match:
                continue
            name, body = match.groups()
            listed = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
            cut = listed.group(2) if listed else None
            if cut is None:
                rects = [layer for layer in re.findall(r"\+ RECT (\S+)", body) if layer.startswith("V")]
                cut = rects[0] if rects else None
            if cut is None:
                fail(f"via {name} of the DEF has no cut layer")
            layers[name] = cut
    return layers


def shapes(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    vias = via_layers(TECH_LEF, text)
    found = Counter()
    for section in ("SPECIALNETS", "NETS"):
        match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, flags=re.M | re.S)
        if not match:
            fail(f"{path} has no {section} section")
        for entry in match.group(1).split(";"):
            entry = " ".join(entry.split())
            if not entry.startswith("- "):
                continue
            net = entry.split()[1]
            for statement in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", entry)[1:]:
                statement = statement.split(" + ")[0].strip()
                if not statement:
                    continue
                words = statement.split()
                layer = words[0]
                if not re.match(r"^(M\d+|Pad)$", layer):
                    fail(f"unparsed routing statement in {net}: {statement[:80]}")
                rest = " ".join(words[1:])
                points = re.findall(r"\([^)]*\)", rest)
                tail = re.sub(r"\([^)]*\)", " ", rest).split()
                width = ""
                if tail and re.match(r"^\d+$", tail[0]):
                    width, tail = tail[0], tail[1:]
                geometry = []
                for word in tail:
                    if word in vias:
                        found[(vias[word], net, word, points[-1] if points else "")] += 1
                    elif word in ("RECT", "VIRTUAL", "STYLE", "SHAPE", "MASK") or re.match(r"^[A-Z]+$", word) or re.match(r"^-?\d+$", word):
                        geometry.append(word)
                    else:
                        fail(f"unknown via or word {word} in {net}")
                found[(layer, net, width, " ".join(points), " ".join(geometry))] += 1
    cells = Counter()
    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, flags=re.M | re.S)
    if not match:
        fail(f"{path} has no COMPONENTS section")
    for entry in match.group(1).split(";"):
        entry = " ".join(entry.split())
        if entry.startswith("- "):
            cells[entry] += 1
    return found, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    base_shapes, base_cells = shapes(args.base)
    changed_shapes, changed_cells = shapes(args.changed)
    removed = base_shapes - changed_shapes
    added = changed_shapes - base_shapes
    per_layer = {}
    for key, count in removed.items():
        per_layer.setdefault(key[0], [0, 0])[0] += count
    for key, count in added.items():
        per_layer.setdefault(key[0], [0, 0])[1] += count

    def order(layer):
        match = re.match(r"([A-Za-z]+)(\d*)", layer)
        return (int(match.group(2) or 0), match.group(1))

    lines = [f"base {args.base}", f"changed {args.changed}"]
    cell_changes = sum((base_cells - changed_cells).values()) + sum((changed_cells - base_cells).values())
    lines.append(f"cells: {sum(base_cells.values())} in the base, {cell_changes} placements differ")
    layers = sorted(per_layer, key=order)
    for layer in layers:
        gone, new = per_layer[layer]
        lines.append(f"{layer}: {gone} shapes removed, {new} added")
    lines.append("layers changed: " + (" ".join(layers) if layers else "none"))
    if cell_changes:
        lines.append("base layers changed: cells differ")
    with open(args.output, "w") as report:
        report.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
