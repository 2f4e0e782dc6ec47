#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

# TAP
IR_IDCODE = 0x1
IR_MBIST_CTRL = 0x8
IR_MBIST_STATUS = 0x9
IR_CAPTURE = 0b0001
IDCODE = 0x14C5_2001   # release 1.0, the default without --idcode or --idcode-from
IDCODE_BITS = 32
CTRL_BITS = 8
STATUS_BITS = 48
START = 0x20
ALL_SELECT = 24
MACROS = 24
LENGTH_MARKER = 0xA5

# MEMORY TEST LENGTH
# One operation a core cycle. March C- takes 10 operations a word, and the
# bitvector macros add two masked-write elements of two operations each. The
# two engines run side by side, so a test lasts as long as its longest engine.
STORE_MACROS = range(0, 8)
STORE_WORDS = 256
BANK_WORDS = 128
MARCH_OPERATIONS = 10
MASK_OPERATIONS = 4
START_CYCLES = 8       # start synchronizer to the first operation, with the register stages
TAIL_CYCLES = 24       # last compare to the done bits
STATUS_SYNC_TCK = 3    # done synchronizer in the TAP and the Capture-DR edge

# Without a trst_n pulse the TAP state is unknown until five tck edges with
# tms at 1 have passed, so tdo means nothing in those cycles.
RESET_CYCLES = 5

# BANKS AT FEWER DOCUMENTS
# A design of fewer than 16 documents a batch has DOCS / 2 banks in each lane.
# The status slots of the banks it leaves out read done 1 and fail 0 at all
# times, and the test of all macros selects only those that exist.
BANK_SLOTS = 8


def present_macros(docs):
    banks = docs // 2
    return [macro for macro in range(MACROS)
            if macro in STORE_MACROS or (macro - len(STORE_MACROS)) % BANK_SLOTS < banks]


def fail(message):
    sys.exit(f"make_vectors: {message}")


# IDCODE OF THE RTL
# The TAP holds it as one 32-bit localparam. Exactly one file of the list
# must define it, so that a list of the wrong release stops the run.
IDCODE_PARAMETER = re.compile(r"localparam\s+logic\s*\[31:0\]\s*IDCODE\s*=\s*32'h([0-9A-Fa-f_]+)\s*;")


def idcode_from(paths):
    found = []
    for path in paths:
        if not Path(path).is_file():
            fail(f"no RTL file {path}")
        found += [(path, int(value.replace("_", ""), 16))
                  for value in IDCODE_PARAMETER.findall(Path(path).read_text())]
    if len(found) != 1:
        fail(f"{len(found)} IDCODE parameters in {' '.join(paths)}, exactly 1 expected")
    return found[0]


def parse_idcode(text):
    try:
        return int(text.replace("_", ""), 0)
    except ValueError:
        fail(f"IDCODE {text} is not a number")


def test_core_cycles(select, present):
    macros = present if select >= MACROS else [select]
    store = any(macro in STORE_MACROS for macro in macros)
    bank = any(macro not in STORE_MACROS for macro in macros)
    operations = max(STORE_WORDS * MARCH_OPERATIONS if store else 0,
                     BANK_WORDS * (MARCH_OPERATIONS + MASK_OPERATIONS) if bank else 0)
    return START_CYCLES + operations + TAIL_CYCLES


