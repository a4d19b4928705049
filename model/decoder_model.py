from tile_model import ANCILLAS, Entry, Tile

TILES = 8
PATCHES = 4
BEATS_PER_ROUND = 6
RING_ENTRIES = 64

# weight-path latency without contention, as the specification gives it for
# each half of the spine
WEST_LATENCY = 11
EAST_LATENCY = 12

SOFT = [1, 6, 13, 21, 29, 37, 45, 53, 61, 69, 77, 85, 93, 101, 109, 117]
CORR = [4, 2, 1, 0, 0, 0, 0, 0]

ADDR_CTRL = 0x004
ADDR_SPATIAL0 = 0x010
ADDR_SPATIAL1 = 0x014
ADDR_CAL0 = 0x100
CAL_WORDS = 48

CTRL_ENABLE = 1 << 0
CTRL_FLUSH = 1 << 1

DROP = "drop"
PRIME = "prime"
RUN = "run"


def soft_weight(llr):
    magnitude = 127 if llr == -128 else abs(llr)
    return SOFT[magnitude >> 3]


def box_plus(soft, calibrated):
    correction = CORR[min(abs(soft - calibrated) >> 3, 7)]
    return max(0, min(soft, calibrated) - correction)


def time_weight(llr, calibrated):
    return box_plus(soft_weight(llr), calibrated)


def hard_decision(llr):
    return 1 if llr < 0 else 0


def llr_lanes(data):
    lanes = []
    for i in range(8):
        byte = (data >> (8 * i)) & 0xFF
        lanes.append(byte - 256 if byte & 0x80 else byte)
    return lanes


def pack_llrs(llrs):
    data = 0
    for i, llr in enumerate(llrs):
        data |= (llr & 0xFF) << (8 * i)
    return data


def incomplete_at_change(count):
    # a complete round leaves the count at 6, so a count that is not 0 modulo 6 marks an incomplete round
    return count % BEATS_PER_ROUND != 0


class Registers:
    def __init__(self):
        self.ctrl = CTRL_ENABLE
        self.spatial = [0x40] * TILES
        self.calibrated = [0xFF] * (ANCILLAS * TILES)

    def write(self, address, data):
        if address == ADDR_CTRL:
            self.ctrl = data & 3
        elif address in (ADDR_SPATIAL0, ADDR_SPATIAL1):
            first = 0 if address == ADDR_SPATIAL0 else 4
            for j in range(4):
                self.spatial[first + j] = (data >> (8 * j)) & 0xFF
        elif ADDR_CAL0 <= address < ADDR_CAL0 + 4 * CAL_WORDS and address % 4 == 0:
            k = (address - ADDR_CAL0) // 4
            for j in range(4):
                self.calibrated[4 * k + j] = (data >> (8 * j)) & 0xFF
        else:
            raise ValueError(f"register write to 0x{address:03x} is not modelled")

    def copy(self):
        other = Registers()
        other.ctrl = self.ctrl
        other.spatial = list(self.spatial)
        other.calibrated = list(self.calibrated)
        return other


class PatchReadout:
    def __init__(self):
        self.state = DROP
        self.last_round = None
        self.count = 0
        self.previous = [[0] * ANCILLAS for _ in range(2)]

    def inside_round(self):
        return self.state != DROP and self.count % BEATS_PER_ROUND != 0


class Ring:
    def __init__(self):
        self.memory = [[0] * 4 for _ in range(RING_ENTRIES)]
        self.write_pointer = 0
        self.read_pointer = 0
        self.valid = 0
        self.defects = [0, 0, 0]

    def write_word(self, word_index, data, defects8, round_number, spatial_weight):
        self.memory[self.write_pointer][word_index] = data
        self.defects[word_index] = defects8
        if word_index != 2:
            return False
        word3 = self.defects[0] | (self.defects[1] << 8) | (self.defects[2] << 16)
        word3 |= (round_number & 0xFF) << 24
        word3 |= (spatial_weight & 0xFF) << 32
        self.memory[self.write_pointer][3] = word3
        assert self.valid < RING_ENTRIES
        self.valid += 1
        self.write_pointer = (self.write_pointer + 1) % RING_ENTRIES
        return True

    def read_entry(self):
        assert self.valid
        words = list(self.memory[self.read_pointer])
        self.read_pointer = (self.read_pointer + 1) % RING_ENTRIES
        self.valid -= 1
        return words


