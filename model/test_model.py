#!/usr/bin/env python3
# ===========================================================================
# test_model.py     hand-computed checks of the reference model
# ===========================================================================

import random
import sys

import ecs
import tag_study
from caseio import pack_inputs, pack_outputs, unpack_inputs, unpack_outputs
from ecs import (CHANNELS, CTRL, ERROR, FALL, IDLE, LANES, OKAY, RISE, STATUS, Core, Grid,
                 Inputs, MergeQueue, bank_address, channel_address, correction, grid_address,
                 lane, trim_calc)

BASE_TIME = 2000


def powered():
    core = Core()
    core.power_on()
    return core


def inputs(ctx=None, edges=(), vec=0):
    """Edges are (channel, lane, polarity, residual) at zero lane offset."""
    frame = Inputs(ctx=ctx or [0] * CHANNELS, vec=vec)
    for channel, index, polarity, residual in edges:
        edge = channel * LANES + index
        frame.valid[edge] = 1
        frame.pol[edge] = polarity
        frame.meas[edge] = BASE_TIME + residual
        frame.prog[edge] = BASE_TIME
    return frame


def run(core, frames):
    return [core.step(frame) for frame in frames]


def settle(core, cycles=100):
    run(core, [IDLE] * cycles)


# ===========================================================================
# 4.2 lanes
# ===========================================================================

def test_lane_saturation_and_threshold():
    assert lane(1000, 1200, 0, 0x3FFF) == (-200, -128, True)
    assert lane(1200, 1000, 0, 0x3FFF) == (200, 127, True)
    assert lane(1127, 1000, 0, 0x3FFF) == (127, 127, True)
    assert lane(1000, 1128, 0, 0x3FFF) == (-128, -128, True)
    assert lane(1040, 1000, 0, 40) == (40, 40, True)
    assert lane(1041, 1000, 0, 40) == (41, 41, False)
    assert lane(1000, 1041, 0, 40) == (-41, -41, False)
    assert lane(8191, 0, -4096, 0x3FFF) == (12287, 127, True)
    assert lane(0, 8191, 4095, 0x3FFF) == (-12286, -128, True)


# ===========================================================================
# 6.2 trim calculation
# ===========================================================================

def test_trim_rounding_half_up():
    # g*S/(64*n) = 0.5, -0.5, 0.375, -0.625, 1.5
    assert correction(4, 8, 64) == 1
    assert correction(-4, 8, 64) == 0
    assert correction(3, 8, 64) == 0
    assert correction(-5, 8, 64) == -1
    assert correction(24, 8, 64) == 3
    assert trim_calc(24, 8, 128, 32) == 126
    assert trim_calc(2000, 8, 10, 255) == 0
    assert trim_calc(-2000, 8, 250, 255) == 255
    assert trim_calc(-1000, 8, 128, 0) == 128


def test_quarter_gain_grouping_arithmetic():
    residuals = [1, 1, 1, 1, 1, 5, 5, 5]
    assert trim_calc(sum(residuals), 8, 128, 16) == 127
    # rounding each edge on its own would lose the quarter steps
    assert 128 - sum(correction(r, 1, 16) for r in residuals) == 125


def test_quarter_gain_grouping_through_core():
    residuals = [1, 5, 1, 1, 5, 1, 5, 1]
    core = powered()
    for channel in range(CHANNELS):
        assert core.write(channel_address(channel, ecs.GAIN), 16) == OKAY
    frames = []
    for cycle in range(40):
        ctx = [0x21 if cycle < 16 else 0] * CHANNELS
        edges = []
        if cycle == 8:
            edges += [(0, index, RISE, r) for index, r in enumerate(residuals)]
        if 8 <= cycle < 16:
            edges.append((2, cycle - 8, RISE, residuals[cycle - 8]))
        frames.append(inputs(ctx, edges))
    run(core, frames)
    settle(core)
    assert core.read(grid_address(0, 0x21)) == 0x807F
    assert core.read(grid_address(2, 0x21)) == 0x807F
    assert core.read(channel_address(0, ecs.UPDATES)) == 1
    assert core.read(channel_address(2, ecs.UPDATES)) == 1


