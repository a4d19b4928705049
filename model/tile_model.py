from dataclasses import dataclass

ANCILLAS = 24
BOUNDARY = 31
GROW_STEP = 8
GROW_CYCLES = 192
LOAD_CYCLES = 4
PAIR_SELECT_CYCLES = 1
PAIR_WORD_CYCLES = 2

SELF = 0
UP_LEFT = 1
UP_RIGHT = 2
DOWN_LEFT = 3
DOWN_RIGHT = 4
TIME_BACK = 5
TIME_FORWARD = 6
OPPOSITE = [SELF, DOWN_RIGHT, DOWN_LEFT, UP_RIGHT, UP_LEFT, TIME_FORWARD, TIME_BACK]

FLAG_BOUNDARY = 1 << 0
FLAG_OVERRUN = 1 << 1
FLAG_FLUSH = 1 << 2
FLAG_OTHER_ROUND = 1 << 3


def ancilla_position(ancilla):
    row = ancilla // 3
    column = ancilla % 3
    if row % 2 == 0:
        return row, 2 * column + 1
    return row, 2 * column


POSITION_TO_ANCILLA = {ancilla_position(a): a for a in range(ANCILLAS)}


def spatial_neighbours(ancilla):
    row, b = ancilla_position(ancilla)
    offsets = {
        UP_LEFT: (-1, -1),
        UP_RIGHT: (-1, 1),
        DOWN_LEFT: (1, -1),
        DOWN_RIGHT: (1, 1),
    }
    found = {}
    for direction, (dr, db) in offsets.items():
        other = POSITION_TO_ANCILLA.get((row + dr, b + db))
        if other is not None:
            found[direction] = other
    return found


def has_boundary_edge(ancilla):
    row, b = ancilla_position(ancilla)
    return b == 0 or b == 5


