#!/usr/bin/env python3
# Canopy-TSE test case generator

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tse_model import (  # noqa: E402
    LANES,
    ACTIVE_CAL, CHK_FRAME_NO, CHK_RATE, CHK_STAGE_CH, CHK_STAGE_HI, CHK_STAGE_LO,
    CHK_STATE, CM_ERR_COUNT, CTRL, ERR_BITS, ERR_BITS_CLR, GEN_FRAME_NO, GEN_RATE, GEN_STAGE_CH,
    GEN_STAGE_HI, GEN_STAGE_LO, GEN_STATE, GLOBAL_CONFIG, GLOBAL_CORE_STATUS, GLOBAL_ID,
    GLOBAL_SCRATCH, IN_SYNC0, LANE_WINDOW, MASK32, MASK128, RESTART, RING, RING_CTRL, RING_PTR,
    SEED, SHADOW_CAL, SLOTS, STATUS, STATUS_CHK_RATE_ERROR, STATUS_GEN_RATE_ERROR,
    STATUS_PULSE_OVERRUN, SWAP, SYNC_LOSS_COUNT, ZERO_SEED_STATE, Engine, Loopback, ModelError,
    pack_rate, payload_mask, rate_value,
)

HERE = os.path.dirname(os.path.abspath(__file__))
DEFAULT_OUTPUT = os.path.join(HERE, "..", "tests", "cases")

LANDING = 40
LANDING_MIN = 5
LANDING_MAX = 60
WRITE_SPACING = 80
DRAIN = 64
SETTLE = 16
SIZE_LIMIT = 900_000


def address(lane, offset):
    return lane * LANE_WINDOW + offset


def calendar_words(calendar, frame_words):
    counts = {}
    for index in range(frame_words):
        ch = calendar[index % SLOTS]
        if ch is not None:
            counts[ch] = counts.get(ch, 0) + 1
    return counts


class Scenario:
    def __init__(self, name, title, seed, delay):
        self.name = name
        self.title = title
        self.seed = seed
        self.random = random.Random(seed)
        self.delay = delay
        self.traffic = None
        self.setup = []
        self.pulses = set()
        self.writes = []
        self.masks = {}
        self.cm_overrides = {}
        self.reads = []
        self.plans = {}

    # setup

    def setup_write(self, lane, offset, data):
        self.setup.append((address(lane, offset), data & MASK32))

    def write_rate(self, lane, base, ch, value):
        self.setup_write(lane, base + 8 * ch, value & MASK32)
        self.setup_write(lane, base + 8 * ch + 4, value >> 32)

    def program_lane(self, lane, frame_words, calendar, rates, seed=None, gen=True, chk=True):
        """Program a lane and request the swap that makes its calendar active."""
        assert len(calendar) == SLOTS
        words = calendar_words(calendar, frame_words)
        assert set(words) <= set(rates), f"{self.name}: lane {lane} has channels without a rate"
        ctrl = (frame_words % 1024) << 16 | (2 if chk else 0) | (1 if gen else 0)
        self.setup_write(lane, CTRL, ctrl)
        if seed is not None:
            self.setup_write(lane, SEED, seed)
        values = {}
        for ch in sorted(rates):
            cm_base, frac = rates[ch]
            count = words.get(ch, 0)
            if count == 0:
                continue
            value = rate_value(count, cm_base, frac)
            values[ch] = value
            self.write_rate(lane, GEN_RATE, ch, value)
            self.write_rate(lane, CHK_RATE, ch, value)
        for slot, ch in enumerate(calendar):
            if ch is not None:
                self.setup_write(lane, SHADOW_CAL + 4 * slot, 0x80 | ch)
        self.setup_write(lane, SWAP, 1)
        self.plans[lane] = {"frame_words": frame_words, "calendar": list(calendar),
                            "words": words, "rates": values}
        return values

    # traffic

    def pulse_train(self, start, period, count):
        for index in range(count):
            self.pulses.add(start + index * period)

    def write_at(self, cycle, lane, offset, data):
        self.writes.append((cycle, address(lane, offset), data & MASK32))

    def write_after(self, earliest, lane, offset, data):
        last = max((cycle for cycle, _, _ in self.writes), default=-WRITE_SPACING)
        cycle = max(earliest, last + WRITE_SPACING)
        self.write_at(cycle, lane, offset, data)
        return cycle

    def read(self, lane, offset):
        self.reads.append(address(lane, offset))

    def read_entry(self, lane, offset):
        self.read(lane, offset)
        self.read(lane, offset + 4)

    def check_schedule(self):
        ordered = sorted(self.writes)
        for before, after in zip(ordered, ordered[1:]):
            assert after[0] - before[0] >= WRITE_SPACING, \
                f"{self.name}: writes at {before[0]} and {after[0]} are too close"
        assert all(cycle < self.traffic for cycle in self.pulses)
        assert all(cycle + LANDING_MAX < self.traffic for cycle, _, _ in self.writes)


class Result:
    def __init__(self, scenario, engine, loopback, reads):
        self.scenario = scenario
        self.engine = engine
        self.loopback = loopback
        self.reads = reads

    def lane(self, index):
        return self.engine.lanes[index]

    def samples(self):
        return [dict(sampled) for sampled in self.loopback.sampled]

    def read_value(self, addr):
        for read_address, ok, data in self.reads:
            if read_address == addr:
                return data if ok else None
        raise KeyError(hex(addr))


def simulate(scenario, landing=None, chk_fill=None):
    """Run the scenario in the model; landing maps a write's index to its delay."""
    traffic = scenario.traffic
    if landing is None:
        landing = lambda index: LANDING  # noqa: E731
    engine = Engine(chk_fill=chk_fill)
    for addr, data in scenario.setup:
        if not engine.write(addr, data):
            raise ModelError(f"{scenario.name}: setup write {addr:#06x} refused")

    writes = {}
    for index, (cycle, addr, data) in enumerate(sorted(scenario.writes)):
        writes.setdefault(cycle + landing(index), []).append((addr, data))

    loopback = Loopback(engine, scenario.delay)
    for cycle in range(traffic + DRAIN):
        in_traffic = cycle < traffic
        pulse = in_traffic and cycle in scenario.pulses
        loopback.run_edge(cycle, pulse,
                          scenario.masks if in_traffic else None,
                          scenario.cm_overrides if in_traffic else None)
        for addr, data in writes.pop(cycle, []):
            if not engine.write(addr, data):
                raise ModelError(f"{scenario.name}: write {addr:#06x} = {data:#x} at {cycle} refused")

    # check that traffic was over, looped back and counted well before T
    last = traffic - scenario.delay - SETTLE
    for index, sampled in enumerate(loopback.sampled):
        late = [cycle for cycle in sampled if cycle >= last]
        if late:
            raise ModelError(f"{scenario.name}: lane {index} still sends at {min(late)}, T is {traffic}")
    for lane in engine.lanes:
        if lane.busy():
            raise ModelError(f"{scenario.name}: lane {lane.index} has not drained")

    reads = []
    for addr in scenario.reads:
        ok, data = engine.read(addr)
        reads.append((addr, ok, data))
    return Result(scenario, engine, loopback, reads)