class Vectors:
    def __init__(self):
        self.lines = []
        self.cycle = 0

    def section(self, text):
        self.lines.append(text)

    def clock(self, tms, tdi=0, tdo=0, mask=1):
        self.lines.append((tms, tdi, tdo if mask else 0, mask))
        self.cycle += 1

    def move(self, *modes):
        for tms in modes:
            self.clock(tms)

    def idle(self, cycles):
        for _ in range(cycles):
            self.clock(0)

    def tap_reset(self):
        for _ in range(RESET_CYCLES):
            self.clock(1, mask=0)
        self.move(0)

    # Run-Test/Idle to Run-Test/Idle
    def shift(self, length, data_in, expected):
        for bit in range(length):
            self.clock(int(bit == length - 1), (data_in >> bit) & 1, (expected >> bit) & 1)
        self.move(1, 0)

    def ir(self, code):
        self.move(1, 1, 0, 0)
        self.shift(4, code, IR_CAPTURE)

    def dr(self, length, data_in, expected):
        self.move(1, 0, 0)
        self.shift(length, data_in, expected)

    def write(self, path, header):
        cycle = 0
        with open(path, "w") as out:
            for line in header:
                out.write(f"# {line}\n" if line else "#\n")
            for line in self.lines:
                if isinstance(line, str):
                    out.write(f"# {line}\n")
                    continue
                tms, tdi, tdo, mask = line
                out.write(f"{cycle} {tms} {tdi} {tdo} {mask}\n")
                cycle += 1


def wait_cycles(select, present, spent_tck, ratio, margin):
    """tck cycles to stay in Run-Test/Idle so that the status capture comes after the done bits."""
    core = test_core_cycles(select, present)
    needed = math.ceil(core * (1 + margin) / ratio) + STATUS_SYNC_TCK
    return max(needed - spent_tck, 0), core


def all_name(present):
    return f"all {len(present)} macros"


def memory_test(vectors, select, present, previous_select, done_before, ratio, margin):
    mask = sum(1 << macro for macro in present) if select >= MACROS else 1 << select
    name = all_name(present) if select >= MACROS else f"macro {select}"

    vectors.section(f"memory test of {name}: MBIST_CTRL = 0x{START | select:02X}, capture shows select {previous_select}")
    vectors.ir(IR_MBIST_CTRL)
    vectors.dr(CTRL_BITS, START | select, previous_select)
    update = vectors.cycle - 1

    # Right after the start the done bits of the tested macros read 0, which
    # shows that the start reached the core.
    vectors.section(f"MBIST_STATUS while {name} run: done 0x{done_before & ~mask:06X}, fail 0")
    vectors.ir(IR_MBIST_STATUS)
    vectors.dr(STATUS_BITS, 0, done_before & ~mask)

    # The Capture-DR edge of the next status read is the third cycle after the wait.
    spent = vectors.cycle + 2 - update
    wait, core = wait_cycles(select, present, spent, ratio, margin)
    vectors.section(f"wait {wait} tck cycles in Run-Test/Idle for a test of {core} core cycles")
    vectors.idle(wait)

    done = done_before | mask
    vectors.section(f"MBIST_STATUS after {name}: done 0x{done:06X}, fail 0")
    capture = vectors.cycle + 2
    vectors.dr(STATUS_BITS, 0, done)
    return done, {"select": select, "update": update, "capture": capture, "core": core}


