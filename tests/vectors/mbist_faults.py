#!/usr/bin/env python3
import argparse
import hashlib
import random
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scan"))
from capture_full import cut, driver_spans, read_faults  # noqa: E402

MACROS = (["fs_e0", "fs_e1", "fs_o0", "fs_o1", "lv_e0", "lv_e1", "lv_o0", "lv_o1"]
          + [f"bank_e{k}" for k in range(8)] + [f"bank_o{k}" for k in range(8)])
NUMBER = {name: number for number, name in enumerate(MACROS)}
STATUS_BITS = 48
SHOWN_MISMATCHES = 20

SUMMARY = re.compile(r"^replay: (\d+) tck cycles, (\d+) compared, (\d+) mismatches", re.M)
MISMATCH = re.compile(r"^mismatch in tck cycle (\d+): tdo is (\S+), expected (\S+)$", re.M)
VERDICT = re.compile(r"^VECTORS (?:PASS|FAIL)$", re.M)
MODEL_ERROR = re.compile(r"^.*March element.*$", re.M)
STATUS_TITLE = re.compile(r"^MBIST_STATUS (while|after) (all \d+ macros|macro \d+).*: done 0x([0-9A-F]+), fail 0$")

# Undetected faults whose cause is known from the March elements and the
# macro wrappers, by pin, stuck value and whether the net has other loads.
# Any other undetected fault is listed without a reason.
REASONS = {
    ("wen_in", 1, "alone"): "redundant: the write clock is gated by the enable before the last buffer, "
                            "so a 1 at the pin adds no write edge",
    ("we_in", 1, "alone"): "up to release 1.1 a read drives the word it expects as write data, so the "
                           "word does not change; from release 1.2 a read drives the complement, and a "
                           "miss has no known reason",
    ("we_in", 1, "shared"): "the net also holds the store's compare off (a store compares only while "
                            "mem_we is 0), so no read is compared; capture detects it",
    ("ce_in", 1, "shared"): "the enable at 1 only adds reads between the March operations, which change no "
                            "word and whose data no compare takes; capture detects it",
    ("ren_in", 1, "shared"): "the enable at 1 only adds reads between the March operations, which change no "
                             "row and whose data no compare takes; capture detects it",
}


def fail(message):
    sys.exit(f"mbist faults: {message}")


def pin_class(fault):
    if fault["pin"] == "wmask_in" and int(fault["bit"]) in (0, 32):
        return "wmask_in bits 0, 32"
    return fault["pin"]


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


# STATUS READS
# Each MBIST_STATUS section of the vector file ends with its DR scan: 48
# shift cycles, the last with tms at 1, then Update-DR and Run-Test/Idle.
# The tms values and the expected bits are checked against the section title,
# so that a changed file layout stops the grading instead of mapping the
# wrong cycles.
def status_reads(path, macro):
    sections = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            sections.append((line[1:].strip(), []))
        elif line.strip() and sections:
            sections[-1][1].append(tuple(int(field) for field in line.split()))
    reads = {}
    for title, vectors in sections:
        match = STATUS_TITLE.match(title)
        if not match:
            continue
        when, test, done = match.groups()
        if not test.startswith("all ") and test != f"macro {macro}":
            fail(f"{path}: section '{title}' is not a test of macro {macro}")
        scan = vectors[-STATUS_BITS - 2:]
        if len(scan) != STATUS_BITS + 2 or [tms for _, tms, *_ in scan] != [0] * (STATUS_BITS - 1) + [1, 1, 0]:
            fail(f"{path}: section '{title}' does not end with a scan of {STATUS_BITS} bits")
        expected = int(done, 16)
        for bit, (cycle, _, _, tdo, mask) in enumerate(scan[:STATUS_BITS]):
            if mask != 1 or tdo != (expected >> bit & 1 if bit < 24 else 0):
                fail(f"{path}: cycle {cycle} does not hold status bit {bit} of '{title}'")
            reads[cycle] = ("single" if test.startswith("macro") else "all", when, bit)
    if len(reads) != 4 * STATUS_BITS:
        fail(f"{path}: {len(reads) // STATUS_BITS} status reads found, 4 expected")
    return reads


