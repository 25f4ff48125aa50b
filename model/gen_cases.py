#!/usr/bin/env python3
# ===========================================================================
# gen_cases.py      directed and random cases for the testbench
# ===========================================================================

import argparse
import os
import random
import sys
from collections import Counter

from caseio import pack_inputs, pack_outputs, unpack_inputs
from ecs import (ACCEPT, BANKS, CHANNELS, CTRL, CTRL_RESET, DROP_FALL, DROP_RISE, EDGE_DELAY,
                 FALL, GAIN, ID, LANES, MERGE_LIMIT, OFFSET, OKAY, QUEUE_DEPTH, REJECT, RISE,
                 STATUS, THRESH, UPDATES, Core, Inputs, MergeQueue, bank_address,
                 channel_address, commits_address, discard_address, grid_address)

IDLE_BEFORE = 24
IDLE_AFTER = 300
TIME_MAX = 8191
VECTOR_BITS = 320

DEFAULT_OUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# Cases in a folder of their own beside the main one, with the file name
# that the bench's run replays from a folder given by +cases
OWN_FOLDERS = {"grid_buffer": "cases_grid_buffer"}


# ===========================================================================
# case builder
# ===========================================================================

class CaseBuilder:
    """Runs the model one cycle per line and keeps the lines of one case."""

    def __init__(self, name, writes=(), seed=1, stem=None):
        self.name = name
        self.stem = stem or name
        self.rng = random.Random(seed)
        self.writes = list(writes)
        if all(address != CTRL for address, _ in self.writes):
            self.writes.insert(0, (CTRL, CTRL_RESET))
        self.core = Core()
        self.core.power_on()
        for address, data in self.writes:
            assert self.core.write(address, data) == OKAY, "cfg write %04X" % address
        self.ctx_trace = []
        self.trim_trace = []
        for _ in range(IDLE_BEFORE):
            self._step(Inputs())
        self.start_events = self.core.events.copy()
        self.first_cycle = self.core.cycle
        self.lines_in = []
        self.lines_out = []
        self.contexts = [{0} for _ in range(CHANNELS)]

    @property
    def now(self):
        """Index of the next traffic line."""
        return len(self.lines_in)

    def _step(self, inputs):
        outputs = self.core.step(inputs)
        self.ctx_trace.append(list(inputs.ctx))
        self.trim_trace.append(list(zip(outputs.rise, outputs.fall)))
        return outputs

    def paired(self, channel):
        """Context and applied trims of a bundle that is presented in this cycle."""
        position = len(self.ctx_trace)
        ctx = self.ctx_trace[position - EDGE_DELAY][channel]
        rise, fall = self.trim_trace[position - EDGE_DELAY + 3][channel]
        return ctx, rise, fall

    def applied(self, channel, polarity):
        _, rise, fall = self.paired(channel)
        return fall if polarity == FALL else rise

    def times(self, channel, lane, residual):
        """Programmed and measured times that give this residual on the lane."""
        offset = self.core.registers.lane_offset(channel, lane)
        shift = residual + offset
        low = max(0, -shift)
        high = min(TIME_MAX, TIME_MAX - shift)
        assert low <= high, "residual %d out of reach" % residual
        prog = self.rng.randint(max(low, min(high, 400)), min(high, max(low, 7800)))
        return prog + shift, prog

    def cycle(self, ctx, edges=(), vec=None):
        """One line. An edge is (channel, lane, polarity, residual) or
        (channel, lane, polarity, meas, prog)."""
        inputs = Inputs(ctx=ctx)
        for edge in edges:
            channel, lane, polarity = edge[:3]
            index = channel * LANES + lane
            if len(edge) == 4:
                meas, prog = self.times(channel, lane, edge[3])
            else:
                meas, prog = edge[3], edge[4]
            assert not inputs.valid[index], "lane %d.%d driven twice" % (channel, lane)
            inputs.valid[index] = 1
            inputs.pol[index] = polarity
            inputs.meas[index] = meas
            inputs.prog[index] = prog
        inputs.vec = self.rng.getrandbits(VECTOR_BITS) if vec is None else vec
        outputs = self._step(inputs)
        self.lines_in.append(pack_inputs(inputs))
        self.lines_out.append(pack_outputs(outputs))
        for channel in range(CHANNELS):
            self.contexts[channel].add(ctx[channel])
        return outputs

    def events(self):
        events = self.core.events.copy()
        events.subtract(self.start_events)
        return +events

    def finish(self, memory_only=False, extra=()):
        for _ in range(IDLE_AFTER):
            self._step(Inputs())

        addresses = [] if memory_only else register_addresses()
        for channel in range(CHANNELS):
            for ctx in sorted(self.contexts[channel]):
                addresses.append(grid_address(channel, ctx))
        for bank in range(BANKS):
            words = set()
            for half in range(2):
                for ctx in self.contexts[2 * bank + half]:
                    words.add((half << 8) | ctx)
            addresses.extend(bank_address(bank, word) for word in sorted(words))
        addresses.extend(extra)
        self.reads = [(address, self.core.read(address)) for address in addresses]

    def grid_word(self, channel, ctx):
        return dict(self.reads)[grid_address(channel, ctx)]

    def save(self, folder):
        base = os.path.join(folder, self.stem)
        with open(base + ".cfg", "w") as handle:
            handle.writelines("W %04X %08X\n" % (address, data) for address, data in self.writes)
        with open(base + ".in.hex", "w") as handle:
            handle.writelines(line + "\n" for line in self.lines_in)
        with open(base + ".out.hex", "w") as handle:
            handle.writelines(line + "\n" for line in self.lines_out)
        with open(base + ".end", "w") as handle:
            handle.writelines("R %04X %08X\n" % (address, data) for address, data in self.reads)
        return sum(os.path.getsize(base + suffix)
                   for suffix in (".cfg", ".in.hex", ".out.hex", ".end"))


