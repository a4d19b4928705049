import directed_cases
from gen_cases import BOUNDARY_ANCILLAS, WINDOW_DEPTH
from tile_model import ANCILLAS, BOUNDARY, FLAG_BOUNDARY, FLAG_FLUSH, TIME_BACK, Tile

DEPTH = WINDOW_DEPTH
LAST_SLOT = DEPTH - 1


def fields(word):
    return ((word >> 23) & 0x3F, (word >> 18) & 0x1F, (word >> 12) & 0x3F, (word >> 7) & 0x1F, word & 0x7F)


def live_full_edges(tile):
    return [e for e in range(len(tile.edges))
            if tile._edge_live(e) and tile.growth[e] >= tile._edge_weight(e)]


def test_pair_search_roots_case():
    decoder = directed_cases.pair_search_roots().run()
    for tile in range(8):
        replay = Tile(tile, DEPTH)
        checked = []
        for entry in decoder.loaded[tile]:
            leaving = replay.oldest if replay.count == DEPTH - 1 else None
            replay.run_round(entry)
            if leaving != LAST_SLOT:
                continue

            # the defect after (0, 3) carries a root above 63 into the search of the next pair
            base = ANCILLAS * LAST_SLOT
            low, high = directed_cases.LOW_ROW_PAIRS[len(checked)]
            assert replay.root[base + 0] == replay.root[base + 3] == base
            assert replay.root[base + low] == replay.root[base + high] >= 64
            checked.append(low)
        assert len(checked) == len(directed_cases.LOW_ROW_PAIRS) - 1

        pairs = [fields(w) for w in decoder.pair_words(tile)]
        expected = []
        for low, high in directed_cases.LOW_ROW_PAIRS:
            expected += [(0, 3), (low, high)]
        assert [(p[1], p[3]) for p in pairs] == expected
        assert all(p[0] == p[2] for p in pairs)


def test_boundary_restart_case():
    case = directed_cases.boundary_restart()
    decoder = case.run()
    assert case.timed
    for tile in range(8):
        replay = Tile(tile, DEPTH)
        for index, entry in enumerate(decoder.loaded[tile]):
            if index == DEPTH:
                # the slot is reused with its flags still set from the round that left it
                assert replay.oldest == 1 and not replay.occupied[0]
                assert all(replay.boundary_flag[a] for a in BOUNDARY_ANCILLAS)
                replay.load(entry)
                assert live_full_edges(replay) == []
                assert all(replay.defect[a] for a in BOUNDARY_ANCILLAS)
                replay.grow()
                break
            replay.run_round(entry)

        # the reused round is the longest, so its time is the one the bench reads
        records = decoder.tiles[tile].records
        loaded = [r.busy_cycles() for r in records if not r.flush]
        assert loaded[DEPTH] == max(loaded) and loaded.count(max(loaded)) == 1
        assert not any(r.overrun for r in records)


def test_boundary_through_child_case():
    case = directed_cases.boundary_through_child()
    decoder = case.run()
    assert case.timed
    for tile in range(8):
        replay = Tile(tile, DEPTH)
        for entry in decoder.loaded[tile][:3]:
            replay.run_round(entry)

        # root in round 1 without a contact of its own, contact in round 2 below it
        for ancilla in (3, 20):
            root = ANCILLAS + ancilla
            child = 2 * ANCILLAS + ancilla
            assert replay.root[child] == replay.root[root] == root
            assert replay.parent[child] == TIME_BACK
            assert replay.growth[replay.boundary_edge[root]] < replay.slot_spatial[1]
            assert replay.growth[replay.boundary_edge[child]] >= replay.slot_spatial[2]
            assert replay.boundary_flag[root] and not replay.odd[root]

        records = decoder.tiles[tile].records
        loaded = [r.busy_cycles() for r in records if not r.flush]
        assert loaded[2] == max(loaded) and loaded.count(max(loaded)) == 1
        round_2 = decoder.loaded[tile][2].round_number & 0x3F
        assert [fields(w) for w in decoder.pair_words(tile)] == [
            (round_2, 3, round_2, BOUNDARY, FLAG_BOUNDARY),
            (round_2, 20, round_2, BOUNDARY, FLAG_BOUNDARY),
        ]


def test_flush_retire_case():
    case = directed_cases.flush_retire()
    decoder = case.run()
    flushes = [i for i, line in enumerate(case.lines) if line[0] == "command"]
    assert len(flushes) == 8

    # flush k retires two rounds of tile k, whose flush rounds outlast every other tile's by far
    for flush in range(8):
        busy = []
        for tile in range(8):
            flush_records = [r for r in decoder.tiles[tile].records if r.flush]
            rounds = flush_records[2 * flush:2 * flush + 2]
            busy.append(sum(r.grow_cycles + 1 + 2 * r.pairs for r in rounds))
        slow = busy.pop(flush)
        assert slow >= max(busy) + 150
    for tile in range(8):
        assert len(decoder.pairs[tile]) == 2
        assert all(w & FLAG_FLUSH for w in decoder.pair_words(tile))


def test_arbitration_case():
    decoder = directed_cases.arbitration().run()
    counts = [len(decoder.pairs[tile]) for tile in range(8)]
    assert counts == [24 - tile for tile in range(8)]
    for tile in range(8):
        assert all(fields(w)[3] == BOUNDARY for w in decoder.pair_words(tile))
