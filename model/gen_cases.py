#!/usr/bin/env python3
"""Write the directed cases in tests/cases from the reference model."""

import argparse
import os
import sys
import textwrap

import kvc_model as kvc

HEADER = "# Written by model/gen_cases.py from the reference model. Do not edit."
TAG_STEP = 0x3B9D
FILLER_COUNT = kvc.MAY_MISS_WINDOW + 6
VERSIONS = (0x0000, 0x7FFF, 0x8000, 0x9000, 0xFFFF)


def value_for(key, version):
    state = key ^ (version << 96) ^ (version << 17)
    words = []
    for _ in range(4):
        state, word = kvc.splitmix64((state & 0xFFFFFFFFFFFFFFFF) ^ (state >> 64))
        words.append(word)
    value = 0
    for word in words:
        value = (value << 64) | word
    return value


def length_for(key, version):
    return (key ^ version) % 63 + 1


class Case:
    def __init__(self, name, description, seed, threshold=0):
        self.name = name
        self.model = kvc.Model()
        self.lines = [HEADER] + ["# " + line for line in textwrap.wrap(description, 100)]
        self.seed = seed
        self.position = 0
        self.used = set()
        self.tag = (seed * 0x1111) & 0xFFFF
        self.reports = []
        self.filler_keys = {}
        self.sets_used = set()
        self.config(kvc.ADDR_PROMOTE_THRESHOLD, threshold)

    # Stimulus

    def comment(self, text):
        self.lines.append("")
        self.lines.append("# " + text)

    def config(self, address, data):
        assert self.model.axil_write(address, data) == kvc.RESP_OKAY
        self.lines.append("C %03x %x" % (address, data))

    def fresh_key(self, slice_number=None, set_number=None, unused=False):
        """Next key of the case's sequence in the slice and set asked for, optionally in a set no SET has used."""
        while True:
            key = kvc.key_at(self.position, self.seed)
            self.position += 1
            if key in self.used:
                continue
            found_slice, found_set = kvc.slice_and_set(key)
            if slice_number is not None and found_slice != slice_number:
                continue
            if set_number is not None and found_set != set_number:
                continue
            if unused and (found_slice, found_set) in self.sets_used:
                continue
            if unused:
                self.sets_used.add((found_slice, found_set))
            self.used.add(key)
            return key

    def request(self, op, key, version=0, way=0, length=0, wdata=0, gap=0):
        tag = self.tag
        self.tag = (self.tag + TAG_STEP) & 0xFFFF
        response = self.model.request(op, key, version, way, length, tag, wdata)
        if op & kvc.OP_SET:
            self.sets_used.add(kvc.slice_and_set(key))
        self.lines.append("R %d %x %032x %04x %x %02x %04x %x" % (gap, op, key, version, way, length, tag, wdata))
        self.lines.append("E %04x %x %04x %02x %x %d" % (
            response.tag, int(response.hit), response.version, response.length, response.value,
            int(response.may_miss)))
        for key_reported, estimate in self.model.take_reports():
            self.lines.append("P %032x %04x" % (key_reported, estimate))
            self.reports.append((key_reported, estimate))
        return response

    def set(self, key, version, way, gap=0, counted=True):
        op = kvc.OP_SET if counted else kvc.OP_SET | kvc.OP_NO_COUNT
        return self.request(op, key, version, way, length_for(key, version), value_for(key, version), gap)

    def get(self, key, gap=0, counted=True):
        op = 0 if counted else kvc.OP_NO_COUNT
        return self.request(op, key, gap=gap)

    def filler(self, count=FILLER_COUNT, slice_number=None, counted=True, gap=0):
        """GETs of keys that are never written, spread over the slices unless one is named."""
        for index in range(count):
            target = slice_number if slice_number is not None else index % kvc.SLICES
            if target not in self.filler_keys:
                self.filler_keys[target] = self.fresh_key(target)
            response = self.get(self.filler_keys[target], gap=gap if index == 0 else 0, counted=counted)
            assert not response.hit

    def expect_exact_miss(self):
        """Rewrite the last expected response as an exact miss, for a GET that must meet a pending entry at S0."""
        fields = self.lines[-1].split()
        assert fields[0] == "E"
        self.lines[-1] = "E %s 0 0000 00 0 0" % fields[1]

    # Output

    def text(self):
        assert not self.model.promotion_ambiguous, self.name + ": promotion depends on a may-miss GET"
        return "\n".join(self.lines) + "\n"


