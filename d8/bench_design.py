import argparse
import json

parser = argparse.ArgumentParser(description="Copy of a design file for a bench run on another build.")
parser.add_argument("design")
parser.add_argument("-o", "--out", required=True)
parser.add_argument("--rtl", nargs=2, metavar=("FROM", "TO"), help="move the RTL files from one folder to another")
parser.add_argument("--bench", help="the bench file in place of the design file's")
parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE", help="bench defines, all of them")
args = parser.parse_args()

with open(args.design) as file:
    design = json.load(file)

if args.rtl:
    old, new = args.rtl
    if not all(name.startswith(old) for name in design["files"]):
        raise SystemExit(f"{args.design}: not every RTL file lies in {old}")
    design["files"] = [new + name[len(old):] for name in design["files"]]

if args.bench:
    design["bench"]["files"] = [args.bench]

if args.define:
    if not all("=" in item for item in args.define):
        raise SystemExit(f"a define is not NAME=VALUE: {' '.join(args.define)}")
    design["bench"]["defines"] = dict(item.split("=", 1) for item in args.define)

with open(args.out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