def register_addresses():
    addresses = [CTRL, STATUS, ID]
    addresses += [commits_address(bank) for bank in range(BANKS)]
    addresses += [discard_address(bank) for bank in range(BANKS)]
    for channel in range(CHANNELS):
        for offset in (GAIN, THRESH, UPDATES, DROP_RISE, DROP_FALL):
            addresses.append(channel_address(channel, offset))
        for base in (OFFSET, ACCEPT, REJECT):
            addresses += [channel_address(channel, base, lane) for lane in range(LANES)]
    return addresses


def gain_writes(gains):
    return [(channel_address(channel, GAIN), gain) for channel, gain in gains.items()]


def require(case, events, minimum):
    """Fail the generator when a directed case misses what it was written for."""
    missing = ["%s (%d < %d)" % (name, events[name], count)
               for name, count in minimum.items() if events[name] < count]
    if missing:
        raise SystemExit("%s: not exercised: %s" % (case.name, ", ".join(missing)))


class Runs:
    """Per channel context that changes after a random run length."""

    def __init__(self, rng, choices, longest):
        self.rng = rng
        self.choices = choices
        self.longest = longest
        self.current = [rng.choice(options) for options in choices]
        self.left = [0] * len(choices)

    def next(self):
        for channel, options in enumerate(self.choices):
            if self.left[channel] == 0:
                self.current[channel] = self.rng.choice(options)
                self.left[channel] = self.rng.randint(1, self.longest)
            self.left[channel] -= 1
        return list(self.current)


def pin_residual(case, channel, polarity, error):
    """Residual of an edge whose pin is late by error ps at trim 0x80.

    One trim code moves the edge by 1 ps, so a GAIN of 64 cancels the error
    in one update.
    """
    return error + case.applied(channel, polarity) - 0x80


# ===========================================================================
# step response and grouping
# ===========================================================================

def case_step():
    gains = {channel: 64 if channel < 4 else 32 for channel in range(CHANNELS)}
    case = CaseBuilder("step", gain_writes(gains), seed=11)
    rng = case.rng
    contexts = [[0x08 + channel, 0x29 + channel, 0xC4 + channel] for channel in range(CHANNELS)]
    magnitudes = [24, -17, 40, -33, 9, -50, 31, -6, 45]
    error = {}
    for channel in range(CHANNELS):
        for slot, ctx in enumerate(contexts[channel]):
            for polarity in (RISE, FALL):
                error[channel, ctx, polarity] = magnitudes[(3 * channel + 2 * slot + polarity) % 9]
    runs = Runs(rng, contexts, 4)
    step_at = 60

    for cycle in range(1500):
        edges = []
        for channel in range(CHANNELS):
            ctx, _, _ = case.paired(channel)
            for lane in range(4):
                polarity = lane & 1
                size = error.get((channel, ctx, polarity), 0) if cycle >= step_at + EDGE_DELAY else 0
                noise = rng.choice((0, 0, 0, 1, -1))
                edges.append((channel, lane, polarity,
                              pin_residual(case, channel, polarity, size) + noise))
        case.cycle(runs.next(), edges)
    case.finish()

    for (channel, ctx, polarity), size in error.items():
        if channel < 4:
            trim = (case.grid_word(channel, ctx) >> (8 * polarity)) & 0xFF
            assert abs(trim - (0x80 - size)) <= 1, "step: channel %d ctx %02X settled at %d" % (
                channel, ctx, trim)
    require(case, case.events(), {"bank.trigger": 500, "bank.discard": 10})
    return case


GROUP_RESIDUALS = [1, 5, 1, 1, 5, 1, 5, 1]


def case_step_group():
    gains = {channel: 16 for channel in range(CHANNELS)}
    case = CaseBuilder("step_group", gain_writes(gains), seed=12)
    rng = case.rng
    targets = {0: 0x21, 2: 0x22, 4: 0x23, 6: 0x24}
    busy = [0x70 + index for index in range(12)]

    for cycle in range(120):
        ctx = [0] * CHANNELS
        for channel, target in targets.items():
            ctx[channel] = target if cycle < 24 else 0
        ctx[7] = busy[cycle % len(busy)]
        edges = []
        offset = cycle - EDGE_DELAY

        # one bundle of eight
        if offset == 0:
            edges += [(0, lane, RISE, residual) for lane, residual in enumerate(sorted(GROUP_RESIDUALS))]

        # one edge per cycle
        if 0 <= offset < 8:
            edges.append((2, offset, RISE, GROUP_RESIDUALS[offset]))

        # three then five, stored in the bank between them
        if offset == 0:
            edges += [(4, lane, RISE, residual) for lane, residual in enumerate((1, 1, 5))]
        if offset == 12:
            edges += [(4, lane, RISE, residual) for lane, residual in enumerate((1, 1, 1, 5, 5))]

        # one edge per cycle into a queue that backs up behind channel 7
        if 0 <= offset < 8:
            edges.append((6, 7 - offset, RISE, GROUP_RESIDUALS[offset]))
        if 0 <= offset < 24:
            for lane in range(4):
                edges.append((7, lane, lane & 1, rng.randint(-3, 3)))
        case.cycle(ctx, edges)
    case.finish()

    for channel, target in targets.items():
        word = case.grid_word(channel, target)
        assert word == 0x807F, "step_group: channel %d reads %04X" % (channel, word)
    require(case, case.events(), {"queue.merge": 2, "queue.meets_pop": 6})
    return case


# ===========================================================================
# grid collisions
# ===========================================================================

PATTERNS = [("V", "V", "W"), ("W", "V"), ("V", "W", "W"), ("X", "Y", "W")]
EXPERIMENT_SPAN = 32
WRITE_AFTER = 24


