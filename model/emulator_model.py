"""Bit-exact transaction-level model of the channel-emulation core."""

from collections import deque
from dataclasses import dataclass, field

USERS = 4
BS_PORTS = 16
TAPS = 8
SET_TAPS = USERS * BS_PORTS * TAPS
SNAPSHOT_BEATS = 128
DRAIN_SLOTS = 256
STEP_SLOTS = 64
PAGE_SWAP_SLOT = 32
BS_BEATS = 4

REGISTER_IDENTIFICATION = 0x00
REGISTER_CONTROL = 0x01
REGISTER_STATUS = 0x02
REGISTER_BS_DROPPED = 0x03
REGISTER_USER_DROPPED = 0x04
REGISTER_PARTIAL_PERIODS = 0x05
REGISTER_SNAPSHOT_ERRORS = 0x06
REGISTER_SNAPSHOT_UNDERRUNS = 0x07
REGISTER_SLOT_INDEX = 0x08

IDENTIFICATION = 0xCE01
CONTROL_RESET = 0x000B
COUNTER_MAX = 0xFFFF

COUNTER_REGISTERS = {
    REGISTER_BS_DROPPED: "bs_dropped",
    REGISTER_USER_DROPPED: "user_dropped",
    REGISTER_PARTIAL_PERIODS: "partial_periods",
    REGISTER_SNAPSHOT_ERRORS: "snapshot_errors",
    REGISTER_SNAPSHOT_UNDERRUNS: "snapshot_underruns",
}


class ModelError(Exception):
    pass


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_complex(i, q):
    return ((q & 0xFFF) << 12) | (i & 0xFFF)


def unpack_complex(word):
    return to_signed(word, 12), to_signed(word >> 12, 12)


def pack_beat(samples, index):
    beat = (index & 3) << 96
    for position, (i, q) in enumerate(samples):
        beat |= pack_complex(i, q) << (24 * position)
    return beat


def unpack_beat(beat):
    samples = [unpack_complex(beat >> (24 * position)) for position in range(4)]
    return samples, (beat >> 96) & 3


@dataclass(frozen=True)
class Tap:
    delay: int
    i: int
    q: int


ZERO_TAP = Tap(0, 0, 0)


def tap_number(user, bs_port, tap):
    return (user * BS_PORTS + bs_port) * TAPS + tap


def snapshot_to_beats(taps):
    beats = []
    for word in range(SNAPSHOT_BEATS):
        beat = 0
        for position in range(4):
            tap = taps[4 * word + position]
            entry = ((tap.delay & 0xFF) << 24) | pack_complex(tap.i, tap.q)
            beat |= entry << (32 * position)
        beats.append(beat)
    return beats


def beats_to_snapshot(beats):
    taps = []
    for beat in beats:
        for position in range(4):
            entry = (beat >> (32 * position)) & 0xFFFFFFFF
            i, q = unpack_complex(entry)
            taps.append(Tap(entry >> 24, i, q))
    return taps


def round_output(value, shift):
    half = 0 if shift == 0 else 1 << (shift - 1)
    rounded = (value + half) >> shift
    return max(-2048, min(2047, rounded))


def interpolate(start, end, step, log2_steps):
    i = start.i + (((end.i - start.i) * step) >> log2_steps)
    q = start.q + (((end.q - start.q) * step) >> log2_steps)
    return Tap(start.delay, i, q)


@dataclass
class InputBeat:
    data: int
    index: int
    flags: int = 0


@dataclass
class OutputPeriod:
    uplink: bool
    slot: int
    beats: list
    source: int = -1
    flags: int = 0
    alternative: list = None


@dataclass
class WaitingSnapshot:
    taps: list
    delivered: int
    exact: bool
    effective: int = 0


@dataclass
class Counters:
    bs_dropped: int = 0
    user_dropped: int = 0
    partial_periods: int = 0
    snapshot_errors: int = 0
    snapshot_underruns: int = 0

    def count(self, name, amount=1):
        setattr(self, name, min(COUNTER_MAX, getattr(self, name) + amount))


