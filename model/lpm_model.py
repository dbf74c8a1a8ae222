"""Burlap-LPM reference model

The table compiler picks one format for every node that a lookup can reach,
in this order of preference:

* skip, when the node has exactly one child and at most one result, and that
  result lies on the path to the child. The path is extended through the
  following tiles while each node on it has one child and the path still
  carries at most one result, so it spans 7, 14, 21 or 28 bits and never
  goes past the leaf.
* key list, when the node's results and children make at most 20 entries.
* dense, when at least half of the chunks from its first child to its last
  have a child.
* bitmap otherwise.

A tile named in ``formats`` takes the given format for every node there, and
a skip path never runs across such a tile. A node that cannot take the forced
format raises ValueError.

Lines and result indices are taken first fit from one allocator per memory.
A dense node needs only the slots at base + chunk for the chunks that it
uses, so other nodes can fill the holes of a sparse dense block. With a
nonzero seed the allocators start at random points and wrap round the end of
their memory, node order is shuffled, and leaf pointers carry a random bit 8
(which the leaf ignores). A memory that cannot hold the set, or a leaf line
that would need more than 16 entries, raises ValueError naming it.

The line layouts are those of stride 7. ``format_sizes`` evaluates the format
sizes at any stride.
"""

import copy
import random
from dataclasses import dataclass, field
from typing import NamedTuple

STRIDE = 7
ROOT_BITS = 12
TILES = 4
KEY_BITS = 64
LEAF_BITS = KEY_BITS - ROOT_BITS - TILES * STRIDE
CHUNKS = 1 << STRIDE
SKIP_BITS = TILES * STRIDE

ROOT_ENTRIES = 1 << ROOT_BITS
TILE_LINES = 512
LEAF_LINES = 256
LEAF_ENTRIES = 16
KEYLIST_ENTRIES = 20
KEYLIST_PER_WORD = 5
RESULT_INDICES = 8192
RESULTS_PER_LINE = 8
RESULT_LINES = RESULT_INDICES // RESULTS_PER_LINE

NODE_LINE_BITS = 512
LEAF_LINE_BITS = 1024
RESULT_LINE_BITS = 256
WORD_BITS = 128

OP_LOOKUP = 1
OP_WRITE = 2

TARGET_ROOT = 0
TARGET_TILE0 = 1
TARGET_LEAF = 5
TARGET_RESULT = 6
TARGET_NONE = 7
PARTS = {0: 1, 1: 2, 2: 2, 3: 2, 4: 2, 5: 2, 6: 4}

FMT_NONE = 0
FMT_DENSE = 1
FMT_BITMAP = 2
FMT_KEYLIST = 3
FMT_SKIP = 4
FORMAT_CODES = {"dense": FMT_DENSE, "bitmap": FMT_BITMAP, "keylist": FMT_KEYLIST, "skip": FMT_SKIP}
FORMAT_NAMES = {code: name for name, code in FORMAT_CODES.items()}

MASK64 = (1 << 64) - 1


class Prefix(NamedTuple):
    value: int
    length: int
    result: int


@dataclass
class Tables:
    root: list = field(default_factory=lambda: [0] * ROOT_ENTRIES)
    tiles: list = field(default_factory=lambda: [[0] * TILE_LINES for _ in range(TILES)])
    leaf: list = field(default_factory=lambda: [0] * LEAF_LINES)
    results: list = field(default_factory=lambda: [0] * RESULT_LINES)

    def copy(self):
        return copy.deepcopy(self)


def bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def top(value, length):
    return value >> (KEY_BITS - length)


def tile_start(tile):
    return ROOT_BITS + STRIDE * tile


def chunk(key, tile):
    return bits(key, KEY_BITS - tile_start(tile) - STRIDE, STRIDE)


def make_prefix(key, length, result):
    mask = MASK64 ^ ((1 << (KEY_BITS - length)) - 1)
    return Prefix(key & mask, length, result)


