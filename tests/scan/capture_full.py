#!/usr/bin/env python3
import argparse
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from capture_faults import CONNECTION, INSTANCE, OUTPUTS, sv_name

SUMMARY = re.compile(r"^scan capture: .* (\d+) mismatches$", re.M)


def fail(message):
    sys.exit(f"capture full: {message}")


def read_faults(path):
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    return {int(row[0]): dict(zip(header, row)) for row in (line.split("\t") for line in lines[1:])}


# NETLIST CUT
# The driver of the faulty net is moved to a new dangling wire and the net is
# tied to the stuck value, in a copy of the netlist. This plants the same
# fault as the force of the fast grading, by another means.
def driver_spans(text, nets):
    spans = {}
    for match in INSTANCE.finditer(text):
        for connection in CONNECTION.finditer(match.group(3)):
            pin, expression = connection.groups()
            if pin in OUTPUTS and expression.strip() in nets:
                offset = match.start(3)
                spans[expression.strip()] = (pin, offset + connection.start(), offset + connection.end())
    missing = set(nets) - set(spans)
    if missing:
        fail(f"no driver found for {' '.join(sorted(missing))}")
    return spans


def cut(text, span, net, value):
    pin, start, end = span
    header = text.index(");") + 2
    tail = text.rindex("endmodule")
    return (text[:header] + "\n wire capture_cut;" + text[header:start] + f".{pin}(capture_cut)" + text[end:tail]
            + f" assign {sv_name(net)} = 1'b{value};\nendmodule\n")


def run_one(args, text, spans, faults, number):
    fault = faults[number]
    folder = Path(args.work) / f"fault{number}"
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / "netlist.v"
    netlist.write_text(cut(text, spans[fault["net"]], fault["net"], fault["stuck"]))
    files = Path(args.files).read_text().splitlines()
    if args.netlist not in files:
        fail(f"{args.files} does not name {args.netlist}")
    files = [str(netlist) if line == args.netlist else line for line in files]
    (folder / "run.f").write_text("\n".join(files) + "\n")
    command = shlex.split(args.sim) + ["-f", str(folder / "run.f"), f"+patterns={args.patterns}",
                                       f"+expected={args.expected}", "--threads", "1", "--build-threads", "1",
                                       "--cache", str(folder / "cache")]
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    (folder / "run.log").write_text(result.stdout + result.stderr)
    summary = SUMMARY.search(result.stdout)
    last = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")][-1:]
    if not summary or not last or last[0] not in ("CAPTURE PASS", "CAPTURE FAIL"):
        return number, "error", 0, time.time() - start
    mismatches = int(summary.group(1))
    if (mismatches > 0) != (last[0] == "CAPTURE FAIL"):
        return number, "error", mismatches, time.time() - start
    netlist.unlink()
    shutil.rmtree(folder / "cache", ignore_errors=True)
    return number, "detected" if mismatches else "not detected", mismatches, time.time() - start


def main():
    parser = argparse.ArgumentParser(description="Full shift-out runs of sampled faults, each on a cut copy of the netlist.")
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--files", required=True, help="file list of the good netlist run")
    parser.add_argument("--netlist", required=True, help="netlist path as the file list names it")
    parser.add_argument("--faults", required=True)
    parser.add_argument("--sample", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--expected", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    faults = read_faults(args.faults)
    sample = [int(line) for line in Path(args.sample).read_text().split()]
    if not sample:
        fail(f"{args.sample} names no fault")
    text = Path(args.netlist).read_text()
    spans = driver_spans(text, {faults[number]["net"] for number in sample})
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda number: run_one(args, text, spans, faults, number), sample))
    Path(args.output).write_text("".join(f"{number}\t{verdict}\t{mismatches}\t{seconds:.0f}\n"
                                         for number, verdict, mismatches, seconds in results))
    errors = [number for number, verdict, _, _ in results if verdict == "error"]
    print(f"full runs: {len(results)} faults, {sum(v == 'detected' for _, v, _, _ in results)} detected, "
          f"{len(errors)} runs without a result")
    if errors:
        fail(f"no result for faults {' '.join(map(str, errors))}, see {args.work}")


if __name__ == "__main__":
    main()