def check_stable(scenario, reference):
    """Repeat the run with other write landings and checker memory contents."""
    variants = [("writes land at +5", dict(landing=lambda index: LANDING_MIN)),
                ("writes land at +60", dict(landing=lambda index: LANDING_MAX)),
                ("writes land at +1", dict(landing=lambda index: 1)),
                ("writes land at +70", dict(landing=lambda index: 70))]
    for seed in (1, 2):
        spread = random.Random(scenario.seed * 100 + seed)
        offsets = [spread.randint(LANDING_MIN, LANDING_MAX) for _ in scenario.writes]
        variants.append((f"writes land at random offsets {seed}",
                         dict(landing=lambda index, offsets=offsets: offsets[index])))
    for seed in (1, 2):
        variants.append((f"checker memory fill {seed}", dict(chk_fill=scenario.seed * 10 + seed)))
    expected_samples = reference.samples()
    for label, options in variants:
        result = simulate(scenario, **options)
        samples = result.samples()
        for lane, (want, got) in enumerate(zip(expected_samples, samples)):
            differ = sorted(cycle for cycle in set(want) | set(got) if want.get(cycle) != got.get(cycle))
            if differ:
                raise ModelError(f"{scenario.name}: lane {lane} output at {differ[0]} changes when {label}")
        if result.reads != reference.reads:
            for want, got in zip(reference.reads, result.reads):
                if want != got:
                    raise ModelError(f"{scenario.name}: read {want[0]:#06x} gives {got[2]:#x} "
                                     f"instead of {want[2]:#x} when {label}")
        print(f"  stable when {label}")


def write_case(scenario, result, directory):
    lines = [
        "# Generated by model/make_cases.py, do not edit: change the generator and run it again",
        f"# {scenario.name}: {scenario.title} (seed {scenario.seed})",
        f"T {scenario.traffic}",
        f"D {scenario.delay}",
    ]
    lines += [f"W {addr:x} {data:x}" for addr, data in scenario.setup]
    lines += [f"P {cycle}" for cycle in sorted(scenario.pulses)]
    lines += [f"A {cycle} {addr:x} {data:x}" for cycle, addr, data in sorted(scenario.writes)]
    lines += [f"X {lane:x} {cycle} {mask:032x}" for (lane, cycle), mask in sorted(scenario.masks.items())]
    lines += [f"C {lane:x} {cycle} {cm:x}" for (lane, cycle), cm in sorted(scenario.cm_overrides.items())]
    samples = result.samples()
    records = []
    for lane, sampled in enumerate(samples):
        for cycle, (data, ch, valid, frame_start, cm) in sampled.items():
            if cycle < scenario.traffic:
                records.append((cycle, lane, f"G {lane:x} {cycle} {frame_start:x} {valid:x} "
                                             f"{ch:x} {cm:x} {data:032x}"))
    lines += [text for _, _, text in sorted(records)]
    for addr, ok, data in result.reads:
        lines.append(f"R {addr:x} {data:x}" if ok else f"RE {addr:x}")
    text = "\n".join(lines) + "\n"
    if len(text) > SIZE_LIMIT:
        raise ModelError(f"{scenario.name}: case file of {len(text)} bytes is too large")
    path = os.path.join(directory, scenario.name + ".case")
    with open(path, "w") as handle:
        handle.write(text)
    return path, len(records), len(text)


# trace helpers

def frame_start_edge(first_pulse, period, frame):
    # G0 edge of slot 0 of a frame (1 is the first) under a regular pulse train
    return first_pulse + (frame - 1) * period + 2


def channel_words(result, lane, ch, frame=None):
    return [entry for entry in result.lane(lane).gen_trace
            if entry["channel"] == ch and (frame is None or entry["frame"] == frame)]


def sample_cycle(entry):
    return entry["edge"] + 8


def received_cycle(scenario, entry):
    return sample_cycle(entry) + scenario.delay


def gmp_frames(result, lane):
    """Bytes and Cm of every channel frame, keyed by (channel, frame)."""
    totals = {}
    signalled = {}
    rate_errors = set()
    for entry in result.lane(lane).gen_trace:
        key = (entry["channel"], entry["frame"])
        totals[key] = totals.get(key, 0) + entry["bytes"]
        signalled[key] = entry["cm"]
        if entry["rate_error"]:
            rate_errors.add(key)
    return totals, signalled, rate_errors


def check_gmp(result, lane, channels, frames):
    totals, signalled, rate_errors = gmp_frames(result, lane)
    checked = 0
    for ch in channels:
        for frame in frames:
            key = (ch, frame)
            previous = (ch, frame - 1)
            if key not in totals or previous not in signalled or key in rate_errors:
                continue
            assert totals[key] == signalled[previous], \
                f"lane {lane} channel {ch} frame {frame}: {totals[key]} bytes, Cm {signalled[previous]}"
            checked += 1
    return checked


def in_sync(result, lane, ch):
    return result.lane(lane).in_sync[ch]


def sync_changes(result, lane, ch):
    return [(edge, flag) for edge, channel, flag in result.lane(lane).sync_trace if channel == ch]


def random_rates(rng, words, low=5, high=16):
    rates = {}
    for ch, count in sorted(words.items()):
        cm_base = rng.randint(low * count, high * count - 1)
        frac = rng.choice([0, rng.randint(1, 0xFFFF), rng.randint(1, 0xFFFF)])
        rates[ch] = (cm_base, frac)
    return rates


def common_reads(scenario, lane, channels, frame_count=True):
    for offset in (CTRL, STATUS, GEN_FRAME_NO, CHK_FRAME_NO, CM_ERR_COUNT, SYNC_LOSS_COUNT):
        if offset != CHK_FRAME_NO or frame_count:
            scenario.read(lane, offset)
    for word in range(4):
        scenario.read(lane, IN_SYNC0 + 4 * word)
    scenario.read(lane, RING_PTR)
    for ch in channels:
        scenario.read_entry(lane, ERR_BITS + 8 * ch)


# scenarios