@dataclass
class Entry:
    time_weights: list
    defects: int
    round_number: int
    spatial_weight: int
    write_time: int = 0

    @classmethod
    def from_words(cls, words):
        weights = [(words[a // 8] >> (8 * (a % 8))) & 0xFF for a in range(ANCILLAS)]
        return cls(
            time_weights=weights,
            defects=words[3] & 0xFFFFFF,
            round_number=(words[3] >> 24) & 0xFF,
            spatial_weight=(words[3] >> 32) & 0xFF,
            write_time=(words[3] >> 40) & 0xFFFFFF,
        )


@dataclass
class Pair:
    word: int
    first: tuple
    second: tuple


@dataclass
class RoundRecord:
    flush: bool
    grow_cycles: int
    overrun: bool
    pairs: int
    paired: bool = False
    growing: int = 0

    # st_busy time of a round that began with a load, when its four words come
    # one a cycle and the pair FIFO has room: the three words after the first
    # and the restart, the grow phase, then a select cycle and two cycles for
    # each pair word when the round pairs
    def busy_cycles(self):
        return LOAD_CYCLES + self.grow_cycles + (PAIR_SELECT_CYCLES + PAIR_WORD_CYCLES * self.pairs if self.paired else 0)


class Tile:
    def __init__(self, tile_id, depth):
        self.tile_id = tile_id
        self.depth = depth
        self.nodes = ANCILLAS * depth
        self._build_graph()

        self.occupied = [False] * depth
        self.oldest = 0
        self.count = 0
        self.slot_round = [0] * depth
        self.slot_spatial = [0] * depth
        self.slot_load_index = [0] * depth
        self.loads = 0

        self.defect = [0] * self.nodes
        self.time_weight = [0] * self.nodes
        self.growth = [0] * len(self.edges)

        self.root = list(range(self.nodes))
        self.parent = [SELF] * self.nodes
        self.parity = [0] * self.nodes
        self.boundary_flag = [0] * self.nodes
        self.odd = [0] * self.nodes

        self.records = []
        self.overruns = 0
        self.growing = 0

    # graph
    def _build_graph(self):
        depth = self.depth
        self.edges = []
        self.neighbours = [[] for _ in range(self.nodes)]
        self.boundary_edge = [-1] * self.nodes

        for slot in range(depth):
            base = ANCILLAS * slot
            for a in range(ANCILLAS):
                for direction, other in spatial_neighbours(a).items():
                    if direction in (UP_LEFT, UP_RIGHT):
                        edge = len(self.edges)
                        self.edges.append(("spatial", slot, base + a, base + other))
                        self.neighbours[base + a].append((direction, base + other, edge))
                        self.neighbours[base + other].append((OPPOSITE[direction], base + a, edge))
                if has_boundary_edge(a):
                    edge = len(self.edges)
                    self.edges.append(("boundary", slot, base + a, -1))
                    self.boundary_edge[base + a] = edge
            following = ANCILLAS * ((slot + 1) % depth)
            for a in range(ANCILLAS):
                edge = len(self.edges)
                self.edges.append(("time", slot, base + a, following + a))
                self.neighbours[base + a].append((TIME_FORWARD, following + a, edge))
                self.neighbours[following + a].append((TIME_BACK, base + a, edge))

        for links in self.neighbours:
            links.sort()
        self.neighbour_at = []
        for links in self.neighbours:
            table = [None] * 7
            for direction, other, _ in links:
                table[direction] = other
            self.neighbour_at.append(table)

    def _edge_weight(self, edge):
        kind, slot, owner, _ = self.edges[edge]
        if kind == "time":
            return self.time_weight[owner]
        return self.slot_spatial[slot]

    def _edge_live(self, edge):
        kind, slot, _, _ = self.edges[edge]
        if not self.occupied[slot]:
            return False
        if kind != "time":
            return True
        following = (slot + 1) % self.depth
        return self.occupied[following] and following != self.oldest

    # round phases
    def load(self, entry):
        slot = (self.oldest + self.count) % self.depth
        assert self.count < self.depth and not self.occupied[slot]
        base = ANCILLAS * slot
        for a in range(ANCILLAS):
            self.defect[base + a] = (entry.defects >> a) & 1
            self.time_weight[base + a] = entry.time_weights[a]
        for edge, (_, owner_slot, _, _) in enumerate(self.edges):
            if owner_slot == slot:
                self.growth[edge] = 0
        self.slot_round[slot] = entry.round_number
        self.slot_spatial[slot] = entry.spatial_weight
        self.slot_load_index[slot] = self.loads
        self.loads += 1
        self.occupied[slot] = True
        self.count += 1

    def run_round(self, entry=None):
        flush = entry is None
        if not flush:
            self.load(entry)
        grow_cycles, overrun = self.grow()
        pairs = []
        paired = self.count == self.depth or flush
        if paired:
            pairs = self.pair(flush, overrun)
        if overrun:
            self.overruns += 1
        self.records.append(RoundRecord(flush, grow_cycles, overrun, len(pairs), paired, self.growing))
        return pairs

    def longest_loaded_round(self):
        return max((r.busy_cycles() for r in self.records if not r.flush), default=0)

    def flush(self):
        pairs = []
        while self.count:
            pairs += self.run_round(None)
        return pairs

    # grow phase
    def grow(self):
        self.growing = 0
        live = [self._edge_live(e) for e in range(len(self.edges))]
        weight = [self._edge_weight(e) for e in range(len(self.edges))]
        active = [n for n in range(self.nodes) if self.occupied[n // ANCILLAS]]

        def full_edges():
            return [live[e] and self.growth[e] >= weight[e] for e in range(len(self.edges))]

        def links(full):
            return [[(d, m) for d, m, e in self.neighbours[n] if full[e]] for n in range(self.nodes)]

        def contact(full):
            return [1 if self.boundary_edge[n] >= 0 and full[self.boundary_edge[n]] else 0
                    for n in range(self.nodes)]

        full = full_edges()
        linked = links(full)
        bnd = contact(full)

        # cycle 0 restart
        for n in range(self.nodes):
            self.root[n] = n
            self.parent[n] = SELF
            if self.occupied[n // ANCILLAS]:
                self.parity[n] = self.defect[n]
                self.boundary_flag[n] = bnd[n]
                self.odd[n] = 1 if self.defect[n] and not bnd[n] else 0
            else:
                self.parity[n] = 0
                self.boundary_flag[n] = 0
                self.odd[n] = 0

        quiet = [False] * GROW_CYCLES
        grew = [False] * GROW_CYCLES
        any_odd = [False] * GROW_CYCLES
        scheduled = [False] * (GROW_CYCLES + 2)
        any_odd[0] = any(self.odd[n] for n in active)
        settled_after = None

        for cycle in range(1, GROW_CYCLES):
            # growth and merge both read the state and edges of the cycle before
            growing = scheduled[cycle]
            if growing:
                self._grow_edges(live, weight, full)
                grew[cycle] = True

            # a quiet cycle without growth is a fixed point, so this cycle repeats it
            if quiet[cycle - 1] and not grew[cycle - 1]:
                quiet[cycle] = True
            else:
                quiet[cycle] = not self._merge_step(active, linked, bnd)
            any_odd[cycle] = any(self.odd[n] for n in active)

            if growing:
                full = full_edges()
                linked = links(full)
                bnd = contact(full)

            # controller looks at the previous cycle
            seen = cycle - 1
            if quiet[seen] and not grew[seen] and not any_odd[seen]:
                settled_after = cycle
                break
            if quiet[seen] and any_odd[seen] and not grew[seen] and not scheduled[cycle]:
                scheduled[cycle + 1] = True

        if settled_after is None:
            return GROW_CYCLES, True
        return settled_after + 1, False

    def _merge_step(self, active, linked, bnd):
        root = self.root
        parent = self.parent
        parity = self.parity
        boundary_flag = self.boundary_flag
        odd = self.odd
        neighbour_at = self.neighbour_at
        updates = []
        for n in active:
            best = root[n]
            best_direction = parent[n]
            q = self.defect[n]
            b = bnd[n]
            for direction, m in linked[n]:
                if root[m] < best:
                    best = root[m]
                    best_direction = direction
                if parent[m] != SELF and neighbour_at[m][parent[m]] == n:
                    q ^= parity[m]
                    b |= boundary_flag[m]
            if parent[n] == SELF:
                o = 1 if parity[n] and not boundary_flag[n] else 0
            else:
                o = odd[neighbour_at[n][parent[n]]]
            updates.append((n, best, best_direction, q, b, o))

        changed = False
        for n, r, p, q, b, o in updates:
            if (r, p, q, b, o) != (root[n], parent[n], parity[n], boundary_flag[n], odd[n]):
                changed = True
                root[n] = r
                parent[n] = p
                parity[n] = q
                boundary_flag[n] = b
                odd[n] = o
        return changed

    # a node grows in a cycle in which one of its live edges that is not full takes its step
    def _grow_edges(self, live, weight, full):
        growing = set()
        for edge, (_, _, owner, other) in enumerate(self.edges):
            if not live[edge] or full[edge]:
                continue
            growers = [n for n in (owner, other) if n >= 0 and self.odd[n]]
            if growers:
                self.growth[edge] = min(255, self.growth[edge] + GROW_STEP * len(growers))
                growing.update(growers)
        self.growing += len(growing)

    # pair phase
    def pair(self, flush, overrun):
        leaving = self.oldest
        base = ANCILLAS * leaving
        pairs = []
        for a in range(ANCILLAS):
            n = base + a
            if not self.defect[n]:
                continue
            partner = None
            for m in range(self.nodes):
                if m != n and self.defect[m] and self.root[m] == self.root[n]:
                    partner = m
                    break
            flags = 0
            if flush:
                flags |= FLAG_FLUSH
            if overrun:
                flags |= FLAG_OVERRUN
            self.defect[n] = 0
            if partner is None:
                flags |= FLAG_BOUNDARY
                pairs.append(self._pair_word(n, None, flags))
            else:
                self.defect[partner] = 0
                if partner // ANCILLAS != leaving:
                    flags |= FLAG_OTHER_ROUND
                pairs.append(self._pair_word(n, partner, flags))

        for a in range(ANCILLAS):
            self.defect[base + a] = 0
        self.occupied[leaving] = False
        self.oldest = (leaving + 1) % self.depth
        self.count -= 1
        return pairs

    def _pair_word(self, n, m, flags):
        slot_a = n // ANCILLAS
        round_a = self.slot_round[slot_a] & 0x3F
        first = (self.slot_load_index[slot_a], n % ANCILLAS)
        if m is None:
            round_b = round_a
            ancilla_b = BOUNDARY
            second = None
        else:
            slot_b = m // ANCILLAS
            round_b = self.slot_round[slot_b] & 0x3F
            ancilla_b = m % ANCILLAS
            second = (self.slot_load_index[slot_b], ancilla_b)
        word = (self.tile_id & 7) << 29
        word |= round_a << 23
        word |= (n % ANCILLAS) << 18
        word |= round_b << 12
        word |= ancilla_b << 7
        word |= flags
        return Pair(word, first, second)
