#!/usr/bin/env python3
# Canopy-TSE test case generator

import argparse
import copy
import functools
import itertools
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tse_model import (  # noqa: E402
    LANES,
    ACTIVE_CAL, CHK_FRAME_NO, CHK_RATE, CHK_STAGE_CH, CHK_STAGE_HI, CHK_STAGE_LO,
    CHK_STATE, CM_ERR_COUNT, CTRL, ERR_BITS, ERR_BITS_CLR, GEN_FRAME_NO, GEN_RATE, GEN_STAGE_CH,
    GEN_STAGE_HI, GEN_STAGE_LO, GEN_STATE, GLOBAL_CONFIG, GLOBAL_CORE_STATUS, GLOBAL_ID,
    GLOBAL_SCRATCH, IN_SYNC0, LANE_WINDOW, MASK10, MASK31, MASK32, MASK128, RESTART, RING, RING_CTRL, RING_PTR,
    DEFERRED_READ_LIMIT, GEN_LATENCY, SEED, SHADOW_CAL, SLOTS, STATUS, STATUS_CHK_RATE_ERROR, STATUS_GEN_RATE_ERROR,
    STATUS_PULSE_OVERRUN, SWAP, SYNC_LOSS_COUNT, ZERO_SEED_STATE, HELD_WORD, Engine, Loopback, ModelError,
    pack_rate, payload_mask, prbs_jump, rate_value,
    CHK_RING_DELAY, METAL_ID_VALUE, RING_ENTRIES, RING_FREEZE, RING_TRIGGER, RING_TRIGGERED,
)

HERE = os.path.dirname(os.path.abspath(__file__))
DEFAULT_OUTPUT = os.path.join(HERE, "..", "tests", "cases")

# case folders by lane count
CASE_FOLDERS = {LANES: DEFAULT_OUTPUT, 4: os.path.join(DEFAULT_OUTPUT, "x4")}

LANDING = 40
LANDING_MIN = 5
LANDING_MAX = 60
WRITE_SPACING = 80
DRAIN = 64
SETTLE = 16
SIZE_LIMIT = 900_000
RESET_LENGTH = 40
# Accesses keep clear of a core reset until the APB side and the error counter clear have left it.
RESET_QUIET = 150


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
    def __init__(self, name, title, seed, delay, lanes=LANES, sharp=False):
        self.name = name + "_sharp" if sharp else name
        self.title = title
        self.seed = seed
        self.random = random.Random(seed)
        self.delay = delay
        self.lanes = lanes
        # The cases beyond three lanes, and the base's _sharp variants, drive every lane and take the sharper tests.
        self.sharp = sharp or lanes != LANES
        self.traffic = None
        self.setup = []
        self.pulses = set()
        self.writes = []
        self.masks = {}
        self.cm_overrides = {}
        self.reads = []
        self.live_reads = []
        self.plans = {}
        self.stall = False
        self.holds = set()
        self.resets = []
        self.metal = False
        self.pinned = set()
        self.apb_resets = []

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

    def core_reset(self, first, count=RESET_LENGTH):
        """Pull rst_n low at count traffic edges from first, and return the first edge that samples it high."""
        self.resets.append((first, count))
        return first + count

    def core_low(self):
        return {cycle for first, count in self.resets for cycle in range(first, first + count)}

    def write_at(self, cycle, lane, offset, data):
        self.writes.append((cycle, address(lane, offset), data & MASK32))

    def write_after(self, earliest, lane, offset, data):
        last = max((cycle for cycle, _, _ in self.writes), default=-WRITE_SPACING)
        cycle = max(earliest, last + WRITE_SPACING)
        self.write_at(cycle, lane, offset, data)
        return cycle

    def read_at(self, cycle, lane, offset):
        self.live_reads.append((cycle, address(lane, offset)))

    def read(self, lane, offset):
        self.reads.append(address(lane, offset))

    def read_entry(self, lane, offset):
        self.read(lane, offset)
        self.read(lane, offset + 4)

    def check_schedule(self):
        ordered = sorted([cycle for cycle, _, _ in self.writes] + [cycle for cycle, _ in self.live_reads])
        for before, after in zip(ordered, ordered[1:]):
            assert after - before >= WRITE_SPACING, \
                f"{self.name}: accesses at {before} and {after} are too close"
        assert all(cycle + LANDING_MAX < self.traffic for cycle, _ in self.live_reads)
        assert all(cycle < self.traffic for cycle in self.pulses)
        assert all(0 <= cycle < self.traffic for _, cycle in self.holds)
        assert self.stall or not self.holds
        assert all(cycle + LANDING_MAX < self.traffic for cycle, _, _ in self.writes)

        # core resets away from accesses and pulses, which the lanes would drop
        assert self.stall or self.metal or not self.resets
        if self.metal:
            metal_schedule(self)
        for first, count in self.resets:
            assert count >= 32 and first + count + RESET_QUIET < self.traffic, (first, count)
            for cycle in ordered:
                assert not first - WRITE_SPACING < cycle < first + count + RESET_QUIET, \
                    f"{self.name}: access at {cycle} meets the core reset at {first}"
            for cycle in self.pulses:
                assert not first - 2 <= cycle < first + count + 6, \
                    f"{self.name}: pulse at {cycle} meets the core reset at {first}"


class Result:
    def __init__(self, scenario, engine, loopback, reads, live):
        self.scenario = scenario
        self.engine = engine
        self.loopback = loopback
        self.reads = reads
        self.live = live

    def lane(self, index):
        return self.engine.lanes[index]

    def samples(self):
        merged = []
        for sampled, held in zip(self.loopback.sampled, self.loopback.held):
            lane = dict(sampled)
            lane.update((cycle, HELD_WORD) for cycle in held)
            merged.append(lane)
        return merged

    def read_value(self, addr):
        for read_address, ok, data in self.reads:
            if read_address == addr:
                return data if ok else None
        raise KeyError(hex(addr))


def simulate(scenario, landing=None, chk_fill=None):
    """Run the scenario in the model; landing maps an access's index (writes, then live reads) to its delay."""
    traffic = scenario.traffic
    if landing is None:
        landing = lambda index: LANDING  # noqa: E731
    engine = Engine(lanes=scenario.lanes, chk_fill=chk_fill, stall=scenario.stall, metal=scenario.metal)
    for addr, data in scenario.setup:
        if not engine.write(addr, data):
            raise ModelError(f"{scenario.name}: setup write {addr:#06x} refused")

    # accesses by landing edge, served in order
    landed = {}
    for index, (cycle, addr, data) in enumerate(sorted(scenario.writes)):
        delay = PINNED_LANDING if (cycle, addr, data) in scenario.pinned else landing(index)
        landed.setdefault(cycle + delay, []).append((cycle, addr, data))
    for index, (cycle, addr) in enumerate(sorted(scenario.live_reads), len(scenario.writes)):
        landed.setdefault(cycle + landing(index), []).append((cycle, addr, None))
    queue = []
    live = []

    loopback = Loopback(engine, scenario.delay)
    core_low = scenario.core_low()
    apb_low = {cycle for first, count in scenario.apb_resets for cycle in range(first, first + count)}
    for cycle in range(traffic + DRAIN):
        if cycle in apb_low:
            engine.apb_reset()
        in_traffic = cycle < traffic
        pulse = in_traffic and cycle in scenario.pulses
        loopback.run_edge(cycle, pulse,
                          scenario.masks if in_traffic else None,
                          scenario.cm_overrides if in_traffic else None,
                          scenario.holds if in_traffic else None,
                          core_low)
        queue += [(cycle, access) for access in landed.pop(cycle, [])]
        while queue:
            arrival, (requested, addr, data) = queue[0]
            write = data is not None
            if engine.waits(addr, write):
                if write or cycle - arrival < DEFERRED_READ_LIMIT:
                    break
                live.append((requested, addr, False, 0))
            elif write:
                if not engine.write(addr, data):
                    raise ModelError(f"{scenario.name}: write {addr:#06x} = {data:#x} at {requested} refused")
            else:
                ok, value = engine.read(addr)
                live.append((requested, addr, ok, value))
            queue.pop(0)

    # check that traffic was over, looped back and counted well before T
    last = traffic - scenario.delay - SETTLE
    for index, sampled in enumerate(loopback.sampled):
        late = [cycle for cycle in sampled if cycle >= last]
        if late:
            raise ModelError(f"{scenario.name}: lane {index} still sends at {min(late)}, T is {traffic}")
    for lane in engine.lanes:
        if lane.busy():
            raise ModelError(f"{scenario.name}: lane {lane.index} has not drained")

    if queue:
        raise ModelError(f"{scenario.name}: access at {queue[0][1][0]} still waits at the end")
    reads = []
    for addr in scenario.reads:
        ok, data = engine.read(addr)
        reads.append((addr, ok, data))
    return Result(scenario, engine, loopback, reads, live)


