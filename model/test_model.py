# Canopy-TSE reference model tests

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases  # noqa: E402
from tse_model import (  # noqa: E402
    CHK_RATE, CHK_STAGE_CH, CTRL, DEFERRED_READ_LIMIT, ERR_BITS, ERR_BITS_CLR, GEN_RATE, GEN_STAGE_LO, GEN_STATE,
    GLOBAL_ID, GLOBAL_SCRATCH, HELD_WORD, ID_VALUE, IDLE_WORD, MASK128, METAL_ID_VALUE, RESTART, RING, RING_CTRL,
    RING_PTR, SEED, SHADOW_CAL, STATUS, STATUS_PULSE_OVERRUN, SWAP, ZERO_SEED_STATE, Engine, GenContext, Lane,
    Loopback, ModelError, gmp_step, pack_rate, payload_mask, prbs_expand, prbs_jump, rate_value, state_from_word,
    word_bytes, word_data,
)

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


# bit-serial PRBS31: x^31 + x^28 + 1, S[0] newest

def serial_bits(state, count):
    bits = []
    for _ in range(count):
        bit = ((state >> 27) & 1) ^ ((state >> 30) & 1)
        state = ((state << 1) | bit) & 0x7FFFFFFF
        bits.append(bit)
    return bits, state


def some_states(count, seed):
    rng = random.Random(seed)
    return [1, 0x40000000, ZERO_SEED_STATE, 0x2AAAAAAA] + [rng.getrandbits(31) | 1 for _ in range(count)]


# PRBS31

def test_expand_matches_bit_serial():
    for state in some_states(200, 1):
        bits, _ = serial_bits(state, 128)
        expanded = prbs_expand(state)
        for j, bit in enumerate(bits):
            assert (expanded >> (127 - j)) & 1 == bit


def test_sequence_follows_polynomial():
    bits, _ = serial_bits(0x1234567, 2000)
    for n in range(31, 2000):
        assert bits[n] == bits[n - 28] ^ bits[n - 31]


def test_jump_equals_repeated_steps():
    for state in some_states(50, 2):
        for nbytes in range(17):
            _, stepped = serial_bits(state, 8 * nbytes)
            assert prbs_jump(state, nbytes) == stepped


def test_zero_state_stays_zero():
    assert prbs_expand(0) == 0
    assert all(prbs_jump(0, nbytes) == 0 for nbytes in range(17))


def test_word_layout():
    for state in some_states(20, 3):
        bits, _ = serial_bits(state, 128)
        for nbytes in range(17):
            data = word_data(state, nbytes)
            for j in range(128):
                expected = (1 - bits[j]) if j < 8 * nbytes else 0
                assert (data >> (127 - j)) & 1 == expected


def test_state_from_received_word():
    for state in some_states(20, 4):
        for nbytes in range(4, 17):
            assert state_from_word(word_data(state, nbytes), nbytes) == prbs_jump(state, nbytes)


# GMP

def frame_bytes(words, cm_base, d):
    q, r = cm_base // words, cm_base % words
    acc = 0
    total = 0
    error = False
    for _ in range(words):
        q_prime, carry, acc = gmp_step(acc, words, q, r, d)
        count, over = word_bytes(q_prime, carry)
        total += count
        error |= over
    return total, error


def cm_sequence(frac, frames):
    accumulator = 0
    sequence = []
    for _ in range(frames):
        accumulator += frac
        sequence.append(accumulator >> 16)
        accumulator &= 0xFFFF
    return sequence


@pytest.mark.parametrize("words, cm_base, frac", [
    (1, 15, 0x9000),      # W = 1 at the limit
    (1, 7, 0xC000),
    (1, 16, 0),           # q = 16, r = 0, no fraction
    (5, 80, 0),           # q = 16, r = 0, W > 1
    (6, 95, 0x5555),      # Cm_base + 1 = 16W
    (72, 1000, 0x8000),   # the review's case
    (96, 1200, 0x0001),
    (1023, 16367, 0xFFFF),
])
def test_frame_bytes_equal_cm(words, cm_base, frac):
    for d in [0] + cm_sequence(frac, 40):
        total, error = frame_bytes(words, cm_base, d)
        assert total == cm_base + d
        assert not error


def test_frame_bytes_random_rates():
    rng = random.Random(5)
    for _ in range(400):
        words = rng.randint(1, 1023)
        cm_base = rng.randint(0, 16 * words - 1)
        for d in (0, 1):
            total, error = frame_bytes(words, cm_base, d)
            assert total == cm_base + d and not error


def test_over_the_limit_clamps_and_flags():
    total, error = frame_bytes(2, 32, 1)
    assert error and total == 32
    total, error = frame_bytes(1, 17, 0)
    assert error and total == 16
    total, error = frame_bytes(4, 64, 1)
    assert error and total == 64


def test_gmp_step_at_the_widest_sum():
    assert gmp_step(1022, 1023, 3, 1021, 1) == (3, 1, 1021)
    assert gmp_step(1022, 1023, 3, 1022, 1) == (4, 0, 1022)
    assert gmp_step(0, 1, 16, 0, 1) == (17, 0, 0)
    assert word_bytes(17, 0) == (16, True)


def test_r_prime_keeps_ten_bits():
    # r = 1023 with d = 1 gives r' = 0 and q' = q, and no word carries
    assert gmp_step(0, 20, 3, 1023, 1) == (3, 0, 0)
    assert gmp_step(19, 20, 3, 1023, 1) == (3, 0, 19)
    assert gmp_step(0, 20, 3, 1023, 0) == (3, 1, 1003)
    assert gmp_step(5, 0, 3, 1023, 1) == (3, 1, 5)
    assert gmp_step(0, 1023, 3, 1022, 1) == (4, 0, 0)


