#!/usr/bin/env python3
"""Writes a copy of a DEF with one instance moved, for a scan check that must fail."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file")
parser.add_argument("instance")
parser.add_argument("--up", type=float, required=True, help="um to move the instance north")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
pattern = re.compile(r"(- " + re.escape(args.instance) + r" \S+ .*?(?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))")
moved, count = pattern.subn(lambda m: f"{m.group(1)}{m.group(2)} {int(m.group(3)) + round(args.up * units)}{m.group(4)}", text, count=1)
if count != 1:
    sys.exit(f"move_flop: {args.instance} is not placed in {args.def_file}")
open(args.output, "w").write(moved)