# ONE REPLAY
# The verdict comes from the testbench lines alone. The macro models also
# check the March sequence at their pins and report a departure as an error,
# which changes the exit code but is no tester result, so it is only counted.
def replay(args, command, netlist, vectors, folder):
    # The fault-free runs read the file list itself, because the simulator's
    # cache is not reused for a copy of the list in another folder.
    folder.mkdir(parents=True, exist_ok=True)
    listing = Path(args.files)
    if str(netlist) != args.netlist:
        listing = folder / "run.f"
        listing.write_text("\n".join(str(netlist) if line == args.netlist else line for line in args.file_lines) + "\n")
    command = shlex.split(command.format(files=listing)) + [
        f"+vectors={vectors}", f"+clk_period_ns={args.clk_ns}", f"+tck_period_ns={args.tck_ns}"] + args.plusargs
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        (folder / "run.log").write_text(f"timed out after {args.timeout} s\n")
        return {"error": f"timed out after {args.timeout} s", "seconds": time.time() - start}
    output = result.stdout + result.stderr
    (folder / "run.log").write_text(output)
    outcome = {"seconds": time.time() - start, "exit": result.returncode}

    summary = SUMMARY.findall(result.stdout)
    verdicts = VERDICT.findall(result.stdout)
    model_errors = MODEL_ERROR.findall(output)
    shown = [(int(cycle), tdo, expected) for cycle, tdo, expected in MISMATCH.findall(result.stdout)]
    if len(summary) != 1 or len(verdicts) != 1:
        outcome["error"] = f"no verdict (exit {result.returncode})"
        return outcome
    mismatches = int(summary[0][2])
    passed = verdicts[0] == "VECTORS PASS"
    if passed != (mismatches == 0) or len(shown) != min(mismatches, SHOWN_MISMATCHES):
        outcome["error"] = f"{verdicts[0]} with {mismatches} mismatches and {len(shown)} shown"
    elif result.returncode != (0 if passed and not model_errors else 1):
        outcome["error"] = f"exit {result.returncode} with {verdicts[0]} and {len(model_errors)} model messages"
    outcome.update(mismatches=mismatches, shown=shown, model_errors=model_errors)
    return outcome


# VERDICT
# A fault is detected when a status read shows the fail bit of its macro set,
# or a done bit of a tested macro clear. A mismatch anywhere else cannot come
# from one macro pin and stops the grading.
def verdict(outcome, reads, macro):
    if "error" in outcome:
        return "error", outcome["error"]
    detections = []
    for cycle, tdo, expected in outcome["shown"]:
        place = reads.get(cycle)
        if place is None:
            return "error", f"mismatch in cycle {cycle} outside the status reads"
        test, when, bit = place
        if bit >= 24 and bit - 24 == macro:
            detections.append((cycle, f"fail {macro}", test, when, tdo))
        elif bit < 24 and expected == "1" and (bit == macro or test == "all"):
            detections.append((cycle, f"done {bit}", test, when, tdo))
        else:
            return "error", f"mismatch in cycle {cycle} at status bit {bit}, not of macro {macro}"
    if not detections:
        return "not detected", ""
    cycle, what, test, when, _ = detections[0]
    value = "1" if any(tdo in ("0", "1") for *_, tdo in detections) else "x"
    tests = "+".join(sorted({test for _, _, test, _, _ in detections}, reverse=True))
    return "detected", f"{what} in cycle {cycle} ({when}, {tests}), tdo {value}"


def run_fault(args, text, spans, fault, reads):
    macro = NUMBER[fault["macro"]]
    folder = Path(args.work) / f"fault{fault['fault']}"
    netlist = folder / "netlist.v"
    folder.mkdir(parents=True, exist_ok=True)
    netlist.write_text(cut(text, spans[fault["net"]], fault["net"], fault["stuck"]))
    outcome = replay(args, args.sim, netlist, args.vectors.format(macro=macro), folder)
    result, detail = verdict(outcome, reads[macro], macro)
    if result != "error":
        netlist.unlink()
        (folder / "run.f").unlink()
    return {"fault": fault, "verdict": result, "detail": detail, "seconds": outcome["seconds"],
            "model_errors": len(outcome.get("model_errors", []))}