def expect(response, hit, version=None):
    assert response.hit == hit, response
    if version is not None:
        assert response.version == version, response


# Cases

def r1_drain_reject(seed):
    case = Case("r1_drain_reject",
                "A kept SET, then an older SET of a held key that is rejected in the same slice, at every "
                "spacing from 0 to 7 cycles and twice over. Later SETs to that slice must still complete.",
                seed)
    slice_number = 1
    held = case.fresh_key(slice_number, unused=True)

    case.comment("key held in the slice at version 0100")
    expect(case.set(held, 0x0100, 1), True)
    case.filler(count=8, slice_number=(slice_number + 2) % 4)

    case.comment("kept SET then rejected SET, spacing 0 to 7, twice")
    written = []
    for round_number in range(2):
        for spacing in range(8):
            key = case.fresh_key(slice_number, unused=True)
            written.append(key)
            expect(case.set(key, 0x0010 + round_number, spacing & 1), True)
            expect(case.set(held, 0x00F0 - spacing, 0, gap=spacing), False, 0x0100)

    case.comment("SETs to the same slice after the rejects")
    for index in range(12):
        key = case.fresh_key(slice_number, unused=True)
        written.append(key)
        expect(case.set(key, 0x0200 + index, index & 1), True)

    case.comment("read back")
    case.filler()
    expect(case.get(held), True, 0x0100)
    for key in written:
        case.get(key)
    return case


def r2_versions(seed):
    case = Case("r2_versions",
                "Versions 0000, 7FFF, 8000, 9000 and FFFF into empty and occupied ways after reset, "
                "serial-number edges on a held key, and a SET whose key is valid in the other way.",
                seed)
    readback = []

    case.comment("keys held nowhere into empty ways")
    for way in range(2):
        for version in VERSIONS:
            key = case.fresh_key(unused=True)
            readback.append(key)
            expect(case.set(key, version, way), True, version)

    case.comment("keys held nowhere into ways that hold another key at version 4000")
    for way in range(2):
        for version in VERSIONS + (0x0001,):
            victim = case.fresh_key(unused=True)
            _, set_number = kvc.slice_and_set(victim)
            slice_number, _ = kvc.slice_and_set(victim)
            key = case.fresh_key(slice_number, set_number)
            readback += [victim, key]
            expect(case.set(victim, 0x4000, way), True)
            expect(case.set(key, version, way), True, version)

    case.comment("one key through the serial-number edges")
    key = case.fresh_key(unused=True)
    readback.append(key)
    steps = [(0x0000, True), (0x0000, False), (0x8000, False), (0x7FFF, True), (0xFFFF, False),
             (0x9000, True), (0xFFFF, True), (0x0000, True), (0x8000, False), (0x7FFF, True),
             (0x7FFE, False), (0xFFFF, False), (0x8000, True), (0x0000, False), (0x0001, False),
             (0x7FFF, False), (0xF000, True)]
    for index, (version, kept) in enumerate(steps):
        expect(case.set(key, version, index & 1), kept)

    case.comment("held at FFFF, then 7FFF is exactly 8000 away and 7FFE is newer")
    key = case.fresh_key(unused=True)
    readback.append(key)
    expect(case.set(key, 0xFFFF, 0), True)
    expect(case.set(key, 0x7FFF, 1), False, 0xFFFF)
    expect(case.set(key, 0x7FFE, 1), True, 0x7FFE)

    case.comment("key valid in the other way, then another key into the cleared way")
    for version in VERSIONS:
        key = case.fresh_key(unused=True)
        slice_number, set_number = kvc.slice_and_set(key)
        other = case.fresh_key(slice_number, set_number)
        readback += [key, other]
        expect(case.set(key, version, 0), True)
        case.filler(count=4, slice_number=(slice_number + 1) % 4)
        expect(case.set(key, (version + 1) & 0xFFFF, 1), True)
        expect(case.set(other, 0x0001, 0), True)

    case.comment("read back after the window")
    case.filler()
    for key in readback:
        case.get(key)
    return case


