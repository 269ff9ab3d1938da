# ============================================================================
# vse_model.py
# Reference model of vse_tile search results
# ============================================================================

import bisect

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

NODES       = 32768
LIST_LEN    = 32
DIM         = 128
BEAM_SIZE   = 16
TERMS       = 8
EMPTY_BIT   = 0x8000
MASK32      = 0xFFFFFFFF
GOLDEN      = 0x9E3779B1
MUL_A       = 0x7FEB352D
MUL_B       = 0x846CA68B

# Nodes at and above SPARSE_FIRST use the sparse empty rate, and those among
# them with the low six ID bits all set have no neighbors at all.
SPARSE_FIRST = 0x7000

# Nodes 2k and 2k + 1 of this region share one vector, so their distances tie
TWIN_FIRST = 0x6000
TWIN_LAST  = 0x6FFF

GRAPH_GENERAL   = 0
GRAPH_SYMMETRIC = 1

# ----------------------------------------------------------------------------
# Content hash
# ----------------------------------------------------------------------------

# The testbench memory computes the same functions in 32-bit arithmetic.


def mix32(x):
    x &= MASK32
    x ^= x >> 16
    x = (x * MUL_A) & MASK32
    x ^= x >> 15
    x = (x * MUL_B) & MASK32
    x ^= x >> 16
    return x


def hash32(seed, key):
    return mix32((seed + key * GOLDEN) & MASK32)


def mix32_array(x):
    x = x.astype(np.uint64) & MASK32
    x ^= x >> np.uint64(16)
    x = (x * np.uint64(MUL_A)) & MASK32
    x ^= x >> np.uint64(15)
    x = (x * np.uint64(MUL_B)) & MASK32
    x ^= x >> np.uint64(16)
    return x


def hash32_array(seed, keys):
    keys = np.asarray(keys, dtype=np.uint64)
    return mix32_array((np.uint64(seed) + keys * np.uint64(GOLDEN)) & MASK32)


# ----------------------------------------------------------------------------
# Memory image
# ----------------------------------------------------------------------------