def test_zero_words_carry_q_plus_two():
    # W = 0 with r = 0 wraps and carries at every word, and acc stays where it was
    assert gmp_step(0, 0, 5, 0, 0) == (6, 1, 0)
    assert gmp_step(7, 0, 13, 0, 0) == (14, 1, 7)
    assert word_bytes(*gmp_step(0, 0, 14, 0, 0)[:2]) == (16, False)
    assert word_bytes(*gmp_step(0, 0, 15, 0, 0)[:2]) == (16, True)


# lane generator

def single_lane(frame_words, calendar, rates, seed=0x1357, chk=True, stall=False):
    engine = Engine(lanes=1, stall=stall)
    ctrl = (frame_words % 1024) << 16 | (2 if chk else 0) | 1
    assert engine.write(CTRL, ctrl)
    assert engine.write(0x00C, seed)
    for ch, (words, cm_base, frac) in rates.items():
        value = rate_value(words, cm_base, frac)
        for base in (GEN_RATE, CHK_RATE):
            assert engine.write(base + 8 * ch, value & 0xFFFFFFFF)
            assert engine.write(base + 8 * ch + 4, value >> 32)
    for slot, ch in enumerate(calendar):
        if ch is not None:
            assert engine.write(SHADOW_CAL + 4 * slot, 0x80 | ch)
    assert engine.write(SWAP, 1)
    return engine


def run(engine, cycles, pulses, delay=2, masks=None, holds=None, writes=None):
    loopback = Loopback(engine, delay)
    for cycle in range(cycles):
        loopback.run_edge(cycle, cycle in pulses, masks, None, holds)
        for addr, data in (writes or {}).get(cycle, []):
            assert engine.write(addr, data)
    return loopback


def test_first_word_ten_edges_after_pulse():
    engine = single_lane(80, [1] * 80, {1: (80, 900, 0)})
    loopback = run(engine, 200, {2, 83})
    sampled = loopback.sampled[0]
    assert min(sampled) == 12
    assert sampled[12][3] == 1 and sampled[12][2] == 0
    assert sampled[93][2:4] == (1, 1)
    assert all(sampled[cycle][2] == 1 for cycle in range(93, 173))
    assert 173 not in sampled


def test_bytes_per_frame_equal_signalled_cm():
    calendar = [None] * 80
    calendar[3] = 1
    for slot in range(10, 14):
        calendar[slot] = 2
    for slot in range(20, 80, 3):
        calendar[slot] = 3
    rates = {1: (1, 15, 0x9000), 2: (4, 63, 0x5555), 3: (20, 170, 0x1234)}
    engine = single_lane(80, calendar, rates)
    run(engine, 81 * 20 + 100, {2 + 81 * index for index in range(20)})
    totals = {}
    signalled = {}
    for entry in engine.lanes[0].gen_trace:
        key = (entry["channel"], entry["frame"])
        totals[key] = totals.get(key, 0) + entry["bytes"]
        signalled[key] = entry["cm"]
        assert not entry["rate_error"]
    checked = 0
    for (ch, frame), total in totals.items():
        if (ch, frame - 1) in signalled:
            assert total == signalled[(ch, frame - 1)]
            checked += 1
    assert checked == 3 * 18


def test_seed_zero_starts_from_all_ones():
    engine = single_lane(80, [4] * 80, {4: (80, 1280, 0)}, seed=0)
    run(engine, 200, {2, 83})
    first = engine.lanes[0].gen_trace[0]
    assert first["start_state"] == ZERO_SEED_STATE
    assert first["first"] and first["restart"]


def test_restart_requests_merge_and_wait_for_next_frame():
    engine = single_lane(80, [6] * 80, {6: (80, 1000, 0x4000)})
    lane = engine.lanes[0]
    loopback = Loopback(engine, 2)
    pulses = {2 + 81 * index for index in range(6)}
    for cycle in range(81 * 6 + 40):
        loopback.run_edge(cycle, cycle in pulses)
        if cycle in (200, 230):
            assert engine.write(RESTART, 0x100 | 6)
    restarts = [entry["frame"] for entry in lane.gen_trace if entry["restart"]]
    assert restarts == [2, 4]


def test_cold_restart_clears_cn_and_d():
    engine = single_lane(80, [7] * 80, {7: (80, 1000, 0xF000)})
    lane = engine.lanes[0]
    for ch in range(128):
        lane.gen_state[ch] = GenContext(0x1111, 5, 1, 1, 0xFFFF)
    run(engine, 200, {2, 83})
    first = lane.gen_trace[0]
    assert first["d"] == 0 and first["cm"] == 1000
    assert lane.gen_state[7].cn == 0xF000


def test_frame_pulse_rules():
    engine = single_lane(100, [1, None] * 40, {1: (50, 400, 0)})
    lane = engine.lanes[0]
    loopback = Loopback(engine, 2)
    pulses = {2, 50, 60, 400}
    for cycle in range(700):
        loopback.run_edge(cycle, cycle in pulses)
    starts = sorted({entry["edge"] - entry["index"] for entry in lane.gen_trace})
    assert starts == [104, 402]
    assert lane.status() & STATUS_PULSE_OVERRUN
    assert lane.gen_frame_no == 3
    assert engine.write(STATUS, STATUS_PULSE_OVERRUN)
    assert not lane.status() & STATUS_PULSE_OVERRUN