def select(faults, captured, choice, seed):
    if choice == "all":
        return sorted(faults)
    if choice == "captured":
        return sorted(captured)
    if choice.startswith("@"):
        choice = ",".join(Path(choice[1:]).read_text().split())
    if choice != "sample":
        numbers = list(dict.fromkeys(int(number) for number in choice.split(",") if number))
        missing = [number for number in numbers if number not in faults and number not in captured]
        if missing:
            fail(f"faults {' '.join(map(str, missing))} are neither on the list nor pin faults that capture detects")
        return numbers
    # One bit of every pin class of every macro, with every stuck value the
    # list holds for that bit.
    rng = random.Random(seed)
    groups = defaultdict(lambda: defaultdict(list))
    for number, fault in faults.items():
        groups[(fault["macro"], pin_class(fault))][fault["bit"]].append(number)
    chosen = []
    for key in sorted(groups):
        bits = groups[key]
        chosen += bits[rng.choice(sorted(bits, key=int))]
    return sorted(chosen)


def share(detected, total):
    return f"{detected}/{total} ({100.0 * detected / total:.1f} %)" if total else "-"


def table(rows, key):
    counts = defaultdict(lambda: [0, 0])
    for row in rows:
        counts[key(row)][0] += 1
        counts[key(row)][1] += row["verdict"] == "detected"
    return counts


def reason(fault):
    return REASONS.get((fault["pin"], int(fault["stuck"]), fault["net loads"]), "no reason known")