def r3_get_after_set(seed):
    case = Case("r3_get_after_set",
                "SET K then 200 GETs of K back to back. Every GET past the window must hit. "
                "Then a newer SET of K and 200 more GETs.",
                seed)
    key = case.fresh_key(0)
    for version in (0x0001, 0x0002):
        case.comment("SET K version %04x, then 200 GETs" % version)
        expect(case.set(key, version, version & 1), True)
        for index in range(200):
            response = case.get(key)
            if index >= kvc.MAY_MISS_WINDOW:
                assert response.hit and not response.may_miss
    return case


def r4_alternate_slices(seed):
    case = Case("r4_alternate_slices",
                "Requests alternate between slices every cycle, each with its own tag. Responses "
                "must come back in order with their tags and data.",
                seed)
    keys = {}
    for slice_number in range(4):
        keys[slice_number] = [case.fresh_key(slice_number, unused=True) for _ in range(8)]
    absent = {slice_number: case.fresh_key(slice_number) for slice_number in range(4)}

    case.comment("SETs to slices 0 1 2 3 in turn")
    for index in range(8):
        for slice_number in range(4):
            case.set(keys[slice_number][index], 0x0100 + index, index & 1)
    case.filler()

    case.comment("GETs to slices 0 1 2 3 in turn, hits and misses")
    for index in range(64):
        for slice_number in range(4):
            if index % 5 == 4:
                case.get(absent[slice_number])
            else:
                case.get(keys[slice_number][(index + slice_number) % 8])

    case.comment("GETs to slices 0 2 1 3 in turn")
    for index in range(32):
        for slice_number in (0, 2, 1, 3):
            case.get(keys[slice_number][index % 8])

    case.comment("SETs and GETs mixed, counted and not, alternating between two slices")
    for index in range(96):
        slice_number = (index & 1) * 2 + (index >> 5 & 1)
        key = keys[slice_number][(index >> 1) % 8]
        counted = index % 4 != 1
        if index % 3 == 0:
            case.set(key, 0x0200 + index, index >> 2 & 1, counted=counted)
        else:
            case.get(key, counted=counted)

    case.comment("read back")
    case.filler()
    for index in range(8):
        for slice_number in range(4):
            case.get(keys[slice_number][index])
    return case


def r6_version_order(seed):
    case = Case("r6_version_order",
                "K stored at 0000, SET 7000 kept, then SET E000, which is newer than 7000 but not "
                "than 0000. It is run back to back and with idle cycles or other requests between, and "
                "the outcome never changes.",
                seed)
    slice_number = 3
    spacings = [("back to back", 0, 0)]
    spacings += [("%d idle cycles" % gap, gap, 0) for gap in (1, 2, 3, 4, 5, 6, 7, 8, 10, 12, 16, 24, 40)]
    spacings += [("%d GETs" % count, 0, count) for count in (1, 2, 3, 4, 5, 6, 8, 12, 20)]
    keys = [case.fresh_key(slice_number, unused=True) for _ in spacings]
    controls = [case.fresh_key(slice_number, unused=True) for _ in range(4)]
    other = case.fresh_key(slice_number)

    case.comment("every key stored at 0000")
    for index, key in enumerate(keys + controls):
        expect(case.set(key, 0x0000, index & 1), True)
    case.filler(count=16, slice_number=(slice_number + 1) % 4, gap=40)

    outcomes = []
    for index, (label, gap, count) in enumerate(spacings):
        case.comment("7000 then E000, " + label)
        first = case.set(keys[index], 0x7000, index & 1)
        for _ in range(count):
            case.get(other)
        second = case.set(keys[index], 0xE000, (index >> 1) & 1, gap=gap)
        outcomes.append((first.hit, first.version, second.hit, second.version))
    assert all(outcome == (True, 0x7000, True, 0xE000) for outcome in outcomes)

    case.comment("9000 rejected against 0000, so E000 is compared with 0000 and rejected too")
    for index, key in enumerate(controls):
        expect(case.set(key, 0x9000, 1), False, 0x0000)
        expect(case.set(key, 0xE000, 0, gap=index * 3), False, 0x0000)

    case.comment("read back")
    case.filler()
    for key in keys:
        expect(case.get(key), True, 0xE000)
    for key in controls:
        expect(case.get(key), True, 0x0000)
    return case


