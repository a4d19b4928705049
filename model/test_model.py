import math
import re
from collections import Counter

import pytest

import gen_cases
from decoder_model import (
    ADDR_SPATIAL0, ADDR_SPATIAL1, Decoder, Ring, box_plus, pack_llrs, soft_weight, time_weight,
)
from tile_model import (
    ANCILLAS, BOUNDARY, FLAG_BOUNDARY, FLAG_FLUSH, FLAG_OTHER_ROUND, FLAG_OVERRUN, OPPOSITE,
    Entry, Tile, has_boundary_edge, spatial_neighbours,
)

QUIET = [117] * ANCILLAS
DEPTH = gen_cases.WINDOW_DEPTH
ACCEPTED_DEPTHS = (3, 4, 5)


def fields(word):
    return {
        "tile": word >> 29,
        "round_a": (word >> 23) & 0x3F,
        "ancilla_a": (word >> 18) & 0x1F,
        "round_b": (word >> 12) & 0x3F,
        "ancilla_b": (word >> 7) & 0x1F,
        "flags": word & 0x7F,
    }


def pair_list(words):
    return [(f["round_a"], f["ancilla_a"], f["round_b"], f["ancilla_b"], f["flags"])
            for f in map(fields, words)]


def defects(*ancillas):
    return sum(1 << a for a in ancillas)


def flushed_pairs(tile, entries):
    pairs = []
    for entry in entries:
        pairs += tile.run_round(entry)
    pairs += tile.flush()
    return pair_list(p.word for p in pairs)


# the bench cases hold expected pairs for one depth, that of the tile as built
def test_cases_are_generated_at_the_tile_depth():
    source = (gen_cases.REPOSITORY / "rtl" / "decoder_tile.sv").read_text()
    match = re.search(r"parameter\s+int\s+WINDOW_DEPTH\s*=\s*(\d+)", source)
    assert match and int(match.group(1)) == DEPTH
    assert DEPTH in ACCEPTED_DEPTHS


# lattice
def test_lattice_has_35_spatial_edges_and_8_boundary_checks():
    edges = {frozenset((a, b)) for a in range(ANCILLAS) for b in spatial_neighbours(a).values()}
    assert len(edges) == 35
    assert [a for a in range(ANCILLAS) if has_boundary_edge(a)] == [2, 3, 8, 9, 14, 15, 20, 21]
    for a in range(ANCILLAS):
        for direction, b in spatial_neighbours(a).items():
            assert spatial_neighbours(b)[OPPOSITE[direction]] == a
    assert spatial_neighbours(7) == {1: 4, 2: 5, 3: 10, 4: 11}
    assert spatial_neighbours(2) == {3: 5}


# weight unit
def test_weight_unit_tables():
    assert soft_weight(0) == 1
    assert soft_weight(-7) == 1
    assert soft_weight(8) == 6
    assert soft_weight(127) == 117
    assert soft_weight(-128) == 117
    assert box_plus(117, 255) == 117
    assert box_plus(61, 64) == 57
    assert box_plus(45, 60) == 43
    assert box_plus(1, 2) == 0
    assert time_weight(-2, 255) == 1


# tile
def test_neighbouring_defects_pair_with_each_other():
    tile = Tile(5, DEPTH)
    pairs = flushed_pairs(tile, [Entry(QUIET, defects(0, 4), 9, 16)])
    assert pairs == [(9, 0, 9, 4, FLAG_FLUSH)]
    # first growth in cycle 3 fills the shared edge, then root, parity and odd flag take 4 cycles
    assert tile.records[0].grow_cycles == 10


def pair_word(tile, round_a, ancilla_a, round_b, ancilla_b, flags):
    return (tile << 29) | (round_a << 23) | (ancilla_a << 18) | (round_b << 12) | (ancilla_b << 7) | flags