def result_at(tables, index):
    line = tables.results[index // RESULTS_PER_LINE]
    return bits(line, 32 * (index % RESULTS_PER_LINE), 32)


# Packets

def lookup_packet(key, handle):
    return (OP_LOOKUP << 125) | (bits(handle, 0, 24) << 64) | (key & MASK64)


def write_packet(target, address, part, data):
    return (OP_WRITE << 125) | (bits(target, 0, 3) << 78) | (bits(address, 0, 12) << 66) \
        | (bits(part, 0, 2) << 64) | (data & MASK64)


def result_word(handle, hit, result):
    if not hit:
        result = 0
    return (bits(handle, 0, 24) << 40) | (bits(result, 0, 32) << 8) | int(bool(hit))


# Reference lookups

def linear_lookup(prefixes, key):
    best = None
    for prefix in prefixes:
        if top(key ^ prefix.value, prefix.length) == 0 and (best is None or prefix.length > best.length):
            best = prefix
    if best is None:
        return False, 0
    return True, best.result


def trie_lookup(tables, key):
    entry = tables.root[top(key, ROOT_BITS)]
    best_valid = bits(entry, 10, 1)
    best = bits(entry, 11, 13)
    node_valid = bits(entry, 0, 1)
    node = bits(entry, 1, 9)
    passes = 0

    for tile in range(TILES):
        if not node_valid:
            break
        if passes:
            passes -= 1
            continue

        line = tables.tiles[tile][node]
        index = chunk(key, tile)
        form = bits(line, 0, 3)
        node_valid = 0

        if form == FMT_DENSE:
            if bits(line, 256 + index, 1):
                best_valid = 1
                best = (bits(line, 12, 13) + index) % RESULT_INDICES
            if bits(line, 128 + index, 1):
                node_valid = 1
                node = (bits(line, 3, 9) + index) % TILE_LINES

        elif form == FMT_BITMAP:
            internal = bits(line, 256, CHUNKS - 1)
            external = bits(line, 128, CHUNKS)
            for length in range(STRIDE - 1, -1, -1):
                position = (1 << length) - 1 + (index >> (STRIDE - length))
                if bits(internal, position, 1):
                    below = bin(bits(internal, 0, position)).count("1")
                    best_valid = 1
                    best = (bits(line, 12, 13) + below) % RESULT_INDICES
                    break
            if bits(external, index, 1):
                below = bin(bits(external, 0, index)).count("1")
                node_valid = 1
                node = (bits(line, 3, 9) + below) % TILE_LINES

        elif form == FMT_KEYLIST:
            result_found = False
            child_found = False
            for number in range(KEYLIST_ENTRIES):
                low = WORD_BITS * (number // KEYLIST_PER_WORD) + 3 + 25 * (number % KEYLIST_PER_WORD)
                item = bits(line, low, 25)
                length = bits(item, 7, 3)
                if not bits(item, 24, 1):
                    continue
                if (bits(item, 0, 7) ^ index) >> (STRIDE - length):
                    continue
                pointer = bits(item, 11, 13)
                if bits(item, 10, 1):
                    if not child_found:
                        child_found = True
                        node_valid = 1
                        node = bits(pointer, 0, 9)
                elif not result_found:
                    result_found = True
                    best_valid = 1
                    best = pointer

        elif form == FMT_SKIP:
            span = bits(line, 3, 2)
            path = bits(line, 5, SKIP_BITS)
            window = bits(key, KEY_BITS - tile_start(tile) - SKIP_BITS, SKIP_BITS)
            difference = path ^ window
            result_length = bits(line, 43, 5)
            if bits(line, 42, 1) and result_length <= SKIP_BITS:
                if difference >> (SKIP_BITS - result_length) == 0:
                    best_valid = 1
                    best = bits(line, 48, 13)
            path_length = STRIDE * (span + 1)
            if difference >> (SKIP_BITS - path_length) == 0 and tile + span < TILES:
                node_valid = 1
                node = bits(line, 33, 9)
                passes = span

    if node_valid and not passes:
        line = tables.leaf[node % LEAF_LINES]
        leaf_key = bits(key, 0, LEAF_BITS)
        for number in range(LEAF_ENTRIES):
            item = bits(line, 64 * number, 64)
            length = bits(item, 1, 5)
            if not bits(item, 0, 1) or length > LEAF_BITS:
                continue
            if (bits(item, 6, LEAF_BITS) ^ leaf_key) >> (LEAF_BITS - length) == 0:
                return True, bits(item, 30, 32)

    if best_valid:
        return True, result_at(tables, best)
    return False, 0


def format_counts(tables):
    counts = []
    for lines in tables.tiles:
        count = {name: 0 for name in FORMAT_CODES}
        for line in lines:
            name = FORMAT_NAMES.get(bits(line, 0, 3))
            if name:
                count[name] += 1
        counts.append(count)
    return counts


# Table compiler

class Node:
    def __init__(self):
        self.results = {}
        self.children = set()

    def entries(self):
        return len(self.results) + len(self.children)


class Allocator:
    def __init__(self, name, size, origin):
        self.name = name
        self.size = size
        self.origin = origin % size
        self.free = [True] * size
        self.filled = 0
        self.used = 0

    def fit(self, offsets):
        # Search from the origin every time, so that the patterns of sparse dense nodes interleave.
        if self.used + len(offsets) > self.size:
            raise ValueError(f"{self.name} overflows: {self.used} of {self.size} in use, {len(offsets)} more needed")
        while not self.free[(self.origin + self.filled) % self.size]:
            self.filled += 1
        for step in range(self.filled, self.size):
            start = (self.origin + step) % self.size
            if all(self.free[(start + offset) % self.size] for offset in offsets):
                for offset in offsets:
                    self.free[(start + offset) % self.size] = False
                self.used += len(offsets)
                return start
        raise ValueError(f"{self.name} has no room for a block of {len(offsets)} in a span of {offsets[-1] + 1}")


class Block:
    def __init__(self, offsets, routes=None):
        self.offsets = list(offsets)
        self.routes = routes
        self.start = None


class Compiler:
    def __init__(self, prefixes, formats, seed):
        self.random = random.Random(seed)
        self.seed = seed
        self.forced = {}
        for tile, name in (formats or {}).items():
            if tile not in range(TILES) or name not in FORMAT_CODES:
                raise ValueError(f"bad forced format {name!r} at tile {tile!r}")
            self.forced[tile] = name

        self.routes = {}
        for prefix in prefixes:
            value, length, result = prefix
            if not 0 <= length <= KEY_BITS or not 0 <= value <= MASK64:
                raise ValueError(f"bad prefix {prefix}")
            if value & ((1 << (KEY_BITS - length)) - 1):
                raise ValueError(f"prefix {value:#018x}/{length} has bits set below its length")
            if not 0 <= result < 1 << 32:
                raise ValueError(f"result {result:#x} of {value:#018x}/{length} is wider than 32 bits")
            if (value, length) in self.routes:
                raise ValueError(f"prefix {value:#018x}/{length} appears twice")
            self.routes[(value, length)] = result

        self.tables = Tables()
        self.nodes = [{} for _ in range(TILES)]
        self.leaves = {}
        self.reached = [[] for _ in range(TILES + 1)]
        self.location = {}
        self.plans = {}
        self.line_blocks = [[] for _ in range(TILES + 1)]
        self.result_blocks = []
        self.root_results = []

    def node(self, tile, path):
        return self.nodes[tile].setdefault(path, Node())

    def run(self):
        self.sort_routes()
        self.plan()
        self.allocate()
        self.encode()
        return self.tables

    def sort_routes(self):
        for (value, length), result in self.routes.items():
            if length <= ROOT_BITS:
                continue
            stage = TILES if length >= KEY_BITS - LEAF_BITS else (length - ROOT_BITS) // STRIDE
            for tile in range(stage):
                self.node(tile, top(value, tile_start(tile))).children.add(chunk(value, tile))
            if stage == TILES:
                item = (length - (KEY_BITS - LEAF_BITS), bits(value, 0, LEAF_BITS), result)
                self.leaves.setdefault(top(value, KEY_BITS - LEAF_BITS), []).append(item)
            else:
                relative = length - tile_start(stage)
                slot = (relative, chunk(value, stage) >> (STRIDE - relative))
                self.node(stage, top(value, tile_start(stage))).results[slot] = result

    # Format choice

    def skip_path(self, tile, path):
        members = []
        result = None
        stage = tile
        while stage < TILES:
            node = self.nodes[stage][path]
            if len(node.children) != 1 or (stage > tile and stage in self.forced):
                break
            (child,) = node.children
            if node.results:
                if result is not None or len(node.results) > 1:
                    break
                ((relative, value), route), = node.results.items()
                if value != child >> (STRIDE - relative):
                    break
                result = (STRIDE * (stage - tile) + relative, route)
            members.append(child)
            path = (path << STRIDE) | child
            stage += 1
        if not members:
            return None
        return members, result, stage, path

    def choose(self, tile, node, skip):
        forced = self.forced.get(tile)
        if forced == "skip" and skip is None:
            raise ValueError(f"a tile {tile} node cannot be a skip node: "
                             f"{len(node.children)} children, {len(node.results)} results")
        if forced == "keylist" and node.entries() > KEYLIST_ENTRIES:
            raise ValueError(f"a tile {tile} node has {node.entries()} entries, more than a key list holds")
        if forced:
            return forced
        if skip is not None:
            return "skip"
        if node.entries() <= KEYLIST_ENTRIES:
            return "keylist"
        children = sorted(node.children)
        if children and 2 * len(children) >= children[-1] - children[0] + 1:
            return "dense"
        return "bitmap"

    def reach(self, stage, path, block, offset=0):
        self.reached[stage].append(path)
        self.location[(stage, path)] = (block, offset)

    def line_block(self, stage, offsets):
        block = Block(offsets)
        self.line_blocks[stage].append(block)
        return block

    def result_block(self, routes):
        # Routes are given by offset, so a dense node can leave holes in its block.
        block = Block(sorted(routes), routes)
        self.result_blocks.append(block)
        return block

    def plan(self):
        root_paths = sorted(self.nodes[0])
        if self.seed:
            self.random.shuffle(root_paths)
        for path in root_paths:
            self.reach(0, path, self.line_block(0, [0]))
        for (value, length), route in sorted(self.routes.items(), key=lambda item: item[0][1]):
            if length <= ROOT_BITS:
                self.root_results.append((value, length, self.result_block({0: route})))

        for tile in range(TILES):
            for path in self.reached[tile]:
                node = self.nodes[tile][path]
                skip = self.skip_path(tile, path)
                name = self.choose(tile, node, skip)
                plan = {"name": name}
                self.plans[(tile, path)] = plan
                children = sorted(node.children)
                stage = tile + 1

                if name == "skip":
                    members, result, stage, target = skip
                    plan["skip"] = (members, stage)
                    self.reach(stage, target, self.line_block(stage, [0]))
                    plan["target"] = target
                    if result is not None:
                        plan["result"] = (result[0], self.result_block({0: result[1]}))

                elif name == "keylist":
                    for child in children:
                        self.reach(stage, (path << STRIDE) | child, self.line_block(stage, [0]))
                    ranked = sorted(node.results.items(), key=lambda item: (-item[0][0], item[0][1]))
                    plan["results"] = [(slot, self.result_block({0: route})) for slot, route in ranked]

                elif name == "dense":
                    if children:
                        block = self.line_block(stage, [child - children[0] for child in children])
                        for child in children:
                            self.reach(stage, (path << STRIDE) | child, block, child - children[0])
                    covered = {}
                    for index in range(CHUNKS):
                        for relative in range(STRIDE - 1, -1, -1):
                            route = node.results.get((relative, index >> (STRIDE - relative)))
                            if route is not None:
                                covered[index] = route
                                break
                    if covered:
                        first = min(covered)
                        plan["first"] = first
                        plan["block"] = self.result_block({index - first: route for index, route in covered.items()})

                else:
                    if children:
                        block = self.line_block(stage, range(len(children)))
                        for rank, child in enumerate(children):
                            self.reach(stage, (path << STRIDE) | child, block, rank)
                    ranked = sorted(node.results.items(), key=lambda item: (1 << item[0][0]) - 1 + item[0][1])
                    if ranked:
                        plan["block"] = self.result_block({rank: route for rank, (_, route) in enumerate(ranked)})

    # Allocation

    def allocate(self):
        offset = (lambda size: self.random.randrange(size)) if self.seed else (lambda size: 0)
        names = [f"tile {tile} node memory" for tile in range(TILES)] + ["leaf memory"]
        sizes = [TILE_LINES] * TILES + [LEAF_LINES]
        for stage in range(TILES + 1):
            allocator = Allocator(names[stage], sizes[stage], offset(sizes[stage]))
            self.place(allocator, self.line_blocks[stage])
        self.place(Allocator("result table", RESULT_INDICES, offset(RESULT_INDICES)), self.result_blocks)

    def place(self, allocator, blocks):
        # Place the widest blocks first, so that single lines cannot fragment the memory under them.
        for block in sorted(blocks, key=lambda block: (-block.offsets[-1], -len(block.offsets))):
            block.start = allocator.fit(block.offsets)

    def line(self, stage, path):
        block, offset = self.location[(stage, path)]
        size = LEAF_LINES if stage == TILES else TILE_LINES
        return (block.start + offset) % size

    def pointer(self, stage, line):
        # Leaf pointers are 9 bits wide and the leaf ignores bit 8.
        if stage == TILES and self.seed:
            return (line + LEAF_LINES * self.random.randrange(2)) % TILE_LINES
        return line

    # Encoding

    def encode(self):
        results = [0] * RESULT_INDICES
        for block in self.result_blocks:
            for offset, route in block.routes.items():
                results[(block.start + offset) % RESULT_INDICES] = route
        for index, value in enumerate(results):
            self.tables.results[index // RESULTS_PER_LINE] |= value << (32 * (index % RESULTS_PER_LINE))

        root = self.tables.root
        for value, length, block in self.root_results:
            first = top(value, ROOT_BITS)
            for entry in range(first, first + (1 << (ROOT_BITS - length))):
                root[entry] = (block.start << 11) | (1 << 10)
        for path in self.reached[0]:
            root[path] |= (self.line(0, path) << 1) | 1

        for tile in range(TILES):
            for path in self.reached[tile]:
                self.tables.tiles[tile][self.line(tile, path)] = self.encode_node(tile, path)

        for path in self.reached[TILES]:
            items = self.leaves[path]
            if len(items) > LEAF_ENTRIES:
                raise ValueError(f"leaf line for {path << LEAF_BITS:#018x}/40 needs {len(items)} entries, "
                                 f"more than {LEAF_ENTRIES}")
            word = 0
            for number, (length, key, route) in enumerate(sorted(items, key=lambda item: (-item[0], item[1]))):
                word |= (route << 30 | key << 6 | length << 1 | 1) << (64 * number)
            self.tables.leaf[self.line(TILES, path)] = word

    def encode_node(self, tile, path):
        node = self.nodes[tile][path]
        plan = self.plans[(tile, path)]
        name = plan["name"]
        stage = tile + 1
        children = sorted(node.children)

        if name == "skip":
            members, stage = plan["skip"]
            walk = 0
            for member in members:
                walk = (walk << STRIDE) | member
            target = self.pointer(stage, self.line(stage, plan["target"]))
            span = len(members) - 1
            line = FMT_SKIP | (span << 3) | ((walk << (SKIP_BITS - STRIDE * len(members))) << 5) | (target << 33)
            if "result" in plan:
                length, block = plan["result"]
                line |= (1 << 42) | (length << 43) | (block.start << 48)
            return line

        if name == "keylist":
            items = []
            for child in children:
                pointer = self.pointer(stage, self.line(stage, (path << STRIDE) | child))
                items.append((1 << 24) | (pointer << 11) | (1 << 10) | (STRIDE << 7) | child)
            for (relative, value), block in plan["results"]:
                items.append((1 << 24) | (block.start << 11) | (relative << 7) | (value << (STRIDE - relative)))
            line = FMT_KEYLIST
            for number, item in enumerate(items):
                line |= item << (WORD_BITS * (number // KEYLIST_PER_WORD) + 3 + 25 * (number % KEYLIST_PER_WORD))
            return line

        child_base = 0
        result_base = 0
        if name == "dense":
            child_valid = 0
            if children:
                first = self.line(stage, (path << STRIDE) | children[0])
                child_base = self.pointer(stage, (first - children[0]) % TILE_LINES)
                for child in children:
                    child_valid |= 1 << child
            result_valid = 0
            if "block" in plan:
                result_base = (plan["block"].start - plan["first"]) % RESULT_INDICES
                for offset in plan["block"].routes:
                    result_valid |= 1 << (plan["first"] + offset)
            return FMT_DENSE | (child_base << 3) | (result_base << 12) | (child_valid << 128) | (result_valid << 256)

        external = 0
        if children:
            child_base = self.pointer(stage, self.line(stage, (path << STRIDE) | children[0]))
            for child in children:
                external |= 1 << child
        internal = 0
        for relative, value in node.results:
            internal |= 1 << ((1 << relative) - 1 + value)
        if "block" in plan:
            result_base = plan["block"].start
        return FMT_BITMAP | (child_base << 3) | (result_base << 12) | (external << 128) | (internal << 256)


def compile_tables(prefixes, formats=None, seed=0):
    return Compiler(prefixes, formats, seed).run()


# Write stream

def table_words(tables):
    for line, value in enumerate(tables.results):
        yield TARGET_RESULT, line, value
    for line, value in enumerate(tables.leaf):
        for column in range(LEAF_LINE_BITS // WORD_BITS):
            yield TARGET_LEAF, (line << 3) | column, bits(value, WORD_BITS * column, WORD_BITS)
    for tile in range(TILES - 1, -1, -1):
        for line, value in enumerate(tables.tiles[tile]):
            for column in range(NODE_LINE_BITS // WORD_BITS):
                yield TARGET_TILE0 + tile, (line << 2) | column, bits(value, WORD_BITS * column, WORD_BITS)
    for index, value in enumerate(tables.root):
        yield TARGET_ROOT, index, value


def write_packets(tables, old=None):
    old_words = table_words(old if old is not None else Tables())
    packets = []
    for (target, address, word), (_, _, previous) in zip(table_words(tables), old_words):
        if word == previous:
            continue
        for part in range(PARTS[target]):
            packets.append(write_packet(target, address, part, bits(word, 64 * part, 64)))
    return packets


# Packet-level engine

class Engine:
    def __init__(self, tables=None):
        self.tables = tables.copy() if tables is not None else Tables()
        self.reset()

    def reset(self):
        self.staged = {target: [0] * (parts - 1) for target, parts in PARTS.items()}
        self.present = {target: 0 for target in PARTS}

    def request(self, word):
        opcode = bits(word, 125, 3)
        if opcode == OP_LOOKUP:
            key = bits(word, 0, 64)
            hit, result = trie_lookup(self.tables, key)
            return result_word(bits(word, 64, 24), hit, result)
        if opcode == OP_WRITE:
            self.write(bits(word, 78, 3), bits(word, 66, 12), bits(word, 64, 2), bits(word, 0, 64))
        return None

    def write(self, target, address, part, data):
        if target not in PARTS:
            return
        last = PARTS[target] - 1
        if part > last:
            return
        if part < last:
            self.staged[target][part] = data
            self.present[target] |= 1 << part
            return

        complete = self.present[target] == (1 << last) - 1
        self.present[target] = 0
        if not complete:
            return
        word = data << (64 * last)
        for number, value in enumerate(self.staged[target]):
            word |= value << (64 * number)
        self.commit(target, address, word)

    def commit(self, target, address, word):
        if target == TARGET_ROOT:
            self.tables.root[bits(address, 0, 12)] = bits(word, 0, 39)
        elif target == TARGET_RESULT:
            self.tables.results[bits(address, 0, 10)] = word
        elif target == TARGET_LEAF:
            lines = self.tables.leaf
            line = bits(address, 3, 8)
            shift = WORD_BITS * bits(address, 0, 3)
            lines[line] = (lines[line] & ~(((1 << WORD_BITS) - 1) << shift)) | (word << shift)
        else:
            lines = self.tables.tiles[target - TARGET_TILE0]
            line = bits(address, 2, 9)
            shift = WORD_BITS * bits(address, 0, 2)
            lines[line] = (lines[line] & ~(((1 << WORD_BITS) - 1) << shift)) | (word << shift)


# Format sizes

def format_sizes(stride):
    leaf_key = KEY_BITS - ROOT_BITS - TILES * stride
    leaf_entry = 1 + 5 + leaf_key + 32
    # Pad a leaf entry to 64 bits where it fits, so that two entries share a macro word.
    if leaf_entry <= 64:
        leaf_per_line = LEAF_LINE_BITS // 64
        leaf_straddles = False
    else:
        leaf_per_line = LEAF_LINE_BITS // leaf_entry
        leaf_straddles = WORD_BITS % leaf_entry != 0
    length_field = stride.bit_length()
    keylist_entry = 1 + 13 + 1 + length_field + stride
    keylist_per_word = (WORD_BITS - 3) // keylist_entry
    return {
        "bitmap_bits": (1 << stride) - 1 + (1 << stride) + 9 + 13 + 3,
        "dense_bits": (1 << stride) + (1 << stride) + 9 + 13 + 3,
        "skip_bits": 3 + 2 + TILES * stride + 9 + 1 + (TILES * stride).bit_length() + 13,
        "keylist_entry_bits": keylist_entry,
        "keylist_per_word": keylist_per_word,
        "keylist_entries": keylist_per_word * (NODE_LINE_BITS // WORD_BITS),
        "leaf_key_bits": leaf_key,
        "leaf_entry_bits": leaf_entry,
        "leaf_per_line": leaf_per_line,
        "leaf_straddles": leaf_straddles,
    }


def format_fits(stride):
    size = format_sizes(stride)
    return {
        "dense": size["dense_bits"] <= NODE_LINE_BITS,
        "bitmap": size["bitmap_bits"] <= NODE_LINE_BITS,
        "keylist": size["keylist_entries"] >= KEYLIST_ENTRIES,
        "skip": size["skip_bits"] <= NODE_LINE_BITS,
        "leaf": size["leaf_per_line"] >= LEAF_ENTRIES and not size["leaf_straddles"],
    }
