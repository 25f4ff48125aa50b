# ===========================================================================
# ecs.py            cycle model of the Hawkweed-ECS core domain
# ===========================================================================

from collections import Counter, deque

LANES = 8
EDGE_DELAY = 8
CHANNELS = 8
BANKS = 4
QUEUES_PER_BANK = 4
QUEUE_DEPTH = 8
MERGE_LIMIT = 63
CLEAR_CYCLES = 512
GRID_WORDS = 256
BANK_WORDS = 512
STARVE_LIMIT = 16
CLEAR_TRIM = 0x8080

RISE = 0
FALL = 1

OKAY = "OKAY"
ERROR = "ERROR"


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return min(max(value, low), high)


class DelayLine:
    """An item put in cycle k is taken in cycle k + length."""

    def __init__(self, length):
        self.length = length
        self.flush()

    def flush(self):
        self.items = deque([None] * self.length)

    def take(self):
        return self.items.pop()

    def put(self, item):
        self.items.appendleft(item)


# ===========================================================================
# 2 ports
# ===========================================================================

class Inputs:
    """Port values of one cycle. Edge signals are indexed c*LANES + e."""

    __slots__ = ("ctx", "valid", "pol", "meas", "prog", "vec")

    def __init__(self, ctx=None, valid=None, pol=None, meas=None, prog=None, vec=0):
        edges = CHANNELS * LANES
        self.ctx = list(ctx) if ctx is not None else [0] * CHANNELS
        self.valid = list(valid) if valid is not None else [0] * edges
        self.pol = list(pol) if pol is not None else [0] * edges
        self.meas = list(meas) if meas is not None else [0] * edges
        self.prog = list(prog) if prog is not None else [0] * edges
        self.vec = vec


class Outputs:
    __slots__ = ("vec", "rise", "fall")

    def __init__(self, vec, rise, fall):
        self.vec = vec
        self.rise = rise
        self.fall = fall


IDLE = Inputs()


# ===========================================================================
# 10 registers
# ===========================================================================

CTRL = 0x0000
STATUS = 0x0004
ID = 0x0008
CYCLES = 0x000C
ID_VALUE = 0x45430100 | LANES
CTRL_RESET = 0x0000FF02

GAIN = 0x00
THRESH = 0x04
UPDATES = 0x08
DROP_RISE = 0x0C
DROP_FALL = 0x10
OFFSET = 0x20
ACCEPT = 0x40
REJECT = 0x60


def commits_address(bank):
    return 0x0010 + 4 * bank


def discard_address(bank):
    return 0x0020 + 4 * bank


def channel_address(channel, offset, lane=0):
    return 0x0100 + 0x100 * channel + offset + 4 * lane


def counter_widths():
    widths = {CYCLES: 32}
    for bank in range(BANKS):
        widths[commits_address(bank)] = 32
        widths[discard_address(bank)] = 16
    for channel in range(CHANNELS):
        widths[channel_address(channel, UPDATES)] = 32
        widths[channel_address(channel, DROP_RISE)] = 16
        widths[channel_address(channel, DROP_FALL)] = 16
        for lane in range(LANES):
            widths[channel_address(channel, ACCEPT, lane)] = 16
            widths[channel_address(channel, REJECT, lane)] = 16
    return widths


