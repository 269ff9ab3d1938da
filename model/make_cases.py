#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Writes the testbench cases into tests/cases
# ============================================================================

import argparse
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vse_model as vm  # noqa: E402

# ----------------------------------------------------------------------------
# Layout of the case files
# ----------------------------------------------------------------------------

RECORD_WORDS = 18
CONFIG_WORDS = 128
PROBE_FIRST  = 16
PROBE_COUNT  = 6

# Term densities in sixteenths, term 0 in the low nibble
DENSITY_A = 0xEC224488
DENSITY_B = 0xA8213264

ADJ_BASE    = 0x40000000
VEC_BASE    = 0x80C00000
BITMAP_A    = 0xC0000000
BITMAP_B    = 0xC1208000


def pack_nibbles(values):
    word = 0
    for i, value in enumerate(values):
        word |= (value & 15) << (4 * i)
    return word


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------


class Case:
    def __init__(self, name, seed, **image_args):
        self.name = name
        self.rng = random.Random(seed)
        args = dict(bitmap_seeds=(seed * 7 + 1, seed * 13 + 5),
                    bitmap_thresholds=(DENSITY_A, DENSITY_B),
                    adj_base=ADJ_BASE, vec_base=VEC_BASE,
                    bitmap_bases=(BITMAP_A, BITMAP_B))
        args.update(image_args)
        self.image = vm.Image(seed * 101 + 3, seed * 211 + 9, **args)
        self.tile = vm.Tile(self.image)
        self.records = []
        self.notes = []

    # settings

    def context(self, brute_threshold=None, min_pass=None, bitmap_set=None):
        if brute_threshold is not None:
            self.tile.brute_threshold = brute_threshold
        if min_pass is not None:
            self.tile.min_pass = min_pass
        if bitmap_set is not None:
            self.tile.bitmap_set = bitmap_set

    # predicates and queries

    def bits(self):
        return self.image.term_bits(self.tile.bitmap_set)

    def predicate(self, low, high, any_terms=None, tries=20000):
        """A random predicate that passes low to high - 1 nodes."""
        bits = self.bits()
        for _ in range(tries):
            require = self._mask(0.3)
            exclude = self._mask(0.2) & ~require
            if any_terms is None:
                anyset = self._mask(0.25) if self.rng.random() < 0.4 else 0
            else:
                anyset = any_terms
            if anyset and anyset & ~exclude == 0:
                continue
            predicate = vm.Predicate(require, exclude, anyset)
            count = int(predicate.pass_array(bits).sum())
            if low <= count < high:
                return predicate
        raise RuntimeError(f"{self.name}: no predicate in [{low}, {high})")

    def _mask(self, chance):
        mask = 0
        for term in range(vm.TERMS):
            if self.rng.random() < chance:
                mask |= 1 << term
        return mask

    def node(self, predicate=None, passing=None, low=0, high=vm.NODES,
             where=None, tries=100000):
        bits = self.bits()
        for _ in range(tries):
            node = self.rng.randrange(low, high)
            if passing is not None and predicate.passes(int(bits[node])) != passing:
                continue
            if where is not None and not where(node):
                continue
            return node
        raise RuntimeError(f"{self.name}: no node found")

    def vector(self, near=None, spread=24, fill=None):
        if fill is not None:
            return [fill] * vm.DIM
        if near is None:
            near = self.rng.randrange(vm.NODES)
        base = self.image.vector(near)
        return [int(np.clip(int(v) + self.rng.randint(-spread, spread), -128, 127))
                for v in base]

    def query(self, predicate, entry=0, max_expand=3, vector=None):
        tag = (len(self.records) * 37 + 0x5A) & 0xFF
        if vector is None:
            vector = self.vector()
        reserved = self.rng.getrandbits(72)
        return vm.Query(predicate, entry, tag, max_expand, vector, reserved)

    def add(self, query, expect_brute=None, note=""):
        result = self.tile.run(query)
        if expect_brute is not None and result.brute != expect_brute:
            raise RuntimeError(f"{self.name} record {len(self.records)}: "
                               f"brute {result.brute}, count {result.count}")
        context = (self.tile.brute_threshold, self.tile.min_pass,
                   self.tile.bitmap_set)
        self.records.append((context, query, result))
        mode = "brute" if result.brute else "walk"
        self.notes.append(f"{len(self.records) - 1:2d} {mode:5s} "
                          f"count {result.count:5d} vectors "
                          f"{len(result.trace.vectors):4d} lists "
                          f"{len(result.trace.lists):3d} found "
                          f"{len(result.ids()):2d}  {note}")
        return result

    # output

    def config_words(self):
        image = self.image
        words = [0] * CONFIG_WORDS
        words[0] = image.vec_seed
        words[1] = image.adj_seed
        words[2] = (image.graph_kind | (image.empty_rate << 8)
                    | (image.far_rate << 16) | (image.sparse_rate << 24))
        words[3] = image.repeat2_rate | (image.repeat1_rate << 8)
        words[4] = image.bitmap_seeds[0]
        words[5] = image.bitmap_thresholds[0]
        words[6] = image.bitmap_seeds[1]
        words[7] = image.bitmap_thresholds[1]
        words[8] = image.adj_base
        words[9] = image.vec_base
        words[10] = image.bitmap_bases[0]
        words[11] = image.bitmap_bases[1]
        words[12] = len(self.records)
        for k, (address, value) in enumerate(self.probes()):
            first = PROBE_FIRST + 9 * k
            words[first] = address
            for i in range(8):
                words[first + 1 + i] = (value >> (32 * i)) & vm.MASK32
        return words

    def probes(self):
        image = self.image
        vec_node = vm.TWIN_FIRST + (self.rng.randrange(0x800) * 2 + 1)
        list_node = self.rng.randrange(vm.SPARSE_FIRST)
        sparse_node = vm.SPARSE_FIRST | (self.rng.randrange(0x1000) | 0x3F)
        other_node = self.rng.randrange(vm.NODES)
        row_a = self.rng.randrange(256)
        row_b = self.rng.randrange(256)
        return [
            (image.vec_base + 128 * vec_node + 64, image.vector_beat(vec_node, 2)),
            (image.adj_base + 64 * list_node, image.list_beat(list_node, 0)),
            (image.adj_base + 64 * sparse_node + 32, image.list_beat(sparse_node, 1)),
            (image.adj_base + 64 * other_node + 32, image.list_beat(other_node, 1)),
            (image.bitmap_bases[0] + 128 * row_a + 96, image.bitmap_beat(0, row_a, 3)),
            (image.bitmap_bases[1] + 128 * row_b + 32, image.bitmap_beat(1, row_b, 1)),
        ]

    def record_words(self):
        words = []
        for (threshold, min_pass, bitmap_set), query, result in self.records:
            trace = result.trace
            context = threshold & 0xFFFF
            context |= (min_pass & 0x3F) << 16
            context |= (bitmap_set & 1) << 24
            context |= int(result.brute) << 25
            context |= (len(trace.vectors) & 0xFFFF) << 32
            context |= (len(trace.lists) & 0xFFFF) << 48
            context |= (sum(trace.vectors) & vm.MASK32) << 64
            context |= (sum(trace.lists) & vm.MASK32) << 96
            words.append(context)
            words.append(query.header())
            words.extend(query.vector_beats())
            beats = result.frame()
            for k in range(8):
                words.append(beats[2 * k] | (beats[2 * k + 1] << 64))
        return words

    def write(self, folder):
        header = [f"// {self.name}: generated by model/make_cases.py, do not edit"]
        path = os.path.join(folder, f"{self.name}.cfg.hex")
        with open(path, "w") as out:
            out.write("\n".join(header) + "\n")
            for word in self.config_words():
                out.write(f"{word:08x}\n")
        path = os.path.join(folder, f"{self.name}.qry.hex")
        with open(path, "w") as out:
            out.write("\n".join(header) + "\n")
            for index, note in enumerate(self.notes):
                out.write(f"// record {note}\n")
            for word in self.record_words():
                out.write(f"{word:032x}\n")


