# Scoring follows QuickScorer as the paper on QuickScorer for SoC-based FPGAs
# gives it (section 3, "Background: the QuickScorer algorithm", Algorithm 1),
# with the bit order, record format and streams of the Levee-RNK interface.

import random

DOCS = 16
LEAVES = 32
FEATURES = 256
TREES_PER_BLOCK = 128
LEAF_BEATS_PER_BLOCK = 1024
ROWS_PER_BATCH = 256

# Assumed pipeline figures for the cycle estimate
EXTRACT_DELAY = 7
EXTRACT_CYCLES = 264
SCORE_LATENCY = 4


# TREES

class Tree:
    """Binary tree whose nodes test bin <= threshold and go left when true.

    A child is a node index (0 and up) or a leaf, coded as -(leaf + 1).
    Leaves are numbered left to right from 0.
    """

    def __init__(self, nodes, leaf_values):
        self.nodes = nodes              # list of (feature, threshold, left, right)
        self.leaf_values = leaf_values  # one signed 16-bit value per leaf

    @property
    def leaves(self):
        return len(self.leaf_values)

    def exit_leaf(self, bins):
        if not self.nodes:
            return 0
        child = 0
        while child >= 0:
            feature, threshold, left, right = self.nodes[child]
            child = left if bins[feature] <= threshold else right
        return -child - 1

    def leaf_range(self, child):
        """First leaf and leaf count below a child."""
        if child < 0:
            return -child - 1, 1
        _, _, left, right = self.nodes[child]
        first, left_count = self.leaf_range(left)
        _, right_count = self.leaf_range(right)
        return first, left_count + right_count

    def records(self):
        """One (feature, threshold, mask) per internal node.

        A failing node rules out its left subtree, so the mask holds 0 at the
        bits of exactly those leaves.
        """
        result = []
        for feature, threshold, left, _ in self.nodes:
            first, count = self.leaf_range(left)
            mask = 0xFFFFFFFF
            for leaf in range(first, first + count):
                mask &= ~(1 << (31 - leaf))
            result.append((feature, threshold, mask & 0xFFFFFFFF))
        return result


def random_leaf_value(rng, extremes=False):
    if extremes and rng.random() < 0.3:
        return rng.choice([-32768, 32767])
    return rng.randint(-32768, 32767)


SHAPES = ("random", "left", "right", "balanced")


def random_tree(rng, leaves=LEAVES, extremes=False, features=FEATURES, shape="random"):
    """Tree with exactly the given number of leaves.

    The shape sets the leaf count of each left subtree: random, all but one
    (a chain down the left), one (a chain down the right) or half.
    """
    nodes = []
    next_leaf = [0]

    def build(count):
        if count == 1:
            leaf = next_leaf[0]
            next_leaf[0] += 1
            return -leaf - 1
        index = len(nodes)
        nodes.append(None)
        if shape == "left":
            left_count = count - 1
        elif shape == "right":
            left_count = 1
        elif shape == "balanced":
            left_count = count // 2
        else:
            left_count = rng.randint(1, count - 1)
        left = build(left_count)
        right = build(count - left_count)
        if extremes and rng.random() < 0.2:
            threshold = rng.choice([0, 255])
        else:
            threshold = rng.randint(0, 255)
        nodes[index] = (rng.randrange(features), threshold, left, right)
        return index

    build(leaves)
    values = [random_leaf_value(rng, extremes) for _ in range(leaves)]
    return Tree(nodes, values)


def empty_tree(value=0):
    return Tree([], [value])


def random_ensemble(rng, trees, leaves=LEAVES, extremes=False):
    """Trees of a fixed leaf count, or of a random count when leaves is None."""
    result = []
    for _ in range(trees):
        count = leaves if leaves is not None else rng.randint(1, LEAVES)
        result.append(random_tree(rng, count, extremes))
    return result


# PLAIN TRAVERSAL

def traverse_scores(trees, docs_bins):
    scores = []
    for bins in docs_bins:
        total = sum(tree.leaf_values[tree.exit_leaf(bins)] for tree in trees)
        scores.append(total & 0xFFFFFFFF)
    return scores