def test_loopback_clean_with_r_at_its_limit():
    # Fields out of agreement are taken as they are, and both sides map them by one rule.
    engine = Engine(lanes=1)
    assert engine.write(CTRL, 80 << 16 | 3)
    rates = {10: pack_rate(20, 3, 1023, 70, 0xFFFF)}
    for ch in (11, 12, 13):
        rates[ch] = rate_value(20, 60 + 7 * ch, 0x1111 * ch)
    for ch, value in rates.items():
        for base in (GEN_RATE, CHK_RATE):
            assert engine.write(base + 8 * ch, value & 0xFFFFFFFF)
            assert engine.write(base + 8 * ch + 4, value >> 32)
    for slot in range(80):
        assert engine.write(SHADOW_CAL + 4 * slot, 0x80 | (10 + slot % 4))
    assert engine.write(SWAP, 1)
    run(engine, 80 * 32 + 40, {2 + 80 * index for index in range(32)})
    lane = engine.lanes[0]
    short = [entry for entry in lane.gen_trace if entry["channel"] == 10 and entry["d"] == 1]
    assert short and all(entry["bytes"] == 3 for entry in short)
    counted = [entry for entry in lane.chk_trace if entry["channel"] == 10 and entry["counted"]]
    assert len(counted) > 20 * 25
    assert lane.err_bits[10] == 0
    assert lane.sync_loss_count == 0
    assert lane.in_sync[10] == 1


def test_staging_locked_until_the_stage_is_done():
    calendar = [1] * 20 + [2] * 20 + [None] * 40
    engine = single_lane(80, calendar, {1: (20, 200, 0x1000), 2: (20, 220, 0x2000)})
    lane = engine.lanes[0]
    loopback = Loopback(engine, 2)
    pulses = {2 + 80 * index for index in range(8)}
    first = rate_value(30, 300, 0x3000)
    second = rate_value(30, 330, 0x4000)
    phases = []
    for cycle in range(80 * 8 + 40):
        loopback.run_edge(cycle, cycle in pulses)
        status = lane.status()
        if cycle == 200:
            # the first resize, accepted at the next frame start
            assert engine.write(0x018, first & 0xFFFFFFFF)
            assert engine.write(0x01C, first >> 32)
            assert engine.write(0x014, 0x80000000 | 1)
            assert engine.write(SWAP, 1)
        if cycle in (260, 330):
            phases.append(status & 3)
        if cycle == 330:
            # frame f + 1: the shadow calendar is open, the staging and SWAP are not
            for slot in range(40, 50):
                assert engine.write(SHADOW_CAL + 4 * slot, 0x82)
            assert not engine.write(0x018, second & 0xFFFFFFFF)
            assert not engine.write(0x01C, second >> 32)
            assert not engine.write(0x014, 0x80000000 | 2)
            assert not engine.write(SWAP, 1)
            assert engine.read(0x014) == (True, 0x80000000 | 1)
        if cycle == 410:
            # frame f + 2: the stage is done and the second resize goes ahead
            phases.append(status & 3)
            assert engine.read(0x014) == (True, 1)
            assert engine.write(0x018, second & 0xFFFFFFFF)
            assert engine.write(0x01C, second >> 32)
            assert engine.write(0x014, 0x80000000 | 2)
            assert engine.write(SWAP, 1)
    assert phases == [3, 2, 0]
    assert lane.gen_rate[1] == first
    assert lane.gen_rate[2] == second
    assert lane.status() & 3 == 2


# checker sync rules, driven word by word

class Feeder:
    """Drive one lane's checker with words of a single channel."""

    def __init__(self, nbytes=16, words=1000, start_state=0x1ABCDEF):
        self.lane = Lane(0)
        self.lane.write(CTRL, 2)
        self.words = words
        self.cm_base = nbytes * words
        value = rate_value(words, self.cm_base, 0)
        self.lane.write(CHK_RATE + 8 * 9, value & 0xFFFFFFFF)
        self.lane.write(CHK_RATE + 8 * 9 + 4, value >> 32)
        self.nbytes = nbytes
        self.state = start_state
        self.edge = 0
        self.count = 0

    def idle(self, cycles=1):
        for _ in range(cycles):
            self.lane.step(self.edge, 0, (0, 0, 0, 0, 0))
            self.edge += 1

    def word(self, mask=0, data=None, cm=None, frame_start=None):
        if data is None:
            data = word_data(self.state, self.nbytes)
        self.state = prbs_jump(self.state, self.nbytes)
        frame_start = (self.count == 0) if frame_start is None else frame_start
        cm = self.cm_base if cm is None else cm
        self.lane.step(self.edge, 0, (data ^ mask, 9, 1, int(frame_start), cm))
        self.edge += 1
        self.count += 1

    def synced(self):
        return [entry["synced"] for entry in self.lane.chk_trace]


def test_sync_enters_after_four_clean_words_and_lags_three_cycles():
    feeder = Feeder()
    for _ in range(12):
        feeder.word()
    feeder.idle(10)
    # word 0 loads, words 1 to 4 are clean, and word 4's update reaches word 7
    assert feeder.synced() == [0] * 7 + [1] * 5
    assert feeder.lane.in_sync[9] == 1


def test_sync_update_seen_at_three_cycles_not_two():
    for spacing, first_synced in ((2, 6), (3, 5)):
        feeder = Feeder()
        for _ in range(9):
            feeder.word()
            feeder.idle(spacing - 1)
        feeder.idle(10)
        assert feeder.synced().index(1) == first_synced


def test_eight_errored_words_lose_sync_and_two_more_count():
    feeder = Feeder()
    for _ in range(12):
        feeder.word()
    masks = [1 << (127 - index) for index in range(10)]
    for mask in masks:
        feeder.word(mask)
    for _ in range(10):
        feeder.word()
    feeder.idle(10)
    lane = feeder.lane
    trace = lane.chk_trace
    assert [entry["counted"] for entry in trace[12:22]] == [True] * 10
    assert not trace[22]["counted"]
    assert lane.err_bits[9] == 10
    assert lane.sync_loss_count == 1
    assert lane.ring_ptr == 10
    # words 22 to 25 regain, and word 25's update reaches word 28
    assert [entry["synced"] for entry in trace[22:32]] == [0] * 6 + [1] * 4
    assert lane.in_sync[9] == 1


def test_seven_errored_words_keep_sync():
    feeder = Feeder()
    for _ in range(12):
        feeder.word()
    for index in range(7):
        feeder.word(1 << index)
    feeder.word()
    for index in range(7):
        feeder.word(1 << index)
    feeder.idle(10)
    assert feeder.lane.sync_loss_count == 0
    assert feeder.lane.err_bits[9] == 14


