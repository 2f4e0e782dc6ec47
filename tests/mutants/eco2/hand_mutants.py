#!/usr/bin/env python3
import argparse
import concurrent.futures
import filecmp
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HEADER = "# deliberate test bug: "
RUNS = "# runs: "
RUN_TIMEOUT_S = 1800


class Bad(Exception):
    pass


def read_mutant(path):
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith(HEADER) or len(lines[0]) == len(HEADER):
        raise Bad(f"{path}: the first line is not '{HEADER}...'")
    runs = [line[len(RUNS):] for line in lines[:5] if line.startswith(RUNS)]
    if len(runs) != 1:
        raise Bad(f"{path}: no single '{RUNS}' line among the first lines")
    plusargs = [" ".join(run.split()) for run in runs[0].split(";")]
    if not plusargs or any(not run.startswith("+test=") for run in plusargs):
        raise Bad(f"{path}: runs must be plusarg sets that begin with +test=, separated by ';'")
    return {"name": path.stem, "patch": path, "bug": lines[0][len(HEADER):], "runs": plusargs}


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# ARGUED SURVIVORS
# The rows of the list table under the heading "Argued survivors" of the record,
# a mutant name in double back quotes in the first column of each row.
def read_argued(record):
    lines = Path(record).read_text().splitlines()
    start = None
    for i in range(len(lines) - 1):
        if lines[i].strip() == "Argued survivors" and re.fullmatch(r"-{3,}", lines[i + 1].strip()):
            start = i + 2
    if start is None:
        raise Bad(f"{record}: no section 'Argued survivors'")
    rows = []
    for i in range(start, len(lines)):
        if i + 1 < len(lines) and lines[i].strip() and re.fullmatch(r"[-=~]{3,}", lines[i + 1].strip()):
            break
        match = re.match(r"\s*\* - (.*)$", lines[i])
        if match:
            rows.append(match.group(1).strip())
    if not rows or rows[0] != "Mutant":
        raise Bad(f"{record}: the argued survivors table must start with the header row 'Mutant'")
    names = []
    for row in rows[1:]:
        match = re.fullmatch(r"``([\w.-]+)``", row)
        if not match:
            raise Bad(f"{record}: cannot read the argued survivor row '{row}'")
        names.append(match.group(1))
    return names


# SOURCES
def write_design(design, root, src, plusargs, out):
    data = json.loads(Path(design).read_text())
    prefix = root.rstrip("/") + "/"

    def move(path):
        if not path.startswith(prefix):
            raise Bad(f"{design}: {path} is not under {prefix}")
        return str(src) + "/" + path[len(prefix):]

    data["files"] = [move(path) for path in data["files"]]
    data["bench"]["files"] = [move(path) for path in data["bench"]["files"]]
    data["bench"]["plusargs"] = list(plusargs)
    Path(out).write_text(json.dumps(data, indent=2) + "\n")


def prepare(base, work, patch):
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    src = work / "src"
    shutil.copytree(base, src, symlinks=True)
    if patch is None:
        return src
    with open(patch) as stream:
        result = subprocess.run(["patch", "-p1", "--batch", "--quiet", "-d", str(src)], stdin=stream,
                                capture_output=True, text=True)
    if result.returncode != 0:
        raise Bad(f"{patch}: does not apply to the patched sources\n{result.stdout}{result.stderr}")
    leftovers = [str(path) for path in src.rglob("*") if path.suffix in (".orig", ".rej")]
    if leftovers:
        raise Bad(f"{patch}: applies only with an offset or fuzz: {' '.join(leftovers)}")
    if not changed(base, src):
        raise Bad(f"{patch}: changes nothing")
    return src


def changed(left, right):
    compare = filecmp.dircmp(left, right)
    if compare.left_only or compare.right_only or compare.funny_files:
        return True
    _, mismatch, errors = filecmp.cmpfiles(left, right, compare.common_files, shallow=False)
    if mismatch or errors:
        return True
    return any(changed(Path(left) / sub, Path(right) / sub) for sub in compare.common_dirs)


# BUILD AND RUNS
def make_env():
    env = dict(os.environ)
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES"):
        env.pop(name, None)
    return env


