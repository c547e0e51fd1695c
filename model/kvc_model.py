"""Transaction-level reference model of pineapple-kvc."""

from collections import deque, namedtuple

KEY_W = 128
VALUE_W = 256
VERSION_W = 16
LEN_W = 6
SET_W = 8
ROW_INDEX_W = 10
SLICES = 4
SETS = 1 << SET_W
WAYS = 2
ROWS = 4
COUNTERS = 1 << ROW_INDEX_W
COUNTER_MAX = 0xFFFF
PRM_DEPTH = 8
RECENT_DEPTH = 8
ROW_ROTATIONS = (0, 41, 82, 123)
SLICE_ROTATION = 19

# A GET of a key this many requests or fewer after a SET of that key may miss.
MAY_MISS_WINDOW = 64

KEY_MASK = (1 << KEY_W) - 1
VALUE_MASK = (1 << VALUE_W) - 1
VERSION_MASK = (1 << VERSION_W) - 1
LEN_MASK = (1 << LEN_W) - 1

OP_SET = 1
OP_NO_COUNT = 2

# Register map
ADDR_ID = 0x000
ADDR_STATUS = 0x004
ADDR_PROMOTE_THRESHOLD = 0x008
ADDR_AGING_INTERVAL = 0x00C
ADDR_REQUESTS = 0x020
ADDR_GETS = 0x024
ADDR_GET_HITS = 0x028
ADDR_SETS = 0x02C
ADDR_SETS_KEPT = 0x030
ADDR_REPORTS = 0x034
ADDR_REPORT_DROPS = 0x038
ADDR_STALL_CYCLES = 0x03C
ADDR_SKETCH_INDEX = 0x040
ADDR_SKETCH_VALUE = 0x044

ID_VALUE = 0x4B564331
RESP_OKAY = 0b00
RESP_SLVERR = 0b10

WRITABLE = {
    ADDR_PROMOTE_THRESHOLD: 0x0000FFFF,
    ADDR_AGING_INTERVAL: 0x00FFFFFF,
    ADDR_SKETCH_INDEX: 0x00000FFF,
}
CONFIG_RESET = {
    ADDR_PROMOTE_THRESHOLD: 0x0040,
    ADDR_AGING_INTERVAL: 0x000000,
    ADDR_SKETCH_INDEX: 0x000,
}
STATISTICS = {
    ADDR_REQUESTS: "REQUESTS",
    ADDR_GETS: "GETS",
    ADDR_GET_HITS: "GET_HITS",
    ADDR_SETS: "SETS",
    ADDR_SETS_KEPT: "SETS_KEPT",
    ADDR_REPORTS: "REPORTS",
    ADDR_REPORT_DROPS: "REPORT_DROPS",
    ADDR_STALL_CYCLES: "STALL_CYCLES",
}
READ_ONLY = {ADDR_ID, ADDR_STATUS, ADDR_SKETCH_VALUE} | set(STATISTICS)


# Hash

def fold10(value):
    result = 0
    for index in range(13):
        result ^= (value >> (10 * index)) & 0x3FF
    return result


def rotl(key, amount):
    amount %= KEY_W
    key &= KEY_MASK
    return ((key << amount) | (key >> (KEY_W - amount))) & KEY_MASK


def row_index(key, row):
    return fold10(rotl(key, ROW_ROTATIONS[row]))


def row_indices(key):
    return tuple(row_index(key, row) for row in range(ROWS))


def slice_and_set(key):
    folded = fold10(rotl(key, SLICE_ROTATION))
    return folded >> SET_W, folded & (SETS - 1)


# Serial-number compare

def newer(version, current):
    distance = (version - current) & VERSION_MASK
    return 1 <= distance <= 0x7FFF


# Deterministic keys