def test_short_words_out_of_sync_take_the_jump():
    feeder = Feeder(nbytes=3)
    for _ in range(20):
        feeder.word()
    feeder.idle(10)
    # the memory held zero, and zero predicts a constant sequence
    assert feeder.lane.in_sync[9] == 0
    assert all(entry["start_state"] == 0 for entry in feeder.lane.chk_trace)


def test_constant_payload_never_syncs():
    for fill in (0, MASK128):
        feeder = Feeder()
        for _ in range(40):
            feeder.word(data=fill & payload_mask(16))
        feeder.idle(10)
        assert feeder.lane.in_sync[9] == 0
        assert feeder.lane.err_bits[9] == 0


def test_cm_error_counts_once_and_clears_sync():
    feeder = Feeder(words=8)
    for _ in range(8):
        feeder.word()
    feeder.idle(10)
    assert feeder.lane.in_sync[9] == 1
    feeder.count = 0
    feeder.word(cm=feeder.cm_base + 2)
    for _ in range(7):
        feeder.word(cm=0x4444)
    feeder.idle(10)
    lane = feeder.lane
    assert lane.cm_err_count == 1
    assert lane.in_sync[9] == 0
    assert lane.sync_loss_count == 1
    assert lane.err_bits[9] == 0
    assert lane.chk_state[9].cm_err == 1


def test_received_cm_plus_one_is_accepted():
    feeder = Feeder(nbytes=10, words=4)
    for frame in range(6):
        feeder.count = 0
        for _ in range(4):
            feeder.word(cm=feeder.cm_base + (frame % 2))
        feeder.idle(5)
    assert feeder.lane.cm_err_count == 0


def test_resync_clears_the_flag():
    feeder = Feeder()
    for _ in range(12):
        feeder.word()
    feeder.idle(10)
    assert feeder.lane.write(RESTART, 0x200 | 9)
    assert feeder.lane.in_sync[9] == 0
    assert feeder.lane.sync_loss_count == 1


# registers

def test_high_half_returns_the_latch():
    engine = single_lane(80, [1] * 80, {1: (80, 1000, 0x4321), 2: (80, 900, 0x1111)})
    low_one = engine.read(GEN_RATE + 8 * 1)
    assert low_one == (True, rate_value(80, 1000, 0x4321) & 0xFFFFFFFF)
    assert engine.read(GEN_RATE + 8 * 2 + 4) == (True, rate_value(80, 1000, 0x4321) >> 32)
    assert engine.read(GEN_RATE + 8 * 2) == (True, rate_value(80, 900, 0x1111) & 0xFFFFFFFF)
    assert engine.read(ERR_BITS + 8 * 7 + 4) == (True, rate_value(80, 900, 0x1111) >> 32)


def test_low_half_serves_later_high_writes():
    engine = Engine(lanes=1)
    low = rate_value(1, 8, 0) & 0xFFFFFFFF
    assert engine.write(GEN_RATE + 8 * 3, low)
    assert engine.write(GEN_RATE + 8 * 3 + 4, 0x1000)
    assert engine.write(GEN_RATE + 8 * 4 + 4, 0x2000)
    assert engine.write(CHK_RATE + 8 * 5 + 4, 0x3000)
    assert engine.read(GEN_RATE + 8 * 4) == (True, low)
    assert engine.read(GEN_RATE + 8 * 4 + 4) == (True, 0x2000)
    assert engine.read(CHK_RATE + 8 * 5) == (True, low)


def test_staged_entry_written_before_the_swap():
    engine = Engine(lanes=1)
    value = rate_value(3, 44, 0x1234)
    assert engine.write(GEN_STAGE_LO, value & 0xFFFFFFFF)
    assert engine.write(0x01C, value >> 32)
    assert engine.write(0x014, 0x80000000 | 6)
    assert engine.write(GEN_RATE + 8 * 6, value & 0xFFFFFFFF)
    assert engine.write(GEN_RATE + 8 * 6 + 4, value >> 32)
    assert engine.write(SWAP, 1)
    assert not engine.write(GEN_RATE + 8 * 6 + 4, value >> 32)
    assert engine.write(GEN_RATE + 8 * 7 + 4, value >> 32)


def test_read_and_clear():
    engine = single_lane(80, [1] * 80, {1: (80, 1000, 0)})
    lane = engine.lanes[0]
    lane.err_bits[1] = 0x1_0000_0005
    assert engine.read(ERR_BITS_CLR + 8) == (True, 5)
    assert engine.read(ERR_BITS_CLR + 12) == (True, 1)
    assert engine.read(ERR_BITS + 8) == (True, 0)
    assert engine.read(ERR_BITS + 12) == (True, 0)


def test_refused_writes():
    engine = single_lane(80, [1] * 80, {1: (80, 1000, 0)})
    # swap pending after setup
    assert not engine.write(SWAP, 1)
    assert not engine.write(SHADOW_CAL, 0x81)
    assert not engine.write(GEN_STAGE_LO, 5)
    assert not engine.write(GEN_STATE, 0)
    assert not engine.write(0x030, 0)
    assert not engine.write(0x008, 0)
    assert engine.write(RING_PTR, 0)
    assert engine.write(CHK_STAGE_CH, 0x80000003)
    assert not engine.write(CHK_STAGE_CH, 0x80000004)
    assert engine.read(STATUS) == (True, 0x5)
    assert engine.read(0x0002) == (False, 0)
    assert engine.read(0x4000) == (False, 0)
    assert engine.read(0x3F00) == (True, 0x54534501)
    assert engine.read(0x3F04) == (True, 0x0401)