def zero_word(channel):
    """Grid word 0 of a channel, with neither trim at 0x80."""
    return ((0x47 + 0x0B * channel) << 8) | (0xB5 - 0x07 * channel)


def case_grid():
    writes = [(grid_address(channel, 0), zero_word(channel)) for channel in range(CHANNELS)]
    case = CaseBuilder("grid", writes, seed=13)
    rng = case.rng
    symbols = {"V": 0x11, "X": 0x12, "Y": 0x13}
    filler = 0x10

    experiments = []
    for pattern in PATTERNS:
        for offset in range(-1, len(pattern) + 1):
            for variant in ("rise", "fall", "both"):
                experiments.append((pattern, offset, variant))

    plan_ctx = {}
    plan_edges = {}
    nominal = []
    length = 0
    for number, (pattern, offset, variant) in enumerate(experiments):
        channel = number % 6
        slot = number // 6
        start = 4 + slot * EXPERIMENT_SPAN + (3 if channel & 1 else 0)
        word = 0x40 + slot
        plan_ctx[channel, start] = word
        plan_ctx[channel, start + 1] = word

        first = start + EDGE_DELAY
        if variant in ("rise", "both"):
            plan_edges.setdefault(first, []).extend((channel, lane, RISE, 3) for lane in range(8))
        if variant == "fall":
            plan_edges.setdefault(first, []).extend((channel, lane, FALL, -4) for lane in range(8))
        if variant == "both":
            plan_edges.setdefault(first + 1, []).extend((channel, lane, FALL, -4) for lane in range(8))

        write = start + WRITE_AFTER
        base = write - offset
        names = dict(symbols, W=word)
        for index, symbol in enumerate(pattern):
            plan_ctx[channel, base + index - 1] = names[symbol]
        plan_ctx[channel, write + 6] = word
        nominal.append((channel, word, write, pattern, offset, variant))
        length = max(length, start + EXPERIMENT_SPAN + 8)

    # channel 6 alone on bank 3, channel 7 idle
    errors = {(ctx, polarity): rng.randint(-30, 30)
              for ctx in (0x60, 0x61, 0x62) for polarity in (RISE, FALL)}
    runs = Runs(rng, [[0x60, 0x61, 0x62]], 3)

    for cycle in range(length):
        ctx = [plan_ctx.get((channel, cycle), filler) for channel in range(6)]
        ctx += runs.next() + [0]
        edges = list(plan_edges.get(cycle, ()))
        paired = case.paired(6)[0]
        for lane in range(8):
            polarity = RISE if lane < 4 else FALL
            size = errors.get((paired, polarity), 0)
            residual = pin_residual(case, 6, polarity, size) + rng.randint(-2, 2)
            # word 0 keeps its written trims
            if paired != 0:
                edges.append((6, lane, polarity, residual))
        case.cycle(ctx, edges)

    # word 0 read on every edge with no port B traffic, so nothing substitutes
    for cycle in range(16):
        outputs = case.cycle([0] * CHANNELS)
        if cycle >= 4:
            words = [rise | (fall << 8) for rise, fall in zip(outputs.rise, outputs.fall)]
            assert words == [zero_word(channel) for channel in range(CHANNELS)], words
    case.finish()

    # where each first write landed against its nominal edge
    outcomes = set()
    for channel, word, write, pattern, offset, variant in nominal:
        landed = [(entry[0] - case.first_cycle, entry[4]) for entry in case.core.grids[channel].log
                  if entry[1] == word and entry[0] - case.first_cycle >= write - 2]
        assert landed, "grid: no write to %02X on channel %d" % (word, channel)
        cycle, substituted = landed[0]
        assert cycle in (write, write + 1), "grid: write %d cycles late" % (cycle - write)
        outcomes.add(("".join(pattern), offset,
                      "substituted" if substituted else ("deferred" if cycle > write else "direct")))
    kinds = {outcome[2] for outcome in outcomes}
    assert kinds == {"direct", "deferred", "substituted"}, kinds
    require(case, case.events(), {"grid.defer": 20, "grid.substitute": 10, "grid.buffer_merge": 5,
                                  "grid.buffer_two": 5, "bank.rise_fall_back_to_back": 100})
    case.outcomes = outcomes
    return case


# ===========================================================================
# write buffer order
# ===========================================================================

# Each experiment sends three or four trim requests to one grid on
# consecutive cycles R, R+1, R+2 (R+3). Port A reads word A, newly, as A waits
# alone in the buffer, so A is deferred and B joins it. A is written next, C
# arrives behind B, and port A then reads word B, newly, so B must wait and C,
# the younger entry, is written first (6.3). Between the two reads port A
# reads the filler, word A again (A then substitutes) or word C. With ABA
# the third request is the other trim of word A, with ABCB the fourth, the
# other trim of B, merges into the waiting B, and with ABCD it takes the
# second entry behind B.
# "hold" keeps port A on word B afterwards, so B substitutes when written.
BUFFER_EXPERIMENTS = [
    ((RISE, FALL, RISE), "ABC", "-", False),
    ((FALL, RISE, FALL), "ABC", "A", False),
    ((RISE, RISE, RISE), "ABC", "C", False),
    ((RISE, FALL, FALL), "ABA", "-", False),
    ((RISE, FALL, RISE, RISE), "ABCB", "-", False),
    ((FALL, FALL, FALL, FALL), "ABCD", "-", False),
    ((RISE, FALL, RISE), "ABC", "-", True),
    ((FALL, RISE, FALL), "ABC", "C", True),
]
BUFFER_SPAN = 48
BUFFER_FILLER = 0x10