def has_tie(result):
    entries = result.beam.entries()
    return any(a[0] == b[0] for a, b in zip(entries, entries[1:]))


def differs(case, query, bits):
    """True when the result changes under other bitmap contents."""
    normal = case.tile.run(query)
    other = case.tile.run(query, bits)
    return normal.frame() != other.frame()


# ----------------------------------------------------------------------------
# Faulty beam orders
# ----------------------------------------------------------------------------

TOP_KEY_BIT = 1 << 22
LEAST_DISTINCT = 12


class ArrivalBeam(vm.Beam):
    """Keeps the first 16 inserts in arrival order."""

    def insert(self, dist, node, expanded=False):
        if len(self.keys) < vm.BEAM_SIZE:
            self.keys.append((dist, node))
            self.expanded[node] = expanded


class TopBitBeam(vm.Beam):
    """Orders by distance bit 22 alone, in arrival order within each half."""

    def insert(self, dist, node, expanded=False):
        below = [rank for rank, (old, _) in enumerate(self.keys)
                 if not dist & TOP_KEY_BIT and old & TOP_KEY_BIT]
        if below:
            position = below[0]
        elif len(self.keys) < vm.BEAM_SIZE:
            position = len(self.keys)
        else:
            return
        if len(self.keys) == vm.BEAM_SIZE:
            dropped = self.keys.pop()
            del self.expanded[dropped[1]]
        self.keys.insert(position, (dist, node))
        self.expanded[node] = expanded