def test_four_lanes_answer_in_the_last_window():
    three = Engine()
    four = Engine(lanes=4)
    assert three.read(0x3F04) == (True, 0x0803)
    assert four.read(0x3F04) == (True, 0x0A04)

    # lane 3's window at 0xC000 is refused at three lanes and served at four
    assert not three.write(0xC000 + SEED, 0x1234)
    assert three.read(0xC000 + SEED) == (False, 0)
    assert four.write(0xC000 + SEED, 0x1234)
    assert four.read(0xC000 + SEED) == (True, 0x1234)
    assert four.lanes[3].seed == 0x1234 and four.lanes[0].seed == 0

    # the global offsets of lane 3's window hold no register
    assert four.read(0xC000 + 0x3F00) == (False, 0)


def test_lane_count_outside_the_block_is_refused():
    with pytest.raises(ModelError):
        Engine(lanes=5)


def test_ring_freeze_counts_drops():
    lane = Lane(0)
    lane._ring_write(0x1234)
    lane.write(0x050, 1)
    for _ in range(3):
        lane._ring_write(0x5678)
    assert lane.read(RING_PTR) == (True, 1 | 3 << 16)
    assert lane.read(RING) == (True, 0x1234)
    assert lane.write(RING_PTR, 0)
    assert lane.read(RING_PTR) == (True, 1)


# case files

@pytest.mark.parametrize("builder", make_cases.BUILDERS, ids=lambda builder: builder.__name__)
def test_case_file_is_current(builder, tmp_path):
    built = builder()
    scenario, check = built[0], built[1]
    scenario.check_schedule()
    result = make_cases.simulate(scenario)
    check(result)
    path, _, _ = make_cases.write_case(scenario, result, str(tmp_path))
    committed = os.path.join(CASES, scenario.name + ".case")
    with open(path) as fresh, open(committed) as stored:
        assert fresh.read() == stored.read(), f"{committed} is out of date: run model/make_cases.py"


@pytest.mark.parametrize("name", sorted(name[:-5] for name in os.listdir(CASES) if name.endswith(".case")))
def test_case_file_replays(name):
    make_cases.replay_case(os.path.join(CASES, name + ".case"))


# four-lane cases

CASES_X4 = make_cases.CASE_FOLDERS[4]


@pytest.mark.parametrize("builder", make_cases.builders_for(4), ids=lambda builder: builder.__name__)
def test_four_lane_case_file_is_current(builder, tmp_path):
    scenario, check = builder()[:2]
    scenario.check_schedule()
    result = make_cases.simulate(scenario)
    check(result)
    make_cases.check_every_lane(scenario, result)
    path, _, _ = make_cases.write_case(scenario, result, str(tmp_path))
    committed = os.path.join(CASES_X4, scenario.name + ".case")
    with open(path) as fresh, open(committed) as stored:
        assert fresh.read() == stored.read(), f"{committed} is out of date: run model/make_cases.py --lanes 4"


@pytest.mark.parametrize("name", sorted(name[:-5] for name in os.listdir(CASES_X4) if name.endswith(".case")))
def test_four_lane_case_file_replays(name):
    make_cases.replay_case(os.path.join(CASES_X4, name + ".case"), lanes=4)


def test_case_of_other_lanes_is_refused():
    with pytest.raises(ModelError):
        make_cases.replay_case(os.path.join(CASES, "cm_error.case"), lanes=4)


# stall revision

MIXED = [1, 1, 2, None, 3, 3, 3, 3] * 10
MIXED_RATES = {1: (20, 250, 0x8000), 2: (10, 70, 0x1234), 3: (40, 600, 0xF000)}


def held(cycles):
    return {(0, cycle) for cycle in cycles}


def words(loopback):
    return [word for _, word in sorted(loopback.sampled[0].items())]


def stall_run(cycles, pulses, holds=(), stall=True, frame_words=80, writes=None, masks=None):
    engine = single_lane(frame_words, MIXED, MIXED_RATES, stall=stall)
    loopback = run(engine, cycles, pulses, masks=masks, holds=held(holds), writes=writes)
    return engine.lanes[0], loopback


def test_base_ignores_hold():
    pulses = {2, 83, 164}
    _, plain = stall_run(300, pulses, stall=False)
    _, holding = stall_run(300, pulses, holds=range(100, 140, 3), stall=False)
    assert holding.sampled == plain.sampled


def test_stall_revision_without_hold_is_the_base():
    pulses = {2, 83, 164}
    base_lane, base = stall_run(300, pulses, stall=False)
    stall_lane, stall = stall_run(300, pulses)
    assert stall.sampled == base.sampled
    assert stall_lane.gen_trace == base_lane.gen_trace


def test_one_hold_puts_one_held_cycle_after_the_next_edge():
    pulses = {2, 83}
    _, plain = stall_run(250, pulses)
    _, holding = stall_run(250, pulses, holds=[120])
    # sampled[c] is what the ports show after edge c - 1
    for cycle in range(100, 122):
        assert holding.sampled[0].get(cycle) == plain.sampled[0].get(cycle)
    assert 122 not in holding.sampled[0]
    assert holding.held[0] == {122}
    for cycle in range(122, 200):
        assert holding.sampled[0].get(cycle + 1) == plain.sampled[0].get(cycle)


def test_consecutive_holds_put_as_many_held_cycles():
    _, plain = stall_run(250, {2, 83})
    _, holding = stall_run(250, {2, 83}, holds=range(120, 125))
    assert all(cycle not in holding.sampled[0] for cycle in range(122, 127))
    assert holding.held[0] == set(range(122, 127))
    assert all(holding.sampled[0].get(cycle + 5) == plain.sampled[0].get(cycle) for cycle in range(122, 160))


def test_held_cycle_takes_no_slot_and_keeps_every_word():
    pulses = {2 + 100 * index for index in range(6)}
    plain_lane, plain = stall_run(700, pulses)
    lane, holding = stall_run(700, pulses, holds=list(range(150, 170)) + [250, 252, 254] + list(range(390, 398)))
    assert words(holding) == words(plain)
    assert lane.frame_trace == plain_lane.frame_trace
    assert [entry["index"] for entry in lane.gen_trace] == [entry["index"] for entry in plain_lane.gen_trace]