def check_stable(scenario, reference):
    """Repeat the run with other write landings and checker memory contents."""
    variants = [("accesses land at +5", dict(landing=lambda index: LANDING_MIN)),
                ("accesses land at +60", dict(landing=lambda index: LANDING_MAX)),
                ("accesses land at +1", dict(landing=lambda index: 1)),
                ("accesses land at +70", dict(landing=lambda index: 70))]
    for seed in (1, 2):
        spread = random.Random(scenario.seed * 100 + seed)
        offsets = [spread.randint(LANDING_MIN, LANDING_MAX) for _ in scenario.writes + scenario.live_reads]
        variants.append((f"accesses land at random offsets {seed}",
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
        if result.live != reference.live:
            raise ModelError(f"{scenario.name}: live reads change when {label}: {result.live} against {reference.live}")
        if result.reads != reference.reads:
            for want, got in zip(reference.reads, result.reads):
                if want != got:
                    raise ModelError(f"{scenario.name}: read {want[0]:#06x} gives {got[2]:#x} "
                                     f"instead of {want[2]:#x} when {label}")
        print(f"  stable when {label}")


def write_case(scenario, result, directory):
    command = "model/make_cases.py" if scenario.lanes == LANES else f"model/make_cases.py --lanes {scenario.lanes}"
    lines = [
        f"# Generated by {command}, do not edit: change the generator and run it again",
        f"# {scenario.name}: {scenario.title} (seed {scenario.seed})",
        f"T {scenario.traffic}",
        f"D {scenario.delay}",
    ]

    # Name the lane count only where it is not the base's, so that the base cases stay as released.
    if scenario.lanes != LANES:
        lines.append(f"LANES {scenario.lanes}")
    if scenario.metal:
        lines.append("REVISION metal")
    lines += [f"W {addr:x} {data:x}" for addr, data in scenario.setup]
    lines += [f"P {cycle}" for cycle in sorted(scenario.pulses)]
    lines += [f"{'AP' if (cycle, addr, data) in scenario.pinned else 'A'} {cycle} {addr:x} {data:x}"
              for cycle, addr, data in sorted(scenario.writes)]
    lines += [f"L {cycle} {addr:x} {data:x}" if ok else f"LE {cycle} {addr:x}" for cycle, addr, ok, data in result.live]
    lines += [f"X {lane:x} {cycle} {mask:032x}" for (lane, cycle), mask in sorted(scenario.masks.items())]
    lines += [f"C {lane:x} {cycle} {cm:x}" for (lane, cycle), cm in sorted(scenario.cm_overrides.items())]
    lines += [f"H {lane:x} {first} {count}" for lane, first, count in hold_runs(scenario.holds)]
    lines += [f"N {first} {count}" for first, count in scenario.resets]
    lines += [f"Q {first} {count}" for first, count in scenario.apb_resets]
    samples = result.samples()
    held = {(lane, cycle) for lane, sampled in enumerate(samples)
            for cycle, word in sampled.items() if word == HELD_WORD and cycle < scenario.traffic}
    lines += [f"V {lane:x} {first} {count}" for lane, first, count in hold_runs(held)]
    records = []
    for lane, sampled in enumerate(samples):
        for cycle, (data, ch, valid, frame_start, cm) in sampled.items():
            if cycle < scenario.traffic and (lane, cycle) not in held:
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


def hold_runs(holds):
    """Group (lane, cycle) pairs into runs of consecutive cycles of one lane."""
    runs = []
    for lane, cycle in sorted(holds):
        if runs and runs[-1][0] == lane and runs[-1][1] + runs[-1][2] == cycle:
            runs[-1][2] += 1
        else:
            runs.append([lane, cycle, 1])
    return [tuple(run) for run in runs]


# trace helpers

def frame_start_edge(first_pulse, period, frame):
    # G0 edge of slot 0 of a frame (1 is the first) under a regular pulse train
    return first_pulse + (frame - 1) * period + 2


def channel_words(result, lane, ch, frame=None):
    return [entry for entry in result.lane(lane).gen_trace
            if entry["channel"] == ch and (frame is None or entry["frame"] == frame)]


def sample_cycle(entry):
    return entry["out_edge"] + 1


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


def lanes_driven(scenario, released):
    """The lanes that a case drives: the first released of them in a released three-lane case, else every lane.

    Only the released three-lane cases leave lanes idle, so that they stay as they were released.
    """
    return list(range(scenario.lanes if scenario.sharp else released))


# scenarios

def trace_basic(lanes=LANES, sharp=False):
    scenario = Scenario("trace_basic", "every lane with mixed rates in clean loopback", 101, 3, lanes, sharp)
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

    # In the base's sharper case lane 2 also writes slot 78 last, as lane 3 does at four lanes.
    if scenario.sharp and lanes == 3:
        calendar[78] = 10
    words = calendar_words(calendar, 100)
    rates = random_rates(rng, words)
    rates[9] = (13, 0xA000)
    scenario.program_lane(2, 100, calendar, rates, seed=0x0C0FFEE)

    # Lane 3 has a frame of 150 words and writes slot 78 last, so that the swap activates an entry with no bank write
    # after its own.
    if lanes > 3:
        calendar = [None] * SLOTS
        for slot in range(0, 70, 7):
            calendar[slot] = 20
        for slot in (75, 76, 78):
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
    for lane in range(lanes):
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
        for lane in range(lanes):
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


def gmp_edges(lanes=LANES, sharp=False):
    scenario = Scenario("gmp_edges", "GMP limits: W = 1, q = 16, Cm_base + 1 = 16W, over the limit", 202, 2, lanes,
                        sharp)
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
    plans = [(calendar, rates)]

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
    plans.append((calendar, rates))

    # further lanes: the even ones as lane 0 and the odd ones as lane 1, on calendars turned by 11 slots a lane
    driven = lanes_driven(scenario, 2)
    for lane in driven[2:]:
        calendar, rates = plans[lane % 2]
        turn = 11 * lane % SLOTS
        scenario.program_lane(lane, 80, calendar[turn:] + calendar[:turn], rates, seed=0x2468ACE ^ 0x1111111 * lane)

    scenario.pulse_train(2, period, 30)
    scenario.traffic = 2 + 29 * period + 2 + 80 + 8 + 2 + SETTLE + 20

    for lane in driven:
        channels = sorted(scenario.plans[lane]["words"])
        common_reads(scenario, lane, channels)
        for ch in channels:
            scenario.read_entry(lane, GEN_STATE + 8 * ch)
            scenario.read_entry(lane, CHK_STATE + 8 * ch)

    def check(result):
        for lane_index in driven[0::2]:
            channels = sorted(scenario.plans[lane_index]["words"])
            count = check_gmp(result, lane_index, channels, range(3, 31))
            print(f"  {count} channel frames of lane {lane_index} carry exactly their Cm")
            totals, signalled, _ = gmp_frames(result, lane_index)
            assert any(signalled[(1, frame)] == 16 for frame in range(2, 30))
            assert any(signalled[(4, frame)] == 96 for frame in range(2, 30))
            assert result.lane(lane_index).status() & (STATUS_GEN_RATE_ERROR | STATUS_CHK_RATE_ERROR) == 0
        for lane_index in driven[1::2]:
            lane = result.lane(lane_index)
            assert lane.status() & STATUS_GEN_RATE_ERROR
            assert lane.status() & STATUS_CHK_RATE_ERROR
            totals, signalled, errors = gmp_frames(result, lane_index)
            assert (10, 5) in errors and totals[(10, 5)] == 16
            assert any(key[0] == 9 for key in errors)
        for lane_index in driven:
            for ch in scenario.plans[lane_index]["words"]:
                assert in_sync(result, lane_index, ch), f"lane {lane_index} channel {ch}"
                assert result.lane(lane_index).err_bits[ch] == 0
    return scenario, check


def swap_resize(lanes=LANES, sharp=False):
    scenario = Scenario("swap_resize", "live resize across a calendar swap with staged rates", 303, 3, lanes, sharp)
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

    driven = lanes_driven(scenario, 2)
    for lane in driven:
        scenario.program_lane(lane, 160, old_calendar, rates, seed=0x600D + lane)
        scenario.setup_write(lane, CHK_STAGE_LO, new_rate & MASK32)
        scenario.setup_write(lane, CHK_STAGE_HI, new_rate >> 32)

    # new calendar and staged generator rate, ahead of the swap
    cycle = frame_start_edge(first_pulse, period, 2) + 40
    for lane in driven:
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

    # Lanes 0 and 1 take their swap at frame f, and each further pair three frames after the pair before, because
    # only two swap requests fit in the landing time before a frame start.
    accept = {lane: frame_f + 3 * (lane // 2) for lane in driven}
    for lane in driven:
        swap_edge = frame_start_edge(first_pulse, period, accept[lane] - 1)
        scenario.write_at(swap_edge + (90 if lane % 2 else 10), lane, SWAP, 1)

    # the even lanes arm the checker in frame f, the odd ones one frame later
    for lane in driven:
        scenario.write_at(frame_start_edge(first_pulse, period, accept[lane] + lane % 2) + 30, lane, CHK_STAGE_CH,
                          0x80000000 | 2)

    frames = max(accept.values()) + 5

    # The sharper cases then write checker rates that meet the staged rate on the write port at a received frame
    # start, where they must wait a cycle. Each lane arms its staging in turn, and its write is issued 17 to 24 edges
    # before the frame start that takes the staging, which spans the delay of the crossing.
    attempts = []
    if scenario.sharp:
        def received_edge(frame):
            return frame_start_edge(first_pulse, period, frame) + GEN_LATENCY + 1 + scenario.delay

        for index, (offset, lane) in enumerate(itertools.product(range(-24, -16), driven)):
            frame = frames + 2 * index
            ch = 64 + index // len(driven)
            high = 0x00C00000 | index
            scenario.write_at(received_edge(frame) + 40, lane, CHK_STAGE_CH, 0x80000000 | (100 + lane))
            scenario.write_at(received_edge(frame + 1) + offset, lane, CHK_RATE + 8 * ch + 4, high)
            attempts.append((lane, ch, high))
        frames += 2 * len(attempts) + 1

    scenario.pulse_train(first_pulse, period, frames)
    scenario.traffic = first_pulse + (frames - 1) * period + 2 + 160 + 8 + 3 + SETTLE + 20

    for lane in driven:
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
        if attempts:
            scenario.read_entry(lane, CHK_RATE + 8 * (100 + lane))
        for ch in [ch for written, ch, _ in attempts if written == lane]:
            scenario.read_entry(lane, CHK_RATE + 8 * ch)

    def check(result):
        for lane, ch, high in attempts:
            assert result.lane(lane).chk_rate[ch] >> 32 == high, (lane, ch)
        for lane in driven:
            frame = accept[lane]
            count = check_gmp(result, lane, [2, 7, 9], range(3, frames + 1))
            first_new = [entry for entry in channel_words(result, lane, 2, frame + 1)]
            assert len(first_new) == new_words
            totals, signalled, _ = gmp_frames(result, lane)
            assert totals[(2, frame + 1)] == signalled[(2, frame)]
            assert signalled[(2, frame)] in (16 * new_words - 7, 16 * new_words - 6)
            assert result.lane(lane).gen_rate[2] == new_rate
            assert result.lane(lane).status() & 7 == 0
            assert result.lane(lane).err_bits[2] == 0
            assert in_sync(result, lane, 2)
            print(f"  lane {lane}: {count} channel frames carry their Cm, "
                  f"frame {frame + 1} is the first at W = {new_words}")

            # the odd lanes arm the checker a frame late, which costs one Cm error and one sync loss
            late = lane % 2
            assert result.lane(lane).cm_err_count == 3 + late
            assert result.lane(lane).sync_loss_count == late
    return scenario, check


def restart(lanes=LANES, sharp=False):
    scenario = Scenario("restart", "generator restarts of live channels at full load", 404, 3, lanes, sharp)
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

    # each lane with its own rates and seeds
    driven = lanes_driven(scenario, 1)
    lane_rates = {}
    seeds = {}
    new_rates = {}
    for lane in driven:
        lane_rates[lane] = random_rates(scenario.random, words, low=6)
        seeds[lane] = 0x2BADCAFE ^ 0x0101010 * lane
        scenario.program_lane(lane, 160, calendar, lane_rates[lane], seed=0x1D1D1D1 + 0x1111111 * lane)

        # a live rate write that changes only the fraction, which is read at the first word
        old_rate = rate_value(words[14], *lane_rates[lane][14])
        new_rates[lane] = rate_value(words[14], lane_rates[lane][14][0], 0xF00D)
        assert old_rate & MASK32 == new_rates[lane] & MASK32

    def requests(lane):
        """The lane's writes as (frame, offset, register, data), in the order of their frames."""
        seed = seeds[lane]
        low = new_rates[lane] & MASK32
        high = new_rates[lane] >> 32
        if not scenario.sharp:
            return [
                # one request taken at the next frame
                (4, 30, RESTART, 0x100 | 50),
                # two requests before the channel's next frame make one restart
                (6, 10, RESTART, 0x100 | 3), (6, 90, RESTART, 0x100 | 3),
                # two more channels in following frames
                (7, 90, RESTART, 0x100 | 11), (8, 25, RESTART, 0x100 | 12),
                # a new seed, then a restart that uses it
                (9, 40, SEED, seed), (10, 40, RESTART, 0x100 | 13),
                # the rate write
                (11, 20, GEN_RATE + 8 * 14, low), (11, 100, GEN_RATE + 8 * 14 + 4, high),
            ]

        # The sharper cases drive every lane at full load and take the same requests in five frames a lane, one lane
        # after the other, so that the case file stays within its size. The new seed lands after channel 12's restart
        # has taken the old one.
        first = 4 + 5 * lane
        return [
            (first, 10, RESTART, 0x100 | 50), (first, 90, RESTART, 0x100 | 11),
            (first + 1, 10, RESTART, 0x100 | 3), (first + 1, 90, RESTART, 0x100 | 3),
            (first + 2, 10, RESTART, 0x100 | 12), (first + 2, 90, GEN_RATE + 8 * 14, low),
            (first + 3, 20, SEED, seed), (first + 3, 100, GEN_RATE + 8 * 14 + 4, high),
            (first + 4, 40, RESTART, 0x100 | 13),
        ]

    def frame_edge(frame):
        return frame_start_edge(first_pulse, period, frame)

    taken = {}
    last_frame = 0
    for lane in driven:
        taken[lane] = {ch: [2] for ch in words}
        for frame, offset, register, data in requests(lane):
            scenario.write_at(frame_edge(frame) + offset, lane, register, data)
            if register == RESTART and frame + 1 not in taken[lane][data & 0x7F]:
                taken[lane][data & 0x7F].append(frame + 1)
            if register == SEED:
                seed_frame = frame
            last_frame = max(last_frame, frame)
        assert taken[lane][13][-1] > seed_frame + 1

    frames = last_frame + 2
    scenario.pulse_train(first_pulse, period, frames)
    scenario.traffic = first_pulse + (frames - 1) * period + 2 + 160 + 8 + 3 + SETTLE + 20

    # The sharper cases also read each ring's newest six events, which come from frames 16 and later on the last lanes.
    newest = {}
    if scenario.sharp:
        plain = simulate(scenario)
        newest = {lane: plain.lane(lane).ring_ptr for lane in driven}

    channels = sorted(words)
    for lane in driven:
        common_reads(scenario, lane, channels)
        scenario.read(lane, SEED)
        for ch in (3, 50, 11, 12, 13, 14):
            scenario.read_entry(lane, GEN_STATE + 8 * ch)
        scenario.read_entry(lane, GEN_RATE + 8 * 14)
        for index in range(6):
            scenario.read_entry(lane, RING + 8 * index)
        if lane in newest:
            for index in range(newest[lane] - 6, newest[lane]):
                scenario.read_entry(lane, RING + 8 * index)

    def check(result):
        for lane in driven:
            restarts = {}
            for entry in result.lane(lane).gen_trace:
                if entry["restart"]:
                    restarts.setdefault(entry["channel"], []).append(entry["frame"])
            assert restarts == taken[lane], (lane, restarts)
            restarted = channel_words(result, lane, 13, taken[lane][13][-1])[0]
            assert restarted["start_state"] == seeds[lane] & MASK31
            for ch in channels:
                assert in_sync(result, lane, ch), f"lane {lane} channel {ch}"
            assert result.lane(lane).sync_loss_count == 5
            for ch in (3, 50, 11, 12, 13):
                assert result.lane(lane).err_bits[ch] > 0
            assert result.lane(lane).err_bits[14] == 0
            assert result.lane(lane).gen_rate[14] == new_rates[lane]
            check_gmp(result, lane, channels, range(3, frames + 1))
            print(f"  lane {lane}: restarts taken at frames {restarts[50][1]}, {restarts[3][1]}, {restarts[11][1]}, "
                  f"{restarts[13][1]}; {result.lane(lane).ring_ptr} ring events")

        # the newest events of the last lane carry a frame number with bit 4 set
        if newest:
            ring = result.lane(driven[-1]).ring
            assert any(ring[index] >> 32 & 0x10 for index in range(newest[driven[-1]] - 6, newest[driven[-1]]))
    return scenario, check


def errors(lanes=LANES, sharp=False):
    scenario = Scenario("errors", "injected errors, sync loss and regain, event ring", 505, 4, lanes, sharp)
    period = 161
    first_pulse = 2

    # The even lanes run lane 0's plan and the odd ones lane 1's, each pair one frame after the pair before.
    driven = lanes_driven(scenario, 2)
    shift = {lane: lane // 2 for lane in driven}
    for lane in driven:
        if lane % 2 == 0:
            # lane 0: a run of consecutive words, a 16-byte channel, a channel with stuff bytes
            calendar = [None] * SLOTS
            for slot in range(16):
                calendar[slot] = 12
            for slot in range(20, 80, 10):
                calendar[slot] = 20
            for slot in (25, 45, 65):
                calendar[slot] = 21
            rates = {12: (32 * 14 + 5, 0x3000), 20: (12 * 16, 0), 21: (6 * 9 + 2, 0x3000)}
            scenario.program_lane(lane, 160, calendar, rates, seed=0x0E0E0E0 + 0x1010101 * lane)
        else:
            # lane 1: one channel in every slot, errors in every other word fill the ring
            calendar = [30] * SLOTS
            scenario.program_lane(lane, 160, calendar, {30: (160 * 12 + 17, 0x7777)},
                                  seed=0x3030303 + 0x1010101 * (lane - 1))

    frames = 12 + shift[driven[-1]]
    scenario.pulse_train(first_pulse, period, frames)
    scenario.traffic = first_pulse + (frames - 1) * period + 2 + 160 + 8 + 4 + SETTLE + 20

    def frame_edge(frame):
        return frame_start_edge(first_pulse, period, frame)

    for lane in driven[0::2]:
        scenario.write_at(frame_edge(6 + shift[lane]) + 60, lane, RING_CTRL, 1)
        scenario.write_at(frame_edge(8 + shift[lane]) + 60, lane, RING_PTR, 0)
        scenario.write_at(frame_edge(10 + shift[lane]) + 60, lane, RING_CTRL, 0)

    # run the generator first, because the masks depend on its words
    plain = simulate(scenario)
    expected_bits = {lane: {12: 0, 20: 0, 21: 0} for lane in driven[0::2]}

    for lane in driven[0::2]:
        def mask_word(entry, mask, counted=True, lane=lane):
            scenario.masks[(lane, received_cycle(scenario, entry))] = mask
            if counted:
                expected_bits[lane][entry["channel"]] += bin(mask & payload_mask(entry["bytes"])).count("1")

        def words_of(ch, frame, lane=lane):
            return channel_words(plain, lane, ch, frame + shift[lane])

        ch20 = words_of(20, 4)
        mask_word(ch20[1], 1 << (127 - 5))
        mask_word(ch20[3], 0xFF << 120 | 1 << 64)
        mask_word(ch20[5], MASK128)
        ch21 = words_of(21, 4)
        assert all(entry["bytes"] < 12 for entry in ch21)
        mask_word(ch21[0], 0xFF)
        mask_word(ch21[2], 0xFFFFFFFF << 32)

        # eight errored words lose sync, two more still count, four clean words regain it
        ch12 = words_of(12, 5)
        for index in range(10):
            mask_word(ch12[index], 1 << (127 - 8 * index) | 1 << (120 - index))
        mask_word(ch12[15], 0x80 << 120, counted=False)

        # events dropped while the ring is frozen, and after the count was cleared
        for frame, indexes in ((7, (1, 4, 7)), (9, (2, 9)), (11, (3,))):
            words = words_of(20, frame)
            for index in indexes:
                mask_word(words[index], 0x3 << 100, counted=True)

    # lane 1: an errored word followed by a clean one, many times over
    for lane in driven[1::2]:
        ring_frames = [frame + shift[lane] for frame in (4, 5, 6, 7)]
        ring_words = [entry for entry in plain.lane(lane).gen_trace if entry["frame"] in ring_frames]
        for index, entry in enumerate(ring_words[:600]):
            if index % 2 == 0 and entry["bytes"]:
                scenario.masks[(lane, received_cycle(scenario, entry))] = 1 << (127 - index % (8 * entry["bytes"]))

    for lane in driven:
        if lane % 2 == 0:
            common_reads(scenario, lane, [12, 21])
            scenario.read(lane, RING_CTRL)
            for index in range(15):
                scenario.read_entry(lane, RING + 8 * index)
            # read and clear, then read again
            scenario.read_entry(lane, ERR_BITS_CLR + 8 * 20)
            scenario.read_entry(lane, ERR_BITS + 8 * 20)
            scenario.read_entry(lane, ERR_BITS_CLR + 8 * 20)
        else:
            common_reads(scenario, lane, [30])
            for index in (0, 1, 88, 89, 90, 254, 255):
                scenario.read_entry(lane, RING + 8 * index)
            scenario.read_entry(lane, ERR_BITS_CLR + 8 * 30)
            scenario.read(lane, ERR_BITS + 8 * 30)

    def check(result):
        for lane_index in driven[0::2]:
            lane = result.lane(lane_index)
            assert lane.sync_loss_count == 1
            changes = sync_changes(result, lane_index, 12)
            assert len(changes) >= 3 and changes[-2][1] == 0 and changes[-1][1] == 1, changes
            counted = {}
            for entry in lane.chk_trace:
                if entry["counted"]:
                    counted[entry["channel"]] = counted.get(entry["channel"], 0) + entry["errors"]
            for ch, bits in expected_bits[lane_index].items():
                assert counted.get(ch, 0) == bits, (lane_index, ch, counted.get(ch, 0), bits)
            assert result.read_value(address(lane_index, ERR_BITS + 8 * 12)) == expected_bits[lane_index][12]
            assert lane.ring_dropped == 2
            for ch in (12, 20, 21):
                assert in_sync(result, lane_index, ch)
            print(f"  lane {lane_index} counted {expected_bits[lane_index]} errored bits, ring at {lane.ring_ptr}")
        for lane_index in driven[1::2]:
            assert result.lane(lane_index).ring_wrapped == 1
            assert in_sync(result, lane_index, 30)
            print(f"  lane {lane_index} ring at {result.lane(lane_index).ring_ptr}, wrapped")
    return scenario, check, plain


def cm_error(lanes=LANES, sharp=False):
    scenario = Scenario("cm_error", "a corrupted received Cm at a channel's first word", 606, 2, lanes, sharp)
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

    # the even lanes as lane 0, with the checker off at first, and the odd ones as lane 1
    driven = lanes_driven(scenario, 2)
    seeds = {0: 0x3C3C3C3, 1: 0x4D4D4D4, 2: 0x5E5E5E5, 3: 0x6F6F6F6}
    for lane in driven:
        scenario.program_lane(lane, 80, calendar, rates, seed=seeds[lane], chk=lane % 2 == 1)

    # Lane 0 starts checking at the frame after the first traffic frame, and lane 2 one frame later, since its
    # write comes after lane 0's.
    frame_two = frame_start_edge(first_pulse, period, 2) + 8 + 2
    for lane in driven[0::2]:
        scenario.write_at(frame_two + 10 + 40 * lane, lane, CTRL, 80 << 16 | 3)

    frames = 10
    scenario.pulse_train(first_pulse, period, frames)
    scenario.traffic = first_pulse + (frames - 1) * period + 2 + 80 + 8 + 2 + SETTLE + 20
    plain = simulate(scenario)

    def override(lane, ch, frame, index, cm):
        entry = channel_words(plain, lane, ch, frame)[index]
        scenario.cm_overrides[(lane, received_cycle(scenario, entry))] = cm

    for lane in driven[0::2]:
        override(lane, 30, 5, 0, rates[30][0] + 5)
        override(lane, 32, 6, 3, 0x1234)
    for lane in driven[1::2]:
        override(lane, 30, 6, 0, rates[30][0] - 1)
    # an idle word's Cm is never read
    idle = frame_start_edge(first_pulse, period, 7) + 8 + 1 + 2
    for lane in driven[0::2]:
        scenario.cm_overrides[(lane, idle)] = 0xFFFF

    # skip CHK_FRAME_NO of the even lanes, whose count before the checker starts is not defined
    for lane in driven:
        common_reads(scenario, lane, [30, 31, 32], frame_count=lane % 2 == 1)
        scenario.read_entry(lane, CHK_STATE + 8 * 30)

    def check(result):
        for index in driven[0::2]:
            lane = result.lane(index)
            assert lane.cm_err_count == 1
            assert lane.sync_loss_count == 1
            assert all(lane.err_bits[ch] == 0 for ch in (30, 31, 32))
            changes = sync_changes(result, index, 30)
            assert [flag for _, flag in changes] == [1, 0, 1], changes
            loss, regain = changes[1][0], changes[2][0]
            frame_length = period
            assert regain - loss < 2 * frame_length
            print(f"  lane {index} lost channel 30 at edge {loss} and regained it at {regain}")
        for index in driven[1::2]:
            assert result.lane(index).cm_err_count == 4
            assert result.lane(index).sync_loss_count == 1
        for index in driven:
            for ch in (30, 31, 32):
                assert in_sync(result, index, ch)
    return scenario, check, plain


def dead_channel(lanes=LANES, sharp=False):
    scenario = Scenario("dead_channel", "constant received payload never enters sync, seed 0", 707, 2, lanes, sharp)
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

    # Lane 2 takes lane 0's constant payloads on another sequence, and lane 3 writes a SEED of bit 31 alone,
    # which reads as 0 and so starts as lanes 0 and 1.
    driven = lanes_driven(scenario, 2)
    dead = driven[0::2]
    for lane in driven[2:]:
        scenario.program_lane(lane, 80, calendar, rates, seed=0x0DEAD00 if lane % 2 == 0 else 0x80000000)

    frames = 12
    scenario.pulse_train(first_pulse, period, frames)
    scenario.traffic = first_pulse + (frames - 1) * period + 2 + 80 + 8 + 2 + SETTLE + 20
    plain = simulate(scenario)

    for lane in dead:
        samples = plain.samples()[lane]
        for entry in plain.lane(lane).gen_trace:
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
                scenario.masks[(lane, received_cycle(scenario, entry))] = mask

    for lane in driven:
        common_reads(scenario, lane, [40, 41, 42, 44, 45])
        for ch in (40, 41, 44):
            scenario.read_entry(lane, CHK_STATE + 8 * ch)
        scenario.read(lane, SEED)

    def check(result):
        for index in dead:
            lane = result.lane(index)
            for ch in (40, 41):
                assert not sync_changes(result, index, ch)
                assert lane.err_bits[ch] == 0
            assert in_sync(result, index, 42)
            assert [flag for _, flag in sync_changes(result, index, 44)] == [1, 0]
            assert [flag for _, flag in sync_changes(result, index, 45)] == [1, 0]
            assert lane.sync_loss_count == 2
            print(f"  lane {index}: channels 40 and 41 never in sync, 44 and 45 lost; "
                  f"error bits of 44: {lane.err_bits[44]}")
        first = channel_words(result, 0, 40, 2)[0]
        assert first["start_state"] == ZERO_SEED_STATE
        for index in driven[1::2]:
            assert result.samples()[index] == result.samples()[0]
            assert all(in_sync(result, index, ch) for ch in rates)
    return scenario, check, plain


def frame_pulse(lanes=LANES, sharp=False):
    scenario = Scenario("frame_pulse", "pending, overrun and missing frame pulses", 808, 2, lanes, sharp)
    calendar = [None] * SLOTS
    calendar[0] = 1
    calendar[1] = 1
    calendar[50] = 2
    for slot in range(10, 20):
        calendar[slot] = 3
    per_word = {1: (10, 0x4000), 2: (5, 0x8000), 3: (13, 0x1000)}
    driven = lanes_driven(scenario, 3)
    lengths = (100, 130, 60, 80)[:len(driven)]
    for lane, length in enumerate(lengths):
        words = calendar_words(calendar, length)
        lane_rates = {ch: (per_word[ch][0] * words[ch] + words[ch] // 3, per_word[ch][1]) for ch in words}
        scenario.program_lane(lane, length, calendar, lane_rates, seed=0x1111111 * (lane + 1))

    # In the sharper cases the setup only enables the lanes, so that two pulses reach them a few hundred edges after
    # the core reset, where a frame control that its reset left busy would still hold off a frame. The lanes send idle
    # frames, take the rest of their setup during traffic, and then the released pulses follow.
    shift = 0
    if scenario.sharp:
        later = [(addr, data) for addr, data in scenario.setup if addr % LANE_WINDOW != CTRL]
        scenario.setup = [(addr, data) for addr, data in scenario.setup if addr % LANE_WINDOW == CTRL]
        scenario.pulse_train(2, 150, 2)
        cycle = 400
        for addr, data in later:
            cycle = scenario.write_after(cycle, addr // LANE_WINDOW, addr % LANE_WINDOW, data)
        shift = cycle + 200

    # back to back, early, doubled, then missing pulses
    pulses = [2, 102, 150, 170, 700, 900, 1100, 1300, 1310, 1320, 1500, 1700, 1900, 2100]
    scenario.pulses.update(shift + pulse for pulse in pulses)
    scenario.write_at(shift + 1400, 0, STATUS, STATUS_PULSE_OVERRUN)

    # lane 3 clears its overrun of the doubled pulses too
    if 3 in driven:
        scenario.write_at(shift + 1480, 3, STATUS, STATUS_PULSE_OVERRUN)
    scenario.traffic = shift + 2100 + 2 + 130 + 8 + 2 + SETTLE + 20

    for lane in driven:
        common_reads(scenario, lane, [1, 2, 3])

    def check(result):
        starts = {}
        for lane in driven:
            starts[lane] = sorted({entry["edge"] - entry["index"] - shift for entry in result.lane(lane).gen_trace})
        assert 104 in starts[0] and 204 in starts[0]
        assert 134 in starts[1] and 264 in starts[1]
        assert 104 in starts[2] and 164 in starts[2] and 224 in starts[2]
        assert result.lane(0).status() & STATUS_PULSE_OVERRUN == 0
        assert result.lane(1).status() & STATUS_PULSE_OVERRUN
        assert result.lane(2).status() & STATUS_PULSE_OVERRUN
        if 3 in driven:
            assert 104 in starts[3] and 184 in starts[3] and 1302 in starts[3] and 1382 in starts[3]
            assert result.lane(3).status() & STATUS_PULSE_OVERRUN == 0
        for lane in driven:
            for ch in (1, 2, 3):
                assert in_sync(result, lane, ch), (lane, ch)
        print("  frames issued at " + "; ".join(
            f"lane {lane}: {result.lane(lane).gen_frame_no}" for lane in driven))
    return scenario, check


def every_channel(lanes=LANES, sharp=False):
    scenario = Scenario("every_channel", "all 128 channels of every lane through sync, two swaps, frozen rings",
                        909, 2, lanes, sharp)
    rng = scenario.random
    period = 81
    first_pulse = 2

    # calendar A: Cm errors in frames 8 and 9, then a frame for each resync of each lane and one for each lane's freeze
    resyncs = 2 if scenario.sharp else 1
    resync_a = 10
    freeze_a = resync_a + resyncs * lanes
    masked_a = freeze_a + lanes
    frames_a = masked_a + 2
    frames_b = 16
    plans = {}

    def frame_edge(frame):
        return frame_start_edge(first_pulse, period, frame)

    for lane in range(lanes):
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

    def resync_channels(plan):
        """The channels of calendar A that a lane resyncs."""
        if not scenario.sharp:
            return [plan["a"][70]]

        # The sharper cases take two channels whose neighbours one bit away lie outside calendar A, with their sync
        # flags still clear, for as many channel bits as they can, so that a resync that looks up another channel's
        # flag shows in the sync loss count.
        outside = set(range(128)) - set(plan["a"])
        chosen = []
        missing = set(range(7))
        for _ in range(resyncs):
            candidates = [ch for ch in plan["a"][57:75] if ch not in chosen]
            best = max(candidates, key=lambda ch: (len({bit for bit in missing if ch ^ 1 << bit in outside}), -ch))
            chosen.append(best)
            missing -= {bit for bit in range(7) if best ^ 1 << bit in outside}
        return chosen

    scenario.pulse_train(first_pulse, period, frames_a)
    for lane in range(lanes):
        for index, ch in enumerate(resync_channels(plans[lane])):
            scenario.write_at(frame_edge(resync_a + resyncs * lane + index) + 5, lane, RESTART, 0x200 | ch)
        scenario.write_at(frame_edge(freeze_a + lane) + 5, lane, RING_CTRL, 1)

    # calendar B is written while the lanes wait for pulses, then swapped in
    cycle = frame_edge(frames_a) + 80 + 40
    for lane in range(lanes):
        for slot, ch in enumerate(plans[lane]["slots_b"]):
            if ch is not None:
                cycle = scenario.write_after(cycle, lane, SHADOW_CAL + 4 * slot, 0x80 | ch)
    for lane in range(lanes):
        cycle = scenario.write_after(cycle, lane, SWAP, 1)
    pulse_b = cycle + 120
    scenario.pulse_train(pulse_b, period, frames_b)

    def frame_edge_b(frame):
        return frame_start_edge(pulse_b, period, frame)

    # calendar B: Cm errors in frame 8, resyncs from frame 9 on, one frame a lane
    for lane in range(lanes):
        scenario.write_at(frame_edge_b(9 + lane) + 5, lane, RESTART, 0x200 | plans[lane]["b"][40])
    scenario.traffic = frame_edge_b(frames_b) + 80 + 8 + 2 + SETTLE + 20

    plain = simulate(scenario)
    number_b = frames_a

    # Cm errors on the first two thirds of calendar A and half of calendar B
    for lane in range(lanes):
        channels_a = plans[lane]["a"]
        for index, ch in enumerate(channels_a[:48]):
            entry = channel_words(plain, lane, ch, 8 + index % 2)[0]
            scenario.cm_overrides[(lane, received_cycle(scenario, entry))] = entry["cm"] ^ 0x0100
        for ch in plans[lane]["b"][:26]:
            entry = channel_words(plain, lane, ch, number_b + 8)[0]
            scenario.cm_overrides[(lane, received_cycle(scenario, entry))] = entry["cm"] + 2

    # single errored words in sync: six events before each freeze, then dropped ones
    expected_bits = [{} for _ in range(lanes)]

    def mask_word(lane, entry, mask):
        scenario.masks[(lane, received_cycle(scenario, entry))] = mask
        ch = entry["channel"]
        bits = bin(mask & payload_mask(entry["bytes"])).count("1")
        expected_bits[lane][ch] = expected_bits[lane].get(ch, 0) + bits

    for lane in range(lanes):
        zero_a, q14, q15, q16, zero_b = plans[lane]["special"]
        kept = [zero_a, q14, q15] + plans[lane]["a"][50:53]
        for index, ch in enumerate(kept):
            entry = channel_words(plain, lane, ch, 7)[-1]
            mask_word(lane, entry, 1 << (127 - 3 * index) | 1 << (100 - index))
        for frame, channels in ((masked_a, [zero_a, q14]), (masked_a + 1, [q15] + plans[lane]["a"][55:57])):
            for ch in channels:
                mask_word(lane, channel_words(plain, lane, ch, frame)[0], 0xF0 << 112)
        for ch in (q16, zero_b, plans[lane]["b"][30]):
            mask_word(lane, channel_words(plain, lane, ch, number_b + 12)[-1], 0x3 << 96)

    for lane in range(lanes):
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
        for lane in range(lanes):
            plan = plans[lane]
            model = result.lane(lane)
            assert all(model.in_sync), f"lane {lane}: channels out of sync"
            for ch in plan["a"] + plan["b"]:
                flags = [flag for _, flag in sync_changes(result, lane, ch)]
                assert flags and flags[0] == 1 and flags[-1] == 1, (lane, ch, flags)
            lost = sum(1 for ch in range(128) if 0 in [flag for _, flag in sync_changes(result, lane, ch)])
            assert model.sync_loss_count == lost == 48 + 26 + resyncs + 1, (lane, model.sync_loss_count, lost)
            assert model.ring_ptr == 6 and model.ring_dropped == 8, (model.ring_ptr, model.ring_dropped)
            for ch, bits in expected_bits[lane].items():
                assert model.err_bits[ch] == bits, (lane, ch, model.err_bits[ch], bits)
            sizes = {entry["bytes"] for entry in model.gen_trace if entry["channel"] in plan["special"]}
            assert {7 + lane, 11 + lane, 14, 15, 16} <= sizes, sizes
            assert model.gen_stage_ch == plan["q14"]
        print(f"  every channel of {lanes} lanes in sync, {result.lane(0).sync_loss_count} losses a lane, "
              f"8 events dropped")
    return scenario, check, plain


def resync_bits():
    scenario = Scenario("resync_bits", "resyncs of channels 127 and 0, whose neighbours one bit away stay idle", 910, 2)
    period = 81
    first_pulse = 2

    # Channels 127 and 0 run with others that differ from both in at least two bits, so that a resync whose flag
    # lookup takes a channel one bit away finds a flag that never rose and counts no loss.
    neighbours = {ch ^ 1 << bit for ch in (0, 127) for bit in range(7)}
    others = [ch for ch in range(1, 127) if ch not in neighbours]
    for lane in range(LANES):
        chosen = scenario.random.sample(others, 6)
        calendar = [None] * SLOTS
        for slot in range(0, 8):
            calendar[slot] = 127
        for slot in range(40, 46):
            calendar[slot] = 0
        for index, ch in enumerate(chosen):
            for slot in range(10 + 5 * index, 13 + 5 * index):
                calendar[slot] = ch
        words = calendar_words(calendar, 80)
        scenario.program_lane(lane, 80, calendar, random_rates(scenario.random, words), seed=0x3A3A3A3 + lane)

    # one resync a frame, channel 127 and then channel 0 of each lane in turn
    frames = 4 + 2 * LANES + 3
    scenario.pulse_train(first_pulse, period, frames)
    for lane in range(LANES):
        for index, ch in enumerate((127, 0)):
            scenario.write_at(frame_start_edge(first_pulse, period, 4 + 2 * lane + index) + 5, lane, RESTART,
                              0x200 | ch)
    scenario.traffic = frame_start_edge(first_pulse, period, frames) + 80 + 8 + 2 + SETTLE + 20

    for lane in range(LANES):
        channels = sorted(scenario.plans[lane]["words"])
        common_reads(scenario, lane, channels)
        for ch in (0, 127):
            scenario.read_entry(lane, CHK_STATE + 8 * ch)

    def check(result):
        for lane in range(LANES):
            model = result.lane(lane)
            for ch in (0, 127):
                assert [flag for _, flag in sync_changes(result, lane, ch)] == [1, 0, 1], (lane, ch)
            assert model.sync_loss_count == 2, (lane, model.sync_loss_count)
            assert all(model.in_sync[ch] for ch in scenario.plans[lane]["words"]), lane
            assert not any(model.in_sync[ch] for ch in neighbours), lane
        print(f"  channels 127 and 0 of {LANES} lanes resynced and regained, 2 losses a lane")
    return scenario, check


# stall revision

def hold_edges(scenario, lane, edge, count=1):
    """Hold the lane at the given edge and the count - 1 edges after it."""
    for held in range(edge, edge + count):
        scenario.holds.add((lane, held - 1))


def without_holds(scenario):
    plain = copy.copy(scenario)
    plain.holds = set()
    return plain


def port_words(result, lane):
    return [word for _, word in sorted(result.loopback.sampled[lane].items())]


def word_entry(result, lane, frame, index):
    for entry in result.lane(lane).gen_trace:
        if entry["frame"] == frame and entry["index"] == index:
            return entry
    raise KeyError((lane, frame, index))


def first_word(result, lane, ch, frame):
    return channel_words(result, lane, ch, frame)[0]


def frame_edges(result, lane):
    return list(result.lane(lane).frame_trace)


def event_position(entry):
    return (entry >> 16) & MASK10


def check_words_kept(result, plain, lanes):
    for lane in lanes:
        assert port_words(result, lane) == port_words(plain, lane), f"lane {lane}: holds changed the words"


def check_checkers_clean(scenario, result, lanes, masked=()):
    for lane in lanes:
        for ch in scenario.plans[lane]["words"]:
            assert in_sync(result, lane, ch), f"lane {lane} channel {ch} not in sync"
            if (lane, ch) not in masked:
                assert result.lane(lane).err_bits[ch] == 0, (lane, ch)
        assert result.lane(lane).sync_loss_count == 0, lane


def held_cycles(result, lane, first, last):
    sampled = result.loopback.sampled[lane]
    return sum(1 for cycle in range(first, last) if cycle not in sampled)


def mixed_calendar():
    calendar = [None] * SLOTS
    for slot in list(range(0, 4)) + list(range(40, 44)):
        calendar[slot] = 5
    for slot in (10, 30, 50):
        calendar[slot] = 100
    for slot in (20, 21):
        calendar[slot] = 33
    for slot in range(60, 80):
        calendar[slot] = 17
    return calendar


def full_calendar():
    channels = [1, 2, 3, 64, 65, 90, 127, 0]
    return [channels[(slot // 2) % len(channels)] for slot in range(SLOTS)]


def sparse_calendar():
    calendar = [None] * SLOTS
    calendar[50] = 9
    calendar[5] = 10
    calendar[15] = 10
    for slot in range(30, 40):
        calendar[slot] = 11
    return calendar


def restart_calendar():
    calendar = [None] * SLOTS
    for slot in range(8):
        calendar[slot] = 3
    for slot in range(8, 80, 10):
        calendar[slot] = 50
    others = [11, 12, 13, 14]
    free = [slot for slot in range(SLOTS) if calendar[slot] is None]
    for index, slot in enumerate(free):
        calendar[slot] = others[(index // 4) % len(others)]
    return calendar


def program_stall_lanes(scenario, frame_lengths, calendars, seeds):
    for lane, (length, calendar, seed) in enumerate(zip(frame_lengths, calendars, seeds)):
        words = calendar_words(calendar, length)
        scenario.program_lane(lane, length, calendar, random_rates(scenario.random, words), seed=seed)


def stall_reads(scenario, lanes, state_channels=2):
    for lane in lanes:
        channels = sorted(scenario.plans[lane]["words"])
        common_reads(scenario, lane, channels)
        for ch in channels[:state_channels]:
            scenario.read_entry(lane, GEN_STATE + 8 * ch)


def stall_mid_frame():
    scenario = Scenario("stall_mid_frame", "one held edge in mid-frame on each lane", 1101, 3)
    scenario.stall = True
    period = 161
    program_stall_lanes(scenario, (160, 160, 160), (mixed_calendar(), full_calendar(), sparse_calendar()),
                        (0x1234567, 0x5A5A5A5, 0x0C0FFEE))
    frames = 8
    scenario.pulse_train(2, period, frames)
    scenario.traffic = 2 + (frames - 1) * period + 2 + 160 + 8 + 3 + SETTLE + 20
    plain = simulate(scenario)

    # lane 0 at word 70's issue, lane 1 with word 101 in G3, lane 2 in front of word 34 at the ports
    hold_edges(scenario, 0, word_entry(plain, 0, 4, 70)["edge"])
    hold_edges(scenario, 1, word_entry(plain, 1, 5, 101)["edge"] + 3)
    hold_edges(scenario, 2, word_entry(plain, 2, 6, 34)["out_edge"])

    # an errored word after the hold, whose event position counts the held cycle
    held = simulate(scenario)
    marked = word_entry(held, 0, 4, 75)
    scenario.masks[(0, received_cycle(scenario, marked))] = 1 << 120

    stall_reads(scenario, range(3))
    scenario.read_entry(0, RING)

    def check(result):
        reference = simulate(without_holds(scenario))
        check_words_kept(result, reference, range(3))
        for lane in range(3):
            assert frame_edges(result, lane) == frame_edges(reference, lane), lane
        check_checkers_clean(scenario, result, range(3), masked={(0, 17)})
        assert result.lane(0).err_bits[17] == 1
        assert event_position(result.lane(0).ring[0]) == 76
        entry = word_entry(result, 2, 6, 34)
        assert entry["out_edge"] == word_entry(reference, 2, 6, 34)["out_edge"] + 1
        print("  one held cycle a lane, frames on their pulses, event at word position 76")
    return scenario, check


def stall_consecutive():
    scenario = Scenario("stall_consecutive", "runs of held edges up to every spare cycle of a frame", 1102, 2)
    scenario.stall = True
    period = 180
    program_stall_lanes(scenario, (160, 160, 160), (mixed_calendar(), full_calendar(), mixed_calendar()),
                        (0x2222222, 0x3333333, 0x4444444))
    frames = 8
    scenario.pulse_train(2, period, frames)
    scenario.traffic = 2 + (frames - 1) * period + 2 + 160 + 8 + 2 + SETTLE + 20
    plain = simulate(scenario)

    # lane 0: runs of 2, 3 and 5; lane 1: all 20 spare cycles at once
    for frame, index, count in ((3, 30, 2), (4, 90, 3), (5, 150, 5)):
        hold_edges(scenario, 0, word_entry(plain, 0, frame, index)["edge"], count)
    hold_edges(scenario, 1, word_entry(plain, 1, 4, 100)["edge"], 20)

    # lane 2: every other edge for 30 edges, then 19 in a row in front of the ports
    start = word_entry(plain, 2, 4, 40)["edge"]
    for edge in range(start, start + 30, 2):
        hold_edges(scenario, 2, edge)
    hold_edges(scenario, 2, word_entry(plain, 2, 6, 62)["out_edge"], 19)

    held = simulate(scenario)
    marked = word_entry(held, 1, 4, 120)
    scenario.masks[(1, received_cycle(scenario, marked))] = 0x3 << 100
    stall_reads(scenario, range(3))
    scenario.read_entry(1, RING)

    def check(result):
        reference = simulate(without_holds(scenario))
        check_words_kept(result, reference, range(3))
        for lane in range(3):
            assert frame_edges(result, lane) == frame_edges(reference, lane), lane
        ch = marked["channel"]
        check_checkers_clean(scenario, result, range(3), masked={(1, ch)})
        assert result.lane(1).err_bits[ch] == 2
        assert event_position(result.lane(1).ring[0]) == 140
        gap = held_cycles(result, 1, sample_cycle(word_entry(result, 1, 4, 92)),
                          sample_cycle(word_entry(result, 1, 4, 93)))
        assert gap == 20, gap
        print(f"  {len(scenario.holds)} held edges, frames on their pulses, 20 held cycles in a row on lane 1")
    return scenario, check


def stall_frame_edges():
    scenario = Scenario("stall_frame_edges", "held edges at the first and the last word of a frame", 1103, 2)
    scenario.stall = True
    period = 82
    program_stall_lanes(scenario, (80, 80, 82), (mixed_calendar(), full_calendar(), full_calendar()),
                        (0x1357913, 0x2468024, 0x0BEEF00))
    frames = 9
    scenario.pulse_train(2, period, frames)
    scenario.traffic = 2 + (frames - 1) * period + 2 + 82 + 8 + 2 + SETTLE + 20
    plain = simulate(scenario)

    # lane 0 at the issue side: word 0 issued late, word 0 waiting in G0, the last word, the edge after it
    hold_edges(scenario, 0, word_entry(plain, 0, 3, 0)["edge"])
    hold_edges(scenario, 0, word_entry(plain, 0, 4, 0)["edge"] + 1)
    hold_edges(scenario, 0, word_entry(plain, 0, 5, 79)["edge"])
    hold_edges(scenario, 0, word_entry(plain, 0, 6, 79)["edge"] + 1)

    # lane 1 at the ports: a held cycle in front of and behind the first and the last word
    hold_edges(scenario, 1, word_entry(plain, 1, 3, 0)["out_edge"])
    hold_edges(scenario, 1, word_entry(plain, 1, 4, 0)["out_edge"] + 1)
    hold_edges(scenario, 1, word_entry(plain, 1, 5, 79)["out_edge"])
    hold_edges(scenario, 1, word_entry(plain, 1, 6, 79)["out_edge"] + 1)

    # lane 2 sends back to back, so each hold makes every later frame one edge later
    hold_edges(scenario, 2, word_entry(plain, 2, 3, 0)["edge"])
    held = simulate(scenario)
    hold_edges(scenario, 2, word_entry(held, 2, 5, 81)["edge"])
    held = simulate(scenario)
    hold_edges(scenario, 2, word_entry(held, 2, 7, 0)["out_edge"])

    stall_reads(scenario, range(3))

    def check(result):
        reference = simulate(without_holds(scenario))
        check_words_kept(result, reference, range(3))
        late = [edge - base for edge, base in zip(frame_edges(result, 0), frame_edges(reference, 0))]
        assert late[2] == 1 and late.count(0) == len(late) - 1, late
        assert frame_edges(result, 1) == frame_edges(reference, 1)
        late = [edge - base for edge, base in zip(frame_edges(result, 2), frame_edges(reference, 2))]
        assert late == [0, 0, 1, 1, 1, 2, 2, 3, 3], late
        first = word_entry(result, 1, 3, 0)
        assert first["out_edge"] == word_entry(reference, 1, 3, 0)["out_edge"] + 1
        assert result.loopback.sampled[1][sample_cycle(first)][3] == 1
        check_checkers_clean(scenario, result, range(3))
        print(f"  lane 2 frames late by {late}")
    return scenario, check


def stall_spare():
    scenario = Scenario("stall_spare", "held edges that use every spare cycle of a frame and one more", 1104, 2)
    scenario.stall = True
    period = 164
    program_stall_lanes(scenario, (160, 163, 163), (mixed_calendar(), full_calendar(), mixed_calendar()),
                        (0x5555AAA, 0x0F0F0F0, 0x7654321))
    frames = 11
    scenario.pulse_train(2, period, frames)
    scenario.traffic = 2 + (frames - 1) * period + 2 + 163 + 8 + 2 + SETTLE + 20
    plain = simulate(scenario)

    # lane 0: four held edges in frame 3, five in frame 5, and the four idle edges after frame 8
    for index in (10, 50, 90, 130):
        hold_edges(scenario, 0, word_entry(plain, 0, 3, index)["edge"])
    for index in (10, 40, 70, 100, 130):
        hold_edges(scenario, 0, word_entry(plain, 0, 5, index)["edge"])
    hold_edges(scenario, 0, word_entry(plain, 0, 8, 159)["edge"] + 1, 4)

    # lane 2: two held edges with one spare cycle, as in the specification's example
    hold_edges(scenario, 2, word_entry(plain, 2, 3, 20)["edge"])
    hold_edges(scenario, 2, word_entry(plain, 2, 3, 120)["edge"])

    # lane 1: a hold longer than a frame period, which drops a pulse
    hold_edges(scenario, 1, word_entry(plain, 1, 4, 20)["edge"], 170)
    stall_reads(scenario, range(3))

    def check(result):
        reference = simulate(without_holds(scenario))
        check_words_kept(result, reference, (0, 2))
        late = [edge - base for edge, base in zip(frame_edges(result, 0), frame_edges(reference, 0))]
        assert late == [0] * 5 + [1] + [0] * (len(late) - 6), late
        late = [edge - base for edge, base in zip(frame_edges(result, 2), frame_edges(reference, 2))]
        assert late == [0, 0, 0, 1] + [0] * (len(late) - 4), late
        words = port_words(result, 1)
        plain_words = port_words(reference, 1)
        assert len(plain_words) - len(words) == 163 and plain_words[:len(words)] == words
        assert result.lane(1).gen_frame_no == reference.lane(1).gen_frame_no - 1
        assert result.lane(1).status() & STATUS_PULSE_OVERRUN
        for lane in (0, 2):
            assert not result.lane(lane).status() & STATUS_PULSE_OVERRUN
        check_checkers_clean(scenario, result, range(3))
        print(f"  lane 1 sent {result.lane(1).gen_frame_no} frames for {frames} pulses")
    return scenario, check


def stall_loop():
    scenario = Scenario("stall_loop", "held edges while one channel owns consecutive words", 1105, 4)
    scenario.stall = True
    rng = scenario.random
    period = 200

    # lane 0: a run of 16 words of channel 12; lane 1: one channel in every slot
    calendar = [None] * SLOTS
    for slot in range(16):
        calendar[slot] = 12
    for slot in range(20, 80, 10):
        calendar[slot] = 20
    for slot in (25, 45, 65):
        calendar[slot] = 21
    scenario.program_lane(0, 160, calendar, {12: (32 * 14 + 5, 0x3000), 20: (12 * 16, 0), 21: (6 * 9 + 2, 0x3000)},
                          seed=0x0E0E0E0)
    scenario.program_lane(1, 160, [30] * SLOTS, {30: (160 * 12 + 17, 0x7777)}, seed=0x3030303)

    # lane 2: two channels in turns, and a channel of one word
    calendar = [None] * SLOTS
    for slot in range(40):
        calendar[slot] = 7 if slot % 2 else 6
    calendar[50] = 8
    scenario.program_lane(2, 160, calendar, {6: (40 * 11 + 3, 0x9000), 7: (40 * 13 + 39, 0xF000), 8: (14, 0x8000)},
                          seed=0x6060606)
    frames = 10
    scenario.pulse_train(2, period, frames)
    scenario.traffic = 2 + (frames - 1) * period + 2 + 160 + 8 + 4 + SETTLE + 20
    plain = simulate(scenario)

    # lane 0: holds at offsets from the run's first word, which they catch in every stage
    patterns = {3: [1], 4: [2, 3], 5: list(range(1, 17, 2)), 6: [4, 9, 14], 7: list(range(5, 11))}
    for frame, offsets in patterns.items():
        base = word_entry(plain, 0, frame, 80)["edge"]
        for offset in offsets:
            hold_edges(scenario, 0, base + offset)
    base = word_entry(plain, 0, 8, 0)["edge"]
    hold_edges(scenario, 0, base + 1, 2)

    # lanes 1 and 2: random held edges, at most 30 a frame period
    for lane in (1, 2):
        for frame in range(3, 10):
            start = word_entry(plain, lane, frame, 0)["edge"]
            for edge in rng.sample(range(start + 1, start + 170), 30):
                hold_edges(scenario, lane, edge)
    stall_reads(scenario, range(3))

    def check(result):
        reference = simulate(without_holds(scenario))
        check_words_kept(result, reference, range(3))
        for lane in range(3):
            assert frame_edges(result, lane) == frame_edges(reference, lane), lane
        check_checkers_clean(scenario, result, range(3))
        for lane in range(3):
            channels = sorted(scenario.plans[lane]["words"])
            assert check_gmp(result, lane, channels, range(3, frames + 1)) > 0
        print(f"  {len(scenario.holds)} held edges on runs of one channel, every word kept")
    return scenario, check


def stall_swap():
    scenario = Scenario("stall_swap", "held edges at the frame starts of a calendar swap", 1106, 2)
    scenario.stall = True
    period = 90
    first_pulse = 2
    old_calendars = []
    new_calendars = []
    for lane in range(3):
        old = [None] * SLOTS
        new = [None] * SLOTS
        channels = (5 + lane, 9 + lane, 70 + lane)
        old[0] = old[1] = channels[0]
        old[40] = channels[1]
        old[79] = channels[2]
        new[5] = new[6] = channels[0]
        new[60] = channels[1]
        new[0] = channels[2]
        old_calendars.append(old)
        new_calendars.append(new)
        rates = {channels[0]: (21, 0x4000), channels[1]: (13, 0xC000), channels[2]: (16, 0x1111)}
        scenario.program_lane(lane, 80, old, rates, seed=0x51A9000 + lane)

    # each lane writes its new calendar and requests the swap early in a frame
    def frame_edge(frame):
        return frame_start_edge(first_pulse, period, frame)

    cycle = frame_edge(3) + 5
    swap_writes = []
    for lane in range(3):
        for slot, ch in enumerate(new_calendars[lane]):
            if ch is not None:
                cycle = scenario.write_after(cycle, lane, SHADOW_CAL + 4 * slot, 0x80 | ch)
        frame = (cycle + 60 - first_pulse) // period + 2
        cycle = frame_edge(frame) + 5
        scenario.write_at(cycle, lane, SWAP, 1)
        swap_writes.append((lane, cycle, frame))
    frames = swap_writes[-1][2] + 10
    scenario.pulse_train(first_pulse, period, frames)
    scenario.traffic = frame_edge(frames) + 80 + 8 + 2 + SETTLE + 20 + 80
    plain = simulate(scenario)

    # lane 0: the two frame starts of its swap; lane 1: the new slot 0 in G0 and the old calendar's last words
    accept = {lane: frame + 1 for lane, _, frame in swap_writes}
    starts = frame_edges(plain, 0)
    hold_edges(scenario, 0, starts[accept[0] - 1])
    hold_edges(scenario, 0, starts[accept[0]])
    starts = frame_edges(plain, 1)
    hold_edges(scenario, 1, starts[accept[1]] + 1)
    hold_edges(scenario, 1, starts[accept[1]] - 4, 3)

    # lane 2: its swap request lands while the lane is held
    _, write_cycle, _ = swap_writes[2]
    hold_edges(scenario, 2, write_cycle + 1, 75)

    for lane in range(3):
        common_reads(scenario, lane, sorted(scenario.plans[lane]["words"]))
        for slot in (0, 5, 6, 60):
            scenario.read(lane, ACTIVE_CAL + 4 * slot)
        for slot in (0, 1, 40, 79):
            scenario.read(lane, SHADOW_CAL + 4 * slot)

    def check(result):
        reference = simulate(without_holds(scenario))
        check_words_kept(result, reference, range(3))
        for lane in range(3):
            model = result.lane(lane)
            assert [valid for valid, _ in model.active_cal] == [1 if ch is not None else 0
                                                                 for ch in new_calendars[lane]]
            assert not model.swap_pending
            swapped = [entry for entry in model.gen_trace if entry["frame"] == accept[lane] + 1]
            assert swapped and swapped[0]["index"] == 0, lane
        assert frame_edges(result, 0)[accept[0] - 1] == frame_edges(reference, 0)[accept[0] - 1] + 1
        late = [edge - base for edge, base in zip(frame_edges(result, 2), frame_edges(reference, 2))]
        assert max(late) > 0 and late[-1] == 0, late
        check_checkers_clean(scenario, result, range(3))
        print(f"  swaps applied at frames {sorted(frame + 1 for frame in accept.values())}, lane 2 late by {late}")
    return scenario, check


def stall_resize():
    scenario = Scenario("stall_resize", "held edges through a live resize with staged rates", 1107, 3)
    scenario.stall = True
    period = 170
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

    for lane in range(3):
        scenario.program_lane(lane, 160, old_calendar, rates, seed=0x600D + lane)
        scenario.setup_write(lane, CHK_STAGE_LO, new_rate & MASK32)
        scenario.setup_write(lane, CHK_STAGE_HI, new_rate >> 32)

    def frame_edge(frame):
        return frame_start_edge(first_pulse, period, frame)

    cycle = frame_edge(2) + 40
    for lane in range(3):
        for slot, ch in enumerate(new_calendar):
            if ch is not None:
                cycle = scenario.write_after(cycle, lane, SHADOW_CAL + 4 * slot, 0x80 | ch)
        cycle = scenario.write_after(cycle, lane, GEN_STAGE_LO, new_rate & MASK32)
        cycle = scenario.write_after(cycle, lane, GEN_STAGE_HI, new_rate >> 32)
        cycle = scenario.write_after(cycle, lane, GEN_STAGE_CH, 0x80000000 | 2)

    # one lane a frame: the swap request, then the checker staging in the frame that accepts it
    frame_f = 1
    while frame_edge(frame_f - 1) + 20 <= cycle + WRITE_SPACING:
        frame_f += 1
    accept = {}
    for lane in range(3):
        frame = frame_f + lane
        scenario.write_at(frame_edge(frame - 1) + 98, lane, SWAP, 1)
        scenario.write_at(frame_edge(frame) + 15, lane, CHK_STAGE_CH, 0x80000000 | 2)
        accept[lane] = frame
    frames = frame_f + 7
    scenario.pulse_train(first_pulse, period, frames)
    scenario.traffic = first_pulse + (frames - 1) * period + 2 + 160 + 8 + 3 + SETTLE + 20

    # lane 0: the frame starts f, f + 1 and f + 2, the rate commit after f + 1 and the staging clear after f + 2
    starts = [frame_edge(frame) for frame in range(frames + 1)]
    f0 = accept[0]
    hold_edges(scenario, 0, starts[f0])
    hold_edges(scenario, 0, starts[f0 + 1], 3)
    hold_edges(scenario, 0, starts[f0 + 2], 2)

    # lane 1: channel 2's first word of frames f and f + 1 waiting in G0 and in G2
    f1 = accept[1]
    for frame in (f1, f1 + 1):
        hold_edges(scenario, 1, starts[frame] + 1)
        hold_edges(scenario, 1, starts[frame] + 3)

    # lane 2: the new words of channel 2 and the start of f + 2
    f2 = accept[2]
    for index in (40, 60, 120, 140):
        hold_edges(scenario, 2, starts[f2 + 1] + index)
    hold_edges(scenario, 2, starts[f2 + 2])

    for lane in range(3):
        common_reads(scenario, lane, [2, 7, 9])
        for offset in (GEN_STAGE_CH, GEN_STAGE_LO, GEN_STAGE_HI, CHK_STAGE_CH):
            scenario.read(lane, offset)
        scenario.read_entry(lane, GEN_RATE + 8 * 2)
        scenario.read_entry(lane, CHK_RATE + 8 * 2)
        scenario.read_entry(lane, GEN_STATE + 8 * 2)
        scenario.read_entry(lane, CHK_STATE + 8 * 2)
        for slot in (0, 20, 40, 60):
            scenario.read(lane, ACTIVE_CAL + 4 * slot)

    def check(result):
        reference = simulate(without_holds(scenario))
        check_words_kept(result, reference, range(3))
        for lane in range(3):
            frame = accept[lane]
            first_new = channel_words(result, lane, 2, frame + 1)
            assert len(first_new) == new_words
            totals, signalled, _ = gmp_frames(result, lane)
            assert totals[(2, frame + 1)] == signalled[(2, frame)]
            assert signalled[(2, frame)] in (16 * new_words - 7, 16 * new_words - 6)
            assert result.lane(lane).gen_rate[2] == new_rate
            assert result.lane(lane).status() & 7 == 0
            assert check_gmp(result, lane, [2, 7, 9], range(3, frames + 1)) > 0
            assert result.lane(lane).cm_err_count == 3
        check_checkers_clean(scenario, result, range(3))
        print(f"  resize applied at frames {[accept[lane] + 1 for lane in range(3)]}, every frame carries its Cm")
    return scenario, check


def stall_restart():
    scenario = Scenario("stall_restart", "held edges in the cycle of a channel restart", 1108, 3)
    scenario.stall = True
    period = 240
    first_pulse = 2
    calendar = restart_calendar()
    words = calendar_words(calendar, 160)
    rates = random_rates(scenario.random, words, low=6)
    seeds = (0x1D1D1D1, 0x2E2E2E2, 0x3F3F3F3)
    for lane in range(3):
        scenario.program_lane(lane, 160, calendar, rates, seed=seeds[lane])
    frames = 11
    scenario.pulse_train(first_pulse, period, frames)
    scenario.traffic = first_pulse + (frames - 1) * period + 2 + 160 + 8 + 3 + SETTLE + 20

    def frame_edge(frame):
        return frame_start_edge(first_pulse, period, frame)

    plain = simulate(scenario)

    # lane 0: a request in frame 4, and channel 50's first word of frame 5 issued one edge late
    scenario.write_at(frame_edge(4) + 30, 0, RESTART, 0x100 | 50)
    hold_edges(scenario, 0, first_word(plain, 0, 50, 5)["edge"])

    # lane 1: a request in frame 4, taken by channel 3 at frame 5, and a second one while that word waits in G0
    scenario.write_at(frame_edge(4) + 120, 1, RESTART, 0x100 | 3)
    issue = first_word(plain, 1, 3, 5)["edge"]
    scenario.write_at(issue, 1, RESTART, 0x100 | 3)
    hold_edges(scenario, 1, issue + 1, 75)

    # lane 0: a request that lands while channel 11's first word of frame 7 waits in G0
    issue = first_word(plain, 0, 11, 7)["edge"]
    scenario.write_at(issue, 0, RESTART, 0x100 | 11)
    hold_edges(scenario, 0, issue + 1, 75)

    # lane 2: the first frame's first words held in G0, and a request just after channel 12's first word
    starts = frame_edges(plain, 2)
    hold_edges(scenario, 2, starts[1] + 1)
    hold_edges(scenario, 2, first_word(plain, 2, 50, 2)["edge"] + 1, 2)
    issue = first_word(plain, 2, 12, 8)["edge"]
    scenario.write_at(issue + 5, 2, RESTART, 0x100 | 12)

    channels = sorted(words)
    for lane in range(3):
        common_reads(scenario, lane, channels)
        for ch in (3, 50, 11, 12):
            scenario.read_entry(lane, GEN_STATE + 8 * ch)

    def check(result):
        expected = [{ch: [2] for ch in channels} for _ in range(3)]
        expected[0][50].append(5)
        expected[0][11].append(7)
        expected[1][3].append(5)
        expected[2][12].append(9)
        for lane in range(3):
            taken = {}
            for entry in result.lane(lane).gen_trace:
                if entry["restart"]:
                    taken.setdefault(entry["channel"], []).append(entry["frame"])
                    assert entry["start_state"] == seeds[lane]
            assert taken == expected[lane], (lane, taken)
            for ch in channels:
                assert in_sync(result, lane, ch), (lane, ch)
            check_gmp(result, lane, channels, range(3, frames + 1))
            for lane_frame in range(1, frames):
                assert frame_edges(result, lane)[lane_frame] == frame_start_edge(first_pulse, period, lane_frame + 1) \
                    or lane == 2 and lane_frame == 1
        assert result.lane(0).sync_loss_count == 2
        assert result.lane(1).sync_loss_count == 1
        assert result.lane(2).sync_loss_count == 1
        print("  restarts taken at lane 0 frames 5 and 7, lane 1 frame 5 once, lane 2 frame 9")
    return scenario, check


def stall_frame_pulse():
    scenario = Scenario("stall_frame_pulse", "held edges in the cycles of frame pulses", 1109, 2)
    scenario.stall = True
    calendar = [None] * SLOTS
    calendar[0] = 1
    calendar[1] = 1
    calendar[50] = 2
    for slot in range(10, 20):
        calendar[slot] = 3
    per_word = {1: (10, 0x4000), 2: (5, 0x8000), 3: (13, 0x1000)}
    lengths = (60, 60, 100)
    for lane, length in enumerate(lengths):
        words = calendar_words(calendar, length)
        lane_rates = {ch: (per_word[ch][0] * words[ch] + words[ch] // 3, per_word[ch][1]) for ch in words}
        scenario.program_lane(lane, length, calendar, lane_rates, seed=0x1212121 * (lane + 1))

    single, double, inside, held_long = 400, 600, 800, 1100
    scenario.pulses.update([2, 200, single, double, double + 1, inside, inside + 50, held_long, 1300, 1310, 1500])

    # a pulse whose pending flag is set at a held edge, and one whose start edge is held
    hold_edges(scenario, 0, single + 1)
    hold_edges(scenario, 1, single + 2)
    hold_edges(scenario, 2, single + 1, 4)

    # two pulses in a row: a held start edge drops the second one
    hold_edges(scenario, 1, double + 2)
    hold_edges(scenario, 2, double + 1)

    # a pulse during a frame, with held edges where the frame should end
    hold_edges(scenario, 2, inside + 51)
    hold_edges(scenario, 0, inside + 2 + 58, 5)
    hold_edges(scenario, 1, inside + 2 + 59)

    # the lane held across a pulse
    hold_edges(scenario, 1, held_long - 3, 14)
    hold_edges(scenario, 0, held_long + 2, 2)
    scenario.traffic = 1500 + 2 + 100 + 8 + 2 + SETTLE + 20

    for lane in range(3):
        common_reads(scenario, lane, [1, 2, 3])

    def check(result):
        starts = [frame_edges(result, lane) for lane in range(3)]
        assert single + 2 in starts[0] and single + 3 in starts[1] and single + 5 in starts[2]
        assert double + 2 in starts[0] and double + 62 in starts[0]
        assert double + 3 in starts[1] and not any(double + 3 < edge < inside for edge in starts[1])
        assert double + 2 in starts[2] and double + 102 in starts[2]
        assert inside + 2 + 100 + 1 in starts[2]
        assert inside + 2 + 60 + 5 in starts[0] and inside + 2 + 60 + 1 in starts[1]
        assert held_long + 11 in starts[1] and held_long + 4 in starts[0] and held_long + 2 in starts[2]
        assert result.lane(1).status() & STATUS_PULSE_OVERRUN
        assert not result.lane(0).status() & STATUS_PULSE_OVERRUN
        assert not result.lane(2).status() & STATUS_PULSE_OVERRUN
        check_checkers_clean(scenario, result, range(3))
        print("  frames issued at " + "; ".join(f"lane {lane}: {result.lane(lane).gen_frame_no}" for lane in range(3)))
    return scenario, check


def stall_idle_slot():
    scenario = Scenario("stall_idle_slot", "held edges at idle calendar slots", 1110, 2)
    scenario.stall = True
    period = 90
    calendar = [None] * SLOTS
    for slot in range(0, 20, 2):
        calendar[slot] = 40
    calendar[41] = 41
    calendar[43] = 41
    sparse = [None] * SLOTS
    sparse[40] = 61
    sparse[79] = 60
    calendars = (sparse_calendar(), calendar, sparse)
    for lane in range(3):
        words = calendar_words(calendars[lane], 80)
        scenario.program_lane(lane, 80, calendars[lane], random_rates(scenario.random, words),
                              seed=0x0ABCDEF + lane)
    frames = 12
    scenario.pulse_train(2, period, frames)
    scenario.traffic = 2 + (frames - 1) * period + 2 + 80 + 8 + 2 + SETTLE + 20
    plain = simulate(scenario)
    starts = {lane: frame_edges(plain, lane) for lane in range(3)}

    def issue(lane, frame, index):
        return starts[lane][frame - 1] + index

    # lane 0, whose slot 0 is idle: an idle word in mid-frame, idle word 0 in G0 and at the ports, a late start
    hold_edges(scenario, 0, issue(0, 3, 20))
    hold_edges(scenario, 0, issue(0, 4, 0) + 1)
    hold_edges(scenario, 0, issue(0, 5, 0) + 7)
    hold_edges(scenario, 0, issue(0, 6, 0) + 8)
    hold_edges(scenario, 0, issue(0, 7, 0))
    hold_edges(scenario, 0, issue(0, 8, 60), 8)

    # lane 1: idle words between the words of one channel
    hold_edges(scenario, 1, issue(1, 3, 1))
    hold_edges(scenario, 1, issue(1, 4, 3) + 7)
    hold_edges(scenario, 1, issue(1, 5, 20), 3)

    # lane 2: a long hold over the idle slots, then the idle edges between frames
    hold_edges(scenario, 2, issue(2, 4, 5), 30)
    hold_edges(scenario, 2, issue(2, 9, 80), 10)
    stall_reads(scenario, range(3))

    def check(result):
        reference = simulate(without_holds(scenario))
        check_words_kept(result, reference, range(3))
        late = [edge - base for edge, base in zip(frame_edges(result, 0), frame_edges(reference, 0))]
        assert late[6] == 1 and late.count(0) == len(late) - 1, late
        idle_start = reference.loopback.sampled[0][starts[0][4] + 8]
        assert idle_start == (0, 0, 0, 1, 0)
        assert result.loopback.sampled[0].get(starts[0][4] + 8) is None
        assert result.loopback.sampled[0][starts[0][4] + 9] == idle_start
        assert frame_edges(result, 1) == frame_edges(reference, 1)
        late = [edge - base for edge, base in zip(frame_edges(result, 2), frame_edges(reference, 2))]
        assert late[4] == 20 and late[-1] == 0, late
        check_checkers_clean(scenario, result, range(3))
        print(f"  idle words kept; lane 2 frames late by {late}")
    return scenario, check


def stall_one_lane():
    scenario = Scenario("stall_one_lane", "one lane held at random while the others run", 1111, 3)
    scenario.stall = True
    rng = scenario.random
    period = 200
    calendar = mixed_calendar()
    words = calendar_words(calendar, 160)
    rates = random_rates(rng, words)
    for lane in range(3):
        scenario.program_lane(lane, 160, calendar, rates, seed=0x4B1D4B1)
    frames = 10
    scenario.pulse_train(2, period, frames)
    scenario.traffic = 2 + (frames - 1) * period + 2 + 160 + 8 + 3 + SETTLE + 20 + 40
    for window in range(2, frames):
        start = 2 + window * period
        for edge in rng.sample(range(start, start + period), 35):
            hold_edges(scenario, 1, edge)
    stall_reads(scenario, range(3))

    def check(result):
        reference = simulate(without_holds(scenario))
        for lane in (0, 2):
            assert result.loopback.sampled[lane] == reference.loopback.sampled[lane], lane
        assert result.loopback.sampled[0] == result.loopback.sampled[2]
        assert port_words(result, 1) == port_words(result, 0)
        for edge, base in zip(frame_edges(result, 1), frame_edges(result, 0)):
            assert base <= edge < base + period - 160, (edge, base)
        check_checkers_clean(scenario, result, range(3))
        for lane in range(3):
            assert result.lane(lane).err_bits == result.lane(0).err_bits
        print(f"  lane 1 held at {len(scenario.holds)} edges, lanes 0 and 2 unchanged to the cycle")
    return scenario, check


def stall_software():
    scenario = Scenario("stall_software", "generator memory accesses that wait for a hold to end", 1112, 2)
    scenario.stall = True
    period = 200
    first_pulse = 2
    calendar = [None] * SLOTS
    for slot in range(4):
        calendar[slot] = 4
    for slot in range(40, 48):
        calendar[slot] = 6
    calendar[60] = 8
    program_stall_lanes(scenario, (160, 160, 160), (calendar, mixed_calendar(), full_calendar()),
                        (0x50F7A5E, 0x1E1E1E1, 0x2D2D2D2))
    frames = 22
    scenario.pulse_train(first_pulse, period, frames)
    scenario.traffic = first_pulse + (frames - 1) * period + 2 + 160 + 8 + 2 + SETTLE + 20

    def frame_edge(frame):
        return frame_start_edge(first_pulse, period, frame)

    # a rate entry written while the lane is held, so that its high half waits for the hold to end
    spare_rate = rate_value(12, 12 * 9 + 5, 0x2468)
    start = frame_edge(3) + 20
    hold_edges(scenario, 0, start, 200)
    scenario.write_at(start + 10, 0, GEN_RATE + 8 * 99, spare_rate & MASK32)
    scenario.write_at(start + 90, 0, GEN_RATE + 8 * 99 + 4, spare_rate >> 32)

    # deferred reads of a context and of the written rate, each served once its hold ends
    start = frame_edge(9) + 20
    state_hold = start
    hold_edges(scenario, 0, start, 150)
    scenario.read_at(start + 10, 0, GEN_STATE + 8 * 4)
    scenario.read_at(start + 90, 0, GEN_STATE + 8 * 4 + 4)
    start = frame_edge(11) + 20
    hold_edges(scenario, 0, start, 150)
    scenario.read_at(start + 10, 0, GEN_RATE + 8 * 99)
    scenario.read_at(start + 90, 0, GEN_RATE + 8 * 99 + 4)

    # a deferred read that meets a hold longer than its limit
    start = frame_edge(13) + 20
    hold_edges(scenario, 0, start, DEFERRED_READ_LIMIT + 300)
    scenario.read_at(start + 10, 0, GEN_STATE + 8 * 6)

    stall_reads(scenario, range(3))
    scenario.read_entry(0, GEN_RATE + 8 * 99)

    def check(result):
        live = [(ok, value) for _, _, ok, value in result.live]
        assert [ok for ok, _ in live] == [True] * 4 + [False], live
        assert [value for _, value in live[2:]] == [spare_rate & MASK32, spare_rate >> 32, 0], live
        last = [entry for entry in channel_words(result, 0, 4) if entry["edge"] < state_hold][-1]
        assert live[0][1] & MASK31 == prbs_jump(last["start_state"], last["bytes"])
        assert result.lane(0).gen_rate[99] == spare_rate
        assert result.lane(0).status() & STATUS_PULSE_OVERRUN
        reference = simulate(without_holds(scenario))
        for lane in (1, 2):
            assert result.loopback.sampled[lane] == reference.loopback.sampled[lane], lane
        check_checkers_clean(scenario, result, range(3))
        print(f"  live reads {[hex(value) if ok else 'PSLVERR' for ok, value in live]}, "
              f"lane 0 sent {result.lane(0).gen_frame_no} frames for {frames} pulses")
    return scenario, check


def stall_restart_other():
    scenario = Scenario("stall_restart_other", "a restart of another channel while a first word waits in G0", 1113, 3)
    scenario.stall = True
    period = 240
    first_pulse = 2
    calendar = restart_calendar()
    words = calendar_words(calendar, 160)
    rates = random_rates(scenario.random, words, low=6)
    seeds = (0x0A1B2C3, 0x1B2C3D4, 0x2C3D4E5)
    for lane in range(3):
        scenario.program_lane(lane, 160, calendar, rates, seed=seeds[lane])
    frames = 9
    scenario.pulse_train(first_pulse, period, frames)
    scenario.traffic = first_pulse + (frames - 1) * period + 2 + 160 + 8 + 3 + SETTLE + 20

    def frame_edge(frame):
        return frame_start_edge(first_pulse, period, frame)

    plain = simulate(scenario)

    # Hold a first word in G0 for 75 edges from its issue, so that a request for the other channel written
    # at the issue edge lands inside the hold at any landing time.
    def restart_other(lane, ch, frame, other):
        issue = first_word(plain, lane, ch, frame)["edge"]
        scenario.write_at(issue, lane, RESTART, 0x100 | other)
        hold_edges(scenario, lane, issue + 1, 75)

    # lane 0: channel 50's cold first word of frame 2, and a request for channel 3, which has sent its first word
    restart_other(0, 50, 2, 3)

    # lane 1: channel 11 restarted for frame 4, and a request for channel 13, whose first word comes later
    scenario.write_at(frame_edge(3) + 30, 1, RESTART, 0x100 | 11)
    restart_other(1, 11, 4, 13)

    # lane 2: channel 12 restarted for frame 5, and a request for channel 3
    scenario.write_at(frame_edge(4) + 120, 2, RESTART, 0x100 | 12)
    restart_other(2, 12, 5, 3)

    channels = sorted(words)
    for lane in range(3):
        common_reads(scenario, lane, channels)
        for ch in (3, 50, 11, 12, 13):
            scenario.read_entry(lane, GEN_STATE + 8 * ch)

    def check(result):
        expected = [{ch: [2] for ch in channels} for _ in range(3)]
        expected[0][3].append(3)
        expected[1][11].append(4)
        expected[1][13].append(4)
        expected[2][12].append(5)
        expected[2][3].append(6)
        for lane in range(3):
            taken = {}
            for entry in result.lane(lane).gen_trace:
                if entry["restart"]:
                    taken.setdefault(entry["channel"], []).append(entry["frame"])
                    assert entry["start_state"] == seeds[lane]
            assert taken == expected[lane], (lane, taken)
            for ch in channels:
                assert in_sync(result, lane, ch), (lane, ch)
            check_gmp(result, lane, channels, range(3, frames + 1))
            assert frame_edges(result, lane) == frame_edges(plain, lane), lane

        # see that the restart changes the sequence of the held word
        for lane, ch, frame in ((1, 11, 4), (2, 12, 5)):
            last = channel_words(result, lane, ch, frame - 1)[-1]
            word = first_word(result, lane, ch, frame)
            assert word["start_state"] != prbs_jump(last["start_state"], last["bytes"]), (lane, ch)
        assert result.lane(0).sync_loss_count == 0
        assert result.lane(1).sync_loss_count == 2
        assert result.lane(2).sync_loss_count == 2
        print("  first words of lane 0 channel 50, lane 1 channel 11 and lane 2 channel 12 restart beside "
              "a request for another channel")
    return scenario, check


def stall_commit():
    scenario = Scenario("stall_commit", "a rate write that waits through a hold at the staged commit", 1114, 2)
    scenario.stall = True
    period = 280
    first_pulse = 2
    calendar = mixed_calendar()
    words = calendar_words(calendar, 40)
    seeds = (0x3C3C3C3, 0x4D4D4D4, 0x5E5E5E5)
    staged_rate = rate_value(words[5], 13 * words[5] + 1, 0x3A00)
    old_spare = rate_value(6, 6 * 7 + 2, 0x0101)
    new_spare = rate_value(9, 9 * 11 + 4, 0x7E7E)

    # stage channel 5 ahead of the swap that makes the calendar active, so that its rate is committed in frame 2
    for lane in range(3):
        scenario.setup_write(lane, GEN_STAGE_LO, staged_rate & MASK32)
        scenario.setup_write(lane, GEN_STAGE_HI, staged_rate >> 32)
        scenario.setup_write(lane, GEN_STAGE_CH, 0x80000000 | 5)
        scenario.write_rate(lane, GEN_RATE, 99, old_spare)
        scenario.program_lane(lane, 40, calendar, random_rates(scenario.random, words), seed=seeds[lane])
        scenario.write_rate(lane, CHK_RATE, 5, staged_rate)
    frames = 4
    scenario.pulse_train(first_pulse, period, frames)
    scenario.traffic = first_pulse + (frames - 1) * period + 2 + 40 + 8 + 2 + SETTLE + 20

    # Hold every lane from its commit edge, when the staged rate takes the write port, so that the commit
    # stays on the port through the hold. The high half of a spare channel's rate, written one edge before
    # the hold and landing inside it at any landing time, waits and meets the commit at the hold's end.
    # The lanes take turns on APB, so each holds one write spacing longer than the one before.
    commit = frame_start_edge(first_pulse, period, 2) + 2
    for lane in range(3):
        scenario.write_at(commit - 1 - WRITE_SPACING * (3 - lane), lane, GEN_RATE + 8 * 99, new_spare & MASK32)
    for lane in range(3):
        count = 78 + WRITE_SPACING * lane
        issue = commit - 1 + WRITE_SPACING * lane
        hold_edges(scenario, lane, commit, count)
        scenario.write_at(issue, lane, GEN_RATE + 8 * 99 + 4, new_spare >> 32)
        assert issue + 70 < commit + count - 1, lane

    for lane in range(3):
        common_reads(scenario, lane, sorted(words))
        for offset in (GEN_STAGE_CH, GEN_STAGE_LO, GEN_STAGE_HI):
            scenario.read(lane, offset)
        for ch in (5, 99):
            scenario.read_entry(lane, GEN_RATE + 8 * ch)

    def check(result):
        reference = simulate(without_holds(scenario))
        check_words_kept(result, reference, range(3))
        for lane in range(3):
            model = result.lane(lane)
            assert model.gen_rate[99] == new_spare, lane
            assert model.gen_rate[5] == staged_rate, lane
            assert model.status() & 7 == 0, lane
            assert channel_words(result, lane, 5, 3)
            assert frame_edges(result, lane) == frame_edges(reference, lane), lane
        check_checkers_clean(scenario, result, range(3))
        print(f"  lanes held for {[count for _, _, count in hold_runs(scenario.holds)]} edges at the commit of "
              "channel 5, the spare rate written on every lane")
    return scenario, check


def stall_reset():
    scenario = Scenario("stall_reset", "core resets while a lane is held", 1115, 2)
    scenario.stall = True
    rng = scenario.random
    period = 120
    first_pulse = 2

    # lanes 0 and 1 alike, so that lane 1 can be compared with lane 0 word for word
    shared = [None] * SLOTS
    shared[0] = shared[1] = 5
    shared[40] = 9
    for slot in range(20, 24):
        shared[slot] = 33
    for slot in range(60, 80):
        shared[slot] = 17
    other = [None] * SLOTS
    other[5] = other[6] = 10
    other[50] = 11
    for slot in range(30, 40):
        other[slot] = 12
    calendars = (shared, shared, other)
    shared_rates = random_rates(rng, calendar_words(shared, 80))
    lane_rates = (shared_rates, shared_rates, random_rates(rng, calendar_words(other, 80)))
    seeds = (0x1357ACE, 0x1357ACE, 0x2468BDF)
    for lane in range(3):
        scenario.program_lane(lane, 80, calendars[lane], lane_rates[lane], seed=seeds[lane])

    # After a reset software enables the lanes again and makes a few of the kept calendar slots valid.
    kept_slots = ((0, 1, 40), (0, 1, 40), (5, 6, 50))
    new_seed = 0x0BADC0DE & MASK31

    def enable_again(cycle, seeded=()):
        for lane in range(3):
            if lane in seeded:
                cycle = scenario.write_after(cycle, lane, SEED, new_seed)
            cycle = scenario.write_after(cycle, lane, CTRL, 80 << 16 | 3)
            for slot in kept_slots[lane]:
                cycle = scenario.write_after(cycle, lane, SHADOW_CAL + 4 * slot, 0x80 | calendars[lane][slot])
            cycle = scenario.write_after(cycle, lane, SWAP, 1)
        return cycle + WRITE_SPACING

    # first reset: lane 1 held from word 30 of frame 5, the pins low 20 edges later, released while it is held
    scenario.pulse_train(first_pulse, period, 5)
    hold_one = frame_start_edge(first_pulse, period, 5) + 30
    reset_one = hold_one + 20
    release_one = scenario.core_reset(reset_one)

    # reads of lane 1 in its hold, the last of them a rate read that waits for the hold to end
    quiet = release_one + RESET_QUIET
    scenario.read_at(quiet, 1, CTRL)
    scenario.read_at(quiet + WRITE_SPACING, 1, GEN_FRAME_NO)
    scenario.read_at(quiet + 2 * WRITE_SPACING, 1, SHADOW_CAL + 4 * 20)
    rate_read = enable_again(quiet + 3 * WRITE_SPACING)
    scenario.read_at(rate_read, 1, GEN_RATE + 8 * 5)

    # the hold lasts 30 edges into lane 0's first frame after the reset
    pulse_b = rate_read + 100
    scenario.pulse_train(pulse_b, period, 7)
    start_b = frame_start_edge(pulse_b, period, 1)
    hold_edges(scenario, 1, hold_one, start_b + 31 - hold_one)

    # second reset: lane 1 held from word 30 of frame 7, the hold ends inside the reset
    hold_two = frame_start_edge(pulse_b, period, 7) + 30
    reset_two = hold_two + 20
    hold_edges(scenario, 1, hold_two, 40)
    release_two = scenario.core_reset(reset_two)
    quiet = release_two + RESET_QUIET
    scenario.read_at(quiet, 1, SEED)
    scenario.read_at(quiet + WRITE_SPACING, 1, GEN_FRAME_NO)
    pulse_c = enable_again(quiet + 2 * WRITE_SPACING, seeded=(2,))
    scenario.pulse_train(pulse_c, period, 7)
    scenario.traffic = frame_start_edge(pulse_c, period, 7) + 80 + 8 + 2 + SETTLE + 20

    sent = [sorted({calendars[lane][slot] for slot in kept_slots[lane]}) for lane in range(3)]
    read_slots = ((0, 20, 40, 60), (0, 20, 40, 60), (5, 30, 50))
    for lane in range(3):
        dropped = sorted(set(scenario.plans[lane]["words"]) - set(sent[lane]))
        common_reads(scenario, lane, sent[lane] + dropped)
        scenario.read(lane, SEED)
        for ch in sent[lane]:
            scenario.read_entry(lane, GEN_STATE + 8 * ch)
        for slot in read_slots[lane]:
            scenario.read(lane, ACTIVE_CAL + 4 * slot)

    def check(result):
        sampled = result.loopback.sampled
        samples = result.samples()

        def words_between(lane, first, last):
            return [word for cycle, word in sorted(sampled[lane].items()) if first <= cycle < last]

        # the words that lane 1 held at the first reset are lost, and the hold lasts beyond the release
        before = words_between(1, 0, reset_one)
        reference = words_between(0, 0, reset_one)
        assert before == reference[:len(before)] and len(before) < len(reference)
        assert not words_between(1, hold_one + 1, start_b + 31 + 8), "lane 1 sent in its hold"
        assert all(samples[1].get(cycle) == HELD_WORD for cycle in range(release_one + 5, start_b + 31))

        # after it lane 1 sends lane 0's words, its first frame late by the hold
        last_b = frame_start_edge(pulse_b, period, 7)
        assert words_between(1, release_one, last_b) == words_between(0, release_one, last_b)
        starts = [[edge for edge in frame_edges(result, lane) if release_one < edge < reset_two] for lane in range(2)]
        assert starts[1] == [starts[0][0] + 31] + starts[0][1:], starts

        # released with mux_hold low, lane 1 runs as lane 0 to the cycle
        after = [{cycle: word for cycle, word in samples[lane].items() if cycle > release_two} for lane in range(2)]
        assert after[0] and after[1] == after[0]

        # every channel restarts after each reset, from the SEED that the reset clears or from the one written
        for lane in range(3):
            phases = ((release_one, reset_two, ZERO_SEED_STATE),
                      (release_two, scenario.traffic, new_seed if lane == 2 else ZERO_SEED_STATE))
            for first, last, state in phases:
                taken = [entry for entry in result.lane(lane).gen_trace
                         if first < entry["edge"] < last and entry["restart"]]
                assert sorted(entry["channel"] for entry in taken) == sent[lane], (lane, taken)
                assert all(entry["start_state"] == state for entry in taken), lane

        live = [(ok, value) for _, _, ok, value in result.live]
        rate = scenario.plans[1]["rates"][5]
        assert live == [(True, 0), (True, 0), (True, 33), (True, rate & MASK32), (True, 0), (True, 0)], live
        for lane in range(3):
            model = result.lane(lane)
            assert all(model.in_sync[ch] for ch in sent[lane]), lane
            assert not any(model.err_bits) and model.sync_loss_count == 0, lane
        print(f"  resets at {reset_one} and {reset_two}, lane 1 released held and then free, "
              f"its first frame after the first reset {starts[1][0] - starts[0][0]} edges late")
    return scenario, check


STALL_BUILDERS = [stall_mid_frame, stall_consecutive, stall_frame_edges, stall_spare, stall_loop, stall_swap,
                  stall_resize, stall_restart, stall_frame_pulse, stall_idle_slot, stall_one_lane,
                  stall_software, stall_restart_other, stall_commit, stall_reset]



# metal revision

# The metal bench aligns the setup edge of a pinned write (record AP) with clk, so the write lands exactly this many
# edges after its issue edge. An unpinned write lands anywhere up to the latest landing of the reruns.
PINNED_LANDING = 23
LANDING_RANGE = 70
APB_RESET_LENGTH = 40


def ring_edge(scenario, entry):
    """Edge at which the event of a word errored on its way back reaches the ring."""
    return received_cycle(scenario, entry) + CHK_RING_DELAY


def metal_schedule(scenario):
    """Check what a metal case adds to the schedule: its pinned writes and its APB resets."""
    assert scenario.metal and scenario.pinned <= set(scenario.writes)
    accesses = [cycle for cycle, _, _ in scenario.writes] + [cycle for cycle, _ in scenario.live_reads]
    for first, count in scenario.apb_resets:
        assert count >= 8 and first + count + RESET_QUIET < scenario.traffic, (first, count)
        for cycle in accesses:
            assert not first - WRITE_SPACING < cycle < first + count + RESET_QUIET, \
                f"{scenario.name}: access at {cycle} meets the APB reset at {first}"


class MetalPlan:
    """Lay out the register accesses and errored words of a metal case, in APB order.

    The words come from a run without errors. An unpinned access keeps its lane free of events over the whole
    landing range, so that every rerun gives the same result. A pinned write meets one event at a chosen offset
    from its landing.
    """

    def __init__(self, scenario, plain, channels, start):
        self.scenario = scenario
        self.channels = channels
        self.words = {}
        for lane, owned in channels.items():
            entries = [entry for entry in plain.lane(lane).gen_trace
                       if entry["channel"] in owned and entry["frame"] >= 3 and entry["bytes"] >= 4]
            self.words[lane] = sorted((ring_edge(scenario, entry), entry["edge"], entry) for entry in entries)
        self.busy = {lane: start for lane in channels}
        self.next_access = start
        self.errored = {lane: [] for lane in channels}

    def word_after(self, lane, edge, channel=None, followed=False):
        """The lane's first word whose event would come after edge, if asked with a word in the next edge."""
        words = self.words[lane]
        for index, (ring, _, entry) in enumerate(words):
            if ring <= edge or channel is not None and entry["channel"] != channel:
                continue
            if not followed or index + 1 < len(words) and words[index + 1][0] == ring + 1:
                return ring, entry
        raise ModelError(f"{self.scenario.name}: lane {lane} has no word after edge {edge}")

    def error(self, lane, entry):
        """Flip one to three payload bits of a word, so that its event has its own errored-bit count."""
        bits = 1 + len(self.errored[lane]) % 3
        mask = sum(1 << (127 - 5 * index) for index in range(bits))
        assert mask & payload_mask(entry["bytes"]) == mask
        self.scenario.masks[(lane, received_cycle(self.scenario, entry))] = mask
        self.errored[lane].append(entry)
        self.busy[lane] = max(self.busy[lane], ring_edge(self.scenario, entry))

    def probe(self, lane, count=1, channel=None):
        """Error the lane's next words, which show the state that the last access left."""
        for _ in range(count):
            _, entry = self.word_after(lane, self.busy[lane], channel)
            self.error(lane, entry)

    def access(self, lane):
        cycle = max(self.next_access, self.busy[lane])
        self.next_access = cycle + WRITE_SPACING
        self.busy[lane] = cycle + LANDING_RANGE
        return cycle

    def write(self, lane, data, offset=RING_CTRL):
        cycle = self.access(lane)
        self.scenario.write_at(cycle, lane, offset, data)
        return cycle

    def read(self, lane, offset=RING_CTRL):
        self.scenario.read_at(self.access(lane), lane, offset)

    def read_newest(self, lane, result):
        """Read the ring's newest entry, whose index a run of the case so far gives."""
        newest = (result.lane(lane).ring_ptr - 1) % RING_ENTRIES
        self.read(lane, RING + 8 * newest)
        self.read(lane, RING + 8 * newest + 4)

    def meet(self, lane, data, offset=0, probes=1, followed=False):
        """A pinned RING_CTRL write landing offset edges after an event, with probes after both.

        With followed set the first probe comes in the edge after the event.
        """
        earliest = max(self.next_access + PINNED_LANDING - offset, self.busy[lane] + 1, self.busy[lane] + 1 - offset)
        ring, entry = self.word_after(lane, earliest - 1, followed=followed)
        cycle = ring + offset - PINNED_LANDING
        self.next_access = cycle + WRITE_SPACING
        self.scenario.write_at(cycle, lane, RING_CTRL, data)
        self.scenario.pinned.add((cycle, address(lane, RING_CTRL), data))
        self.error(lane, entry)
        self.busy[lane] = max(ring, ring + offset)
        self.probe(lane, probes)
        return ring

    def events(self, result, lane):
        """Count the errored words that the lane's checker counted, which must be every one of them."""
        counted = {entry["edge"] for entry in result.lane(lane).chk_trace if entry["counted"] and entry["errors"]}
        sent = {received_cycle(self.scenario, entry) for entry in self.errored[lane]}
        assert sent <= counted, f"lane {lane}: errored words at {sorted(sent - counted)} were not counted"
        return len(sent)

    def end(self, first_pulse, period):
        """Keep the pulses that the plan needs and end the traffic after their frames."""
        last = max(max(self.busy.values()), self.next_access)
        frames = (last - first_pulse) // period + 2
        self.scenario.pulses = {cycle for cycle in self.scenario.pulses if cycle < first_pulse + frames * period}
        self.scenario.traffic = frame_start_edge(first_pulse, period, frames) + 80 + 8 + self.scenario.delay + \
            SETTLE + 20


def metal_lanes(scenario, spacing, seeds):
    """Program every lane with channel A in every spacing-th slot and channel B beside its slots 0 and 40."""
    channels = {}
    for lane in range(scenario.lanes):
        first, second = 16 + 9 * lane, 90 + 5 * lane
        calendar = [None] * SLOTS
        for slot in range(0, SLOTS, spacing):
            calendar[slot] = first
        calendar[1] = calendar[41] = second
        words = calendar_words(calendar, 80)
        scenario.program_lane(lane, 80, calendar, random_rates(scenario.random, words, low=6), seed=seeds[lane])
        channels[lane] = (first, second)
    return channels


def metal_reads(scenario, channels, newest=8):
    for lane in range(scenario.lanes):
        common_reads(scenario, lane, channels[lane])
        scenario.read(lane, RING_CTRL)
        for index in range(newest):
            scenario.read_entry(lane, RING + 8 * index)


def metal_meet(lanes=4):
    scenario = Scenario("metal_meet", "RING_CTRL writes pinned to the edge of an event, every field on every lane",
                        1201, 3, lanes)
    scenario.metal = True
    channels = metal_lanes(scenario, 4, (0x1A2B3C4, 0x2B3C4D5, 0x3C4D5E6, 0x4D5E6F7))
    scenario.pulse_train(2, 80, 80)
    scenario.traffic = frame_start_edge(2, 80, 80) + 200
    plain = simulate(scenario)

    # Channel B, which follows the events of channel A, sends two words a frame and enters sync in frame 5.
    plan = MetalPlan(scenario, plain, channels, frame_start_edge(2, 80, 6))

    # Every write here is pinned, because whether it lands before, at or after its event is the outcome under test.
    # Even lanes and odd lanes take each step with other values, so that every lane meets each outcome and each
    # value meets its event on two lanes.
    def steps(lane):
        odd = lane % 2
        return [
            # trigger set: the event is written, and the next one triggers
            lambda: plan.meet(lane, RING_TRIGGER, probes=2, followed=True),
            # bit 2 with triggered set: the event is dropped, and the next one is written (and triggers if armed)
            lambda: plan.meet(lane, RING_TRIGGERED if odd else RING_TRIGGERED | RING_TRIGGER, probes=2,
                              followed=True),
            lambda: plan.write(lane, RING_TRIGGER if odd else RING_TRIGGERED | RING_TRIGGER),
            # trigger cleared: the event is written and triggers
            lambda: plan.meet(lane, 0, followed=True),
            lambda: plan.read(lane),
            lambda: plan.write(lane, RING_TRIGGERED | RING_TRIGGER),
            # bit 2 with a capture in the same edge: the capture wins
            lambda: plan.meet(lane, RING_TRIGGERED | RING_TRIGGER if odd else RING_TRIGGERED, followed=True),
            lambda: plan.write(lane, RING_TRIGGERED | RING_TRIGGER if odd else RING_TRIGGERED),
            # freeze set: the event is written, and triggers on the odd lanes
            lambda: plan.meet(lane, RING_FREEZE | RING_TRIGGER if odd else RING_FREEZE, followed=True),
            lambda: plan.read(lane),
            lambda: plan.write(lane, RING_FREEZE | RING_TRIGGER | RING_TRIGGERED) if odd else None,
            # freeze cleared: the event is dropped, and the next ones are written (the first triggers if armed)
            lambda: plan.meet(lane, RING_TRIGGER if odd else 0, probes=2, followed=True),
        ]

    rounds = [steps(lane) for lane in range(lanes)]
    for index in range(len(rounds[0])):
        for lane in [(lane + index) % lanes for lane in range(lanes)]:
            rounds[lane][index]()
    plan.end(2, 80)
    scenario.reads.append(GLOBAL_ID)
    metal_reads(scenario, channels)

    def check(result):
        for lane in range(lanes):
            model = result.lane(lane)
            events = plan.events(result, lane)
            written = 8
            assert (model.ring_ptr, model.ring_dropped) == (written, events - written), (lane, model.ring_ptr)
            assert model.ring_ctrl == (0x6 if lane % 2 else 0x0), (lane, model.ring_ctrl)
        # trigger cleared leaves triggered alone, and freeze set leaves it on the odd lanes
        live = {}
        for _, addr, ok, value in result.live:
            live.setdefault(addr // LANE_WINDOW, []).append(value)
        assert all(live[lane] == [0x4, 0x7 if lane % 2 else 0x1] for lane in range(lanes)), live
        assert result.read_value(GLOBAL_ID) == METAL_ID_VALUE
        print(f"  {len(scenario.pinned)} pinned writes, each lane's ring at 8 with "
              f"{result.lane(0).ring_dropped} events dropped")
    return scenario, check


def metal_disarm(lanes=4):
    scenario = Scenario("metal_disarm", "a disarm or a freeze issued at the edge of the capture, and landing around it",
                        1202, 2, lanes)
    scenario.metal = True
    channels = metal_lanes(scenario, 4, (0x5A1B2C3, 0x6B2C3D4, 0x7C3D4E5, 0x0D4E5F6))
    scenario.pulse_train(2, 80, 80)
    scenario.traffic = frame_start_edge(2, 80, 80) + 200
    plain = simulate(scenario)
    plan = MetalPlan(scenario, plain, channels, frame_start_edge(2, 80, 4))

    # The even lanes disarm with 0x0 and the odd ones freeze with 0x1, issued at the edge of the capture, so that
    # the write lands after it at any landing, with events both inside and beyond the landing range.
    def disarm(lane):
        return RING_FREEZE if lane % 2 else 0

    captures = {}
    for lane in range(lanes):
        plan.write(lane, RING_TRIGGER)
    for lane in range(lanes):
        ring, entry = plan.word_after(lane, max(plan.busy[lane], plan.next_access - 1))
        scenario.write_at(ring, lane, RING_CTRL, disarm(lane))
        plan.next_access = ring + WRITE_SPACING
        plan.error(lane, entry)
        captures[lane] = entry
        plan.probe(lane, 3)
        plan.busy[lane] = max(plan.busy[lane], ring + LANDING_RANGE)
        plan.probe(lane, 1)

    # software polls, reads the newest entry while the ring is stopped, and clears triggered
    stopped = simulate(scenario)
    for lane in range(lanes):
        plan.read(lane)
        plan.read_newest(lane, stopped)
    for lane in range(lanes):
        plan.write(lane, RING_TRIGGERED)
        plan.probe(lane, 2)

    # then pinned writes, one or two edges before a capture on each lane and as many after it in the other turn
    offsets = (-1, 1, -2, 2)
    for turn in range(2):
        for lane in range(lanes):
            plan.write(lane, RING_TRIGGER)
            plan.meet(lane, disarm(lane + turn), offsets[lane] * (1 - 2 * turn), probes=2)
        for lane in range(lanes):
            plan.write(lane, RING_TRIGGERED)
            plan.probe(lane)
    plan.end(2, 80)
    metal_reads(scenario, channels, newest=0)
    final = simulate(scenario)
    for lane in range(lanes):
        for index in range(final.lane(lane).ring_ptr):
            scenario.read_entry(lane, RING + 8 * index)

    def check(result):
        for lane in range(lanes):
            plan.events(result, lane)
        live = {}
        for _, addr, _, value in result.live:
            live.setdefault(addr // LANE_WINDOW, []).append(value)
        for lane in range(lanes):
            entry = captures[lane]
            stored = (live[lane][2] << 32) | live[lane][1]
            assert live[lane][0] == RING_TRIGGERED | disarm(lane), (lane, live[lane])
            assert stored & 0x7F00 == entry["channel"] << 8 and stored & 0xFF == 1 + plan.errored[lane].index(entry) % 3
        print("  captures kept through the disarm on every lane: " +
              ", ".join(f"lane {lane} entry {(live[lane][2] << 32 | live[lane][1]):#x}" for lane in range(lanes)))
    return scenario, check


def error_pair(plan, lane, first, second):
    """Error two words of the lane whose events reach the ring in consecutive edges, of the given channels in turn."""
    words = plan.words[lane]
    for (ring, _, entry), (following, _, other) in zip(words, words[1:]):
        if ring > plan.busy[lane] and following == ring + 1 and (entry["channel"], other["channel"]) == (first, second):
            plan.error(lane, entry)
            plan.error(lane, other)
            return
    raise ModelError(f"{plan.scenario.name}: lane {lane} has no pair of channels {first} and {second}")


def metal_trigger(lanes=4):
    scenario = Scenario("metal_trigger", "events in consecutive edges, trigger set while frozen or triggered, "
                        "ring pointer writes while triggered", 1203, 3, lanes)
    scenario.metal = True
    channels = metal_lanes(scenario, 2, (0x1122334, 0x2233445, 0x3344556, 0x4455667))
    scenario.pulse_train(2, 80, 80)
    scenario.traffic = frame_start_edge(2, 80, 80) + 200
    plain = simulate(scenario)
    plan = MetalPlan(scenario, plain, channels, frame_start_edge(2, 80, 4))

    # wrap every ring, seven errored words of channel A in each eight, so that it stays in sync
    for lane in range(lanes):
        first = channels[lane][0]
        for index in range(300):
            ring, entry = plan.word_after(lane, plan.busy[lane], first)
            if index % 8 == 7:
                plan.busy[lane] = ring
            else:
                plan.error(lane, entry)
    wrap = {lane: len(plan.errored[lane]) for lane in range(lanes)}

    def armed(lane):
        # two events in consecutive edges while armed, channel A first on the even lanes
        first, second = channels[lane] if lane % 2 == 0 else reversed(channels[lane])
        yield lambda: plan.write(lane, RING_TRIGGERED | RING_TRIGGER)
        yield lambda: error_pair(plan, lane, first, second)
        yield lambda: plan.read(lane)

        # trigger set again while triggered, then the ring pointer written
        yield lambda: (plan.write(lane, RING_TRIGGER), plan.probe(lane, 2))
        yield lambda: (plan.write(lane, 0 if lane % 2 else MASK32, RING_PTR), plan.probe(lane))
        yield lambda: plan.read(lane, RING_PTR)
        yield lambda: plan.read(lane)

        # triggered cleared with trigger kept: the next written event triggers again
        yield lambda: (plan.write(lane, RING_TRIGGERED | RING_TRIGGER), plan.probe(lane, 2))

    def frozen(lane):
        # trigger set while frozen: nothing triggers until freeze clears
        yield lambda: plan.write(lane, RING_TRIGGERED | RING_FREEZE)
        yield lambda: (plan.write(lane, RING_TRIGGER | RING_FREEZE), plan.probe(lane, 2))
        yield lambda: plan.read(lane)
        yield lambda: (plan.write(lane, RING_TRIGGER), plan.probe(lane, 2))

    # the even lanes take the armed steps first and the odd lanes the frozen ones
    queues = [list(armed(lane)) + list(frozen(lane)) if lane % 2 == 0 else list(frozen(lane)) + list(armed(lane))
              for lane in range(lanes)]
    for index in range(len(queues[0])):
        for lane in [(lane + index) % lanes for lane in range(lanes)]:
            queues[lane][index]()
    plan.end(2, 80)
    metal_reads(scenario, channels, newest=0)
    for lane in range(lanes):
        for index in (0, 1, 2, 43, 44, 45, 46, 47, 48, 254, 255):
            scenario.read_entry(lane, RING + 8 * index)

    def check(result):
        for lane in range(lanes):
            model = result.lane(lane)
            events = plan.events(result, lane)
            assert wrap[lane] > 256 and model.ring_wrapped == 0, lane
            assert model.ring_ctrl == RING_TRIGGERED | RING_TRIGGER, (lane, model.ring_ctrl)
            assert events - model.ring_dropped > 256
        live = {}
        for _, addr, _, value in result.live:
            live.setdefault(addr // LANE_WINDOW, []).append(value)
        for lane in range(lanes):
            values = live[lane] if lane % 2 == 0 else live[lane][1:] + live[lane][:1]
            assert values[0] == 0x6 and values[1] >> 8 == 0x100 and values[2] == 0x6 and values[3] == 0x3, live[lane]
        print(f"  rings wrapped after {min(wrap.values())} events, then pointer writes while triggered")
    return scenario, check


def metal_reset(lanes=4):
    scenario = Scenario("metal_reset", "presetn and rst_n while triggered is set", 1204, 2, lanes)
    scenario.metal = True
    channels = metal_lanes(scenario, 40, (0x0F1E2D3, 0x1E2D3C4, 0x2D3C4B5, 0x3C4B5A6))
    scenario.setup.append((GLOBAL_SCRATCH, 0x5EED1234))
    for lane in range(lanes):
        scenario.setup_write(lane, RING_CTRL, RING_TRIGGER)
    scenario.pulse_train(2, 80, 60)
    scenario.traffic = frame_start_edge(2, 80, 60) + 200
    plain = simulate(scenario)

    # Channel A sends two words a frame, so it takes some frames to enter sync.
    plan = MetalPlan(scenario, plain, channels, frame_start_edge(2, 80, 6))

    # a capture on every lane, then each lane leaves triggered set with other bits
    after = {1: 0, 2: RING_TRIGGER | RING_FREEZE, 3: RING_FREEZE}
    for lane in range(lanes):
        plan.probe(lane)
    for lane in range(lanes):
        if lane in after:
            plan.write(lane, after[lane])
        plan.probe(lane)

    # presetn keeps RING_CTRL, so the rings stay stopped through it and after it
    presetn = max(plan.next_access, max(plan.busy.values()) + 1)
    scenario.apb_resets.append((presetn, APB_RESET_LENGTH))
    for lane in range(lanes):
        plan.busy[lane] = presetn
        plan.probe(lane)
    plan.next_access = presetn + APB_RESET_LENGTH + RESET_QUIET
    for lane in range(lanes):
        plan.read(lane)
        plan.probe(lane)

    # clear triggered on every lane, lane 3 armed again, and arm the others again before the core reset
    for lane in range(lanes):
        plan.write(lane, RING_TRIGGERED | RING_TRIGGER if lane == 3 else RING_TRIGGERED)
        plan.probe(lane, 2)
    for lane in range(3):
        plan.write(lane, RING_TRIGGER)
        plan.probe(lane)
    plan.write(1, RING_FREEZE)
    plan.write(3, RING_TRIGGER | RING_FREEZE)

    # rst_n between two frames clears every field, after the pulses stopped
    reset = max(plan.next_access, max(plan.busy.values()) + 1) + WRITE_SPACING
    last_pulse = max(cycle for cycle in scenario.pulses if cycle + 80 + 20 < reset)
    scenario.pulses = {cycle for cycle in scenario.pulses if cycle <= last_pulse}
    release = scenario.core_reset(reset)
    plan.next_access = release + RESET_QUIET
    for lane in range(lanes):
        plan.busy[lane] = plan.next_access
    for lane in (0, 3):
        plan.read(lane)
    for lane in (1, 2):
        plan.read(lane, RING_PTR)

    # software enables the lanes again on slot 0 and arms lanes 2 and 3, then the pulses come again
    for lane in range(lanes):
        plan.write(lane, 80 << 16 | 3, CTRL)
        plan.write(lane, 0x80 | channels[lane][0], SHADOW_CAL)
        plan.write(lane, 1, SWAP)
    for lane in (2, 3):
        plan.write(lane, RING_TRIGGER)
    restart = plan.next_access + 40
    scenario.pulse_train(restart, 80, 30)
    scenario.traffic = frame_start_edge(restart, 80, 30) + 200
    rerun = simulate(scenario)
    after_reset = MetalPlan(scenario, rerun, {lane: channels[lane][:1] for lane in range(lanes)}, restart)
    for lane in range(lanes):
        after_reset.busy[lane] = max(restart, plan.busy[lane])
        after_reset.words[lane] = [word for word in after_reset.words[lane] if word[0] > restart + 8 * 80]
        after_reset.probe(lane, 2)
    after_reset.next_access = plan.next_access
    after_reset.end(restart, 80)

    # the entries written before the reset stay in the ring memory
    metal_reads(scenario, channels, newest=0)
    final = simulate(scenario)
    for lane in range(lanes):
        for index, entry in enumerate(final.lane(lane).ring):
            if entry is not None:
                scenario.read_entry(lane, RING + 8 * index)
    scenario.reads.append(GLOBAL_SCRATCH)

    def check(result):
        live = {}
        for _, addr, _, value in result.live:
            live.setdefault(addr // LANE_WINDOW, []).append(value)
        assert [live[lane][0] for lane in range(lanes)] == [0x6, 0x4, 0x7, 0x5], live
        assert [live[lane][1] for lane in range(lanes)] == [0, 0, 0, 0], live
        for lane in range(lanes):
            plan.events(result, lane)
            after_reset.events(result, lane)
            model = result.lane(lane)
            assert model.ring_ptr == (1 if lane >= 2 else 2), (lane, model.ring_ptr)
        assert result.read_value(GLOBAL_SCRATCH) == 0
        print("  RING_CTRL kept through presetn, cleared by rst_n; the rings start again at entry 0")
    return scenario, check


METAL_BUILDERS = [metal_meet, metal_disarm, metal_trigger, metal_reset]


def load_case(path):
    """Read a .case file back into a scenario and its expected G, V, L and R records."""
    scenario = Scenario(os.path.basename(path)[:-5], "", 0, 1)
    expected_samples = {}
    expected_reads = []
    expected_live = []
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
            elif kind == "LANES":
                scenario.lanes = int(values[0])
            elif kind == "W":
                scenario.setup.append((int(values[0], 16), int(values[1], 16)))
            elif kind == "P":
                scenario.pulses.add(int(values[0]))
            elif kind in ("A", "AP"):
                write = (int(values[0]), int(values[1], 16), int(values[2], 16))
                scenario.writes.append(write)
                if kind == "AP":
                    scenario.pinned.add(write)
            elif kind == "REVISION":
                scenario.metal = values[0] == "metal"
            elif kind == "Q":
                scenario.apb_resets.append((int(values[0]), int(values[1])))
            elif kind == "L":
                scenario.live_reads.append((int(values[0]), int(values[1], 16)))
                expected_live.append((int(values[0]), int(values[1], 16), True, int(values[2], 16)))
            elif kind == "LE":
                scenario.live_reads.append((int(values[0]), int(values[1], 16)))
                expected_live.append((int(values[0]), int(values[1], 16), False, 0))
            elif kind == "X":
                scenario.masks[(int(values[0], 16), int(values[1]))] = int(values[2], 16)
            elif kind == "C":
                scenario.cm_overrides[(int(values[0], 16), int(values[1]))] = int(values[2], 16)
            elif kind == "H":
                lane, first, count = int(values[0], 16), int(values[1]), int(values[2])
                scenario.holds.update((lane, cycle) for cycle in range(first, first + count))
                scenario.stall = True
            elif kind == "N":
                scenario.resets.append((int(values[0]), int(values[1])))
            elif kind == "V":
                lane, first, count = int(values[0], 16), int(values[1]), int(values[2])
                expected_samples.update(((lane, cycle), HELD_WORD) for cycle in range(first, first + count))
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
    return scenario, expected_samples, expected_reads, expected_live


def replay_case(path, lanes=None):
    """Run a case file in the model from its own records and compare every G, V, L and R record.

    With lanes given, the case must be one of that lane count.
    """
    scenario, expected_samples, expected_reads, expected_live = load_case(path)
    if lanes is not None and scenario.lanes != lanes:
        raise ModelError(f"{path}: a case of {scenario.lanes} lanes among the cases of {lanes}")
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
        raise ModelError(f"{path}: G or V records differ, first at {(missing + differ)[0]}")
    if result.live != expected_live:
        raise ModelError(f"{path}: L records differ")
    if result.reads != expected_reads:
        raise ModelError(f"{path}: R records differ")
    return len(samples), len(expected_live), len(expected_reads)


# Cases that take the lane count as their argument. The stall cases belong to the three-lane stall revision alone.
LANE_BUILDERS = [trace_basic, gmp_edges, swap_resize, restart, errors, cm_error, dead_channel, frame_pulse,
                 every_channel]


def sharpened(builder):
    """The builder's three-lane case as the four-lane cases are built, named with _sharp."""
    def build():
        return builder(LANES, sharp=True)
    build.__name__ = builder.__name__ + "_sharp"
    return build


# every_channel's sharper test, resyncs whose flag lookup shows every channel bit, has a compact case of its own,
# because every_channel_sharp would repeat the whole of every_channel for it.
SHARP_BUILDERS = [sharpened(builder) for builder in LANE_BUILDERS if builder is not every_channel] + [resync_bits]
BUILDERS = LANE_BUILDERS + SHARP_BUILDERS + STALL_BUILDERS


def builders_for(lanes):
    """The case builders of a lane count, each ready to be called with no argument."""
    if lanes == LANES:
        return BUILDERS
    builders = LANE_BUILDERS + METAL_BUILDERS
    return [functools.wraps(builder)(functools.partial(builder, lanes)) for builder in builders]


def check_every_lane(scenario, result):
    """Check that every lane sends words and that the final reads reach every lane."""
    for lane in range(scenario.lanes):
        assert result.loopback.sampled[lane], f"{scenario.name}: lane {lane} sends no word"
        assert any(addr // LANE_WINDOW == lane for addr in scenario.reads), \
            f"{scenario.name}: no final read of lane {lane}"


def main():
    parser = argparse.ArgumentParser(description="Write the Canopy-TSE test cases from the reference model.")
    parser.add_argument("names", nargs="*", help="scenarios to write (default: all)")
    parser.add_argument("--lanes", type=int, choices=sorted(CASE_FOLDERS),
                        help="lane count of the block (default 3; with --replay, every lane count)")
    parser.add_argument("--output", help="folder for the .case files (default tests/cases, at 4 lanes tests/cases/x4)")
    parser.add_argument("--quick", action="store_true", help="skip the reruns with other landings")
    parser.add_argument("--replay", action="store_true",
                        help="check the case files in the output folder against the model instead")
    options = parser.parse_args()

    # replay one folder, or the folder of every lane count
    if options.replay:
        if options.output:
            folders = [(options.output, options.lanes)]
        elif options.lanes:
            folders = [(CASE_FOLDERS[options.lanes], options.lanes)]
        else:
            folders = [(CASE_FOLDERS[lanes], lanes) for lanes in sorted(CASE_FOLDERS)]
        for folder, lanes in folders:
            for name in sorted(os.listdir(folder)):
                if name.endswith(".case") and (not options.names or name[:-5] in options.names):
                    path = os.path.join(folder, name)
                    samples, live, reads = replay_case(path, lanes)
                    print(f"{os.path.relpath(path)}: {samples} G and V cycles, {live} live and {reads} final reads "
                          f"match the model")
        return

    lanes = options.lanes or LANES
    output = options.output or CASE_FOLDERS[lanes]
    builders = builders_for(lanes)
    unknown = set(options.names) - {builder.__name__ for builder in builders}
    if unknown:
        parser.error(f"no case {', '.join(sorted(unknown))} at {lanes} lanes")
    os.makedirs(output, exist_ok=True)

    for builder in builders:
        if options.names and builder.__name__ not in options.names:
            continue
        built = builder()
        scenario, check = built[0], built[1]
        print(f"{scenario.name}: {scenario.title}")
        scenario.check_schedule()
        result = simulate(scenario)
        check(result)
        if scenario.sharp:
            check_every_lane(scenario, result)
        if not options.quick:
            check_stable(scenario, result)
        path, records, size = write_case(scenario, result, output)
        print(f"  wrote {os.path.relpath(path)}: T {scenario.traffic}, {records} G lines, "
              f"{len(scenario.reads)} reads, {size} bytes")
    print("all cases written")


if __name__ == "__main__":
    main()