def report(rows, controls, good, args, list_faults, capture_pins, capture_detected, seconds):
    captured_rows = [row for row in rows if int(row["fault"]["fault"]) not in list_faults]
    rows_of_list = [row for row in rows if int(row["fault"]["fault"]) in list_faults]
    lines = [f"netlist {args.netlist} sha256 {args.netlist_sha}",
             f"faults of the list graded: {len(rows_of_list)} of {len(list_faults)} ({args.faults})",
             f"pin faults that capture detects graded: {len(captured_rows)} of {capture_detected}",
             f"plusargs of every replay: {' '.join(args.plusargs) or 'none'}",
             f"fault-free replays: {len(good)} vector files, all VECTORS PASS with 0 mismatches", ""]
    for row in controls:
        fault = row["fault"]
        expected = "missed" if row["expect"] == "missed" else "detected"
        lines.append(f"control fault {fault['fault']} ({fault['macro']} {fault['pin']}[{fault['bit']}] stuck at "
                     f"{fault['stuck']}, net {fault['net loads']}, detected by capture, must be {expected}): "
                     f"{row['verdict']}{', ' + row['detail'] if row['detail'] else ''}")
    lines += ["", "class\tfaults\tdetected\tthrough x only"]
    for name, (total, detected) in sorted(table(rows, lambda row: pin_class(row["fault"])).items()):
        x_only = sum(1 for row in rows if pin_class(row["fault"]) == name and row["detail"].endswith("tdo x"))
        lines.append(f"{name}\t{total}\t{share(detected, total)}\t{x_only}")
    lines += ["", "stuck\tfaults\tdetected"]
    for name, (total, detected) in sorted(table(rows, lambda row: row["fault"]["stuck"]).items()):
        lines.append(f"{name}\t{total}\t{share(detected, total)}")
    lines += ["", "macro\tfaults\tdetected"]
    for name, (total, detected) in sorted(table(rows, lambda row: NUMBER[row["fault"]["macro"]]).items()):
        lines.append(f"{MACROS[name]}\t{total}\t{share(detected, total)}")
    detected = sum(row["verdict"] == "detected" for row in rows_of_list)
    lines.append("")
    if rows_of_list:
        lines.append(f"memory test: {share(detected, len(rows_of_list))} of the graded faults of the list detected")
    if captured_rows:
        hits = sum(row["verdict"] == "detected" for row in captured_rows)
        lines.append(f"memory test: {share(hits, len(captured_rows))} of the graded pin faults that capture detects "
                     f"detected, {len(captured_rows) - hits} detected by capture only")
    if len(rows_of_list) == len(list_faults):
        lines.append(f"capture or memory test: {share(capture_detected + detected, capture_pins)} pin faults detected "
                     f"({capture_detected} by capture, {detected} more by the memory test)")
    elif rows_of_list:
        # Each pin class and stuck value is scaled on its own, because the
        # sample takes far more of the small classes.
        group = lambda fault: (pin_class(fault), fault["stuck"])
        sizes = defaultdict(int)
        for fault in list_faults.values():
            sizes[group(fault)] += 1
        counts = table(rows_of_list, lambda row: group(row["fault"]))
        if set(counts) != set(sizes):
            lines.append("capture or memory test: no estimate, the faults graded leave out some classes")
        else:
            estimate = capture_detected + sum(sizes[key] * hits / total for key, (total, hits) in counts.items())
            lines.append(f"capture or memory test, scaled from the sample by class and stuck value: about "
                         f"{estimate:.0f} of {capture_pins} pin faults ({100.0 * estimate / capture_pins:.1f} %)")
    lines += ["", "undetected\tmacro\tpin\tbit\tstuck\tnet\tcapture\treason"]
    for row in rows:
        if row["verdict"] != "detected":
            fault = row["fault"]
            capture = "missed" if int(fault["fault"]) in list_faults else "detected"
            lines.append(f"{fault['fault']}\t{fault['macro']}\t{fault['pin']}\t{fault['bit']}\t{fault['stuck']}\t"
                         f"{fault['net']}\t{capture}\t{reason(fault)}")
    runs = [row["seconds"] for row in rows]
    lines += ["", f"{len(rows)} fault replays, {sum(runs) / len(runs):.1f} s each on average, "
                  f"{max(runs):.1f} s at most, {seconds:.0f} s wall with {args.jobs} jobs"]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Grade the memory test on macro pin faults, one netlist copy a fault.")
    parser.add_argument("--sim", required=True, help="simulator command of a fault run, {files} for its file list")
    parser.add_argument("--sim-good", required=True,
                        help="simulator command of the fault-free runs, {files} for the file list")
    parser.add_argument("--files", required=True, help="file list of the fault-free replay")
    parser.add_argument("--netlist", required=True, help="netlist path as the file list names it")
    parser.add_argument("--list", required=True, help="faults that capture does not detect")
    parser.add_argument("--capture-faults", required=True, help="fault list of the capture run")
    parser.add_argument("--capture-grade", required=True, help="fault grading of the capture run")
    parser.add_argument("--capture-inputs", required=True, help="sha256 of the capture run's netlist, first line")
    parser.add_argument("--vectors", required=True, help="vector file of one macro, with {macro} for its number")
    parser.add_argument("--clk-ns", type=float, default=0.7092)
    parser.add_argument("--tck-ns", type=float, default=10.0)
    parser.add_argument("--faults", default="sample",
                        help="sample, all (the list), captured (pin faults that capture detects), fault numbers "
                             "separated by commas, or @FILE with fault numbers")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--control", default="",
                        help="capture fault numbers that must be detected; a number written N:missed must be missed")
    parser.add_argument("--control-missed", default="", help="capture fault numbers that must be missed")
    parser.add_argument("--plusargs", default="", help="plusargs added to every replay, fault-free ones included")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds a replay")
    parser.add_argument("--work", required=True)
    parser.add_argument("-o", "--output", required=True, help="folder of grade.txt and summary.txt")
    args = parser.parse_args()
    args.plusargs = shlex.split(args.plusargs)
    if any(not plusarg.startswith("+") for plusarg in args.plusargs):
        fail(f"--plusargs '{' '.join(args.plusargs)}' holds more than plusargs")
    start = time.time()

    # INPUTS
    args.netlist_sha = sha256(args.netlist)
    capture_sha = Path(args.capture_inputs).read_text().split()[0]
    if capture_sha != args.netlist_sha:
        fail(f"the capture run graded netlist {capture_sha[:12]}, this is {args.netlist_sha[:12]}")
    args.file_lines = Path(args.files).read_text().splitlines()
    if args.netlist not in args.file_lines:
        fail(f"{args.files} does not name {args.netlist}")
    list_faults = read_faults(args.list)
    capture_faults = read_faults(args.capture_faults)
    grade = dict(line.split("\t")[:2] for line in Path(args.capture_grade).read_text().splitlines() if line)
    pins = [number for number, fault in capture_faults.items() if fault["site"] == "pin"]
    missed = {number for number in pins if grade.get(str(number)) == "-"}
    if set(list_faults) != missed:
        fail(f"the list holds {len(list_faults)} faults, the capture grading leaves {len(missed)} pin faults undetected")
    for number, fault in list_faults.items():
        if fault["net"] != capture_faults[number]["net"] or fault["macro"] not in NUMBER:
            fail(f"fault {number} differs from the capture fault list")
    # CONTROLS
    # The make target passes one list, so a control that the memory test must
    # miss can also be given there as N:missed.
    expect = {}
    for entry in [("", item) for item in args.control.split(",")] + \
                 [("missed", item) for item in args.control_missed.split(",")]:
        kind, item = entry[0], entry[1].strip()
        if not item:
            continue
        number, _, suffix = item.partition(":")
        if suffix not in ("", "missed") or not number.isdigit():
            fail(f"control '{item}' is not a fault number, nor one followed by :missed")
        kind = kind or ("missed" if suffix else "detected")
        if expect.setdefault(int(number), kind) != kind:
            fail(f"control fault {number} is declared both detected and missed")
    controls = list(expect)
    for number in controls:
        if number not in capture_faults or grade.get(str(number)) in (None, "-"):
            fail(f"control fault {number} is not a fault that capture detects")

    captured = {number for number in pins if number not in missed}
    chosen = [capture_faults[number] for number in select(list_faults, captured, args.faults, args.seed)]
    numbers = [int(fault["fault"]) for fault in chosen]
    planted = chosen + [capture_faults[number] for number in controls if number not in numbers]
    macros = sorted({NUMBER[fault["macro"]] for fault in planted})
    reads = {macro: status_reads(args.vectors.format(macro=macro), macro) for macro in macros}
    text = Path(args.netlist).read_text()
    spans = driver_spans(text, {fault["net"] for fault in planted})
    listed = sum(number in list_faults for number in numbers)
    print(f"{listed} of {len(list_faults)} listed faults, {len(chosen) - listed} faults that capture detects and "
          f"{len(controls)} control faults on {len(macros)} macros, netlist sha256 {args.netlist_sha[:12]}", flush=True)

    # FAULT-FREE REPLAYS
    work = Path(args.work)
    good = []
    for macro in macros:
        outcome = replay(args, args.sim_good, Path(args.netlist), args.vectors.format(macro=macro),
                         work / f"good{macro}")
        if "error" in outcome or outcome["mismatches"] or outcome["model_errors"]:
            fail(f"the fault-free replay of macro {macro} did not pass: "
                 f"{outcome.get('error') or outcome.get('model_errors') or 'mismatches'}, see {work}/good{macro}")
        good.append(macro)
    print(f"fault-free replays: {len(good)} vector files passed", flush=True)

    # FAULT REPLAYS
    # A control that is also graded is planted once.
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda fault: run_fault(args, text, spans, fault, reads), planted))
    by_number = {int(row["fault"]["fault"]): row for row in results}
    rows = results[:len(chosen)]
    control_rows = [dict(by_number[number], expect=expect[number]) for number in controls]
    extra_rows = results[len(chosen):]

    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    (output / "grade.txt").write_text(
        "fault\tmacro\tpin\tbit\tstuck\tnet\tverdict\tfirst detection\tmodel messages\tseconds\n"
        + "".join(f"{row['fault']['fault']}\t{row['fault']['macro']}\t{row['fault']['pin']}\t{row['fault']['bit']}\t"
                  f"{row['fault']['stuck']}\t{row['fault']['net']}\t{row['verdict']}\t{row['detail']}\t"
                  f"{row['model_errors']}\t{row['seconds']:.1f}\n" for row in rows + extra_rows))
    errors = [row for row in results if row["verdict"] == "error"]
    if errors:
        for row in errors[:10]:
            print(f"fault {row['fault']['fault']}: {row['detail']}, see {work}/fault{row['fault']['fault']}")
        fail(f"{len(errors)} replays without a valid verdict")
    # The summary is written before a control fails the grading, so that the
    # verdicts of a failing run can be read.
    wrong = [f"control fault {row['fault']['fault']} must be {row['expect']}, it was {row['verdict']}"
             for row in control_rows if (row["verdict"] == "detected") != (row["expect"] == "detected")]
    capture_detected = len(pins) - len(missed)
    lines = report(rows, control_rows, good, args, list_faults, len(pins), capture_detected, time.time() - start)
    lines += [f"FAIL: {message}" for message in wrong]
    (output / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line))
    if wrong:
        fail("; ".join(wrong))


if __name__ == "__main__":
    main()
