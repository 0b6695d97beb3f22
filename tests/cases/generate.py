#!/usr/bin/env python3
# Bottrop-CLU testbench vectors

import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from bottrop_model import (  # noqa: E402
    BINS, COUNTERS, COUNTER_BASE, COUNTER_MAX, FRAME_CYCLES, GEOM_HIGH, GEOM_INDEX, GEOM_LOW, ID,
    ID_VALUE, LANE_ENABLE, STATUS, THRESHOLD, THRESHOLD_RESET, WINDOW_SLOTS, Config, CycleInput, Geometry,
    RegisterFile, Unsettled, make_word, simulate)

LANES = 5
ALL_LANES = (1 << LANES) - 1
OUTPUT = pathlib.Path(__file__).resolve().parent
INFINITE = 1 << 40

# APB script operations
OP_WRITE = 1
OP_READ = 2
OP_READ_COUNTER = 3
OP_WAIT_UNTIL = 4
OP_DEADLINE = 5
OP_RELEASE = 6
OP_WAIT_PCLK = 7
OP_CORE_RESET_WRITE = 8
OP_CORE_RESET_READ = 9
OP_CORE_RESET_PULSE = 10
OP_APB_RESET_WRITE = 11
OP_APB_RESET_PULSE = 12
OP_READ_ID = 13
OP_NOTE = 14
OP_APB_RESET_READ = 15
OP_TEST_MODE = 16
OP_READ_UNLIKE = 17
OP_SHORT_RESET_WRITE = 18
OP_SHORT_RESET_READ = 19
OP_RESET_THEN_WRITE = 20
OP_RESET_THEN_READ = 21
OP_RECOVER = 22
OP_READ_EITHER = 23
OP_END = 255

FLAG_ERROR = 1
FLAG_AFTER_RESET_RISE = 2
FLAG_ANY_RESPONSE = 4
FLAG_NEW_IF_SERVED = 8
FLAG_OLD_IF_FAILED = 16
FLAG_SAME_CHOICE = 32
FLAG_CLOCK_CYCLES = 64
FLAG_FROM_RISE = 128

SHORT_RESETS = (OP_SHORT_RESET_WRITE, OP_SHORT_RESET_READ, OP_RESET_THEN_WRITE, OP_RESET_THEN_READ)
ACCESSES = (OP_WRITE, OP_READ, OP_READ_COUNTER, OP_CORE_RESET_WRITE, OP_CORE_RESET_READ,
            OP_APB_RESET_WRITE, OP_APB_RESET_READ, OP_READ_ID, OP_READ_UNLIKE, OP_READ_EITHER) + SHORT_RESETS

# The ports accept an access from the seventh rising pclk edge after a core reset (or its error response)
RECOVERY_EDGES = 7
PCLK_PS = 10000

# Budget of one APB access in core cycles, for deadlines and the watchdog
ACCESS_CYCLES = 120


