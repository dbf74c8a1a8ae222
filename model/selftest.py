#!/usr/bin/env python3
"""Burlap-LPM model self-test"""

import random
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import lpm_model as model
from lpm_model import (Engine, Tables, bits, compile_tables, format_counts, format_fits, format_sizes,
                       linear_lookup, lookup_packet, make_prefix, result_word, trie_lookup, write_packet,
                       write_packets)

MASK64 = (1 << 64) - 1
LEVELS = [12, 19, 26, 33, 40]

passed = 0
failed = 0


def check(name, ok, detail=""):
    global passed, failed
    if ok:
        passed += 1
        print(f"  pass  {name}")
    else:
        failed += 1
        print(f"  FAIL  {name}" + (f": {detail}" if detail else ""))
    return ok


def first_bits(key, length):
    return key & (MASK64 ^ ((1 << (64 - length)) - 1))


def with_low_bits(rng, key, length):
    return first_bits(key, length) | (rng.getrandbits(64) & ((1 << (64 - length)) - 1))


def mismatches(tables, prefixes, keys, limit=5):
    found = []
    for key in keys:
        got = trie_lookup(tables, key)
        want = linear_lookup(prefixes, key)
        if got != want:
            found.append(f"key {key:#018x} trie {got} linear {want}")
            if len(found) >= limit:
                break
    return found


# Clustered prefix sets

def anchor_pools(rng, roots, fanouts, caps):
    # Give the first child its parent's key, so that routes cut from the parent can lie on the child's path.
    pools = {12: []}
    seen = set()
    while len(pools[12]) < roots:
        key = rng.getrandbits(64)
        if key >> 52 not in seen:
            seen.add(key >> 52)
            pools[12].append(key)

    for depth, cap in zip(LEVELS[:-1], caps):
        below = []
        for key in pools[depth]:
            shift = 64 - depth - 7
            chunks = {bits(key, shift, 7)}
            below.append(key)
            # Number a third of the subnets in order, as an address plan would.
            in_order = rng.random() < 0.3
            for number in range(1, rng.choice(fanouts)):
                if len(below) >= cap:
                    break
                child = with_low_bits(rng, key, depth)
                if in_order:
                    child ^= (bits(child, shift, 7) ^ ((bits(key, shift, 7) + number) % 128)) << shift
                if bits(child, shift, 7) not in chunks:
                    chunks.add(bits(child, shift, 7))
                    below.append(child)
            if len(below) >= cap:
                break
        pools[depth + 7] = below
    return pools