def buffer_plan(experiment):
    """Channel, first cycle and words of one experiment. Even channels run
    first and odd channels second, so each bank serves one channel at a time
    and pops its requests back to back."""
    channel = 2 * (experiment % 4) + experiment // 4
    start = 4 + (experiment // 4) * BUFFER_SPAN
    words = {name: 0x20 + 4 * experiment + index for index, name in enumerate("ABCD")}
    return channel, start, words


def build_grid_buffer(arrivals):
    """The case, with port A's reads placed around the given arrival cycles
    (None: filler only, to find the arrivals)."""
    case = CaseBuilder("grid_buffer", seed=15, stem="grid")
    plan_ctx = {}
    plan_edges = {}
    for number, (polarities, names, between, hold) in enumerate(BUFFER_EXPERIMENTS):
        channel, start, words = buffer_plan(number)
        for index, (polarity, name) in enumerate(zip(polarities, names)):
            # one bundle of eight edges, paired with word name, triggers one request
            plan_ctx[channel, start + index] = words[name]
            residual = (3 + number + index) * (1 if polarity == RISE else -1)
            plan_edges.setdefault(start + index + EDGE_DELAY, []).extend(
                (channel, lane, polarity, residual) for lane in range(LANES))
        if arrivals is None:
            continue
        first = arrivals[number]
        plan_ctx[channel, first - 1] = BUFFER_FILLER
        plan_ctx[channel, first] = words["A"]
        plan_ctx[channel, first + 1] = words[between] if between != "-" else BUFFER_FILLER
        plan_ctx[channel, first + 2] = words["B"]
        for cycle in range(first + 3, first + 7):
            plan_ctx[channel, cycle] = words["B"] if hold else BUFFER_FILLER
        # every word of the experiment on the trim outputs, three cycles each
        for index, name in enumerate(sorted(set(names))):
            for cycle in range(3):
                plan_ctx[channel, first + 10 + 3 * index + cycle] = words[name]
    length = 4 + 2 * BUFFER_SPAN + 8
    for cycle in range(length):
        ctx = [plan_ctx.get((channel, cycle), BUFFER_FILLER) for channel in range(CHANNELS)]
        case.cycle(ctx, plan_edges.get(cycle, ()))
    case.finish()
    return case


def case_grid_buffer():
    # first pass: when each experiment's requests enter the write buffer
    probe = build_grid_buffer(None)
    log = [(cycle - probe.first_cycle, channel, polarity, ctx, value)
           for cycle, channel, polarity, ctx, value in probe.core.request_log]
    arrivals = []
    for number, (polarities, names, _, _) in enumerate(BUFFER_EXPERIMENTS):
        channel, start, words = buffer_plan(number)
        requests = [entry for entry in log if entry[1] == channel]
        expected = [(polarity, words[name]) for polarity, name in zip(polarities, names)]
        assert [entry[2:4] for entry in requests] == expected, "grid_buffer: requests %r" % requests
        cycles = [entry[0] for entry in requests]
        assert cycles == list(range(cycles[0], cycles[0] + len(cycles))), \
            "grid_buffer: requests of channel %d not back to back: %r" % (channel, cycles)
        # the last read of the experiment's words ends within its span
        assert cycles[0] + 10 + 3 * len(set(names)) <= start + BUFFER_SPAN, \
            "grid_buffer: experiment %d too long" % number
        arrivals.append(cycles[0])

    # second pass with port A's reads placed
    case = build_grid_buffer(arrivals)
    log = [(cycle - case.first_cycle, channel, polarity, ctx, value)
           for cycle, channel, polarity, ctx, value in case.core.request_log]
    probe_cycles = [cycle - probe.first_cycle for cycle, *_ in probe.core.request_log]
    assert [entry[0] for entry in log] == probe_cycles, "grid_buffer: the reads moved a request"

    # every request shows in the grid: a lost write leaves its byte at 0x80
    last = {}
    for _, channel, polarity, ctx, value in log:
        assert value != 0x80, "grid_buffer: request of value 0x80"
        last[channel, ctx, polarity] = value
    for (channel, ctx, polarity), value in last.items():
        byte = (case.grid_word(channel, ctx) >> (8 * polarity)) & 0xFF
        assert byte == value, "grid_buffer: channel %d word %02X reads %02X, not %02X" % (
            channel, ctx, byte, value)
    events = case.events()
    # A and B deferred in each, A substituting once, B in both held ones
    require(case, events, {"grid.younger_first": len(BUFFER_EXPERIMENTS),
                           "grid.defer": 2 * len(BUFFER_EXPERIMENTS),
                           "grid.substitute": 3, "grid.buffer_merge": 1})
    return case


# ===========================================================================
# merge queues
# ===========================================================================

def case_queue():
    case = CaseBuilder("queue", seed=14)
    rng = case.rng
    distinct = [0x80 + index for index in range(40)]
    steady = 0x33

    for cycle in range(320):
        ctx = [0] * CHANNELS
        edges = []

        # bank 0: four records a cycle, never mergeable
        if cycle < 160:
            ctx[0] = distinct[cycle % 40]
            ctx[1] = distinct[(cycle + 20) % 40]
        for channel in (0, 1):
            if EDGE_DELAY <= cycle < 160 + EDGE_DELAY:
                for lane in range(4):
                    edges.append((channel, lane, lane & 1, rng.randint(-5, 5)))

        # bank 1: channel 3 and the fall queue of channel 2 keep the pops
        # round robin, so the rise queue of channel 2 backs up and merges
        if cycle < 200:
            ctx[3] = distinct[(cycle * 7) % 40]
            ctx[2] = distinct[cycle % 40] if cycle % 40 < 8 else steady
        if EDGE_DELAY <= cycle < 200 + EDGE_DELAY:
            for lane in range(2):
                edges.append((3, lane, lane & 1, rng.randint(-5, 5)))
            paired = case.paired(2)[0]
            count = 7 if paired == steady else 2
            edges += [(2, lane, RISE, 0) for lane in range(count)]
            edges.append((2, 7, FALL, rng.randint(-5, 5)))

        # bank 2: each record meets the entry that is being popped
        if cycle < 100:
            ctx[4] = 0x44
        if EDGE_DELAY <= cycle < 100 + EDGE_DELAY:
            edges.append((4, cycle % 8, RISE, 1))

        # bank 3: mixed merges and drops
        if cycle < 240:
            ctx[6] = rng.choice((0x55, 0x56, 0x57))
            ctx[7] = rng.choice((0x58, 0x59))
        if EDGE_DELAY <= cycle < 240 + EDGE_DELAY:
            for channel in (6, 7):
                for lane in range(rng.randint(0, 8)):
                    edges.append((channel, lane, rng.randint(0, 1), rng.randint(-20, 20)))
        case.cycle(ctx, edges)
    case.finish()
    require(case, case.events(), {"queue.drop": 100, "queue.drop_while_pop": 10,
                                  "queue.merge_to_limit": 1, "queue.limit": 1,
                                  "queue.meets_pop": 50})
    return case


class RingQueue(MergeQueue):
    """Merge queue that also keeps the ring slot of each entry, as the tail
    pointer of the RTL assigns it, and counts per slot what records met."""

    def __init__(self):
        super().__init__()
        self.slots = []
        self.tail = 0
        self.met = Counter()

    def update(self, record, popping, events):
        if record is not None:
            self.note(record, popping)
        dropped = super().update(record, popping, events)
        if popping:
            self.slots.pop(0)
        if len(self.entries) > len(self.slots):
            self.slots.append(self.tail)
            self.tail = (self.tail + 1) % QUEUE_DEPTH
        return dropped

    def note(self, record, popping):
        ctx, trim, number, _ = record
        same = [index for index, entry in enumerate(self.entries) if entry[:2] == [ctx, trim]]
        for index in same:
            if index == 0 and popping:
                continue
            room = self.entries[index][2] + number <= MERGE_LIMIT
            if index == same[-1] and not room:
                self.met["full", self.slots[index]] += 1
            elif index != same[-1] and room:
                self.met["older", self.slots[index]] += 1


SLOT_ROUNDS = 12


def case_queue_slots():
    case = CaseBuilder("queue_slots", seed=18)
    assert not any(queue.entries for queue in case.core.queues)
    case.core.queues = [RingQueue() for _ in case.core.queues]

    # Fillers keep every queue nearly full, so the entry of the round's context
    # K outlives its 17 records. The 16th record finds it at 60 and takes a new
    # entry, and the last edge fits the older entry but must merge into the new
    # one. A 28-cycle round moves the entry of K back by one ring slot.
    plan = []
    filler = 0
    for number in range(SLOT_ROUNDS):
        for _ in range(7):
            plan.append((0x10 + filler % 64, 1, 0))
            filler += 1
        for _ in range(4):
            plan.append((0x10 + filler % 64, 0, 0))
            filler += 1
        plan += [(0xC0 + number, 4, 0)] * 16
        plan.append((0xC0 + number, 1, 100))

    for cycle in range(len(plan) + EDGE_DELAY):
        ctx = plan[cycle][0] if cycle < len(plan) else 0
        edges = []
        if cycle >= EDGE_DELAY:
            _, count, residual = plan[cycle - EDGE_DELAY]
            for channel in range(CHANNELS):
                for lane in range(count):
                    edges += [(channel, lane, RISE, residual), (channel, 4 + lane, FALL, residual)]
        case.cycle([ctx] * CHANNELS, edges)

    # final reads of the K words only
    case.contexts = [{0xC0 + number for number in range(SLOT_ROUNDS)} for _ in range(CHANNELS)]
    case.finish()

    for index, queue in enumerate(case.core.queues):
        for kind in ("full", "older"):
            missed = [slot for slot in range(QUEUE_DEPTH) if not queue.met[kind, slot]]
            if missed:
                raise SystemExit("queue_slots: queue %d meets no %s entry in slots %s"
                                 % (index, kind, missed))
    for number in range(SLOT_ROUNDS):
        for channel in range(CHANNELS):
            assert case.grid_word(channel, 0xC0 + number) == 0x8080
    return case


class OrderQueue(MergeQueue):
    """Merge queue that also counts records which meet an older entry of
    their ctx and A, with room for them, behind which lies a younger entry of
    their ctx with another A."""

    def update(self, record, popping, events):
        if record is not None:
            ctx, trim, number, _ = record
            same_ctx = [index for index, entry in enumerate(self.entries) if entry[0] == ctx]
            if same_ctx and self.entries[same_ctx[-1]][1] != trim:
                if any(self.entries[index][1] == trim and not (index == 0 and popping)
                       and self.entries[index][2] + number <= MERGE_LIMIT for index in same_ctx):
                    events["queue.older_same_trim"] += 1
        return super().update(record, popping, events)


class PairMergeQueue(MergeQueue):
    """Merge queue that merges a record into the youngest entry of equal ctx
    and A, wherever that entry lies."""

    def update(self, record, popping, events):
        dropped = 0
        if record is not None:
            ctx, trim, number, total = record
            same = [index for index, entry in enumerate(self.entries) if entry[:2] == [ctx, trim]]
            target = same[-1] if same else None
            if (target is not None and not (target == 0 and popping)
                    and self.entries[target][2] + number <= MERGE_LIMIT):
                self.entries[target][2] += number
                self.entries[target][3] += total
            elif len(self.entries) < QUEUE_DEPTH:
                self.entries.append([ctx, trim, number, total])
            else:
                dropped = number
        if popping:
            self.entries.pop(0)
        return dropped


def replay_reads(case, queue_type):
    """Final reads of a case replayed on a core with queues of this type."""
    core = Core()
    core.power_on()
    core.queues = [queue_type() for _ in core.queues]
    for address, data in case.writes:
        assert core.write(address, data) == OKAY, "cfg write %04X" % address
    for _ in range(IDLE_BEFORE):
        core.step(Inputs())
    for line in case.lines_in:
        core.step(unpack_inputs(line))
    for _ in range(IDLE_AFTER):
        core.step(Inputs())
    return [(address, core.read(address)) for address, _ in case.reads]


ORDER_CTX = 0x3C


def case_order():
    X = ORDER_CTX

    # rise trim 100 on word X of channel 0
    case = CaseBuilder("order", [(grid_address(0, X), 0x8064)], seed=20)
    case.core.queues = [OrderQueue() for _ in case.core.queues]
    rng = case.rng
    fresh = iter(range(0x80, 0x100))

    # Channel 0 plan, (ctx, rise residuals) per cycle
    plan = []

    # fresh contexts, the last five ahead of E0 in the rise queue
    for index in range(24):
        plan.append((next(fresh), [0] if index >= 19 else []))

    # E0 {X, 100, 63, -63} triggers 101
    plan += [(X, [-1] * count) for count in (8, 8, 8, 8, 8, 8, 8, 7)]

    # F {X, 100, 62, 0} triggers 100 again
    # Five fresh entries behind F keep E1 queued for 24 cycles after F is
    # popped, long enough for the record measured under the new 100.
    plan.append((X, [0] * 8))
    plan += [(next(fresh), [0]) for _ in range(5)]
    plan += [(X, [0] * count) for count in (8, 8, 8, 8, 8, 8, 6)]

    # E1 {X, 100, 2} behind the full F
    plan.append((X, "E1"))

    # E2 {X, 101, 3}, then the record {X, 100, 1}
    # Their edges depend on the trim applied to the bundle, so they are
    # chosen when the bundle is sent.
    plan += [(X, "late")] * 30

    sent = {}
    for cycle in range(len(plan) + EDGE_DELAY):
        ctx = [0] * CHANNELS
        if cycle < len(plan):
            ctx[0] = plan[cycle][0]
            ctx[1] = 0x40 + cycle
        edges = []
        if EDGE_DELAY <= cycle < len(plan) + EDGE_DELAY:
            paired, rise, _ = case.paired(0)
            wanted, residuals = plan[cycle - EDGE_DELAY]
            assert paired == wanted
            if residuals == "E1":
                assert rise == 100, "order: E1 measured under %d" % rise
                residuals = [2, -3]
            elif residuals == "late":
                residuals = []
                if rise == 101 and "E2" not in sent:
                    residuals = [1, 1, 1]
                    sent["E2"] = cycle
                elif rise == 100 and "E2" in sent and "record" not in sent:
                    residuals = [5]
                    sent["record"] = cycle
            edges += [(0, lane, RISE, residual) for lane, residual in enumerate(residuals)]
            if len(residuals) < LANES:
                edges.append((0, LANES - 1, FALL, 0))

            # Channel 1 and the fall queue of channel 0 keep bank 0 busy, so
            # the rise queue of channel 0 is popped every fourth cycle.
            edges += [(1, 0, RISE, rng.randint(-3, 3)), (1, 1, FALL, rng.randint(-3, 3))]
        case.cycle(ctx, edges)
    assert set(sent) == {"E2", "record"}, "order: sent %s" % sorted(sent)

    # final reads of word X and the counters of bank 0 and channels 0 and 1
    case.contexts = [{X}] + [set() for _ in range(CHANNELS - 1)]
    counters = [commits_address(0), discard_address(0), channel_address(0, UPDATES)]
    counters += [channel_address(channel, offset) for channel in (0, 1)
                 for offset in (DROP_RISE, DROP_FALL)]
    case.finish(memory_only=True, extra=counters)
    require(case, case.events(), {"queue.other_trim": 2, "queue.older_same_trim": 1,
                                  "queue.limit": 1, "bank.discard": 2})

    # The bank keeps the record's sample (tag 0, n 1, S 5), and DISCARD0
    # counts the 2 of E1 and the 3 of E2. Merged into E1, the record would
    # leave the samples of E2 (tag 1, n 3, S 3) and a DISCARD0 of 3.
    word = bank_address(0, X)
    reads = dict(case.reads)
    assert reads[word] & 0xFFFF == 0x0805, "order: bank word %08X" % reads[word]
    assert reads[discard_address(0)] == 5, "order: DISCARD0 %d" % reads[discard_address(0)]
    assert replay_reads(case, MergeQueue) == case.reads, "order: replay differs"
    other = dict(replay_reads(case, PairMergeQueue))
    assert other[word] & 0xFFFF == 0x5803, "order: pair merge, bank word %08X" % other[word]
    assert other[discard_address(0)] == 3, "order: pair merge, DISCARD0 %d" % other[discard_address(0)]
    return case


# ===========================================================================
# bank forwarding and the tag rule
# ===========================================================================

def case_bank():
    case = CaseBuilder("bank", seed=15)
    plan_ctx = {}
    plan_edges = {}
    length = 0

    experiments = [(distance, same) for distance in (1, 2, 3, 4) for same in (True, False)]
    experiments += [(distance, None) for distance in (1, 2, 3, 4)]
    for number, (distance, same) in enumerate(experiments):
        bank = number % 4
        channel = 2 * bank + (number // 4) % 2
        start = 4 + (number // 4) * 40
        ctx = 0x90 + number
        for cycle in range(start, start + 2 * distance + 2):
            plan_ctx[channel, cycle] = ctx
        first = start + EDGE_DELAY
        if same is None:
            # both halves in one bundle, then again at the distance
            for when in (first, first + distance):
                plan_edges.setdefault(when, []).extend(
                    [(channel, lane, lane & 1, 2 - lane) for lane in range(8)])
        else:
            second = RISE if same else FALL
            plan_edges.setdefault(first, []).extend((channel, lane, RISE, 6) for lane in range(3))
            plan_edges.setdefault(first + distance, []).extend(
                (channel, lane, second, -3) for lane in range(3))
            plan_edges.setdefault(first + 2 * distance, []).extend(
                (channel, lane, RISE, 9) for lane in range(5))
        length = max(length, start + 40)

    # tag rule: samples stored under 0x80 meet samples under the new trim
    start = length
    for number, (first_residual, channel) in enumerate(((3, 0), (4, 2), (-2, 4), (7, 6))):
        ctx = 0xB0 + number
        for cycle in range(start, start + 60):
            plan_ctx[channel, cycle] = ctx
        plan_edges.setdefault(start + EDGE_DELAY, []).extend(
            (channel, lane, RISE, first_residual) for lane in range(8))
        plan_edges.setdefault(start + EDGE_DELAY + 2, []).extend(
            (channel, lane, RISE, 1) for lane in range(3))
        plan_edges.setdefault(start + 50, []).extend((channel, lane, RISE, -1) for lane in range(2))
    length = start + 80

    for cycle in range(length):
        ctx = [plan_ctx.get((channel, cycle), 0) for channel in range(CHANNELS)]
        case.cycle(ctx, plan_edges.get(cycle, ()))
    case.finish()

    events = case.events()
    minimum = {"bank.distance%d.%s" % (distance, kind): 1
               for distance in (1, 2, 3, 4) for kind in ("same", "other")}
    minimum.update({"bank.discard": 3, "bank.read_suppressed": 1})
    require(case, events, minimum)
    return case


# ===========================================================================
# saturation, thresholds and offsets
# ===========================================================================

def case_sat():
    offsets4 = [-4096, 4095, -1, 1, 100, -100, 2000, -2000]
    writes = [
        (CTRL, CTRL_RESET & ~(1 << (8 + 5))),
        (channel_address(1, GAIN), 255),
        (channel_address(2, THRESH), 40),
        (channel_address(3, THRESH), 0),
        (channel_address(6, GAIN), 0),
        (channel_address(7, GAIN), 200),
        (channel_address(1, OFFSET, 3), (-4096) & 0x1FFF),
        (channel_address(1, OFFSET, 7), 4095),
        (grid_address(0, 0x05), 0xFD02),
        (grid_address(7, 0x07), 0xF0F0),
    ]
    writes += [(channel_address(4, OFFSET, lane), value & 0x1FFF) for lane, value in enumerate(offsets4)]
    case = CaseBuilder("sat", writes, seed=16)
    rng = case.rng
    thresholds = [-41, -40, -39, 0, 39, 40, 41, 200]
    edge_of_range = [-129, -128, -127, 126, 127, 128]

    for cycle in range(400):
        active = cycle < 300
        ctx = [0x05, rng.choice((0x20, 0x21)), 0x30 + cycle % 3, 0x31, 0x40 + cycle % 2,
               0x50, 0x60, 0x07] if active else [0] * CHANNELS
        edges = []
        if EDGE_DELAY <= cycle < 300 + EDGE_DELAY:
            # trims run into 0 and 255
            edges += [(0, lane, RISE, 100) for lane in range(4)]
            edges += [(0, lane, FALL, -100) for lane in range(4, 8)]

            # full-scale residuals at GAIN 255
            edges += [(1, 0, RISE, 127), (1, 1, RISE, 128), (1, 2, RISE, 5000),
                      (1, 3, RISE, 8191, 0), (1, 4, FALL, -128), (1, 5, FALL, -129),
                      (1, 6, FALL, -5000), (1, 7, FALL, 0, 8191)]

            # threshold 40 and threshold 0
            for lane in range(8):
                edges.append((2, lane, rng.randint(0, 1), thresholds[(lane + cycle) % 8]))
                edges.append((3, lane, rng.randint(0, 1), rng.choice((0, 0, 1, -1))))

            # lane offsets and residual saturation
            for lane in range(8):
                edges.append((4, lane, lane & 1, rng.choice(edge_of_range)))

            # disabled channel, zero gain, high gain toward 255
            edges += [(5, lane, lane & 1, 50) for lane in range(8)]
            edges += [(6, lane, lane & 1, rng.randint(-60, 60)) for lane in range(8)]
            edges += [(7, lane, lane & 1, -90) for lane in range(8)]
        case.cycle(ctx, edges)
    case.finish(extra=(0x0030, 0x00FC, 0x0114, 0x0900, 0x2000, 0xA000, 0xFFFC))

    assert case.grid_word(0, 0x05) == 0xFF00, "sat: %04X" % case.grid_word(0, 0x05)
    assert case.grid_word(7, 0x07) == 0xFFFF, "sat: %04X" % case.grid_word(7, 0x07)
    assert case.grid_word(5, 0x50) == 0x8080
    assert case.grid_word(6, 0x60) == 0x8080
    require(case, case.events(), {"trim.floor": 5, "trim.ceiling": 5, "lane.reject": 500,
                                  "lane.saturated": 500, "lane.at_thresh": 100})
    return case


SATURATING = [128, 129, 200, 255, 256, 1000, 4096, 8000]


def case_sat_lanes():
    writes = [(channel_address(channel, OFFSET, lane), (37 * (8 * channel + lane) % 201 - 100) & 0x1FFF)
              for channel in range(CHANNELS) for lane in range(LANES)]
    case = CaseBuilder("sat_lanes", writes, seed=19)

    # one saturated edge per record and word, upward on lanes 0 to 7, then downward
    bundles = []
    for step in range(2 * LANES):
        lane = step % LANES
        bundles.append([[(lane, (channel + step) & 1, 1 if step < LANES else -1)]
                        for channel in range(CHANNELS)])

    # all lanes up, all down, then alternating
    for signs in ([1] * LANES, [-1] * LANES, [1, -1] * (LANES // 2)):
        bundles.append([[(lane, RISE, sign) for lane, sign in enumerate(signs)]
                        for channel in range(CHANNELS)])

    for cycle in range(len(bundles) + EDGE_DELAY):
        ctx = [0x20 + cycle if cycle < len(bundles) else 0] * CHANNELS
        edges = []
        if cycle >= EDGE_DELAY:
            for channel, bundle in enumerate(bundles[cycle - EDGE_DELAY]):
                for lane, polarity, sign in bundle:
                    size = SATURATING[(lane + channel + cycle) % LANES]
                    edges.append((channel, lane, polarity, size if sign > 0 else -1 - size))
        case.cycle(ctx, edges)
    case.finish()

    for channel in range(CHANNELS):
        for step in range(2 * LANES):
            word = dict(case.reads)[bank_address(channel // 2, ((channel & 1) << 8) | (0x20 + step))]
            half = word >> (16 * bundles[step][channel][0][1]) & 0xFFFF
            assert half == (1 << 11) | (0x07F if step < LANES else 0x780), "sat_lanes: %08X" % word
    require(case, case.events(), {"lane.saturated": 24 * CHANNELS})
    return case


# ===========================================================================
# sustained full rate
# ===========================================================================

def case_workload():
    case = CaseBuilder("workload", seed=17)
    rng = case.rng
    contexts = [[0x10 * channel + index for index in range(3)] for channel in range(CHANNELS)]
    error = {(channel, ctx, polarity): rng.randint(-40, 40)
             for channel in range(CHANNELS) for ctx in contexts[channel] for polarity in (RISE, FALL)}
    runs = Runs(rng, contexts, 8)

    for cycle in range(2000):
        edges = []
        for channel in range(CHANNELS):
            ctx = case.paired(channel)[0]
            for lane in range(LANES):
                polarity = rng.randint(0, 1)
                size = error.get((channel, ctx, polarity), 0)
                edges.append((channel, lane, polarity,
                              pin_residual(case, channel, polarity, size) + rng.randint(-3, 3)))
        case.cycle(runs.next(), edges)
    case.finish(memory_only=True)
    require(case, case.events(), {"queue.merge": 10000, "grid.write": 1000})
    return case


# ===========================================================================
# random traffic
# ===========================================================================

def case_random(name, seed, cycles):
    rng = random.Random(seed)
    enable = 0xFF & ~(1 << rng.randrange(CHANNELS)) if rng.random() < 0.5 else 0xFF
    writes = [(CTRL, (enable << 8) | 0x2)]
    for channel in range(CHANNELS):
        writes.append((channel_address(channel, GAIN), rng.choice((0, 8, 16, 32, 48, 64, 64, 96, 200, 255))))
        writes.append((channel_address(channel, THRESH), rng.choice((0x3FFF, 0x3FFF, 300, 60, 20))))
        for lane in range(LANES):
            if rng.random() < 0.5:
                writes.append((channel_address(channel, OFFSET, lane), rng.randint(-60, 60) & 0x1FFF))
    contexts = [rng.sample(range(256), rng.randint(1, 12)) for _ in range(CHANNELS)]
    for channel in range(CHANNELS):
        if rng.random() < 0.5:
            ctx = rng.choice(contexts[channel])
            writes.append((grid_address(channel, ctx), rng.getrandbits(16)))
    case = CaseBuilder(name, writes, seed=seed + 1)

    density = [rng.random() for _ in range(CHANNELS)]
    error = {}
    runs = Runs(rng, contexts, 10)
    for cycle in range(cycles):
        edges = []
        for channel in range(CHANNELS):
            ctx = case.paired(channel)[0]
            for lane in range(LANES):
                if rng.random() >= density[channel]:
                    continue
                polarity = rng.randint(0, 1)
                key = (channel, ctx, polarity)
                if key not in error:
                    error[key] = rng.randint(-60, 60)
                noise = rng.randint(-20, 20) if rng.random() < 0.1 else rng.randint(-2, 2)
                if rng.random() < 0.01:
                    noise = rng.randint(-600, 600)
                residual = pin_residual(case, channel, polarity, error[key]) + noise
                edges.append((channel, lane, polarity, residual))
        case.cycle(runs.next(), edges)
    case.finish()
    return case


# ===========================================================================
# main
# ===========================================================================

CASES = {
    "step": case_step,
    "step_group": case_step_group,
    "grid": case_grid,
    "grid_buffer": case_grid_buffer,
    "queue": case_queue,
    "queue_slots": case_queue_slots,
    "order": case_order,
    "bank": case_bank,
    "sat": case_sat,
    "sat_lanes": case_sat_lanes,
    "workload": case_workload,
    "random_a": lambda: case_random("random_a", 101, 2500),
    "random_b": lambda: case_random("random_b", 202, 2500),
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the model.")
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    parser.add_argument("--out", default=DEFAULT_OUT,
                        help="case folder; a case with a folder of its own is written beside it")
    parser.add_argument("--events", action="store_true", help="list the model events of each case")
    args = parser.parse_args()

    names = args.names or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error("unknown case: " + ", ".join(unknown))
    total = 0
    for name in names:
        case = CASES[name]()
        folder = args.out
        if name in OWN_FOLDERS:
            folder = os.path.join(os.path.dirname(os.path.normpath(args.out)), OWN_FOLDERS[name])
        os.makedirs(folder, exist_ok=True)
        size = case.save(folder)
        total += size
        print("%-11s %5d cycles %5d reads %8d bytes" % (name, case.now, len(case.reads), size))
        if args.events:
            for event, count in sorted(case.events().items()):
                print("    %-30s %7d" % (event, count))
    print("%-11s %29d bytes" % ("total", total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
