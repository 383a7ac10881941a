# Canopy-TSE lane reference model

import random

MASK10 = 0x3FF
MASK16 = 0xFFFF
MASK31 = 0x7FFFFFFF
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1

SLOTS = 80
CHANNELS = 128
RING_ENTRIES = 256
ZERO_SEED_STATE = 0x7FFFFFFF

GEN_LATENCY = 7
CHK_LOOP_DELAY = 4
CHK_UPDATE_DELAY = 6
CHK_RING_DELAY = 8
SYNC_ENTER_RUN = 4
SYNC_LOSE_RUN = 8
DEFERRED_READ_LIMIT = 1024
# The lanes take a core reset at the fourth edge that samples rst_n low, and leave it at the fourth high one.
CORE_RESET_DELAY = 3

LANES = 3
MIN_LANES = 2
MAX_LANES = 4
SCAN_CHAINS = 2 * LANES + 2
ID_VALUE = 0x54534501
METAL_ID_VALUE = 0x54534502

STATUS_SWAP_PENDING = 1 << 0
STATUS_GEN_STAGE_BUSY = 1 << 1
STATUS_CHK_STAGE_ARMED = 1 << 2
STATUS_GEN_RATE_ERROR = 1 << 8
STATUS_PULSE_OVERRUN = 1 << 9
STATUS_CHK_RATE_ERROR = 1 << 10
STATUS_STICKY = STATUS_GEN_RATE_ERROR | STATUS_PULSE_OVERRUN | STATUS_CHK_RATE_ERROR

# RING_CTRL fields, trigger and triggered in the metal revision only
RING_FREEZE = 1 << 0
RING_TRIGGER = 1 << 1
RING_TRIGGERED = 1 << 2

# Lane register offsets
CTRL = 0x000
STATUS = 0x004
SEED = 0x00C
SWAP = 0x010
GEN_STAGE_CH = 0x014
GEN_STAGE_LO = 0x018
GEN_STAGE_HI = 0x01C
CHK_STAGE_CH = 0x020
CHK_STAGE_LO = 0x024
CHK_STAGE_HI = 0x028
RESTART = 0x02C
GEN_FRAME_NO = 0x030
CHK_FRAME_NO = 0x034
CM_ERR_COUNT = 0x038
SYNC_LOSS_COUNT = 0x03C
IN_SYNC0 = 0x040
RING_CTRL = 0x050
RING_PTR = 0x054
SHADOW_CAL = 0x100
ACTIVE_CAL = 0x400
GEN_RATE = 0x0800
CHK_RATE = 0x0C00
GEN_STATE = 0x1000
CHK_STATE = 0x1400
ERR_BITS = 0x1800
ERR_BITS_CLR = 0x1C00
RING = 0x2000

# Global registers in lane 0's window
GLOBAL_ID = 0x3F00
GLOBAL_CONFIG = 0x3F04
GLOBAL_SCRATCH = 0x3F08
GLOBAL_CORE_STATUS = 0x3F0C

LANE_WINDOW = 0x4000


class ModelError(Exception):
    pass


# PRBS31 sequence

def prbs_step(state):
    bit = ((state >> 27) ^ (state >> 30)) & 1
    return ((state << 1) | bit) & MASK31, bit


def prbs_advance(state, count):
    # Up to 28 new bits depend only on bits already in the state, so take them in blocks.
    bits = 0
    while count > 0:
        chunk = min(count, 28)
        block = ((state >> (28 - chunk)) ^ (state >> (31 - chunk))) & ((1 << chunk) - 1)
        bits = (bits << chunk) | block
        state = ((state << chunk) | block) & MASK31
        count -= chunk
    return bits, state


def prbs_expand(state):
    return prbs_advance(state, 128)[0]


def _jump_columns(nbytes):
    return [prbs_advance(1 << i, 8 * nbytes)[1] for i in range(31)]


JUMP_COLUMNS = [_jump_columns(nbytes) for nbytes in range(17)]


def prbs_jump(state, nbytes):
    columns = JUMP_COLUMNS[nbytes]
    result = 0
    index = 0
    while state:
        if state & 1:
            result ^= columns[index]
        state >>= 1
        index += 1
    return result


def payload_mask(nbytes):
    return ((1 << (8 * nbytes)) - 1) << (128 - 8 * nbytes)


def word_data(state, nbytes):
    return ~prbs_expand(state) & payload_mask(nbytes)


def state_from_word(data, nbytes):
    return ~(data >> (128 - 8 * nbytes)) & MASK31


