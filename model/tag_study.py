#!/usr/bin/env python3
# ===========================================================================
# tag_study.py      trim updates that mix samples of two trims
# ===========================================================================

import argparse
import math
import random
import sys
import time
from collections import Counter

from ecs import CHANNELS, CLEAR_CYCLES, EDGE_DELAY, LANES, Core, Inputs, signed, trim_calc

PROG_TIME = 4000
CENTRE = 0x80
CONTEXTS = 3
CONTEXT_BASE = 0x40
DELAY_RANGE = 20


# ===========================================================================
# cases
# ===========================================================================

class Case:
    """One closed-loop run on all 8 channels.

    Each (channel, context, polarity) is a loop with its own pin delay.
    Every period the delays move by step, alternately down and up.
    """

    def __init__(self, name, gain, noise, step=0, fraction=0.0, density=0.5,
                 longest=4, cycles=4000, period=500, seed=1):
        self.name = name
        self.gain = gain
        self.noise = noise
        self.step = step
        self.fraction = fraction
        self.density = density
        self.longest = longest
        self.cycles = cycles
        self.period = period
        self.seed = seed


CASES = [
    Case("settled n1", 64, 1, seed=1),
    Case("settled n2", 64, 2, seed=2),
    Case("settled n4", 64, 4, seed=3),
    Case("edge n4", 64, 4, fraction=0.5, seed=4),
    Case("settled n4 g32", 32, 4, seed=5),
    Case("settled n2 g96", 96, 2, seed=6),
    Case("settled n4 g96", 96, 4, seed=7),
    Case("edge n4 g96", 96, 4, fraction=0.5, seed=8),
    Case("settled n1 g128", 128, 1, seed=9),
    Case("step 4", 64, 0, step=4, seed=10),
    Case("step 4 n2", 64, 2, step=4, seed=11),
    Case("step 4 dense", 64, 0, step=4, density=1.0, longest=1, seed=12),
    Case("step 8", 64, 0, step=8, seed=13),
    Case("step 8 n2", 64, 2, step=8, seed=14),
    Case("step 8 g32", 32, 0, step=8, seed=15),
    Case("step 4 g96", 96, 0, step=4, seed=16),
]

# short case of the model check
CHECK_CASE = Case("check", 64, 1, step=4, cycles=1200, period=400, seed=21)


# ===========================================================================
# pin side
# ===========================================================================

class Pins:
    """An edge lands delay + (trim - 0x80) ps after its programmed time.

    One trim code moves the edge by 1 ps, so GAIN 64 moves the trim onto
    0x80 - delay in one update. Noise is uniform in +-noise ps, and with
    probability fraction the edge is 1 ps later, which places the true
    delay between two codes. The random draws do not depend on the trims,
    so both tags see the same noise.
    """

    def __init__(self, case):
        self.case = case
        setup = random.Random(case.seed)
        self.delay = {}
        for channel in range(CHANNELS):
            for slot in range(CONTEXTS):
                for polarity in (0, 1):
                    self.delay[channel, CONTEXT_BASE + slot, polarity] = \
                        setup.randint(-DELAY_RANGE, DELAY_RANGE)
        self.rng = random.Random(case.seed * 1000 + 7)
        self.left = [0] * CHANNELS
        self.ctx = [CONTEXT_BASE] * CHANNELS

    def correct(self, channel, ctx, polarity):
        return CENTRE - self.delay[channel, ctx, polarity]

    def move(self, sign):
        for key in self.delay:
            self.delay[key] += sign * self.case.step

    def contexts(self):
        for channel in range(CHANNELS):
            if self.left[channel] == 0:
                self.ctx[channel] = CONTEXT_BASE + self.rng.randrange(CONTEXTS)
                self.left[channel] = self.rng.randint(1, self.case.longest)
            self.left[channel] -= 1
        return list(self.ctx)

    def edges(self, paired, applied):
        """Inputs of one cycle. paired is the context of each channel and
        applied its (rise, fall) trims, both from EDGE_DELAY cycles ago."""
        case = self.case
        inputs = Inputs(ctx=self.contexts())
        for channel in range(CHANNELS):
            for lane in range(LANES):
                present = self.rng.random() < case.density
                polarity = self.rng.getrandbits(1)
                noise = self.rng.randint(-case.noise, case.noise)
                late = self.rng.random() < case.fraction
                if not present or paired is None:
                    continue
                ctx = paired[channel]
                if (channel, ctx, polarity) not in self.delay:
                    continue
                residual = (self.delay[channel, ctx, polarity] + applied[channel][polarity]
                            - CENTRE + noise + late)
                edge = channel * LANES + lane
                inputs.valid[edge] = 1
                inputs.pol[edge] = polarity
                inputs.prog[edge] = PROG_TIME
                inputs.meas[edge] = PROG_TIME + residual
        return inputs