class TieBeam(vm.Beam):
    """Compare COMPARE of the insert ignores ID bit 0 on equal distances."""

    COMPARE = 0

    def insert(self, dist, node, expanded=False):
        key = (dist, node)
        position = None
        for rank in range(vm.BEAM_SIZE):
            if rank >= len(self.keys):
                position = rank
                break
            old = self.keys[rank]
            if rank == self.COMPARE:
                less = (dist, node >> 1) < (old[0], old[1] >> 1)
            else:
                less = key < old
            if less:
                position = rank
                break
        if position is None:
            return
        if len(self.keys) == vm.BEAM_SIZE:
            dropped = self.keys.pop()
            del self.expanded[dropped[1]]
        self.keys.insert(position, key)
        self.expanded[node] = expanded


def tie_compares(case, query):
    """Compares of the beam whose fault of TieBeam changes the frame."""
    context = (case.tile.brute_threshold, case.tile.min_pass, case.tile.bitmap_set)
    frame = case.tile.run(query).frame()
    caught = set()
    for compare in range(vm.BEAM_SIZE):
        beam_class = type("TieBeam", (TieBeam,), {"COMPARE": compare})
        if faulty_frame(case, context, query, beam_class) != frame:
            caught.add(compare)
    return caught


def faulty_frame(case, context, query, beam_class):
    # The searches of the model build their beam by the name vm.Beam, so the
    # faulty beam stands in for it during this one run.
    settings = (case.tile.brute_threshold, case.tile.min_pass, case.tile.bitmap_set)
    model_beam = vm.Beam
    vm.Beam = beam_class
    case.context(*context)
    try:
        return case.tile.run(query).frame()
    finally:
        vm.Beam = model_beam
        case.context(*settings)


def check_order(case):
    """Every full frame must change under both faulty beam orders."""
    for index, (context, query, result) in enumerate(case.records):
        entries = result.beam.entries()
        if len(entries) < vm.BEAM_SIZE:
            continue
        distinct = len({dist for dist, _ in entries})
        if distinct < LEAST_DISTINCT:
            raise RuntimeError(f"{case.name} record {index}: {distinct} distinct distances")
        for beam_class in (ArrivalBeam, TopBitBeam):
            if faulty_frame(case, context, query, beam_class) == result.frame():
                raise RuntimeError(f"{case.name} record {index}: frame unchanged "
                                   f"under {beam_class.__name__}")


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------


def workload():
    case = Case("workload", 11)
    case.context(brute_threshold=1024, min_pass=4, bitmap_set=0)

    # brute phase, a long query in slot 1 and three short ones in slot 0,
    # which has the read port first, so the long one ends the phase
    for low, high in ((30, 40), (510, 540), (30, 40), (30, 40)):
        predicate = case.predicate(low, high)
        case.add(case.query(predicate), expect_brute=True, note="brute phase")

    # walk phase
    for expand in (5, 4, 5, 4):
        predicate = case.predicate(6000, 20000)
        entry = case.node(predicate, passing=expand == 5)
        target = case.node()
        case.add(case.query(predicate, entry, expand, case.vector(target)),
                 expect_brute=False, note="walk phase")
    check_order(case)
    return case