# ===========================================================================
# 3 trim lookup and 7 vector bus
# ===========================================================================

def test_lookup_and_vector_latency():
    core = powered()
    core.write(grid_address(3, 0x42), 0x1234)
    settle(core, 30)
    frames = [inputs([0x42 if cycle == 5 else 0] * CHANNELS, vec=cycle + 1) for cycle in range(12)]
    outputs = run(core, frames)
    rise = [out.rise[3] for out in outputs]
    fall = [out.fall[3] for out in outputs]
    assert rise == [0x80] * 8 + [0x34] + [0x80] * 3
    assert fall == [0x80] * 8 + [0x12] + [0x80] * 3
    assert [out.vec for out in outputs] == [0, 0] + list(range(1, 11))


# ===========================================================================
# 6.3 write buffer and collisions
# ===========================================================================

class GridBench:
    """Drives one grid alone: a context per cycle and requests by cycle."""

    def __init__(self, contexts, requests):
        self.grid = Grid(0)
        self.grid.mem = [0x8080] * ecs.GRID_WORDS
        self.grid.read_data = 0x8080
        self.grid.trim = 0x8080
        self.events = ecs.Counter()
        self.trims = []
        for cycle, ctx in enumerate(contexts):
            self.trims.append(self.grid.trim)
            self.grid.cycle(cycle, ctx, None, requests.get(cycle), None, self.events)

    def writes(self):
        return [(cycle, word, mask, data) for cycle, word, mask, data, _ in self.grid.log]


def test_write_to_a_word_not_read():
    bench = GridBench([1] * 8, {2: (RISE, 5, 0x11)})
    assert bench.writes() == [(3, 5, 0x00FF, 0x0011)]


def test_write_deferred_when_read_starts():
    # R(3) = 5 and R(2) = 1: the entry waits for edge 4
    contexts = [0, 0, 5, 1, 1, 1, 1, 1]
    bench = GridBench(contexts, {2: (RISE, 5, 0x11)})
    assert bench.writes() == [(4, 5, 0x00FF, 0x0011)]
    assert bench.events["grid.defer"] == 1


def test_write_substituted_when_read_twice():
    # R(2) = R(3) = 5: written at edge 3, the output loads the new byte at
    # edge 4 and drives it in cycle 5
    contexts = [0, 5, 5, 5, 5, 5, 5, 5]
    bench = GridBench(contexts, {2: (FALL, 5, 0x22)})
    assert bench.writes() == [(3, 5, 0xFF00, 0x2200)]
    assert bench.trims[:7] == [0x8080] * 5 + [0x2280] * 2


def test_two_requests_merge_while_deferred():
    contexts = [0, 0, 7, 1, 1, 1, 1, 1]
    bench = GridBench(contexts, {2: (RISE, 7, 0x11), 3: (FALL, 7, 0x22)})
    assert bench.writes() == [(4, 7, 0xFFFF, 0x2211)]


def test_request_during_write_takes_new_entry():
    bench = GridBench([1] * 8, {2: (RISE, 7, 0x11), 3: (FALL, 7, 0x22)})
    assert bench.writes() == [(3, 7, 0x00FF, 0x0011), (4, 7, 0xFF00, 0x2200)]


def test_update_reaches_pin_with_substitution():
    # bundle in m, record queued in m+5, B0 in m+6, B3 in m+9, request in
    # the buffer at the end of m+15, written at the end of m+16
    core = powered()
    m = 20
    frames = [inputs([0x33] * CHANNELS, [(0, e, RISE, 3) for e in range(8)] if c == m else ())
              for c in range(m + 30)]
    outputs = run(core, frames)
    rise = [out.rise[0] for out in outputs]
    assert rise[m + 17] == 128 and rise[m + 18] == 125
    assert core.request_log[0][1:] == (0, RISE, 0x33, 125)