def test_pulse_pending_set_at_a_held_edge():
    lane, _ = stall_run(200, {2, 100}, holds=[100])
    assert lane.frame_trace[-1] == 102


def test_held_start_edge_delays_the_frame():
    lane, _ = stall_run(200, {2, 100}, holds=[101, 102])
    assert lane.frame_trace[-1] == 104
    assert not lane.status() & STATUS_PULSE_OVERRUN


def test_pulse_at_a_held_start_edge_is_dropped():
    plain, _ = stall_run(400, {2, 100, 101})
    assert plain.frame_trace == [4, 102, 182]
    assert not plain.status() & STATUS_PULSE_OVERRUN
    lane, _ = stall_run(400, {2, 100, 101}, holds=[101])
    assert lane.frame_trace == [4, 103]
    assert lane.status() & STATUS_PULSE_OVERRUN


def test_holds_beyond_the_spare_cycles():
    # frames of 80 words and one spare cycle: two holds make the next frame one edge late
    pulses = {2 + 81 * index for index in range(5)}
    plain, _ = stall_run(500, pulses)
    lane, _ = stall_run(500, pulses, holds=[100, 130])
    late = [edge - base for edge, base in zip(lane.frame_trace, plain.frame_trace)]
    assert late == [0, 0, 1, 0, 0]


def test_hold_longer_than_a_period_drops_a_pulse():
    pulses = {2 + 81 * index for index in range(6)}
    plain, _ = stall_run(700, pulses)
    lane, _ = stall_run(700, pulses, holds=range(100, 190))
    assert lane.gen_frame_no == plain.gen_frame_no - 1
    assert lane.status() & STATUS_PULSE_OVERRUN


def restart_run(holds, writes):
    pulses = {2 + 100 * index for index in range(5)}
    lane, _ = stall_run(520, pulses, holds=holds, writes=writes)
    return [entry["frame"] for entry in lane.gen_trace if entry["restart"] and entry["channel"] == 3]


def test_restart_while_the_first_word_waits_in_g0():
    # Channel 3's first word of frame 4 is issued at edge 308 and held in G0 at edges 309 to 312.
    assert restart_run([], {310: [(RESTART, 0x103)]}) == [2, 5]
    assert restart_run(range(308, 312), {310: [(RESTART, 0x103)]}) == [2, 4]
    assert restart_run(range(308, 312), {312: [(RESTART, 0x103)]}) == [2, 4]
    assert restart_run(range(308, 312), {313: [(RESTART, 0x103)]}) == [2, 5]


def test_restart_requests_merge_while_the_word_waits():
    writes = {250: [(RESTART, 0x103)], 310: [(RESTART, 0x103)]}
    assert restart_run([], writes) == [2, 4, 5]
    assert restart_run(range(308, 312), writes) == [2, 4]


def test_checker_counts_held_cycles_in_word_position():
    # held edges inside frame 4 move word 60 back, held edges before its start do not
    pulses = {2 + 100 * index for index in range(5)}
    for holds, position in (([320, 321], 62), ([300, 301], 60)):
        lane, _ = stall_run(520, pulses, holds=holds)
        entry = [entry for entry in lane.gen_trace if entry["frame"] == 4 and entry["index"] == 60][0]
        mask = {(0, entry["out_edge"] + 1 + 2): 1 << 127}
        lane, _ = stall_run(520, pulses, holds=holds, masks=mask)
        assert lane.ring_ptr == 1
        assert (lane.ring[0] >> 16) & 0x3FF == position


def test_core_reset_clears_the_hold_register():
    lane = Lane(0, stall=True)
    lane.step(0, 0, IDLE_WORD, hold=1)
    assert lane.hold_register == 1
    lane.reset()
    assert lane.hold_register == 0


def test_core_reset_in_a_hold():
    # mux_hold high at edges 139 to 218 holds edges 140 to 219, and rst_n is low at edges 150 to 189
    engine = single_lane(80, MIXED, MIXED_RATES, stall=True)
    loopback = Loopback(engine, 2)
    for cycle in range(300):
        loopback.run_edge(cycle, cycle in {2, 83}, holds=held(range(139, 219)), core_low=set(range(150, 190)))
    lane = engine.lanes[0]

    # held up to the lane's reset at edge 153, and again from the second edge after it leaves reset at 193
    assert loopback.held[0] == set(range(141, 154)) | set(range(195, 221))
    assert max(loopback.sampled[0]) == 140
    assert lane.ctrl == 0 and lane.gen_frame_no == 0 and all(lane.restart_flag) and not lane.busy()

    # the calendars keep their channels with the valid bits cleared, and the first bank is active again
    assert lane.active_cal is lane.first_bank
    assert all(valid == 0 for valid, _ in lane.active_cal + lane.shadow_cal)
    assert [ch for _, ch in lane.shadow_cal] == MIXED



def test_held_cycle_leaves_data_channel_and_cm_undefined():
    lane = Lane(0, stall=True)
    assert lane.step(0, 0, IDLE_WORD, hold=1) == IDLE_WORD
    assert lane.step(1, 0, IDLE_WORD) == HELD_WORD
    data, ch, valid, frame_start, cm = HELD_WORD
    assert (valid, frame_start) == (0, 0) and data is None and ch is None and cm is None


def test_held_cycles_loop_back_as_idle_words():
    lane, holding = stall_run(250, {2, 83}, holds=range(120, 125))
    assert all(holding.gen_sample(0, cycle) == IDLE_WORD for cycle in range(122, 127))
    assert lane.chk_trace and all(entry["edge"] not in range(124, 129) for entry in lane.chk_trace)