# BEAT ENCODING

def encode_record(record):
    """64-bit slot: mask, tree, threshold, feature, valid at bit 63."""
    if record is None:
        return 0
    feature, threshold, tree, mask = record
    return (mask & 0xFFFFFFFF) | (tree & 0x7F) << 32 | (threshold & 0xFF) << 40 \
        | (feature & 0xFF) << 48 | 1 << 63


def decode_record(slot):
    if not slot >> 63 & 1:
        return None
    return (slot >> 48 & 0xFF, slot >> 40 & 0xFF, slot >> 32 & 0x7F, slot & 0xFFFFFFFF)


def encode_beat(slot0, slot1, block_last=False, batch_last=False):
    beat = encode_record(slot0) | encode_record(slot1) << 64
    beat |= int(block_last) << 56 | int(batch_last) << 57
    return beat


def decode_beat(beat):
    slot0 = decode_record(beat & (1 << 64) - 1)
    slot1 = decode_record(beat >> 64)
    return slot0, slot1, bool(beat >> 56 & 1), bool(beat >> 57 & 1)


def same_parity(beat):
    slot0, slot1, _, _ = decode_beat(beat)
    return slot0 is not None and slot1 is not None and (slot0[2] ^ slot1[2]) & 1 == 0


# MODEL COMPILER

def block_records(trees):
    records = []
    for index, tree in enumerate(trees):
        for feature, threshold, mask in tree.records():
            records.append((feature, threshold, index, mask))
    return records


def pair_sorted(records):
    """Even-tree and odd-tree halves, each sorted by feature, one of each a beat."""
    even = sorted((r for r in records if r[2] % 2 == 0), key=lambda r: (r[0], r[1], r[2]))
    odd = sorted((r for r in records if r[2] % 2 == 1), key=lambda r: (r[0], r[1], r[2]))
    beats = []
    for index in range(max(len(even), len(odd))):
        beats.append((even[index] if index < len(even) else None,
                      odd[index] if index < len(odd) else None))
    return beats


def pair_shuffled(records, rng, empty_rate=0.05):
    """Records in random order, two a beat, with some half-empty and empty beats."""
    pool = list(records)
    rng.shuffle(pool)
    beats = []
    while pool:
        roll = rng.random()
        if roll < empty_rate:
            beats.append((None, None))
        elif roll < 3 * empty_rate:
            record = pool.pop()
            beats.append((record, None) if rng.random() < 0.5 else (None, record))
        else:
            first = pool.pop()
            second = pool.pop() if pool else None
            beats.append((first, second))
    return beats


def tree0_pair_last(beats):
    """Move two records of tree 0 into the last beat of the block."""
    flat = [record for pair in beats for record in pair if record is not None]
    tree0 = [record for record in flat if record[2] == 0]
    if len(tree0) < 2:
        raise ValueError("tree 0 needs at least two nodes")
    last = (tree0[-2], tree0[-1])
    rest = [record for record in flat if record is not last[0] and record is not last[1]]
    return pair_sorted(rest) + [last]


def compile_blocks(trees, order="sorted", rng=None, tweak=None):
    """Group the ensemble into blocks of 128 trees and order each block's records.

    Returns a list of (beat pairs, trees of the block padded to 128).
    """
    blocks = []
    for start in range(0, len(trees), TREES_PER_BLOCK):
        chunk = trees[start:start + TREES_PER_BLOCK]
        records = block_records(chunk)
        if order == "sorted":
            beats = pair_sorted(records)
        elif order == "shuffled":
            beats = pair_shuffled(records, rng)
        else:
            raise ValueError(order)
        if tweak is not None:
            beats = tweak(len(blocks), beats)
        if not beats:
            beats = [(None, None)]
        padded = chunk + [empty_tree() for _ in range(TREES_PER_BLOCK - len(chunk))]
        blocks.append((beats, padded))
    return blocks


def model_stream(blocks):
    """Model beats for one batch, with block_last and batch_last marks."""
    stream = []
    for number, (beats, _) in enumerate(blocks):
        for index, (slot0, slot1) in enumerate(beats):
            block_last = index == len(beats) - 1
            batch_last = block_last and number == len(blocks) - 1
            stream.append(encode_beat(slot0, slot1, block_last, batch_last))
    return stream