def walk_entry():
    case = Case("walk_entry", 23, graph_kind=vm.GRAPH_SYMMETRIC, empty_rate=24)
    case.context(brute_threshold=0, min_pass=0, bitmap_set=0)
    bits = case.bits()

    def passing_neighbors(predicate, node):
        return [n for n in case.image.adjacency(node)
                if not n & vm.EMPTY_BIT and predicate.passes(int(bits[n]))]

    # failing entry, never in the result
    predicate = case.predicate(12000, 20000)
    entry = case.node(predicate, passing=False)
    result = case.add(case.query(predicate, entry, 4, case.vector(entry)),
                      note="entry fails")
    assert entry not in result.ids() and len(result.ids()) == 16

    # passing entry, comes back through every neighbor
    predicate = case.predicate(12000, 20000)
    entry = case.node(predicate, passing=True)
    result = case.add(case.query(predicate, entry, 4, case.vector(entry, 8)),
                      note="entry passes")
    assert result.ids().count(entry) == 1

    # passing entry, one expansion
    entry = case.node(predicate, passing=True)
    result = case.add(case.query(predicate, entry, 0, case.vector(entry)),
                      note="entry passes, no further expansion")
    assert entry in result.ids()

    # failing entry, no passing neighbor, empty frame
    predicate = case.predicate(300, 700)
    entry = case.node(predicate, passing=False,
                      where=lambda n: not passing_neighbors(predicate, n))
    result = case.add(case.query(predicate, entry, 3), note="empty frame")
    assert not result.ids()

    # passing entry alone
    entry = case.node(predicate, passing=True,
                      where=lambda n: not passing_neighbors(predicate, n))
    result = case.add(case.query(predicate, entry, 3), note="entry alone")
    assert result.ids() == [entry]

    # walk to exhaustion with the largest limit
    case.context(min_pass=2)
    for _ in range(200):
        predicate = case.predicate(2000, 5000, any_terms=0x0C)
        entry = case.node(predicate, passing=True)
        query = case.query(predicate, entry, 255, case.vector(entry, 4))
        result = case.tile.run(query)
        if len(result.trace.lists) < 40 and len(result.trace.vectors) < 260:
            break
    else:
        raise RuntimeError("walk_entry: no short exhaustive walk")
    case.add(query, note="exhaustive walk, any terms")
    check_order(case)
    return case