def test_generator_memory_accesses_wait_at_held_edges():
    lane = Lane(0, stall=True)
    lane.hold_register = 1
    assert lane.waits(GEN_RATE + 8 * 5 + 4, True) and not lane.waits(GEN_RATE + 8 * 5, True)
    assert lane.waits(GEN_RATE + 8 * 5, False) and lane.waits(GEN_STATE + 8 * 5, False)
    assert not lane.waits(GEN_STATE + 8 * 5 + 4, False) and not lane.waits(CHK_RATE + 8 * 5 + 4, True)
    assert not lane.waits(CTRL, True) and not lane.waits(STATUS, False)
    lane.hold_register = 0
    assert not lane.waits(GEN_RATE + 8 * 5 + 4, True)
    assert not Lane(0).waits(GEN_RATE + 8 * 5 + 4, True)


def held_scenario(hold):
    scenario = make_cases.Scenario("held_read", "", 1, 2)
    scenario.stall = True
    calendar = [3 if slot < 4 else None for slot in range(80)]
    scenario.program_lane(0, 80, calendar, {3: (60, 0x4000)}, seed=0x777)
    scenario.pulse_train(2, 100, 3)
    scenario.traffic = 2 + 2 * 100 + 2 + 80 + 8 + 2 + make_cases.SETTLE + 20 + hold
    make_cases.hold_edges(scenario, 0, 120, hold)
    scenario.read_at(130, 0, GEN_STATE + 8 * 3)
    return scenario


def test_deferred_read_is_served_after_the_hold():
    result = make_cases.simulate(held_scenario(200))
    plain = make_cases.simulate(make_cases.without_holds(held_scenario(200)))
    assert [(ok, value) for _, _, ok, value in result.live] == [(ok, value) for _, _, ok, value in plain.live]
    assert result.live[0][2]


def test_deferred_read_ends_with_an_error_after_its_limit():
    result = make_cases.simulate(held_scenario(DEFERRED_READ_LIMIT + 200))
    assert result.live == [(130, GEN_STATE + 8 * 3, False, 0)]


def test_case_file_keeps_held_cycles_and_live_reads(tmp_path):
    scenario = held_scenario(200)
    result = make_cases.simulate(scenario)
    path, _, _ = make_cases.write_case(scenario, result, str(tmp_path))
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert "H 0 119 200" in lines and "V 0 121 200" in lines
    assert any(line.startswith("L 130 1018 ") for line in lines)
    make_cases.replay_case(path)


# metal revision

class Ring:
    """Step one lane edge by edge, with ring events and register writes at chosen edges.

    The writes of an edge execute after its event, as the model takes a write that lands at that edge.
    """

    def __init__(self, metal=True):
        self.lane = Lane(0, metal=metal)
        self.edge = 0
        self.events = []

    def step(self, event=False, *writes):
        if event:
            entry = 0x100 + len(self.events)
            self.events.append(entry)
            self.lane.chk_ring[self.edge] = entry
        self.lane.step(self.edge, 0, IDLE_WORD)
        for offset, data in writes:
            assert self.lane.write(offset, data)
        self.edge += 1

    def write(self, offset, data):
        self.step(False, (offset, data))

    def ctrl(self):
        return self.lane.read(RING_CTRL)[1]

    def written(self):
        return self.lane.ring[:self.lane.ring_ptr]

    def dropped(self):
        return self.lane.ring_dropped


def test_metal_freeze_set_with_an_event_in_the_same_edge():
    ring = Ring()
    ring.step(True, (RING_CTRL, 0x1))
    ring.step(True)
    assert ring.written() == ring.events[:1] and ring.dropped() == 1 and ring.ctrl() == 0x1

    # with trigger set the event in the edge of the write also triggers
    ring = Ring()
    ring.write(RING_CTRL, 0x2)
    ring.step(True, (RING_CTRL, 0x3))
    ring.step(True)
    assert ring.written() == ring.events[:1] and ring.dropped() == 1 and ring.ctrl() == 0x7


def test_metal_freeze_clear_with_an_event_in_the_same_edge():
    ring = Ring()
    ring.write(RING_CTRL, 0x1)
    ring.step(True, (RING_CTRL, 0x0))
    ring.step(True)
    assert ring.written() == ring.events[1:] and ring.dropped() == 1 and ring.ctrl() == 0


def test_metal_trigger_set_with_an_event_in_the_same_edge():
    ring = Ring()
    ring.step(True, (RING_CTRL, 0x2))
    assert ring.ctrl() == 0x2
    ring.step(True)
    assert ring.ctrl() == 0x6
    ring.step(True)
    assert ring.written() == ring.events[:2] and ring.dropped() == 1


def test_metal_trigger_clear_with_a_triggering_event_in_the_same_edge():
    ring = Ring()
    ring.write(RING_CTRL, 0x2)
    ring.step(True, (RING_CTRL, 0x0))
    ring.step(True)
    assert ring.ctrl() == 0x4
    assert ring.written() == ring.events[:1] and ring.dropped() == 1


@pytest.mark.parametrize("data, rearmed", [(0x6, True), (0x4, False)])
def test_metal_triggered_clear_with_a_dropped_event_in_the_same_edge(data, rearmed):
    ring = Ring()
    ring.write(RING_CTRL, 0x2)
    ring.step(True)
    ring.step(True, (RING_CTRL, data))
    assert ring.ctrl() == data & 0x3
    ring.step(True)
    ring.step(True)
    assert ring.written() == (ring.events[:1] + ring.events[2:3] if rearmed else ring.events[:1] + ring.events[2:])
    assert ring.ctrl() == (0x6 if rearmed else 0x0)
    assert ring.dropped() == (2 if rearmed else 1)


@pytest.mark.parametrize("data", [0x4, 0x6])
def test_metal_capture_wins_over_a_clear_in_the_same_edge(data):
    ring = Ring()
    ring.write(RING_CTRL, 0x2)
    ring.step(True, (RING_CTRL, data))
    ring.step(True)
    assert ring.ctrl() == 0x4 | data & 0x2
    assert ring.written() == ring.events[:1] and ring.dropped() == 1