def trace_basic():
    scenario = Scenario("trace_basic", "every lane with mixed rates in clean loopback", 101, 3)
    rng = scenario.random
    period = 161

    # lane 0: consecutive slots, a region of one channel, spread slots
    calendar = [None] * SLOTS
    for slot in list(range(0, 4)) + list(range(40, 44)):
        calendar[slot] = 5
    for slot in (10, 30, 50):
        calendar[slot] = 100
    for slot in (20, 21):
        calendar[slot] = 33
    for slot in range(60, 80):
        calendar[slot] = 17
    words = calendar_words(calendar, 160)
    scenario.program_lane(0, 160, calendar, random_rates(rng, words), seed=0x1234567)

    # lane 1: full load, channel 0 included
    channels = [1, 2, 3, 64, 65, 90, 127, 0]
    calendar = [channels[(slot // 2) % len(channels)] for slot in range(SLOTS)]
    words = calendar_words(calendar, 160)
    scenario.program_lane(1, 160, calendar, random_rates(rng, words), seed=0x5A5A5A5)

    # lane 2: frame of 100 words, slot 0 idle, one channel of a single word
    calendar = [None] * SLOTS
    calendar[50] = 9
    calendar[5] = 10
    calendar[15] = 10
    for slot in range(30, 40):
        calendar[slot] = 11
    words = calendar_words(calendar, 100)
    rates = random_rates(rng, words)
    rates[9] = (13, 0xA000)
    scenario.program_lane(2, 100, calendar, rates, seed=0x0C0FFEE)

    # lane 3: frame of 150 words
    if LANES > 3:
        calendar = [None] * SLOTS
        for slot in range(0, 70, 7):
            calendar[slot] = 20
        for slot in (75, 76):
            calendar[slot] = 21
        for slot in (1, 2, 3):
            calendar[slot] = 22
        words = calendar_words(calendar, 150)
        scenario.program_lane(3, 150, calendar, random_rates(rng, words), seed=0x7FFFFFFE)

    scenario.setup.append((GLOBAL_SCRATCH, 0x5A5A1234))
    scenario.pulse_train(2, period, 15)
    scenario.traffic = 2 + 14 * period + 2 + 160 + 8 + 3 + SETTLE + 20

    # final reads
    for addr in (GLOBAL_ID, GLOBAL_CONFIG, GLOBAL_SCRATCH, GLOBAL_CORE_STATUS):
        scenario.reads.append(addr)
    for lane in range(LANES):
        plan = scenario.plans[lane]
        channels = sorted(plan["words"])
        common_reads(scenario, lane, channels)
        scenario.read(lane, SEED)
        scenario.read(lane, SWAP)
        for ch in channels[:2]:
            scenario.read_entry(lane, GEN_STATE + 8 * ch)
            scenario.read_entry(lane, CHK_STATE + 8 * ch)
            scenario.read_entry(lane, GEN_RATE + 8 * ch)
        for slot in (0, 10, 21, 50, 79):
            if plan["calendar"][slot] is not None:
                scenario.read(lane, ACTIVE_CAL + 4 * slot)

    # the high half returns the latch of the last low-half read
    scenario.read(0, GEN_RATE + 8 * 5)
    scenario.read(0, GEN_RATE + 8 * 17 + 4)
    scenario.read(1, GEN_STATE + 8 * 64)
    scenario.read(1, ERR_BITS + 8 * 2 + 4)

    # refused reads
    for addr in (0x0002, 0x0008, 0x0058, 0x0240, 0x0540, 0x2800, LANE_WINDOW + GLOBAL_ID,
                 3 * LANE_WINDOW + 0x3FFC):
        scenario.reads.append(addr)

    def check(result):
        for lane in range(LANES):
            plan = scenario.plans[lane]
            channels = sorted(plan["words"])
            frames = range(3, 17)
            count = check_gmp(result, lane, channels, frames)
            assert count > 0
            for ch in channels:
                assert in_sync(result, lane, ch), f"lane {lane} channel {ch} not in sync"
                assert result.lane(lane).err_bits[ch] == 0
            assert result.lane(lane).cm_err_count == len(channels)
            assert result.lane(lane).sync_loss_count == 0
        assert result.read_value(0x0002) is None
        assert result.read_value(GLOBAL_ID) == 0x54534501
    return scenario, check


def gmp_edges():
    scenario = Scenario("gmp_edges", "GMP limits: W = 1, q = 16, Cm_base + 1 = 16W, over the limit", 202, 2)
    period = 81

    # lane 0: settings at the limit, all legal
    calendar = [None] * SLOTS
    calendar[5] = 1
    calendar[45] = 2
    for slot in range(10, 14):
        calendar[slot] = 3
    for slot in range(20, 26):
        calendar[slot] = 4
    for slot in (30, 50, 70):
        calendar[slot] = 6
    calendar[60] = 7
    for slot in (62, 64, 66, 68, 79):
        calendar[slot] = 8
    rates = {
        1: (15, 0x9000),        # W = 1 at the limit with a fraction
        2: (16, 0),             # W = 1, q = 16, r = 0, no fraction
        3: (64, 0),             # W = 4, q = 16, r = 0, no fraction
        4: (95, 0x5555),        # W = 6, Cm_base + 1 = 16W with a fraction
        6: (40, 0x2000),
        7: (7, 0xC000),         # W = 1 with a fraction
        8: (23, 0xFFFF),        # d = 1 in almost every frame
    }
    scenario.program_lane(0, 80, calendar, rates, seed=0x2468ACE)

    # lane 1: over the limit, words clamped to 16 bytes
    calendar = [None] * SLOTS
    calendar[0] = 9
    calendar[40] = 9
    calendar[20] = 10
    for slot in (60, 61, 62):
        calendar[slot] = 11
    rates = {
        9: (32, 0x8000),        # W = 2, q = 16: a +1 frame needs a 17-byte word
        10: (17, 0),            # W = 1, q = 17
        11: (30, 0x4000),
    }
    scenario.program_lane(1, 80, calendar, rates, seed=0x13579BD)

    scenario.pulse_train(2, period, 30)
    scenario.traffic = 2 + 29 * period + 2 + 80 + 8 + 2 + SETTLE + 20

    for lane in range(2):
        channels = sorted(scenario.plans[lane]["words"])
        common_reads(scenario, lane, channels)
        for ch in channels:
            scenario.read_entry(lane, GEN_STATE + 8 * ch)
            scenario.read_entry(lane, CHK_STATE + 8 * ch)

    def check(result):
        channels = sorted(scenario.plans[0]["words"])
        count = check_gmp(result, 0, channels, range(3, 31))
        print(f"  {count} channel frames of lane 0 carry exactly their Cm")
        totals, signalled, _ = gmp_frames(result, 0)
        assert any(signalled[(1, frame)] == 16 for frame in range(2, 30))
        assert any(signalled[(4, frame)] == 96 for frame in range(2, 30))
        assert result.lane(0).status() & (STATUS_GEN_RATE_ERROR | STATUS_CHK_RATE_ERROR) == 0
        lane = result.lane(1)
        assert lane.status() & STATUS_GEN_RATE_ERROR
        assert lane.status() & STATUS_CHK_RATE_ERROR
        totals, signalled, errors = gmp_frames(result, 1)
        assert (10, 5) in errors and totals[(10, 5)] == 16
        assert any(key[0] == 9 for key in errors)
        for lane_index in range(2):
            for ch in scenario.plans[lane_index]["words"]:
                assert in_sync(result, lane_index, ch), f"lane {lane_index} channel {ch}"
                assert result.lane(lane_index).err_bits[ch] == 0
    return scenario, check


def swap_resize():
    scenario = Scenario("swap_resize", "live resize across a calendar swap with staged rates", 303, 3)
    period = 161
    first_pulse = 2
    old_calendar = [None] * SLOTS
    old_calendar[0] = 2
    old_calendar[40] = 2
    old_calendar[20] = 7
    old_calendar[21] = 9
    new_calendar = list(old_calendar)
    new_calendar[60] = 2
    rates = {2: (50, 0x8000), 7: (40, 0x1234), 9: (30, 0)}
    new_words = calendar_words(new_calendar, 160)[2]
    new_rate = rate_value(new_words, 16 * new_words - 7, 0x6000)

    for lane in range(2):
        scenario.program_lane(lane, 160, old_calendar, rates, seed=0x600D + lane)
        scenario.setup_write(lane, CHK_STAGE_LO, new_rate & MASK32)
        scenario.setup_write(lane, CHK_STAGE_HI, new_rate >> 32)

    # new calendar and staged generator rate, ahead of the swap
    cycle = frame_start_edge(first_pulse, period, 2) + 40
    for lane in range(2):
        for slot, ch in enumerate(new_calendar):
            if ch is not None:
                cycle = scenario.write_after(cycle, lane, SHADOW_CAL + 4 * slot, 0x80 | ch)
        cycle = scenario.write_after(cycle, lane, GEN_STAGE_LO, new_rate & MASK32)
        cycle = scenario.write_after(cycle, lane, GEN_STAGE_HI, new_rate >> 32)
        cycle = scenario.write_after(cycle, lane, GEN_STAGE_CH, 0x80000000 | 2)

    # swap accepted at frame f, applied at f + 1
    frame_f = 1
    while frame_start_edge(first_pulse, period, frame_f - 1) + 20 <= cycle + WRITE_SPACING:
        frame_f += 1
    swap_edge = frame_start_edge(first_pulse, period, frame_f - 1)
    scenario.write_at(swap_edge + 10, 0, SWAP, 1)
    scenario.write_at(swap_edge + 90, 1, SWAP, 1)

    # lane 0 arms the checker in frame f, lane 1 one frame later
    scenario.write_at(frame_start_edge(first_pulse, period, frame_f) + 30, 0, CHK_STAGE_CH, 0x80000000 | 2)
    scenario.write_at(frame_start_edge(first_pulse, period, frame_f + 1) + 30, 1, CHK_STAGE_CH, 0x80000000 | 2)

    frames = frame_f + 5
    scenario.pulse_train(first_pulse, period, frames)
    scenario.traffic = first_pulse + (frames - 1) * period + 2 + 160 + 8 + 3 + SETTLE + 20

    for lane in range(2):
        common_reads(scenario, lane, [2, 7, 9])
        for offset in (GEN_STAGE_CH, GEN_STAGE_LO, GEN_STAGE_HI, CHK_STAGE_CH):
            scenario.read(lane, offset)
        scenario.read_entry(lane, GEN_RATE + 8 * 2)
        scenario.read_entry(lane, CHK_RATE + 8 * 2)
        scenario.read_entry(lane, GEN_STATE + 8 * 2)
        scenario.read_entry(lane, CHK_STATE + 8 * 2)
        for slot in (0, 20, 40, 60):
            scenario.read(lane, ACTIVE_CAL + 4 * slot)
        for slot in (0, 20, 21, 40):
            scenario.read(lane, SHADOW_CAL + 4 * slot)

    def check(result):
        for lane in range(2):
            count = check_gmp(result, lane, [2, 7, 9], range(3, frames + 1))
            first_new = [entry for entry in channel_words(result, lane, 2, frame_f + 1)]
            assert len(first_new) == new_words
            totals, signalled, _ = gmp_frames(result, lane)
            assert totals[(2, frame_f + 1)] == signalled[(2, frame_f)]
            assert signalled[(2, frame_f)] in (16 * new_words - 7, 16 * new_words - 6)
            assert result.lane(lane).gen_rate[2] == new_rate
            assert result.lane(lane).status() & 7 == 0
            assert result.lane(lane).err_bits[2] == 0
            assert in_sync(result, lane, 2)
            print(f"  lane {lane}: {count} channel frames carry their Cm, "
                  f"frame {frame_f + 1} is the first at W = {new_words}")
        assert result.lane(0).cm_err_count == 3
        assert result.lane(0).sync_loss_count == 0
        assert result.lane(1).cm_err_count == 4
        assert result.lane(1).sync_loss_count == 1
    return scenario, check


def restart():
    scenario = Scenario("restart", "generator restarts of live channels at full load", 404, 3)
    period = 161
    first_pulse = 2
    calendar = [None] * SLOTS
    for slot in range(8):
        calendar[slot] = 3
    for slot in range(8, 80, 10):
        calendar[slot] = 50
    others = [11, 12, 13, 14, 15, 16, 17, 18]
    free = [slot for slot in range(SLOTS) if calendar[slot] is None]
    for index, slot in enumerate(free):
        calendar[slot] = others[(index // 2) % len(others)]
    words = calendar_words(calendar, 160)
    rates = random_rates(scenario.random, words, low=6)
    scenario.program_lane(0, 160, calendar, rates, seed=0x1D1D1D1)

    def frame_edge(frame):
        return frame_start_edge(first_pulse, period, frame)

    # one request taken at the next frame
    scenario.write_at(frame_edge(4) + 30, 0, RESTART, 0x100 | 50)
    # two requests before the channel's next frame make one restart
    scenario.write_at(frame_edge(6) + 10, 0, RESTART, 0x100 | 3)
    scenario.write_at(frame_edge(6) + 90, 0, RESTART, 0x100 | 3)
    # two more channels in following frames
    scenario.write_at(frame_edge(7) + 90, 0, RESTART, 0x100 | 11)
    scenario.write_at(frame_edge(8) + 25, 0, RESTART, 0x100 | 12)
    # a new seed, then a restart that uses it
    scenario.write_at(frame_edge(9) + 40, 0, SEED, 0x2BADCAFE)
    scenario.write_at(frame_edge(10) + 40, 0, RESTART, 0x100 | 13)

    # a live rate write that changes only the fraction, which is read at the first word
    old_rate = rate_value(words[14], *rates[14])
    new_rate = rate_value(words[14], rates[14][0], 0xF00D)
    assert old_rate & MASK32 == new_rate & MASK32
    scenario.write_at(frame_edge(11) + 20, 0, GEN_RATE + 8 * 14, new_rate & MASK32)
    scenario.write_at(frame_edge(11) + 100, 0, GEN_RATE + 8 * 14 + 4, new_rate >> 32)

    frames = 13
    scenario.pulse_train(first_pulse, period, frames)
    scenario.traffic = first_pulse + (frames - 1) * period + 2 + 160 + 8 + 3 + SETTLE + 20

    channels = sorted(words)
    common_reads(scenario, 0, channels)
    scenario.read(0, SEED)
    for ch in (3, 50, 11, 12, 13, 14):
        scenario.read_entry(0, GEN_STATE + 8 * ch)
    scenario.read_entry(0, GEN_RATE + 8 * 14)
    for index in range(6):
        scenario.read_entry(0, RING + 8 * index)

    def check(result):
        taken = {}
        for entry in result.lane(0).gen_trace:
            if entry["restart"]:
                taken.setdefault(entry["channel"], []).append(entry["frame"])
        expected = {ch: [2] for ch in channels}
        expected[50].append(5)
        expected[3].append(7)
        expected[11].append(8)
        expected[12].append(9)
        expected[13].append(11)
        assert taken == expected, taken
        restarted = channel_words(result, 0, 13, 11)[0]
        assert restarted["start_state"] == 0x2BADCAFE
        for ch in channels:
            assert in_sync(result, 0, ch), f"channel {ch}"
        assert result.lane(0).sync_loss_count == 5
        for ch in (3, 50, 11, 12, 13):
            assert result.lane(0).err_bits[ch] > 0
        assert result.lane(0).err_bits[14] == 0
        assert result.lane(0).gen_rate[14] == new_rate
        check_gmp(result, 0, channels, range(3, frames + 1))
        print(f"  restarts taken at frames {taken[50][1]}, {taken[3][1]}, {taken[11][1]}, {taken[13][1]}; "
              f"{result.lane(0).ring_ptr} ring events")
    return scenario, check


def errors():
    scenario = Scenario("errors", "injected errors, sync loss and regain, event ring", 505, 4)
    period = 161
    first_pulse = 2

    # lane 0: a run of consecutive words, a 16-byte channel, a channel with stuff bytes
    calendar = [None] * SLOTS
    for slot in range(16):
        calendar[slot] = 12
    for slot in range(20, 80, 10):
        calendar[slot] = 20
    for slot in (25, 45, 65):
        calendar[slot] = 21
    rates = {12: (32 * 14 + 5, 0x3000), 20: (12 * 16, 0), 21: (6 * 9 + 2, 0x3000)}
    scenario.program_lane(0, 160, calendar, rates, seed=0x0E0E0E0)

    # lane 1: one channel in every slot, errors in every other word fill the ring
    calendar = [30] * SLOTS
    scenario.program_lane(1, 160, calendar, {30: (160 * 12 + 17, 0x7777)}, seed=0x3030303)

    frames = 12
    scenario.pulse_train(first_pulse, period, frames)
    scenario.traffic = first_pulse + (frames - 1) * period + 2 + 160 + 8 + 4 + SETTLE + 20

    def frame_edge(frame):
        return frame_start_edge(first_pulse, period, frame)

    scenario.write_at(frame_edge(6) + 60, 0, RING_CTRL, 1)
    scenario.write_at(frame_edge(8) + 60, 0, RING_PTR, 0)
    scenario.write_at(frame_edge(10) + 60, 0, RING_CTRL, 0)

    # run the generator first, because the masks depend on its words
    plain = simulate(scenario)
    expected_bits = {12: 0, 20: 0, 21: 0}

    def mask_word(entry, mask, counted=True):
        scenario.masks[(0, received_cycle(scenario, entry))] = mask
        if counted:
            expected_bits[entry["channel"]] += bin(mask & payload_mask(entry["bytes"])).count("1")

    ch20 = channel_words(plain, 0, 20, 4)
    mask_word(ch20[1], 1 << (127 - 5))
    mask_word(ch20[3], 0xFF << 120 | 1 << 64)
    mask_word(ch20[5], MASK128)
    ch21 = channel_words(plain, 0, 21, 4)
    assert all(entry["bytes"] < 12 for entry in ch21)
    mask_word(ch21[0], 0xFF)
    mask_word(ch21[2], 0xFFFFFFFF << 32)

    # eight errored words lose sync, two more still count, four clean words regain it
    ch12 = channel_words(plain, 0, 12, 5)
    for index in range(10):
        mask_word(ch12[index], 1 << (127 - 8 * index) | 1 << (120 - index))
    mask_word(ch12[15], 0x80 << 120, counted=False)

    # events dropped while the ring is frozen, and after the count was cleared
    for frame, indexes in ((7, (1, 4, 7)), (9, (2, 9)), (11, (3,))):
        words = channel_words(plain, 0, 20, frame)
        for index in indexes:
            mask_word(words[index], 0x3 << 100, counted=True)

    # lane 1: an errored word followed by a clean one, many times over
    ring_words = [entry for entry in plain.lane(1).gen_trace if entry["frame"] in (4, 5, 6, 7)]
    for index, entry in enumerate(ring_words[:600]):
        if index % 2 == 0 and entry["bytes"]:
            scenario.masks[(1, received_cycle(scenario, entry))] = 1 << (127 - index % (8 * entry["bytes"]))

    common_reads(scenario, 0, [12, 21])
    scenario.read(0, RING_CTRL)
    for index in range(15):
        scenario.read_entry(0, RING + 8 * index)
    # read and clear, then read again
    scenario.read_entry(0, ERR_BITS_CLR + 8 * 20)
    scenario.read_entry(0, ERR_BITS + 8 * 20)
    scenario.read_entry(0, ERR_BITS_CLR + 8 * 20)
    common_reads(scenario, 1, [30])
    for index in (0, 1, 88, 89, 90, 254, 255):
        scenario.read_entry(1, RING + 8 * index)
    scenario.read_entry(1, ERR_BITS_CLR + 8 * 30)
    scenario.read(1, ERR_BITS + 8 * 30)

    def check(result):
        lane = result.lane(0)
        assert lane.sync_loss_count == 1
        changes = sync_changes(result, 0, 12)
        assert len(changes) >= 3 and changes[-2][1] == 0 and changes[-1][1] == 1, changes
        counted = {}
        for entry in lane.chk_trace:
            if entry["counted"]:
                counted[entry["channel"]] = counted.get(entry["channel"], 0) + entry["errors"]
        for ch, bits in expected_bits.items():
            assert counted.get(ch, 0) == bits, (ch, counted.get(ch, 0), bits)
        assert result.read_value(address(0, ERR_BITS + 8 * 12)) == expected_bits[12]
        assert lane.ring_dropped == 2
        for ch in (12, 20, 21):
            assert in_sync(result, 0, ch)
        assert result.lane(1).ring_wrapped == 1
        assert in_sync(result, 1, 30)
        print(f"  lane 0 counted {expected_bits} errored bits, ring at {lane.ring_ptr}; "
              f"lane 1 ring at {result.lane(1).ring_ptr}, wrapped")
    return scenario, check, plain


def cm_error():
    scenario = Scenario("cm_error", "a corrupted received Cm at a channel's first word", 606, 2)
    period = 81
    first_pulse = 2
    calendar = [None] * SLOTS
    for slot in range(0, 80, 10):
        calendar[slot] = 30
    calendar[5] = 31
    calendar[6] = 31
    for slot in range(40, 48):
        calendar[slot] = 32
    rates = {30: (8 * 11 + 3, 0x5000), 31: (2 * 13, 0x8000), 32: (8 * 15 + 7, 0xC000)}
    scenario.program_lane(0, 80, calendar, rates, seed=0x3C3C3C3, chk=False)
    scenario.program_lane(1, 80, calendar, rates, seed=0x4D4D4D4)

    # lane 0 starts checking at the frame after the first traffic frame
    frame_two = frame_start_edge(first_pulse, period, 2) + 8 + 2
    scenario.write_at(frame_two + 10, 0, CTRL, 80 << 16 | 3)

    frames = 10
    scenario.pulse_train(first_pulse, period, frames)
    scenario.traffic = first_pulse + (frames - 1) * period + 2 + 80 + 8 + 2 + SETTLE + 20
    plain = simulate(scenario)

    def override(lane, ch, frame, index, cm):
        entry = channel_words(plain, lane, ch, frame)[index]
        scenario.cm_overrides[(lane, received_cycle(scenario, entry))] = cm

    override(0, 30, 5, 0, rates[30][0] + 5)
    override(0, 32, 6, 3, 0x1234)
    override(1, 30, 6, 0, rates[30][0] - 1)
    # an idle word's Cm is never read
    idle = frame_start_edge(first_pulse, period, 7) + 8 + 1 + 2
    scenario.cm_overrides[(0, idle)] = 0xFFFF

    # skip CHK_FRAME_NO of lane 0, whose count before the checker starts is not defined
    for lane in range(2):
        common_reads(scenario, lane, [30, 31, 32], frame_count=lane == 1)
        scenario.read_entry(lane, CHK_STATE + 8 * 30)

    def check(result):
        lane = result.lane(0)
        assert lane.cm_err_count == 1
        assert lane.sync_loss_count == 1
        assert all(lane.err_bits[ch] == 0 for ch in (30, 31, 32))
        changes = sync_changes(result, 0, 30)
        assert [flag for _, flag in changes] == [1, 0, 1], changes
        loss, regain = changes[1][0], changes[2][0]
        frame_length = period
        assert regain - loss < 2 * frame_length
        assert result.lane(1).cm_err_count == 4
        assert result.lane(1).sync_loss_count == 1
        for index in range(2):
            for ch in (30, 31, 32):
                assert in_sync(result, index, ch)
        print(f"  lane 0 lost channel 30 at edge {loss} and regained it at {regain}")
    return scenario, check, plain


def dead_channel():
    scenario = Scenario("dead_channel", "constant received payload never enters sync, seed 0", 707, 2)
    period = 81
    first_pulse = 2
    calendar = [None] * SLOTS
    for slot in range(0, 10):
        calendar[slot] = 40
    for slot in range(20, 30):
        calendar[slot] = 41
    for slot in range(40, 50):
        calendar[slot] = 42
    for slot in range(60, 70):
        calendar[slot] = 44
    for slot in (70, 71):
        calendar[slot] = 45
    rates = {40: (120, 0x4000), 41: (130, 0), 42: (110, 0x9999), 44: (125, 0x1111), 45: (25, 0x8000)}
    scenario.program_lane(0, 80, calendar, rates)
    scenario.program_lane(1, 80, calendar, rates, seed=ZERO_SEED_STATE)

    frames = 12
    scenario.pulse_train(first_pulse, period, frames)
    scenario.traffic = first_pulse + (frames - 1) * period + 2 + 80 + 8 + 2 + SETTLE + 20
    plain = simulate(scenario)

    samples = plain.samples()[0]
    for entry in plain.lane(0).gen_trace:
        ch = entry["channel"]
        data = samples[sample_cycle(entry)][0]
        payload = payload_mask(entry["bytes"])
        if ch == 40 or (ch == 44 and entry["frame"] >= 6):
            mask = data ^ payload
        elif ch == 41 or (ch == 45 and entry["frame"] >= 6):
            mask = data
        else:
            continue
        if mask:
            scenario.masks[(0, received_cycle(scenario, entry))] = mask

    for lane in range(2):
        common_reads(scenario, lane, [40, 41, 42, 44, 45])
        for ch in (40, 41, 44):
            scenario.read_entry(lane, CHK_STATE + 8 * ch)
        scenario.read(lane, SEED)

    def check(result):
        lane = result.lane(0)
        for ch in (40, 41):
            assert not sync_changes(result, 0, ch)
            assert lane.err_bits[ch] == 0
        assert in_sync(result, 0, 42)
        assert [flag for _, flag in sync_changes(result, 0, 44)] == [1, 0]
        assert [flag for _, flag in sync_changes(result, 0, 45)] == [1, 0]
        assert lane.sync_loss_count == 2
        first = channel_words(result, 0, 40, 2)[0]
        assert first["start_state"] == ZERO_SEED_STATE
        assert result.samples()[0] == result.samples()[1]
        print(f"  channels 40 and 41 never in sync, 44 and 45 lost; error bits of 44: {lane.err_bits[44]}")
    return scenario, check, plain


def frame_pulse():
    scenario = Scenario("frame_pulse", "pending, overrun and missing frame pulses", 808, 2)
    calendar = [None] * SLOTS
    calendar[0] = 1
    calendar[1] = 1
    calendar[50] = 2
    for slot in range(10, 20):
        calendar[slot] = 3
    per_word = {1: (10, 0x4000), 2: (5, 0x8000), 3: (13, 0x1000)}
    lengths = (100, 130, 60)
    for lane, length in enumerate(lengths):
        words = calendar_words(calendar, length)
        lane_rates = {ch: (per_word[ch][0] * words[ch] + words[ch] // 3, per_word[ch][1]) for ch in words}
        scenario.program_lane(lane, length, calendar, lane_rates, seed=0x1111111 * (lane + 1))

    # back to back, early, doubled, then missing pulses
    pulses = [2, 102, 150, 170, 700, 900, 1100, 1300, 1310, 1320, 1500, 1700, 1900, 2100]
    scenario.pulses.update(pulses)
    scenario.write_at(1400, 0, STATUS, STATUS_PULSE_OVERRUN)
    scenario.traffic = 2100 + 2 + 130 + 8 + 2 + SETTLE + 20

    for lane in range(3):
        common_reads(scenario, lane, [1, 2, 3])

    def check(result):
        starts = {}
        for lane in range(3):
            starts[lane] = sorted({entry["edge"] - entry["index"] for entry in result.lane(lane).gen_trace})
        assert 104 in starts[0] and 204 in starts[0]
        assert 134 in starts[1] and 264 in starts[1]
        assert 104 in starts[2] and 164 in starts[2] and 224 in starts[2]
        assert result.lane(0).status() & STATUS_PULSE_OVERRUN == 0
        assert result.lane(1).status() & STATUS_PULSE_OVERRUN
        assert result.lane(2).status() & STATUS_PULSE_OVERRUN
        for lane in range(3):
            for ch in (1, 2, 3):
                assert in_sync(result, lane, ch), (lane, ch)
        print("  frames issued at " + "; ".join(
            f"lane {lane}: {result.lane(lane).gen_frame_no}" for lane in range(3)))
    return scenario, check


def every_channel():
    scenario = Scenario("every_channel", "all 128 channels of every lane through sync, two swaps, frozen rings",
                        909, 2)
    rng = scenario.random
    period = 81
    first_pulse = 2
    frames_a = 18
    frames_b = 16
    plans = {}

    def frame_edge(frame):
        return frame_start_edge(first_pulse, period, frame)

    for lane in range(LANES):
        order = list(range(128))
        rng.shuffle(order)

        # calendar A: a channel of W = 0, channels of q = 14 and 15, and 72 single slots
        zero_a, q14, q15 = order[0:3]
        singles_a = order[3:75]
        slots_a = [zero_a] * 2 + [q14] * 3 + [q15] * 3 + singles_a
        # calendar B: the other 53 channels, with q = 16 and a second W = 0 channel, and 25 single
        # channels of calendar A, so that every slot of the shadow bank is written after the first swap
        q16, zero_b = order[75:77]
        singles_b = order[77:128]
        slots_b = [q16] * 2 + [zero_b] * 2 + singles_b + singles_a[47:72]
        rng.shuffle(slots_a)
        rng.shuffle(slots_b)
        # keep the q = 14 words together on lane 1, so that they take the bypass
        if lane == 1:
            slots_a = [ch for ch in slots_a if ch != q14]
            slots_a[40:40] = [q14] * 3

        rates = {
            zero_a: pack_rate(0, 5 + lane, 0, 2 * (7 + lane), 0),
            zero_b: pack_rate(0, 9 + lane, 0, 2 * (11 + lane), 0),
            q14: rate_value(3, 14 * 3 + 2, rng.randint(1, 0xFFFF)),
            q15: rate_value(3, 15 * 3 + 1, rng.randint(1, 0xFFFF)),
            q16: rate_value(2, 32, rng.randint(0x8000, 0xFFFF)),
        }
        for ch in singles_a + singles_b:
            frac = rng.choice([0, rng.randint(1, 0xFFFF)])
            rates[ch] = rate_value(1, rng.choice([5, 8, 12, 15]), frac)

        # stage the q = 14 channel with its own rate before writing the entry, which must still be allowed
        scenario.setup_write(lane, CTRL, 80 << 16 | 3)
        scenario.setup_write(lane, SEED, 0x0ACE000 + 0x1111 * lane)
        staged = rates[q14]
        scenario.setup_write(lane, GEN_STAGE_LO, staged & MASK32)
        scenario.setup_write(lane, GEN_STAGE_HI, staged >> 32)
        scenario.setup_write(lane, GEN_STAGE_CH, 0x80000000 | q14)

        # write the rates by low half, which the lane holds across the high-half writes
        groups = {}
        for ch in sorted(rates):
            groups.setdefault(rates[ch] & MASK32, []).append(ch)
        for low, members in sorted(groups.items()):
            for base in (GEN_RATE, CHK_RATE):
                scenario.setup_write(lane, base + 8 * members[0], low)
                for ch in members:
                    scenario.setup_write(lane, base + 8 * ch + 4, rates[ch] >> 32)
        for slot, ch in enumerate(slots_a):
            scenario.setup_write(lane, SHADOW_CAL + 4 * slot, 0x80 | ch)
        scenario.setup_write(lane, SWAP, 1)
        plans[lane] = {"a": singles_a + [zero_a, q14, q15], "b": singles_b + [q16, zero_b],
                       "slots_a": slots_a, "slots_b": slots_b, "q14": q14, "rates": rates,
                       "special": [zero_a, q14, q15, q16, zero_b]}

    # calendar A: Cm errors in frames 8 and 9, resyncs in 10 to 12, freezes in 13 to 15
    scenario.pulse_train(first_pulse, period, frames_a)
    for lane in range(LANES):
        scenario.write_at(frame_edge(10 + lane) + 5, lane, RESTART, 0x200 | plans[lane]["a"][70])
        scenario.write_at(frame_edge(13 + lane) + 5, lane, RING_CTRL, 1)

    # calendar B is written while the lanes wait for pulses, then swapped in
    cycle = frame_edge(frames_a) + 80 + 40
    for lane in range(LANES):
        for slot, ch in enumerate(plans[lane]["slots_b"]):
            if ch is not None:
                cycle = scenario.write_after(cycle, lane, SHADOW_CAL + 4 * slot, 0x80 | ch)
    for lane in range(LANES):
        cycle = scenario.write_after(cycle, lane, SWAP, 1)
    pulse_b = cycle + 120
    scenario.pulse_train(pulse_b, period, frames_b)

    def frame_edge_b(frame):
        return frame_start_edge(pulse_b, period, frame)

    # calendar B: Cm errors in frame 8, resyncs in 9 to 11
    for lane in range(LANES):
        scenario.write_at(frame_edge_b(9 + lane) + 5, lane, RESTART, 0x200 | plans[lane]["b"][40])
    scenario.traffic = frame_edge_b(frames_b) + 80 + 8 + 2 + SETTLE + 20

    plain = simulate(scenario)
    number_b = frames_a

    # Cm errors on the first two thirds of calendar A and half of calendar B
    for lane in range(LANES):
        channels_a = plans[lane]["a"]
        for index, ch in enumerate(channels_a[:48]):
            entry = channel_words(plain, lane, ch, 8 + index % 2)[0]
            scenario.cm_overrides[(lane, received_cycle(scenario, entry))] = entry["cm"] ^ 0x0100
        for ch in plans[lane]["b"][:26]:
            entry = channel_words(plain, lane, ch, number_b + 8)[0]
            scenario.cm_overrides[(lane, received_cycle(scenario, entry))] = entry["cm"] + 2

    # single errored words in sync: six events before each freeze, then dropped ones
    expected_bits = [{} for _ in range(LANES)]

    def mask_word(lane, entry, mask):
        scenario.masks[(lane, received_cycle(scenario, entry))] = mask
        ch = entry["channel"]
        bits = bin(mask & payload_mask(entry["bytes"])).count("1")
        expected_bits[lane][ch] = expected_bits[lane].get(ch, 0) + bits

    for lane in range(LANES):
        zero_a, q14, q15, q16, zero_b = plans[lane]["special"]
        kept = [zero_a, q14, q15] + plans[lane]["a"][50:53]
        for index, ch in enumerate(kept):
            entry = channel_words(plain, lane, ch, 7)[-1]
            mask_word(lane, entry, 1 << (127 - 3 * index) | 1 << (100 - index))
        for frame, channels in ((16, [zero_a, q14]), (17, [q15] + plans[lane]["a"][55:57])):
            for ch in channels:
                mask_word(lane, channel_words(plain, lane, ch, frame)[0], 0xF0 << 112)
        for ch in (q16, zero_b, plans[lane]["b"][30]):
            mask_word(lane, channel_words(plain, lane, ch, number_b + 12)[-1], 0x3 << 96)

    for lane in range(LANES):
        plan = plans[lane]
        for offset in (STATUS, GEN_FRAME_NO, CHK_FRAME_NO, CM_ERR_COUNT, SYNC_LOSS_COUNT, RING_CTRL, RING_PTR):
            scenario.read(lane, offset)
        for word in range(4):
            scenario.read(lane, IN_SYNC0 + 4 * word)
        for index in range(6):
            scenario.read_entry(lane, RING + 8 * index)
        for ch in plan["special"] + plan["a"][50:57] + [plan["b"][30]]:
            scenario.read_entry(lane, ERR_BITS + 8 * ch)
        for ch in plan["special"]:
            scenario.read_entry(lane, CHK_STATE + 8 * ch)
            scenario.read_entry(lane, GEN_STATE + 8 * ch)
        scenario.read(lane, GEN_STAGE_CH)
        scenario.read_entry(lane, GEN_RATE + 8 * plan["q14"])
        for slot in range(0, SLOTS, 3):
            scenario.read(lane, SHADOW_CAL + 4 * slot)
            if plan["slots_b"][slot] is not None:
                scenario.read(lane, ACTIVE_CAL + 4 * slot)

    def check(result):
        for lane in range(LANES):
            plan = plans[lane]
            model = result.lane(lane)
            assert all(model.in_sync), f"lane {lane}: channels out of sync"
            for ch in plan["a"] + plan["b"]:
                flags = [flag for _, flag in sync_changes(result, lane, ch)]
                assert flags and flags[0] == 1 and flags[-1] == 1, (lane, ch, flags)
            lost = sum(1 for ch in range(128) if 0 in [flag for _, flag in sync_changes(result, lane, ch)])
            assert model.sync_loss_count == lost == 48 + 26 + 2, (lane, model.sync_loss_count, lost)
            assert model.ring_ptr == 6 and model.ring_dropped == 8, (model.ring_ptr, model.ring_dropped)
            for ch, bits in expected_bits[lane].items():
                assert model.err_bits[ch] == bits, (lane, ch, model.err_bits[ch], bits)
            sizes = {entry["bytes"] for entry in model.gen_trace if entry["channel"] in plan["special"]}
            assert {7 + lane, 11 + lane, 14, 15, 16} <= sizes, sizes
            assert model.gen_stage_ch == plan["q14"]
        print(f"  every channel of {LANES} lanes in sync, {result.lane(0).sync_loss_count} losses a lane, "
              f"8 events dropped")
    return scenario, check, plain


def load_case(path):
    """Read a .case file back into a scenario and its expected G and R records."""
    scenario = Scenario(os.path.basename(path)[:-5], "", 0, 1)
    expected_samples = {}
    expected_reads = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind, values = fields[0], fields[1:]
            if kind == "T":
                scenario.traffic = int(values[0])
            elif kind == "D":
                scenario.delay = int(values[0])
            elif kind == "W":
                scenario.setup.append((int(values[0], 16), int(values[1], 16)))
            elif kind == "P":
                scenario.pulses.add(int(values[0]))
            elif kind == "A":
                scenario.writes.append((int(values[0]), int(values[1], 16), int(values[2], 16)))
            elif kind == "X":
                scenario.masks[(int(values[0], 16), int(values[1]))] = int(values[2], 16)
            elif kind == "C":
                scenario.cm_overrides[(int(values[0], 16), int(values[1]))] = int(values[2], 16)
            elif kind == "G":
                lane, cycle = int(values[0], 16), int(values[1])
                frame_start, valid, ch, cm, data = (int(value, 16) for value in values[2:])
                expected_samples[(lane, cycle)] = (data, ch, valid, frame_start, cm)
            elif kind == "R":
                scenario.reads.append(int(values[0], 16))
                expected_reads.append((int(values[0], 16), True, int(values[1], 16)))
            elif kind == "RE":
                scenario.reads.append(int(values[0], 16))
                expected_reads.append((int(values[0], 16), False, 0))
            else:
                raise ModelError(f"{path}: unknown record {kind}")
    return scenario, expected_samples, expected_reads


def replay_case(path):
    """Run a case file in the model from its own records and compare every G and R record."""
    scenario, expected_samples, expected_reads = load_case(path)
    result = simulate(scenario)
    samples = {}
    for lane, sampled in enumerate(result.samples()):
        for cycle, word in sampled.items():
            if cycle < scenario.traffic:
                samples[(lane, cycle)] = word
    if samples != expected_samples:
        missing = sorted(set(expected_samples) ^ set(samples))
        differ = sorted(key for key in set(samples) & set(expected_samples)
                        if samples[key] != expected_samples[key])
        raise ModelError(f"{path}: G records differ, first at {(missing + differ)[0]}")
    if result.reads != expected_reads:
        raise ModelError(f"{path}: R records differ")
    return len(samples), len(expected_reads)


BUILDERS = [trace_basic, gmp_edges, swap_resize, restart, errors, cm_error, dead_channel, frame_pulse,
            every_channel]


def main():
    parser = argparse.ArgumentParser(description="Write the Canopy-TSE test cases from the reference model.")
    parser.add_argument("names", nargs="*", help="scenarios to write (default: all)")
    parser.add_argument("--output", default=DEFAULT_OUTPUT, help="folder for the .case files")
    parser.add_argument("--quick", action="store_true", help="skip the reruns with other landings")
    parser.add_argument("--replay", action="store_true",
                        help="check the case files in the output folder against the model instead")
    options = parser.parse_args()
    if options.replay:
        for name in sorted(os.listdir(options.output)):
            if name.endswith(".case") and (not options.names or name[:-5] in options.names):
                samples, reads = replay_case(os.path.join(options.output, name))
                print(f"{name}: {samples} G records and {reads} reads match the model")
        return
    os.makedirs(options.output, exist_ok=True)

    for builder in BUILDERS:
        if options.names and builder.__name__ not in options.names:
            continue
        built = builder()
        scenario, check = built[0], built[1]
        print(f"{scenario.name}: {scenario.title}")
        scenario.check_schedule()
        result = simulate(scenario)
        check(result)
        if not options.quick:
            check_stable(scenario, result)
        path, records, size = write_case(scenario, result, options.output)
        print(f"  wrote {os.path.relpath(path)}: T {scenario.traffic}, {records} G lines, "
              f"{len(scenario.reads)} reads, {size} bytes")
    print("all cases written")


if __name__ == "__main__":
    main()