def periodic_sets(case, slice_number, period, sets):
    """One SET every period requests to one slice, GETs of the same slice between."""
    written = []
    absent = case.fresh_key(slice_number)
    version = 0x0001
    for index in range(sets):
        if index % 4 == 3 and len(written) > 8:
            key = written[index % len(written)]
        else:
            key = case.fresh_key(slice_number)
            written.append(key)
        version = (version + 1) & 0xFFFF
        expect(case.set(key, version, index & 1), True)
        for step in range(period - 1):
            pick = (index * 7 + step * 3) % 11
            if pick == 0 or len(written) < 2:
                case.get(absent)
            elif pick < 4:
                case.get(written[-1])
            else:
                case.get(written[(index + step) % len(written)])
    return written


def r9_set_every_third(seed):
    case = Case("r9_set_every_third",
                "A SET every third request to one slice, with GETs of the same slice between. "
                "No stall is expected.",
                seed)
    case.comment("SET GET GET to slice 2")
    written = periodic_sets(case, 2, 3, 120)
    case.comment("read back")
    case.filler()
    for key in written:
        case.get(key)
    return case


def c5_set_every_second(seed):
    case = Case("c5_set_every_second",
                "A SET every second request to one slice, GETs of the same slice between.",
                seed)
    case.comment("SET GET to slice 1")
    written = periodic_sets(case, 1, 2, 160)
    case.comment("read back")
    case.filler()
    for key in written:
        case.get(key)
    return case


def c1_overlay_clear(seed):
    case = Case("c1_overlay_clear",
                "The clear of the other way is decided on the logical set, not on the SRAM words. "
                "Each scenario is run with several spacings in its own set of slice 2.",
                seed)
    slice_number = 2
    spacings = (0, 1, 2, 3, 4, 6, 8, 16)
    readback = []

    case.comment("K at version 10 in way 1")
    first = []
    for spacing in spacings:
        key = case.fresh_key(slice_number, unused=True)
        _, set_number = kvc.slice_and_set(key)
        over = case.fresh_key(slice_number, set_number)
        first.append((spacing, key, over))
        expect(case.set(key, 0x0010, 1), True)
    case.filler(count=8, slice_number=0, gap=40)

    case.comment("SET M to way 1 over K, then SET K version 11 to way 0, which must leave M valid")
    for spacing, key, over in first:
        expect(case.set(over, 0x0001, 1), True)
        expect(case.set(key, 0x0011, 0, gap=spacing), True, 0x0011)
        readback += [(key, True, 0x0011), (over, True, 0x0001)]

    case.comment("M in way 1, K held nowhere: SET K version 1 to way 0, SET K version 2 to way 1")
    second = []
    for spacing in spacings:
        key = case.fresh_key(slice_number, unused=True)
        _, set_number = kvc.slice_and_set(key)
        over = case.fresh_key(slice_number, set_number)
        second.append((spacing, key, over))
        expect(case.set(over, 0x0005, 1), True)
    case.filler(count=8, slice_number=0, gap=40)
    for spacing, key, over in second:
        expect(case.set(key, 0x0001, 0), True)
        expect(case.set(key, 0x0002, 1, gap=spacing), True, 0x0002)
        readback += [(key, True, 0x0002), (over, False, 0)]

    case.comment("M in way 0, K held nowhere: same two SETs, then N into way 0")
    third = []
    for spacing in spacings:
        key = case.fresh_key(slice_number, unused=True)
        _, set_number = kvc.slice_and_set(key)
        over = case.fresh_key(slice_number, set_number)
        late = case.fresh_key(slice_number, set_number)
        third.append((spacing, key, over, late))
        expect(case.set(over, 0x0005, 0), True)
    case.filler(count=8, slice_number=0, gap=40)
    for spacing, key, over, late in third:
        expect(case.set(key, 0x0001, 0), True)
        expect(case.set(key, 0x0002, 1, gap=spacing), True, 0x0002)
        expect(case.set(late, 0x0003, 0, gap=spacing), True, 0x0003)
        readback += [(key, True, 0x0002), (over, False, 0), (late, True, 0x0003)]

    case.comment("read back after the window")
    case.filler()
    for key, hit, version in readback:
        expect(case.get(key), hit, version if hit else 0)
    return case


