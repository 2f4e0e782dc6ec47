#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy a vector file with the expected tdo of one compared cycle inverted.")
    parser.add_argument("vectors", help="vector file written by make_vectors.py")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--cycle", type=int, help="cycle to change, by default the last compared cycle that expects 1")
    parser.add_argument("--section", help="take that cycle from the section whose comment line holds this text")
    parser.add_argument("--from-end", type=int, default=1,
                        help="without --cycle, take the compared cycle that expects 1 this many from the end")
    args = parser.parse_args()
    if args.from_end < 1:
        sys.exit(f"flip_expected: --from-end {args.from_end} is below 1")

    lines = Path(args.vectors).read_text().splitlines()
    vectors = []
    inside = args.section is None
    for index, line in enumerate(lines):
        if line.startswith("#"):
            if args.section is not None:
                inside = args.section in line
        elif line.strip() and inside:
            vectors.append(index)
    if not vectors:
        sys.exit(f"flip_expected: {args.vectors} holds no vector" + (f" in a section '{args.section}'" if args.section else ""))

    chosen = None
    ones = []
    for index in vectors:
        cycle, tms, tdi, tdo, mask = lines[index].split()
        if args.cycle is None and mask == "1" and tdo == "1":
            ones.append(index)
        elif args.cycle is not None and int(cycle) == args.cycle:
            chosen = index
    if len(ones) >= args.from_end:
        chosen = ones[-args.from_end]
    if chosen is None:
        sys.exit(f"flip_expected: no cycle to change in {args.vectors}")

    cycle, tms, tdi, tdo, mask = lines[chosen].split()
    if mask != "1":
        sys.exit(f"flip_expected: cycle {cycle} is masked, so a change there cannot fail")
    flipped = "0" if tdo == "1" else "1"
    lines[chosen] = " ".join((cycle, tms, tdi, flipped, mask))
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"cycle {cycle}: expected tdo {tdo} changed to {flipped}")


if __name__ == "__main__":
    main()