def main():
    parser = argparse.ArgumentParser(description="TAP and memory-test vectors of Levee-RNK, one line a tck cycle.")
    parser.add_argument("-o", "--output", required=True, help="vector file to write")
    parser.add_argument("--macro", type=int, default=14, help="macro of the single-macro test, 0 to 23")
    parser.add_argument("--ratio", type=float, default=1.0,
                        help="lowest clk to tck frequency ratio that the waits must cover")
    parser.add_argument("--margin", type=float, default=0.05, help="share added to the test length in the waits")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--idcode", help=f"expected IDCODE, 0x{IDCODE:08X} by default")
    source.add_argument("--idcode-from", nargs="+", metavar="RTL", help="RTL files, one of which defines the TAP IDCODE")
    parser.add_argument("--docs", type=int, default=16, help="documents a batch of the design, DOCS of its top")
    args = parser.parse_args()
    if not 0 <= args.macro < MACROS:
        fail(f"macro {args.macro} is not 0 to {MACROS - 1}")
    if args.docs % 2 or not 2 <= args.docs <= 16:
        fail(f"{args.docs} documents a batch, an even number from 2 to 16 expected")
    present = present_macros(args.docs)
    absent = [macro for macro in range(MACROS) if macro not in present]
    if args.macro in absent:
        fail(f"macro {args.macro} is not built at {args.docs} documents a batch")
    if args.ratio <= 0 or args.margin < 0:
        fail("the ratio must be above 0 and the margin at least 0")
    idcode, origin = IDCODE, "default"
    if args.idcode:
        idcode, origin = parse_idcode(args.idcode), "--idcode"
    elif args.idcode_from:
        origin, idcode = idcode_from(args.idcode_from)
    # IEEE 1149.1 fixes bit 0 of an IDCODE at 1.
    if not 0 <= idcode < 1 << IDCODE_BITS or not idcode & 1:
        fail(f"IDCODE 0x{idcode:X} is not 32 bits with bit 0 set")

    vectors = Vectors()
    vectors.section("TAP reset by tms, tdo masked while the TAP state may be unknown")
    vectors.tap_reset()

    # The marker shifted in first comes out behind the 32 IDCODE bits, which shows the length.
    vectors.section(f"IDCODE 0x{idcode:08X} as the reset instruction, 8 more bits show the register length")
    vectors.dr(IDCODE_BITS + 8, LENGTH_MARKER, idcode | (LENGTH_MARKER << IDCODE_BITS))

    done = sum(1 << macro for macro in absent)
    done, single = memory_test(vectors, args.macro, present, 0, done, args.ratio, args.margin)
    done, every = memory_test(vectors, ALL_SELECT, present, args.macro, done, args.ratio, args.margin)

    vectors.section("IDCODE by IR, then TAP reset")
    vectors.ir(IR_IDCODE)
    vectors.dr(IDCODE_BITS, 0, idcode)
    vectors.tap_reset()

    total = vectors.cycle
    compared = sum(1 for line in vectors.lines if not isinstance(line, str) and line[3])
    header = [
        "Levee-RNK TAP and memory-test vectors, written by tests/vectors/make_vectors.py",
        f"macro {args.macro}, waits for clk/tck frequency ratios from {args.ratio:g} (with {args.margin:.0%} margin)"
        f" to below {TAIL_CYCLES}",
        "",
        "One line a tck cycle: cycle tms tdi tdo mask",
        "  cycle  tck cycle number from 0",
        "  tms    applied at the falling edge of tck that opens the cycle",
        "  tdi    applied with tms",
        "  tdo    expected at the rising edge of tck that follows, 0 where mask is 0",
        "  mask   1 where tdo is compared",
        "Lines that begin with # are comments.",
        "",
        "Before cycle 0: test_mode 0, scan_en 0, scan_in 0, the stream valids and rr_in_valid 0,",
        "clk, rr_clk and tck running, rst_n, rr_rst_n and trst_n asserted together and released",
        "in that order, trst_n while tck is low and tms is 1. trst_n then stays 1 and tck runs",
        "without a stop to the last cycle.",
        "",
    ]
    if absent:
        header += [f"{args.docs} documents a batch: macros {' '.join(map(str, absent))} are not built, and their",
                   "status slots read done 1 and fail 0.", ""]
    header += [
        f"{total} tck cycles, {compared} compared.",
        f"Memory test of macro {args.macro}: start at Update-DR in cycle {single['update']}, status capture in"
        f" cycle {single['capture']}.",
        f"Memory test of {all_name(present)}: start at Update-DR in cycle {every['update']}, status capture in"
        f" cycle {every['capture']}.",
        "",
    ]
    vectors.write(args.output, header)

    print(f"IDCODE 0x{idcode:08X} ({origin})")
    for test in (single, every):
        name = all_name(present) if test["select"] >= MACROS else f"macro {test['select']}"
        print(f"{name}: update at cycle {test['update']}, status capture at cycle {test['capture']}, "
              f"{test['capture'] - test['update']} tck cycles for a test of {test['core']} core cycles")
    print(f"{total} tck cycles, {compared} compared, written to {args.output}")


if __name__ == "__main__":
    main()