def test_pair_word_layout():
    tile = Tile(6, DEPTH)
    pairs = []
    pairs += tile.run_round(Entry(QUIET, defects(0, 4), 70, 16))
    pairs += tile.flush()
    assert [p.word for p in pairs] == [pair_word(6, 6, 0, 6, 4, FLAG_FLUSH)]


def test_lone_defect_next_to_boundary_pairs_with_boundary():
    tile = Tile(0, DEPTH)
    pairs = flushed_pairs(tile, [Entry(QUIET, defects(3), 12, 16)])
    assert pairs == [(12, 3, 12, BOUNDARY, FLAG_FLUSH | FLAG_BOUNDARY)]


def test_older_slot_keeps_its_own_spatial_weight():
    tile = Tile(0, DEPTH)
    tile.run_round(Entry(QUIET, defects(0, 4), 0, 16))
    tile.run_round(Entry(QUIET, 0, 1, 255))
    # the grown edge of round 0 stays full, so the phase only re-forms the cluster
    assert [r.grow_cycles for r in tile.records] == [10, 7]


def test_time_weights_belong_to_the_edge_after_their_round():
    cheap = list(QUIET)
    cheap[3] = 1
    tile = Tile(0, DEPTH)
    rounds = [Entry(QUIET, 0, 0, 32), Entry(cheap, defects(3), 1, 32), Entry(QUIET, defects(3), 2, 32)]
    pairs = flushed_pairs(tile, rounds)
    assert pairs == [(1, 3, 2, 3, FLAG_FLUSH | FLAG_OTHER_ROUND)]


@pytest.mark.parametrize("depth", ACCEPTED_DEPTHS)
def test_soft_weight_order_case(depth):
    decoder = gen_cases.soft_weight_order(depth).run()
    for tile in range(8):
        ancilla = gen_cases.SOFT_ORDER_ANCILLAS[tile]
        weights = {e.round_number: e.time_weights[ancilla] for e in decoder.loaded[tile]}
        assert (weights[4], weights[5], weights[6]) == (117, 1, 117)
        assert pair_list(decoder.pair_words(tile)) == [(5, ancilla, 6, ancilla, FLAG_OTHER_ROUND)]


@pytest.mark.parametrize("depth", ACCEPTED_DEPTHS)
def test_dr2_stale_root_case(depth):
    decoder = gen_cases.dr2_stale_root(depth).run()

    # (1, 6) shares root 5 with (0, 5) in slot 0 when round 0 leaves
    replay = Tile(0, depth)
    for entry in decoder.loaded[0]:
        replay.run_round(entry)
        if entry.round_number == depth - 1:
            break
    assert replay.slot_round[:2] == [0, 1] and replay.root[ANCILLAS + 6] == 5

    # round D then puts its defect in node 5 while round 1 leaves. Roots restart every grow phase,
    # so (1, 6) pairs with the boundary of its own slot and (D, 5) leaves alone in the flush.
    for tile in range(8):
        pairs = decoder.pairs[tile]
        assert pair_list(p.word for p in pairs) == [
            (0, 5, 1, 5, FLAG_OTHER_ROUND),
            (1, 6, 1, BOUNDARY, FLAG_BOUNDARY),
            (depth, 5, depth, BOUNDARY, FLAG_FLUSH | FLAG_BOUNDARY),
        ]
        assert pairs[2].first[0] - pairs[0].first[0] == depth
        assert all(f["tile"] == tile for f in map(fields, decoder.pair_words(tile)))


@pytest.mark.parametrize("depth", ACCEPTED_DEPTHS)
def test_dr3_wrap_case(depth):
    decoder = gen_cases.dr3_wrap(depth).run()

    # round D goes into the slot of round 0, before that of round 1, which leaves in the same round.
    # The weight of 1 that it carries belongs to the open edge from the newest slot to the oldest,
    # so (1, 7) and (D, 7) each pair with the boundary.
    for tile in range(8):
        rounds = [e.round_number for e in decoder.loaded[tile]]
        assert rounds == list(range(depth + 2))
        assert decoder.loaded[tile][depth].time_weights[7] == 1
        assert pair_list(decoder.pair_words(tile)) == [
            (1, 7, 1, BOUNDARY, FLAG_BOUNDARY),
            (depth, 7, depth, BOUNDARY, FLAG_FLUSH | FLAG_BOUNDARY),
        ]