def walk_expand():
    case = Case("walk_expand", 37, empty_rate=24, far_rate=20, sparse_rate=150)
    case.context(brute_threshold=0, min_pass=8, bitmap_set=0)
    image = case.image

    # two-hop expansion, and the same query without it
    predicate = case.predicate(8000, 11000)
    entry = case.node(predicate, passing=True, high=vm.SPARSE_FIRST)
    query = case.query(predicate, entry, 2)
    two_hop = case.add(query, note="two-hop")
    case.context(min_pass=0)
    one_hop = case.add(case.query(predicate, entry, 2, query.vector),
                       note="same without two-hop")
    assert len(two_hop.trace.lists) > len(one_hop.trace.lists) + 4
    assert two_hop.ids() != one_hop.ids()

    # two-hop on every list
    case.context(min_pass=63)
    predicate = case.predicate(14000, 19000)
    entry = case.node(predicate, passing=False, high=vm.SPARSE_FIRST)
    case.add(case.query(predicate, entry, 1), note="two-hop always")

    # expansion limit
    case.context(min_pass=4)
    predicate = case.predicate(9000, 16000)
    entry = case.node(predicate, passing=True, high=vm.SPARSE_FIRST)
    query = case.query(predicate, entry, 3)
    short = case.add(query, note="limit 3")
    longer = case.add(case.query(predicate, entry, 4, query.vector),
                      note="limit 4")
    assert len(longer.trace.lists) > len(short.trace.lists)
    assert short.ids() != longer.ids()

    # a pass count equal to MIN_PASS expands no further
    for _ in range(500):
        min_pass = case.rng.randint(3, 9)
        predicate = case.predicate(6000, 16000)
        entry = case.node(predicate, passing=True, high=vm.SPARSE_FIRST)
        query = case.query(predicate, entry, 2)
        case.context(min_pass=min_pass)
        at = case.tile.run(query)
        case.context(min_pass=min_pass + 1)
        above = case.tile.run(query)
        if at.trace.lists != above.trace.lists and at.ids() != above.ids():
            break
    else:
        raise RuntimeError("walk_expand: no pass count at MIN_PASS")
    case.context(min_pass=min_pass)
    case.add(query, note="pass count at MIN_PASS")
    case.context(min_pass=4)

    # a walk among twins, whose distances tie
    for _ in range(500):
        entry = case.node(predicate, passing=True, low=vm.TWIN_FIRST, high=vm.TWIN_LAST)
        query = case.query(predicate, entry, 3, case.vector(entry, 2))
        if has_tie(case.tile.run(query)):
            break
    else:
        raise RuntimeError("walk_expand: no tie in a twin walk")
    case.add(query, note="twin distances tie")

    # lists without neighbors
    def bare(node):
        return all(e & vm.EMPTY_BIT for e in image.adjacency(node))

    entry = case.node(predicate, passing=True, low=vm.SPARSE_FIRST, where=bare)
    result = case.add(case.query(predicate, entry, 3), note="entry has no list")
    assert result.ids() == [entry]
    entry = case.node(predicate, passing=True, low=vm.SPARSE_FIRST,
                      where=lambda n: not bare(n))
    case.add(case.query(predicate, entry, 3), note="sparse lists")
    entry = case.node(predicate, passing=False, low=vm.SPARSE_FIRST, where=bare)
    result = case.add(case.query(predicate, entry, 3),
                      note="failing entry, no list")
    assert not result.ids()
    check_order(case)

    # Twin walks whose ties meet every compare of the beam. Each is posted
    # twice, so that both slots run it whichever frees first.
    caught = set()
    for _ in range(2000):
        entry = case.node(predicate, passing=True, low=vm.TWIN_FIRST, high=vm.TWIN_LAST)
        query = case.query(predicate, entry, case.rng.randint(8, 40),
                           case.vector(entry, case.rng.choice((1, 2, 4))))
        compares = tie_compares(case, query)
        if len(compares - caught) >= (2 if len(caught) < 12 else 1):
            case.add(query, note="twin ties at compares " + " ".join(map(str, sorted(compares))))
            case.add(case.query(predicate, entry, query.max_expand, query.vector),
                     note="the same in the other slot")
            caught |= compares
        if len(caught) == vm.BEAM_SIZE:
            break
    else:
        raise RuntimeError(f"walk_expand: twin ties miss compares {set(range(vm.BEAM_SIZE)) - caught}")
    return case


def queue_full():
    case = Case("queue_full", 41, empty_rate=10, far_rate=128,
                repeat2_rate=160, repeat1_rate=96)
    case.context(brute_threshold=0, min_pass=63, bitmap_set=0)
    for _ in range(2):
        for _ in range(200):
            predicate = case.predicate(14000, 19000)
            entry = case.node(predicate, passing=True)
            query = case.query(predicate, entry, 1)
            result = case.tile.run(query)
            if 300 <= len(result.trace.vectors) <= 420:
                break
        else:
            raise RuntimeError("queue_full: no query of the wanted size")
        case.add(query, note="two-hop flood")
    return case


