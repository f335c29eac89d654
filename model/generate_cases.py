#!/usr/bin/env python3
"""Writes the testbench cases under tests/cases from the reference model."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import emulator_model as em  # noqa: E402

COMMAND = "python3 model/generate_cases.py"

PORTS = {"bs": 0, "user": 1, "snapshot": 2}
OUTPUT_POINTERS = {"bs": 3, "user": 4}
OUTPUT_COUNT_POINTER = 5

OP_END = 0x00
OP_WAIT_CYCLES = 0x01
OP_WAIT_OUTPUTS = 0x02
OP_WAIT_INPUT = 0x03
OP_WAIT_READY = 0x04
OP_RELEASE = 0x05
OP_PACE = 0x06
OP_STROBE = 0x07
OP_SINK = 0x08
OP_CORE_RESET = 0x09
OP_CORE_RELEASE = 0x0A
OP_RING_RESET = 0x0B
OP_SEGMENT = 0x0C
OP_RING_FRAME = 0x0D
OP_RING_SETTLE = 0x0E
OP_RING_READ = 0x0F
OP_RING_WRITE = 0x10
OP_RING_ENUMERATE = 0x11
OP_RING_BACKGROUND = 0x12
OP_RING_WAIT_CLEAR = 0x13
OP_RING_CORE_RESET_ACCESS = 0x14
OP_RING_RESET_ACCESS = 0x15
OP_MARK = 0x16
OP_CHECK_READY = 0x17
OP_CHECK_LAG = 0x18
OP_CHECK_QUIET = 0x19
OP_CHECK_SWEEP = 0x1A
OP_FIGURES = 0x1B
OP_REPEAT = 0x1C
OP_RELEASE_AT = 0x1D
OP_STROBE_AT = 0x1E
OP_CHECK_OUTPUT_AT = 0x1F
OP_CHECK_READY_AT = 0x20
OP_COUNTER_RACE = 0x21
OP_CORE_RESET_AT = 0x22

REFERENCE_INPUT = 0
REFERENCE_STROBE = 1
REFERENCE_OUTPUT = 2

SINK_READY = 0
SINK_PERIODIC_STALL = 1
SINK_STALL = 2
SINK_HOLD = 3
SINK_STALL_LAST = 4

RESET_AT_TRANSFER = 0x1
RESET_AFTER_TRANSFER = 0x2
RESET_HOLD = 0x4
RESET_GLITCH = 0x8

FRAME_FORWARD = 0
FRAME_ANSWER = 1
FRAME_ENUMERATE = 2
FRAME_BACK_TO_BACK = 0x4
FRAME_NO_WAIT = 0x8
FRAME_LENGTH_SHIFT = 4

MARKS = {"load_start": 0, "load_end": 1, "idle_start": 2, "idle_end": 3}

COMMAND_ENUMERATE = 0
COMMAND_WRITE = 1
COMMAND_READ = 2
COMMAND_POLL = 3

STATUS_ACCEPTED = 0x80
STATUS_READ_VALID = 0x40
STATUS_BUSY = 0x20
STATUS_CORE_RESET = 0x10

FLAG_MEASURE = 0x01
FLAG_STEADY = 0x02
FLAG_DATA = 0x80

SLOT_CYCLES = 35
LATENCY_DOWNLINK = 45
SHORT_RESET_OFFSET = 38
PARTIAL_PERIOD_CYCLES = 35


class Case:
    def __init__(self, name, seed, timeout_us):
        self.name = name
        self.rng = random.Random(seed)
        self.timeout_us = timeout_us
        self.model = em.EmulatorModel()
        self.schedule = []
        self.inputs = {"bs": [], "user": [], "snapshot": []}
        self.expected = {"bs": [], "user": []}
        self.emitted = 0
        self.address = None

    def op(self, code, arg0=0, arg1=0, arg2=0):
        self.schedule.append((code, arg0 & 0xFFFF, arg1 & 0xFFFFFFFF, arg2 & 0xFFFFFFFF))

    def flush(self):
        for period in self.model.outputs[self.emitted:]:
            port = "bs" if period.uplink else "user"
            flags = period.flags | (FLAG_DATA if period.source >= 0 else 0)
            tag = (flags << 24) | (period.source & 0xFFFFFF)
            alternatives = period.alternative or [None] * len(period.beats)
            for beat, alternative in zip(period.beats, alternatives):
                self.expected[port].append((period.slot, tag, beat, alternative))
        self.emitted = len(self.model.outputs)

    # Stimulus data

    def samples(self, amplitude):
        return [(self.rng.randint(-amplitude, amplitude - 1),
                 self.rng.randint(-amplitude, amplitude - 1)) for _ in range(4)]

    def bs_period(self, amplitude=2048):
        return [em.pack_beat(self.samples(amplitude), index) for index in range(em.BS_BEATS)]

    def user_period(self, amplitude=2048):
        return [em.pack_beat(self.samples(amplitude), 0)]

    def period(self, port, amplitude=2048):
        return self.bs_period(amplitude) if port == "bs" else self.user_period(amplitude)

    def random_tap(self, amplitude, delays):
        return em.Tap(self.rng.randint(*delays),
                      self.rng.randint(-amplitude, amplitude - 1),
                      self.rng.randint(-amplitude, amplitude - 1))

    def snapshot(self, amplitude=2048, delays=(0, 255)):
        return [self.random_tap(amplitude, delays) for _ in range(em.SET_TAPS)]

    # Ports

    def release(self, port, beats, flags=0):
        for beat in beats:
            index = len(self.inputs[port])
            self.inputs[port].append(beat)
            self.model.take_beat(port, beat, index, flags)
        self.op(OP_RELEASE, PORTS[port], len(self.inputs[port]))

    def repeat(self, port, beat, count, last=False):
        """Offers one beat `count` times in a row, as a stream of that beat."""
        self.op(OP_REPEAT, PORTS[port], count)
        if port == "snapshot":
            self.inputs[port].append((beat, last))
            for _ in range(count):
                self.model.snapshot_beat(beat, last)
        else:
            index = len(self.inputs[port])
            self.inputs[port].append(beat)
            for _ in range(count):
                self.model.take_beat(port, beat, index)
        self.op(OP_RELEASE, PORTS[port], len(self.inputs[port]))

    def pace(self, port, periods, amplitude=2048, interval=SLOT_CYCLES, measure=False):
        beats_per_period = em.BS_BEATS if port == "bs" else 1
        for position in range(periods):
            flags = (FLAG_MEASURE if measure else 0) | (FLAG_STEADY if position >= 2 else 0)
            for beat in self.period(port, amplitude):
                index = len(self.inputs[port])
                self.inputs[port].append(beat)
                self.model.take_beat(port, beat, index, flags)
        self.op(OP_PACE, PORTS[port], periods, (beats_per_period << 16) | interval)

    def send_snapshot(self, taps=None, beats=None, at=None, exact=False, pace=None,
                      delivered=None):
        if at is not None:
            self.wait_outputs(at)
        if beats is None:
            words = em.snapshot_to_beats(taps)
            beats = [(word, index == em.SNAPSHOT_BEATS - 1) for index, word in enumerate(words)]
        for word, last in beats:
            self.inputs["snapshot"].append((word, last))
            self.model.snapshot_beat(word, last, delivered=delivered, exact=exact)
        if pace is None:
            self.op(OP_RELEASE, PORTS["snapshot"], len(self.inputs["snapshot"]))
        else:
            self.op(OP_PACE, PORTS["snapshot"], len(beats), (1 << 16) | pace)

    def wait_snapshot(self):
        self.op(OP_WAIT_INPUT, PORTS["snapshot"], len(self.inputs["snapshot"]))

    def wait_input(self, port):
        self.op(OP_WAIT_INPUT, PORTS[port], len(self.inputs[port]))

    def wait_outputs(self, slots):
        self.model.advance(slots)
        self.flush()
        self.op(OP_WAIT_OUTPUTS, 0, slots)

    def wait_done(self):
        self.model.take_all()
        self.flush()
        for port in ("bs", "user"):
            if not self.model.fifo[port]:
                self.wait_input(port)
        self.op(OP_WAIT_OUTPUTS, 0, self.model.slot)

    def wait_ready(self, port):
        self.op(OP_WAIT_READY, PORTS[port])

    def wait_cycles(self, cycles):
        self.op(OP_WAIT_CYCLES, 0, cycles)

    def strobe(self, uplink, finish=None):
        """Strobes at a period boundary, or after the first beats of a period.

        With `finish`, the rest of the period is released after the strobe
        and completes inside the 35 cycles that the core waits for it.
        """
        model = self.model
        if model.draining == 0:
            self.wait_input("user" if model.running_uplink else "bs")
        else:
            assert model.draining > 12, "strobe too close to the end of a drain"
        if finish is not None:
            for beat in finish:
                index = len(self.inputs["bs"])
                self.inputs["bs"].append(beat)
                model.take_beat("bs", beat, index)
        self.op(OP_STROBE, int(uplink))
        if finish is not None:
            self.op(OP_RELEASE, PORTS["bs"], len(self.inputs["bs"]))
        model.strobe(uplink)
        self.flush()

    def finish_drain(self):
        self.model.finish_drain()
        self.flush()
        self.op(OP_WAIT_OUTPUTS, 0, self.model.slot)
        self.wait_ready("user" if self.model.running_uplink else "bs")

    def sink(self, port, mode, parameter=0):
        self.op(OP_SINK, PORTS[port], mode, parameter)

    # Placed events

    @staticmethod
    def reference(kind, port="bs", index=0):
        """An event to count cycles from: the transfer of input beat `index` on
        `port`, the last strobe, or the completion of output period `index` of
        the segment (counted from 1)."""
        codes = {"input": REFERENCE_INPUT, "strobe": REFERENCE_STROBE, "output": REFERENCE_OUTPUT}
        code = codes[kind]
        assert 0 <= index < 1 << 24
        return code, PORTS[port], index

    def release_at(self, port, beats, reference, offset):
        """Releases beats so that the last one is taken exactly `offset` cycles
        after the reference. The bench fails the run if it is taken on any
        other cycle."""
        code, reference_port, index = reference
        assert 0 < offset < 256
        for beat in beats:
            self.inputs[port].append(beat)
            if port != "snapshot":
                self.model.take_beat(port, beat, len(self.inputs[port]) - 1)
        self.op(OP_RELEASE_AT, PORTS[port] | reference_port << 4 | code << 8,
                len(self.inputs[port]), index << 8 | offset)

    def preload_snapshot(self, taps):
        """Sends beats 0 to 126 of a snapshot and waits until they are taken."""
        words = em.snapshot_to_beats(taps)
        beats = [(word, False) for word in words[:-1]]
        for word, last in beats:
            self.model.snapshot_beat(word, last)
        self.inputs["snapshot"].extend(beats)
        self.op(OP_RELEASE, PORTS["snapshot"], len(self.inputs["snapshot"]))
        self.wait_snapshot()
        return words[-1]

    def finish_snapshot_at(self, word, reference, offset, delivered):
        """Places beat 127 of a preloaded snapshot, which is then pending
        before slot `delivered` exactly."""
        self.model.snapshot_beat(word, True, delivered=delivered, exact=True)
        self.release_at("snapshot", [(word, True)], reference, offset)

    def strobe_at(self, values, reference, offset):
        """Strobes on consecutive edges from exactly `offset` cycles after the
        reference, with tdd_uplink taking the given values in turn."""
        code, reference_port, index = reference
        assert 1 <= len(values) <= 2 and 0 < offset < 256
        bits = sum(int(value) << position for position, value in enumerate(values))
        self.op(OP_STROBE_AT, len(values) | bits << 2 | reference_port << 4 | code << 8, 0,
                index << 8 | offset)

    def check_output_at(self, count, reference, offset):
        """Output period `count` of the segment must complete exactly `offset`
        cycles after the reference."""
        code, reference_port, index = reference
        self.op(OP_CHECK_OUTPUT_AT, reference_port << 4 | code << 8, count, index << 8 | offset)

    def check_ready_at(self, port, level, reference, offset):
        """The ready of an input port at the edge `offset` cycles after the reference."""
        code, reference_port, index = reference
        self.op(OP_CHECK_READY_AT, PORTS[port] | reference_port << 4 | code << 8, int(level),
                index << 8 | offset)

    def mark(self, name):
        self.op(OP_MARK, MARKS[name])

    # Register ring

    def enumerate(self, address):
        self.op(OP_RING_ENUMERATE, address)
        self.address = address

    def write(self, register, value):
        assert self.quiet(), "register write during traffic"
        self.op(OP_RING_WRITE, register, value)
        if register == em.REGISTER_CONTROL:
            self.model.write_control(value)
        elif register in em.COUNTER_REGISTERS:
            self.model.clear_counter(register)

    def write_in_traffic(self, value, slots=8):
        """Writes CONTROL while slots run. The next `slots` results may take
        the old shift or the new one, and the bench accepts either, so long as
        no result takes the old one after another has taken the new."""
        self.op(OP_RING_WRITE, em.REGISTER_CONTROL, value)
        self.model.write_control_later(value, slots)

    def counter_race(self, total, spacing=93):
        """Drops `total` BS beats back to back while a READ and then a WRITE of
        BS_DROPPED go out `spacing` ring cycles apart, which must be a whole
        number of core cycles (93 ring cycles are 2000 at 0.93 ns)."""
        assert self.quiet() and self.model.counters.bs_dropped == 0
        self.repeat("bs", em.pack_beat(self.samples(64), 2), total)
        self.op(OP_COUNTER_RACE, em.REGISTER_BS_DROPPED, total, spacing)
        self.wait_done()
        self.write(em.REGISTER_BS_DROPPED, 0)

    def quiet(self):
        model = self.model
        port = "user" if model.running_uplink else "bs"
        return model.draining == 0 and not model.fifo[port]

    def read(self, register, alternative=None, during_drain=False):
        """Reads a register, which must be stable while the access crosses.

        During traffic the counters and SLOT_INDEX move, and STATUS must not
        be read within 12 slots before a step that could take a snapshot.
        The input counters may also be read in the middle of a drain with no
        beat waiting, because no input is taken then.
        """
        if during_drain:
            model = self.model
            assert register in (em.REGISTER_BS_DROPPED, em.REGISTER_USER_DROPPED,
                                em.REGISTER_PARTIAL_PERIODS)
            assert model.draining > 40 and not model.fifo["bs"] and not model.fifo["user"]
        elif not self.quiet():
            assert register not in em.COUNTER_REGISTERS and register != em.REGISTER_SLOT_INDEX, \
                "counter read during traffic"
            slot = self.model.slot
            step = -(-slot // em.STEP_SLOTS) * em.STEP_SLOTS
            assert register != em.REGISTER_STATUS or not self.model.waiting or step - slot > 12, \
                f"STATUS read at slot {slot}, too near the step at {step}"
        value = self.model.read_register(register)
        arg1 = value
        arg2 = 0xFFFF
        if alternative is not None:
            arg1 |= alternative << 16
            arg2 |= 1 << 16
        self.op(OP_RING_READ, register, arg1, arg2)
        return value

    def frame(self, byte0, payload, mode, expect=0, mask=0, back_to_back=False,
              read_value=0, length=5):
        flags = mode | (FRAME_BACK_TO_BACK if back_to_back else 0)
        flags |= (length % 5) << FRAME_LENGTH_SHIFT
        if back_to_back:
            code, arg0, arg1, arg2 = self.schedule[-1]
            assert code == OP_RING_FRAME, "a back-to-back frame must follow a frame"
            self.schedule[-1] = (code, arg0 | (FRAME_NO_WAIT << 8), arg1, arg2)
        self.op(OP_RING_FRAME, (flags << 8) | byte0, payload,
                (read_value << 16) | (expect << 8) | mask)

    def access(self, command, register, value=0, **options):
        byte0 = (command << 6) | self.address
        payload = (register << 24) | ((value & 0xFFFF) << 8)
        self.frame(byte0, payload, FRAME_ANSWER, **options)

    def settle(self):
        self.op(OP_RING_SETTLE)

    def check_counters(self):
        for register in (em.REGISTER_BS_DROPPED, em.REGISTER_USER_DROPPED,
                         em.REGISTER_PARTIAL_PERIODS, em.REGISTER_SNAPSHOT_ERRORS,
                         em.REGISTER_SNAPSHOT_UNDERRUNS):
            if self.read(register):
                self.write(register, 0)
        self.read(em.REGISTER_SLOT_INDEX)
        self.read(em.REGISTER_STATUS)

    # Resets

    def core_reset(self, cycles=20, flags=0, port="bs"):
        """Resets the core. Beats not yet taken and outputs not yet sent are lost."""
        self.model.take_all()
        self.flush()
        self.op(OP_CORE_RESET, flags, cycles, PORTS[port])
        self.model.core_reset()
        self.new_segment()

    def core_reset_at(self, reference, offset):
        """A core reset shorter than one clock period, just before the edge
        `offset` cycles after the reference."""
        code, reference_port, index = reference
        assert 0 < offset < 256
        self.model.take_all()
        self.flush()
        self.op(OP_CORE_RESET_AT, reference_port << 4 | code << 8, 0, index << 8 | offset)
        self.model.core_reset()
        self.new_segment()

    def new_segment(self):
        self.op(OP_SEGMENT, PORTS["bs"], len(self.inputs["bs"]))
        self.op(OP_SEGMENT, PORTS["user"], len(self.inputs["user"]))
        self.op(OP_SEGMENT, PORTS["snapshot"], len(self.inputs["snapshot"]))
        self.op(OP_SEGMENT, OUTPUT_POINTERS["bs"], len(self.expected["bs"]))
        self.op(OP_SEGMENT, OUTPUT_POINTERS["user"], len(self.expected["user"]))
        self.op(OP_SEGMENT, OUTPUT_COUNT_POINTER, 0)

    def start(self, control=None, address=0x15):
        self.op(OP_CHECK_SWEEP)
        self.enumerate(address)
        if control is not None:
            self.write(em.REGISTER_CONTROL, control)

    def end(self):
        self.wait_done()
        self.op(OP_CHECK_QUIET, 0, 200)
        self.op(OP_END)

    # Output

    def write_files(self, root):
        directory = root / self.name
        directory.mkdir(parents=True, exist_ok=True)
        header = f"// Generated by: {COMMAND}\n"

        def dump(filename, lines):
            (directory / filename).write_text(header + "".join(line + "\n" for line in lines))

        dump("bs_in.hex", [f"{beat:032x}" for beat in self.inputs["bs"]])
        dump("user_in.hex", [f"{beat:032x}" for beat in self.inputs["user"]])
        dump("snapshot.hex", [f"{int(last)}{word:032x}" for word, last in self.inputs["snapshot"]])
        for port in ("bs", "user"):
            dump(f"{port}_out.hex", [f"{slot:08x}{tag:08x}{beat:032x}"
                                     for slot, tag, beat, _ in self.expected[port]])
        dump("schedule.hex", [f"{code:04x}{arg0:04x}{arg1:08x}{arg2:08x}"
                              for code, arg0, arg1, arg2 in self.schedule])
        alternatives = [(number << 31 | index, alternative)
                        for number, port in enumerate(("bs", "user"))
                        for index, (_, _, _, alternative) in enumerate(self.expected[port])
                        if alternative is not None]
        sizes = [len(self.inputs["bs"]), len(self.inputs["user"]), len(self.inputs["snapshot"]),
                 len(self.expected["bs"]), len(self.expected["user"]), len(self.schedule),
                 self.timeout_us]
        if alternatives:
            sizes.append(len(alternatives))
            dump("alternatives.hex", [f"{key:08x}{beat:032x}" for key, beat in alternatives])
        dump("sizes.hex", [f"{size:08x}" for size in sizes])


def control(shift, interpolation=0):
    return (interpolation << 8) | shift


# Cases


def workload():
    case = Case("workload", 1, 80)
    case.start(control(14, 1))
    case.op(OP_RING_BACKGROUND, 1)
    snapshots = [case.snapshot(1024) for _ in range(8)]
    case.send_snapshot(snapshots[0], exact=True)
    case.wait_snapshot()

    case.pace("bs", 300, measure=True)
    case.send_snapshot(snapshots[1], at=20)
    case.wait_outputs(40)
    case.mark("load_start")
    case.send_snapshot(snapshots[2], at=148)
    case.wait_outputs(168)
    case.mark("load_end")
    case.send_snapshot(snapshots[3], at=276)
    case.strobe(True)
    case.wait_outputs(392)
    case.read(em.REGISTER_STATUS)
    case.send_snapshot(snapshots[4], at=404)
    case.send_snapshot(snapshots[5], at=532)
    case.finish_drain()

    case.pace("user", 300, measure=True)
    case.send_snapshot(snapshots[6], at=660)
    case.send_snapshot(snapshots[7], at=788)
    case.wait_done()
    case.op(OP_FIGURES)
    case.check_counters()
    case.read(em.REGISTER_CONTROL)

    case.wait_cycles(100)
    case.mark("idle_start")
    case.wait_cycles(3400)
    case.mark("idle_end")
    case.op(OP_RING_BACKGROUND, 0)
    case.end()
    return case


def switch():
    case = Case("switch", 2, 90)
    case.start(control(12))
    case.send_snapshot(case.snapshot(1024), exact=True)
    case.wait_snapshot()

    # Mid-period strobe, then a toggle during the drain
    case.pace("bs", 30)
    case.release("bs", case.bs_period()[:2])
    finish = case.bs_period()[2:]
    case.strobe(True, finish=finish)
    case.wait_outputs(case.model.slot + 40)
    case.strobe(False)
    case.wait_outputs(case.model.slot + 40)
    case.read(em.REGISTER_STATUS)
    case.strobe(True)
    case.finish_drain()

    # BS period offered while UL runs waits for DL
    case.release("bs", case.bs_period())
    case.op(OP_CHECK_READY, PORTS["bs"], 0)

    # UL to DL cancelled
    case.pace("user", 30)
    case.strobe(False)
    case.wait_outputs(case.model.slot + 100)
    case.strobe(True)
    case.wait_outputs(case.model.slot + 20)
    case.read(em.REGISTER_STATUS)
    case.finish_drain()
    case.op(OP_CHECK_READY, PORTS["bs"], 0)

    # UL to DL, then an immediate reversal, cancelled inside its drain
    case.pace("user", 20)
    case.strobe(False)
    case.finish_drain()
    case.strobe(True)
    case.wait_outputs(case.model.slot + 200)
    case.strobe(False)
    case.finish_drain()
    case.read(em.REGISTER_STATUS)

    case.pace("bs", 20)
    case.wait_done()
    case.check_counters()
    case.end()
    return case


def sequence():
    case = Case("sequence", 3, 40)
    case.start(control(0))
    taps = case.snapshot(4, (0, 40))
    case.send_snapshot(taps, exact=True)
    case.wait_snapshot()

    def beats(indices, amplitude=8):
        return [em.pack_beat(case.samples(amplitude), index) for index in indices]

    # Small values at shift 0, 1 and 31
    case.release("bs", beats([0, 1, 2, 3] * 70))
    case.wait_done()
    case.write(em.REGISTER_CONTROL, control(1))
    case.release("bs", beats([0, 1, 2, 3] * 40))
    case.wait_done()
    case.write(em.REGISTER_CONTROL, control(31))
    case.release("bs", beats([0, 1, 2, 3] * 10, 2048))
    case.wait_done()
    case.write(em.REGISTER_CONTROL, control(3))

    # Out-of-sequence beats and restarts
    case.release("bs", beats([0, 1, 3, 2, 3]))
    case.release("bs", beats([2, 1, 0, 1, 2, 3]))
    case.release("bs", beats([0, 1, 0, 1, 2, 3]))
    case.release("bs", beats([0, 0, 1, 2, 3]))
    case.release("bs", beats([0, 1, 2, 0, 1, 2, 3, 3, 0, 1, 2, 3]))
    case.wait_done()
    case.check_counters()

    # A partial period before a switch: beats 0, 1, 3, 3
    case.release("bs", beats([0, 1, 2, 3] * 5 + [0, 1, 3, 3]))
    case.strobe(True)
    case.finish_drain()
    case.read(em.REGISTER_PARTIAL_PERIODS)

    # User beats with indices other than 0
    case.release("user", beats([0, 1, 0, 2, 3, 0, 0, 3, 0]))
    case.wait_done()
    case.check_counters()
    case.end()
    return case


def backpressure():
    case = Case("backpressure", 4, 60)
    case.start(control(13))
    case.send_snapshot(case.snapshot(1024), exact=True)
    case.wait_snapshot()

    # DL with short stalls, then long ones
    case.sink("user", SINK_PERIODIC_STALL, 7)
    case.pace("bs", 50)
    case.wait_done()
    case.op(OP_CHECK_LAG, PORTS["bs"], 8)
    case.sink("user", SINK_READY)
    case.pace("bs", 40)
    case.wait_outputs(case.model.slot + 10)
    case.sink("user", SINK_STALL, 60)
    case.wait_outputs(case.model.slot + 10)
    case.sink("user", SINK_STALL, 300)
    case.wait_done()

    # Each user beat held until the next result arrives
    case.sink("user", SINK_STALL_LAST, 40)
    case.pace("bs", 12)
    case.wait_done()
    case.sink("user", SINK_READY)

    # Partial period from a source that stops after beat 1
    case.release("bs", case.bs_period()[:2])
    case.strobe(True)
    case.wait_outputs(case.model.slot + 30)
    case.sink("user", SINK_STALL, 120)
    case.wait_outputs(case.model.slot + 30)
    case.sink("user", SINK_PERIODIC_STALL, 3)
    case.finish_drain()
    case.sink("user", SINK_READY)

    # UL with short stalls, then long ones
    case.sink("bs", SINK_PERIODIC_STALL, 9)
    case.pace("user", 50)
    case.wait_done()
    case.op(OP_CHECK_LAG, PORTS["user"], 8)
    case.sink("bs", SINK_PERIODIC_STALL, 2)
    case.pace("user", 20)
    case.wait_done()
    case.sink("bs", SINK_READY)
    case.pace("user", 40)
    case.wait_outputs(case.model.slot + 10)
    case.sink("bs", SINK_STALL, 70)
    case.wait_outputs(case.model.slot + 10)
    case.sink("bs", SINK_STALL, 250)
    case.wait_done()

    # Beat 3 of each period held until the next result arrives
    case.sink("bs", SINK_STALL_LAST, 40)
    case.pace("user", 12)
    case.wait_done()
    case.sink("bs", SINK_READY)
    case.check_counters()
    case.end()
    return case


def resets():
    case = Case("resets", 5, 60)
    case.start(control(13))
    case.send_snapshot(case.snapshot(1024), exact=True)
    case.wait_snapshot()

    # Core reset on a BS transfer edge
    case.pace("bs", 80)
    case.wait_outputs(40)
    case.core_reset(20, RESET_AT_TRANSFER | RESET_HOLD)
    case.release("bs", case.bs_period())
    case.op(OP_CORE_RELEASE)
    case.op(OP_CHECK_SWEEP)
    case.op(OP_RING_WAIT_CLEAR)
    case.read(em.REGISTER_CONTROL)
    case.pace("bs", 130)
    case.send_snapshot(case.snapshot(1024), at=10)

    # Core reset just after a transfer edge, with a strobe during it
    case.wait_outputs(120)
    case.core_reset(30, RESET_AFTER_TRANSFER | RESET_HOLD)
    case.wait_cycles(10)
    case.op(OP_STROBE, 1)
    case.op(OP_CORE_RELEASE)
    case.op(OP_CHECK_SWEEP)
    case.op(OP_RING_WAIT_CLEAR)
    case.write(em.REGISTER_CONTROL, control(13))
    case.read(em.REGISTER_STATUS)
    case.send_snapshot(case.snapshot(1024), exact=True)
    case.wait_snapshot()

    # Ring reset in mid-traffic
    case.pace("bs", 80)
    case.wait_outputs(40)
    case.op(OP_RING_RESET, 0, 3)
    case.enumerate(0x21)
    case.read(em.REGISTER_CONTROL)
    case.wait_done()
    case.check_counters()

    # Core reset shorter than a clock period, with every gate closed
    # Both coefficient pages hold sets from slot 96 on, so the zero outputs up
    # to the first set after the reset, and its long delays, check the sweep.
    case.send_snapshot(case.snapshot(1024), exact=True)
    case.wait_snapshot()
    case.pace("bs", 110)
    case.wait_done()
    case.wait_cycles(300)
    case.core_reset(0, RESET_GLITCH)
    case.op(OP_CHECK_SWEEP)
    case.op(OP_RING_WAIT_CLEAR)
    case.write(em.REGISTER_CONTROL, control(13))
    case.read(em.REGISTER_STATUS)
    case.pace("bs", 130)
    case.send_snapshot(case.snapshot(1024, (120, 255)), at=10)
    case.wait_done()
    case.check_counters()
    case.end()
    return case


def gating():
    case = Case("gating", 6, 50)
    case.start(control(13))
    case.send_snapshot(case.snapshot(1024, (100, 255)), exact=True)
    case.wait_snapshot()
    case.pace("bs", 70)
    case.wait_done()

    # Core reset with every gate closed
    case.wait_cycles(300)
    case.core_reset(20)
    case.op(OP_CHECK_SWEEP)
    case.op(OP_RING_WAIT_CLEAR)
    case.write(em.REGISTER_CONTROL, control(13))
    case.send_snapshot(case.snapshot(1024, (40, 255)), exact=True)
    case.wait_snapshot()
    case.pace("bs", 60)
    case.wait_done()

    # First beat and first snapshot after an idle gap
    case.wait_cycles(300)
    case.release("bs", case.bs_period())
    case.wait_done()
    case.wait_cycles(300)
    case.release("bs", case.bs_period())
    case.release("bs", case.bs_period())
    case.wait_done()
    case.wait_cycles(300)
    case.send_snapshot(case.snapshot(1024, (0, 100)), exact=True)
    case.wait_snapshot()
    case.wait_cycles(300)
    case.pace("bs", 150)
    case.wait_done()

    # An output held past the gate hold
    case.sink("user", SINK_HOLD)
    case.release("bs", case.bs_period())
    case.wait_input("bs")
    case.wait_cycles(400)
    case.sink("user", SINK_READY)
    case.wait_done()
    case.op(OP_CHECK_QUIET, 0, 300)
    case.sink("user", SINK_HOLD)
    case.release("bs", case.bs_period())
    case.release("bs", case.bs_period())
    case.wait_input("bs")
    case.wait_cycles(200)
    case.sink("user", SINK_READY)
    case.wait_done()
    case.check_counters()

    # Results held in closed-gate output buffers are lost at a core reset
    case.sink("user", SINK_HOLD)
    case.release("bs", [beat for _ in range(2) for beat in case.bs_period()])
    case.wait_input("bs")
    case.wait_cycles(300)
    case.core_reset(20)
    case.sink("user", SINK_READY)
    case.op(OP_CHECK_QUIET, 0, 400)
    case.op(OP_RING_WAIT_CLEAR)
    case.strobe(True)
    case.finish_drain()
    case.sink("bs", SINK_HOLD)
    case.release("user", [beat for _ in range(2) for beat in case.user_period()])
    case.wait_input("user")
    case.wait_cycles(300)
    case.core_reset(20)
    case.sink("bs", SINK_READY)
    case.op(OP_CHECK_QUIET, 0, 400)
    case.end()
    return case


def snapshots():
    case = Case("snapshots", 7, 40)
    case.start(control(14))

    # Traffic before any snapshot, a short one, then the first good one
    case.pace("bs", 300)
    words = em.snapshot_to_beats(case.snapshot(1024))
    case.send_snapshot(beats=[(word, index == 39) for index, word in enumerate(words[:40])], at=20)
    case.send_snapshot(case.snapshot(1024), at=70)
    case.wait_outputs(100)
    case.read(em.REGISTER_STATUS)

    # A long one, ended at beat 127 and dropped up to its last beat
    words = em.snapshot_to_beats(case.snapshot(1024))
    extra = em.snapshot_to_beats(case.snapshot(1024))[:3]
    case.send_snapshot(beats=[(word, False) for word in words + extra[:2]] + [(extra[2], True)],
                       at=140)
    case.pace("bs", 300)

    # A snapshot still arriving at the end of its interval, and one queued behind it
    start = 260
    case.send_snapshot(case.snapshot(1024), at=start, pace=20, delivered=start + 70)
    case.wait_snapshot()
    case.wait_outputs(340)
    case.read(em.REGISTER_STATUS)
    case.send_snapshot(case.snapshot(1024))
    case.wait_outputs(360)
    case.op(OP_CHECK_READY, PORTS["snapshot"], 0)
    case.read(em.REGISTER_STATUS)
    case.wait_done()
    case.check_counters()
    case.end()
    return case


def crossbar():
    case = Case("crossbar", 8, 40)
    case.start(control(14))
    taps = [em.ZERO_TAP] * em.SET_TAPS
    used = set()
    for user in range(em.USERS):
        for bs_port in range(4 * user, 4 * user + 4):
            for tap in range(em.TAPS):
                while True:
                    value = case.random_tap(2048, (0, 60))
                    if (value.i, value.q) not in used and value.i and value.q:
                        break
                used.add((value.i, value.q))
                taps[em.tap_number(user, bs_port, tap)] = value
    case.send_snapshot(taps, exact=True)
    case.wait_snapshot()
    case.pace("bs", 110)
    case.wait_done()
    case.strobe(True)
    case.finish_drain()
    case.pace("user", 110)
    case.wait_done()
    case.check_counters()
    case.end()
    return case


def counters():
    case = Case("counters", 10, 400)
    case.start(control(12))
    saturating = 0x10040

    # Every counter driven past 0xFFFF
    case.repeat("bs", em.pack_beat(case.samples(64), 2), saturating)
    case.wait_done()
    case.check_counters()
    case.repeat("bs", em.pack_beat(case.samples(64), 0), saturating)
    case.wait_done()
    case.check_counters()
    word = em.snapshot_to_beats(case.snapshot(64))[0]
    case.repeat("snapshot", word, saturating, last=True)
    case.wait_snapshot()
    case.check_counters()
    case.strobe(True)
    case.finish_drain()
    case.repeat("user", em.pack_beat(case.samples(64), 1), saturating)
    case.wait_done()
    case.check_counters()

    # Counting goes on from zero after the clear
    case.release("user", [em.pack_beat(case.samples(64), 3)] * 5)
    case.wait_done()
    case.check_counters()
    case.end()
    return case


def ring():
    case = Case("ring", 9, 40)
    case.op(OP_CHECK_SWEEP)
    model = case.model
    poll = COMMAND_POLL << 6

    # Before enumeration every frame passes unchanged
    case.frame((COMMAND_WRITE << 6) | 0x05, 0x01001700, FRAME_FORWARD)
    case.frame((COMMAND_READ << 6) | 0x00, 0x00000000, FRAME_FORWARD)
    case.enumerate(0x04)
    case.enumerate(0x3F)
    case.enumerate(0x05)
    case.frame((COMMAND_WRITE << 6) | 0x06, 0x01002200, FRAME_FORWARD)
    case.frame((COMMAND_READ << 6) | 0x04, 0x02000000, FRAME_FORWARD)
    case.frame(poll | 0x07, 0x12345678, FRAME_FORWARD)
    case.read(em.REGISTER_IDENTIFICATION)
    case.read(em.REGISTER_CONTROL)
    case.frame(poll | 0x05, 0, FRAME_ANSWER, 0, 0xFF)

    # Frames ended early by a cycle with valid low
    case.frame(poll | 0x05, 0x5AA5C33C, FRAME_ANSWER, length=3)
    case.frame((COMMAND_WRITE << 6) | 0x09, 0x01FFFF00, FRAME_FORWARD, length=2)
    case.frame(poll | 0x05, 0x5AA5C33C, FRAME_ANSWER, length=4)
    case.frame(poll | 0x05, 0, FRAME_ANSWER, 0, 0xFF)

    # Writes, read-only registers and unused addresses
    case.write(em.REGISTER_CONTROL, control(20, 3))
    case.read(em.REGISTER_CONTROL)
    for register in (em.REGISTER_IDENTIFICATION, em.REGISTER_STATUS, em.REGISTER_SLOT_INDEX, 0x10):
        case.write(register, 0x5A5A)
        case.read(register)
    for register in (0x09, 0x7F, 0xFF):
        case.read(register)

    # A second access while a write is outstanding
    case.access(COMMAND_WRITE, em.REGISTER_CONTROL, 0x0305, expect=STATUS_ACCEPTED, mask=0xFF)
    model.write_control(0x0305)
    case.access(COMMAND_READ, em.REGISTER_STATUS, expect=STATUS_BUSY, mask=0xFF,
                back_to_back=True)
    case.settle()
    case.read(em.REGISTER_CONTROL)
    case.access(COMMAND_WRITE, em.REGISTER_CONTROL, 0x0001, expect=STATUS_ACCEPTED, mask=0xFF)
    model.write_control(0x0001)
    case.access(COMMAND_WRITE, em.REGISTER_CONTROL, 0x0107, expect=STATUS_BUSY, mask=0xFF,
                back_to_back=True)
    case.settle()
    case.read(em.REGISTER_CONTROL)

    # Posted reads and READ_VALID against a second access
    case.access(COMMAND_READ, em.REGISTER_IDENTIFICATION, expect=STATUS_ACCEPTED, mask=0xFF,
                read_value=em.IDENTIFICATION)
    case.access(COMMAND_READ, em.REGISTER_CONTROL, back_to_back=True, read_value=model.control)
    case.settle()
    case.access(COMMAND_READ, em.REGISTER_IDENTIFICATION, expect=STATUS_ACCEPTED, mask=0xFF,
                read_value=em.IDENTIFICATION)
    case.wait_cycles(400)
    case.frame(poll | 0x09, 0x11223344, FRAME_FORWARD)
    case.access(COMMAND_WRITE, em.REGISTER_CONTROL, 0x0002,
                expect=STATUS_ACCEPTED | STATUS_READ_VALID, mask=0xFF)
    model.write_control(0x0002)
    case.settle()
    case.read(em.REGISTER_CONTROL)

    # Accesses during a core reset
    case.core_reset(300, RESET_HOLD)
    case.wait_cycles(100)
    case.access(COMMAND_READ, em.REGISTER_IDENTIFICATION, expect=STATUS_CORE_RESET, mask=0xFF)
    case.access(COMMAND_WRITE, em.REGISTER_CONTROL, 0x0004, expect=STATUS_CORE_RESET, mask=0xFF)
    case.frame((COMMAND_WRITE << 6) | 0x0C, 0x01000300, FRAME_FORWARD)
    case.op(OP_CORE_RELEASE)
    case.op(OP_RING_WAIT_CLEAR)
    case.read(em.REGISTER_CONTROL)

    # A short core reset during an outstanding write and read
    case.op(OP_RING_CORE_RESET_ACCESS, COMMAND_WRITE, em.REGISTER_CONTROL, 0x0106)
    case.model.core_reset()
    case.new_segment()
    case.op(OP_RING_WAIT_CLEAR)
    case.read(em.REGISTER_CONTROL)
    case.op(OP_RING_CORE_RESET_ACCESS, COMMAND_READ, em.REGISTER_CONTROL, 0)
    case.model.core_reset()
    case.new_segment()
    case.op(OP_RING_WAIT_CLEAR)
    case.read(em.REGISTER_IDENTIFICATION)

    # A ring reset during an outstanding write
    drops = [em.pack_beat(case.samples(16), 2) for _ in range(3)]
    case.release("bs", drops)
    case.wait_done()
    case.read(em.REGISTER_BS_DROPPED)
    case.op(OP_RING_RESET_ACCESS, em.REGISTER_BS_DROPPED, 0)
    case.frame((COMMAND_READ << 6) | case.address, 0x00000000, FRAME_FORWARD)
    case.enumerate(0x05)
    case.release("bs", [em.pack_beat(case.samples(16), 3) for _ in range(2)])
    case.wait_done()
    case.read(em.REGISTER_BS_DROPPED, alternative=model.counters.bs_dropped - 3)
    case.write(em.REGISTER_BS_DROPPED, 0)

    # A ring reset forgets read data not yet delivered
    case.access(COMMAND_READ, em.REGISTER_IDENTIFICATION, expect=STATUS_ACCEPTED, mask=0xFF,
                read_value=em.IDENTIFICATION)
    case.wait_cycles(400)
    case.op(OP_RING_RESET, 0, 2)
    case.enumerate(0x05)
    case.frame(poll | 0x05, 0, FRAME_ANSWER, 0, 0xFF)
    case.read(em.REGISTER_STATUS)
    case.end()
    return case


def completing_beat(case, slot):
    """File index of the BS beat that completed a slot of the current segment."""
    for period in reversed(case.model.outputs):
        if period.slot == slot:
            return period.source
    raise em.ModelError(f"slot {slot} was not admitted")


def place_short_resets(case, offsets):
    """A short core reset at each offset from the admission of slot 40."""
    for offset in offsets:
        case.send_snapshot(case.snapshot(1024, (0, 20)), exact=True)
        case.wait_snapshot()
        start = len(case.inputs["bs"])
        case.pace("bs", 45)
        case.core_reset_at(case.reference("input", "bs", start + 40 * em.BS_BEATS + 3), offset)
        case.op(OP_CHECK_SWEEP)
        case.op(OP_RING_WAIT_CLEAR)
        case.write(em.REGISTER_CONTROL, control(13))


def conflicts():
    case = Case("conflicts", 11, 60)
    case.start(control(13))

    # A snapshot cut off by a core reset on one of its transfers
    words = em.snapshot_to_beats(case.snapshot(1024))
    case.send_snapshot(beats=[(word, False) for word in words[:60]], pace=2)
    case.op(OP_WAIT_INPUT, PORTS["snapshot"], len(case.inputs["snapshot"]) - 30)
    case.core_reset(20, RESET_AT_TRANSFER, port="snapshot")
    case.op(OP_CHECK_SWEEP)
    case.op(OP_RING_WAIT_CLEAR)
    case.write(em.REGISTER_CONTROL, control(13))

    # Snapshots that complete one edge and two edges after the admission of a
    # step slot. The first is taken at step 0, the second misses step 64.
    first = case.preload_snapshot(case.snapshot(1024, (0, 40)))
    start = len(case.inputs["bs"])
    case.pace("bs", 100)
    case.finish_snapshot_at(first, case.reference("input", "bs", start + 3), 1, delivered=0)
    second = case.preload_snapshot(case.snapshot(1024, (0, 40)))
    step_beat = start + 64 * em.BS_BEATS + 3
    case.finish_snapshot_at(second, case.reference("input", "bs", step_beat), 2, delivered=65)
    case.wait_done()
    assert completing_beat(case, 0) == start + 3 and completing_beat(case, 64) == step_beat

    # The interpolation field written between the two steps of an interval
    case.write(em.REGISTER_CONTROL, control(13, 1))
    case.pace("bs", 50)
    case.wait_done()
    case.write(em.REGISTER_CONTROL, control(13, 0))
    case.pace("bs", 100)

    # CONTROL written while results are rounded
    case.wait_outputs(200)
    case.write_in_traffic(control(12, 0))
    case.wait_done()
    case.check_counters()

    # BS_DROPPED cleared in a cycle that counts a dropped beat
    case.counter_race(2600)

    # ENUMERATE while a READ is outstanding
    case.access(COMMAND_READ, em.REGISTER_IDENTIFICATION, expect=STATUS_ACCEPTED, mask=0xFF,
                read_value=em.IDENTIFICATION)
    case.frame(0x2A, 0xA55A0FF0, FRAME_ENUMERATE, back_to_back=True)
    case.address = 0x2A
    case.settle()
    case.read(em.REGISTER_CONTROL)

    # Short core resets with the result of slot 40 in the reduction or rounding
    place_short_resets(case, range(SHORT_RESET_OFFSET, SHORT_RESET_OFFSET + 4))
    case.check_counters()
    case.end()
    return case


def short_reset():
    """Passes on the current RTL and is run by hand. The listed conflicts run
    covers the placements 38 to 41."""
    case = Case("short_reset", 13, 80)
    case.start(control(13))
    place_short_resets(case, range(30, 50))
    case.check_counters()
    case.end()
    return case


def directions():
    case = Case("directions", 12, 60)
    case.start(control(13))
    case.send_snapshot(case.snapshot(1024, (0, 30)), exact=True)
    case.wait_snapshot()
    case.pace("bs", 100)
    case.wait_done()

    # A restart on the last edge of the window that a partial period gets
    model = case.model
    case.release("bs", case.bs_period()[:2])
    case.wait_input("bs")
    case.op(OP_STROBE, 1)
    strobe = case.reference("strobe")
    case.release_at("bs", [em.pack_beat(case.samples(2048), 0)], strobe, PARTIAL_PERIOD_CYCLES + 1)
    case.check_ready_at("bs", 0, strobe, PARTIAL_PERIOD_CYCLES + 2)
    model.strobe(True)
    case.flush()
    drain = model.slot
    case.wait_outputs(drain + 20)
    case.read(em.REGISTER_PARTIAL_PERIODS, during_drain=True)

    # DL on the edge that admits the last drain slot, which the comparison
    # sees, and UL on the next, which it does not. The DL result of drain
    # slot n is taken 45 cycles after its admission and the slots are 35
    # cycles apart, so the edges are counted from the result of slot n - 2.
    reference = case.reference("output", index=drain + em.DRAIN_SLOTS - 2)
    offset = 2 * SLOT_CYCLES - LATENCY_DOWNLINK
    model.advance(drain + em.DRAIN_SLOTS - 2)
    case.strobe_at([False, True], reference, offset)
    case.check_ready_at("bs", 1, reference, offset + 3)
    case.check_ready_at("bs", 0, reference, offset + 4)
    model.strobe(False)
    model.finish_drain()
    model.strobe(True)
    case.flush()
    case.check_output_at(drain + em.DRAIN_SLOTS - 1, reference, SLOT_CYCLES)
    case.check_output_at(drain + em.DRAIN_SLOTS, reference, 2 * SLOT_CYCLES)
    case.wait_outputs(model.slot + 10)
    case.read(em.REGISTER_STATUS)

    # A strobe during the sweep, whose drain runs after it
    case.core_reset(20)
    case.wait_cycles(10)
    case.op(OP_STROBE, 1)
    model.strobe(True)
    case.flush()
    case.op(OP_RING_WAIT_CLEAR)
    case.read(em.REGISTER_STATUS)
    case.op(OP_CHECK_READY, PORTS["bs"], 0)
    case.finish_drain()

    # UL slots read the UL half of the page that the sweep cleared until the
    # first set is swapped in, and then take a CONTROL write in traffic
    case.send_snapshot(case.snapshot(1024, (0, 30)), exact=True)
    case.wait_snapshot()
    case.pace("user", 80)
    case.wait_outputs(300)
    case.write_in_traffic(control(12))
    case.wait_done()
    case.check_counters()
    case.end()
    return case


CASES = {builder.__name__: builder for builder in
         (workload, switch, sequence, backpressure, resets, gating, snapshots, crossbar,
          counters, ring, conflicts, directions, short_reset)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", metavar="CASE",
                        help="cases to write (default: all): " + ", ".join(CASES))
    parser.add_argument("--output", type=Path,
                        default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    arguments = parser.parse_args()
    unknown = set(arguments.cases) - set(CASES)
    if unknown:
        parser.error("unknown case: " + ", ".join(sorted(unknown)))
    for name in arguments.cases or CASES:
        case = CASES[name]()
        case.write_files(arguments.output)
        print(f"{name}: {case.model.slot} slots in the last segment, "
              f"{len(case.schedule)} operations")


if __name__ == "__main__":
    main()