@pytest.mark.parametrize("depth", ACCEPTED_DEPTHS)
def test_lone_defect_two_edges_from_boundary_overruns(depth):
    decoder = gen_cases.overrun(depth).run()
    first = 2
    second = first + depth - 1
    for tile in decoder.tiles:
        # every edge needs 32 steps at one step in three cycles, so two edges cannot fill in 192 cycles
        assert tile.records[0].overrun and tile.records[0].grow_cycles == 192
        assert tile.records[depth - 1].overrun

        # the round that overruns on the second defect retires the first, so that pair carries the
        # flag. The second defect leaves in a round that settles, so its pair carries none.
        assert pair_list(decoder.pair_words(tile.tile_id)) == [
            (first, 0, first, BOUNDARY, FLAG_OVERRUN | FLAG_BOUNDARY),
            (second, 13, second, BOUNDARY, FLAG_BOUNDARY),
        ]
        flagged = [p for p in decoder.pairs[tile.tile_id] if p.word & FLAG_OVERRUN]
        assert len(flagged) == sum(r.pairs for r in tile.records if r.overrun)
    assert decoder.overrun_rounds() == sum(r.overrun for t in decoder.tiles for r in t.records)


# readout interface
def run_beats(beats, depth=DEPTH):
    decoder = Decoder(depth)
    decoder.apply()
    for patch, round_number, llrs in beats:
        decoder.beat(patch, round_number, pack_llrs(llrs))
    return decoder


def patch_beats(patch, round_number, llrs48, beats=range(6)):
    return [(patch, round_number, llrs48[8 * (k % 6):8 * (k % 6) + 8]) for k in beats]


def test_first_round_dropped_second_primes():
    ones = [-100] * 48
    zeros = [100] * 48
    flip = list(zeros)
    flip[4] = -100
    flip[24 + 9] = -100
    decoder = run_beats(patch_beats(2, 7, ones) + patch_beats(2, 8, zeros) + patch_beats(2, 9, flip))
    assert decoder.rounds_stored == 2
    assert [e.defects for e in decoder.loaded[4]] == [defects(4)]
    assert [e.defects for e in decoder.loaded[5]] == [defects(9)]
    assert decoder.sequence_errors == decoder.incomplete_rounds == 0


def test_incomplete_round_keeps_hard_decisions():
    zeros = [100] * 48
    flip = list(zeros)
    flip[0] = -100
    beats = patch_beats(0, 1, zeros) + patch_beats(0, 2, zeros)
    beats += patch_beats(0, 3, flip, beats=range(2)) + patch_beats(0, 4, flip)
    decoder = run_beats(beats)
    assert decoder.incomplete_rounds == 1
    assert decoder.sequence_errors == 0
    assert [e.round_number for e in decoder.loaded[0]] == [4]
    assert decoder.loaded[0][0].defects == 0


def test_extra_beat_is_dropped_and_counted():
    zeros = [100] * 48
    beats = patch_beats(1, 1, zeros) + patch_beats(1, 2, zeros) + patch_beats(1, 3, zeros)
    beats.append((1, 3, [-100] * 8))
    beats += patch_beats(1, 4, zeros)
    decoder = run_beats(beats)
    assert decoder.incomplete_rounds == 1
    assert [e.defects for e in decoder.loaded[3]] == [0, 0]


def test_partial_prime_compares_with_reset_decisions():
    zeros = [100] * 48
    flip = list(zeros)
    flip[10] = -100
    flip[24 + 20] = -100
    beats = patch_beats(3, 1, zeros) + patch_beats(3, 2, zeros, beats=range(1)) + patch_beats(3, 3, flip)
    decoder = run_beats(beats)
    assert decoder.incomplete_rounds == 1
    assert [e.defects for e in decoder.loaded[6]] == [defects(10)]
    assert [e.defects for e in decoder.loaded[7]] == [defects(20)]


