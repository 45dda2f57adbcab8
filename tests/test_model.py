#!/usr/bin/env python3
"""Checks of the reference model. Runs under pytest or as a plain script."""

import os
import random
import struct
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests"))

import fdu_model as fm  # noqa: E402
import gen_cases  # noqa: E402

LSB = 2.0 ** -36


def f32(x):
    return struct.unpack("<I", struct.pack("<f", x))[0]


def f32_value(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def expect_failure(check, *args, **kwargs):
    try:
        check(*args, **kwargs)
    except AssertionError as failure:
        return str(failure)
    raise AssertionError("%s passed on a bad input" % check.__name__)


# Arithmetic

def test_addend_rounding():
    one = f32(1.0)
    for value, expected in [(1.5, 2), (2.5, 2), (0.5, 0), (3.5, 4), (-1.5, -2), (-2.5, -2), (-0.5, 0),
                            (0.75, 1), (0.25, 0), (1.0, 1)]:
        assert fm.addend(f32(value * LSB), one, False, 0) == (expected, False, False), value
    assert fm.addend(f32(0.5 * LSB * (1 + 2 ** -23)), one, False, 0) == (1, False, False)
    assert fm.addend(f32(1.5 * LSB), one, True, 0) == (-2, False, False)
    assert fm.addend(f32(1.5 * LSB), one, False, -1) == (1, False, False)
    assert fm.addend(f32(3.0 * LSB), one, False, -3) == (0, False, False)
    assert fm.addend(f32(5.0 * LSB), one, False, -3) == (1, False, False)


def test_addend_special_inputs():
    one = f32(1.0)
    nan = 0x7F800001
    inf = 0x7F800000
    denormal = 0x00400000
    assert fm.addend(denormal, one, False, 3) == (0, False, False)
    assert fm.addend(one, 0x80000001, False, 0) == (0, False, False)
    assert fm.addend(nan, one, False, 0) == (0, True, False)
    assert fm.addend(one, 0xFFC00000, False, 0) == (0, True, False)
    assert fm.addend(inf, 0, False, 0) == (0, True, False)
    assert fm.addend(inf, denormal, False, 0) == (0, True, False)
    assert fm.addend(inf, f32(-2.0), False, 0) == (fm.ACC_MIN, False, True)
    assert fm.addend(inf, f32(-2.0), True, 0) == (fm.ACC_MAX, False, True)
    assert fm.addend(inf, inf, False, 0) == (fm.ACC_MAX, False, True)


def test_addend_range():
    one = f32(1.0)
    assert fm.addend(f32(2.0 ** 19), one, True, 0) == (fm.ACC_MIN, False, False)
    assert fm.addend(f32(2.0 ** 19), one, False, 0) == (fm.ACC_MAX, False, True)
    assert fm.addend(f32(2.0 ** 19 - 2.0 ** -4), one, False, 0) == ((1 << 55) - (1 << 32), False, False)
    assert fm.addend(f32(2.0 ** 40), f32(2.0 ** 40), True, 3) == (fm.ACC_MIN, False, True)
    largest = f32_value(0x7F7FFFFF)
    assert fm.addend(f32(largest), f32(largest), False, 3)[2]


def test_addend_matches_float_arithmetic():
    rng = random.Random(5)
    for _ in range(20000):
        v = f32(rng.uniform(-4, 4) * 2.0 ** rng.randint(-30, 10))
        d = f32(rng.uniform(-4, 4) * 2.0 ** rng.randint(-30, 10))
        negative = rng.random() < 0.5
        exponent = rng.randint(-3, 3)
        amount, nan, overflow = fm.addend(v, d, negative, exponent)
        exact = f32_value(v) * f32_value(d) * 2.0 ** exponent * (-1 if negative else 1) / LSB
        assert not nan
        if abs(exact) < 2 ** 55 - 1:
            assert not overflow and abs(amount - exact) <= 0.5, (hex(v), hex(d), amount, exact)


# Tile

def test_tile_merge_saturates_once():
    one = f32(1.0)
    tile = fm.Tile(5, 3)
    lanes = [fm.TileUpdate(True, 5, 2, fm.scale_code(True, 0), one) for _ in range(3)]
    tile.cycle(f32(2.0 ** 18), lanes)
    assert tile.acc[2] == fm.ACC_MIN and tile.flag_ovf and not tile.flag_nan
    tile = fm.Tile(5, 3)
    tile.acc[2] = fm.ACC_MIN + 10
    lanes = [fm.TileUpdate(True, 5, 2, fm.scale_code(n == 0, 0), one) for n in range(3)]
    tile.cycle(f32(2.0 ** 18), lanes)
    assert tile.acc[2] == fm.ACC_MIN + 10 + (1 << 54) and not tile.flag_ovf


def test_tile_owner_compare():
    tile = fm.Tile(7, 2)
    lanes = [fm.TileUpdate(True, 6, 0, 0, f32(1.0)), fm.TileUpdate(False, 7, 1, 0, f32(1.0))]
    tile.cycle(f32(1.0), lanes)
    assert tile.acc == [0] * fm.ENTRIES


def test_ownership_covers_the_triangle():
    seen = {}
    for r in range(fm.BASIS):
        for c in range(r + 1):
            tile, entry = fm.owner_entry(r, c)
            assert 0 <= tile < fm.TILES and 0 <= entry < fm.ENTRIES
            assert (tile, entry) not in seen
            seen[(tile, entry)] = fm.triangle(r, c)
            assert fm.element_of(tile, entry) == fm.triangle(r, c)
    assert len(seen) == fm.ELEMENTS


# Top

def loaded_model(lanes, density, **options):
    model = fm.FduTop(lanes, **options)
    for w in range(fm.DENS_WORDS):
        assert model.density_word(w, density[2 * w] | density[2 * w + 1] << 32)
    return model


def run_records(model, group, records, blocks_of=256):
    """Sends the records as blocks that never meet a busy buffer pair, and takes the drain."""
    chunks = [records[n:n + 2 * blocks_of] for n in range(0, len(records), 2 * blocks_of)]
    model.register_write(fm.REG_GROUP, group)
    model.register_write(fm.REG_BLOCKS, len(chunks))
    model.register_write(fm.REG_CTRL, 1)
    assert model.state == "run"
    for chunk in chunks:
        for flit in gen_cases.block(group, chunk):
            model.tick(flit.fields())
        model.settle()
    model.settle()
    assert model.state == "drain"
    words = [model.drain_take() for _ in range(fm.ELEMENTS)]
    assert [last for _, last in words] == [False] * 299 + [True]
    assert model.register_read(fm.REG_STATUS) == 4
    return [fm.to_signed(word, 64) for word, _ in words]


def test_diagonal_example():
    one = f32(1.0)
    density = [0] * fm.ELEMENTS
    density[fm.triangle(0, 0)] = one
    density[fm.triangle(1, 0)] = one
    for lanes in (2, 3):
        sums = run_records(loaded_model(lanes, density), 9, [fm.make_record(one, 1, 0, 0, 0, 2)])
        assert sums[fm.triangle(1, 0)] == 1 << 36
        assert sums[fm.triangle(0, 0)] == 2 << 36
        assert sum(1 for s in sums if s) == 2


def test_three_addends_in_one_cycle():
    one = f32(1.0)
    density = [0] * fm.ELEMENTS
    density[fm.triangle(5, 2)] = one
    record = fm.make_record(f32(2.0 ** 18), 5, 5, 2, 2, 3)
    model = loaded_model(3, density)
    sums = run_records(model, 1, [record])
    assert sums[fm.triangle(5, 2)] == fm.ACC_MIN
    assert model.all_flags() == 1 << fm.FLAG_OVERFLOW
    model = loaded_model(2, density)
    sums = run_records(model, 1, [record])
    assert sums[fm.triangle(5, 2)] == fm.ACC_MIN
    assert model.all_flags() == 1 << fm.FLAG_OVERFLOW


def test_ring_forwarding():
    model = fm.FduTop(3)
    rng = random.Random(3)
    sent = []
    for cycle in range(200):
        if cycle == 80:
            model.core_reset()
        flit = (rng.getrandbits(1), rng.getrandbits(1), rng.getrandbits(1), rng.getrandbits(8), rng.getrandbits(128))
        sent.append(flit)
        out = model.tick(flit)
        if cycle >= 4:
            assert out == sent[cycle - 4]


def test_capture_rules():
    rng = random.Random(11)
    density = [f32(0.5)] * fm.ELEMENTS
    model = loaded_model(3, density)
    model.register_write(fm.REG_GROUP, 3)
    model.register_write(fm.REG_BLOCKS, 4)
    model.register_write(fm.REG_CTRL, 1)
    records = [gen_cases.random_record(rng) for _ in range(512)]
    flits = gen_cases.block(3, records) * 3
    for flit in flits:
        model.tick(flit.fields())
    assert model.blocks_dropped == 1 and model.blocks_seen == 3
    model.settle()
    for flit in gen_cases.block(3, records[:20]) + gen_cases.block(3, records[:20]):
        model.tick(flit.fields())
    model.settle()
    assert model.state == "drain" and model.records == 512 * 2 + 20
    flags = model.all_flags()
    assert flags & (1 << fm.FLAG_DROP) and flags & (1 << fm.FLAG_STRAY)

    model = loaded_model(2, density)
    model.register_write(fm.REG_GROUP, 3)
    model.register_write(fm.REG_BLOCKS, 2)
    model.register_write(fm.REG_CTRL, 1)
    for flit in gen_cases.block(3, (records * 2)[:2 * 257]) + gen_cases.block(3, records[:8]):
        model.tick(flit.fields())
    model.settle()
    assert model.state == "drain" and model.records == 8
    assert model.all_flags() == 1 << fm.FLAG_LONG


def test_start_rules():
    model = fm.FduTop(3)
    model.register_write(fm.REG_CTRL, 1)
    assert model.state == "idle" and model.all_flags() == 1 << fm.FLAG_START_DENSITY
    for w in range(149):
        model.density_word(w, 0)
    model.density_word(200, 0)
    model.register_write(fm.REG_CTRL, 1)
    assert model.state == "idle" and model.register_read(fm.REG_DENS_COUNT) == 149
    model.density_word(0, 0)
    model.register_write(fm.REG_CTRL, 1)
    assert model.state == "drain" and model.all_flags() == 0
    model.register_write(fm.REG_CTRL, 1)
    assert model.all_flags() == 1 << fm.FLAG_START_BUSY
    assert not model.density_word(3, 0)


# Direct Fock sum

def unique_integrals(basis, rng, limit=None):
    keys = sorted({min(fm.permutations(i, j, k, l))
                   for i in range(basis) for j in range(basis) for k in range(basis) for l in range(basis)})
    if limit is not None and len(keys) > limit:
        keys = rng.sample(keys, limit)
    return keys


def fock_check(lanes, basis, count=None, seed=1, **options):
    """Model sums against F(a,b) = sum D(c,d)(2(ab|cd) - (ac|bd)) over the full matrices."""
    rng = random.Random(seed)
    integrals = []
    records = []
    for key in unique_integrals(basis, rng, count):
        value = f32(rng.uniform(-1.0, 1.0) * 2.0 ** rng.randint(-6, 0))
        integrals.append((key, f32_value(value)))
        order = rng.choice(sorted(fm.permutations(*key)))
        records.append(fm.make_record(value, *order, fm.degeneracy_code(*key)))
    records.append(fm.make_record(0, 0, 0, 0, 0, fm.CODE_EMPTY))
    rng.shuffle(records)
    density = [f32(rng.uniform(-1.0, 1.0)) for _ in range(fm.ELEMENTS)]

    model = loaded_model(lanes, density, **options)
    sums = run_records(model, 0x21, records)
    reference = fm.full_fock(integrals, [f32_value(d) for d in density])

    updates = [0] * fm.ELEMENTS
    for record in records:
        if fm.record_kind(record) == "valid":
            for target, _, _, _ in fm.record_updates(record):
                updates[target] += 1
    worst = 0.0
    for element in range(fm.ELEMENTS):
        error = abs(sums[element] * LSB - reference[element])
        tolerance = updates[element] * LSB / 2 + 1e-12 * (1 + abs(reference[element]))
        worst = max(worst, error / tolerance)
        assert error <= tolerance, "element %d %s: model %.12g, direct sum %.12g, %d updates" % (
            element, fm.triangle_pair(element), sums[element] * LSB, reference[element], updates[element])
    return worst


def test_fock_small_basis_every_integral():
    for lanes in (2, 3):
        fock_check(lanes, 5, seed=lanes)


def test_fock_full_basis_sample():
    for lanes in (2, 3):
        fock_check(lanes, fm.BASIS, count=1500, seed=10 + lanes)


def test_fock_check_catches_missing_diagonal_weight():
    message = expect_failure(fock_check, 3, 5, seed=3, diagonal_weight=False)
    assert "element" in message


# Generated cases

def test_cases_are_current():
    for lanes in (3, 2):
        folder = os.path.join(gen_cases.CASES, "lanes%d" % lanes)
        for name in gen_cases.RUNS:
            s = gen_cases.robust_top(name, lanes)
            with open(os.path.join(folder, name + ".prog")) as text:
                lines = text.read().split("\n")
            assert lines[0] == gen_cases.HEADER
            assert [int(x, 16) for x in lines[1:] if x] == s.program, "%s is stale" % name
            with open(os.path.join(folder, name + ".sums")) as text:
                assert [int(x, 16) for x in text.read().split("\n")[1:] if x] == (s.sum_words or [0])


def check_tile_program(name, lanes, words):
    t = gen_cases.build_tile(name, lanes)
    assert words == t.lines, "tile_%s at %d lanes is stale" % (name, lanes)


def tile_program(name, lanes):
    path = os.path.join(gen_cases.CASES, "lanes%d" % lanes, "tile_%s.prog" % name)
    with open(path) as text:
        lines = text.read().split("\n")
    assert lines[0] == gen_cases.HEADER
    return [int(x, 16) for x in lines[1:] if x]


def test_tile_cases_are_current():
    for lanes in (3, 2):
        for name in gen_cases.TILE_RUNS:
            check_tile_program(name, lanes, tile_program(name, lanes))


def test_tile_check_catches_a_changed_line():
    words = tile_program("corners_t4", 3)
    words[40] ^= 1 << 7
    assert "stale" in expect_failure(check_tile_program, "corners_t4", 3, words)


def program_cycles(words):
    cycles = []
    for word in words:
        if word >> 248 == gen_cases.TILE_IDLE:
            cycles += [0] * (word & 0xFFFF)
        else:
            cycles.append(word)
    return cycles


def test_timed_update_reads_at_edge_seven():
    t = gen_cases.TileScenario("timed", 3, 4)
    t.timed_update(f32(3.0), [gen_cases.own_lane(t, 9, f32(0.5))])
    cycles = program_cycles(t.lines)
    update = next(n for n, word in enumerate(cycles) if word >> 167 & 7)
    read = next(n for n, word in enumerate(cycles) if word >> 171 & 1)
    check = next(n for n, word in enumerate(cycles) if word >> 181 & 1)
    assert (read - update, check - read) == (6, 2)
    assert (cycles[read] >> 172 & 31, cycles[check] >> 182 & ((1 << 56) - 1)) == (9, t.tile.acc[9])


# Tile bench helpers

def test_random_segments_reach_every_lane_and_owner():
    state = 12345
    lanes_valid = [0, 0, 0]
    other_owner = 0
    exponents = set()
    for _ in range(4000):
        state, value, lanes = gen_cases.random_cycle(state, 7, 3, False)
        exponents.add((value >> 23) & 0xFF)
        for n, lane in enumerate(lanes):
            lanes_valid[n] += lane.valid
            other_owner += lane.owner != 7
            assert 0 <= lane.entry < fm.ENTRIES and lane.owner < 16
    assert min(lanes_valid) > 3000 and 300 < other_owner < 2000
    assert exponents == set(range(113, 131))


def test_product_adder_copy():
    rng = random.Random(9)
    for _ in range(2000):
        multiplier, multiplicand = 1 << 23 | rng.getrandbits(23), 1 << 23 | rng.getrandbits(23)
        a, b = gen_cases.adder_inputs(multiplier, multiplicand)
        assert gen_cases.prefix_sum(a, b) == multiplier * multiplicand


def test_hard_products_show_deep_propagate_faults():
    pairs = gen_cases.hard_products()
    for fault in [("propagate_high_chain", 3, 25), ("propagate_high", 5, 40), ("propagate_high_shifted", 4, 25)]:
        assert any(gen_cases.prefix_sum(*gen_cases.adder_inputs(*pair), fault) != pair[0] * pair[1]
                   for pair in pairs), fault


if __name__ == "__main__":
    tests = [(name, item) for name, item in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("pass", name)
        except Exception as error:
            failed += 1
            print("FAIL", name, repr(error))
    print("%d of %d model tests failed" % (failed, len(tests)) if failed else "all %d model tests pass" % len(tests))
    sys.exit(1 if failed else 0)
