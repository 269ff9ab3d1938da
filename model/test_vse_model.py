# ============================================================================
# test_vse_model.py
# Self-test of the reference model
# ============================================================================

import random
import sys
import unittest

import numpy as np

sys.path.insert(0, __file__.rsplit("/", 1)[0])

import vse_model as vm  # noqa: E402

# ----------------------------------------------------------------------------
# Hand graph
# ----------------------------------------------------------------------------

# Nodes 2, 3 and 5 fail. Distances are the squares of OFFSET.
EMPTY = vm.EMPTY_BIT | 0x1234
HAND_LISTS = {
    0: [1, 2, EMPTY, 3],
    1: [0, 4],
    2: [5, 6],
    3: [0, 7],
    4: [1, 5],
    5: [2, 4],
    6: [2, 7],
    7: [3, 6],
}
HAND_PASS   = {0, 1, 4, 6, 7}
HAND_OFFSET = {0: 5, 1: 4, 2: 1, 3: 1, 4: 3, 5: 2, 6: 1, 7: 2}
HAND_QUERY  = [0] * vm.DIM


def hand_vector(node):
    return [HAND_OFFSET[node]] + [0] * (vm.DIM - 1)


def hand_walk(entry, max_expand, min_pass):
    beam, trace = vm.graph_walk(lambda n: n in HAND_PASS, HAND_LISTS.get,
                                hand_vector, HAND_QUERY, entry, max_expand,
                                min_pass)
    return beam.entries(), trace


class HandWalk(unittest.TestCase):

    def test_one_hop(self):
        entries, trace = hand_walk(0, 10, 0)
        self.assertEqual(entries, [(9, 4), (16, 1), (25, 0)])
        self.assertEqual(trace.lists, [0, 1, 4])
        self.assertEqual(trace.vectors, [0, 1, 4])

    def test_two_hop(self):
        entries, trace = hand_walk(0, 10, 2)
        self.assertEqual(entries, [(1, 6), (4, 7), (9, 4), (16, 1), (25, 0)])
        self.assertEqual(trace.lists, [0, 2, 3, 6, 7, 1, 4])
        self.assertEqual(trace.vectors, [0, 1, 6, 7, 4])

    def test_expand_limit(self):
        entries, trace = hand_walk(0, 1, 2)
        self.assertEqual(entries, [(1, 6), (4, 7), (16, 1), (25, 0)])
        self.assertEqual(trace.lists, [0, 2, 3, 6])

    def test_failing_entry(self):
        entries, trace = hand_walk(2, 10, 0)
        self.assertEqual(entries, [(1, 6), (4, 7)])
        self.assertEqual(trace.vectors, [6, 7])


# ----------------------------------------------------------------------------
# Beam and brute scan
# ----------------------------------------------------------------------------


class BeamOrder(unittest.TestCase):

    def test_replacement(self):
        beam = vm.Beam()
        pairs = [(d, n) for n, d in enumerate([50, 10, 50, 30, 5] * 5)]
        for dist, node in pairs:
            beam.insert(dist, node)
        self.assertEqual(beam.entries(), sorted(pairs)[:vm.BEAM_SIZE])

    def test_brute_matches_sort(self):
        image = vm.Image(0x1234, 0x5678, bitmap_seeds=(0xABCD, 0),
                         bitmap_thresholds=(0x88884422, 0))
        bits = image.term_bits(0)
        predicate = vm.Predicate(require=0x30, exclude=0x01)
        ok = predicate.pass_array(bits)
        rng = random.Random(3)
        query = [rng.randrange(-128, 128) for _ in range(vm.DIM)]
        beam, trace = vm.brute_scan(lambda n: bool(ok[n]), image.vector, query)
        passing = np.flatnonzero(ok)
        expected = sorted((vm.distance(query, image.vector(int(n))), int(n))
                          for n in passing)
        self.assertEqual(beam.entries(), expected[:vm.BEAM_SIZE])
        self.assertEqual(trace.vectors, [int(n) for n in passing])


# ----------------------------------------------------------------------------
# Image properties
# ----------------------------------------------------------------------------


class ImageShape(unittest.TestCase):

    def test_hash_values(self):
        # Fixed values shared with the testbench package
        self.assertEqual(vm.mix32(0), 0)
        self.assertEqual(vm.hash32(1, 0), vm.mix32(1))
        self.assertEqual(int(vm.hash32_array(77, [5])[0]), vm.hash32(77, 5))

    def test_symmetric(self):
        image = vm.Image(1, 99, graph_kind=vm.GRAPH_SYMMETRIC, empty_rate=24)
        for node in (0, 17, 4095, 32767):
            for entry in image.adjacency(node):
                if entry & vm.EMPTY_BIT:
                    continue
                self.assertIn(node, image.adjacency(entry))

    def test_bitmap_beat(self):
        image = vm.Image(1, 2, bitmap_seeds=(7, 8),
                         bitmap_thresholds=(0x12345678, 0x87654321))
        bits = image.term_bits(1)
        beat = image.bitmap_beat(1, 3, 2)
        for i in range(128):
            self.assertEqual((beat >> i) & 1, (bits[384 + i] >> 4) & 1)
            self.assertEqual((beat >> (128 + i)) & 1, (bits[384 + i] >> 5) & 1)


if __name__ == "__main__":
    unittest.main()
