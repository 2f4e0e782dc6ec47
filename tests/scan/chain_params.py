#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

COLUMNS = ("chain", "position", "kind", "instance", "clock_root", "inverted")


def fail(message):
    sys.exit(f"chain params: {message}")


def read_chains(path):
    header = None
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            missing = [name for name in COLUMNS if name not in header]
            if missing:
                fail(f"{path}: no column {' '.join(missing)} in the header")
            continue
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
        row = dict(zip(header, fields))
        try:
            chain = int(row["chain"])
            row["position"] = int(row["position"])
        except ValueError:
            fail(f"{path}:{number}: chain and position must be integers")
        if row["kind"] not in ("port", "flop", "lockup") or row["inverted"] not in ("0", "1"):
            fail(f"{path}:{number}: unknown kind {row['kind']} or inversion {row['inverted']}")
        chains.setdefault(chain, []).append(row)
    if header is None:
        fail(f"{path} holds no header")
    return chains


def chain_figures(chain, rows):
    rows.sort(key=lambda row: row["position"])
    if [row["position"] for row in rows] != list(range(len(rows))):
        fail(f"chain {chain}: positions are not 0 to {len(rows) - 1} without gaps")
    first, last = rows[0], rows[-1]
    if (first["kind"], first["instance"]) != ("port", f"scan_in[{chain}]"):
        fail(f"chain {chain} does not start at scan_in[{chain}]")
    if (last["kind"], last["instance"]) != ("port", f"scan_out[{chain}]"):
        fail(f"chain {chain} does not end at scan_out[{chain}]")
    if any(row["kind"] == "port" for row in rows[1:-1]):
        fail(f"chain {chain} has a port between its ends")
    flops = sum(row["kind"] == "flop" for row in rows)
    if flops == 0:
        fail(f"chain {chain} holds no flop")
    lockups = sum(row["kind"] == "lockup" for row in rows)
    return flops, lockups, int(last["inverted"])


def main():
    parser = argparse.ArgumentParser(description="Chain lengths and scan_out inversions for the scan shift testbench.")
    parser.add_argument("chains", help="chain list written by the scan stitch stage")
    parser.add_argument("-o", "--output", required=True, help="SystemVerilog include to write")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    count = len(chains)
    if sorted(chains) != list(range(count)):
        fail(f"chain numbers are not 0 to {count - 1}: {sorted(chains)}")
    figures = [chain_figures(chain, chains[chain]) for chain in range(count)]

    lengths = ", ".join(str(flops) for flops, _, _ in figures)
    lockups = ", ".join(str(latches) for _, latches, _ in figures)
    inverted = ", ".join(f"1'b{bit}" for _, _, bit in figures)
    Path(args.output).write_text(
        f"// Written by tests/scan/chain_params.py from {args.chains}.\n"
        f"localparam int CHAIN_COUNT = {count};\n"
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n"
        f"localparam int CHAIN_LOCKUPS [CHAIN_COUNT] = '{{{lockups}}};\n"
        f"localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{{{inverted}}};\n")

    shortest = min(flops for flops, _, _ in figures)
    longest = max(flops for flops, _, _ in figures)
    print(f"{count} chains of {shortest} to {longest} flops, "
          f"{sum(flops for flops, _, _ in figures)} flops and {sum(latches for _, latches, _ in figures)} lockup latches")


if __name__ == "__main__":
    main()