class RegisterFile:

    def __init__(self):
        self.count_enable = (CTRL_RESET >> 1) & 1
        self.channel_enable = (CTRL_RESET >> 8) & 0xFF
        self.gain = [0x40] * CHANNELS
        self.thresh = [0x3FFF] * CHANNELS
        self.offset = [[0] * LANES for _ in range(CHANNELS)]
        self.widths = counter_widths()
        self.counters = dict.fromkeys(self.widths, 0)
        self.pending = Counter()

    def lane_offset(self, channel, lane):
        return signed(self.offset[channel][lane], 13)

    # counters
    def count(self, address, amount=1):
        self.pending[address] += amount

    def commit_counts(self):
        """Counts gathered in this cycle land at its end when COUNT_EN is 1."""
        if self.count_enable:
            for address, amount in self.pending.items():
                mask = (1 << self.widths[address]) - 1
                self.counters[address] = (self.counters[address] + amount) & mask
        self.pending.clear()

    # access
    def read(self, address, clearing):
        if address == CTRL:
            return (self.channel_enable << 8) | (self.count_enable << 1)
        if address == STATUS:
            return int(clearing)
        if address == ID:
            return ID_VALUE
        if address in self.counters:
            return self.counters[address]
        channel, offset = divmod(address - 0x0100, 0x100)
        if 0 <= channel < CHANNELS:
            if offset == GAIN:
                return self.gain[channel]
            if offset == THRESH:
                return self.thresh[channel]
            if OFFSET <= offset < OFFSET + 4 * LANES:
                return self.offset[channel][(offset - OFFSET) // 4]
        return 0

    def write(self, address, data):
        """Apply a write at the end of a cycle. Returns True for CTRL.CLEAR."""
        if address == CTRL:
            self.count_enable = (data >> 1) & 1
            self.channel_enable = (data >> 8) & 0xFF
            return bool(data & 1)
        if address in self.counters:
            self.counters[address] = 0
            return False
        channel, offset = divmod(address - 0x0100, 0x100)
        if 0 <= channel < CHANNELS:
            if offset == GAIN:
                self.gain[channel] = data & 0xFF
            elif offset == THRESH:
                self.thresh[channel] = data & 0x3FFF
            elif OFFSET <= offset < OFFSET + 4 * LANES:
                self.offset[channel][(offset - OFFSET) // 4] = data & 0x1FFF
        return False


# ===========================================================================
# 4 sample path
# ===========================================================================

def lane(meas, prog, offset, thresh):
    """4.2 residual, saturated residual and acceptance of one edge"""
    residual = meas - prog - offset
    return residual, clamp(residual, -128, 127), abs(residual) <= thresh


class Presented:
    """Contexts presented in one cycle and the trims driven in it"""

    __slots__ = ("ctx", "trims", "valid")

    def __init__(self, ctx, trims):
        self.ctx = ctx
        self.trims = trims
        self.valid = False


class SamplePath:

    def __init__(self):
        self.bundle = None
        self.counts = DelayLine(1)
        self.records = DelayLine(4)

    def flush(self):
        # 4.2 lane counts already qualified still land
        self.bundle = None
        self.records.flush()

    def cycle(self, inputs, paired, registers, clearing, events):
        """Qualify the bundle registered at the end of the last cycle.

        Returns the lane counts that land at the end of this cycle and the
        records that reach the queues in this cycle.
        """
        counts_now = self.counts.take()
        records_now = self.records.take()

        counts = None
        records = None
        bundle = self.bundle
        if bundle is not None and not clearing and paired is not None and paired.valid:
            counts, records = self.reduce(bundle, paired, registers, events)
        self.counts.put(counts)
        self.records.put(records)

        self.bundle = (inputs.valid, inputs.pol, inputs.meas, inputs.prog)
        return counts_now, records_now

    def reduce(self, bundle, paired, registers, events):
        valid, pol, meas, prog = bundle
        counts = []
        records = [None] * (2 * CHANNELS)
        for channel in range(CHANNELS):
            if not (registers.channel_enable >> channel) & 1:
                continue

            # 4.1 qualification, 4.2 lanes
            number = [0, 0]
            total = [0, 0]
            for index in range(LANES):
                edge = channel * LANES + index
                if not valid[edge]:
                    continue
                offset = registers.lane_offset(channel, index)
                thresh = registers.thresh[channel]
                residual, saturated, accepted = lane(meas[edge], prog[edge], offset, thresh)
                counts.append((channel, index, accepted))
                if residual != saturated:
                    events["lane.saturated"] += 1
                if abs(residual) == thresh:
                    events["lane.at_thresh"] += 1
                if not accepted:
                    events["lane.reject"] += 1
                    continue
                number[pol[edge]] += 1
                total[pol[edge]] += saturated

            # 4.3 reduction
            ctx = paired.ctx[channel]
            word = paired.trims[channel]
            for polarity in (RISE, FALL):
                if number[polarity]:
                    trim = (word >> (8 * polarity)) & 0xFF
                    records[2 * channel + polarity] = (ctx, trim, number[polarity], total[polarity])
        return counts, records


# ===========================================================================
# 5 merge queues
# ===========================================================================

class MergeQueue:

    def __init__(self):
        self.entries = []

    def update(self, record, popping, events):
        """Handle one arriving record and the pop of the head. Returns edges dropped."""
        held = len(self.entries)
        dropped = 0
        if record is not None:
            ctx, trim, number, total = record
            # Only the youngest entry of the record's ctx may take it, and
            # only if its A equals the record's.
            youngest = None
            for index in range(held - 1, -1, -1):
                entry = self.entries[index]
                if entry[0] == ctx:
                    youngest = index
                    break
            if youngest is not None and self.entries[youngest][1] != trim:
                events["queue.other_trim"] += 1
                youngest = None

            meets_pop = youngest == 0 and popping
            fits = youngest is not None and self.entries[youngest][2] + number <= MERGE_LIMIT
            if youngest is not None and not meets_pop and fits:
                entry = self.entries[youngest]
                entry[2] += number
                entry[3] += total
                events["queue.merge"] += 1
                if entry[2] == MERGE_LIMIT:
                    events["queue.merge_to_limit"] += 1
            else:
                if meets_pop:
                    events["queue.meets_pop"] += 1
                elif youngest is not None:
                    events["queue.limit"] += 1
                if held < QUEUE_DEPTH:
                    self.entries.append([ctx, trim, number, total])
                    events["queue.append"] += 1
                else:
                    dropped = number
                    events["queue.drop"] += 1
                    if popping:
                        events["queue.drop_while_pop"] += 1

        if popping:
            self.entries.pop(0)
        return dropped


# ===========================================================================
# 6.1 bank pipeline, 6.2 trim calculation
# ===========================================================================

def correction(total, number, gain):
    """R = floor(N / (128*n)), which rounds g*S/(64*n) half up."""
    return (2 * gain * total + 64 * number) // (128 * number)


def trim_calc(total, number, trim, gain):
    return clamp(trim - correction(total, number, gain), 0, 255)


class Operation:
    __slots__ = ("kind", "slot", "channel", "polarity", "word", "ctx", "trim",
                 "number", "total", "macro", "result")

    def __init__(self, kind, word, slot=0, channel=0, polarity=0, ctx=0, trim=0,
                 number=0, total=0):
        self.kind = kind
        self.slot = slot
        self.channel = channel
        self.polarity = polarity
        self.word = word
        self.ctx = ctx
        self.trim = trim
        self.number = number
        self.total = total
        self.macro = None
        self.result = None


class Bank:

    def __init__(self, index):
        self.index = index
        self.mem = [0] * BANK_WORDS
        self.flush()
        self.last_use = {}

    def flush(self):
        self.last = QUEUES_PER_BANK - 1
        self.pipe = deque([None] * 6, maxlen=6)

    def select(self, queues, cycle, events):
        """B0: pop the next non-empty queue in round-robin order."""
        for step in range(1, QUEUES_PER_BANK + 1):
            slot = (self.last + step) % QUEUES_PER_BANK
            queue = queues[QUEUES_PER_BANK * self.index + slot]
            if not queue.entries:
                continue
            self.last = slot
            ctx, trim, number, total = queue.entries[0]
            channel = 2 * self.index + (slot >> 1)
            polarity = slot & 1
            word = ((slot >> 1) << 8) | ctx
            self.note_distance(word, polarity, cycle, events)
            return Operation("pop", word, slot, channel, polarity, ctx, trim, number, total)
        return None

    def note_distance(self, word, polarity, cycle, events):
        if word in self.last_use:
            then, half = self.last_use[word]
            distance = cycle - then
            if distance <= 4:
                kind = "same" if half == polarity else "other"
                events["bank.distance%d.%s" % (distance, kind)] += 1
        self.last_use[word] = (cycle, polarity)

    def advance(self, taken, gain, events):
        """B1 to B4 for one cycle, then shift in the operation taken in B0."""
        b1 = self.pipe[0]
        b3 = self.pipe[2]
        b4 = self.pipe[3]

        # B1 port A read
        # The macro has no collision handling, so a read of the word that
        # port B writes on the same edge is not issued.  B3 forwards it.
        if b1 is not None:
            if b4 is not None and b4.result is not None and b4.word == b1.word:
                b1.macro = None
                events["bank.read_suppressed"] += 1
            else:
                b1.macro = self.mem[b1.word]

        # B3 newest value and update
        request = None
        discarded = 0
        response = None
        if b3 is not None:
            value = b3.macro
            for ahead in (self.pipe[3], self.pipe[4], self.pipe[5]):
                if ahead is not None and ahead.result is not None and ahead.word == b3.word:
                    value = ahead.result
                    events["bank.forward"] += 1
                    break
            assert value is not None, "bank %d: B3 has no data" % self.index
            if b3.kind == "read":
                response = value
            else:
                request, discarded = self.update(b3, value, gain[b3.channel], events)

        # B4 port B write
        committed = False
        if b4 is not None and b4.result is not None:
            self.mem[b4.word] = b4.result
            committed = True

        self.pipe.appendleft(taken)
        return request, committed, discarded, response

    def update(self, op, value, gain, events):
        shift = 16 * op.polarity
        half = (value >> shift) & 0xFFFF
        stored_total = signed(half, 11)
        stored_number = (half >> 11) & 7
        tag = half >> 14

        # tag rule
        discarded = 0
        if stored_number and tag != op.trim & 3:
            discarded = stored_number
            stored_total = 0
            stored_number = 0
            events["bank.discard"] += 1

        total = stored_total + op.total
        number = stored_number + op.number
        request = None
        if number >= 8:
            new = trim_calc(total, number, op.trim, gain)
            request = (op.channel, op.polarity, op.ctx, new)
            half = (op.trim & 3) << 14
            events["bank.trigger"] += 1
            unclamped = op.trim - correction(total, number, gain)
            if unclamped < 0:
                events["trim.floor"] += 1
            elif unclamped > 255:
                events["trim.ceiling"] += 1
        else:
            half = ((op.trim & 3) << 14) | (number << 11) | (total & 0x7FF)
        op.result = (value & ~(0xFFFF << shift) & 0xFFFFFFFF) | (half << shift)
        return request, discarded


# ===========================================================================
# 3 trim lookup, 6.3 write buffer, 6.4 AHB access to a grid
# ===========================================================================

class BufferEntry:
    __slots__ = ("word", "bytes")

    def __init__(self, word, polarity, value):
        self.word = word
        self.bytes = [None, None]
        self.bytes[polarity] = value

    def mask(self):
        return (0x00FF if self.bytes[RISE] is not None else 0) | \
               (0xFF00 if self.bytes[FALL] is not None else 0)

    def data(self):
        return ((self.bytes[RISE] or 0) | ((self.bytes[FALL] or 0) << 8))


class GridAccess:
    __slots__ = ("write", "word", "data")

    def __init__(self, write, word, data):
        self.write = write
        self.word = word
        self.data = data


class Grid:

    def __init__(self, channel):
        self.channel = channel
        self.mem = [0] * GRID_WORDS
        self.buffer = []
        self.address = 0
        self.previous = 0
        self.read_data = 0
        self.trim = 0
        self.substitute = None
        self.log = []

    def writable(self, word):
        """6.3 W differs from R(t), or W = R(t) = R(t-1)"""
        return word != self.address or word == self.previous

    def cycle(self, cycle, ctx, clear_index, request, access, events):
        """One edge of the grid. Returns the AHB result when the access is made."""
        clearing = clear_index is not None

        # 3 trim output register
        if clearing:
            trim = CLEAR_TRIM
        elif self.substitute is not None:
            mask, data = self.substitute
            trim = (self.trim & ~mask) | (data & mask)
        else:
            assert self.read_data is not None, "grid %d: trim from a collided read" % self.channel
            trim = self.read_data

        # 6.3 port B: one write per edge, oldest writable entry first
        write = None
        made = None
        if clearing:
            self.buffer = []
            if clear_index < GRID_WORDS:
                write = (clear_index, 0xFFFF, CLEAR_TRIM)
        elif self.buffer:
            chosen = None
            for entry in self.buffer:
                if not self.writable(entry.word):
                    events["grid.defer"] += 1
                elif chosen is None:
                    chosen = entry
                else:
                    events["grid.wait_older"] += 1
            if chosen is not None:
                if chosen is not self.buffer[0]:
                    events["grid.younger_first"] += 1
                self.buffer.remove(chosen)
                write = (chosen.word, chosen.mask(), chosen.data())
        elif access is not None:
            if not access.write:
                made = self.mem[access.word]
            elif self.writable(access.word):
                write = (access.word, 0xFFFF, access.data & 0xFFFF)
                made = 0
            else:
                events["grid.defer_ahb"] += 1

        # port A read on the same edge
        read_data = self.mem[self.address]
        substitute = None
        if write is not None:
            word, mask, data = write
            if word == self.address:
                read_data = None
                if not clearing:
                    assert word == self.previous, "grid %d: port B write meets port A read" % self.channel
                    substitute = (mask, data)
                    events["grid.substitute"] += 1
            self.mem[word] = (self.mem[word] & ~mask) | (data & mask)
            if not clearing:
                self.log.append((cycle, word, mask, data, substitute is not None))
                events["grid.write"] += 1

        # 6.3 arriving trim request
        if request is not None and not clearing:
            polarity, word, value = request
            for entry in self.buffer:
                if entry.word == word:
                    entry.bytes[polarity] = value
                    events["grid.buffer_merge"] += 1
                    break
            else:
                self.buffer.append(BufferEntry(word, polarity, value))
            assert len(self.buffer) <= 2, "grid %d: write buffer overflow" % self.channel
            if len(self.buffer) == 2:
                events["grid.buffer_two"] += 1

        self.trim = trim
        self.read_data = read_data
        self.substitute = substitute
        self.previous = self.address
        self.address = ctx
        return made


# ===========================================================================
# 7 vector bus
# ===========================================================================

class VectorPipe:

    def __init__(self):
        self.stages = [0, 0]

    @property
    def output(self):
        return self.stages[1]

    def cycle(self, vec_in):
        self.stages = [vec_in, self.stages[0]]


# ===========================================================================
# 9 AHB transfers as the core sees them
# ===========================================================================

class Transfer:
    __slots__ = ("address", "write", "data", "size", "space", "waited", "response", "rdata")

    def __init__(self, address, write, data, size):
        self.address = address
        self.write = write
        self.data = data
        self.size = size
        self.space = None
        self.waited = 0
        self.response = None
        self.rdata = 0

    def finish(self, response, rdata=0):
        self.response = response
        self.rdata = rdata


def decode(address):
    if address <= 0x08FF:
        return "register"
    if 0x4000 <= address <= 0x5FFF:
        return "bank"
    if 0x8000 <= address <= 0x9FFF:
        return "grid"
    return "unmapped"


def bank_address(bank, word):
    return 0x4000 | (bank << 11) | (word << 2)


def grid_address(channel, word):
    return 0x8000 | (channel << 10) | (word << 2)


# ===========================================================================
# 8 core: reset, clearing and the cycle
# ===========================================================================

class Core:

    def __init__(self):
        self.grids = [Grid(channel) for channel in range(CHANNELS)]
        self.banks = [Bank(index) for index in range(BANKS)]
        self.reset()

    def reset(self):
        """8.1 state while in reset. The next step is the first cycle out of it."""
        grid_memories = [grid.mem for grid in self.grids]
        bank_memories = [bank.mem for bank in self.banks]
        self.registers = RegisterFile()
        self.grids = [Grid(channel) for channel in range(CHANNELS)]
        self.queues = [MergeQueue() for _ in range(2 * CHANNELS)]
        self.banks = [Bank(index) for index in range(BANKS)]
        for grid, memory in zip(self.grids, grid_memories):
            grid.mem = memory
        for bank, memory in zip(self.banks, bank_memories):
            bank.mem = memory
        self.samples = SamplePath()
        self.requests = DelayLine(6)
        self.vector = VectorPipe()
        self.history = deque(maxlen=16)
        self.clear_index = 0
        self.transfer = None
        self.cycle = 0
        self.events = Counter()
        self.request_log = []
        self.last_pop = {}

    @property
    def clearing(self):
        return self.clear_index is not None

    def power_on(self):
        while self.clearing:
            self.step(IDLE)

    def flush(self):
        """8.2 traffic in flight is discarded in every clearing cycle"""
        self.samples.flush()
        self.requests.flush()
        for queue in self.queues:
            queue.entries = []
        for bank in self.banks:
            bank.flush()

    def paired(self):
        """4.1 context presented EDGE_DELAY + 1 cycles ago and its applied trims"""
        if len(self.history) < EDGE_DELAY + 2:
            return None
        context = self.history[-(EDGE_DELAY + 2)]
        driven = self.history[-(EDGE_DELAY + 2) + 3]
        result = Presented(context.ctx, driven.trims)
        result.valid = context.valid
        return result

    def step(self, inputs):
        cycle = self.cycle
        clearing = self.clearing
        registers = self.registers
        events = self.events

        # 2 port values in this cycle
        outputs = Outputs(self.vector.output,
                          [grid.trim & 0xFF for grid in self.grids],
                          [grid.trim >> 8 for grid in self.grids])

        # 4.1 context history
        if self.history:
            self.history[-1].valid = not clearing
        self.history.append(Presented(list(inputs.ctx), [grid.trim for grid in self.grids]))

        if clearing:
            self.flush()

        # 9 transfer decode
        transfer = self.transfer
        bank_read = None
        access = [None] * CHANNELS
        if transfer is not None and transfer.response is None:
            if transfer.space is None:
                self.decode(transfer, clearing)
                if transfer.space == "bank":
                    word = (transfer.address >> 2) & 0x1FF
                    bank_read = ((transfer.address >> 11) & 3, Operation("read", word))
            if transfer.space == "grid":
                channel = (transfer.address >> 10) & 7
                access[channel] = GridAccess(transfer.write, (transfer.address >> 2) & 0xFF,
                                             transfer.data)

        # 4 sample path
        counts, records = self.samples.cycle(inputs, self.paired(), registers, clearing, events)
        for channel, index, accepted in counts or ():
            registers.count(channel_address(channel, ACCEPT if accepted else REJECT, index))

        # 6.1 B0
        popping = [False] * (2 * CHANNELS)
        taken = [None] * BANKS
        for bank in self.banks:
            if clearing:
                continue
            if bank_read is not None and bank_read[0] == bank.index:
                taken[bank.index] = bank_read[1]
                continue
            if self.starved(bank.index):
                events["bank.starved"] += 1
                continue
            op = bank.select(self.queues, cycle, events)
            if op is not None:
                popping[QUEUES_PER_BANK * bank.index + op.slot] = True
                taken[bank.index] = op
                events["bank.pop"] += 1
                if self.last_pop.get(bank.index) == (cycle - 1, op.channel, RISE) and op.polarity == FALL:
                    events["bank.rise_fall_back_to_back"] += 1
                self.last_pop[bank.index] = (cycle, op.channel, op.polarity)

        # 5 merge queues
        for index, queue in enumerate(self.queues):
            record = records[index] if records else None
            dropped = queue.update(record, popping[index], events)
            if dropped:
                channel, polarity = divmod(index, 2)
                registers.count(channel_address(channel, DROP_FALL if polarity else DROP_RISE), dropped)

        # 6.1 B1 to B4, 6.2 trigger
        triggered = []
        for bank in self.banks:
            request, committed, discarded, response = bank.advance(taken[bank.index],
                                                                   registers.gain, events)
            if request is not None:
                triggered.append(request)
            if committed:
                registers.count(commits_address(bank.index))
            if discarded:
                registers.count(discard_address(bank.index), discarded)
            if response is not None:
                transfer.finish(OKAY, response)

        # 6.2 requests enter the write buffers at the end of t+6
        arriving = [None] * CHANNELS
        for channel, polarity, ctx, value in self.requests.take() or ():
            arriving[channel] = (polarity, ctx, value)
            registers.count(channel_address(channel, UPDATES))
            self.request_log.append((cycle, channel, polarity, ctx, value))
        self.requests.put(triggered)

        # 3, 6.3 grids
        for grid in self.grids:
            made = grid.cycle(cycle, inputs.ctx[grid.channel], self.clear_index,
                              arriving[grid.channel], access[grid.channel], events)
            if access[grid.channel] is not None:
                if made is None:
                    transfer.waited += 1
                else:
                    transfer.finish(OKAY, made)

        # 7 vector bus
        self.vector.cycle(inputs.vec)

        # 10 counters, then register access (a write clears after the count)
        register_access = (transfer is not None and transfer.space == "register"
                           and transfer.response is None)
        if register_access and not transfer.write:
            transfer.finish(OKAY, registers.read(transfer.address, clearing))
        registers.count(CYCLES)
        registers.commit_counts()
        start_clear = False
        if register_access and transfer.write:
            start_clear = registers.write(transfer.address, transfer.data)
            transfer.finish(OKAY)

        # 8.2 clearing
        if clearing:
            for bank in self.banks:
                bank.mem[self.clear_index] = 0
            self.clear_index += 1
            if self.clear_index == CLEAR_CYCLES:
                self.clear_index = None
        elif start_clear:
            self.clear_index = 0

        self.cycle += 1
        return outputs

    def starved(self, bank):
        """6.4 a grid access of the pair that has waited 16 cycles stops pops"""
        transfer = self.transfer
        if transfer is None or transfer.response is not None or transfer.space != "grid":
            return False
        channel = (transfer.address >> 10) & 7
        return channel // 2 == bank and transfer.waited >= STARVE_LIMIT

    def decode(self, transfer, clearing):
        """9.1 responses that need no access."""
        transfer.space = decode(transfer.address)
        if transfer.size != 2 or transfer.address & 3:
            transfer.finish(ERROR)
        elif transfer.space == "bank" and transfer.write:
            transfer.finish(ERROR)
        elif transfer.space in ("bank", "grid") and clearing:
            transfer.finish(ERROR)
        elif transfer.space == "unmapped":
            transfer.finish(OKAY, 0)
        if transfer.response is not None:
            transfer.space = "done"

    # AHB access
    def post(self, address, write=False, data=0, size=2):
        assert self.transfer is None or self.transfer.response is not None
        self.transfer = Transfer(address, write, data, size)
        return self.transfer

    def access(self, address, write=False, data=0, size=2, limit=1000):
        """Post a transfer and run idle cycles until the core answers it."""
        transfer = self.post(address, write, data, size)
        for _ in range(limit):
            if transfer.response is not None:
                break
            self.step(IDLE)
        assert transfer.response is not None, "transfer to %04X not answered" % address
        self.transfer = None
        return transfer.response, transfer.rdata

    def write(self, address, data):
        response, _ = self.access(address, True, data)
        return response

    def read(self, address):
        response, data = self.access(address)
        assert response == OKAY, "read of %04X: %s" % (address, response)
        return data