def c4_eviction(seed):
    case = Case("c4_eviction",
                "K at version 10 in way 0, SET M to way 0 kept, then a GET of K must miss and "
                "SET K version 5 to way 1 must be kept, because K counts as evicted before M drains.",
                seed)
    slice_number = 0
    spacings = (0, 1, 2, 3, 4, 6, 8, 16)
    scenarios = []

    case.comment("K at version 10 in way 0")
    for spacing in spacings:
        key = case.fresh_key(slice_number, unused=True)
        _, set_number = kvc.slice_and_set(key)
        over = case.fresh_key(slice_number, set_number)
        scenarios.append((spacing, key, over))
        expect(case.set(key, 0x0010, 0), True)
    case.filler()
    for spacing, key, over in scenarios:
        expect(case.get(key), True, 0x0010)

    case.comment("SET M to way 0, GET K, SET K version 5 to way 1")
    for spacing, key, over in scenarios:
        expect(case.set(over, 0x0001, 0), True)
        response = case.get(key, gap=spacing)
        expect(response, False)
        assert not response.may_miss
        expect(case.set(key, 0x0005, 1, gap=spacing), True, 0x0005)

    case.comment("same without the GET between")
    for spacing in spacings:
        key = case.fresh_key(slice_number, unused=True)
        _, set_number = kvc.slice_and_set(key)
        over = case.fresh_key(slice_number, set_number)
        scenarios.append((spacing, key, over))
        expect(case.set(key, 0x0010, 0), True)
        case.filler(count=spacing, slice_number=3)
        expect(case.set(over, 0x0001, 0), True)
        expect(case.set(key, 0x0005, 1, gap=spacing), True, 0x0005)

    case.comment("read back after the window")
    case.filler()
    for spacing, key, over in scenarios:
        expect(case.get(key), True, 0x0005)
        expect(case.get(over), True, 0x0001)
    return case


def c3_promotion_crossing(seed):
    threshold = 100
    case = Case("c3_promotion_crossing",
                "Threshold 100. Another key's request lifts the counter that sets K's estimate to "
                "the threshold, so K's own estimate goes from 99 to 101. K must still be reported "
                "once. Then eight other keys push K out of the recently reported table.",
                seed, threshold)
    key = case.fresh_key()
    rows = kvc.row_indices(key)

    # J shares exactly one counter with K; that row will hold K's minimum.
    while True:
        shared_key = case.fresh_key()
        shared = [row for row in range(kvc.ROWS) if kvc.row_index(shared_key, row) == rows[row]]
        if len(shared) == 1:
            break
    shared_row = shared[0]

    helpers = []
    for row in range(kvc.ROWS):
        if row == shared_row:
            continue
        while True:
            helper = case.fresh_key()
            if kvc.row_index(helper, row) == rows[row] and kvc.row_index(helper, shared_row) != rows[shared_row]:
                break
        helpers.append(helper)

    case.comment("helpers raise K's counters in the other three rows by 120 with counted SETs")
    for round_number in range(120):
        for index, helper in enumerate(helpers):
            case.set(helper, round_number + 1, index & 1)
    assert case.model.sketch.estimate(key) == 0

    case.comment("99 counted GETs of K, all misses below the threshold")
    for _ in range(threshold - 1):
        expect(case.get(key), False)
    assert case.model.sketch.estimate(key) == threshold - 1 and not case.reports

    case.comment("one GET of J lifts the shared counter to the threshold")
    expect(case.get(shared_key), False)
    assert case.model.sketch.estimate(key) == threshold and not case.reports

    case.comment("K misses again: reported once at 101, then never while in the table")
    case.get(key)
    assert case.reports == [(key, threshold + 1)]
    case.get(key, counted=False)
    for _ in range(20):
        case.get(key)
    assert len(case.reports) == 1

    case.comment("eight other hot keys fill the table, so K is replaced")
    hot = [case.fresh_key() for _ in range(kvc.RECENT_DEPTH)]
    for _ in range(threshold):
        for hot_key in hot:
            case.get(hot_key)
    assert [report[0] for report in case.reports[1:]] == hot

    case.comment("K reported again, which replaces the oldest hot key")
    case.get(key)
    case.get(hot[0])
    case.get(hot[-1])
    assert [report[0] for report in case.reports[-2:]] == [key, hot[0]]
    return case