class EmulatorModel:
    """Admits slots in order from the beats that the ports have taken.

    Snapshots are handed over with the slot count at which the bench started
    to send them. The model works out the slot before which each one became
    pending and refuses any step that falls within `margin` slots of it,
    because the bench cannot place such a step exactly.
    """

    def __init__(self, margin=8):
        self.margin = margin
        self.outputs = []
        self.core_reset()

    def core_reset(self):
        self.slot = 0
        self.images = []
        self.running_uplink = False
        self.requested_uplink = False
        self.draining = 0
        self.control = CONTROL_RESET
        self.control_next = None
        self.control_window = 0
        self.counters = Counters()
        self.fifo = {"bs": deque(), "user": deque()}
        self.bs_expected = 0
        self.bs_partial = []
        self.link_beats = []
        self.link_dropping = False
        self.waiting = deque()
        self.last_consumed = None
        self.used = False
        self.bank_a = None
        self.bank_b = None
        self.step = 0
        self.interval_log2 = 0
        self.sets = []

    # Registers

    @property
    def shift(self):
        return self.control & 0x1F

    @property
    def interpolation(self):
        return (self.control >> 8) & 0x7

    def write_control(self, value):
        self.control = value & 0x071F

    def write_control_later(self, value, slots):
        """A CONTROL write that lands while the next `slots` slots are rounded.

        Those slots may take either shift, and every later slot takes the new
        one. The interpolation field must stay as it is, because a step in
        the window would otherwise be uncertain too.
        """
        value &= 0x071F
        if (value >> 8) != self.interpolation:
            raise ModelError("a CONTROL write during traffic must keep the interpolation field")
        self.control_next = value
        self.control_window = slots

    def clear_counter(self, register):
        setattr(self.counters, COUNTER_REGISTERS[register], 0)

    def pending(self):
        if not self.waiting:
            return False
        head = self.waiting[0]
        return self._effective(head) <= self.slot

    def status(self):
        return (
            int(self.running_uplink)
            | int(self.requested_uplink) << 1
            | int(self.draining > 0) << 2
            | int(self.draining == 0) << 3
            | int(self.used) << 5
            | int(self.pending()) << 6
        )

    def read_register(self, register):
        if register == REGISTER_IDENTIFICATION:
            return IDENTIFICATION
        if register == REGISTER_CONTROL:
            return self.control
        if register == REGISTER_STATUS:
            return self.status()
        if register in COUNTER_REGISTERS:
            return getattr(self.counters, COUNTER_REGISTERS[register])
        if register == REGISTER_SLOT_INDEX:
            return self.slot & 0xFFFF
        return 0

    # Ports

    def take_beat(self, port, data, index, flags=0):
        self.fifo[port].append(InputBeat(data, index, flags))

    def snapshot_beat(self, data, last, delivered=None, exact=False):
        if self.link_dropping:
            if last:
                self.link_dropping = False
            return
        self.link_beats.append(data)
        count = len(self.link_beats)
        if count == SNAPSHOT_BEATS and last:
            taps = beats_to_snapshot(self.link_beats)
            start = self.slot if delivered is None else delivered
            self.waiting.append(WaitingSnapshot(taps, start, exact))
            self.link_beats = []
        elif last or count == SNAPSHOT_BEATS:
            self.counters.count("snapshot_errors")
            self.link_beats = []
            self.link_dropping = not last

    def strobe(self, uplink):
        if self.draining == 0 and self.requested_uplink == self.running_uplink:
            self.take_all()
        self.requested_uplink = uplink
        if self.draining == 0 and uplink != self.running_uplink:
            self._start_drain()

    # Slot admission

    def advance(self, slots):
        while self.slot < slots:
            if not self._admit_next():
                raise ModelError(f"stalled at slot {self.slot}, {slots} wanted")

    def take_all(self):
        while self._admit_next():
            pass

    def finish_drain(self):
        while self.draining:
            self._admit_next()

    def _admit_next(self):
        if self.draining:
            self._admit(self.running_uplink, None, None)
            self.draining -= 1
            if self.draining == 0:
                self.running_uplink = self.requested_uplink
            return True
        if self.requested_uplink != self.running_uplink:
            self._start_drain()
            return True
        return self._take_user() if self.running_uplink else self._take_bs()

    def _start_drain(self):
        if self.bs_partial:
            self.counters.count("partial_periods")
            self.bs_partial = []
            self.bs_expected = 0
        self.draining = DRAIN_SLOTS

    def _take_bs(self):
        fifo = self.fifo["bs"]
        while fifo:
            beat = fifo.popleft()
            samples, index = unpack_beat(beat.data)
            if index == 0:
                if self.bs_partial:
                    self.counters.count("partial_periods")
                self.bs_partial = [samples]
                self.bs_expected = 1
            elif index == self.bs_expected:
                self.bs_partial.append(samples)
                self.bs_expected += 1
            else:
                self.counters.count("bs_dropped")
                continue
            if self.bs_expected == BS_BEATS:
                image = [sample for beat_samples in self.bs_partial for sample in beat_samples]
                self.bs_partial = []
                self.bs_expected = 0
                self._admit(False, image, beat)
                return True
        return False

    def _take_user(self):
        fifo = self.fifo["user"]
        while fifo:
            beat = fifo.popleft()
            samples, index = unpack_beat(beat.data)
            if index != 0:
                self.counters.count("user_dropped")
                continue
            image = [samples[stream] for lane in range(4) for stream in range(4)]
            self._admit(True, image, beat)
            return True
        return False

    def _admit(self, uplink, image, beat):
        slot = self.slot
        if slot % STEP_SLOTS == 0:
            self._step(slot)
        self.images.append(image)
        coefficients = self._coefficients(slot)
        beats = self._beats(uplink, self._results(uplink, slot, coefficients, self.shift))
        alternative = None
        if self.control_window:
            alternative = self._beats(
                uplink, self._results(uplink, slot, coefficients, self.control_next & 0x1F))
            self.control_window -= 1
            if self.control_window == 0:
                self.control = self.control_next
        source = beat.index if beat else -1
        flags = beat.flags if beat else 0
        self.outputs.append(OutputPeriod(uplink, slot, beats, source, flags, alternative))
        self.slot += 1

    @staticmethod
    def _beats(uplink, values):
        if uplink:
            return [pack_beat(values[4 * k:4 * k + 4], k) for k in range(BS_BEATS)]
        return [pack_beat(values, 0)]

    # Coefficients

    def _effective(self, snapshot):
        earliest = snapshot.delivered
        if self.last_consumed is not None:
            earliest = max(earliest, self.last_consumed + 1)
        return earliest

    def _pending_at(self, slot):
        if not self.waiting:
            return None
        head = self.waiting[0]
        effective = self._effective(head)
        exact = head.exact and effective == head.delivered
        if not exact and effective <= slot < effective + self.margin:
            raise ModelError(
                f"step at slot {slot} is within {self.margin} slots of a snapshot "
                f"pending from slot {effective}")
        return head if effective <= slot else None

    def _consume(self, slot):
        self.last_consumed = slot
        return self.waiting.popleft().taps

    def _step(self, slot):
        head = self._pending_at(slot)
        if not self.used:
            if head is None:
                return
            self.bank_a = self.bank_b = self._consume(slot)
            self.used = True
            self.step = 0
            self.interval_log2 = self.interpolation
        elif self.step + 1 >= 1 << self.interval_log2:
            self.interval_log2 = self.interpolation
            self.step = 0
            self.bank_a = self.bank_b
            if head is not None:
                self.bank_b = self._consume(slot)
            else:
                self.counters.count("snapshot_underruns")
        else:
            self.step += 1
        taps = [interpolate(a, b, self.step, self.interval_log2)
                for a, b in zip(self.bank_a, self.bank_b)]
        self.sets.append((slot + PAGE_SWAP_SLOT, taps))

    def _coefficients(self, slot):
        chosen = None
        for first_slot, taps in self.sets:
            if first_slot <= slot:
                chosen = taps
        return chosen

    # Datapath

    def _sample(self, slot, position):
        if slot < 0:
            return 0, 0
        image = self.images[slot]
        return (0, 0) if image is None else image[position]

    def _results(self, uplink, slot, coefficients, shift):
        values = []
        outputs = BS_PORTS if uplink else USERS
        for output in range(outputs):
            total_i = 0
            total_q = 0
            if coefficients is not None:
                for source in range(USERS if uplink else BS_PORTS):
                    user, bs_port = (source, output) if uplink else (output, source)
                    position = (bs_port % 4) * 4 + user if uplink else bs_port
                    for tap_index in range(TAPS):
                        tap = coefficients[tap_number(user, bs_port, tap_index)]
                        if tap.i == 0 and tap.q == 0:
                            continue
                        x_i, x_q = self._sample(slot - tap.delay, position)
                        total_i += x_i * tap.i - x_q * tap.q
                        total_q += x_i * tap.q + x_q * tap.i
            values.append((round_output(total_i, shift), round_output(total_q, shift)))
        return values