def restart_state(seed):
    seed &= MASK31
    return seed if seed else ZERO_SEED_STATE


# GMP word step

def gmp_step(acc, words, q, r, d):
    # r' keeps 10 bits, so r = 1023 with d = 1 gives r' = 0 and q' = q
    r_prime = (r + d) & MASK10
    q_prime = q
    if r + d == words:
        r_prime = 0
        q_prime = (q + 1) & 0x1F
    total = (acc + r_prime) & 0x7FF
    carry = 1 if total >= words else 0
    acc_next = (total - words if carry else total) & MASK10
    return q_prime, carry, acc_next


def word_bytes(q_prime, carry):
    count = q_prime + carry
    if count > 16:
        return 16, True
    return count, False


# Rate and context entries

class Rate:
    def __init__(self, value):
        self.value = value & MASK64
        self.words = value & MASK10
        self.q = (value >> 10) & 0x1F
        self.r = (value >> 15) & MASK10
        self.cm_base = (value >> 25) & MASK16
        self.frac = (value >> 41) & MASK16

    def with_fields(self, other):
        # map with own W, q, r and signal with the other's cm_base and frac
        mixed = Rate(self.value)
        mixed.cm_base = other.cm_base
        mixed.frac = other.frac
        return mixed


def pack_rate(words, q, r, cm_base, frac):
    return ((words & MASK10) | (q & 0x1F) << 10 | (r & MASK10) << 15
            | (cm_base & MASK16) << 25 | (frac & MASK16) << 41)