class Decoder:
    def __init__(self, depth):
        self.fabric = Registers()
        self.shadow = self.fabric.copy()
        self.patches = [PatchReadout() for _ in range(PATCHES)]
        self.rings = [Ring() for _ in range(TILES)]
        self.tiles = [Tile(t, depth) for t in range(TILES)]
        self.pairs = [[] for _ in range(TILES)]
        self.loaded = [[] for _ in range(TILES)]
        self.entry_beats = [[] for _ in range(TILES)]
        self.beats_seen = 0
        self.rounds_stored = 0
        self.sequence_errors = 0
        self.incomplete_rounds = 0

    # registers
    def write_register(self, address, data):
        self.fabric.write(address, data)

    def apply(self):
        assert not any(p.inside_round() for p in self.patches), "apply inside a round"
        self.shadow = self.fabric.copy()
        if self.shadow.ctrl & CTRL_FLUSH:
            self._flush()
            self.fabric.ctrl &= ~CTRL_FLUSH

    def flush(self):
        self.write_register(ADDR_CTRL, self.fabric.ctrl | CTRL_FLUSH)
        self.apply()

    # readout interface
    def beat(self, patch, round_number, data):
        readout = self.patches[patch]
        round_number &= 0xFF
        self.beats_seen += 1

        if readout.state == DROP:
            if readout.last_round is None or round_number == readout.last_round:
                readout.last_round = round_number
                return
            readout.state = PRIME
            readout.last_round = round_number
            readout.count = 0
        elif round_number != readout.last_round:
            if incomplete_at_change(readout.count):
                self.incomplete_rounds += 1
            if readout.state == RUN and round_number != (readout.last_round + 1) % 256:
                self.sequence_errors += 1
            if readout.state == PRIME:
                readout.state = RUN
            readout.last_round = round_number
            readout.count = 0
        elif readout.count == BEATS_PER_ROUND:
            self.incomplete_rounds += 1
            return

        k = readout.count
        readout.count += 1
        self._weight_unit(patch, k, round_number, data, store=readout.state == RUN)

    # weight unit and write bus
    def _weight_unit(self, patch, k, round_number, data, store):
        stabilizer = k // 3
        word_index = k % 3
        tile = 2 * patch + stabilizer
        previous = self.patches[patch].previous[stabilizer]
        weights = 0
        defects = 0
        for i, llr in enumerate(llr_lanes(data)):
            ancilla = 8 * word_index + i
            decision = hard_decision(llr)
            defects |= (decision ^ previous[ancilla]) << i
            previous[ancilla] = decision
            calibrated = self.shadow.calibrated[ANCILLAS * tile + ancilla]
            weights |= time_weight(llr, calibrated) << (8 * i)
        if not store:
            return
        if self.rings[tile].write_word(word_index, weights, defects, round_number, self.shadow.spatial[tile]):
            self.rounds_stored += 1
            self.entry_beats[tile].append(self.beats_seen)
            self._drain(tile)

    # tiles take every valid entry at once, since back-pressure only delays input
    def _drain(self, tile):
        ring = self.rings[tile]
        while ring.valid:
            entry = Entry.from_words(ring.read_entry())
            self.loaded[tile].append(entry)
            self.pairs[tile] += self.tiles[tile].run_round(entry)

    def _flush(self):
        for tile in range(TILES):
            self._drain(tile)
            self.pairs[tile] += self.tiles[tile].flush()

    # results
    def pair_words(self, tile):
        return [p.word for p in self.pairs[tile]]

    def overrun_rounds(self):
        return sum(t.overruns for t in self.tiles)

    # status figures of a case in which nothing contends
    def uncontended_latency(self):
        loaded = [t for t in range(TILES) if self.loaded[t]]
        return max((EAST_LATENCY if t >= TILES // 2 else WEST_LATENCY for t in loaded), default=0)

    def round_cycle_words(self):
        longest = [tile.longest_loaded_round() for tile in self.tiles]
        return [longest[2 * j] | (longest[2 * j + 1] << 16) for j in range(TILES // 2)]