class Image:
    """Graph, vectors and term bitmaps of one case, defined by seeds."""

    def __init__(self, vec_seed, adj_seed, graph_kind=GRAPH_GENERAL,
                 empty_rate=20, far_rate=16, sparse_rate=150,
                 repeat2_rate=40, repeat1_rate=20,
                 bitmap_seeds=(0, 0), bitmap_thresholds=(0, 0),
                 adj_base=0x40000000, vec_base=0x80000000,
                 bitmap_bases=(0xC0000000, 0xC1000000)):
        self.vec_seed = vec_seed & MASK32
        self.adj_seed = adj_seed & MASK32
        self.graph_kind = graph_kind
        self.empty_rate = empty_rate
        self.far_rate = far_rate
        self.sparse_rate = sparse_rate
        self.repeat2_rate = repeat2_rate
        self.repeat1_rate = repeat1_rate
        self.bitmap_seeds = tuple(s & MASK32 for s in bitmap_seeds)
        self.bitmap_thresholds = tuple(t & MASK32 for t in bitmap_thresholds)
        self.adj_base = adj_base
        self.vec_base = vec_base
        self.bitmap_bases = tuple(bitmap_bases)
        self._lists = {}
        self._vectors = {}
        self._bits = {}

    # vectors

    def vector(self, node):
        if node not in self._vectors:
            source = node & ~1 if TWIN_FIRST <= node <= TWIN_LAST else node
            index = np.arange(DIM, dtype=np.int64)
            noise = hash32_array(self.vec_seed, (source << 7) | index) & 15
            slope = (source * (1 + (index & 7))) >> 5
            value = (slope + index * 37 + noise.astype(np.int64)) & 0xFF
            self._vectors[node] = ((value ^ 0x80) - 0x80).astype(np.int64)
        return self._vectors[node]

    # adjacency lists

    def entry(self, node, index):
        if self.graph_kind == GRAPH_SYMMETRIC:
            return self._symmetric_entry(node, index)
        return self._general_entry(node, index)

    def _general_entry(self, node, index):
        h = hash32(self.adj_seed, (node << 5) | index)
        pick = (h >> 8) & 0xFF
        if (index & 7) == 2 and pick < self.repeat2_rate:
            return self._general_entry(node, index - 2)
        if (index & 7) == 5 and pick < self.repeat1_rate:
            return self._general_entry(node, index - 1)
        if node >= SPARSE_FIRST and (node & 0x3F) == 0x3F:
            return EMPTY_BIT | ((h >> 16) & 0x7FFF)
        empty = self.sparse_rate if node >= SPARSE_FIRST else self.empty_rate
        select = h & 0xFF
        if select < empty:
            return EMPTY_BIT | ((h >> 16) & 0x7FFF)
        if select < empty + self.far_rate:
            return (h >> 17) & 0x7FFF
        offset = ((h >> 16) & 63) - 32
        return (node + offset) & 0x7FFF

    def _symmetric_entry(self, node, index):
        # Masks depend on the position alone, so m in list(n) iff n in list(m).
        h = hash32(self.adj_seed, index)
        if (h & 0xFF) < self.empty_rate:
            return EMPTY_BIT | ((h >> 16) & 0x7FFF)
        if index < 24:
            mask = ((h >> 8) & 31) + 1
        else:
            mask = ((h >> 16) & 0x7FFF) | 1
        return node ^ mask

    def adjacency(self, node):
        if node not in self._lists:
            self._lists[node] = [self.entry(node, i) for i in range(LIST_LEN)]
        return self._lists[node]

    # term bitmaps

    def term_bits(self, bitmap_set):
        """Term bits of every node, bit t from bitmap t."""
        if bitmap_set not in self._bits:
            seed = self.bitmap_seeds[bitmap_set]
            thresholds = self.bitmap_thresholds[bitmap_set]
            h = hash32_array(seed, np.arange(NODES))
            bits = np.zeros(NODES, dtype=np.int64)
            for term in range(TERMS):
                nibble = (h >> np.uint64(4 * term)) & np.uint64(15)
                limit = (thresholds >> (4 * term)) & 15
                bits |= (nibble < limit).astype(np.int64) << term
            self._bits[bitmap_set] = bits
        return self._bits[bitmap_set]

    # memory beats, as the testbench memory returns them

    def vector_beat(self, node, beat):
        value = 0
        for i, element in enumerate(self.vector(node)[32 * beat:32 * beat + 32]):
            value |= (int(element) & 0xFF) << (8 * i)
        return value

    def list_beat(self, node, beat):
        value = 0
        for i in range(16):
            value |= self.entry(node, 16 * beat + i) << (16 * i)
        return value

    def bitmap_beat(self, bitmap_set, row, beat):
        bits = self.term_bits(bitmap_set)
        value = 0
        for half in range(2):
            term = 2 * beat + half
            for i in range(128):
                if (bits[128 * row + i] >> term) & 1:
                    value |= 1 << (128 * half + i)
        return value


# ----------------------------------------------------------------------------
# Predicate and distance
# ----------------------------------------------------------------------------


class Predicate:
    def __init__(self, require=0, exclude=0, any_terms=0):
        self.require = require
        self.exclude = exclude
        self.any_terms = any_terms

    def passes(self, bits):
        return ((bits & self.require) == self.require
                and (bits & self.exclude) == 0
                and (self.any_terms == 0 or (bits & self.any_terms) != 0))

    def pass_array(self, bits):
        ok = (bits & self.require) == self.require
        ok &= (bits & self.exclude) == 0
        if self.any_terms:
            ok &= (bits & self.any_terms) != 0
        return ok


def distance(query, vector):
    diff = np.asarray(query, dtype=np.int64) - np.asarray(vector, dtype=np.int64)
    return int(np.dot(diff, diff))


# ----------------------------------------------------------------------------
# Beam
# ----------------------------------------------------------------------------


class Beam:
    def __init__(self):
        self.keys = []
        self.expanded = {}

    def insert(self, dist, node, expanded=False):
        key = (dist, node)
        if len(self.keys) == BEAM_SIZE:
            if key >= self.keys[-1]:
                return
            dropped = self.keys.pop()
            del self.expanded[dropped[1]]
        bisect.insort(self.keys, key)
        self.expanded[node] = expanded

    def first_unexpanded(self):
        for dist, node in self.keys:
            if not self.expanded[node]:
                return node
        return None

    def entries(self):
        return list(self.keys)


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------


class Trace:
    """Memory reads a query causes, in the order of the specification."""

    def __init__(self):
        self.vectors = []
        self.lists = []


