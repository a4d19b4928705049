from decoder_model import TILES
from gen_cases import BOUNDARY_ANCILLAS, CONFIDENT, WINDOW_DEPTH, Case, all_tiles, lead_in, llrs_from
from tile_model import ANCILLAS

# pairs of neighbours in the last three lattice rows, so that their root in the
# last slot of a depth-3 window is a node index of 64 or more
LOW_ROW_PAIRS = [(16, 19), (17, 20), (18, 21), (19, 22), (20, 23)]

# lone defects on alternate boundary checks, whose clusters never meet
SEPARATE_BOUNDARY = [3, 15, 8, 20]

# lone defects at opposite corners of the lattice
SLOW_ANCILLAS = [1, 22]


class Decisions:
    # hard decisions per tile, where a defect flips one against the round before
    def __init__(self):
        self.state = [[0] * ANCILLAS for _ in range(TILES)]

    def round(self, defects_of_tile, magnitudes_of_tile=None):
        llrs = []
        for tile in range(TILES):
            for ancilla in defects_of_tile[tile]:
                self.state[tile][ancilla] ^= 1
            magnitudes = magnitudes_of_tile[tile] if magnitudes_of_tile else [CONFIDENT] * ANCILLAS
            llrs.append(llrs_from(self.state[tile], magnitudes))
        return llrs


def pair_search_roots():
    case = Case("pair_search_roots")
    case.set_spatial([16] * TILES)
    first = lead_in(case, 20)

    # Each round that lands in the last slot holds a pair (0, 3) and, above
    # it, a pair of the last rows whose root passes 63. The search of the
    # upper pair starts from the root of the defect after (0, 3).
    decisions = Decisions()
    stored = 0
    for low, high in LOW_ROW_PAIRS:
        for _ in range(WINDOW_DEPTH - 1):
            case.tile_rounds(first + stored, decisions.round(all_tiles([])))
            stored += 1
        case.tile_rounds(first + stored, decisions.round(all_tiles([0, 3, low, high])))
        stored += 1
    return case


def boundary_restart():
    case = Case("boundary_restart", timed=True)
    case.set_spatial([16] * TILES)
    first = lead_in(case, 70, idle=7)

    # The first stored round touches the boundary at every boundary check.
    # Round D reuses its slot with defects on the same checks, with no grown
    # edge left in the window, so every node must restart its boundary flag
    # for the round to reach its first growth in the fewest cycles.
    decisions = Decisions()
    for r in range(WINDOW_DEPTH + 2):
        if r == WINDOW_DEPTH:
            case.set_spatial([32] * TILES)
            case.apply()
        defects = BOUNDARY_ANCILLAS if r in (0, WINDOW_DEPTH) else []
        case.tile_rounds(first + r, decisions.round(all_tiles(defects)), idle=7)
    return case


def boundary_through_child():
    case = Case("boundary_through_child", timed=True)
    case.set_spatial([128] * TILES)
    first = lead_in(case, 150, idle=7)

    # Round 1 carries a weak decision of 0 on ancillas 3 and 20, so its
    # time-like edges to round 2 fill in one step. Round 2 has defects on both
    # and the low spatial weight. Each cluster then has its root in round 1
    # and its boundary contact in round 2, one link below, and must stop
    # growing once the contact is made.
    decisions = Decisions()
    weak = [CONFIDENT] * ANCILLAS
    weak[3] = 8
    weak[20] = 8
    for r in range(2 * WINDOW_DEPTH):
        if r == 2:
            case.set_spatial([16] * TILES)
            case.apply()
        defects = [3, 20] if r == 2 else []
        magnitudes = [weak] * TILES if r == 1 else None
        case.tile_rounds(first + r, decisions.round(all_tiles(defects), magnitudes), idle=7)
    return case


def flush_retire():
    case = Case("flush_retire")
    case.set_spatial([255] * TILES)
    first = lead_in(case, 100)

    # Before flush k only tile k holds defects, two lone ones far apart with
    # every edge at its largest weight, so its window takes longest to retire.
    decisions = Decisions()
    stored = 0
    for slow in range(TILES):
        for ancilla in SLOW_ANCILLAS:
            defects = [[ancilla] if tile == slow else [] for tile in range(TILES)]
            case.tile_rounds(first + stored, decisions.round(defects))
            stored += 1
        case.flush()
    return case


def arbitration(rounds=6):
    case = Case("arbitration")
    case.set_spatial([8] * TILES)
    first = lead_in(case, 180)

    # Tile t sends 24 - t pairs, all with the boundary, so every tile's pairs
    # fit in its own FIFO and the tiles run out one after another.
    decisions = Decisions()
    left = [24 - tile for tile in range(TILES)]
    for r in range(rounds):
        defects = []
        for tile in range(TILES):
            count = min(len(SEPARATE_BOUNDARY), -(-left[tile] // (rounds - r)))
            defects.append(SEPARATE_BOUNDARY[:count])
            left[tile] -= count
        case.tile_rounds(first + r, decisions.round(defects))
    return case


def directed_cases():
    return [
        pair_search_roots(),
        boundary_restart(),
        boundary_through_child(),
        flush_retire(),
        arbitration(),
    ]