def judge(args, name, patch, runs):
    start = time.time()
    work = Path(args.work) / name
    src = prepare(Path(args.base), work, patch)
    design = work / "design.json"
    write_design(args.design, args.root, src, runs, design)
    models = " ".join(f"{src}/{model}" for model in args.models.split())
    common = [f"DESIGN_JSON={design}", f"SIM_DIR={work}/sim", f"SIM_MODELS={models}", "SIM_JOBS=1"]
    make = ["make", "-f", "Makefile", "--no-print-directory"]
    with open(work / "build.log", "w") as log:
        built = subprocess.run(make + ["bench-build"] + common, stdout=log, stderr=subprocess.STDOUT,
                               env=make_env())
    if built.returncode != 0:
        raise Bad(f"{name}: does not build, see {work}/build.log")
    try:
        with open(work / "bench.txt", "w") as log:
            subprocess.run(make + ["bench"] + common, stdout=log, stderr=subprocess.STDOUT, env=make_env(),
                           timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise Bad(f"{name}: the runs took longer than {RUN_TIMEOUT_S} s")
    text = (work / "bench.txt").read_text()
    summary = re.search(r"^(\d+) passed, (\d+) failed, \d+ ms of runs$", text, re.M)
    passed = re.findall(r"^pass  (\S+)", text, re.M)
    failed = re.findall(r"^FAIL  (\S+)", text, re.M)
    expected = sorted(run_name(run) for run in runs)
    if not summary or sorted(passed + failed) != expected or int(summary.group(1)) != len(passed) \
            or int(summary.group(2)) != len(failed):
        raise Bad(f"{name}: cannot read the results of its runs, see {work}/bench.txt")
    evidence = ""
    for run in failed:
        log = work / "sim" / "runs" / f"{run}.log"
        for line in log.read_text(errors="replace").splitlines() if log.exists() else []:
            if "ERROR" in line or "%Error" in line:
                evidence = f"{run}: {line.strip()}"
                break
        if evidence:
            break
    return {"name": name, "caught": failed, "runs": expected, "evidence": evidence,
            "seconds": round(time.time() - start)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--root", required=True, help="folder of the sources in the design file")
    parser.add_argument("--write-design", metavar="OUT", help="only write a design file for --src and --runs")
    parser.add_argument("--src")
    parser.add_argument("--runs", help="plusarg sets separated by ';'")
    parser.add_argument("--patches")
    parser.add_argument("--base", help="patched sources that each mutant copies")
    parser.add_argument("--models", help="simulation models, relative to the sources")
    parser.add_argument("--record")
    parser.add_argument("--work")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    needed = ("src", "runs") if args.write_design else ("patches", "base", "models", "record", "work")
    missing = [f"--{name}" for name in needed if not getattr(args, name)]
    if missing:
        parser.error("missing " + " ".join(missing))

    try:
        if args.write_design:
            write_design(args.design, args.root, args.src, [" ".join(run.split()) for run in args.runs.split(";")],
                         args.write_design)
            return 0
        paths = sorted(Path(args.patches).glob("*.patch"))
        if not paths:
            raise Bad(f"{args.patches}: no mutant patches")
        if not Path(args.base, "patched").exists():
            raise Bad(f"{args.base}: the patched sources are missing")
        mutants = [read_mutant(path) for path in paths]
        argued = read_argued(args.record)
        names = {mutant["name"] for mutant in mutants}
        unknown = [name for name in argued if name not in names]
        if unknown:
            raise Bad(f"{args.record}: argued survivors that are no mutant: {' '.join(unknown)}")

        # every patch must apply before anything is built
        for mutant in mutants:
            prepare(Path(args.base), Path(args.work) / "check" / mutant["name"], mutant["patch"])
        shutil.rmtree(Path(args.work) / "check")

        union = []
        for mutant in mutants:
            union += [run for run in mutant["runs"] if run not in union]
        jobs = [("baseline", None, union)] + [(m["name"], m["patch"], m["runs"]) for m in mutants]
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {name: pool.submit(judge, args, name, patch, runs) for name, patch, runs in jobs}
            try:
                results = {name: future.result() for name, future in futures.items()}
            except (Bad, OSError):
                for future in futures.values():
                    future.cancel()
                raise
    except (Bad, OSError) as error:
        print(f"[hand mutants] FAIL: {error}")
        return 1

    lines = []
    problems = []
    baseline = results["baseline"]
    if baseline["caught"]:
        problems.append(f"the unmutated sources fail {' '.join(baseline['caught'])}: {baseline['evidence']}")
    lines.append(f"baseline  {'FAIL' if baseline['caught'] else 'pass'}  {len(baseline['runs'])} runs  "
                 f"{baseline['seconds']} s")
    for mutant in mutants:
        result = results[mutant["name"]]
        if result["caught"]:
            verdict = "caught by " + " ".join(result["caught"])
            if mutant["name"] in argued:
                problems.append(f"{mutant['name']} is argued as a survivor but was caught")
        elif mutant["name"] in argued:
            verdict = "survived, argued in the record"
        else:
            verdict = "SURVIVED"
            problems.append(f"{mutant['name']} survived {' '.join(result['runs'])} and is not argued")
        lines.append(f"{mutant['name']}  {verdict}  ({len(result['runs'])} runs, {result['seconds']} s)")
        if result["evidence"]:
            lines.append(f"    {result['evidence'][:220]}")
    caught = sum(1 for mutant in mutants if results[mutant["name"]]["caught"])
    lines.append(f"{caught} of {len(mutants)} mutants caught, {len(mutants) - caught} survived, "
                 f"{len(argued)} argued")
    for problem in problems:
        lines.append(f"FAIL: {problem}")
    Path(args.work, "report.txt").write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"[hand mutants] {line}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