# ===========================================================================
# bank halves with full trims
# ===========================================================================

def unmixed_bound(gain, shift, number):
    """Largest distance of a mixed update from the unmixed one."""
    return math.ceil(gain * abs(shift) / (64 * number))


class Shadow:
    """Keeps the full trim of every sample group that a bank half holds.

    The bank's own update does the work. With a tag wider than 2 bits,
    stored samples whose trim differs from the record's in those bits get
    a wrong 2-bit tag before the update, so the bank discards them as the
    wider tag would.
    """

    def __init__(self, core, pins, bank, bits, updates):
        self.core = core
        self.pins = pins
        self.mask = (1 << bits) - 1
        self.updates = updates
        self.halves = {}
        self.original = bank.update
        bank.update = self.update

    def update(self, op, value, gain, events):
        key = (op.word, op.polarity)
        groups = self.halves.get(key, [])
        shift = 16 * op.polarity
        half = (value >> shift) & 0xFFFF
        assert sum(g[1] for g in groups) == (half >> 11) & 7, "shadow count"
        assert signed(sum(g[2] for g in groups), 11) == signed(half, 11), "shadow sum"

        if any((trim ^ op.trim) & self.mask for trim, _, _ in groups):
            wrong = ((op.trim & 3) ^ 1) << (shift + 14)
            value = (value & ~(3 << (shift + 14))) | wrong

        request, discarded = self.original(op, value, gain, events)
        if discarded:
            groups = []
        groups = groups + [(op.trim, op.number, op.total)]
        if request is None:
            self.halves[key] = groups
            return request, discarded

        self.halves[key] = []
        number = sum(n for _, n, _ in groups)
        total = sum(s for _, _, s in groups)
        shift_ps = sum(n * (trim - op.trim) for trim, n, _ in groups)
        ideal = trim_calc(total - shift_ps, number, op.trim, gain)
        self.updates.append({
            "cycle": self.core.cycle, "channel": op.channel, "ctx": op.ctx, "polarity": op.polarity,
            "trims": sorted({trim for trim, _, _ in groups}), "trim": op.trim,
            "older": sum(n for trim, n, _ in groups if trim != op.trim),
            "number": number, "shift": shift_ps, "gain": gain,
            "new": request[3], "ideal": ideal,
            "correct": self.pins.correct(op.channel, op.ctx, op.polarity),
        })
        return request, discarded


# ===========================================================================
# one run
# ===========================================================================

def run(case, bits):
    """Returns the updates and the trims at the end of every period."""
    core = Core()
    pins = Pins(case)
    updates = []
    for bank in core.banks:
        Shadow(core, pins, bank, bits, updates)
    core.power_on()
    for channel in range(CHANNELS):
        core.registers.gain[channel] = case.gain

    contexts = []
    driven = []
    ends = []
    sign = -1
    for cycle in range(case.cycles):
        if cycle and cycle % case.period == 0:
            ends.append(settled(core, pins))
            if case.step:
                pins.move(sign)
                sign = -sign

        # bundle of the context presented EDGE_DELAY cycles ago
        position = len(contexts)
        if position >= EDGE_DELAY:
            paired = contexts[position - EDGE_DELAY]
            applied = driven[position - EDGE_DELAY + 3]
            inputs = pins.edges(paired, applied)
        else:
            inputs = pins.edges(None, None)
        outputs = core.step(inputs)
        contexts.append(inputs.ctx)
        driven.append(list(zip(outputs.rise, outputs.fall)))
    ends.append(settled(core, pins))
    return updates, ends, core.events


def settled(core, pins):
    """Grid trim and correct trim of every loop."""
    result = {}
    for channel, ctx, polarity in pins.delay:
        trim = (core.grids[channel].mem[ctx] >> (8 * polarity)) & 0xFF
        result[channel, ctx, polarity] = (trim, pins.correct(channel, ctx, polarity))
    return result


# ===========================================================================
# figures
# ===========================================================================

def distance(update):
    return abs(update["new"] - update["ideal"])