def rate_value(words, cm_base, frac=0):
    # software computes q and r
    return pack_rate(words, cm_base // words, cm_base % words, cm_base, frac)


class GenContext:
    __slots__ = ("state", "acc", "d", "d_next", "cn")

    def __init__(self, state=0, acc=0, d=0, d_next=0, cn=0):
        self.state = state
        self.acc = acc
        self.d = d
        self.d_next = d_next
        self.cn = cn

    def pack(self):
        return self.state | self.acc << 31 | self.d << 41 | self.d_next << 42 | self.cn << 43


class ChkContext:
    __slots__ = ("state", "acc", "d", "cm_err")

    def __init__(self, state=0, acc=0, d=0, cm_err=0):
        self.state = state
        self.acc = acc
        self.d = d
        self.cm_err = cm_err

    def pack(self):
        return self.state | self.acc << 31 | self.d << 41 | self.cm_err << 42


IDLE_WORD = (0, 0, 0, 0, 0)

# A held cycle drives gen_valid and gen_frame_start low and leaves gen_data, gen_channel and gen_cm undefined.
HELD_WORD = (None, None, 0, 0, None)


class Lane:
    """One lane at its ports, stepped once for every rising edge of clk.

    step() takes the lane's frame_pulse input (already registered at the top)
    and the checker inputs sampled at the edge, and returns the generator
    outputs that the G6 registers hold after the edge.  Register writes that
    execute at an edge are applied after step() of that edge.

    With stall set the lane is the stall revision: hold is mux_hold of the
    lane sampled at the edge, and a high sample holds the generator at the
    next edge, which returns HELD_WORD.  The base revision ignores hold.

    With metal set the lane is the metal revision, whose RING_CTRL adds
    trigger and triggered.  An event at an edge sees RING_CTRL as it was
    before a write that executes at the same edge.
    """

    def __init__(self, index, chk_fill=None, stall=False, metal=False):
        self.index = index
        self.stall = stall
        self.metal = metal
        self.gen_rate = [None] * CHANNELS
        self.chk_rate = [None] * CHANNELS
        self.gen_state = [None] * CHANNELS
        self.ring = [None] * RING_ENTRIES

        # fill the checker state memory, which no reset or restart touches
        self.chk_state = [None] * CHANNELS
        generator = random.Random(chk_fill) if chk_fill is not None else None
        for ch in range(CHANNELS):
            if generator is None:
                self.chk_state[ch] = ChkContext()
            else:
                self.chk_state[ch] = ChkContext(generator.getrandbits(31), generator.getrandbits(10),
                                                generator.getrandbits(1), generator.getrandbits(1))

        self.gen_trace = []
        self.frame_trace = []
        self.chk_trace = []
        self.sync_trace = []
        self.reset()
        self.first_bank = self.active_cal

    # core reset

    def reset(self):
        self.edge = None
        self.ctrl = 0
        self.sticky = 0
        self.seed = 0
        self.gen_stage_ch = 0
        self.gen_stage_lo = 0
        self.gen_stage_hi = 0
        self.chk_stage_ch = 0
        self.chk_stage_lo = 0
        self.chk_stage_hi = 0
        self.ring_ctrl = 0
        self.capture_edge = None
        self.ring_ptr = 0
        self.ring_wrapped = 0
        self.ring_dropped = 0
        self.high_latch = 0
        self.holding = 0

        self.active_cal = [(0, None) for _ in range(SLOTS)]
        self.shadow_cal = [(0, None) for _ in range(SLOTS)]
        self.pending = False
        self.in_frame = False
        self.frame_length = 0
        self.word_index = 0
        self.gen_frame_no = 0
        self.swap_pending = False
        self.swap_accepted = False
        self.stage_phase = 0
        self.stage_channel = None
        self.stage_rate = None
        self.first_seen = set()
        self.restart_flag = [True] * CHANNELS
        self.cold_flag = [True] * CHANNELS
        self.gen_out = {}
        self.gen_out_trace = {}
        self.hold_register = 0
        self.gen_tick = 0
        self.g0_word = None
        self.g0_held = False

        self.chk_active = False
        self.chk_frame_no = 0
        self.chk_position = 0
        self.chk_first_seen = set()
        self.cm_err_count = 0
        self.sync_loss_count = 0
        self.in_sync = [0] * CHANNELS
        self.run = [0] * CHANNELS
        self.chk_loop = {}
        self.chk_update = {}
        self.chk_ring = {}
        self.err_bits = [0] * CHANNELS

    # control fields

    @property
    def gen_enable(self):
        return self.ctrl & 1

    @property
    def chk_enable(self):
        return (self.ctrl >> 1) & 1

    @property
    def frame_words(self):
        value = (self.ctrl >> 16) & MASK10
        return value if value else 1024

    @property
    def gen_stage_valid(self):
        return (self.gen_stage_ch >> 31) & 1

    @property
    def chk_stage_armed(self):
        return (self.chk_stage_ch >> 31) & 1

    def status(self):
        value = self.sticky
        if self.swap_pending:
            value |= STATUS_SWAP_PENDING
        if self.stage_phase:
            value |= STATUS_GEN_STAGE_BUSY
        if self.chk_stage_armed:
            value |= STATUS_CHK_STAGE_ARMED
        return value

    # one clock edge

    def step(self, edge, frame_pulse, chk_word, hold=0, reset=False):
        self.edge = edge
        if reset:
            self.core_reset()
            return IDLE_WORD
        held = self.hold_register
        self.hold_register = 1 if self.stall and hold else 0
        if held:
            self._gen_held_edge(frame_pulse)
            output = HELD_WORD
        else:
            # The generator counts only the edges that are not held.
            tick = self.gen_tick if self.stall else edge
            self._gen_edge(tick, frame_pulse)
            self.gen_tick += 1
            output = self.gen_out.pop(tick, IDLE_WORD)
            entry = self.gen_out_trace.pop(tick, None)
            if entry is not None:
                entry["out_edge"] = edge
        self._chk_edge(edge, chk_word)
        return output

    def waits(self, offset, write):
        """True when an access to the generator memories waits for an edge that is not held."""
        if not (self.stall and self.hold_register):
            return False
        rate = GEN_RATE <= offset < GEN_RATE + 8 * CHANNELS
        if write:
            return bool(rate and offset & 4)
        return bool((rate or GEN_STATE <= offset < GEN_STATE + 8 * CHANNELS) and not offset & 4)

    def busy(self):
        return bool(self.in_frame or (self.pending and self.gen_enable) or self.gen_out or self.chk_loop
                    or self.chk_update or self.chk_ring)

    # core reset in mid-run

    def core_reset(self):
        """Take one edge of a core reset: the registers as in reset(), without the memories and traces.

        The words in flight are lost and the hold register clears. The calendars keep their channel fields with
        the valid bits cleared, and the first bank is active again. The error counters read 0, as the clear
        after release leaves them.
        """
        edge = self.edge
        first = self.first_bank
        second = self.shadow_cal if self.active_cal is first else self.active_cal
        self.reset()
        for bank in (first, second):
            bank[:] = [(0, ch) for _, ch in bank]
        self.active_cal = first
        self.shadow_cal = second
        self.edge = edge

    # held edge of the stall revision

    def _gen_held_edge(self, frame_pulse):
        if frame_pulse:
            if self.pending:
                self.sticky |= STATUS_PULSE_OVERRUN
            self.pending = True
        if self.g0_word is not None:
            self.g0_held = True
            self._late_restart()

    def _late_restart(self):
        # A first word takes its restart flag when it leaves G0, so a request made while it waits there counts.
        word = self.g0_word
        ch = word["channel"]
        if not self.restart_flag[ch]:
            return
        if word["restart"]:
            self.restart_flag[ch] = False
            return
        assert self.gen_trace[-1] is word["trace"]
        self.gen_trace.pop()
        self.gen_state[ch] = word["context"]
        self.first_seen.discard(ch)
        self._gen_issue(word["edge"], word["tick"], word["index"])

    # generator frame control (G0)

    def _gen_edge(self, tick, frame_pulse):
        if self.g0_word is not None:
            if self.g0_held:
                self._late_restart()
            self.g0_word = None
            self.g0_held = False
        start = False
        issue = None
        if self.in_frame:
            issue = self.word_index
            self.word_index += 1
            if self.word_index == self.frame_length:
                self.in_frame = False
        elif self.pending and self.gen_enable:
            start = True
            issue = 0
            self.frame_length = self.frame_words
            self.word_index = 1
            self.in_frame = self.frame_length > 1

        if frame_pulse:
            if self.pending and not start:
                self.sticky |= STATUS_PULSE_OVERRUN
            self.pending = True
        elif start:
            self.pending = False

        if start:
            self._gen_frame_start()
        if issue is not None:
            self._gen_issue(self.edge, tick, issue)

    def _gen_frame_start(self):
        self.gen_frame_no = (self.gen_frame_no + 1) & MASK16
        self.frame_trace.append(self.edge)
        self.first_seen = set()

        # staged rate done at the start of frame f + 2
        if self.stage_phase == 2:
            self.stage_phase = 0
            self.gen_stage_ch &= 0x7FFFFFFF

        # apply the swap accepted one frame ago, or accept a new request
        if self.swap_accepted:
            self.active_cal, self.shadow_cal = self.shadow_cal, self.active_cal
            self.swap_pending = False
            self.swap_accepted = False
            if self.stage_phase == 1:
                self.stage_phase = 2
                self.gen_rate[self.stage_channel] = self.stage_rate
        elif self.swap_pending:
            self.swap_accepted = True
            if self.gen_stage_valid:
                self.stage_phase = 1
                self.stage_channel = self.gen_stage_ch & 0x7F
                self.stage_rate = (self.gen_stage_hi << 32 | self.gen_stage_lo) & MASK64

    def _gen_rate_for(self, ch):
        stored = self.gen_rate[ch]
        if self.stage_phase and ch == self.stage_channel:
            staged = Rate(self.stage_rate)
            if self.stage_phase == 2:
                return staged
            if stored is None:
                raise ModelError(f"lane {self.index}: generator rate of channel {ch} never written")
            return Rate(stored).with_fields(staged)
        if stored is None:
            raise ModelError(f"lane {self.index}: generator rate of channel {ch} never written")
        return Rate(stored)

    def _gen_issue(self, edge, tick, index):
        slot = index % SLOTS
        valid, ch = self.active_cal[slot]
        frame_start = 1 if index == 0 else 0
        if not valid:
            self.gen_out[tick + GEN_LATENCY] = (0, 0, 0, frame_start, 0)
            return
        if ch is None:
            raise ModelError(f"lane {self.index}: calendar slot {slot} valid with no channel")

        rate = self._gen_rate_for(ch)
        first = ch not in self.first_seen
        self.first_seen.add(ch)
        context = self.gen_state[ch]
        stored_context = context
        restart = False

        # frame update at the channel's first word
        if first:
            restart = self.restart_flag[ch]
            if restart:
                if self.cold_flag[ch]:
                    context = GenContext()
                self.restart_flag[ch] = False
                self.cold_flag[ch] = False
            if context is None:
                raise ModelError(f"lane {self.index}: generator context of channel {ch} undefined")
            context = GenContext(context.state, context.acc, context.d, context.d_next, context.cn)
            total = context.cn + rate.frac
            context.d = context.d_next
            context.cn = total & MASK16
            context.d_next = total >> 16
            context.acc = 0
            if restart:
                context.state = restart_state(self.seed)
        else:
            if context is None:
                raise ModelError(f"lane {self.index}: generator context of channel {ch} undefined")
            context = GenContext(context.state, context.acc, context.d, context.d_next, context.cn)

        # word step
        q_prime, carry, acc_next = gmp_step(context.acc, rate.words, rate.q, rate.r, context.d)
        nbytes, rate_error = word_bytes(q_prime, carry)
        if rate_error:
            self.sticky |= STATUS_GEN_RATE_ERROR
        start_state = context.state
        data = word_data(start_state, nbytes)
        context.state = prbs_jump(start_state, nbytes)
        context.acc = acc_next
        self.gen_state[ch] = context
        cm = (rate.cm_base + context.d_next) & MASK16

        entry = {
            "edge": edge, "tick": tick, "frame": self.gen_frame_no, "index": index, "channel": ch,
            "first": first, "restart": restart, "bytes": nbytes, "d": context.d,
            "cm": cm, "start_state": start_state, "rate_error": rate_error,
        }
        self.gen_trace.append(entry)
        self.gen_out[tick + GEN_LATENCY] = (data, ch, 1, frame_start, cm)
        self.gen_out_trace[tick + GEN_LATENCY] = entry
        if self.stall and first:
            self.g0_word = {"edge": edge, "tick": tick, "index": index, "channel": ch,
                            "restart": restart, "context": stored_context, "trace": entry}

    # checker input (C0), loop (C3), sync update (C5) and ring write

    def _chk_edge(self, edge, chk_word):
        record = self.chk_loop.pop(edge, None)
        if record is not None:
            self._chk_loop_stage(edge, record)
        for ch, result in self.chk_update.pop(edge, []):
            self._sync_update(edge, ch, result)
        entry = self.chk_ring.pop(edge, None)
        if entry is not None:
            self._ring_write(entry)
        self._chk_input(edge, chk_word)

    def _chk_input(self, edge, chk_word):
        data, ch, valid, frame_start, cm = chk_word
        if frame_start:
            if not self.chk_active and self.chk_enable:
                self.chk_active = True
            self.chk_frame_no = (self.chk_frame_no + 1) & MASK16
            self.chk_position = 0
            if self.chk_active:
                self.chk_first_seen = set()
            if self.chk_stage_armed:
                channel = self.chk_stage_ch & 0x7F
                self.chk_rate[channel] = (self.chk_stage_hi << 32 | self.chk_stage_lo) & MASK64
                self.chk_stage_ch &= 0x7FFFFFFF
        elif self.chk_active:
            self.chk_position = min(self.chk_position + 1, 1023)
        if not self.chk_active or not valid:
            return
        stored = self.chk_rate[ch]
        if stored is None:
            raise ModelError(f"lane {self.index}: checker rate of channel {ch} never written")
        first = ch not in self.chk_first_seen
        self.chk_first_seen.add(ch)
        self.chk_loop[edge + CHK_LOOP_DELAY] = {
            "input_edge": edge, "channel": ch, "data": data, "first": first, "cm": cm,
            "rate": Rate(stored), "position": self.chk_position, "frame": self.chk_frame_no,
        }

    def _chk_loop_stage(self, edge, record):
        ch = record["channel"]
        rate = record["rate"]
        old = self.chk_state[ch]
        context = ChkContext(old.state, old.acc, old.d, old.cm_err)

        # received Cm at the channel's first word
        if record["first"]:
            difference = (record["cm"] - rate.cm_base) & MASK16
            if difference <= 1:
                context.d = difference
                context.cm_err = 0
            else:
                context.d = 0
                context.cm_err = 1
                self.cm_err_count = min(self.cm_err_count + 1, MASK32)
            context.acc = 0

        # extraction
        q_prime, carry, acc_next = gmp_step(context.acc, rate.words, rate.q, rate.r, context.d)
        nbytes, rate_error = word_bytes(q_prime, carry)
        if rate_error:
            self.sticky |= STATUS_CHK_RATE_ERROR

        # compare and next state with the flag as it stands before this edge
        start_state = context.state
        expected = word_data(start_state, nbytes)
        errors = bin((expected ^ record["data"]) & payload_mask(nbytes)).count("1")
        synced = self.in_sync[ch]
        if synced or nbytes < 4:
            context.state = prbs_jump(start_state, nbytes)
        else:
            context.state = state_from_word(record["data"], nbytes)
        context.acc = acc_next
        self.chk_state[ch] = context

        counted = bool(synced and not context.cm_err)
        if counted:
            self.err_bits[ch] = (self.err_bits[ch] + errors) & MASK64
            if errors:
                entry = (errors & 0xFF) | ch << 8 | record["position"] << 16 | record["frame"] << 32
                self.chk_ring[edge + CHK_RING_DELAY - CHK_LOOP_DELAY] = entry
        if nbytes:
            result = (context.cm_err, errors > 0, start_state != 0)
            self.chk_update.setdefault(edge + CHK_UPDATE_DELAY - CHK_LOOP_DELAY, []).append((ch, result))

        self.chk_trace.append({
            "edge": record["input_edge"], "frame": record["frame"], "position": record["position"],
            "channel": ch, "first": record["first"], "bytes": nbytes, "errors": errors,
            "synced": synced, "counted": counted, "cm_err": context.cm_err, "start_state": start_state,
        })

    def _sync_update(self, edge, ch, result):
        cm_err, errored, nonzero = result
        flag = self.in_sync[ch]
        run = self.run[ch]
        if cm_err:
            run = 0
            if flag:
                flag = 0
                self.sync_loss_count = min(self.sync_loss_count + 1, MASK32)
        elif flag:
            run = run + 1 if errored else 0
            if run >= SYNC_LOSE_RUN:
                flag = 0
                run = 0
                self.sync_loss_count = min(self.sync_loss_count + 1, MASK32)
        else:
            run = run + 1 if (not errored and nonzero) else 0
            if run >= SYNC_ENTER_RUN:
                flag = 1
                run = 0
        if flag != self.in_sync[ch]:
            self.sync_trace.append((edge, ch, flag))
        self.in_sync[ch] = flag
        self.run[ch] = run

    def _ring_write(self, entry):
        stopped = RING_FREEZE | RING_TRIGGERED if self.metal else RING_FREEZE
        if self.ring_ctrl & stopped:
            self.ring_dropped = min(self.ring_dropped + 1, MASK16)
            return
        self.ring[self.ring_ptr] = entry
        self.ring_ptr = (self.ring_ptr + 1) & 0xFF
        if self.ring_ptr == 0:
            self.ring_wrapped = 1

        # capture of the metal revision, which stops the ring from the next edge on
        if self.metal and self.ring_ctrl & RING_TRIGGER:
            self.ring_ctrl |= RING_TRIGGERED
            self.capture_edge = self.edge

    def _resync(self, ch):
        if self.in_sync[ch]:
            self.sync_loss_count = min(self.sync_loss_count + 1, MASK32)
            self.sync_trace.append((self.edge, ch, 0))
        self.in_sync[ch] = 0
        self.run[ch] = 0

    # register access, offsets within the lane window

    def write(self, offset, data):
        data &= MASK32
        if offset & 3:
            return False
        if offset == CTRL:
            self.ctrl = data & 0x03FF0003
        elif offset == STATUS:
            self.sticky &= ~(data & STATUS_STICKY)
        elif offset == SEED:
            self.seed = data & MASK31
        elif offset == SWAP:
            if self.swap_pending or self.stage_phase:
                return False
            if data & 1:
                self.swap_pending = True
        elif offset in (GEN_STAGE_CH, GEN_STAGE_LO, GEN_STAGE_HI):
            # A staged rate locks its registers until gen_stage_busy falls, so that the next one is not lost.
            if self.swap_pending or self.stage_phase:
                return False
            if offset == GEN_STAGE_CH:
                self.gen_stage_ch = data & 0x8000007F
            elif offset == GEN_STAGE_LO:
                self.gen_stage_lo = data
            else:
                self.gen_stage_hi = data
        elif offset in (CHK_STAGE_CH, CHK_STAGE_LO, CHK_STAGE_HI):
            if self.chk_stage_armed:
                return False
            if offset == CHK_STAGE_CH:
                self.chk_stage_ch = data & 0x8000007F
            elif offset == CHK_STAGE_LO:
                self.chk_stage_lo = data
            else:
                self.chk_stage_hi = data
        elif offset == RESTART:
            ch = data & 0x7F
            if data & (1 << 8):
                self.restart_flag[ch] = True
            if data & (1 << 9):
                self._resync(ch)
        elif offset == RING_CTRL:
            self.ring_ctrl = self._ring_ctrl_written(data)
        elif offset == RING_PTR:
            self.ring_wrapped = 0
            self.ring_dropped = 0
        elif SHADOW_CAL <= offset < SHADOW_CAL + 4 * SLOTS:
            if self.swap_pending:
                return False
            self.shadow_cal[(offset - SHADOW_CAL) >> 2] = ((data >> 7) & 1, data & 0x7F)
        elif GEN_RATE <= offset < GEN_RATE + 8 * CHANNELS:
            return self._rate_write(self.gen_rate, (offset - GEN_RATE) >> 3, offset & 4, data, True)
        elif CHK_RATE <= offset < CHK_RATE + 8 * CHANNELS:
            return self._rate_write(self.chk_rate, (offset - CHK_RATE) >> 3, offset & 4, data, False)
        else:
            # read-only and unmapped offsets
            return False
        return True

    def _ring_ctrl_written(self, data):
        if not self.metal:
            return data & RING_FREEZE
        kept = self.ring_ctrl & RING_TRIGGERED

        # The event of this edge saw the bits before the write, so a capture that it made survives the clear.
        same_edge = self.edge is not None and self.capture_edge == self.edge
        if data & RING_TRIGGERED and not same_edge:
            kept = 0
        return data & (RING_FREEZE | RING_TRIGGER) | kept

    def _rate_write(self, memory, ch, high, data, generator):
        if not high:
            self.holding = data
            return True
        staged = generator and ch == self.gen_stage_ch & 0x7F
        if staged and ((self.swap_pending and self.gen_stage_valid) or self.stage_phase):
            return False
        memory[ch] = (data << 32 | self.holding) & MASK64
        return True

    def read(self, offset):
        if offset & 3:
            return False, 0
        simple = self._simple_read(offset)
        if simple is not None:
            return True, simple & MASK32
        if SHADOW_CAL <= offset < SHADOW_CAL + 4 * SLOTS:
            return True, self._cal_value(self.shadow_cal, (offset - SHADOW_CAL) >> 2)
        if ACTIVE_CAL <= offset < ACTIVE_CAL + 4 * SLOTS:
            return True, self._cal_value(self.active_cal, (offset - ACTIVE_CAL) >> 2)
        entry = self._entry_read(offset)
        if entry is None:
            return False, 0
        if offset & 4:
            return True, self.high_latch
        self.high_latch = (entry >> 32) & MASK32
        return True, entry & MASK32

    def _simple_read(self, offset):
        if offset == CTRL:
            return self.ctrl
        if offset == STATUS:
            return self.status()
        if offset == SEED:
            return self.seed
        if offset in (SWAP, RESTART):
            return 0
        if offset == GEN_STAGE_CH:
            return self.gen_stage_ch
        if offset == GEN_STAGE_LO:
            return self.gen_stage_lo
        if offset == GEN_STAGE_HI:
            return self.gen_stage_hi
        if offset == CHK_STAGE_CH:
            return self.chk_stage_ch
        if offset == CHK_STAGE_LO:
            return self.chk_stage_lo
        if offset == CHK_STAGE_HI:
            return self.chk_stage_hi
        if offset == GEN_FRAME_NO:
            return self.gen_frame_no
        if offset == CHK_FRAME_NO:
            return self.chk_frame_no
        if offset == CM_ERR_COUNT:
            return self.cm_err_count
        if offset == SYNC_LOSS_COUNT:
            return self.sync_loss_count
        if IN_SYNC0 <= offset < IN_SYNC0 + 16:
            base = 32 * ((offset - IN_SYNC0) >> 2)
            return sum(self.in_sync[base + bit] << bit for bit in range(32))
        if offset == RING_CTRL:
            return self.ring_ctrl
        if offset == RING_PTR:
            return self.ring_ptr | self.ring_wrapped << 8 | self.ring_dropped << 16
        return None

    def _cal_value(self, bank, index):
        valid, ch = bank[index]
        if ch is None:
            raise ModelError(f"lane {self.index}: calendar entry {index} read before it was written")
        return valid << 7 | ch

    def _entry_read(self, offset):
        # return the 64-bit entry behind a low-half offset, or None when unmapped
        regions = ((GEN_RATE, CHANNELS), (CHK_RATE, CHANNELS), (GEN_STATE, CHANNELS),
                   (CHK_STATE, CHANNELS), (ERR_BITS, CHANNELS), (ERR_BITS_CLR, CHANNELS),
                   (RING, RING_ENTRIES))
        for base, count in regions:
            if base <= offset < base + 8 * count:
                index = (offset - base) >> 3
                break
        else:
            return None
        if offset & 4:
            return 0
        if base == GEN_RATE:
            value = self.gen_rate[index]
        elif base == CHK_RATE:
            value = self.chk_rate[index]
        elif base == GEN_STATE:
            context = self.gen_state[index]
            value = None if context is None else context.pack()
        elif base == CHK_STATE:
            value = self.chk_state[index].pack()
        elif base == ERR_BITS:
            value = self.err_bits[index]
        elif base == ERR_BITS_CLR:
            value = self.err_bits[index]
            self.err_bits[index] = 0
        else:
            value = self.ring[index]
        if value is None:
            raise ModelError(f"lane {self.index}: entry at offset {offset:#x} read before it was written")
        return value


class Engine:
    """The lanes of canopy_tse behind the APB address map.

    lanes is the LANES parameter of the block: 3 for canopy_tse and 4 for
    canopy_tse_x4. A single lane is allowed too, for tests of one lane alone.
    metal selects the metal revision, which answers ID with METAL_ID_VALUE.
    """

    def __init__(self, lanes=LANES, chk_fill=None, stall=False, metal=False):
        if not (1 <= lanes <= MAX_LANES):
            raise ModelError(f"{lanes} lanes: the block has {MIN_LANES} to {MAX_LANES}")
        self.lanes = [Lane(index, None if chk_fill is None else chk_fill * 16 + index, stall, metal)
                      for index in range(lanes)]
        self.metal = metal
        self.scratch = 0

    def apb_reset(self):
        """Take presetn: SCRATCH clears, and the lanes keep every register."""
        self.scratch = 0

    def write(self, address, data):
        if address & 3:
            return False
        lane = address // LANE_WINDOW
        offset = address % LANE_WINDOW
        if lane == 0 and GLOBAL_ID <= offset <= GLOBAL_CORE_STATUS:
            if offset == GLOBAL_SCRATCH:
                self.scratch = data & MASK32
                return True
            return False
        if lane >= len(self.lanes):
            return False
        return self.lanes[lane].write(offset, data)

    def waits(self, address, write):
        lane = address // LANE_WINDOW
        if address & 3 or lane >= len(self.lanes):
            return False
        return self.lanes[lane].waits(address % LANE_WINDOW, write)

    def read(self, address):
        if address & 3:
            return False, 0
        lane = address // LANE_WINDOW
        offset = address % LANE_WINDOW
        if lane == 0 and GLOBAL_ID <= offset <= GLOBAL_CORE_STATUS:
            identity = METAL_ID_VALUE if self.metal else ID_VALUE
            values = {GLOBAL_ID: identity, GLOBAL_CONFIG: len(self.lanes) | (2 * len(self.lanes) + 2) << 8,
                      GLOBAL_SCRATCH: self.scratch, GLOBAL_CORE_STATUS: 0}
            return True, values[offset]
        if lane >= len(self.lanes):
            return False, 0
        return self.lanes[lane].read(offset)


class Loopback:
    """The testbench's view: loopback, chk_cm table, masks and overrides around an Engine.

    Cycle numbers are traffic edges.  A word sampled at edge c is what the
    lane returned from step() at edge c - 1.  sampled holds the words that
    are not idle, and held the cycles that show a held cycle, which loop
    back as idle words.
    """

    def __init__(self, engine, delay):
        if delay < 1:
            raise ModelError("loopback delay must be at least 1")
        self.engine = engine
        self.delay = delay
        lanes = len(engine.lanes)
        self.sampled = [dict() for _ in range(lanes)]
        self.held = [set() for _ in range(lanes)]
        self.cm_seen = [[0] * CHANNELS for _ in range(lanes)]
        self.cm_prev = [[0] * CHANNELS for _ in range(lanes)]
        self.pulse_register = 0

    def gen_sample(self, lane, cycle):
        return self.sampled[lane].get(cycle, IDLE_WORD)

    def run_edge(self, cycle, pulse, masks=None, cm_overrides=None, holds=None, core_low=None):
        """Step every lane at one edge. core_low holds the edges at which rst_n is sampled low."""
        lane_pulse = self.pulse_register
        self.pulse_register = 1 if pulse else 0
        in_reset = bool(core_low) and cycle - CORE_RESET_DELAY in core_low
        for index, lane in enumerate(self.engine.lanes):
            # A lane in reset ignores its inputs, and the testbench then drives random words and keeps no Cm of them.
            if in_reset:
                lane.step(cycle, lane_pulse, IDLE_WORD, reset=True)
                continue
            looped = self.gen_sample(index, cycle - self.delay)
            data, ch, valid, frame_start, cm = looped
            if frame_start:
                self.cm_prev[index] = list(self.cm_seen[index])
            chk_cm = self.cm_prev[index][ch]
            if valid:
                self.cm_seen[index][ch] = cm
            if masks:
                data ^= masks.get((index, cycle), 0)
            if cm_overrides and (index, cycle) in cm_overrides:
                chk_cm = cm_overrides[(index, cycle)]
            hold = 1 if holds and (index, cycle) in holds else 0
            output = lane.step(cycle, lane_pulse, (data, ch, valid, frame_start, chk_cm), hold)
            if output == HELD_WORD:
                self.held[index].add(cycle + 1)
            elif output != IDLE_WORD:
                self.sampled[index][cycle + 1] = output