# ===========================================================================
# 5 merge queues
# ===========================================================================

def test_queue_merge_limit_and_pop():
    events = ecs.Counter()
    queue = MergeQueue()
    queue.update((1, 128, 7, 10), False, events)
    for _ in range(8):
        queue.update((1, 128, 7, 10), False, events)
    assert queue.entries == [[1, 128, 63, 90]]
    queue.update((1, 128, 1, -1), False, events)
    assert queue.entries == [[1, 128, 63, 90], [1, 128, 1, -1]]

    # only the youngest match is tried, and the popped head takes no merge
    queue = MergeQueue()
    queue.update((1, 128, 2, 2), False, events)
    queue.update((1, 128, 3, 3), True, events)
    assert queue.entries == [[1, 128, 3, 3]]


def test_queue_full_drops_with_popped_head():
    events = ecs.Counter()
    queue = MergeQueue()
    for ctx in range(8):
        queue.update((ctx, 128, 1, 0), False, events)
    assert queue.update((9, 128, 4, 0), True, events) == 4
    assert len(queue.entries) == 7
    assert queue.update((9, 128, 4, 0), False, events) == 0
    assert len(queue.entries) == 8


def test_drop_counter():
    core = powered()
    frames = []
    for cycle in range(40):
        ctx = [cycle] * CHANNELS
        edges = [(0, e, e & 1, 0) for e in range(8)] + [(1, e, e & 1, 0) for e in range(8)]
        frames.append(inputs(ctx, edges if cycle >= 8 else ()))
    run(core, frames)
    settle(core)
    drops = sum(core.read(channel_address(c, off)) for c in (0, 1)
                for off in (ecs.DROP_RISE, ecs.DROP_FALL))
    commits = core.read(ecs.commits_address(0))
    # every edge either reaches the bank four at a time or is dropped
    assert drops + 4 * commits == 32 * 16
    assert drops > 0


# ===========================================================================
# 6.1 bank pipeline
# ===========================================================================

def test_bank_halves_at_every_distance():
    for distance in (1, 2, 3, 4):
        core = powered()
        frames = []
        for cycle in range(60):
            edges = []
            if cycle == 8:
                edges = [(1, e, RISE, 6) for e in range(3)]
            if cycle == 8 + distance:
                edges = [(1, e, FALL, -3) for e in range(3)]
            if cycle == 8 + 2 * distance:
                edges = [(1, e, RISE, 1) for e in range(2)]
            frames.append(inputs([0x5A if cycle < 20 else 0] * CHANNELS, edges))
        run(core, frames)
        settle(core)
        # rise: tag 0, n = 5, S = 20; fall: tag 0, n = 3, S = -9
        assert core.read(bank_address(0, 0x15A)) == 0x1FF72814, distance
        assert core.read(ecs.commits_address(0)) == 3


def test_tag_mismatch_discards():
    bank = ecs.Bank(0)
    events = ecs.Counter()
    stored = (1 << 14) | (3 << 11) | (-7 & 0x7FF)
    op = ecs.Operation("pop", 0x010, channel=0, polarity=RISE, ctx=0x10, trim=0x80,
                       number=2, total=5)
    request, discarded = bank.update(op, stored, 64, events)
    assert discarded == 3 and request is None
    assert op.result == (2 << 11) | 5

    # a change by a multiple of 4 keeps the samples
    op = ecs.Operation("pop", 0x010, channel=0, polarity=RISE, ctx=0x10, trim=0x7D,
                       number=5, total=9)
    request, discarded = bank.update(op, stored, 64, events)
    assert discarded == 0
    assert request == (0, RISE, 0x10, trim_calc(2, 8, 0x7D, 64))
    assert op.result == 1 << 14


