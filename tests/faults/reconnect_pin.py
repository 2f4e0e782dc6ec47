#!/usr/bin/env python3
"""Writes a copy of a flat netlist with one pin of one instance moved onto the
net of another of its pins, for a lockup path check that must fail."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("instance")
parser.add_argument("--pin", required=True, help="the pin to reconnect")
parser.add_argument("--to-pin", required=True, help="the pin whose net it takes")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
name = re.escape(args.instance)
start = re.search(r"\s(?:\\" + name + r" |" + name + r")\s*\(", text)
if not start:
    sys.exit(f"reconnect_pin: no instance {args.instance} in {args.netlist}")
end = text.index(";", start.end())
body = text[start.end():end]
nets = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+ |[^()\s]+)\s*\)", body))
if args.pin not in nets or args.to_pin not in nets:
    sys.exit(f"reconnect_pin: {args.instance} has no net on {args.pin} or {args.to_pin}")
new_body, count = re.subn(r"\." + args.pin + r"\s*\(\s*(\\\S+ |[^()\s]+)\s*\)",
                          lambda m: f".{args.pin}({nets[args.to_pin]})", body, count=1)
if count != 1:
    sys.exit(f"reconnect_pin: {args.pin} of {args.instance} not rewritten")
open(args.output, "w").write(text[:start.end()] + new_body + text[end:])
print(f"reconnect_pin: {args.instance}/{args.pin} moved from {nets[args.pin]} to {nets[args.to_pin]} "
      f"(the net of {args.to_pin}) in {args.output}")