def test_metal_events_in_consecutive_edges_while_armed():
    ring = Ring()
    ring.write(RING_CTRL, 0x2)
    ring.step(True)
    ring.step(True)
    ring.step()
    assert ring.written() == ring.events[:1] and ring.dropped() == 1
    newest = (ring.lane.ring_ptr - 1) % 256
    assert ring.lane.read(RING + 8 * newest) == (True, ring.events[0])


def test_metal_trigger_set_while_frozen():
    ring = Ring()
    ring.write(RING_CTRL, 0x1)
    ring.write(RING_CTRL, 0x3)
    ring.step(True)
    ring.step(True)
    assert ring.written() == [] and ring.dropped() == 2 and ring.ctrl() == 0x3
    ring.write(RING_CTRL, 0x2)
    ring.step(True)
    ring.step(True)
    assert ring.written() == ring.events[2:3] and ring.dropped() == 3 and ring.ctrl() == 0x6


def test_metal_trigger_set_while_triggered():
    ring = Ring()
    ring.write(RING_CTRL, 0x2)
    ring.step(True)
    ring.write(RING_CTRL, 0x2)
    ring.step(True)
    assert ring.ctrl() == 0x6 and ring.written() == ring.events[:1] and ring.dropped() == 1
    ring.write(RING_CTRL, 0x6)
    assert ring.ctrl() == 0x2
    ring.step(True)
    ring.step(True)
    assert ring.ctrl() == 0x6 and ring.written() == [ring.events[0], ring.events[2]] and ring.dropped() == 2


def test_metal_ring_ptr_write_keeps_trigger_and_triggered():
    ring = Ring()
    for _ in range(256):
        ring.step(True)
    assert ring.lane.ring_wrapped == 1 and ring.lane.ring_ptr == 0
    ring.write(RING_CTRL, 0x2)
    ring.step(True)
    ring.step(True)
    assert ring.lane.read(RING_PTR) == (True, 1 | 1 << 8 | 1 << 16)
    ring.write(RING_PTR, 0xFFFFFFFF)
    assert ring.lane.read(RING_PTR) == (True, 1) and ring.ctrl() == 0x6
    ring.step(True)
    assert ring.lane.read(RING_PTR) == (True, 1 | 1 << 16)


def test_metal_core_reset_clears_every_field():
    ring = Ring()
    ring.write(RING_CTRL, 0x3)
    ring.write(RING_CTRL, 0x2)
    ring.step(True)
    ring.write(RING_CTRL, 0x3)
    assert ring.ctrl() == 0x7 and ring.lane.ring_ptr == 1
    ring.lane.step(ring.edge, 0, IDLE_WORD, reset=True)
    ring.edge += 1
    assert ring.ctrl() == 0 and ring.lane.read(RING_PTR) == (True, 0)
    ring.step(True)
    ring.step(True)
    assert ring.lane.ring[:2] == ring.events[1:] and ring.lane.ring_ptr == 2


def test_metal_apb_reset_keeps_ring_ctrl():
    engine = Engine(lanes=4, metal=True)
    lane = engine.lanes[3]
    assert engine.write(GLOBAL_SCRATCH, 0x1234)
    assert engine.write(3 * 0x4000 + RING_CTRL, 0x2)
    lane.step(0, 0, IDLE_WORD)
    lane._ring_write(0x55)
    engine.apb_reset()
    assert engine.read(GLOBAL_SCRATCH) == (True, 0)
    assert engine.read(3 * 0x4000 + RING_CTRL) == (True, 0x6)
    lane.step(1, 0, IDLE_WORD)
    lane._ring_write(0x66)
    assert lane.ring_ptr == 1 and lane.ring_dropped == 1


def test_metal_identity_and_base_ring_ctrl():
    assert Engine(lanes=4, metal=True).read(GLOBAL_ID) == (True, METAL_ID_VALUE)
    assert Engine(lanes=4).read(GLOBAL_ID) == (True, ID_VALUE)

    # the base keeps freeze alone and never triggers
    ring = Ring(metal=False)
    ring.write(RING_CTRL, 0x7)
    assert ring.ctrl() == 0x1
    ring.write(RING_CTRL, 0x2)
    ring.step(True)
    ring.step(True)
    assert ring.ctrl() == 0 and ring.written() == ring.events


def test_metal_case_file_keeps_pinned_writes_and_apb_resets(tmp_path):
    scenario = make_cases.Scenario("metal_records", "", 7, 2, 2)
    scenario.metal = True
    calendar = [3 if slot < 4 else None for slot in range(80)]
    scenario.program_lane(0, 80, calendar, {3: (60, 0x4000)}, seed=0x777)
    scenario.setup.append((GLOBAL_SCRATCH, 0x1234))
    scenario.pulse_train(2, 100, 3)
    scenario.traffic = 700
    scenario.write_at(100, 0, RING_CTRL, 0x2)
    scenario.pinned.add((100, RING_CTRL, 0x2))
    scenario.apb_resets.append((250, make_cases.APB_RESET_LENGTH))
    scenario.read_at(500, 0, RING_CTRL)
    scenario.reads.append(GLOBAL_SCRATCH)
    scenario.check_schedule()
    result = make_cases.simulate(scenario)
    assert result.read_value(GLOBAL_SCRATCH) == 0 and result.live == [(500, RING_CTRL, True, 0x2)]
    path, _, _ = make_cases.write_case(scenario, result, str(tmp_path))
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert "REVISION metal" in lines and "AP 100 50 2" in lines and "Q 250 40" in lines
    replayed, _, _, _ = make_cases.load_case(path)
    assert replayed.metal and replayed.pinned == {(100, RING_CTRL, 0x2)} and replayed.apb_resets == [(250, 40)]
    make_cases.replay_case(path)
