# Bottrop-CLU reference model

from dataclasses import dataclass, field

FRAME_CYCLES = 25
WINDOW_OFFSET = 75
WINDOW_SLOTS = 16
BINS = 96
MAX_SEEDS = 16
THRESHOLD_RESET = 0xFFFFF
COUNTER_MAX = 0xFFFF
FIELD_MAX = (1 << 25) - 1
FIELD_MIN = -(1 << 25)

# Counter order follows the register map (0x020 upwards)
COUNTERS = ("parity_errors", "masked_cells", "unseeded_cells", "bx_errors", "seed_overflows", "saturations")


@dataclass(frozen=True)
class Config:
    threshold: int = THRESHOLD_RESET
    lane_enable: int = 0


@dataclass(frozen=True)
class Geometry:
    x: int
    y: int
    mask: int
    candidates: tuple   # three (bin, distance) pairs, candidate 0 is the own bin

    @classmethod
    def decode(cls, word):
        candidates = (
            ((word >> 15) & 0x7F, (word >> 22) & 0x1F),
            ((word >> 27) & 0x7F, (word >> 34) & 0x1F),
            ((word >> 39) & 0x7F, (word >> 46) & 0x1F),
        )
        return cls(signed(word & 0x7F, 7), signed((word >> 7) & 0x7F, 7), (word >> 14) & 1, candidates)

    def encode(self):
        assert -64 <= self.x <= 63 and -64 <= self.y <= 63
        word = (self.x & 0x7F) | ((self.y & 0x7F) << 7) | (self.mask << 14)
        for shift, (bin_number, distance) in zip((15, 27, 39), self.candidates):
            assert 0 <= bin_number < 128 and 0 <= distance < 32
            word |= (bin_number << shift) | (distance << (shift + 7))
        return word


def signed(value, bits):
    return value - (1 << bits) if value & (1 << (bits - 1)) else value


def parity_good(word):
    return bin(word & 0xFFFFFFFF).count("1") % 2 == 1


def expand_energy(word):
    mantissa = (word >> 8) & 0x3F
    multiplier = (word >> 14) & 0x3
    return mantissa << (2 * multiplier)


def make_word(index, mantissa, multiplier, reserved=0, bad_parity=False):
    word = (index & 0xFF) | (mantissa << 8) | (multiplier << 14) | ((reserved & 0x7FFF) << 16)
    # Set bit 31 so that the parity comes out as asked
    if parity_good(word) == bad_parity:
        word |= 1 << 31
    return word


def saturate(value):
    if value > FIELD_MAX:
        return FIELD_MAX, 1
    if value < FIELD_MIN:
        return FIELD_MIN, 1
    return value, 0


def cluster_word(energy, sum_x, sum_y):
    assert 0 <= energy < (1 << 20)
    return ((sum_y & 0x3FFFFFF) << 46) | ((sum_x & 0x3FFFFFF) << 20) | energy


@dataclass
class CrossingResult:
    slots: list            # 16 (valid, word) pairs
    events: dict           # counter increments except bx_errors
    seeds: list            # seed bins in seed-number order
    histogram: list
    accepted: int


def process_crossing(lane_words, geometry, config):
    """Cluster one crossing.

    lane_words[lane] lists the words presented with lane_valid during the frame.
    geometry[lane] maps a cell index to its 64-bit geometry word.
    """
    histogram = [0] * BINS
    events = dict.fromkeys(COUNTERS, 0)
    cells = []
    accepted = 0

    # First pass: parity, mask, expansion, histogram
    for lane, words in enumerate(lane_words):
        if not (config.lane_enable >> lane) & 1:
            continue
        for word in words:
            accepted += 1
            cell = Geometry.decode(geometry[lane][word & 0xFF])
            good = parity_good(word)
            masked = good and cell.mask == 1
            energy = expand_energy(word) if good and not masked else 0
            events["parity_errors"] += 0 if good else 1
            events["masked_cells"] += 1 if masked else 0
            own_bin = cell.candidates[0][0]
            if own_bin < BINS:
                histogram[own_bin] += energy
            cells.append((energy, cell))

    # Seeds: strictly over the threshold, numbered in bin order
    over = [number for number in range(BINS) if histogram[number] > config.threshold]
    if len(over) > MAX_SEEDS:
        events["seed_overflows"] += 1
    seeds = over[:MAX_SEEDS]
    seed_number = {bin_number: number for number, bin_number in enumerate(seeds)}

    # Second pass: nearest numbered seed, lowest candidate on a tie
    sums = [[0, 0, 0] for _ in range(MAX_SEEDS)]
    for energy, cell in cells:
        best = None
        for bin_number, distance in cell.candidates:
            if bin_number < BINS and bin_number in seed_number:
                if best is None or distance < best[0]:
                    best = (distance, seed_number[bin_number])
        if best is None:
            events["unseeded_cells"] += 1
            continue
        total = sums[best[1]]
        total[0] += energy
        total[1] += energy * cell.x
        total[2] += energy * cell.y

    # Output slots with saturation of the weighted sums
    slots = []
    for number in range(WINDOW_SLOTS):
        if number >= len(seeds):
            slots.append((0, 0))
            continue
        energy, sum_x, sum_y = sums[number]
        assert energy < (1 << 20) and abs(sum_x) < (1 << 26) and abs(sum_y) < (1 << 26)
        sum_x, saturated_x = saturate(sum_x)
        sum_y, saturated_y = saturate(sum_y)
        events["saturations"] += saturated_x + saturated_y
        slots.append((1, cluster_word(energy, sum_x, sum_y)))

    return CrossingResult(slots, events, seeds, histogram, accepted)


