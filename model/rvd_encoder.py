import math

from rvd_model import SYNC, ZIGZAG, make_header, plane_is_green, symbol_length

DCT_BASIS = [[(math.sqrt(1.0 / 8.0) if k == 0 else 0.5) * math.cos((2 * n + 1) * k * math.pi / 16.0)
              for n in range(8)] for k in range(8)]

LENGTH_TO_H = {4: 0, 14: 11, 18: 12, 26: 13, 48: 14, 42: 15}
LENGTH_TO_H.update({5 + h: h for h in range(1, 11)})


# orthonormal, so the decoded photosites are 16 times these samples
def forward_dct(samples):
    rows = [[sum(DCT_BASIS[v][m] * samples[n][m] for m in range(8)) for v in range(8)] for n in range(8)]
    return [sum(DCT_BASIS[u][n] * rows[n][v] for n in range(8)) for u in range(8) for v in range(8)]


def tile_blocks(tile):
    blocks = []
    for k in range(16):
        plane = k >> 2
        block = k & 3
        blocks.append([[tile[2 * r + (plane >> 1)][2 * (8 * block + c) + (plane & 1)] for c in range(8)]
                       for r in range(8)])
    return blocks


def quantize_block(samples, matrix, qshift):
    coefficients = forward_dct(samples)
    levels = []
    for p in range(64):
        step = matrix[p] << qshift
        if step == 0:
            levels.append(0)
            continue
        value = coefficients[ZIGZAG[p]] / step
        level = int(math.floor(abs(value) + 0.5))
        levels.append(max(-32768, min(32767, level if value >= 0 else -level)))
    return levels


def tile_levels(tile, qshift, matrices, phase):
    result = []
    for k, samples in enumerate(tile_blocks(tile)):
        matrix = matrices[0] if plane_is_green(k >> 2, phase) else matrices[1]
        result.append(quantize_block(samples, matrix, qshift))
    return result


def fits(level, bits):
    return -(1 << (bits - 1)) <= level < (1 << (bits - 1))


def natural_h(run, level):
    if run == 0:
        for h in range(1, 11):
            if fits(level, h + 1):
                return h
    if fits(level, 4):
        return 11
    if fits(level, 8):
        return 12
    if fits(level, 16):
        return 13
    return 15


def usable(h, run, level):
    if h == 0:
        return False
    if h <= 10:
        return run == 0 and fits(level, h + 1)
    return fits(level, {11: 4, 12: 8, 13: 16, 14: 16, 15: 32}[h])


# force(index) may choose the h of each coefficient symbol
def block_symbols(levels, every_coefficient=False, force=None):
    symbols = []
    last = 63 if every_coefficient else max([p for p in range(64) if levels[p] != 0], default=-1)
    run = 0
    for p in range(last + 1):
        if levels[p] == 0 and not every_coefficient:
            run += 1
            continue
        h = natural_h(run, levels[p])
        if force is not None:
            wanted = force(len(symbols))
            if wanted is not None and usable(wanted, run, levels[p]):
                h = wanted
        symbols.append((h, run, levels[p]))
        run = 0
    if last < 63:
        symbols.append((0, 0, 0))
    return symbols


def symbol_bits(symbol, extension=0):
    h, run, level = symbol
    length = symbol_length(h)
    if h == 0:
        fields = 0
    elif h <= 10:
        fields = level & ((1 << (h + 1)) - 1)
    elif h == 11:
        fields = (run << 4) | (level & 0xF)
    elif h == 12:
        fields = (run << 8) | (level & 0xFF)
    elif h == 13:
        fields = (run << 16) | (level & 0xFFFF)
    elif h == 14:
        fields = (run << 38) | ((level & 0xFFFF) << 22) | (extension & 0x3FFFFF)
    else:
        fields = (run << 32) | (level & 0xFFFFFFFF)
    return (h << (length - 4)) | fields, length


def pack_symbols(symbols, extension=0x2AAAAA):
    value = 0
    size = 0
    for symbol in symbols:
        bits, length = symbol_bits(symbol, extension)
        value = (value << length) | bits
        size += length
    words = (size + 63) // 64
    value <<= 64 * words - size
    return [(value >> (64 * (words - 1 - i))) & 0xFFFFFFFFFFFFFFFF for i in range(words)]


def encode_tile(tile, qshift, matrices, phase, every_coefficient=False, force=None):
    symbols = []
    for levels in tile_levels(tile, qshift, matrices, phase):
        symbols.extend(block_symbols(levels, every_coefficient, force))
    return pack_symbols(symbols)


def force_lengths(lengths):
    return lambda index: LENGTH_TO_H[lengths[index % len(lengths)]]


def past63_symbols():
    return [(1, 0, 1), (11, 63, 1)]


def packet_beats(payload, sof, qshift, col, row, sync=SYNC, length=None, extra_words=0,
                 missing_words=0, filler=0x0123456789ABCDEF):
    words = list(payload) + [filler] * extra_words
    if missing_words:
        words = words[:len(words) - missing_words]
    header = make_header(sof, qshift, len(payload) if length is None else length, col, row, sync)
    beats = [(header, 0)] + [(word, 0) for word in words]
    beats[-1] = (beats[-1][0], 1)
    return beats


ERRORS = ("bad_sync", "length_over", "tlast_early", "tlast_late", "position", "past63", "past_end", "no_sof")


def error_packet(symbols, error, qshift, col, row, sof=None):
    if sof is None:
        sof = 1 if (col, row) == (0, 0) else 0
    if error == "past63":
        # the fault goes into the second block, after the first block's end
        first_end = next(index for index, symbol in enumerate(symbols) if symbol[0] == 0)
        symbols = symbols[:first_end + 1] + past63_symbols() + symbols[first_end + 1:]
    payload = pack_symbols(symbols)
    if error == "bad_sync":
        return packet_beats(payload, sof, qshift, col, row, sync=SYNC ^ 0x8421)
    if error == "length_over":
        return packet_beats(payload + [0] * (260 - len(payload)), sof, qshift, col, row)
    if error == "tlast_early":
        return packet_beats(payload, sof, qshift, col, row, length=len(payload) + 9)
    if error == "tlast_late":
        return packet_beats(payload, sof, qshift, col, row, extra_words=5)
    if error == "position":
        return packet_beats(payload, sof, qshift, col, (row + 3) & 0x3FF)
    if error == "past_end":
        return packet_beats(payload[:max(1, len(payload) // 2)], sof, qshift, col, row)
    if error == "no_sof":
        return packet_beats(payload, 0, qshift, col, row)
    if error is None or error == "past63":
        return packet_beats(payload, sof, qshift, col, row)
    raise ValueError("unknown error %s" % error)
