#!/usr/bin/env python3
import argparse
import random
import re
from pathlib import Path

from chain_params import chain_figures, fail, read_chains

# Primary inputs applied for the capture, most significant first. The
# testbenches unpack the input word in exactly this order.
INPUTS = (("rr_in_data", 32), ("rr_in_sof", 1), ("rr_in_valid", 1), ("score_ready", 1), ("feat_valid", 1),
          ("feat_data", 128), ("lv_valid", 1), ("lv_data", 64), ("mdl_valid", 1), ("mdl_data", 128))
INPUT_BITS = sum(width for _, width in INPUTS)

SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
INDEXED = re.compile(r"^(.*)\[(\d+)\]$")

REGFILE_PORTS = (("wmask_in", "mem_wmask", 64), ("raddr_in", "mem_raddr", 7), ("waddr_in", "mem_waddr", 7),
                 ("ren_in", "mem_ren", 1), ("wen_in", "mem_wen", 1))
SRAM_PORTS = (("addr_in", "mem_addr", 8), ("we_in", "mem_we", 1), ("ce_in", "mem_ce", 1))
MACRO_SLOTS = 24
STORES = 8
BANK_SLOTS = 8


class Design:
    """Macro wrappers and widths of the slice at a given number of documents a batch."""

    def __init__(self, docs):
        if docs % 2 or not 2 <= docs <= 16:
            fail(f"{docs} documents a batch, an even number from 2 to 16 expected")
        self.docs = docs
        self.banks = docs // 2
        self.pairs = (self.banks + 1) // 2
        self.wrappers = ([f"u_core.u_fs_{name}" for name in ("e0", "e1", "o0", "o1")]
                         + [f"u_core.u_lv_{name}" for name in ("e0", "e1", "o0", "o1")]
                         + [f"u_core.g_bank_{lane}[{k}].u_bank" for lane in "eo" for k in range(self.banks)])
        # memory-test select slots: the stores, then banks E0 to E7 and O0 to O7
        self.present = [slot < STORES or (slot - STORES) % BANK_SLOTS < self.banks for slot in range(MACRO_SLOTS)]


def macro_name(wrapper):
    """Short macro name: fs_e0, lv_o1, bank_e3 and so on."""
    match = re.search(r"g_bank_([eo])\[(\d)\]", wrapper)
    if match:
        return f"bank_{match.group(1)}{match.group(2)}"
    # a store macro may sit in a generate block of its wrapper (g_wide, g_narrow)
    match = re.search(r"\bu_((?:fs|lv)_[eo][01])\b", wrapper)
    return match.group(1) if match else wrapper.split(".u_")[-1]