def test_mixed_trims_stay_within_bound():
    # closed loop with trim steps of 4, where the 2-bit tag combines samples
    updates, _, _ = tag_study.run(tag_study.CHECK_CASE, 2)
    mixed = [update for update in updates if len(update["trims"]) > 1]
    assert len(mixed) >= 10, len(mixed)
    for update in mixed:
        bound = tag_study.unmixed_bound(update["gain"], update["shift"], update["number"])
        assert abs(update["new"] - update["ideal"]) <= bound, update


# ===========================================================================
# 8 clearing, 9 responses, 10 registers
# ===========================================================================

def test_responses_and_registers():
    core = powered()
    assert core.read(ecs.ID) == 0x45430108
    assert core.read(CTRL) == 0x0000FF02
    assert core.access(bank_address(1, 3), True, 5)[0] == ERROR
    assert core.access(0x0002)[0] == ERROR
    assert core.access(0x0008, size=1)[0] == ERROR
    assert core.access(0xA000) == (OKAY, 0)
    assert core.access(0x0030) == (OKAY, 0)
    assert core.write(grid_address(5, 9), 0xABCD1234) == OKAY
    assert core.read(grid_address(5, 9)) == 0x1234
    assert core.write(channel_address(2, ecs.OFFSET, 3), 0xFFFFFFFF) == OKAY
    assert core.read(channel_address(2, ecs.OFFSET, 3)) == 0x1FFF
    assert core.registers.lane_offset(2, 3) == -1


def test_counters_follow_count_enable():
    core = powered()
    core.write(CTRL, 0x0000FF00)
    frames = [inputs([1] * CHANNELS, [(4, 0, RISE, 0)] if c >= 8 else ()) for c in range(20)]
    run(core, frames)
    settle(core, 20)
    assert core.read(channel_address(4, ecs.ACCEPT)) == 0
    core.write(CTRL, 0x0000FF02)
    run(core, frames)
    settle(core, 20)
    assert core.read(channel_address(4, ecs.ACCEPT)) == 12
    core.write(channel_address(4, ecs.ACCEPT), 0)
    assert core.read(channel_address(4, ecs.ACCEPT)) == 0


def test_clear_restores_memories():
    core = powered()
    core.write(grid_address(0, 0), 0x1111)
    frames = [inputs([0x10] * CHANNELS, [(0, e, RISE, 1) for e in range(3)] if c == 8 else ())
              for c in range(20)]
    run(core, frames)
    settle(core, 20)
    assert core.read(bank_address(0, 0x10)) != 0
    core.write(CTRL, 0x0000FF03)
    assert core.read(STATUS) == 1
    outputs = run(core, [IDLE] * 5)
    assert all(out.rise == [0x80] * CHANNELS for out in outputs[1:])
    settle(core, 520)
    assert core.read(STATUS) == 0
    assert core.read(bank_address(0, 0x10)) == 0
    assert core.read(grid_address(0, 0)) == 0x8080


# ===========================================================================
# case file lines
# ===========================================================================

def test_case_lines_round_trip():
    rng = random.Random(3)
    frame = Inputs([rng.getrandbits(8) for _ in range(CHANNELS)],
                   [rng.getrandbits(1) for _ in range(64)], [rng.getrandbits(1) for _ in range(64)],
                   [rng.getrandbits(13) for _ in range(64)], [rng.getrandbits(13) for _ in range(64)],
                   rng.getrandbits(320))
    line = pack_inputs(frame)
    assert len(line) == 544
    again = unpack_inputs(line)
    for name in Inputs.__slots__:
        assert getattr(again, name) == getattr(frame, name), name
    outputs = ecs.Outputs(rng.getrandbits(320), list(range(8)), list(range(8, 16)))
    line = pack_outputs(outputs)
    assert len(line) == 112
    assert line.endswith("0706050403020100" + "0f0e0d0c0b0a0908")
    assert unpack_outputs(line).rise == outputs.rise


def main():
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print("FAIL %s: %s" % (name, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
