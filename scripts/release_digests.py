#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import io
import os
import re
import shutil
import struct
import subprocess
import sys
import tarfile

LAYOUT_FILES = ("final.def", "final.v", "final.gds")
MODES = ("func", "shift", "capture", "mbist")

# RELEASES
# 1.2 holds the four layouts that release shipped (1.0, 1.1, the 1.2 base,
# 1.2) and the mode SDC of 1.0 and 1.2. 1.3, the 1.5 GHz grade, reads its
# own func and mbist files and the grade's settings. 1.4, the eight-document
# derivative, reads its own four mode files and the derivative's settings.
RELEASES = {
    "1.2": {"layouts": ("levee_rnk", "eco1", "spares", "eco2"), "sdc_layouts": ("levee_rnk", "eco2"),
            "mode_files": {}, "environment": {}},
    "1.3": {"layouts": ("grade",), "sdc_layouts": ("grade",),
            "mode_files": {"func": "func_1500.sdc", "mbist": "mbist_1500.sdc"},
            "environment": {"LEVEE_GRADE": "1500"}},
    "1.4": {"layouts": ("d8",), "sdc_layouts": ("d8",),
            "mode_files": {mode: f"{mode}_d8.sdc" for mode in MODES},
            "environment": {"LEVEE_PART": "d8"}},
}
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SDC_SCRIPT = os.path.join(REPOSITORY, "scripts", "write_mode_sdc.tcl")
DIGEST_LINE = re.compile(r"^(\S+)\s+(file|gds-undated|sdc)\s+([0-9a-f]{64})$")

METHODS = """\
# file         SHA-256 of the file as written
# gds-undated  SHA-256 of the GDS stream with the date words of every BGNLIB and BGNSTR record hashed as zeros
# sdc          SHA-256 of the mode's SDC as the timing tool writes it from the final DEF and SPEF, undated, library cell derates sorted
"""

# GDS RECORD TYPES
BGNLIB = 0x0102
BGNSTR = 0x0502


class Failure(Exception):
    pass