def random_prefixes(rng, count, roots, fanouts, caps):
    pools = anchor_pools(rng, roots, fanouts, caps)
    routes = {}
    leaf_use = {}
    attempts = 0
    while len(routes) < count and attempts < 20 * count:
        attempts += 1
        length = rng.randrange(65)
        if length < 12:
            base = rng.getrandbits(64)
        else:
            depth = 40 if length >= 40 else LEVELS[(length - 12) // 7]
            anchor = rng.choice(pools[depth])
            base = anchor if rng.random() < 0.5 else with_low_bits(rng, anchor, depth)
        value = first_bits(base, length)
        if (value, length) in routes:
            continue
        if length >= 40:
            line = value >> 24
            if leaf_use.get(line, 0) >= model.LEAF_ENTRIES:
                continue
            leaf_use[line] = leaf_use.get(line, 0) + 1
        routes[(value, length)] = rng.getrandbits(32)
    return [model.Prefix(value, length, result) for (value, length), result in routes.items()], pools


def test_keys(rng, prefixes, pools, count):
    keys = [rng.getrandbits(64) for _ in range(count // 5)]
    for key in rng.sample(pools[40], min(len(pools[40]), count // 10)):
        keys.append(with_low_bits(rng, key, 40))
    for prefix in rng.sample(prefixes, min(len(prefixes), count // 4)):
        span = 1 << (64 - prefix.length)
        keys.append(with_low_bits(rng, prefix.value, prefix.length))
        keys.append((prefix.value - 1) & MASK64)
        keys.append((prefix.value + span - 1) & MASK64)
        keys.append((prefix.value + span) & MASK64)
    return keys


def run_random_sets():
    print("random prefix sets")
    profiles = [
        (300, 6, [1, 1, 2, 3, 8], [120, 120, 100, 60]),
        (1000, 10, [1, 1, 2, 4, 12, 30], [250, 250, 200, 120]),
        (2000, 8, [1, 2, 3, 30, 100], [300, 300, 250, 150]),
        (3000, 12, [1, 1, 2, 5, 40, 90], [320, 320, 280, 170]),
    ]
    totals = [{name: 0 for name in model.FORMAT_CODES} for _ in range(model.TILES)]
    for seed in range(8):
        count, roots, fanouts, caps = profiles[seed % len(profiles)]
        rng = random.Random(1000 + seed)
        prefixes, pools = random_prefixes(rng, count, roots, fanouts, caps)
        tables = compile_tables(prefixes, seed=seed)
        counts = format_counts(tables)
        for tile in range(model.TILES):
            for name, number in counts[tile].items():
                totals[tile][name] += number
        keys = test_keys(rng, prefixes, pools, 2000)
        bad = mismatches(tables, prefixes, keys)
        summary = " ".join("/".join(str(counts[tile][name]) for name in model.FORMAT_CODES) for tile in range(model.TILES))
        check(f"seed {seed}: {len(prefixes)} prefixes, {len(keys)} keys, dense/bitmap/keylist/skip per tile {summary}",
              not bad, "; ".join(bad))

    for name in model.FORMAT_CODES:
        tiles = [tile for tile in range(model.TILES) if totals[tile][name]]
        check(f"default policy chooses {name} (tiles {tiles})", bool(tiles))


# Directed cases

def find_lines(lines, form):
    return [line for line in lines if bits(line, 0, 3) == form]


def run_keylist_nested():
    print("key list with a nested route")
    rng = random.Random(7)
    key = rng.getrandbits(64)
    root_route = make_prefix(key, 8, 0x1111)
    covering = make_prefix(key, 22, 0x2222)
    nested = make_prefix(key, 30, 0x3333)
    prefixes = [root_route, covering, nested]
    tables = compile_tables(prefixes, formats={1: "keylist"})

    lists = find_lines(tables.tiles[1], model.FMT_KEYLIST)
    entries = []
    if lists:
        for number in range(model.KEYLIST_ENTRIES):
            item = bits(lists[0], 128 * (number // 5) + 3 + 25 * (number % 5), 25)
            if bits(item, 24, 1):
                entries.append((bits(item, 10, 1), bits(item, 7, 3)))
    check("tile 1 holds a key list with the child entry ahead of the /22 entry",
          len(lists) == 1 and entries == [(1, 7), (0, 3)], f"entries {entries}")

    probe = key ^ (1 << 36)
    check("key off the /30 at bit 36 gets the /22", trie_lookup(tables, probe) == (True, 0x2222), str(trie_lookup(tables, probe)))
    check("key on the /30 gets the /30", trie_lookup(tables, key) == (True, 0x3333))
    check("key off the /22 at bit 43 gets the root /8", trie_lookup(tables, key ^ (1 << 43)) == (True, 0x1111))
    keys = [key ^ (1 << position) for position in range(64)]
    check("key list agrees with linear scan on single-bit neighbours", not mismatches(tables, prefixes, keys))


def skip_lines(tables, tile):
    found = []
    for line in find_lines(tables.tiles[tile], model.FMT_SKIP):
        found.append({"span": bits(line, 3, 2), "path": bits(line, 5, 28), "result": bits(line, 42, 1),
                      "length": bits(line, 43, 5)})
    return found


def run_skip_paths():
    print("skip paths")
    rng = random.Random(11)
    key = rng.getrandbits(64)
    sibling = make_prefix(key ^ (1 << 48), 19, 0x5555)

    # Hold the upstream route in tile 0, so that tile 1 can skip 21 bits with the /26 as its result.
    upstream = make_prefix(key, 18, 0x1818)
    middle = make_prefix(key, 26, 0x2626)
    deep = make_prefix(key, 45, 0x4545)
    prefixes = [sibling, upstream, middle, deep]
    tables = compile_tables(prefixes)
    path = bits(key, 24, 21) << 7
    check("tile 1 holds a 21-bit skip over key bits 44:24 with the /26 at length 7",
          skip_lines(tables, 1) == [{"span": 2, "path": path, "result": 1, "length": 7}], str(skip_lines(tables, 1)))
    cases = [
        ("full match gets the /45", key, 0x4545),
        ("leaving at bit 30 gets the /26", key ^ (1 << 30), 0x2626),
        ("leaving at bit 37 gets the /26", key ^ (1 << 37), 0x2626),
        ("leaving at bit 38 gets the /18", key ^ (1 << 38), 0x1818),
        ("leaving at bit 40 gets the /18", key ^ (1 << 40), 0x1818),
    ]
    for name, probe, want in cases:
        got = trie_lookup(tables, probe)
        check(name, got == (True, want), str(got))

    # A /19 in the same place is tile 1's own route at length 0, so the path splits in two skip nodes.
    upstream = make_prefix(key, 19, 0x1919)
    prefixes = [sibling, upstream, middle, deep]
    tables = compile_tables(prefixes)
    tile1 = skip_lines(tables, 1)
    tile2 = skip_lines(tables, 2)
    check("under a /19, tile 1 skips 7 bits with the /19 and tile 2 skips 14 bits with the /26",
          tile1 == [{"span": 0, "path": bits(key, 38, 7) << 21, "result": 1, "length": 0}]
          and tile2 == [{"span": 1, "path": bits(key, 24, 14) << 14, "result": 1, "length": 0}],
          f"tile 1 {tile1}, tile 2 {tile2}")
    cases = [
        ("full match gets the /45", key, 0x4545),
        ("leaving at bit 30 gets the /26", key ^ (1 << 30), 0x2626),
        ("leaving at bit 40 gets the /19", key ^ (1 << 40), 0x1919),
        ("leaving at bit 46 gets the root miss", key ^ (1 << 46), None),
    ]
    for name, probe, want in cases:
        got = trie_lookup(tables, probe)
        check(name, got == ((True, want) if want is not None else (False, 0)), str(got))
    keys = [key ^ (1 << position) for position in range(64)]
    check("skip paths agree with linear scan on single-bit neighbours", not mismatches(tables, prefixes, keys))


def run_forced_formats():
    print("forced formats")
    rng = random.Random(13)
    prefixes = []
    families = []
    while len(families) < 4:
        key = rng.getrandbits(64)
        if all(key >> 52 != other >> 52 for other in families):
            families.append(key)
    for key in families:
        for length in (5, 15, 22, 29, 36, 50, 64):
            prefixes.append(make_prefix(key, length, rng.getrandbits(32)))
    prefixes = list({(prefix.value, prefix.length): prefix for prefix in prefixes}.values())
    keys = []
    for key in families:
        keys.extend(key ^ (1 << position) for position in range(64))
        keys.append(key)

    for tile in range(model.TILES):
        for name, code in model.FORMAT_CODES.items():
            tables = compile_tables(prefixes, formats={tile: name}, seed=tile + 1)
            used = [line for line in tables.tiles[tile] if line]
            right = used and all(bits(line, 0, 3) == code for line in used)
            bad = mismatches(tables, prefixes, keys)
            check(f"tile {tile} forced to {name}", right and not bad,
                  f"formats {format_counts(tables)[tile]}; " + "; ".join(bad))

    wide = [make_prefix(families[0] ^ (child << 45), 19, child) for child in range(21)]
    for tile_format, expected in (("skip", "cannot be a skip"), ("keylist", "more than a key list")):
        try:
            compile_tables(wide, formats={0: tile_format})
            check(f"forcing {tile_format} on a 21-child node raises", False, "no error")
        except ValueError as error:
            check(f"forcing {tile_format} on a 21-child node raises", expected in str(error), str(error))


def run_overflows():
    print("table overflows")
    rng = random.Random(17)
    key = rng.getrandbits(64)
    crowded = [make_prefix(key ^ (index << 19), 45, index) for index in range(17)]
    try:
        compile_tables(crowded)
        check("17 routes under one /40 raise", False, "no error")
    except ValueError as error:
        check("17 routes under one /40 raise", "leaf line" in str(error), str(error))

    spread = [make_prefix(index << 52, 20, index) for index in range(513)]
    try:
        compile_tables(spread)
        check("513 populated /12 raise", False, "no error")
    except ValueError as error:
        check("513 populated /12 raise", "tile 0 node memory overflows" in str(error), str(error))


def run_format_sizes():
    print("format sizes")
    fitting = []
    for stride in (6, 7, 8):
        size = format_sizes(stride)
        fits = format_fits(stride)
        print(f"    stride {stride}: bitmap {size['bitmap_bits']} bits, dense {size['dense_bits']} bits, "
              f"key list {size['keylist_per_word']} per word ({size['keylist_entries']} per line), "
              f"leaf entry {size['leaf_entry_bits']} bits, {size['leaf_per_line']} per line"
              f"{', straddling macro words' if size['leaf_straddles'] else ''}; "
              f"misfits {[name for name, ok in fits.items() if not ok] or 'none'}")
        if all(fits.values()):
            fitting.append(stride)
    check("bitmap node is 152, 280 and 536 bits at strides 6, 7 and 8",
          [format_sizes(stride)["bitmap_bits"] for stride in (6, 7, 8)] == [152, 280, 536])
    check("leaf holds 15 entries at stride 6 and 16 at stride 7",
          format_sizes(6)["leaf_per_line"] == 15 and format_sizes(7)["leaf_per_line"] == 16)
    check("key list holds 5 entries per word at stride 7", format_sizes(7)["keylist_per_word"] == 5)
    check(f"every format fits only at stride 7 (fits at {fitting})", fitting == [7])


# Write stream

def engine_matches(engine, tables):
    differences = []
    if engine.tables.root != tables.root:
        differences.append("root")
    for tile in range(model.TILES):
        if engine.tables.tiles[tile] != tables.tiles[tile]:
            differences.append(f"tile {tile}")
    if engine.tables.leaf != tables.leaf:
        differences.append("leaf")
    if engine.tables.results != tables.results:
        differences.append("results")
    return differences


def stream_order_errors(packets):
    rank = {6: 0, 5: 1, 4: 2, 3: 3, 2: 4, 1: 5, 0: 6}
    errors = []
    last_rank = 0
    expected_part = 0
    for number, packet in enumerate(packets):
        target = bits(packet, 78, 3)
        part = bits(packet, 64, 2)
        if rank[target] < last_rank:
            errors.append(f"packet {number} goes back to target {target}")
        last_rank = rank[target]
        if part != expected_part:
            errors.append(f"packet {number} carries part {part}, expected {expected_part}")
        expected_part = (part + 1) % model.PARTS[target]
    return errors[:5]


def run_write_stream():
    print("write stream")
    rng = random.Random(23)
    old_prefixes, pools = random_prefixes(rng, 1500, 8, [1, 2, 3, 30, 90], [300, 300, 250, 150])
    old = compile_tables(old_prefixes, seed=3)
    packets = write_packets(old)
    engine = Engine()
    for packet in packets:
        engine.request(packet)
    check(f"{len(packets)} packets build the full image", not engine_matches(engine, old), str(engine_matches(engine, old)))
    check("full image stream is ordered and its parts are consecutive", not stream_order_errors(packets),
          str(stream_order_errors(packets)))

    keys = test_keys(rng, old_prefixes, pools, 600)
    bad = []
    for handle, key in enumerate(keys):
        hit, result = linear_lookup(old_prefixes, key)
        if engine.request(lookup_packet(key, handle)) != result_word(handle, hit, result):
            bad.append(f"key {key:#018x}")
    check(f"{len(keys)} lookup packets give linear-scan result words", not bad, "; ".join(bad[:5]))

    # Move to a second set: keep most routes, drop some, add some, change some results.
    kept = [prefix for prefix in old_prefixes if rng.random() < 0.8]
    kept = [prefix._replace(result=rng.getrandbits(32)) if rng.random() < 0.1 else prefix for prefix in kept]
    extra, _ = random_prefixes(rng, 300, 4, [1, 2, 5], [60, 60, 50, 30])
    merged = {(prefix.value, prefix.length): prefix for prefix in kept}
    leaf_use = {}
    for prefix in merged.values():
        if prefix.length >= 40:
            leaf_use[prefix.value >> 24] = leaf_use.get(prefix.value >> 24, 0) + 1
    for prefix in extra:
        if (prefix.value, prefix.length) in merged:
            continue
        if prefix.length >= 40:
            if leaf_use.get(prefix.value >> 24, 0) >= model.LEAF_ENTRIES:
                continue
            leaf_use[prefix.value >> 24] = leaf_use.get(prefix.value >> 24, 0) + 1
        merged[(prefix.value, prefix.length)] = prefix
    new_prefixes = list(merged.values())
    new = compile_tables(new_prefixes, seed=4)
    update = write_packets(new, old)
    for packet in update:
        engine.request(packet)
    check(f"{len(update)} update packets turn the old image into the new one", not engine_matches(engine, new),
          str(engine_matches(engine, new)))
    check("update stream is ordered and its parts are consecutive", not stream_order_errors(update),
          str(stream_order_errors(update)))

    # Change the result of one root route, which has exactly one result index.
    changed = list(new_prefixes)
    number = next(number for number, prefix in enumerate(changed) if prefix.length <= model.ROOT_BITS)
    changed[number] = changed[number]._replace(result=changed[number].result ^ 1)
    small = write_packets(compile_tables(changed, seed=4), new)
    words = {(bits(packet, 78, 3), bits(packet, 66, 12)) for packet in small}
    check("an unchanged image needs no packets", not write_packets(new, new))
    check("one changed result gives the four parts of one result word",
          len(small) == 4 and len(words) == 1 and words.pop()[0] == model.TARGET_RESULT, f"{len(small)} packets")
    check("updated engine agrees with linear scan", not mismatches(engine.tables, new_prefixes, test_keys(rng, new_prefixes, pools, 600)))


def run_staged_writes():
    print("staged writes")
    route = make_prefix(0x1234_5678_9ABC_DEF0, 8, 0xAAAA_0001)
    deep = make_prefix(0x1234_5678_9ABC_DEF0, 50, 0xAAAA_0002)
    tables = compile_tables([route, deep])
    key = 0x12FF_0000_0000_0000
    index = bits(tables.root[key >> 52], 11, 13)
    line = index // 8
    shift = 32 * (index % 8)
    changed = (tables.results[line] & ~(0xFFFF_FFFF << shift)) | (0xBBBB_0003 << shift)
    parts = [write_packet(model.TARGET_RESULT, line, part, bits(changed, 64 * part, 64)) for part in range(4)]

    def result_of(engine):
        return bits(engine.request(lookup_packet(key, 0x55)), 8, 32)

    engine = Engine(tables)
    check("lookup before the write sees the old result", result_of(engine) == 0xAAAA_0001)
    engine.request(parts[3])
    check("last part alone is discarded", engine.tables.results[line] == tables.results[line] and result_of(engine) == 0xAAAA_0001)

    engine.request(parts[0])
    engine.request(parts[2])
    engine.request(parts[3])
    check("last part with part 1 missing is discarded", engine.tables.results[line] == tables.results[line])

    engine.request(parts[0])
    engine.request(parts[1])
    engine.reset()
    engine.request(parts[2])
    engine.request(parts[3])
    check("reset between parts discards the word", engine.tables.results[line] == tables.results[line])

    engine.request(parts[0])
    engine.request(parts[1])
    between = result_of(engine)
    engine.request(parts[2])
    engine.request(parts[3])
    check("lookup between parts sees the old word", between == 0xAAAA_0001)
    check("last part with every earlier part commits", result_of(engine) == 0xBBBB_0003)

    engine = Engine(tables)
    engine.request(write_packet(model.TARGET_RESULT, line, 0, 0))
    for part in range(4):
        engine.request(parts[part])
    check("a part sent twice uses the later copy", engine.tables.results[line] == changed)

    engine = Engine(tables)
    engine.request(parts[0])
    engine.request(write_packet(model.TARGET_LEAF, 0, 0, MASK64))
    for part in range(1, 4):
        engine.request(parts[part])
    check("writes to other targets may interleave", engine.tables.results[line] == changed)

    engine = Engine(tables)
    entry = key >> 52
    ignored = [
        write_packet(model.TARGET_NONE, entry, 0, 0),
        write_packet(model.TARGET_ROOT, entry, 1, 0),
        write_packet(model.TARGET_ROOT, entry, 3, 0),
        (3 << 125) | (model.TARGET_ROOT << 78) | (entry << 66),
        (0 << 125) | (model.TARGET_ROOT << 78) | (entry << 66),
        (7 << 125) | key,
    ]
    answers = [engine.request(packet) for packet in ignored]
    check("target 7, parts above the last part and unknown opcodes change nothing",
          answers == [None] * len(ignored) and not engine_matches(engine, tables))
    engine.request(write_packet(model.TARGET_ROOT, entry, 0, 0))
    check("a root write commits in one part", engine.tables.root[entry] == 0 and result_of(engine) == 0)
    check("a miss returns hit 0 and result 0 with the handle",
          engine.request(lookup_packet(key, 0xABCDEF)) == 0xABCDEF << 40)


def run_negative():
    print("negative check")
    rng = random.Random(29)
    prefixes, pools = random_prefixes(rng, 800, 6, [1, 2, 3, 12], [150, 150, 120, 80])
    tables = compile_tables(prefixes)
    deep = next(prefix for prefix in prefixes if prefix.length >= 48)
    keys = [with_low_bits(rng, deep.value, deep.length) for _ in range(4)]
    check("clean tables agree on the chosen keys", not mismatches(tables, prefixes, keys))

    # Flip one bit of the leaf entry that the keys hit.
    damaged = tables.copy()
    flipped = False
    for line, word in enumerate(damaged.leaf):
        for number in range(model.LEAF_ENTRIES):
            item = bits(word, 64 * number, 64)
            if bits(item, 0, 1) and bits(item, 1, 5) == deep.length - 40 and bits(item, 6, 24) == bits(deep.value, 0, 24) \
                    and bits(item, 30, 32) == deep.result:
                damaged.leaf[line] = word ^ (1 << (64 * number + 30))
                flipped = True
    caught = mismatches(damaged, prefixes, keys)
    check("a corrupted leaf entry is reported as a mismatch", flipped and bool(caught), "mismatch not caught")

    damaged = tables.copy()
    damaged.root[deep.value >> 52] ^= 1
    check("a corrupted root entry is reported as a mismatch", bool(mismatches(damaged, prefixes, keys)), "mismatch not caught")


def main():
    start = time.monotonic()
    run_format_sizes()
    run_random_sets()
    run_keylist_nested()
    run_skip_paths()
    run_forced_formats()
    run_overflows()
    run_write_stream()
    run_staged_writes()
    run_negative()
    print(f"finished in {time.monotonic() - start:.1f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
