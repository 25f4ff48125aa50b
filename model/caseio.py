# ===========================================================================
# caseio.py         case file lines for the testbench
# ===========================================================================

from ecs import CHANNELS, LANES, Inputs, Outputs

EDGES = CHANNELS * LANES
TIME_BITS = 13
INPUT_DIGITS = 544
OUTPUT_DIGITS = 112


def _join(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * index)
    return word


def _split(word, width, count):
    mask = (1 << width) - 1
    return [(word >> (width * index)) & mask for index in range(count)]


def pack_inputs(inputs):
    """{vec_in, ch_ctx, ch_edge_valid, ch_edge_pol, ch_edge_meas, ch_edge_prog}"""
    word = inputs.vec
    word = (word << 64) | _join(inputs.ctx, 8)
    word = (word << 64) | _join(inputs.valid, 1)
    word = (word << 64) | _join(inputs.pol, 1)
    word = (word << (EDGES * TIME_BITS)) | _join(inputs.meas, TIME_BITS)
    word = (word << (EDGES * TIME_BITS)) | _join(inputs.prog, TIME_BITS)
    return format(word, "0%dx" % INPUT_DIGITS)


def unpack_inputs(line):
    word = int(line, 16)
    prog = _split(word, TIME_BITS, EDGES)
    word >>= EDGES * TIME_BITS
    meas = _split(word, TIME_BITS, EDGES)
    word >>= EDGES * TIME_BITS
    pol = _split(word, 1, EDGES)
    word >>= 64
    valid = _split(word, 1, EDGES)
    word >>= 64
    ctx = _split(word, 8, CHANNELS)
    word >>= 64
    return Inputs(ctx, valid, pol, meas, prog, word)


def pack_outputs(outputs):
    """{vec_out, ch_trim_rise, ch_trim_fall}"""
    word = outputs.vec
    word = (word << 64) | _join(outputs.rise, 8)
    word = (word << 64) | _join(outputs.fall, 8)
    return format(word, "0%dx" % OUTPUT_DIGITS)


def unpack_outputs(line):
    word = int(line, 16)
    fall = _split(word, 8, CHANNELS)
    rise = _split(word >> 64, 8, CHANNELS)
    return Outputs(word >> 128, rise, fall)