def off_trim(update):
    return abs(update["new"] - update["correct"])


def beyond(update):
    return distance(update) > unmixed_bound(update["gain"], update["shift"], update["number"])


def study(case, bits=2):
    tagged, tagged_ends, _ = run(case, bits)
    full, full_ends, _ = run(case, 8)

    # the first period acquires the loops from the clear value
    warm = [update for update in tagged if update["cycle"] < CLEAR_CYCLES + case.period]
    steady = tagged[len(warm):]
    warm_mixed = [update for update in warm if len(update["trims"]) > 1]
    mixed = [update for update in steady if len(update["trims"]) > 1]
    unmixed = [update for update in steady if len(update["trims"]) == 1]

    # trims at the end of every later period, against the full tag
    differ = 0
    loops = 0
    tagged_error = 0
    full_error = 0
    for tagged_end, full_end in zip(tagged_ends[1:], full_ends[1:]):
        for key, (trim, correct) in tagged_end.items():
            other = full_end[key][0]
            loops += 1
            differ += trim != other
            tagged_error = max(tagged_error, abs(trim - correct))
            full_error = max(full_error, abs(other - correct))

    return {
        "case": case,
        "updates": len(steady),
        "mixed": len(mixed),
        "far": sum(distance(update) > 1 for update in mixed),
        "worst": max(map(distance, mixed), default=0),
        "mixed_error": max(map(off_trim, mixed), default=0),
        "noise_error": max(map(off_trim, unmixed)),
        "deviations": Counter(update["new"] - update["ideal"] for update in mixed),
        "changes": Counter(abs(trim - update["trim"]) for update in mixed
                           for trim in update["trims"] if trim != update["trim"]),
        "older": Counter(update["older"] for update in mixed),
        "warm_mixed": len(warm_mixed),
        "warm_worst": max(map(distance, warm_mixed), default=0),
        "beyond": sum(map(beyond, mixed + warm_mixed)),
        "loops": loops,
        "differ": differ,
        "tagged_error": tagged_error,
        "full_error": full_error,
    }


def report(results, bits):
    print("tag of %d bits against a full tag, trims in codes" % bits)
    print()
    header = ("%-16s %4s %5s %4s %7s %5s %3s %5s %9s %9s %9s"
              % ("case", "gain", "noise", "step", "updates", "mixed", ">1", "worst",
                 "off trim", "ends diff", "end error"))
    print(header)
    print("-" * len(header))
    for result in results:
        case = result["case"]
        noise = "%d%s" % (case.noise, "+h" if case.fraction else "")
        unmixed = "-" if case.step else "%d" % result["noise_error"]
        print("%-16s %4d %5s %4d %7d %5d %3d %5d %4d/%-4s %4d/%-4d %4d/%-4d"
              % (case.name, case.gain, noise, case.step, result["updates"], result["mixed"],
                 result["far"], result["worst"], result["mixed_error"], unmixed,
                 result["differ"], result["loops"], result["tagged_error"], result["full_error"]))
    print()

    for result in results:
        if not result["mixed"]:
            continue
        print("%-16s deviation %s" % (result["case"].name, histogram(result["deviations"], True)))
        print("%-16s trim change %s, older samples %s"
              % ("", histogram(result["changes"]), histogram(result["older"])))
    print()
    for result in results:
        print("%-16s acquisition: %d mixed, worst %d"
              % (result["case"].name, result["warm_mixed"], result["warm_worst"]))
    print("updates beyond ceil(g*|D|/(64*n)): %d" % sum(result["beyond"] for result in results))


def histogram(counter, signs=False):
    form = "%+d:%d" if signs else "%d:%d"
    return " ".join(form % (key, counter[key]) for key in sorted(counter))


def main():
    parser = argparse.ArgumentParser(description="Trim updates that mix samples of two trims.")
    parser.add_argument("names", nargs="*", help="cases (all by default)")
    parser.add_argument("--bits", type=int, default=2, choices=range(2, 9),
                        help="tag width to compare with a full tag (2 as built)")
    args = parser.parse_args()

    cases = [case for case in CASES if not args.names or case.name in args.names]
    if not cases:
        print("no such case")
        return 1
    start = time.time()
    results = [study(case, args.bits) for case in cases]
    report(results, args.bits)
    print("%.0f s" % (time.time() - start))
    return 1 if any(result["beyond"] for result in results) else 0


if __name__ == "__main__":
    sys.exit(main())