def brute_scan(passes, vector_of, query, nodes=NODES):
    beam = Beam()
    trace = Trace()
    for node in range(nodes):
        if passes(node):
            trace.vectors.append(node)
            beam.insert(distance(query, vector_of(node)), node)
    return beam, trace


def graph_walk(passes, adjacency_of, vector_of, query, entry, max_expand,
               min_pass):
    beam = Beam()
    trace = Trace()
    visited = set()

    def test(node):
        seen = node in visited
        visited.add(node)
        return seen

    def insert(node, expanded):
        trace.vectors.append(node)
        beam.insert(distance(query, vector_of(node)), node, expanded)

    def expand(node):
        trace.lists.append(node)
        new = []
        two_hop = []
        pass_count = 0
        for neighbor in adjacency_of(node):
            if neighbor & EMPTY_BIT:
                continue
            seen = test(neighbor)
            ok = passes(neighbor)
            if ok:
                pass_count += 1
            if ok and not seen:
                new.append(neighbor)
            if not ok and not seen:
                two_hop.append(neighbor)
        if pass_count < min_pass:
            for candidate in two_hop:
                trace.lists.append(candidate)
                for neighbor in adjacency_of(candidate):
                    if neighbor & EMPTY_BIT:
                        continue
                    seen = test(neighbor)
                    if passes(neighbor) and not seen:
                        new.append(neighbor)
        for neighbor in new:
            insert(neighbor, False)

    test(entry)
    if passes(entry):
        insert(entry, True)
    expand(entry)
    count = 1
    while True:
        node = beam.first_unexpanded()
        if node is None or count >= max_expand + 1:
            break
        beam.expanded[node] = True
        expand(node)
        count += 1
    return beam, trace


# ----------------------------------------------------------------------------
# Query and frame formats
# ----------------------------------------------------------------------------


class Query:
    def __init__(self, predicate, entry, tag, max_expand, vector, reserved=0):
        self.predicate = predicate
        self.entry = entry
        self.tag = tag
        self.max_expand = max_expand
        self.vector = [int(v) for v in vector]
        self.reserved = reserved

    def header(self):
        p = self.predicate
        value = p.require | (p.exclude << 8) | (p.any_terms << 16)
        value |= ((self.reserved >> 64) & 0xFF) << 24
        value |= (self.entry & 0x7FFF) << 32
        value |= (self.tag & 0xFF) << 48
        value |= (self.max_expand & 0xFF) << 56
        value |= (self.reserved & ((1 << 64) - 1)) << 64
        return value

    def vector_beats(self):
        beats = []
        for k in range(8):
            value = 0
            for j in range(16):
                value |= (self.vector[16 * k + j] & 0xFF) << (8 * j)
            beats.append(value)
        return beats


def frame(beam, tag, slot=0):
    beats = []
    entries = beam.entries()
    for rank in range(BEAM_SIZE):
        value = ((tag & 0xFF) << 40) | (rank << 48) | ((slot & 1) << 52)
        if rank < len(entries):
            dist, node = entries[rank]
            value |= dist | (node << 24)
        else:
            value |= 1 << 54
        beats.append(value)
    return beats


# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------


class Tile:
    """Results of vse_tile for one memory image and register setting."""

    def __init__(self, image):
        self.image = image
        self.brute_threshold = 0
        self.min_pass = 0
        self.bitmap_set = 0

    def count(self, predicate):
        bits = self.image.term_bits(self.bitmap_set)
        return int(predicate.pass_array(bits).sum())

    def run(self, query, bits=None):
        if bits is None:
            bits = self.image.term_bits(self.bitmap_set)
        ok = query.predicate.pass_array(bits)

        def passes(node):
            return bool(ok[node])

        count = int(ok.sum())
        brute = count < self.brute_threshold
        if brute:
            beam, trace = brute_scan(passes, self.image.vector, query.vector)
        else:
            beam, trace = graph_walk(passes, self.image.adjacency,
                                     self.image.vector, query.vector,
                                     query.entry, query.max_expand,
                                     self.min_pass)
        return Result(query, beam, trace, brute, count)


class Result:
    def __init__(self, query, beam, trace, brute, count):
        self.query = query
        self.beam = beam
        self.trace = trace
        self.brute = brute
        self.count = count

    def frame(self, slot=0):
        return frame(self.beam, self.query.tag, slot)

    def ids(self):
        return [node for _, node in self.beam.entries()]