def splitmix64(state):
    state = (state + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF
    mixed = state
    mixed = ((mixed ^ (mixed >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF
    mixed = ((mixed ^ (mixed >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF
    return state, mixed ^ (mixed >> 31)


def key_at(position, seed=0):
    state = (seed << 40) ^ (position << 1)
    state, high = splitmix64(state)
    state, low = splitmix64(state)
    return (high << 64) | low


def find_keys(slice_number, set_number=None, count=1, start=0, seed=0, exclude=()):
    """Return (keys, next position) of the first keys at or after start that map to the slice and set."""
    keys = []
    position = start
    while len(keys) < count:
        key = key_at(position, seed)
        position += 1
        if key in exclude:
            continue
        found_slice, found_set = slice_and_set(key)
        if found_slice != slice_number:
            continue
        if set_number is not None and found_set != set_number:
            continue
        keys.append(key)
    return keys, position


# Slice state

class Way:
    __slots__ = ("valid", "key", "version", "length", "value")

    def __init__(self):
        self.valid = False
        self.key = 0
        self.version = 0
        self.length = 0
        self.value = 0


class Slice:
    def __init__(self):
        self.sets = [[Way() for _ in range(WAYS)] for _ in range(SETS)]

    def holder(self, set_number, key):
        ways = self.sets[set_number]
        held = [index for index in range(WAYS) if ways[index].valid and ways[index].key == key]
        assert len(held) <= 1, "key held twice"
        return held[0] if held else None

    def set(self, set_number, key, version, way, length, value):
        ways = self.sets[set_number]
        held = self.holder(set_number, key)
        if held is not None and not newer(version, ways[held].version):
            return False, ways[held].version, ways[held].length

        # A different key in the target way is evicted here, whether or not the entry has drained.
        target = ways[way]
        if held is not None and held != way:
            ways[held].valid = False
        target.valid = True
        target.key = key
        target.version = version
        target.length = length
        target.value = value
        return True, version, length

    def get(self, set_number, key):
        held = self.holder(set_number, key)
        if held is None:
            return None
        return self.sets[set_number][held]


# Count-min sketch

class Sketch:
    def __init__(self):
        self.rows = [[0] * COUNTERS for _ in range(ROWS)]

    def update(self, key):
        estimate = COUNTER_MAX
        for row, index in enumerate(row_indices(key)):
            counters = self.rows[row]
            counters[index] = min(counters[index] + 1, COUNTER_MAX)
            estimate = min(estimate, counters[index])
        return estimate

    def estimate(self, key):
        return min(self.rows[row][index] for row, index in enumerate(row_indices(key)))

    def halve(self):
        for counters in self.rows:
            for index in range(COUNTERS):
                counters[index] >>= 1

    def read(self, row, index):
        return self.rows[row][index]


# Promotion

class Promoter:
    def __init__(self):
        self.recent = deque(maxlen=RECENT_DEPTH)
        self.queue = deque()
        self.delivered = []
        self.consumer_stalled = False

    def clear_table(self):
        self.recent.clear()

    def wants(self, key, estimate, threshold):
        return threshold != 0 and estimate >= threshold and key not in self.recent

    def offer(self, key, estimate):
        """Queue a report; return True if queued, False if dropped."""
        if self.consumer_stalled and len(self.queue) >= PRM_DEPTH:
            return False
        self.recent.append(key)
        if self.consumer_stalled:
            self.queue.append((key, estimate))
        else:
            self.delivered.append((key, estimate))
        return True

    def stall_consumer(self, stalled):
        self.consumer_stalled = stalled
        if not stalled:
            self.delivered.extend(self.queue)
            self.queue.clear()

    def take(self):
        reports = self.delivered
        self.delivered = []
        return reports


Response = namedtuple("Response", "tag hit version length value may_miss")


class Model:
    def __init__(self):
        self.axil_reset()
        self.core_reset()

    # Resets

    def core_reset(self):
        self.slices = [Slice() for _ in range(SLICES)]
        self.sketch = Sketch()
        self.promoter = Promoter()
        self.statistics = {name: 0 for name in STATISTICS.values()}
        self.requests = 0
        self.last_set = {}
        self.uncertain_hits = 0
        self.promotion_ambiguous = False
        self.sweep_active = False
        self.init_done = True

    def axil_reset(self):
        self.config = dict(CONFIG_RESET)

    # Requests

    def count(self, name):
        self.statistics[name] = (self.statistics[name] + 1) & 0xFFFFFFFF

    def request(self, op, key, version=0, way=0, length=0, tag=0, wdata=0):
        key &= KEY_MASK
        slice_number, set_number = slice_and_set(key)
        state = self.slices[slice_number]
        counted = not (op & OP_NO_COUNT)
        position = self.requests
        self.requests += 1
        self.count("REQUESTS")

        estimate = self.sketch.update(key) if counted else None

        if op & OP_SET:
            self.last_set[key] = position
            self.count("SETS")
            kept, version_after, length_after = state.set(
                set_number, key, version & VERSION_MASK, way & 1, length & LEN_MASK, wdata & VALUE_MASK)
            if kept:
                self.count("SETS_KEPT")
            return Response(tag, kept, version_after, length_after, 0, False)

        self.count("GETS")
        entry = state.get(set_number, key)
        recent_set = self.last_set.get(key)
        in_window = recent_set is not None and position - recent_set <= MAY_MISS_WINDOW
        threshold = self.config[ADDR_PROMOTE_THRESHOLD]

        if entry is None:
            if counted and self.promoter.wants(key, estimate, threshold):
                if self.promoter.offer(key, estimate):
                    self.count("REPORTS")
                else:
                    self.count("REPORT_DROPS")
            return Response(tag, False, 0, 0, 0, False)

        # A hit in the window may come out as a miss, and such a miss could be reported.
        # The model follows the hit and flags the report as unknown.
        if in_window:
            self.uncertain_hits += 1
            if counted and self.promoter.wants(key, estimate, threshold):
                self.promotion_ambiguous = True
        self.count("GET_HITS")
        return Response(tag, True, entry.version, entry.length, entry.value, in_window)

    def take_reports(self):
        return self.promoter.take()

    def stall_report_consumer(self, stalled):
        self.promoter.stall_consumer(stalled)

    # Aging

    def sweep(self):
        self.promoter.clear_table()
        self.sketch.halve()

    # AXI4-Lite

    def axil_read(self, address):
        address &= 0xFFC
        if address == ADDR_ID:
            return ID_VALUE, RESP_OKAY
        if address == ADDR_STATUS:
            return int(self.init_done) | (int(self.sweep_active) << 1), RESP_OKAY
        if address in self.config:
            return self.config[address], RESP_OKAY
        if address in STATISTICS:
            return self.statistics[STATISTICS[address]], RESP_OKAY
        if address == ADDR_SKETCH_VALUE:
            index = self.config[ADDR_SKETCH_INDEX]
            return self.sketch.read(index >> ROW_INDEX_W, index & (COUNTERS - 1)), RESP_OKAY
        return 0, RESP_SLVERR

    def axil_write(self, address, data, strobe=0xF):
        address &= 0xFFC
        if address in WRITABLE:
            mask = 0
            for byte in range(4):
                if strobe >> byte & 1:
                    mask |= 0xFF << (8 * byte)
            mask &= WRITABLE[address]
            self.config[address] = (self.config[address] & ~mask) | (data & mask)
            return RESP_OKAY
        return RESP_SLVERR

    # Inspection

    def holder(self, key):
        slice_number, set_number = slice_and_set(key)
        return self.slices[slice_number].holder(set_number, key)

    def way(self, key):
        slice_number, set_number = slice_and_set(key)
        held = self.slices[slice_number].holder(set_number, key)
        return None if held is None else self.slices[slice_number].sets[set_number][held]