def bin_center(bin_number):
    return (bin_number % 12) * 10 - 55, (bin_number // 12) * 14 - 49


def neighbours(bin_number):
    column, row = bin_number % 12, bin_number // 12
    found = []
    for step_column, step_row in ((1, 0), (-1, 0), (0, 1), (0, -1), (1, 1), (-1, -1)):
        if 0 <= column + step_column < 12 and 0 <= row + step_row < 8:
            found.append((row + step_row) * 12 + column + step_column)
    return found


def energy_fields(energy):
    for multiplier in range(4):
        mantissa = energy >> (2 * multiplier)
        if mantissa < 64 and mantissa << (2 * multiplier) == energy:
            return mantissa, multiplier
    raise ValueError(f"energy {energy} has no exact code")


def energy_parts(total):
    """Split an energy into the fewest exact codes, largest first."""
    parts = []
    while total > 0:
        part = max(min(63, total >> (2 * multiplier)) << (2 * multiplier) for multiplier in range(4))
        parts.append(part)
        total -= part
    return parts


class Run:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.inputs = []
        self.measure = set()
        self.barriers = {}
        self.ops = []
        self.cells = [[] for _ in range(LANES)]
        self.cell_lookup = [dict() for _ in range(LANES)]
        self.rerolls = {}
        self.resets = []
        self.group_count = 0

    # Stimulus
    def now(self):
        return len(self.inputs)

    def cycle(self, bx=0, valid=(), words=None, rst_n=1, measure=False, garbage=True):
        """One cycle; lanes without a word carry random bits, or zeros in long quiet stretches."""
        valid = tuple(1 if lane in valid else 0 for lane in range(LANES))
        words = words or {}
        lane_word = tuple(words.get(lane, self.rng.getrandbits(32) if garbage else 0) for lane in range(LANES))
        if measure:
            self.measure.add(self.now())
        self.inputs.append(CycleInput(rst_n, bx, valid, lane_word))

    def idle(self, count, bx=0):
        for _ in range(count):
            self.cycle(bx=bx, garbage=False)

    def core_reset(self, count):
        start = self.now()
        for _ in range(count):
            self.cycle(rst_n=0, garbage=False)
        self.resets.append((start, self.now()))
        return start

    def barrier(self):
        number = len(self.barriers) + 1
        self.barriers[number] = self.now()
        self.cycle(garbage=False)
        return number

    def crossing(self, lane_words, bx=True, spread=False, measure=False, reroll=None, extra_valid=None,
                 bx_positions=None):
        """Append 25 cycles; lane_words[lane] lists the words in frame order."""
        start = self.now()
        positions = {}
        for lane, words in lane_words.items():
            assert len(words) <= FRAME_CYCLES
            if spread:
                positions[lane] = sorted(self.rng.sample(range(FRAME_CYCLES), len(words)))
            else:
                positions[lane] = list(range(len(words)))
        pulses = set(bx_positions) if bx_positions is not None else ({0} if bx else set())
        for position in range(FRAME_CYCLES):
            valid, words = set(), {}
            for lane in lane_words:
                if position in positions[lane]:
                    valid.add(lane)
                    words[lane] = lane_words[lane][positions[lane].index(position)]
            if extra_valid:
                valid |= set(extra_valid)
            self.cycle(bx=1 if position in pulses else 0, valid=valid, words=words, measure=measure)
        if reroll is not None:
            self.rerolls[start] = (reroll, positions)
        return start

    def empty_crossings(self, count, bx=True):
        return [self.crossing({}, bx=bx) for _ in range(count)]

    def rewrite_crossing(self, start):
        function, positions = self.rerolls[start]
        lane_words = function(self.rng)
        for lane, words in lane_words.items():
            for slot, position in enumerate(positions[lane]):
                item = self.inputs[start + position]
                lane_word = list(item.lane_word)
                lane_valid = list(item.lane_valid)
                lane_word[lane] = words[slot] if slot < len(words) else self.rng.getrandbits(32)
                lane_valid[lane] = 1 if slot < len(words) else 0
                item.lane_word = tuple(lane_word)
                item.lane_valid = tuple(lane_valid)

    # Geometry tables
    def cell(self, lane, own, others=(), distances=None, x=None, y=None, mask=0, jitter=False):
        bins = [own] + list(others)
        while len(bins) < 3:
            bins.append(96 + self.rng.randrange(32))
        if distances is None:
            distances = [self.rng.randrange(0, 4)] + [self.rng.randrange(4, 24) for _ in range(2)]
        center = bin_center(own if own < BINS else 0)
        if x is None:
            x = center[0] + (self.rng.randrange(-4, 5) if jitter else 0)
        if y is None:
            y = center[1] + (self.rng.randrange(-6, 7) if jitter else 0)
        word = Geometry(x, y, mask, tuple(zip(bins, distances))).encode()
        if word not in self.cell_lookup[lane]:
            assert len(self.cells[lane]) < 256
            self.cell_lookup[lane][word] = len(self.cells[lane])
            self.cells[lane].append(word)
        return self.cell_lookup[lane][word]

    def random_cell(self, lane):
        own = self.rng.randrange(BINS)
        near = neighbours(own)
        self.rng.shuffle(near)
        others = near[:2]
        if self.rng.random() < 0.1:
            others = others[:1]
        mask = 1 if self.rng.random() < 0.03 else 0
        return self.cell(lane, own, others, mask=mask, jitter=True)

    def word(self, lane, index, energy, bad_parity=False):
        mantissa, multiplier = energy_fields(energy)
        return make_word(index, mantissa, multiplier, self.rng.getrandbits(15), bad_parity)

    def geometry_of(self, lane, index):
        return Geometry.decode(self.cells[lane][index])

    # APB script
    def op(self, kind, address=0, data=0, expect=0, mask=0xFFFFFFFF, flags=0, param=0, **extra):
        item = dict(kind=kind, address=address, data=data, expect=expect, mask=mask, flags=flags,
                    param=param)
        item.update(extra)
        self.ops.append(item)
        return item

    def note(self, text):
        self.op(OP_NOTE, text=text[:18])

    def write(self, address, data, **extra):
        return self.op(OP_WRITE, address, data, **extra)

    def read(self, address, **extra):
        return self.op(OP_READ, address, **extra)

    def read_counters(self):
        for number in range(len(COUNTERS)):
            self.op(OP_READ_COUNTER, COUNTER_BASE + 4 * number, number)

    def read_unlike(self, address, value):
        return self.op(OP_READ_UNLIKE, address, expect=value)

    def test_mode(self, value):
        self.op(OP_TEST_MODE, data=value)

    def test_mode_access(self, kind, address, data=0):
        """An access with test_mode high, whose response and register effects are left open."""
        return self.op(kind, address, data, mask=0, flags=FLAG_ANY_RESPONSE, test_mode=True)

    def wait_until(self, cycle):
        self.op(OP_WAIT_UNTIL, data=cycle)

    def deadline(self, cycle):
        self.op(OP_DEADLINE, data=cycle)

    def release(self, number):
        self.op(OP_RELEASE, data=number)

    def wait_pclk(self, count):
        self.op(OP_WAIT_PCLK, data=count)

    def short_reset(self, kind, address, data=0, delay_ps=0, width_ps=0, cycles=0):
        """An access with a core reset of width_ps, or of a number of clk cycles, delay_ps after a pclk edge."""
        return self.op(kind, address, data, mask=delay_ps, param=cycles or width_ps,
                       flags=FLAG_CLOCK_CYCLES if cycles else 0)

    def recover(self, from_rise=False):
        self.op(OP_RECOVER, data=RECOVERY_EDGES, flags=FLAG_FROM_RISE if from_rise else 0)

    def read_either(self, address, flags=0, **extra):
        return self.op(OP_READ_EITHER, address, flags=flags, **extra)

    def timed_write(self, address, data, cycle, accesses=1):
        self.wait_until(cycle)
        item = self.write(address, data)
        self.deadline(cycle + ACCESS_CYCLES * (accesses + 1))
        return item

    def load_cells(self, lanes=None):
        for lane in (range(LANES) if lanes is None else lanes):
            if not self.cells[lane]:
                continue
            self.write(GEOM_INDEX, lane << 8)
            for word in self.cells[lane]:
                self.write(GEOM_LOW, word & 0xFFFFFFFF)
                self.write(GEOM_HIGH, word >> 32)

    def start(self, threshold, lane_enable=ALL_LANES, reset_cycles=16, lanes=None):
        """Reset, geometry, configuration, and a barrier that holds traffic until then."""
        self.core_reset(reset_cycles)
        self.idle(8)
        self.op(OP_READ_ID, ID, expect=ID_VALUE | LANES)
        self.note("load geometry")
        self.load_cells(lanes)
        self.write(THRESHOLD, threshold)
        self.write(LANE_ENABLE, lane_enable)
        self.note("traffic")
        number = self.barrier()
        self.release(number)

    def finish(self, drain=5):
        """Let the pipeline drain, then read every counter."""
        self.empty_crossings(drain)
        self.idle(10)
        self.wait_until(self.now())
        self.note("counters")
        self.read_counters()
        self.op(OP_END)

    # Schedule of the APB script against the stimulus
    def estimate(self):
        """Check every deadline against a pessimistic duration of each operation."""
        cost = {OP_CORE_RESET_WRITE: 150, OP_CORE_RESET_READ: 150}
        cost.update(dict.fromkeys(SHORT_RESETS, 150))
        estimate = 0
        for item in self.ops:
            kind = item["kind"]
            if item["flags"] & FLAG_AFTER_RESET_RISE:
                estimate = max(estimate, item["rise"])
            if kind == OP_WAIT_UNTIL:
                estimate = max(estimate, item["data"])
            elif kind == OP_RELEASE:
                estimate = min(estimate, self.barriers[item["data"]])
            elif kind == OP_DEADLINE:
                assert estimate <= item["data"], \
                    f"{self.name}: APB script may reach cycle {estimate} before the bound {item['data']}"
            elif kind == OP_WAIT_PCLK:
                estimate += 11 * item["data"]
            elif kind == OP_RECOVER:
                estimate += 11 * (item["data"] + 3)
            elif kind == OP_TEST_MODE:
                estimate += 11 * 5
            elif kind == OP_CORE_RESET_PULSE:
                estimate += item["data"] + 20
            elif kind in (OP_APB_RESET_PULSE, OP_APB_RESET_WRITE, OP_APB_RESET_READ):
                estimate += 11 * (4 + (item["data"] if kind == OP_APB_RESET_PULSE else item["mask"])) + 30
            elif kind in ACCESSES:
                estimate += cost.get(kind, ACCESS_CYCLES - 20)

    def schedule(self):
        self.estimate()
        lower = 0
        for item in self.ops:
            if item["kind"] == OP_WAIT_UNTIL:
                lower = max(lower, item["data"])
            elif item["kind"] == OP_RELEASE:
                lower = max(lower, self.barriers[item["data"]])
            if item["flags"] & FLAG_AFTER_RESET_RISE:
                lower = max(lower, item["rise"])
            item["lo"] = lower
        upper = INFINITE
        for item in reversed(self.ops):
            if item["kind"] == OP_DEADLINE:
                upper = min(upper, item["data"])
            elif item["kind"] == OP_RELEASE:
                upper = min(upper, self.barriers[item["data"]])
            item["hi"] = upper

    def reset_spans(self):
        """(first cycle with the core in reset, first cycle out of it) for each stimulus reset."""
        spans = []
        for start, end in self.resets:
            if start == 0:
                continue
            spans.append((start + 2, end + 2))
        return spans

    def walk_registers(self):
        """Expected responses and the timeline of configuration and geometry changes."""
        registers = RegisterFile(LANES)
        config_events = []
        commits = []
        spans = list(self.reset_spans())

        def apply_resets(before):
            while spans and spans[0][0] < before:
                first, _ = spans.pop(0)
                registers.reset()
                config_events.append((first, first, registers.config(), 0))

        for item in self.ops:
            kind = item["kind"]
            if kind not in ACCESSES and kind not in (OP_CORE_RESET_PULSE, OP_APB_RESET_PULSE):
                continue
            if item.get("test_mode"):
                continue
            if spans and item["hi"] >= spans[0][0] and item["lo"] <= spans[0][1]:
                assert item["flags"] & FLAG_AFTER_RESET_RISE, f"{self.name}: APB access meets a core reset"
            apply_resets(item["lo"] + 1)
            before = registers.config()
            if kind == OP_CORE_RESET_PULSE:
                registers.reset()
            elif kind == OP_SHORT_RESET_WRITE:
                registers.write_ended_by_reset(item["address"], item["data"])
            elif kind in (OP_SHORT_RESET_READ, OP_RESET_THEN_READ):
                if kind == OP_RESET_THEN_READ:
                    registers.reset()
                data, _ = registers.read(item["address"])
                assert isinstance(data, int), f"{self.name}: read around a reset needs a plain register"
                item["expect"] = data
                if kind == OP_SHORT_RESET_READ:
                    registers.reset()
            elif kind == OP_RESET_THEN_WRITE:
                # Served or refused: a read with both values follows, then a plain write settles it
                registers.reset()
            elif kind == OP_READ_EITHER:
                if "old" in item:
                    item["expect"], item["data"] = item["old"], item["new"]
                else:
                    data, error = registers.read(item["address"])
                    assert not error and isinstance(data, Unsettled) and len(data.values) == 2 and \
                        None not in data.values and data.values[0] != data.values[1], \
                        f"{self.name}: read of {item['address']:03x} has no two known values"
                    item["expect"], item["data"] = data.values
            elif kind in (OP_CORE_RESET_WRITE, OP_CORE_RESET_READ) or item.get("not_ready") or \
                    item["flags"] & FLAG_AFTER_RESET_RISE:
                item["flags"] |= FLAG_ERROR
                item["expect"] = 0
                if kind in (OP_CORE_RESET_WRITE, OP_CORE_RESET_READ):
                    registers.reset()
            elif kind in (OP_WRITE, OP_APB_RESET_WRITE):
                error, commit = registers.write(item["address"], item["data"])
                item["flags"] |= FLAG_ERROR if error else 0
                if commit:
                    commits.append((item["lo"], item["hi"], commit))
                offset = item["address"] & 0xFFC
                if not error and COUNTER_BASE <= offset < COUNTER_BASE + 4 * len(COUNTERS):
                    item["counter_clear"] = True
            elif kind in (OP_READ, OP_APB_RESET_READ, OP_READ_COUNTER, OP_READ_ID, OP_READ_UNLIKE):
                data, error = registers.read(item["address"])
                assert not isinstance(data, Unsettled), f"{self.name}: plain read of an unsettled word"
                item["flags"] |= FLAG_ERROR if error else 0
                if data == "status":
                    item["status"] = True
                elif data == "counter":
                    assert kind == OP_READ_COUNTER
                elif kind not in (OP_READ_COUNTER, OP_READ_UNLIKE):
                    item["expect"] = data
                    if kind == OP_READ_ID:
                        assert data == ID_VALUE | LANES
            after = registers.config()
            if after != before:
                group = 0
                if kind in (OP_WRITE, OP_APB_RESET_WRITE):
                    self.group_count += 1
                    group = item["param"] = self.group_count
                config_events.append((item["lo"], item["hi"], after, group))
        apply_resets(INFINITE)
        return config_events, commits

    def build(self):
        self.schedule()
        config_events, commits = self.walk_registers()

        def config_for(cycle):
            current = Config()
            pending = []
            for low, high, config, group in config_events:
                if high < cycle:
                    current = config
                elif low <= cycle:
                    pending.append((config, group))
            if not pending:
                return [current], 0
            assert len(pending) == 1, f"{self.name}: two configuration writes in flight at cycle {cycle}"
            config, group = pending[0]
            if config == current:
                return [current], 0
            return [current, config], group

        def geometry_for(cycle):
            tables = [dict() for _ in range(LANES)]
            for low, high, (lane, index, word) in commits:
                if high < cycle:
                    tables[lane][index] = word
            return tables

        # Draw again any crossing whose two configurations look alike but count differently
        for attempt in range(60):
            result = simulate(self.inputs, LANES, config_for, geometry_for)
            ambiguous = [window for window in result.windows if len(window.variants) == 2 and
                         window.outputs(0) == window.outputs(1) and window.counted(0) != window.counted(1)]
            if not ambiguous:
                break
            for window in ambiguous:
                assert window.crossing_start in self.rerolls, \
                    f"{self.name}: crossing at {window.crossing_start} is ambiguous and fixed"
                self.rewrite_crossing(window.crossing_start)
        else:
            raise RuntimeError(f"{self.name}: ambiguous crossings remain")
        self.result = result
        self.check_schedule(result, commits)
        return result

    def check_schedule(self, result, commits):
        windows = result.windows

        def active(low, high):
            for window in windows:
                end = window.truncated_at if window.truncated_at is not None else window.first_cycle + WINDOW_SLOTS
                if window.crossing_start <= high and end >= low:
                    return True
            return result.tail_synced and high >= result.tail_start

        for item in self.ops:
            kind = item["kind"]
            if kind in (OP_CORE_RESET_WRITE, OP_CORE_RESET_READ, OP_CORE_RESET_PULSE) + SHORT_RESETS:
                assert not active(item["lo"], item["hi"]), f"{self.name}: dynamic core reset while frames run"
            if kind == OP_READ_COUNTER or item.get("counter_clear"):
                for window in windows:
                    busy = any(window.counted(variant)[name] for variant in range(len(window.variants))
                               for name in COUNTERS)
                    if busy and window.crossing_start <= item["hi"] and \
                            window.first_cycle + WINDOW_SLOTS - 1 >= item["lo"]:
                        raise AssertionError(f"{self.name}: counter access at {item['lo']} meets crossing "
                                             f"{window.crossing_start}")
            if item.get("status"):
                states = {self.synced_at(result, cycle) for cycle in (item["lo"] - 5, item["hi"] - 1)}
                assert len(states) == 1, f"{self.name}: STATUS read at {item['lo']} is not stable"
                item["expect"] = states.pop()
        for low, high, (lane, index, word) in commits:
            for window in windows:
                if window.crossing_start <= high and window.crossing_start + FRAME_CYCLES + 2 >= low:
                    for variant in window.variants:
                        assert not (variant.config.lane_enable >> lane) & 1, \
                            f"{self.name}: geometry of lane {lane} written while it is enabled"

    @staticmethod
    def synced_at(result, cycle):
        state = 0
        events = sorted([(sync, 1) for sync in result.syncs] + [(clear - 1, 0) for clear in result.clears])
        for when, value in events:
            if when <= cycle:
                state = value
        return state

    # Files
    def write_files(self):
        result = self.result
        self.write_stimulus(result)
        self.write_expected(result)
        self.write_script()

    def header_comment(self, what):
        return f"// {what} of run {self.name}, generated by tests/cases/generate.py (LANES = {LANES})\n"

    def write_stimulus(self, result):
        lines = []
        previous, count = None, 0

        def flush():
            if previous is not None:
                lines.append((count << 256) | previous)

        for cycle, item in enumerate(self.inputs):
            value = 0
            for lane in range(LANES):
                value |= item.lane_word[lane] << (32 * lane)
                value |= item.lane_valid[lane] << (224 + lane)
            value |= item.rst_n << 232
            value |= item.bx_start << 233
            value |= (1 if cycle in self.measure else 0) << 234
            barrier = [number for number, at in self.barriers.items() if at == cycle]
            if barrier:
                value |= (1 << 235) | (barrier[0] << 240)
            if value == previous and not barrier and count < 0xFFFFFFFF:
                count += 1
                continue
            flush()
            previous, count = value, 1
            if barrier:
                flush()
                previous = None
        flush()
        header = (0x5354 << 272) | (result.check_from << 40) | (LANES << 32) | len(lines)
        self.save("stimulus", [header] + lines, 72)

    def write_expected(self, result):
        records = []

        def window_lines(window, variant, flags, count):
            first = window.first_cycle
            measured = all((window.crossing_start + position) in self.measure for position in range(FRAME_CYCLES))
            head = (1 << 120) | ((flags | (4 if measured else 0)) << 112) | (window.group << 96)
            head |= (window.variants[variant].result.accepted << 80) | first
            body = [head]
            for first_flag, valid, word in window.outputs(variant):
                body.append((first_flag << 73) | (valid << 72) | word)
            counted = window.counted(variant)
            deltas = 0
            for number, name in enumerate(COUNTERS):
                assert counted[name] <= COUNTER_MAX
                deltas |= counted[name] << (16 * number)
            body.append((count << 96) | deltas)
            return body

        def is_plain_empty(window):
            return len(window.variants) == 1 and window.truncated_at is None and \
                not any(valid for valid, _ in window.variants[0].result.slots) and \
                window.crossing_start not in self.measure

        events = [(window.first_cycle, 1, window) for window in result.windows]
        events += [(clear, 0, None) for clear in result.clears]
        events.sort(key=lambda event: (event[0], event[1]))
        index = 0
        while index < len(events):
            cycle, kind, window = events[index]
            if kind == 0:
                records.append((3 << 120) | cycle)
                index += 1
                continue
            # Merge runs of identical empty windows into one periodic record
            run = 1
            if is_plain_empty(window):
                while index + run < len(events):
                    _, next_kind, following = events[index + run]
                    if next_kind != 1 or not is_plain_empty(following) or \
                            following.first_cycle != window.first_cycle + FRAME_CYCLES * run or \
                            following.counted(0) != window.counted(0):
                        break
                    run += 1
            if len(window.variants) == 2:
                records += window_lines(window, 0, 1, 1)
                records += window_lines(window, 1, 2, 1)
            else:
                records += window_lines(window, 0, 0, run)
            index += run
        if result.tail_synced:
            # Empty windows for ever after the last input
            records.append((1 << 120) | (result.tail_start + 75))
            records.append(1 << 73)
            records += [0] * (WINDOW_SLOTS - 1)
            records.append(0)
        records.append(0)
        header = (0x4558 << 112) | (LANES << 32) | len(records)
        self.save("expected", [header] + records, 32)

    def write_script(self):
        lines = []
        accesses = 0
        for item in self.ops:
            kind = item["kind"]
            if kind == OP_NOTE:
                text = item["text"].encode("ascii")
                value = (kind << 152) | int.from_bytes(text.rjust(18, b"\0"), "big")
                lines.append(value)
                continue
            accesses += 1 if kind in ACCESSES else 0
            value = (kind << 152) | (item["flags"] << 144) | (item["param"] << 128)
            value |= (item["address"] << 96) | (item["data"] << 64) | (item["expect"] << 32) | item["mask"]
            lines.append(value)
        stall = sum(1 for _ in self.barriers)
        watchdog_us = int(3 * (len(self.inputs) * 1.0 + accesses * 90 + stall * 1000) / 1000) + 100
        header = (0x4150 << 144) | (watchdog_us << 64) | (LANES << 32) | len(lines)
        self.save("apb", [header] + lines, 40)

    def save(self, kind, values, digits):
        path = OUTPUT / f"{self.name}_{kind}.hex"
        with open(path, "w") as handle:
            handle.write(self.header_comment({"stimulus": "Port stimulus", "expected": "Expected outputs",
                                              "apb": "APB script"}[kind]))
            for value in values:
                assert value < (1 << (4 * digits)), f"{path}: value too wide"
                handle.write(f"{value:0{digits}x}\n")


# traffic patterns
def random_table(run, cells_per_lane):
    for lane in range(LANES):
        while len(run.cells[lane]) < cells_per_lane:
            run.random_cell(lane)


def random_traffic(run, words_per_lane=25, hot_count=(5, 10), lanes=range(LANES), parity_rate=0.01):
    """Return a function that draws one crossing of clusters around a few hot bins, with noise."""

    def draw(rng):
        hot = set(rng.sample(range(BINS), rng.randint(*hot_count)))
        lane_words = {}
        for lane in lanes:
            count = words_per_lane if isinstance(words_per_lane, int) else rng.randint(*words_per_lane)
            table = range(len(run.cells[lane]))
            near = [index for index in table
                    if any(bin_number in hot for bin_number, _ in run.geometry_of(lane, index).candidates)]
            chosen = rng.sample(near, min(len(near), (count * 2) // 3))
            rest = [index for index in table if index not in chosen]
            chosen += rng.sample(rest, count - len(chosen))
            rng.shuffle(chosen)
            words = []
            for index in chosen:
                cell = run.geometry_of(lane, index)
                if cell.candidates[0][0] in hot:
                    energy = rng.randint(24, 63) << (2 * rng.randint(1, 2))
                elif any(bin_number in hot for bin_number, _ in cell.candidates[1:]):
                    energy = rng.randint(0, 63) << (2 * rng.randint(0, 1))
                else:
                    energy = rng.randint(0, 63)
                mantissa, multiplier = energy_fields(energy)
                words.append(make_word(index, mantissa, multiplier, rng.getrandbits(15),
                                       rng.random() < parity_rate))
            lane_words[lane] = words
        return lane_words

    return draw


def traffic_crossings(run, count, draw, spread=False, measure=False, extra_valid=None):
    starts = []
    for _ in range(count):
        starts.append(run.crossing(draw(run.rng), spread=spread, measure=measure, reroll=draw,
                                   extra_valid=extra_valid))
    return starts


# Runs
def workload():
    run = Run("workload", 101)
    random_table(run, 64)
    run.start(threshold=600)
    draw = random_traffic(run, hot_count=(10, 18))
    traffic_crossings(run, 400, draw, measure=True)
    run.finish()
    return run


def seed_sequence():
    run = Run("seed_sequence", 202)
    threshold = 2000
    zero_cells = [run.cell(lane, 5, (6, 7), (0, 9, 9)) for lane in range(LANES)]
    plan = []

    def seeded(seed_bins, energy):
        """Spread 25 words a lane over the seed bins so that each one passes the threshold."""
        lane_words = {}
        for lane in range(LANES):
            words = []
            for slot in range(25):
                own = seed_bins[(slot + lane) % len(seed_bins)]
                index = run.cell(lane, own, neighbours(own)[:2], (1, 4, 6))
                words.append(run.word(lane, index, energy))
            lane_words[lane] = words
        return lane_words

    # Full crossing, a partial one that leaves its seed bins empty, an empty one
    plan.append((seeded([10, 30, 50, 70], 1008), {}))
    partial = {}
    for lane in (0, 3):
        words = []
        for own, ghost, far in ((11, 10, 12), (31, 30, 32)):
            index = run.cell(lane, own, (ghost, far), (2, 1, 5))
            words += [run.word(lane, index, 1008)] * 2
        partial[lane] = words
    plan.append((partial, {"spread": True}))
    plan.append(({}, {}))

    # Back-to-back seed counts: 3, 10, 0, 16, 1, 3, 19 (overflow), 1
    sets = [[3, 45, 90], list(range(12, 92, 8)), [], list(range(0, 96, 6)), [95], [20, 21, 22],
            list(range(1, 96, 5)), [60]]
    for seed_bins in sets:
        if seed_bins:
            plan.append((seeded(seed_bins, 2048 if len(seed_bins) > 16 else 4032), {"spread": len(seed_bins) < 5}))
        else:
            below = {}
            for lane in range(LANES):
                index = run.cell(lane, 40 + lane, neighbours(40 + lane)[:2], (0, 3, 3))
                below[lane] = [run.word(lane, index, 20)] * 25
            plan.append((below, {}))
    plan.append(({}, {}))

    # Full-load pairs whose seed maps differ: the edge words must use their own crossing's map
    pairs = [([20, 40, 60], [21, 41, 61]), ([33, 66, 80], [34, 67, 79]), ([2, 50, 93], [3, 51, 94])]
    for map_one, map_two in pairs:
        for current, following, at_end in ((map_one, map_two, True), (map_two, map_one, False)):
            lane_words = seeded(current, 4032)
            for lane in range(LANES):
                edge = (23, 24) if at_end else (0, 1)
                for slot, position in enumerate(edge):
                    right = current[(lane + slot) % 3]
                    wrong = following[(lane + slot) % 3]
                    index = run.cell(lane, 5, (right, wrong), (0, 6, 1))
                    lane_words[lane][position] = run.word(lane, index, 4 + 4 * slot)
            plan.append((lane_words, {}))
    plan.append(({lane: [run.word(lane, zero_cells[lane], 4)] for lane in range(LANES)}, {}))

    run.start(threshold)
    for lane_words, options in plan:
        run.crossing(lane_words, **options)
    run.finish()
    return run


def cell_cases():
    run = Run("cell_cases", 303)
    threshold = 1000
    for lane in range(LANES):
        run.cell(lane, 5, (6, 7), (2, 1, 3))

    # Bins exactly at and one over the threshold, also summed over lanes in one cycle
    exact = {
        0: [run.word(0, run.cell(0, 10, (11,), (1, 3)), 992), run.word(0, run.cell(0, 10, (11,), (1, 3)), 8),
            run.word(0, run.cell(0, 11, (10,), (2, 2)), 992), run.word(0, run.cell(0, 11, (10,), (2, 2)), 9)],
        1: [run.word(1, run.cell(1, 20, (21,), (1, 4)), 496), run.word(1, run.cell(1, 21, (20,), (1, 4)), 496)],
        2: [run.word(2, run.cell(2, 20, (21,), (1, 4)), 496), run.word(2, run.cell(2, 21, (20,), (1, 4)), 496)],
        3: [run.word(3, run.cell(3, 20, (21,), (1, 4)), 8), run.word(3, run.cell(3, 21, (20,), (1, 4)), 9)],
    }

    # Parity errors, masked cells, unused candidates, unseeded cells, ties, a seed with no cell
    cases = {lane: [] for lane in range(LANES)}
    for lane in range(LANES):
        for own in (30, 31, 32, 42, 43):
            if own == 42:
                index = run.cell(lane, 42, (43,), (3, 1))
            else:
                index = run.cell(lane, own, (96, 127), (3, 0, 0))
            cases[lane].append(run.word(lane, index, 512))

    def add(lane, word):
        cases[lane].append(word)

    add(0, run.word(0, run.cell(0, 60, (30,), (0, 1)), 4032, bad_parity=True))
    add(1, 0)
    add(2, run.word(2, run.cell(2, 61, (31,), (0, 1), mask=1), 4032))
    add(3, run.word(3, run.cell(3, 62, (32,), (0, 2), mask=1), 2048, bad_parity=True))
    add(0, run.word(0, run.cell(0, 100, (30, 127), (0, 9, 0)), 256))
    add(1, run.word(1, run.cell(1, 96, (127, 110), (0, 0, 0)), 48))
    add(2, run.word(2, run.cell(2, 70, (71, 72), (0, 1, 1)), 40))
    add(3, run.word(3, run.cell(3, 127, (96, 31), (0, 0, 31)), 44))
    add(LANES - 2, run.word(LANES - 2, run.cell(LANES - 2, 30, (31, 70), (4, 4, 2)), 60))
    add(LANES - 2, run.word(LANES - 2, run.cell(LANES - 2, 70, (31, 32), (1, 3, 3)), 61))
    add(LANES - 1, run.word(LANES - 1, run.cell(LANES - 1, 30, (31, 32), (5, 5, 5)), 62))
    add(LANES - 1, run.word(LANES - 1, run.cell(LANES - 1, 30, (31, 32), (7, 6, 6)), 63))
    add(LANES - 1, run.word(LANES - 1, run.cell(LANES - 1, 31, (32, 30), (9, 9, 2)), 48))
    for multiplier in range(4):
        index = run.cell(LANES - 1, 43, (), (0, 0, 0), x=-64 + multiplier, y=63 - multiplier)
        add(LANES - 1, make_word(index, 63 - multiplier, multiplier, run.rng.getrandbits(15)))

    # More than 16 seeds: 20 bins over the threshold, cells tied to the unnumbered ones
    overflow = {lane: [] for lane in range(LANES)}
    bins = list(range(3, 83, 4))
    for number, own in enumerate(bins):
        lane = number % LANES
        index = run.cell(lane, own, (), (0, 0, 0))
        overflow[lane] += [run.word(lane, index, 1008), run.word(lane, index, 16)]
    for lane in range(LANES):
        overflow[lane].append(run.word(lane, run.cell(lane, bins[17], (bins[19],), (0, 0)), 64))
        overflow[lane].append(run.word(lane, run.cell(lane, bins[18], (bins[2],), (0, 20)), 64))

    # Weighted sums past the 26-bit fields, both signs, beside an ordinary cluster
    def saturating(x, y):
        lane_words = {}
        for lane in range(LANES):
            heavy = run.cell(lane, 50, (), (0, 0, 0), x=x, y=y)
            light = run.cell(lane, 80, (), (0, 0, 0), x=-3, y=5)
            lane_words[lane] = [run.word(lane, heavy, 4032)] * 24 + [run.word(lane, light, 1024)]
        return lane_words

    cells_needed = (1 << 25) // (4032 * 63) + 1
    run.saturation_reached = LANES * 24 >= cells_needed
    saturations = [saturating(63, -64), saturating(-64, 63)] if run.saturation_reached else []

    # Threshold 0: a bin that received only zero energy is not a seed
    zero = {}
    for lane in range(LANES):
        zero[lane] = [run.word(lane, run.cell(lane, 15, (16,), (0, 4)), 0),
                      run.word(lane, run.cell(lane, 16, (15,), (0, 4)), 4032, bad_parity=True),
                      run.word(lane, run.cell(lane, 17, (), (0, 0, 0), mask=1), 4032),
                      run.word(lane, run.cell(lane, 18 + lane, (15,), (0, 2)), 1)]

    # Highest threshold that a full crossing can pass
    heavy = {lane: [run.word(lane, run.cell(lane, 50, (), (0, 0, 0), x=1, y=-1), 4032)] * 25
             for lane in range(LANES)}
    full_sum = LANES * 25 * 4032

    # Lanes combined into one bin in one cycle, with the bin total exactly at or one over the
    # threshold. Each lane i is the lowest of a group i to LANES - 1, so every pair of a kept lane
    # and a higher lane is summed. At the threshold the higher lanes carry 0, so any bit of theirs
    # that is added shows as a seed. One over, they carry 4032 and 63, so any bit that is lost
    # removes a seed.
    merge_threshold = 24000
    filler = [run.cell(lane, 100, (), (0, 0, 0)) for lane in range(LANES)]
    merge_cells = {}

    def merged_lanes(total):
        over = total > merge_threshold
        cycles = []
        solo = {}
        for lowest in range(LANES - 1):
            own = (72 if over else 60) + lowest
            higher = (4032, 63) if over else (0,)
            parts = energy_parts(total - (LANES - 1 - lowest) * sum(higher))
            for energy in higher:
                words = {lowest: parts.pop(0) if parts else 0}
                words.update({lane: energy for lane in range(lowest + 1, LANES)})
                cycles.append({lane: (own, value) for lane, value in words.items()})
            solo[lowest] = [(own, value) for value in parts]
        for position in range(max(len(rest) for rest in solo.values())):
            cycles.append({lane: rest[position] for lane, rest in solo.items() if position < len(rest)})
        assert len(cycles) <= FRAME_CYCLES
        lane_words = {lane: [] for lane in range(LANES)}
        for words in cycles:
            for lane in range(LANES):
                if lane in words:
                    own, energy = words[lane]
                    if (lane, own) not in merge_cells:
                        merge_cells[lane, own] = run.cell(lane, own, (), (0, 0, 0))
                    lane_words[lane].append(run.word(lane, merge_cells[lane, own], energy))
                else:
                    lane_words[lane].append(run.word(lane, filler[lane], 0))
        return lane_words

    merged_at = merged_lanes(merge_threshold)
    merged_over = merged_lanes(merge_threshold + 1)

    run.start(threshold)
    run.crossing(exact)
    run.crossing(cases)
    run.crossing(overflow, spread=True)
    for lane_words in saturations:
        run.crossing(lane_words)
    run.crossing(exact, spread=True)
    run.empty_crossings(4)

    start = run.now()
    run.empty_crossings(12)
    run.timed_write(THRESHOLD, 0, start + 10)
    run.crossing(zero, spread=True)

    start = run.now()
    run.empty_crossings(12)
    run.timed_write(THRESHOLD, full_sum - 1, start + 10)
    run.crossing(heavy)

    start = run.now()
    run.empty_crossings(12)
    run.timed_write(THRESHOLD, merge_threshold, start + 10)
    run.crossing(merged_at)
    run.crossing(merged_over)
    run.empty_crossings(4)
    run.wait_until(run.now())
    run.read_counters()
    run.deadline(run.now() + 10 * ACCESS_CYCLES)
    run.idle(10 * ACCESS_CYCLES + 50)

    # A flood of all-zero words saturates the parity and unseeded counters
    run.note("parity flood")
    flood_cycles = -(-(COUNTER_MAX // LANES + 400) // FRAME_CYCLES) * FRAME_CYCLES
    for _ in range(flood_cycles):
        run.cycle(valid=set(range(LANES)), words={lane: 0 for lane in range(LANES)})
    run.empty_crossings(5)
    run.wait_until(run.now())
    run.read_counters()
    run.write(COUNTER_BASE, 0x1234)
    run.op(OP_READ_COUNTER, COUNTER_BASE, 0)
    run.op(OP_READ_COUNTER, COUNTER_BASE + 8, 2)
    run.finish(drain=1)
    return run


def geometry_window():
    run = Run("geometry_window", 404)
    for lane in range(LANES):
        while len(run.cells[lane]) < 256:
            run.random_cell(lane)

    # Fill the ignored bits 63:51 so that the whole word travels through the window
    for lane in range(LANES):
        run.cells[lane] = [word | (run.rng.getrandbits(13) << 51) for word in run.cells[lane]]
    last = LANES - 1

    run.core_reset(16)
    run.idle(8)
    run.op(OP_READ_ID, ID, expect=ID_VALUE | LANES)

    # Reset values, field widths, ignored writes and unmapped offsets
    run.note("registers")
    for address in (THRESHOLD, LANE_ENABLE, STATUS, GEOM_INDEX):
        run.read(address)
    run.read_counters()
    run.write(ID, 0xFFFFFFFF)
    run.write(STATUS, 0xFFFFFFFF)
    run.read(ID)
    run.read(STATUS)
    run.write(THRESHOLD, 0xFFFFFFFF)
    run.read(THRESHOLD)
    run.write(THRESHOLD | 2, 0x12345)
    run.read(THRESHOLD | 1)
    run.write(LANE_ENABLE, 0xFFFFFFFF)
    run.read(LANE_ENABLE | 3)
    run.write(LANE_ENABLE, 0)
    run.read(GEOM_HIGH)
    run.read(GEOM_INDEX)
    run.write(GEOM_INDEX, 0xFFFFFFFF)
    run.read(GEOM_INDEX)
    for address in (0x01C, 0x038, 0x03C, 0x040, 0x100, 0x7FC, 0x800, 0xFFC):
        run.write(address, 0xA5A5A5A5)
        run.read(address)
    run.read(THRESHOLD)

    # Whole geometry of every lane, then read back
    run.note("geometry load")
    run.load_cells()
    run.read(GEOM_INDEX)
    run.note("geometry readback")
    for lane in range(LANES):
        run.write(GEOM_INDEX, lane << 8)
        for _ in range(256):
            run.read(GEOM_LOW)
            run.read(GEOM_HIGH)
        run.read(GEOM_INDEX)

    # Held halves: a high read repeats the held half, a lone high write reuses the held low half
    run.note("window rules")
    run.write(GEOM_INDEX, (1 << 8) | 254)
    run.read(GEOM_LOW)
    run.read(GEOM_HIGH)
    run.read(GEOM_HIGH)
    run.read(GEOM_INDEX)
    run.write(GEOM_INDEX, (2 << 8) | 10)
    run.write(GEOM_LOW, run.cells[2][10] & 0xFFFFFFFF)
    run.write(GEOM_HIGH, run.cells[2][10] >> 32)
    run.write(GEOM_HIGH, run.cells[2][11] >> 32)
    run.write(GEOM_INDEX, (2 << 8) | 10)
    run.read(GEOM_LOW)
    run.read(GEOM_HIGH)
    run.read(GEOM_LOW)
    run.read(GEOM_HIGH)
    run.write(GEOM_INDEX, (2 << 8) | 11)
    run.write(GEOM_LOW, run.cells[2][11] & 0xFFFFFFFF)
    run.write(GEOM_HIGH, run.cells[2][11] >> 32)
    run.write(GEOM_INDEX, (2 << 8) | 11)
    run.read(GEOM_LOW)
    run.read(GEOM_HIGH)

    # Lanes that do not exist
    for lane in sorted({LANES, 7}):
        run.write(GEOM_INDEX, (lane << 8) | 3)
        run.write(GEOM_LOW, 0x1111)
        run.write(GEOM_HIGH, 0x2222)
        run.read(GEOM_LOW)
        run.read(GEOM_HIGH)
        run.read(GEOM_INDEX)

    # Test mode disables every geometry RAM. A window read then fetches nothing, so the high half
    # that it holds is never the word at the index, and a window write leaves the word unchanged.
    # The last word read before test mode differs from the kept word, so that a RAM output that
    # holds while disabled cannot pass for a fetch either.
    run.note("test mode")
    for lane in range(LANES):
        kept, before = 30 + 7 * lane, 200 + 7 * lane
        word = run.cells[lane][kept]
        assert word >> 32 not in (0, 0xFFFFFFFF, run.cells[lane][before] >> 32)
        run.write(GEOM_INDEX, (lane << 8) | before)
        run.read(GEOM_LOW)
        run.write(GEOM_INDEX, (lane << 8) | kept)
        run.test_mode(1)
        run.test_mode_access(OP_READ, GEOM_LOW)
        run.test_mode_access(OP_WRITE, GEOM_LOW, ~word & 0xFFFFFFFF)
        run.test_mode_access(OP_WRITE, GEOM_HIGH, (~word >> 32) & 0xFFFFFFFF)
        run.test_mode(0)
        run.read_unlike(GEOM_HIGH, word >> 32)
        run.write(GEOM_INDEX, (lane << 8) | kept)
        for _ in range(2):
            run.read(GEOM_LOW)
            run.read(GEOM_HIGH)

    # Traffic on every lane but the last, whose valid words must be ignored
    run.write(THRESHOLD, 700)
    run.write(LANE_ENABLE, ALL_LANES & ~(1 << last))
    barrier = run.barrier()
    run.release(barrier)
    run.note("traffic")
    draw = random_traffic(run, words_per_lane=(15, 25), hot_count=(8, 14), lanes=range(last), parity_rate=0.03)
    starts = traffic_crossings(run, 200, draw, spread=True, extra_valid=[last])

    # An enabled lane refuses the window; the disabled lane is written and read during traffic
    run.wait_until(starts[2])
    run.write(GEOM_INDEX, 5)
    run.write(GEOM_LOW, 0xDEADBEEF)
    run.write(GEOM_HIGH, 0xDEADBEEF)
    run.read(GEOM_LOW)
    run.read(GEOM_HIGH)
    run.read(GEOM_INDEX)
    run.write(GEOM_INDEX, (last << 8) | 200)
    replacement = [run.rng.getrandbits(64) for _ in range(8)]
    for word in replacement:
        run.write(GEOM_LOW, word & 0xFFFFFFFF)
        run.write(GEOM_HIGH, word >> 32)
    run.write(GEOM_INDEX, (last << 8) | 200)
    for _ in replacement:
        run.read(GEOM_LOW)
        run.read(GEOM_HIGH)
    run.deadline(starts[-1])

    run.empty_crossings(5)
    run.idle(10)
    run.wait_until(run.now())
    run.read(STATUS)
    run.read_counters()
    run.write(LANE_ENABLE, 0)
    run.write(GEOM_INDEX, 5)
    run.read(GEOM_LOW)
    run.read(GEOM_HIGH)
    for number in range(len(COUNTERS)):
        run.write(COUNTER_BASE + 4 * number, number)
    run.read_counters()
    run.op(OP_END)
    return run


def frame_timer():
    run = Run("frame_timer", 505)
    random_table(run, 32)
    draw = random_traffic(run, words_per_lane=(10, 25), hot_count=(6, 12))
    run.start(threshold=600)

    # Words before the first pulse are ignored
    for _ in range(30):
        run.cycle(valid=set(range(LANES)), words={lane: 0 for lane in range(LANES)})
    traffic_crossings(run, 4, draw, spread=True)

    # Spurious, missing, doubled and stuck pulses; the frame keeps its phase
    patterns = [{0, 7}, {0, 24}, {0, 1, 2}, set(), set(), set(), {0, 12}, set(range(25)), set(range(25)),
                {0}, {3}, {0}, set(range(1, 25)), {0}]
    for pulses in patterns:
        run.crossing(draw(run.rng), spread=True, bx_positions=pulses, reroll=draw)
    run.empty_crossings(4)
    run.idle(10)
    run.wait_until(run.now())
    run.read_counters()
    run.read(STATUS)
    run.deadline(run.now() + 10 * ACCESS_CYCLES)
    run.idle(10 * ACCESS_CYCLES + 50)

    # Held high long enough to saturate the counter
    run.note("stuck pulse")
    frames = COUNTER_MAX // 24 + 10
    for _ in range(frames * FRAME_CYCLES):
        run.cycle(bx=1, garbage=False)
    run.idle(5 * FRAME_CYCLES)
    run.wait_until(run.now())
    run.read_counters()
    run.write(COUNTER_BASE + 12, 0)
    run.read_counters()
    run.read(STATUS)
    run.op(OP_END)
    return run


def config_switch():
    run = Run("config_switch", 606)
    random_table(run, 48)
    draw = random_traffic(run, words_per_lane=(18, 25), hot_count=(4, 12), parity_rate=0.02)
    run.start(threshold=1500)
    starts = traffic_crossings(run, 92, draw, spread=True)
    changes = [(6, THRESHOLD, 3000), (18, THRESHOLD, 700), (30, LANE_ENABLE, 0b101101 & ALL_LANES),
               (42, LANE_ENABLE, 0b010011 & ALL_LANES), (54, LANE_ENABLE, ALL_LANES), (66, THRESHOLD, 0),
               (78, THRESHOLD, 2000)]
    for crossing, address, value in changes:
        run.timed_write(address, value, starts[crossing] + 3)
    run.finish()
    return run


def core_reset():
    run = Run("core_reset", 707)
    random_table(run, 48)
    draw = random_traffic(run, words_per_lane=(20, 25), hot_count=(10, 16), parity_rate=0.02)
    run.start(threshold=1500)

    # Reset of 40 cycles from the middle of a crossing while an output window is being sent
    traffic_crossings(run, 10, draw)
    first_low = run.now() + 5
    run.wait_until(first_low - 80)
    run.deadline(first_low - 5)
    run.write(THRESHOLD, 777, flags=FLAG_AFTER_RESET_RISE, rise=first_low + 40)
    for half in range(2):
        lane_words = draw(run.rng)
        for position in range(FRAME_CYCLES):
            words = {lane: lane_words[lane][position] for lane in range(LANES) if position < len(lane_words[lane])}
            low = 5 <= position + FRAME_CYCLES * half < 45
            run.cycle(bx=1 if position == 0 else 0, valid=set(words), words=words, rst_n=0 if low else 1)
    run.resets.append((first_low, first_low + 40))

    # Configuration, counters and window back at reset values; lanes still disabled
    empty = run.empty_crossings(70)
    run.wait_until(first_low + 150)
    run.note("after reset")
    for address in (THRESHOLD, LANE_ENABLE, GEOM_INDEX, GEOM_HIGH, GEOM_INDEX):
        run.read(address)
    run.read_counters()
    run.read(STATUS)

    # Lanes enabled at the reset threshold: words counted, no seed
    run.timed_write(LANE_ENABLE, ALL_LANES, empty[-12])
    traffic_crossings(run, 6, draw)
    starts = traffic_crossings(run, 16, draw)
    run.timed_write(THRESHOLD, 1500, starts[2])
    run.empty_crossings(5)
    run.wait_until(run.now())
    run.read_counters()
    run.deadline(run.now() + 10 * ACCESS_CYCLES)

    # One-cycle reset in mid-traffic; frames resume on the next pulse with the lanes disabled
    run.idle(10 * ACCESS_CYCLES)
    run.empty_crossings(1)
    traffic_crossings(run, 4, draw)
    lane_words = draw(run.rng)
    for position in range(FRAME_CYCLES):
        words = {lane: lane_words[lane][position] for lane in range(LANES) if position < len(lane_words[lane])}
        run.cycle(bx=1 if position == 0 else 0, valid=set(words), words=words,
                  rst_n=0 if position == 20 else 1)
        if position == 20:
            run.resets.append((run.now() - 1, run.now()))
    after = traffic_crossings(run, 6, draw)
    quiet = run.empty_crossings(44)
    run.wait_until(after[2])
    run.read(LANE_ENABLE)
    run.read(STATUS)
    run.read_counters()
    run.deadline(quiet[-1])

    # Resets during APB accesses, with the frame timer idle
    run.core_reset(4)
    run.idle(30)
    barrier = run.barrier()
    run.wait_until(run.barriers[barrier])
    run.note("reset in access")
    run.op(OP_CORE_RESET_WRITE, THRESHOLD, 0xABC, mask=2000, param=1)
    run.wait_pclk(12)
    run.read(THRESHOLD)
    run.write(THRESHOLD, 0xDEF)
    run.op(OP_CORE_RESET_READ, THRESHOLD, mask=4000, param=1)
    run.wait_pclk(12)
    run.read(THRESHOLD)
    run.write(LANE_ENABLE, ALL_LANES)
    run.write(COUNTER_BASE + 4, 0)
    run.op(OP_CORE_RESET_PULSE, data=30)
    run.read(LANE_ENABLE, not_ready=True)
    run.wait_pclk(12)
    run.read(LANE_ENABLE)
    run.read(STATUS)
    run.read_counters()
    run.write(GEOM_INDEX, 7)
    run.read(GEOM_LOW)
    run.read(GEOM_HIGH)
    run.write(THRESHOLD, 1500)
    run.write(LANE_ENABLE, ALL_LANES)
    run.release(barrier)
    traffic_crossings(run, 6, draw)
    run.finish()
    return run


def apb_reset():
    run = Run("apb_reset", 808)
    random_table(run, 48)
    last = LANES - 1
    enabled = ALL_LANES & ~(1 << last)
    draw = random_traffic(run, words_per_lane=(20, 25), hot_count=(6, 12), lanes=range(last))
    run.start(threshold=1500, lane_enable=enabled)
    starts = traffic_crossings(run, 64, draw)

    # APB reset alone, then an access in its first cycle after
    run.wait_until(starts[3])
    run.note("apb reset")
    run.op(OP_APB_RESET_PULSE, data=3)
    run.read(THRESHOLD)

    # APB reset during a write: the core completes it, the bus sees no response
    run.wait_until(starts[8])
    run.op(OP_APB_RESET_WRITE, THRESHOLD, 2600, mask=4)
    run.read(THRESHOLD)
    run.deadline(starts[8] + 3 * ACCESS_CYCLES)

    # APB reset during a window read: the index still advances
    run.write(GEOM_INDEX, (last << 8) | 7)
    run.read(GEOM_LOW)
    run.op(OP_APB_RESET_READ, GEOM_HIGH, mask=5)
    run.read(GEOM_INDEX)

    run.timed_write(LANE_ENABLE, enabled & ~1, starts[36])
    run.wait_until(starts[48])
    run.op(OP_APB_RESET_PULSE, data=2)
    run.write(LANE_ENABLE, enabled)
    run.deadline(starts[48] + 3 * ACCESS_CYCLES)
    run.finish()
    return run


def quiet_start(run):
    """Reset and hold the lanes at a barrier, with the frame timer idle, for resets that the APB script drives."""
    run.core_reset(16)
    run.idle(8)
    barrier = run.barrier()
    run.wait_until(run.barriers[barrier])
    run.op(OP_READ_ID, ID, expect=ID_VALUE | LANES)
    return barrier


def quiet_end(run, barrier, draw):
    run.note("traffic")
    run.load_cells()
    run.write(THRESHOLD, 600)
    run.write(LANE_ENABLE, ALL_LANES)
    run.release(barrier)
    traffic_crossings(run, 6, draw)
    run.finish()


def short_reset():
    run = Run("short_reset", 909)
    random_table(run, 12)
    draw = random_traffic(run, words_per_lane=(6, 12), hot_count=(4, 8))
    barrier = quiet_start(run)

    # Pulse 5 ns, then one clk cycle, inside one pclk period of an access, up to its last cycle
    run.note("reset in access")
    value = 0x100
    for width_ps, cycles, offsets, periods in ((5000, 0, (500, 2500, 4500), 6), (0, 1, (500, 4500), 4)):
        for edges in range(periods):
            for offset in offsets:
                delay = edges * PCLK_PS + offset
                value += 1
                run.write(THRESHOLD, value)
                run.short_reset(OP_SHORT_RESET_READ, THRESHOLD, delay_ps=delay, width_ps=width_ps, cycles=cycles)
                run.recover()
                run.read(THRESHOLD)
                run.read(LANE_ENABLE)
                run.short_reset(OP_SHORT_RESET_WRITE, LANE_ENABLE, value & ALL_LANES | 1, delay_ps=delay,
                                width_ps=width_ps, cycles=cycles)
                run.recover()
                run.read(LANE_ENABLE)
                run.read(THRESHOLD)

    # Start an access in the first pclk cycle after the reset
    run.note("access after reset")
    for width_ps, cycles in ((5000, 0), (0, 1)):
        value += 1
        run.write(THRESHOLD, value)
        run.short_reset(OP_RESET_THEN_READ, THRESHOLD, delay_ps=1000, width_ps=width_ps, cycles=cycles)
        run.recover(from_rise=True)
        run.read(THRESHOLD)
        value += 1
        run.short_reset(OP_RESET_THEN_WRITE, THRESHOLD, value, delay_ps=1000, width_ps=width_ps, cycles=cycles)
        run.recover(from_rise=True)
        run.read_either(THRESHOLD, FLAG_NEW_IF_SERVED | FLAG_OLD_IF_FAILED, old=THRESHOLD_RESET, new=value)
        run.write(THRESHOLD, value)
        run.read(THRESHOLD)
        run.short_reset(OP_RESET_THEN_WRITE, LANE_ENABLE, 0b10110 & ALL_LANES, delay_ps=1000, width_ps=width_ps,
                        cycles=cycles)
        run.recover(from_rise=True)
        run.read_either(LANE_ENABLE, FLAG_NEW_IF_SERVED | FLAG_OLD_IF_FAILED, old=0, new=0b10110 & ALL_LANES)
        run.write(LANE_ENABLE, 0)
        run.read(LANE_ENABLE)

    quiet_end(run, barrier, draw)
    return run


def geometry_reset():
    run = Run("geometry_reset", 1010)
    random_table(run, 8)
    draw = random_traffic(run, words_per_lane=(4, 8), hot_count=(3, 6))
    lane, first = 2, 64
    trials = [(delay, 5000, 0) for delay in range(500, 40000, 1000)]
    trials += [(delay, 0, 1) for delay in range(2500, 40000, 5000)]

    def word_pair():
        while True:
            old, new = run.rng.getrandbits(64), run.rng.getrandbits(64)
            if (old ^ new) & 0xFFFFFFFF and (old ^ new) >> 32:
                return old, new

    words = [word_pair() for _ in trials]
    finals = [run.rng.getrandbits(64) for _ in trials]
    barrier = quiet_start(run)

    # Write known old words to consecutive cells of the lane
    run.note("old words")
    run.write(GEOM_INDEX, (lane << 8) | first)
    for old, _ in words:
        run.write(GEOM_LOW, old & 0xFFFFFFFF)
        run.write(GEOM_HIGH, old >> 32)

    # Cut the GEOM_HIGH write of each new word by a reset at a swept delay after its setup edge
    run.note("cut writes")
    for number, ((delay, width_ps, cycles), (old, new)) in enumerate(zip(trials, words)):
        index = (lane << 8) | (first + number)
        run.write(GEOM_INDEX, index)
        run.write(GEOM_LOW, new & 0xFFFFFFFF)
        run.short_reset(OP_SHORT_RESET_WRITE, GEOM_HIGH, new >> 32, delay_ps=delay, width_ps=width_ps, cycles=cycles)
        run.recover()
        run.write(GEOM_INDEX, index)
        run.read_either(GEOM_LOW, FLAG_NEW_IF_SERVED)
        run.read_either(GEOM_HIGH, FLAG_NEW_IF_SERVED | FLAG_SAME_CHOICE)

    # Rewrite every word, read it back, then enable the lane
    run.note("rewrite")
    run.write(GEOM_INDEX, (lane << 8) | first)
    for word in finals:
        run.write(GEOM_LOW, word & 0xFFFFFFFF)
        run.write(GEOM_HIGH, word >> 32)
    run.write(GEOM_INDEX, (lane << 8) | first)
    for _ in finals:
        run.read(GEOM_LOW)
        run.read(GEOM_HIGH)

    quiet_end(run, barrier, draw)
    return run


def first_window():
    run = Run("first_window", 1111)
    random_table(run, 16)
    draw = random_traffic(run, words_per_lane=(8, 16), hot_count=(6, 12))
    run.start(threshold=600)
    traffic_crossings(run, 5, draw)

    def crossing_with_reset(low):
        """One traffic crossing with rst_n low in the frame positions of low."""
        lane_words = draw(run.rng)
        start = run.now()
        for position in range(FRAME_CYCLES):
            words = {lane: lane_words[lane][position] for lane in range(LANES) if position < len(lane_words[lane])}
            run.cycle(bx=1 if position == 0 else 0, valid=set(words), words=words, rst_n=0 if position in low else 1)
        run.resets.append((start + low[0], start + low[-1] + 1))

    # Reset for five cycles while a window is sent, well before the next pulse
    run.wait_until(run.now())
    run.note("reset in traffic")
    crossing_with_reset(range(10, 15))
    traffic_crossings(run, 5, draw)

    # Put the next pulse on the third edge that samples rst_n high, then on the second
    crossing_with_reset(range(20, 23))
    traffic_crossings(run, 5, draw)
    crossing_with_reset(range(21, 24))
    traffic_crossings(run, 6, draw)

    # Reset for one cycle
    crossing_with_reset(range(12, 13))
    traffic_crossings(run, 5, draw)

    # Reset for forty cycles and resume the frames 13 cycles out of the old phase
    lane_words = draw(run.rng)
    first_low = run.now() + 5
    for position in range(50):
        words = {lane: lane_words[lane][position] for lane in range(LANES) if position < len(lane_words[lane])}
        run.cycle(bx=1 if position in (0, 25) else 0, valid=set(words), words=words,
                  rst_n=0 if 5 <= position < 45 else 1)
    run.resets.append((first_low, first_low + 40))
    run.idle(13)
    traffic_crossings(run, 5, draw)

    # Reset in traffic and configure the lanes before the first pulse of full crossings
    crossing_with_reset(range(8, 13))
    reset_end = run.now()
    for _ in range(FRAME_CYCLES * 24):
        run.cycle(valid=set(range(LANES)))
    run.wait_until(reset_end + 150)
    run.write(THRESHOLD, 600)
    run.write(LANE_ENABLE, ALL_LANES)
    run.deadline(reset_end + 150 + 3 * ACCESS_CYCLES)
    traffic_crossings(run, 6, draw)
    run.finish()
    return run


def response_hold():
    run = Run("response_hold", 1212)
    random_table(run, 8)
    draw = random_traffic(run, words_per_lane=(4, 8), hot_count=(3, 6))

    # Start the resets from just before the acknowledge, about 13 ns after the setup edge, to just
    # after the APB side takes the response, about 27 ns later
    trials = [(delay, cycles) for cycles in (1, 3, 30) for delay in range(10000, 47000, 1000)]
    values = [run.rng.randrange(1, THRESHOLD_RESET) for _ in trials]
    barrier = quiet_start(run)

    # A read ends with an error or with the value written before it, never a mix, and a write ends with
    # an error or normally. The reset undoes the write in any case, so the read after it finds the reset value.
    run.note("reset after ack")
    for (delay, cycles), value in zip(trials, values):
        run.write(THRESHOLD, value)
        run.short_reset(OP_SHORT_RESET_READ, THRESHOLD, delay_ps=delay, cycles=cycles)
        run.recover()
        run.read(THRESHOLD)
        run.short_reset(OP_SHORT_RESET_WRITE, THRESHOLD, value, delay_ps=delay, cycles=cycles)
        run.recover()
        run.read(THRESHOLD)

    quiet_end(run, barrier, draw)
    return run


RUNS = [workload, seed_sequence, cell_cases, geometry_window, frame_timer, config_switch, core_reset, apb_reset,
        short_reset, geometry_reset, first_window, response_hold]


def main():
    selected = sys.argv[1:]
    for builder in RUNS:
        if selected and builder.__name__ not in selected:
            continue
        run = builder()
        result = run.build()
        run.write_files()
        variants = sum(1 for window in result.windows if len(window.variants) == 2)
        seeds = [len(window.variants[0].result.seeds) for window in result.windows]
        print(f"{run.name}: {len(run.inputs)} cycles, {len(result.windows)} crossings "
              f"({variants} with two configurations, up to {max(seeds, default=0)} seeds), "
              f"{len(run.ops)} APB operations")


if __name__ == "__main__":
    main()