@dataclass
class CycleInput:
    rst_n: int = 1
    bx_start: int = 0
    lane_valid: tuple = ()
    lane_word: tuple = ()


@dataclass
class Variant:
    config: Config
    result: CrossingResult
    events: dict


@dataclass
class Window:
    crossing_start: int                 # cycle 0 of the crossing
    first_cycle: int                    # cycle of slot 0 at the ports
    variants: list                      # one, or two while a configuration write is in flight
    group: int = 0
    truncated_at: int = None            # first cycle forced to zero by a core reset
    lane_words: list = field(default_factory=list)

    def outputs(self, variant):
        """Per-slot (first, valid, word) as seen at the ports."""
        slots = []
        for number, (valid, word) in enumerate(self.variants[variant].result.slots):
            cycle = self.first_cycle + number
            if self.truncated_at is not None and cycle >= self.truncated_at:
                slots.append((0, 0, 0))
            else:
                slots.append((1 if number == 0 else 0, valid, word if valid else 0))
        return slots

    def counted(self, variant):
        """Counter increments that survive, or zeros when a reset cut the window."""
        if self.truncated_at is not None and self.truncated_at <= self.first_cycle + WINDOW_SLOTS - 1:
            return dict.fromkeys(COUNTERS, 0)
        return dict(self.variants[variant].events)


@dataclass
class StreamResult:
    windows: list
    clears: list          # cycles from which the counters read zero after a core reset
    check_from: int       # first cycle with outputs defined by a reset
    tail_synced: bool     # frames keep running after the last input cycle
    tail_start: int       # cycle 0 of the first frame with no input cycles left
    syncs: list           # cycles at which the frame timer synchronised


def simulate(inputs, lanes, config_for, geometry_for):
    """Run the port-level schedule over a list of CycleInput.

    config_for(cycle) returns ([Config, ...], group) for the crossing that samples its
    configuration in that cycle (cycle 1 of the crossing). geometry_for(cycle) returns
    the geometry tables in force for a crossing starting then. After the last input the
    ports are idle (rst_n high, no pulse, no valid) for ever.
    """
    windows = []
    clears = []
    syncs = []
    synced = False
    position = 0
    frame = None
    first_low = next((cycle for cycle, item in enumerate(inputs) if not item.rst_n), None)
    check_from = (first_low + 3) if first_low is not None else 0

    def rst_n_at(cycle):
        if cycle < 0:
            return 0
        return inputs[cycle].rst_n if cycle < len(inputs) else 1

    def close(current):
        start = current["start"]
        configs, group = config_for(start + 1)
        geometry = geometry_for(start)
        variants = []
        for config in configs:
            result = process_crossing(current["words"], geometry, config)
            events = dict(result.events)
            events["bx_errors"] = current["bx_errors"]
            variants.append(Variant(config, result, events))
        windows.append(Window(start, start + WINDOW_OFFSET, variants, group if len(configs) > 1 else 0,
                              lane_words=current["words"]))

    in_reset = True
    for cycle, item in enumerate(inputs):
        # Two synchroniser flops: rst_n of cycle t acts on the registers at the end of t+2
        if not rst_n_at(cycle - 2):
            if not in_reset:
                hit = cycle + 1
                clears.append(hit)
                for window in windows:
                    if window.first_cycle + WINDOW_SLOTS > hit and window.truncated_at is None:
                        window.truncated_at = hit
                windows[:] = [window for window in windows if window.first_cycle < hit]
            in_reset = True
            synced = False
            frame = None
            continue
        in_reset = False

        # Frame timer on the registered pulse
        if not synced:
            if not item.bx_start:
                continue
            synced = True
            position = 0
            syncs.append(cycle)
            frame = {"start": cycle, "words": [[] for _ in range(lanes)], "bx_errors": 0}
        else:
            position = (position + 1) % FRAME_CYCLES
            if position == 0:
                close(frame)
                frame = {"start": cycle, "words": [[] for _ in range(lanes)], "bx_errors": 0}
            elif item.bx_start:
                frame["bx_errors"] += 1

        for lane in range(lanes):
            if item.lane_valid[lane]:
                frame["words"][lane].append(item.lane_word[lane])

    # Idle tail: the open frame completes with empty cycles
    tail_start = None
    if synced and not in_reset:
        close(frame)
        tail_start = frame["start"] + FRAME_CYCLES
    return StreamResult(windows, clears, check_from, synced and not in_reset, tail_start, syncs)


