import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import levee_rnk_model as m

failures = []

# Documents per batch, 8 to 16, from --docs
DOCS = m.DOCS


def check(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL", message)


# QUICKSCORER AGAINST TRAVERSAL

def test_against_traversal():
    for seed in range(12):
        rng = random.Random(1000 + seed)
        leaves = [m.LEAVES, None, 2, 4][seed % 4]
        trees = m.random_ensemble(rng, rng.randint(1, 300), leaves, extremes=seed % 3 == 0)
        bins = m.random_bins(rng, DOCS, extremes=seed % 2 == 1)
        order = "shuffled" if seed % 2 else "sorted"
        blocks = m.compile_blocks(trees, order, rng)
        beats = m.model_stream(blocks)
        values = m.leaf_stream(blocks)
        rows = m.feature_stream(bins)
        check(m.score_streams(beats, values, rows, DOCS) == m.traverse_scores(trees, bins),
              "seed %d: streams and traversal disagree" % seed)


def test_shapes_against_traversal():
    rng = random.Random(21)
    for shape in m.SHAPES:
        trees = [m.random_tree(rng, rng.randint(1, 32), True, shape=shape) for _ in range(150)]
        bins = m.random_bins(rng, DOCS, extremes=True)
        blocks = m.compile_blocks(trees)
        scores = m.score_streams(m.model_stream(blocks), m.leaf_stream(blocks), m.feature_stream(bins), DOCS)
        check(scores == m.traverse_scores(trees, bins), "%s trees: streams and traversal disagree" % shape)
    chain = m.random_tree(rng, 32, shape="right")
    check([mask for _, _, mask in chain.records()] == [~(1 << (31 - j)) & 0xFFFFFFFF for j in range(31)],
          "a right chain rules out one leaf a node")


def test_exit_leaf_per_tree():
    rng = random.Random(7)
    for _ in range(200):
        tree = m.random_tree(rng, rng.randint(1, 32))
        bins = [rng.randint(0, 255) for _ in range(m.FEATURES)]
        bitvector = 0xFFFFFFFF
        for feature, threshold, mask in tree.records():
            if bins[feature] > threshold:
                bitvector &= mask
        check(m.leading_zeros(bitvector) == tree.exit_leaf(bins), "exit leaf differs")


# MASKS

def test_masks():
    rng = random.Random(3)
    for _ in range(50):
        tree = m.random_tree(rng, 32)
        check(len(tree.nodes) == 31, "32 leaves need 31 nodes")
        for (feature, threshold, mask), node in zip(tree.records(), tree.nodes):
            first, count = tree.leaf_range(node[2])
            zeros = [31 - bit for bit in range(32) if not mask >> bit & 1]
            check(sorted(zeros) == list(range(first, first + count)), "mask zeros are not the left subtree")
            check(mask & 1, "the last leaf is never ruled out")


def test_small_tree_by_hand():
    # root on feature 0 at 10; its right child on feature 1 at 20
    tree = m.Tree([(0, 10, -1, 1), (1, 20, -2, -3)], [5, 6, 7])
    masks = [mask for _, _, mask in tree.records()]
    check(masks == [0x7FFFFFFF, 0xBFFFFFFF], "hand masks")
    bins = [0] * m.FEATURES
    check(tree.exit_leaf(bins) == 0, "bins at 0 take leaf 0")
    bins[0] = 11
    check(tree.exit_leaf(bins) == 1, "root fails, right child passes")
    bins[1] = 21
    check(tree.exit_leaf(bins) == 2, "both fail")
    bins[0] = 10
    check(tree.exit_leaf(bins) == 0, "equal bin passes")


# ENCODING

def test_beat_fields():
    beat = m.encode_beat((0xAB, 0xCD, 0x55, 0x12345678), (0x01, 0xFF, 0x7F, 0xFFFFFFFF), True, True)
    check(beat & 0xFFFFFFFF == 0x12345678, "slot 0 mask")
    check(beat >> 32 & 0x7F == 0x55, "slot 0 tree")
    check(beat >> 40 & 0xFF == 0xCD, "slot 0 threshold")
    check(beat >> 48 & 0xFF == 0xAB, "slot 0 feature")
    check(beat >> 56 & 3 == 3, "block_last and batch_last")
    check(beat >> 63 & 1 and beat >> 127 & 1, "valid bits")
    check(beat >> 64 & 0xFFFFFFFF == 0xFFFFFFFF, "slot 1 mask")
    check(beat >> 96 & 0x7F == 0x7F, "slot 1 tree")
    check(beat >> 104 & 0xFF == 0xFF, "slot 1 threshold")
    check(beat >> 112 & 0xFF == 0x01, "slot 1 feature")
    for low, high in ((39, 39), (58, 62), (103, 103), (120, 126)):
        for bit in range(low, high + 1):
            check(not beat >> bit & 1, "bit %d must be 0" % bit)
    check(m.decode_beat(beat)[0] == (0xAB, 0xCD, 0x55, 0x12345678), "decode slot 0")
    check(m.encode_beat(None, None) == 0, "empty beat")


def test_leaf_layout():
    tree = m.Tree([], [0])
    tree.leaf_values = list(range(-16, 16))
    blocks = [([(None, None)], [tree] + [m.empty_tree()] * 127)]
    values = m.leaf_stream(blocks)
    check(len(values) == m.LEAF_BEATS_PER_BLOCK, "1,024 leaf beats a block")
    check(values[1] & 0xFFFF == 4 - 16 & 0xFFFF, "beat 1 value 0 is leaf 4")
    check(values[7] >> 48 == 31 - 16, "beat 7 value 3 is leaf 31")
    check(all(word == 0 for word in values[8:]), "padded trees are zero")


def test_feature_rows():
    bins = [[(doc * 7 + feature) & 0xFF for feature in range(m.FEATURES)] for doc in range(DOCS)]
    rows = m.feature_stream(bins)
    check(len(rows) == 256, "256 rows")
    check(rows[3] >> 8 * 5 & 0xFF == 38, "row 3 byte 5")
    check(all(row >> 8 * DOCS == 0 for row in rows), "no bin past document %d" % (DOCS - 1))


def test_unread_row_bytes():
    rng = random.Random(17)
    trees = m.random_ensemble(rng, 200, 32)
    blocks = m.compile_blocks(trees)
    beats = m.model_stream(blocks)
    values = m.leaf_stream(blocks)
    bins = m.random_bins(rng, DOCS)
    rows = m.feature_stream(bins)
    filled = [row | rng.getrandbits(128) >> 8 * DOCS << 8 * DOCS for row in rows]
    scores = m.score_streams(beats, values, filled, DOCS)
    check(len(scores) == DOCS, "%d scores a batch" % DOCS)
    check(scores == m.traverse_scores(trees, bins), "bytes %d to 15 of a row change the scores" % DOCS)


# EDGE CASES

def test_all_zero_bitvector():
    check(m.leading_zeros(0) == 31, "zero exits at leaf 31")
    check(m.leading_zeros(1) == 31, "only bit 0 is leaf 31")
    check(m.leading_zeros(0x80000000) == 0, "bit 31 is leaf 0")
    values = [0] * m.LEAF_BEATS_PER_BLOCK
    values[7] = 0x1234 << 48
    beats = [m.encode_beat((0, 0, 0, 0), None, True, True)]
    rows = [0x01] + [0] * 255
    scores = m.score_streams(beats, values, rows, DOCS)
    check(scores[0] == 0x1234 and scores[1] == 0, "mask 0 on a failing node gives leaf 31")


def test_wrap():
    values = []
    for _ in range(3):
        block = [0] * m.LEAF_BEATS_PER_BLOCK
        for tree in range(128):
            block[8 * tree] = 0x8000
        values += block
    beats = [m.encode_beat(None, None, True, index == 2) for index in range(3)]
    scores = m.score_streams(beats, values, [0] * 256, DOCS)
    check(scores[0] == -32768 * 384 & 0xFFFFFFFF, "negative sums wrap modulo 2^32")


def test_same_parity_last():
    rng = random.Random(11)
    trees = m.random_ensemble(rng, 10, 4)
    blocks = m.compile_blocks(trees, tweak=lambda number, beats: m.tree0_pair_last(beats))
    beats = m.model_stream(blocks)
    slot0, slot1, block_last, batch_last = m.decode_beat(beats[-1])
    check(block_last and batch_last and slot0[2] == 0 and slot1[2] == 0, "last beat holds tree 0 twice")
    check(m.split_beats(beats) == 1, "one split beat")
    bins = m.random_bins(rng, DOCS)
    check(m.score_streams(beats, m.leaf_stream(blocks), m.feature_stream(bins), DOCS)
          == m.traverse_scores(trees, bins), "order does not change scores")


# WORKLOAD SHAPE

def test_workload_shape():
    rng = random.Random(5)
    trees = m.random_ensemble(rng, 1000, 32)
    blocks = m.compile_blocks(trees)
    beats = m.model_stream(blocks)
    check(len(blocks) == 8, "1,000 trees make 8 blocks")
    check(len(beats) == 15500, "15,500 beats, got %d" % len(beats))
    check(sum(1 for beat in beats if beat >> 57 & 1) == 1, "one batch_last beat")
    check(sum(1 for beat in beats if beat >> 56 & 1) == 8, "one block_last a block")
    check(m.split_beats(beats) == 0, "sorted pairs never split")
    check(len(m.leaf_stream(blocks)) == 8 * 1024, "8,192 leaf beats")
    estimate = m.batch_cycles(beats, DOCS)
    check(15500 < estimate < 17000, "estimate %d" % estimate)
    for beats_of_block, _ in blocks:
        for slot0, slot1 in beats_of_block:
            check(slot0 is None or slot0[2] % 2 == 0, "slot 0 even")
            check(slot1 is None or slot1[2] % 2 == 1, "slot 1 odd")
        features = [pair[0][0] for pair in beats_of_block if pair[0] is not None]
        check(features == sorted(features), "even half sorted by feature")


def main():
    global DOCS
    if len(sys.argv) == 3 and sys.argv[1] == "--docs" and sys.argv[2].isdigit():
        DOCS = int(sys.argv[2])
    elif len(sys.argv) != 1:
        print("usage: test_model.py [--docs N]")
        return 2
    if not 8 <= DOCS <= 16:
        print("documents per batch must be 8 to 16, not %d" % DOCS)
        return 2
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
    print("%d tests, %d failures at %d documents" % (len(tests), len(failures), DOCS))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