def leaf_stream(blocks):
    """1,024 beats a block: beat b holds tree b / 8, leaves 4 (b mod 8) and up."""
    stream = []
    for _, trees in blocks:
        for beat in range(LEAF_BEATS_PER_BLOCK):
            tree = trees[beat // 8]
            word = 0
            for k in range(4):
                leaf = 4 * (beat % 8) + k
                value = tree.leaf_values[leaf] if leaf < tree.leaves else 0
                word |= (value & 0xFFFF) << 16 * k
            stream.append(word)
    return stream


def feature_stream(docs_bins):
    """256 rows: byte d of row f is the bin of document d for feature f."""
    rows = []
    for feature in range(ROWS_PER_BATCH):
        row = 0
        for doc, bins in enumerate(docs_bins):
            row |= (bins[feature] & 0xFF) << 8 * doc
        rows.append(row)
    return rows


# SCORING FROM THE STREAMS

def leading_zeros(value):
    for bit in range(32):
        if value >> (31 - bit) & 1:
            return bit
    return 31


def score_streams(model_beats, leaf_beats, rows, docs=DOCS):
    """Scores of one batch as the block computes them from its three streams."""
    bins = [[row >> 8 * doc & 0xFF for row in rows] for doc in range(docs)]
    scores = [0] * docs
    bitvectors = [[0xFFFFFFFF] * TREES_PER_BLOCK for _ in range(docs)]
    block = 0
    for beat in model_beats:
        slot0, slot1, block_last, batch_last = decode_beat(beat)
        for record in (slot0, slot1):
            if record is None:
                continue
            feature, threshold, tree, mask = record
            for doc in range(docs):
                if bins[doc][feature] > threshold:
                    bitvectors[doc][tree] &= mask
        if block_last:
            base = block * LEAF_BEATS_PER_BLOCK
            for doc in range(docs):
                for tree in range(TREES_PER_BLOCK):
                    leaf = leading_zeros(bitvectors[doc][tree])
                    word = leaf_beats[base + 8 * tree + leaf // 4]
                    value = word >> 16 * (leaf % 4) & 0xFFFF
                    if value & 0x8000:
                        value -= 0x10000
                    scores[doc] = (scores[doc] + value) & 0xFFFFFFFF
                bitvectors[doc] = [0xFFFFFFFF] * TREES_PER_BLOCK
            block += 1
        if batch_last:
            break
    return scores


def split_beats(model_beats):
    return sum(1 for beat in model_beats if same_parity(beat))


# CYCLE ESTIMATE

def batch_cycles(model_beats, docs=DOCS):
    """Cycles from the first model beat of a batch to its last score beat.

    Assumes features preloaded, no back-pressure, one beat a cycle, one bubble
    after a same-parity beat, and a block's first beat held while the block two
    before it is still being extracted.
    """
    cycle = 0
    extract_end = []
    previous_end = 0
    first = True
    for beat in model_beats:
        _, _, block_last, _ = decode_beat(beat)
        if first and len(extract_end) >= 2:
            cycle = max(cycle, extract_end[-2])
        first = False
        taken = cycle
        cycle += 2 if same_parity(beat) else 1
        if block_last:
            start = max(taken + EXTRACT_DELAY, previous_end)
            previous_end = start + EXTRACT_CYCLES
            extract_end.append(previous_end)
            first = True
    return previous_end + SCORE_LATENCY + docs // 2


# CASE GENERATION HELPERS

def random_bins(rng, docs=DOCS, extremes=False):
    result = []
    for doc in range(docs):
        if extremes and doc == 0:
            result.append([0] * FEATURES)
        elif extremes and doc == 1:
            result.append([255] * FEATURES)
        elif extremes:
            result.append([rng.choice([0, 255, rng.randint(0, 255)]) for _ in range(FEATURES)])
        else:
            result.append([rng.randint(0, 255) for _ in range(FEATURES)])
    return result


def make_random(seed):
    return random.Random(seed)