def m1_drain_forwarding(seed):
    case = Case("m1_drain_forwarding",
                "Counterexample of the slice pipeline model without drain forwarding: SET K version 0 to "
                "way 0, then the same SET again two cycles later, so that the first entry drains between "
                "the second's SRAM read and its decision. The second SET must be rejected (distance 0 is "
                "not newer). Repeated at gaps 0 to 6 in fresh sets.",
                seed)
    case.comment("the model's trace: SET K v0 way 0 in cycle 0, again in cycle 2")
    keys = []
    for gap in range(7):
        key = case.fresh_key(gap % kvc.SLICES, unused=True)
        keys.append(key)
        expect(case.set(key, 0x0000, 0), True, 0x0000)
        expect(case.set(key, 0x0000, 0, gap=gap), False, 0x0000)
        case.filler(count=24, slice_number=(gap + 2) % kvc.SLICES)

    case.comment("read back after the window")
    case.filler()
    for key in keys:
        expect(case.get(key), True, 0x0000)
    return case


def p3_get_behind_set(seed):
    case = Case("p3_get_behind_set",
                "A GET accepted in the cycle after a SET of its key meets that SET's write-buffer entry at S0, "
                "so it must miss, whether the key was held before or not. The model allows a miss or a hit "
                "in its window, so these expectations are written as exact misses.",
                seed)
    keys = []
    for slice_number in range(kvc.SLICES):
        key = case.fresh_key(slice_number, unused=True)
        keys.append(key)
        case.comment("slice %d: new key, then the same key again over its held version" % slice_number)
        expect(case.set(key, 0x0001, 0), True)
        case.get(key)
        case.expect_exact_miss()
        case.filler(count=80, slice_number=(slice_number + 1) % kvc.SLICES)
        expect(case.set(key, 0x0002, 1), True)
        case.get(key)
        case.expect_exact_miss()

    case.comment("read back after the window")
    case.filler()
    for key in keys:
        expect(case.get(key), True, 0x0002)
    return case


CASES = (
    r1_drain_reject,
    r2_versions,
    r3_get_after_set,
    r4_alternate_slices,
    r6_version_order,
    r9_set_every_third,
    c1_overlay_clear,
    c3_promotion_crossing,
    c4_eviction,
    c5_set_every_second,
    m1_drain_forwarding,
    p3_get_behind_set,
)


def generate():
    files = {}
    for seed, build in enumerate(CASES, start=1):
        case = build(seed)
        files[case.name + ".txt"] = case.text()
    files["index.txt"] = HEADER + "\n" + "".join(build.__name__ + "\n" for build in CASES)
    return files


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("--check", action="store_true", help="compare with the files on disk instead of writing")
    arguments = parser.parse_args()

    files = generate()
    stale = []
    for name, text in sorted(files.items()):
        path = os.path.join(arguments.out, name)
        if arguments.check:
            try:
                with open(path) as handle:
                    if handle.read() != text:
                        stale.append(name)
            except OSError:
                stale.append(name)
            continue
        os.makedirs(arguments.out, exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)

    if stale:
        print("out of date: " + " ".join(stale), file=sys.stderr)
        return 1
    print("%d files %s %s" % (len(files), "match" if arguments.check else "written to", arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