def register_of(instance):
    """RTL variable and bit of a chain flop, from the name synthesis kept."""
    name = SUFFIX.sub("", instance).replace("\\[", "[").replace("\\]", "]")
    match = INDEXED.match(name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


class Pattern:
    def __init__(self, name, flops, index, rng):
        self.name = name
        self.index = index
        self.state = [rng.getrandbits(1) for _ in flops]
        self.inputs = {port: rng.getrandbits(width) for port, width in INPUTS}

    def flop(self, variable, bit, width):
        key = (variable, bit) if (variable, bit) in self.index else (variable, None)
        if key not in self.index or (key[1] is None and width > 1):
            fail(f"pattern {self.name}: {variable}[{bit}] is not a chain flop")
        return self.index[key]

    def set(self, variable, value, width=1, offset=0):
        for bit in range(width):
            self.state[self.flop(variable, offset + bit, width)] = (value >> bit) & 1

    def get(self, variable, width=1, offset=0):
        return sum(self.state[self.flop(variable, offset + bit, width)] << bit for bit in range(width))


# CONSTRAINTS OF EVERY PATTERN
# The memory test must not start, because the TAP's start select has no reset
# and would bring an X into the core. The comparators must not compare, because
# the macro read data is unknown. The datapath must be out of reset.
def common(pattern, number, design):
    pattern.set("u_mbist.ack_q", pattern.get("u_mbist.start_q"))
    for wrapper in design.wrappers:
        pattern.set(f"{wrapper}.compare_q", 0)
    pattern.set("u_mbist.running", 0)
    select_macros(pattern, design, 0)

    # bank read data reaches leaf_e and leaf_o through the exit-leaf search
    extract = "u_core.u_extract"
    pattern.set(f"{extract}.stage_valid", 1, offset=2)
    pattern.set(f"{extract}.stage_valid", 1, offset=3)
    pattern.set(f"{extract}.stage_step", 0, 2, offset=8)
    step3 = pattern.get(f"{extract}.stage_step", 2, offset=16)
    for lane in "eo":
        pattern.set(f"{extract}.touched_{lane}", (1 << design.pairs) - 1, design.pairs)
        for doc in range(design.docs):
            pattern.set(f"{extract}.leaf_{lane}", step3, 2, offset=5 * doc + 3)

    # feature store read data reaches the bins, half the groups from each buffer
    even = sum(1 << pair for pair in range(0, design.pairs, 2))
    select = even if number % 2 == 0 else even ^ ((1 << design.pairs) - 1)
    for lane in "eo":
        pattern.set(f"u_core.u_compare_{lane}.stage_select", select, design.pairs)


# A select slot whose bank the design leaves out has no flop in a netlist,
# but in case one is kept it is loaded with 0.
def select_macros(pattern, design, value):
    for slot, present in enumerate(design.present):
        if present:
            pattern.set("u_mbist.bist_sel", value, offset=slot)
        elif ("u_mbist.bist_sel", slot) in pattern.index:
            pattern.set("u_mbist.bist_sel", 0, offset=slot)


# BANK WORDS
# With every document failing, the bypass word of a bank is
# fail_data ^ fail_mask ^ control, the control bits repeating every 16 bits.
# Choosing fail_data to cancel the control word makes the whole word 0, so a
# flip of any bit from 1 to 31 of either half moves the exit leaf.
def bank_control(control):
    return sum(((control >> (bit % 16)) & 1) << bit for bit in range(32))


def bank_zero(pattern, design, control, mask):
    for lane in "eo":
        compare = f"u_core.u_compare_{lane}"
        for doc in range(design.docs):
            pattern.set(f"{compare}.bin", pattern.get(f"{compare}.bin", 8, 8 * doc) | 0x01, 8, 8 * doc)
        for pair in range(design.pairs):
            word = control[lane][pair]
            pattern.set(f"{compare}.pair_threshold", 0, 8, 8 * pair)
            pattern.set(f"{compare}.pair_valid", (word >> 1) & 1, offset=pair)
            pattern.set(f"{compare}.pair_row", word >> 9, 7, 7 * pair)
            pattern.set(f"u_core.u_extract.read_{lane}", word & 1, offset=pair)
            pattern.set(f"u_core.u_extract.read_{lane}_row", (word >> 2) & 0x7F, 7, 7 * pair)
            pattern.set(f"{compare}.pair_fail_mask", mask[lane][pair], 32, 32 * pair)
            pattern.set(f"{compare}.pair_fail_data", mask[lane][pair] ^ bank_control(word), 32, 32 * pair)


def bank_memory_test(pattern, design, address, read, write, data_code, mask_code):
    select_macros(pattern, design, 1)
    march = "u_mbist.u_march_rf"
    pattern.set(f"{march}.op_addr", address, 7)
    pattern.set(f"{march}.op_read", read)
    pattern.set(f"{march}.op_write", write)
    pattern.set(f"{march}.op_wpat", data_code, 2)
    pattern.set(f"{march}.op_mpat", mask_code, 2)
    march = "u_mbist.u_march_ram"
    pattern.set(f"{march}.op_addr", address | (address << 7), 8)
    pattern.set(f"{march}.op_read", read)
    pattern.set(f"{march}.op_write", write)
    pattern.set(f"{march}.op_wpat", data_code, 2)


# STORE PORTS
# The feature stores are written by buffer, then read by buffer. Each leaf
# mode writes one store and leaves the others idle, so every enable takes both
# values where its store is observed. The address registers of pattern n + 5
# are the complement of those of pattern n.
def feature_ports(pattern, mode, rows):
    loader = "u_core.u_feature_loader"
    ingest = "u_core.u_ingest"
    reading = mode >= 2
    pattern.set(f"{loader}.write_valid", int(not reading))
    pattern.set(f"{loader}.write_buffer", mode % 2)
    pattern.set(f"{loader}.front", mode % 2)
    pattern.set(f"{ingest}.lane_e_valid", int(reading))
    pattern.set(f"{ingest}.lane_o_valid", int(reading))
    pattern.set(f"{loader}.write_row", rows[0], 8)
    pattern.set(f"{ingest}.lane_e_node", rows[1], 8)
    pattern.set(f"{ingest}.lane_o_node", rows[2], 8)


def leaf_ports(pattern, half, lane, rows):
    loader = "u_core.u_leaf_loader"
    extract = "u_core.u_extract"
    pattern.set(f"{extract}.block_half", half)
    pattern.set(f"{extract}.leaf_read", 0)
    pattern.set(f"{loader}.write_valid", 1)
    pattern.set(f"{loader}.write_half", half)
    pattern.set(f"{loader}.write_lane", lane)
    pattern.set(f"{loader}.write_row", rows[0], 8)
    pattern.set(f"{extract}.leaf_read_row", rows[1], 8)


def build(flops, index, seed, design, count):
    rng = random.Random(seed)
    patterns = []
    random_words = lambda bits: {lane: [rng.getrandbits(bits) for _ in range(design.pairs)] for lane in "eo"}
    rows = [[rng.getrandbits(8) for _ in range(3)] for _ in range(5)]
    controls = [random_words(16) for _ in range(2)]
    masks = [random_words(32) for _ in range(2)]
    flat = lambda value: {lane: [value] * design.pairs for lane in "eo"}

    # Each group of ten holds the five kinds, plain and then inverted, with
    # states and inputs drawn afresh.
    for number in range(count):
        base, inverse = number % 5, number % 10 >= 5
        pattern = Pattern(f"p{number}", flops, index, rng)
        common(pattern, number, design)
        complement = (lambda value, bits: value ^ ((1 << bits) - 1)) if inverse else (lambda value, bits: value)
        store_rows = [complement(row, 8) for row in rows[base]]

        if base == 0:
            bank_zero(pattern, design, flat(0xFFFF if inverse else 0), flat(0xFFFFFFFF if inverse else 0))
        elif base in (1, 3):
            pick = base // 2
            control = {lane: [complement(word, 16) for word in controls[pick][lane]] for lane in "eo"}
            mask = {lane: [complement(word, 32) for word in masks[pick][lane]] for lane in "eo"}
            bank_zero(pattern, design, control, mask)

        if base == 4:
            # the memory-test side of every macro mux, zeros then ones
            if inverse:
                bank_memory_test(pattern, design, 0x7F, 1, 1, 0, 1)
            else:
                bank_memory_test(pattern, design, 0, 0, 0, 0, 0)
            pattern.set("u_core.u_extract.block_half", number % 2)
        else:
            feature_ports(pattern, base, store_rows)
            leaf_ports(pattern, base % 2, base // 2 % 2, store_rows)
        patterns.append(pattern)
    return patterns


def main():
    parser = argparse.ArgumentParser(description="Scan capture patterns and the testbench includes they need.")
    parser.add_argument("chains", help="chain list written by the scan stitch stage")
    parser.add_argument("-o", "--out", required=True, help="folder for the pattern file and the includes")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--docs", type=int, default=16, help="documents a batch of the design, DOCS of its top")
    parser.add_argument("--patterns", type=int, default=10, help="number of patterns, a multiple of 10 up to 60")
    args = parser.parse_args()
    if args.patterns % 10 or not 10 <= args.patterns <= 60:
        fail(f"{args.patterns} patterns, a multiple of 10 from 10 to 60 expected")
    design = Design(args.docs)

    chains = read_chains(args.chains)
    count = len(chains)
    if sorted(chains) != list(range(count)):
        fail(f"chain numbers are not 0 to {count - 1}: {sorted(chains)}")

    # FLOP ORDER
    # Flops are numbered chain by chain from scan_in, which is the order of
    # every state word in the files below.
    flops = []
    starts, lengths, out_inverted = [], [], []
    for chain in range(count):
        chain_figures(chain, chains[chain])
        starts.append(len(flops))
        members = [row for row in chains[chain] if row["kind"] == "flop"]
        flops += [(chain, row["instance"], int(row["inverted"])) for row in members]
        lengths.append(len(members))
        out_inverted.append(int(chains[chain][-1]["inverted"]))

    index = {}
    for number, (_, instance, _) in enumerate(flops):
        key = register_of(instance)
        if key in index:
            fail(f"{instance} and another flop both claim {key[0]}[{key[1]}]")
        index[key] = number

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    total = len(flops)

    # NETLIST BENCH INCLUDE
    inverted = "".join(str(bit) for _, _, bit in reversed(flops))
    out_bits = ", ".join(f"1'b{bit}" for bit in out_inverted)
    (out / "capture_chains.svh").write_text(
        f"// Written by tests/scan/capture_patterns.py from {args.chains}.\n"
        f"localparam int CHAIN_COUNT = {count};\n"
        f"localparam int FLOPS = {total};\n"
        f"localparam int INPUT_BITS = {INPUT_BITS};\n"
        f"localparam int CHAIN_START [CHAIN_COUNT] = '{{{', '.join(map(str, starts))}}};\n"
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n"
        f"localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{{{out_bits}}};\n"
        f"localparam bit [FLOPS-1:0] FLOP_INVERTED = {total}'b{inverted};\n")

    # RTL BENCH INCLUDE
    # A variable is read whole into a flat word and written back whole, so
    # that packed arrays and structs need no index arithmetic. A chain name
    # indexes a one-dimensional vector by its declared bit and a deeper one by
    # its flat offset, which is what the base below accounts for.
    variables = {}
    for (variable, bit), number in index.items():
        variables.setdefault(variable, []).append((bit, number))
    deposit, read = [], []
    for variable in sorted(variables):
        path = f"dut.{variable}"
        bits = sorted(variables[variable], key=lambda item: -1 if item[0] is None else item[0])
        if bits[0][0] is None:
            deposit.append(f"    {path} = state[{bits[0][1]}];")
            read.append(f"    state[{bits[0][1]}] = {path};")
            continue
        base = f"(($dimensions({path}) > 1) ? 0 : $low({path}))"
        deposit.append(f"    flat = {path};\n    base = {base};")
        deposit += [f"    flat[{bit} - base] = state[{number}];" for bit, number in bits]
        deposit.append(f"    {path} = type({path})'(flat);")
        read.append(f"    flat = {path};\n    base = {base};")
        read += [f"    state[{number}] = flat[{bit} - base];" for bit, number in bits]
    (out / "capture_rtl.svh").write_text(
        f"// Written by tests/scan/capture_patterns.py from {args.chains}.\n"
        f"localparam int FLOPS = {total};\n"
        f"localparam int INPUT_BITS = {INPUT_BITS};\n\n"
        "task automatic deposit_state(input logic [FLOPS-1:0] state);\n"
        "    logic [1023:0] flat;\n    int base;\n" + "\n".join(deposit) + "\nendtask\n\n"
        "task automatic read_state(output logic [FLOPS-1:0] state);\n"
        "    logic [1023:0] flat;\n    int base;\n" + "\n".join(read) + "\nendtask\n")

    # MACRO INPUTS IN THE RTL
    # The testbench forces one of these whole, to a constant that differs from
    # its loaded value in one bit, to see whether the bit reaches a capture.
    # A force needs a static right-hand side, hence forced_value.
    signals = []
    for wrapper in design.wrappers:
        macro = macro_name(wrapper)
        ports = REGFILE_PORTS if "bank" in macro else SRAM_PORTS
        signals += [(macro, pin, f"dut.{wrapper}.{signal}", width) for pin, signal, width in ports]
    names = ", ".join(f'"{macro} {pin}"' for macro, pin, *_ in signals)
    cases = lambda body: "\n".join(f"      {number}: {body(path, width)};"
                                    for number, (_, _, path, width) in enumerate(signals))
    (out / "capture_signals.svh").write_text(
        f"// Written by tests/scan/capture_patterns.py.\n"
        f"localparam int SIGNALS = {len(signals)};\n"
        f"localparam int SIGNAL_WIDTH [SIGNALS] = '{{{', '.join(str(width) for *_, width in signals)}}};\n"
        f"localparam string SIGNAL_NAME [SIGNALS] = '{{{names}}};\n\n"
        "logic [63:0] forced_value;\n\n"
        "function automatic logic [63:0] signal_value(input int signal);\n"
        "    case (signal)\n" + cases(lambda path, width: f"return 64'({path})") +
        "\n      default: return 'x;\n    endcase\nendfunction\n\n"
        "task automatic force_signal(input int signal);\n"
        "    case (signal)\n" + cases(lambda path, width: f"force {path} = forced_value[{width - 1}:0]") +
        "\n    endcase\nendtask\n\n"
        "task automatic release_signal(input int signal);\n"
        "    case (signal)\n" + cases(lambda path, width: f"release {path}") +
        "\n    endcase\nendtask\n")

    # PATTERNS
    patterns = build(flops, index, args.seed, design, args.patterns)
    lines = []
    for pattern in patterns:
        state = "".join(str(bit) for bit in reversed(pattern.state))
        word = 0
        for port, width in INPUTS:
            word = (word << width) | pattern.inputs[port]
        lines.append(f"{pattern.name} {state} {word:0{INPUT_BITS}b}")
    (out / "patterns.txt").write_text("\n".join(lines) + "\n")
    (out / "flops.txt").write_text("".join(f"{number}\t{chain}\t{instance}\n"
                                           for number, (chain, instance, _) in enumerate(flops)))
    print(f"{len(patterns)} patterns of {total} flops in {count} chains and {INPUT_BITS} input bits, seed {args.seed}"
          + ("" if args.docs == 16 else f", {args.docs} documents a batch"))


if __name__ == "__main__":
    main()