def saturating_add(counters, increments):
    for name in COUNTERS:
        counters[name] = min(COUNTER_MAX, counters[name] + increments[name])
    return counters


# Register map
ID = 0x000
THRESHOLD = 0x004
LANE_ENABLE = 0x008
STATUS = 0x00C
GEOM_INDEX = 0x010
GEOM_LOW = 0x014
GEOM_HIGH = 0x018
COUNTER_BASE = 0x020
ID_VALUE = 0x434C0100


@dataclass(frozen=True)
class Unsettled:
    """A value that may be any of several, where None stands for undefined RAM contents."""
    values: tuple

    def allows(self, value):
        return None in self.values or value in self.values

    def half(self, shift):
        return Unsettled(tuple(None if value is None else (value >> shift) & 0xFFFFFFFF
                               for value in self.values))


class GeometryUnsettled(ValueError):
    pass


class RegisterFile:
    """Core-side registers as seen over APB, in the order the accesses complete.

    Counter reads and STATUS are answered by the caller, so read() returns the
    strings "counter" and "status" for them. A geometry word that a GEOM_HIGH write
    ended by a core reset may have reached is kept as Unsettled until the next
    GEOM_HIGH write to its index.
    """

    def __init__(self, lanes):
        self.lanes = lanes
        self.geometry = [dict() for _ in range(lanes)]
        self.reset()

    def reset(self):
        self.threshold = THRESHOLD_RESET
        self.lane_enable = 0
        self.geom_lane = 0
        self.geom_index = 0
        self.held_low = 0
        self.held_high = 0

    def config(self):
        return Config(self.threshold, self.lane_enable)

    def window_blocked(self):
        return self.geom_lane >= self.lanes or (self.lane_enable >> self.geom_lane) & 1 == 1

    def unsettled(self, lane):
        return sorted(index for index, word in self.geometry[lane].items() if isinstance(word, Unsettled))

    def write_ended_by_reset(self, address, data):
        """A write that ends with an error because a core reset began while it was pending."""
        offset = address & 0xFFC
        if offset == GEOM_HIGH and not self.window_blocked():
            words = self.geometry[self.geom_lane]
            old = words.get(self.geom_index)
            values = old.values if isinstance(old, Unsettled) else (old,)
            new = (data << 32) | self.held_low
            if new not in values:
                words[self.geom_index] = Unsettled(values + (new,))
        self.reset()

    def read(self, address):
        offset = address & 0xFFC
        if offset == ID:
            return ID_VALUE | self.lanes, 0
        if offset == THRESHOLD:
            return self.threshold, 0
        if offset == LANE_ENABLE:
            return self.lane_enable, 0
        if offset == STATUS:
            return "status", 0
        if offset == GEOM_INDEX:
            return (self.geom_lane << 8) | self.geom_index, 0
        if offset == GEOM_LOW:
            if self.window_blocked():
                return 0, 1
            word = self.geometry[self.geom_lane][self.geom_index]
            if isinstance(word, Unsettled):
                self.held_high = word.half(32)
                return word.half(0), 0
            self.held_high = word >> 32
            return word & 0xFFFFFFFF, 0
        if offset == GEOM_HIGH:
            if self.window_blocked():
                return 0, 1
            data = self.held_high
            self.geom_index = (self.geom_index + 1) & 0xFF
            return data, 0
        if COUNTER_BASE <= offset < COUNTER_BASE + 4 * len(COUNTERS):
            return "counter", 0
        return 0, 1

    def write(self, address, data):
        """Returns (error, committed (lane, index, word) or None)."""
        offset = address & 0xFFC
        if offset in (ID, STATUS):
            return 0, None
        if offset == THRESHOLD:
            self.threshold = data & 0xFFFFF
            return 0, None
        if offset == LANE_ENABLE:
            enable = data & ((1 << self.lanes) - 1)
            for lane in range(self.lanes):
                if (enable >> lane) & 1 and self.unsettled(lane):
                    raise GeometryUnsettled(f"lane {lane} enabled before cells {self.unsettled(lane)} were rewritten")
            self.lane_enable = enable
            return 0, None
        if offset == GEOM_INDEX:
            self.geom_lane = (data >> 8) & 0x7
            self.geom_index = data & 0xFF
            return 0, None
        if offset == GEOM_LOW:
            if self.window_blocked():
                return 1, None
            self.held_low = data
            return 0, None
        if offset == GEOM_HIGH:
            if self.window_blocked():
                return 1, None
            word = (data << 32) | self.held_low
            commit = (self.geom_lane, self.geom_index, word)
            self.geometry[self.geom_lane][self.geom_index] = word
            self.geom_index = (self.geom_index + 1) & 0xFF
            return 0, commit
        if COUNTER_BASE <= offset < COUNTER_BASE + 4 * len(COUNTERS):
            return 0, None
        return 1, None
