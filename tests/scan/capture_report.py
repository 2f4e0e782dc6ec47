#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict
from pathlib import Path

CLASSES = ("wmask_in", "raddr_in", "waddr_in", "ren_in", "wen_in", "addr_in", "we_in", "ce_in")

# The exit-leaf search gives leaf 31 both for an all-zero bitvector and for
# one with only bit 0 set, so bit 0 of each 32-bit half of a bank word never
# reaches a register, and synthesis dropped its bypass term.
UNOBSERVABLE = {("wmask_in", 0), ("wmask_in", 32)}


def fail(message):
    sys.exit(f"capture report: {message}")


def read_table(path, columns=None):
    if not Path(path).is_file():
        fail(f"no file {path}")
    lines = [line.split("\t") for line in Path(path).read_text().splitlines() if line.strip()]
    if columns:
        bad = [number for number, row in enumerate(lines, 1) if len(row) != columns]
        if bad:
            fail(f"{path}:{bad[0]}: {len(lines[bad[0] - 1])} fields, {columns} expected")
    return lines


def share(found, total):
    return f"{found}/{total} ({100.0 * found / total:.1f} %)" if total else "-"


def main():
    parser = argparse.ArgumentParser(description="Coverage tables and the list of undetected faults of the capture grading.")
    parser.add_argument("--faults", required=True)
    parser.add_argument("--grade", required=True, help="fast grading result of the netlist testbench")
    parser.add_argument("--observed", required=True, help="macro input values observed in the RTL run")
    parser.add_argument("--full", help="verdicts of the full shift-out runs of the sample")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    rows = read_table(args.faults, 10)
    header, rows = rows[0], rows[1:]
    faults = [dict(zip(header, row)) for row in rows]
    grade = read_table(args.grade, 2)
    if [int(row[0]) for row in grade] != list(range(len(faults))):
        fail(f"{args.grade} does not hold one line for each of the {len(faults)} faults")
    for fault, (_, pattern) in zip(faults, grade):
        fault["found"] = pattern
    problems = []

    # RTL OBSERVATION OF THE PATTERNS
    observed = read_table(args.observed, 4)
    unseen = [(row[0], int(row[1]), value) for row in observed for value in (0, 1) if row[2 + value] == "-"]
    known = [item for item in unseen if (item[0].split()[1], item[1]) in UNOBSERVABLE and item[0].startswith("bank")]
    other = [item for item in unseen if item not in known]
    lines = [f"RTL: {2 * len(observed) - len(unseen)} of {2 * len(observed)} macro input values observed, "
             f"{len(known)} not observable (bank word bits 0 and 32), {len(other)} missed by the patterns"]
    problems += [f"RTL: {name} bit {bit} at {value} is never observed" for name, bit, value in other]

    # COVERAGE
    pins = [fault for fault in faults if fault["site"] == "pin"]
    branches = [fault for fault in faults if fault["site"] == "branch"]
    found = lambda group: sum(fault["found"] != "-" for fault in group)
    by_class = defaultdict(list)
    by_macro = defaultdict(list)
    for fault in pins:
        by_class[fault["pin"]].append(fault)
        by_macro[fault["macro"]].append(fault)
    lines.append(f"pin faults: {share(found(pins), len(pins))} detected; branch faults: "
                 f"{share(found(branches), len(branches))} detected")
    lines.append("")
    lines.append("class\tpin faults\tdetected\ton nets with other loads\tdetected there\tbranch faults\tdetected")
    for name in CLASSES:
        group = by_class.get(name, [])
        shared = [fault for fault in group if fault["net loads"] == "shared"]
        branch = [fault for fault in branches if fault["pin"] == name]
        lines.append(f"{name}\t{len(group)}\t{share(found(group), len(group))}\t{len(shared)}\t"
                     f"{share(found(shared), len(shared))}\t{len(branch)}\t{share(found(branch), len(branch))}")
    lines.append("")
    lines.append("macro\tpin faults\tdetected")
    for name in sorted(by_macro):
        lines.append(f"{name}\t{len(by_macro[name])}\t{share(found(by_macro[name]), len(by_macro[name]))}")

    # UNDETECTED PIN FAULTS
    branch_of = defaultdict(list)
    for fault in branches:
        branch_of[(fault["macro"], fault["pin"], fault["bit"])].append(fault)
    undetected = []
    reasons = defaultdict(int)
    for fault in pins:
        if fault["found"] != "-":
            continue
        upstream = branch_of.get((fault["macro"], fault["pin"], fault["bit"]), [])
        if fault["net loads"] == "shared":
            category = reason = "unexplained: the net has other loads"
            problems.append(f"fault {fault['fault']} ({fault['macro']} {fault['pin']}[{fault['bit']}]) is not detected")
        elif (fault["pin"], int(fault["bit"])) in UNOBSERVABLE:
            category = "bank word bit 0 or 32, net to the macro alone"
            reason = "bank word bit 0 or 32, which the exit-leaf search ignores; the net feeds the macro alone"
        elif upstream and all(item["found"] != "-" for item in upstream):
            category = f"net to the macro alone from {fault['driver'].split('_')[0]}, branch net detected"
            reason = f"the net feeds the macro alone from {fault['driver']}; the bypass reads {upstream[0]['net']}, " \
                     f"whose faults are detected"
        else:
            category = f"net to the macro alone from {fault['driver'].split('_')[0]}"
            reason = f"the net feeds the macro alone from {fault['driver']}"
        reasons[category] += 1
        undetected.append(f"{fault['fault']}\t{fault['macro']}\t{fault['pin']}\t{fault['bit']}\t{fault['stuck']}\t"
                          f"{fault['net']}\t{reason}")
    undetected_branch = [fault for fault in branches if fault["found"] == "-"]
    problems += [f"branch fault {fault['fault']} on {fault['net']} is not detected" for fault in undetected_branch]
    lines.append("")
    lines.append("undetected pin faults\tcount")
    lines += [f"{reason}\t{count}" for reason, count in sorted(reasons.items())]

    # FULL SHIFT-OUT SAMPLE
    if args.full:
        verdicts = read_table(args.full, 4)
        agree = 0
        for number, verdict, mismatches, _ in verdicts:
            fast = faults[int(number)]["found"] != "-"
            if fast == (verdict == "detected"):
                agree += 1
            else:
                problems.append(f"fault {number}: the full run says {verdict}, the fast grading "
                                f"{'detected' if fast else 'not detected'}")
        detected = sum(verdict == "detected" for _, verdict, _, _ in verdicts)
        lines.append("")
        lines.append(f"full shift-out sample: {len(verdicts)} faults, {detected} detected, "
                     f"{agree} verdicts agree with the fast grading")

    out = Path(args.out)
    (out / "coverage.txt").write_text("\n".join(lines) + "\n")
    (out / "undetected.txt").write_text("fault\tmacro\tpin\tbit\tstuck\tnet\treason\n" + "\n".join(undetected) + "\n")
    for line in lines[:2] + (lines[-1:] if args.full else []):
        print(line)
    for problem in problems[:20]:
        print(problem)
    if problems:
        fail(f"{len(problems)} problems, see above")


if __name__ == "__main__":
    main()