# round times and latency of a case without contention
def test_round_busy_cycles_count_load_grow_and_pair_phases():
    tile = Tile(0, DEPTH)
    tile.run_round(Entry(QUIET, defects(0, 4), 0, 16))
    for r in range(1, DEPTH):
        tile.run_round(Entry(QUIET, 0, r, 16))
    first, last = tile.records[0], tile.records[DEPTH - 1]
    assert not first.paired and first.busy_cycles() == 4 + 10
    assert last.paired and last.pairs == 1
    assert last.busy_cycles() == 4 + last.grow_cycles + 1 + 2
    tile.flush()
    assert tile.longest_loaded_round() == max(r.busy_cycles() for r in tile.records[:DEPTH])


def test_only_timed_cases_give_latency_and_round_times():
    latency = gen_cases.latency()
    decoder = latency.run()
    assert latency.timed
    assert decoder.uncontended_latency() == 12
    words = decoder.round_cycle_words()
    for tile in range(8):
        longest = (words[tile // 2] >> (16 * (tile % 2))) & 0xFFFF
        assert longest == decoder.tiles[tile].longest_loaded_round() > 0
    assert not gen_cases.burst_workload(rounds=2).timed


# growing nodes and the burst workload
def test_a_node_grows_while_an_edge_takes_its_step():
    tile = Tile(0, DEPTH)
    tile.run_round(Entry(QUIET, defects(2, 5), 0, 16))
    # ancillas 2 and 5 fill their shared edge at once and pair, while 2 has stepped its boundary edge once
    assert tile.records[-1].growing == 2
    tile = Tile(0, DEPTH)
    tile.run_round(Entry(QUIET, defects(2), 0, 16))
    # ancilla 2 alone takes two steps to fill its edges, and the full boundary edge ends its growth
    assert tile.records[-1].growing == 2
    tile = Tile(0, DEPTH)
    tile.run_round(Entry(QUIET, defects(2), 0, 24))
    assert tile.records[-1].growing == 3
    # ancilla 7 fills its four edges in one step, so from then on it is odd
    # but no longer grows, and of the 5 and then 13 odd nodes 4 and 7 grow
    tile = Tile(0, DEPTH)
    tile.run_round(Entry(QUIET, defects(7), 0, 8))
    assert tile.records[-1].growing == 1 + 4 + 7


def test_burst_workload_grows_every_third_round_and_fills_the_ring(tmp_path):
    case = gen_cases.burst_workload()
    decoder = case.run()
    records = [r for r in decoder.tiles[0].records if not r.flush]
    steady = records[2 * DEPTH:]
    for tile in decoder.tiles:
        assert [r.growing for r in tile.records] == [r.growing for r in decoder.tiles[0].records]
    assert all(r.growing == 0 for k, r in enumerate(steady) if k % gen_cases.BURST_PERIOD)
    heavy = [r.growing for k, r in enumerate(steady) if k % gen_cases.BURST_PERIOD == 0]
    assert len(set(heavy)) == 1 and heavy[0] > 1500
    assert decoder.overrun_rounds() == 0
    assert max(r.busy_cycles() for r in records) < 256
    peak, _ = gen_cases.timing_estimate(case)
    assert peak > 64

    case.write_files(tmp_path)
    lines = (tmp_path / "burst_workload" / "growth.hex").read_text().splitlines()
    counts = [int(line, 16) for line in lines if not line.startswith("//")]
    assert counts == [sum(r.growing for r in t.records if not r.flush) for t in decoder.tiles]


# the bench asserts the floor that the model derives, rounded down
def test_bench_growth_floor_is_the_derived_one():
    source = (gen_cases.REPOSITORY / "tb" / "bench_growth.svh").read_text()
    match = re.search(r"GROWING_FLOOR_PCT\s*=\s*([0-9.]+)", source)
    floor, window, growing = gen_cases.burst_growth_floor(gen_cases.burst_workload())
    assert match and float(match.group(1)) == math.floor(100 * floor) / 100
    assert window > 0 and growing > 0


def test_malformed_counters():
    decoder = gen_cases.malformed().run()
    # jumps of patches 1 and 3, short rounds of patch 0 and the prime of patch 1, the seventh beat of patch 2
    assert decoder.sequence_errors == 2
    assert decoder.incomplete_rounds == 4
    rounds = [e.round_number for e in decoder.loaded[6]]
    assert rounds == list(range(12, 24)) + list(range(83, 95))


def test_ring_uses_its_own_pointers():
    ring = Ring()
    for round_number in (5, 69, 6):
        for word in range(3):
            ring.write_word(word, round_number, 0, round_number, 0)
    assert [ring.read_entry()[3] >> 24 & 0xFF for _ in range(3)] == [5, 69, 6]


def test_spatial_weight_travels_with_the_round():
    case = gen_cases.spatial_weight_change()
    decoder = case.run()
    for tile in range(8):
        weights = [e.spatial_weight for e in decoder.loaded[tile]]
        assert weights == [255] * 20 + [16] * 6


def test_spatial_weight_change_case_sees_an_early_apply():
    def pairs(case):
        decoder = case.run()
        return [decoder.pair_words(t) for t in range(8)]

    reference = gen_cases.spatial_weight_change()
    early = gen_cases.spatial_weight_change(before=19, after=7)
    assert pairs(reference) != pairs(early)


# flush
def test_dr7_every_defect_paired_exactly_once():
    case = gen_cases.dr7_flush_full()
    decoder = case.run()
    for tile in range(8):
        loaded = Counter()
        for index, entry in enumerate(decoder.loaded[tile]):
            for a in range(ANCILLAS):
                if entry.defects >> a & 1:
                    loaded[(index, a)] += 1
        paired = Counter()
        for pair in decoder.pairs[tile]:
            paired[pair.first] += 1
            if pair.second is not None:
                paired[pair.second] += 1
        assert paired == loaded

        # the flush retires every round before it, so no pair joins rounds from both sides
        before = 80 if tile < 2 else 0
        for pair in decoder.pairs[tile]:
            if pair.second is not None:
                assert (pair.first[0] < before) == (pair.second[0] < before)
    assert sum(len(p) for p in decoder.pairs[:2]) > 0


def test_flush_rounds_flag_their_pairs():
    tile = Tile(0, DEPTH)
    pairs = []

    # one round short of a full window, so nothing leaves before the flush
    for r in range(DEPTH - 1):
        pairs += tile.run_round(Entry(QUIET, defects(3 + 6 * r), r, 16))
    assert pairs == []
    pairs += tile.flush()
    assert [fields(p.word)["flags"] & FLAG_FLUSH for p in pairs] == [FLAG_FLUSH] * (DEPTH - 1)
    assert tile.count == 0
    pairs = tile.run_round(Entry(QUIET, defects(9), 3, 16)) + tile.flush()
    assert pair_list(p.word for p in pairs) == [(3, 9, 3, BOUNDARY, FLAG_FLUSH | FLAG_BOUNDARY)]


def test_registers_map_spatial_and_calibrated_weights():
    decoder = Decoder(DEPTH)
    decoder.write_register(ADDR_SPATIAL0, 0x04030201)
    decoder.write_register(ADDR_SPATIAL1, 0x08070605)
    decoder.write_register(0x100 + 4 * 12, 0x11223344)
    decoder.apply()
    assert decoder.shadow.spatial == [1, 2, 3, 4, 5, 6, 7, 8]
    assert decoder.shadow.calibrated[48:52] == [0x44, 0x33, 0x22, 0x11]