def brute():
    case = Case("brute", 53)
    case.context(brute_threshold=1, min_pass=2, bitmap_set=0)
    nothing = vm.Predicate(require=0x21, exclude=0x01)
    case.add(case.query(nothing), expect_brute=True, note="no node passes")

    case.context(brute_threshold=16)
    predicate = case.predicate(3, 12)
    case.add(case.query(predicate), expect_brute=True, note="partial frame")

    predicate = case.predicate(150, 250)
    count = case.tile.count(predicate)
    case.context(brute_threshold=count + 1)
    query = case.query(predicate)
    case.add(query, expect_brute=True, note="count one below threshold")
    case.context(brute_threshold=count)
    entry = case.node(predicate, passing=True)
    case.add(case.query(predicate, entry, 3, query.vector), expect_brute=False,
             note="count at threshold")

    case.context(brute_threshold=0x8000)
    predicate = case.predicate(300, 400)
    case.add(case.query(predicate, vector=case.vector(fill=-128)),
             expect_brute=True, note="largest distances")

    case.context(brute_threshold=4096)
    predicate = case.predicate(16, 40, any_terms=0x50)
    case.add(case.query(predicate, vector=case.vector(fill=127)),
             expect_brute=True, note="any terms")

    # equal distances of twin nodes, ordered by ID
    bits = case.bits()
    case.context(brute_threshold=4096)
    for _ in range(2000):
        predicate = case.predicate(150, 300)
        ok = predicate.pass_array(bits)
        pairs = np.flatnonzero(ok[vm.TWIN_FIRST:vm.TWIN_LAST:2] & ok[vm.TWIN_FIRST + 1:vm.TWIN_LAST + 1:2])
        if not len(pairs):
            continue
        twin = vm.TWIN_FIRST + 2 * int(pairs[0])
        query = case.query(predicate, vector=case.vector(twin, 3))
        if has_tie(case.tile.run(query)):
            break
    else:
        raise RuntimeError("brute: no tie among twins")
    case.add(query, expect_brute=True, note="twin distances tie")

    case.context(brute_threshold=0xFFFF)
    predicate = case.predicate(20, 60)
    case.add(case.query(predicate), expect_brute=True, note="threshold 0xFFFF")
    predicate = case.predicate(60, 120)
    case.add(case.query(predicate), expect_brute=True, note="second slot")
    return case


def mixed(name, seed, count, expand_range=(1, 3), threshold=256, min_pass=3):
    case = Case(name, seed)
    case.context(brute_threshold=threshold, min_pass=min_pass, bitmap_set=0)
    for index in range(count):
        if index % 3 == 1:
            predicate = case.predicate(20, min(threshold, 100))
            case.add(case.query(predicate), expect_brute=True)
        else:
            predicate = case.predicate(max(threshold, 4000), 20000)
            entry = case.node(predicate, passing=index % 2 == 0)
            expand = case.rng.randint(*expand_range)
            case.add(case.query(predicate, entry, expand), expect_brute=False)
    return case


def races():
    case = Case("races", 67)
    case.context(brute_threshold=128, min_pass=3, bitmap_set=0)
    bits_a = case.image.term_bits(0)
    bits_b = case.image.term_bits(1)
    merged = bits_a | bits_b

    predicate = case.predicate(6000, 20000)
    entry = case.node(predicate, passing=True)
    case.add(case.query(predicate, entry, 6), note="busy while the load waits")

    # results after the reload must differ from an ORed image
    case.context(bitmap_set=1)
    for _ in range(500):
        predicate = case.predicate(6000, 20000)
        entry = case.node(predicate, passing=True)
        query = case.query(predicate, entry, 3)
        if differs(case, query, merged) and differs(case, query, bits_a):
            break
    else:
        raise RuntimeError("races: no reload-sensitive walk")
    case.add(query, note="after reload, walk")
    for _ in range(500):
        predicate = case.predicate(20, 120)
        query = case.query(predicate)
        if differs(case, query, merged):
            break
    else:
        raise RuntimeError("races: no reload-sensitive brute scan")
    case.add(query, expect_brute=True, note="after reload, brute")

    case.context(bitmap_set=0)
    for _ in range(500):
        predicate = case.predicate(20, 120)
        query = case.query(predicate)
        if differs(case, query, merged) and differs(case, query, bits_b):
            break
    else:
        raise RuntimeError("races: no sensitive query for the second reload")
    case.add(query, expect_brute=True, note="after second reload")
    predicate = case.predicate(6000, 20000)
    entry = case.node(predicate, passing=False)
    case.add(case.query(predicate, entry, 2), note="error injection")
    return case


def all_cases():
    return [
        workload(),
        walk_entry(),
        walk_expand(),
        queue_full(),
        brute(),
        mixed("link", 71, 12),
        mixed("core_reset", 79, 15, expand_range=(4, 6)),
        mixed("fabric_reset", 83, 8, threshold=2048),
        mixed("por", 89, 6),
        mixed("registers", 97, 4),
        races(),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--list", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for case in all_cases():
        case.write(args.out)
        if args.list:
            print(case.name)
            for note in case.notes:
                print("   ", note)


if __name__ == "__main__":
    main()