# DIGESTS
def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The stream writer stamps the library and every cell with the time of the
# run, in the twelve date words of each BGNLIB and BGNSTR record. Those words
# are hashed as zeros and every other byte as written, so two streams of one
# layout give one digest.
def gds_digest(path):
    with open(path, "rb") as stream:
        data = stream.read()
    view = memoryview(data)
    digest = hashlib.sha256()
    start = position = 0
    stamps = 0
    while position < len(data):
        if len(data) - position < 4:
            raise Failure(f"{path}: truncated record at byte {position}")
        length, kind = struct.unpack_from(">HH", data, position)
        if length == 0 and not any(view[position:]):
            break                                           # padding after ENDLIB
        if length < 4 or length % 2 or position + length > len(data):
            raise Failure(f"{path}: bad record length {length} at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            digest.update(view[start:position + 4])
            digest.update(bytes(length - 4))
            start = position + length
            stamps += 1
        position += length
    if not stamps:
        raise Failure(f"{path}: no BGNLIB record, not a GDS stream")
    digest.update(view[start:])
    return digest.hexdigest()


def layout_digest(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    if path.endswith(".gds"):
        return gds_digest(path)
    return file_digest(path)


def sdc_digest(release, name, layout_dir, mode, checkout, work):
    output = os.path.abspath(os.path.join(work, f"{name}.{mode}.sdc"))
    mode_file = release["mode_files"].get(mode, f"{mode}.sdc")
    log = output[:-len(".sdc")] + ".log"
    if os.path.exists(output):
        os.remove(output)
    if "FLOW_HOME" not in os.environ:
        raise Failure("SDC not written: FLOW_HOME names no platform folder")
    environment = {key: value for key, value in os.environ.items() if key not in ("LEVEE_GRADE", "LEVEE_PART")}
    environment.update(release["environment"],
                       STAGE_DIR=os.path.abspath(layout_dir),
                       SDC_SETTINGS=os.path.join(checkout, "flow", "settings.tcl"),
                       SDC_MODE_FILE=os.path.join(checkout, "constraints", mode_file),
                       SDC_DEF=os.path.abspath(os.path.join(layout_dir, "final.def")),
                       SDC_SPEF=os.path.abspath(os.path.join(layout_dir, "final.spef")),
                       SDC_OUT=output)
    try:
        with open(log, "w") as stream:
            result = subprocess.run(["openroad", "-no_init", "-exit", SDC_SCRIPT], env=environment,
                                    stdin=subprocess.DEVNULL, stdout=stream, stderr=subprocess.STDOUT)
    except OSError as error:
        raise Failure(f"SDC not written: {error}")
    if result.returncode != 0 or not os.path.isfile(output) or os.path.getsize(output) == 0:
        raise Failure(f"SDC not written (exit {result.returncode}), see {log}")
    return file_digest(output)


# MEASUREMENT
# Every entry runs in the pool, so that no more than jobs processes are busy
# at once. The SDC sessions go first, because each takes about a minute and a
# half against a few seconds for a file.
def measure(release, layouts, checkout, work, part, jobs):
    os.makedirs(work, exist_ok=True)
    tasks = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        if part in ("all", "sdc"):
            for name in release["sdc_layouts"]:
                for mode in MODES:
                    tasks[f"{name}/{mode}.sdc"] = ("sdc", pool.submit(sdc_digest, release, name, layouts[name], mode,
                                                                      checkout, work))
        if part in ("all", "layout"):
            for name in release["layouts"]:
                for file_name in LAYOUT_FILES:
                    method = "gds-undated" if file_name.endswith(".gds") else "file"
                    path = os.path.join(layouts[name], file_name)
                    tasks[f"{name}/{file_name}"] = (method, pool.submit(layout_digest, path))
    measured = {}
    for entry, (method, future) in tasks.items():
        try:
            measured[entry] = (method, future.result(), None)
        except (Failure, OSError) as error:
            measured[entry] = (method, None, str(error))
    return measured


def in_part(entry, part):
    return part == "all" or (part == "sdc") == entry.endswith(".sdc")


# CHECKOUTS
def export_commit(commit, work):
    short = subprocess.run(["git", "-C", REPOSITORY, "rev-parse", "--short=7", f"{commit}^{{commit}}"],
                           check=True, capture_output=True, text=True).stdout.strip()
    folder = os.path.abspath(os.path.join(work, f"checkout_{short}"))
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    archive = subprocess.run(["git", "-C", REPOSITORY, "archive", short, "constraints", "flow"],
                             check=True, capture_output=True).stdout
    with tarfile.open(fileobj=io.BytesIO(archive)) as tar:
        tar.extractall(folder, filter="data")
    return short, folder


def layout_folders(release, root, overrides):
    layouts = {name: os.path.join(root, name) for name in release["layouts"]}
    for item in overrides:
        name, _, folder = item.partition("=")
        if name not in layouts or not folder:
            raise SystemExit(f"release_digests: --layout takes NAME=FOLDER with NAME one of {', '.join(layouts)}")
        layouts[name] = folder
    return layouts


# WRITE
def write(arguments):
    release = RELEASES[arguments.release]
    commit, checkout = export_commit(arguments.commit, arguments.work)
    layouts = layout_folders(release, arguments.root, arguments.layout)
    measured = measure(release, layouts, checkout, arguments.work, "all", arguments.jobs)
    errors = [f"FAIL {entry}: {error}" for entry, (_, _, error) in measured.items() if error]
    if errors:
        print("\n".join(errors))
        print(f"release digests: nothing written, {len(errors)} entries failed")
        return 1
    width = max(len(entry) for entry in measured)
    lines = [f"# Generated by make release-digests DIGESTS_BUILD={arguments.root} (scripts/release_digests.py write) "
             f"from commit {commit} and the build in {arguments.root}. Do not edit.",
             f"# release {arguments.release}",
             METHODS.rstrip("\n")]
    lines += [f"{entry:<{width}}  {method:<11}  {digest}" for entry, (method, digest, _) in measured.items()]
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"release digests: {len(measured)} entries written to {arguments.output}")
    return 0


# CHECK
def read_committed(path, release_name):
    committed = {}
    problems = []
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        return committed, [f"FAIL {path}: {error}"]
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("# release ") and line.split()[2] != release_name:
            problems.append(f"FAIL {path} line {number}: holds release {line.split()[2]}, not {release_name}")
        if not line.strip() or line.startswith("#"):
            continue
        match = DIGEST_LINE.match(line)
        if not match:
            problems.append(f"FAIL {path} line {number} unparsed: {line}")
            continue
        entry, method, digest = match.groups()
        if entry in committed:
            problems.append(f"FAIL {path} line {number}: {entry} listed twice")
        committed[entry] = (method, digest)
    if not committed:
        problems.append(f"FAIL {path}: no digests")
    return committed, problems


def check(arguments):
    release = RELEASES[arguments.release]
    committed, problems = read_committed(arguments.digests, arguments.release)
    layouts = layout_folders(release, arguments.root, arguments.layout)
    checkout = os.path.abspath(arguments.checkout)
    measured = measure(release, layouts, checkout, arguments.work, arguments.part, arguments.jobs)
    passed = 0
    failed = len(problems)
    for line in problems:
        print(line)
    for entry in sorted(set(measured) | {entry for entry in committed if in_part(entry, arguments.part)}):
        if entry not in measured:
            verdict = f"FAIL {entry}: committed but not measured"
        elif entry not in committed:
            verdict = f"FAIL {entry}: no committed digest"
        else:
            method, digest, error = measured[entry]
            committed_method, committed_digest = committed[entry]
            if error:
                verdict = f"FAIL {entry}: {error}"
            elif method != committed_method:
                verdict = f"FAIL {entry}: committed as {committed_method}, measured as {method}"
            elif digest != committed_digest:
                verdict = f"FAIL {entry}: committed {committed_digest}, now {digest}"
            else:
                verdict = f"PASS {entry}"
        print(verdict)
        if verdict.startswith("PASS"):
            passed += 1
        else:
            failed += 1
    print(f"release digests: {passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


def main():
    parser = argparse.ArgumentParser(description="Digests of the released layouts and mode constraints.")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("write", "check"):
        command = commands.add_parser(name)
        command.add_argument("--root", default="build", help="folder that holds the four layout folders")
        command.add_argument("--layout", action="append", default=[], metavar="NAME=FOLDER",
                             help="folder of one layout in place of ROOT/NAME")
        command.add_argument("--work", default="build/digests", help="folder for the written SDC and their logs")
        command.add_argument("--jobs", type=int, default=2)
        command.add_argument("--release", choices=sorted(RELEASES), default="1.2",
                             help="release whose layouts and mode SDC are hashed")
    commands.choices["write"].add_argument("--commit", required=True,
                                           help="commit whose constraints and settings write the SDC")
    commands.choices["write"].add_argument("--output", required=True)
    commands.choices["check"].add_argument("--digests", required=True)
    commands.choices["check"].add_argument("--checkout", default=REPOSITORY,
                                           help="folder whose constraints and flow/settings.tcl write the SDC")
    commands.choices["check"].add_argument("--part", choices=("all", "layout", "sdc"), default="all")
    arguments = parser.parse_args()
    return write(arguments) if arguments.command == "write" else check(arguments)


if __name__ == "__main__":
    sys.exit(main())
