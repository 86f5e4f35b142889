import math
import sys

SYNC = 0xB7E5
MAX_WORDS = 256
TILE_WIDTH = 64
TILE_HEIGHT = 16

RING_WINDOW = 0x4000

ID_VALUE = 0x52564401
OFFSET_ID = 0x000
OFFSET_CTRL = 0x004
OFFSET_GEOMETRY = 0x008
OFFSET_BAYER = 0x00C
OFFSET_STATUS = 0x010
OFFSET_TILES = 0x014
OFFSET_FRAMES = 0x018
OFFSET_DROPPED = 0x01C
OFFSET_EMPTY = 0x020
OFFSET_QMAT0 = 0x100
OFFSET_QMAT1 = 0x140

ERR_SYNC = 8
ERR_LENGTH = 9
ERR_TLAST = 10
ERR_POSITION = 11
ERR_PAST63 = 12
ERR_PAST_END = 13

GEOMETRY_RESET = 0x010D007F
QMAT_RESET = 0x01010101

CMD_BEAT = 0
CMD_WRITE = 1
CMD_READ = 2
CMD_WAIT = 3


class ModelError(Exception):
    pass


def make_zigzag():
    order = []
    for diagonal in range(15):
        cells = [(u, diagonal - u) for u in range(8) if 0 <= diagonal - u < 8]
        # even diagonals run up and to the right, odd ones down and to the left
        if diagonal % 2 == 0:
            cells.reverse()
        order.extend(u * 8 + v for u, v in cells)
    return order


ZIGZAG = make_zigzag()


def round_half_away(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


def make_idct_constants():
    table = []
    for k in range(8):
        scale = math.sqrt(1.0 / 8.0) if k == 0 else 0.5
        table.append([round_half_away(4096.0 * scale * math.cos((2 * n + 1) * k * math.pi / 16.0))
                      for n in range(8)])
    return table


IDCT_C = make_idct_constants()


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def parse_header(word):
    return {
        "sync": word & 0xFFFF,
        "sof": (word >> 16) & 1,
        "qshift": (word >> 17) & 7,
        "length": (word >> 20) & 0x1FF,
        "col": (word >> 32) & 0x7F,
        "row": (word >> 40) & 0x3FF,
    }


def make_header(sof, qshift, length, col, row, sync=SYNC):
    return ((sync & 0xFFFF) | ((sof & 1) << 16) | ((qshift & 7) << 17) | ((length & 0x1FF) << 20)
            | ((col & 0x7F) << 32) | ((row & 0x3FF) << 40))


def symbol_length(h):
    if h == 0:
        return 4
    if h <= 10:
        return 5 + h
    return {11: 14, 12: 18, 13: 26, 14: 48, 15: 42}[h]


class BitReader:
    def __init__(self, words):
        self.value = 0
        for word in words:
            self.value = (self.value << 64) | (word & 0xFFFFFFFFFFFFFFFF)
        self.size = 64 * len(words)
        self.position = 0

    def remaining(self):
        return self.size - self.position

    def peek(self, bits, offset=0):
        start = self.position + offset
        shift = self.size - start - bits
        return (self.value >> shift) & ((1 << bits) - 1)


# kind is eob, coef, or end for a symbol that runs past the payload
def read_symbol(reader):
    if reader.remaining() < 4:
        return ("end", 0, 0)
    h = reader.peek(4)
    length = symbol_length(h)
    if length > reader.remaining():
        return ("end", 0, 0)
    fields = reader.peek(length - 4, 4) if length > 4 else 0
    reader.position += length
    if h == 0:
        return ("eob", 0, 0)
    if h <= 10:
        return ("coef", 0, signed(fields, h + 1))
    if h == 11:
        return ("coef", fields >> 4, signed(fields, 4))
    if h == 12:
        return ("coef", fields >> 8, signed(fields, 8))
    if h == 13:
        return ("coef", fields >> 16, signed(fields, 16))
    if h == 14:
        return ("coef", fields >> 38, signed(fields >> 22, 16))
    return ("coef", fields >> 32, sat16(signed(fields, 32)))


def plane_is_green(plane, phase):
    px = phase & 1
    py = phase >> 1
    return ((plane & 1) ^ (plane >> 1) ^ px ^ py) == 1


def dequantize(level, entry, qshift):
    return sat16((sat16(level) * entry) << qshift)


def decode_symbols(words, qshift, matrices, phase):
    blocks = [[0] * 64 for _ in range(16)]
    if not words:
        return blocks, None
    reader = BitReader(words)
    for k in range(16):
        matrix = matrices[0] if plane_is_green(k >> 2, phase) else matrices[1]
        p = 0
        while p < 64:
            kind, run, level = read_symbol(reader)
            if kind == "end":
                return blocks, ERR_PAST_END
            if kind == "eob":
                break
            if p + run > 63:
                return blocks, ERR_PAST63
            p += run
            blocks[k][ZIGZAG[p]] = dequantize(level, matrix[p], qshift)
            p += 1
    return blocks, None


def idct_block(coefficients):
    columns = [[0] * 8 for _ in range(8)]
    for v in range(8):
        for n in range(8):
            total = sum(IDCT_C[u][n] * coefficients[u * 8 + v] for u in range(8))
            columns[n][v] = (total + 256) >> 9
    samples = [[0] * 8 for _ in range(8)]
    for n in range(8):
        for m in range(8):
            total = sum(IDCT_C[v][m] * columns[n][v] for v in range(8))
            samples[n][m] = max(0, min(65535, (total + 1024) >> 11))
    return samples


def assemble_tile(blocks):
    tile = [[0] * TILE_WIDTH for _ in range(TILE_HEIGHT)]
    for k in range(16):
        plane = k >> 2
        block = k & 3
        samples = idct_block(blocks[k])
        for r in range(8):
            y = 2 * r + (plane >> 1)
            for c in range(8):
                x = 2 * (8 * block + c) + (plane & 1)
                tile[y][x] = samples[r][c]
    return tile


def decode_tile(words, qshift, matrices, phase):
    blocks, error = decode_symbols(words, qshift, matrices, phase)
    return assemble_tile(blocks), error


def empty_tile():
    return [[0] * TILE_WIDTH for _ in range(TILE_HEIGHT)]


def mirror(value, size):
    if value < 0:
        return -value
    if value >= size:
        return 2 * size - 2 - value
    return value


def to_10bit(value):
    return min(1023, (value + 32) >> 6)


# sample(x, y) must mirror at the frame edges
def demosaic_pixel(sample, x, y, phase):
    cx = (x + (phase & 1)) & 1
    cy = (y + (phase >> 1)) & 1
    v = sample(x, y)
    if cx == cy:
        cross = (sample(x, y - 1) + sample(x, y + 1) + sample(x - 1, y) + sample(x + 1, y) + 2) >> 2
        diagonal = (sample(x - 1, y - 1) + sample(x + 1, y - 1) + sample(x - 1, y + 1)
                    + sample(x + 1, y + 1) + 2) >> 2
        if cx == 0:
            red, green, blue = v, cross, diagonal
        else:
            red, green, blue = diagonal, cross, v
    else:
        horizontal = (sample(x - 1, y) + sample(x + 1, y) + 1) >> 1
        vertical = (sample(x, y - 1) + sample(x, y + 1) + 1) >> 1
        if cy == 0:
            red, green, blue = horizontal, v, vertical
        else:
            red, green, blue = vertical, v, horizontal
    return (to_10bit(red) << 20) | (to_10bit(green) << 10) | to_10bit(blue)


def output_rows(r, rows):
    top = TILE_HEIGHT * r
    if rows == 1:
        return list(range(top, top + 16))
    if r == 0:
        return list(range(top, top + 15))
    middle = [top - 1] + list(range(top, top + 15))
    if r == rows - 1:
        return middle + [top + 15]
    return middle


def output_tile(tiles, c, r, cols, rows, phase):
    width = TILE_WIDTH * cols
    height = TILE_HEIGHT * rows

    def sample(x, y):
        x = mirror(x, width)
        y = mirror(y, height)
        return tiles[(x >> 6, y >> 4)][y & 15][x & 63]

    beats = []
    for y in output_rows(r, rows):
        for segment in range(16):
            data = 0
            for i in range(4):
                x = TILE_WIDTH * c + 4 * segment + i
                data |= demosaic_pixel(sample, x, y, phase) << (32 * i)
            beats.append([data, 0, 0])
    beats[-1][1] = 1
    if c == 0 and r == 0:
        beats[0][2] = 1
    return [tuple(beat) for beat in beats]


def geometry_fields(value):
    cols_m1 = value & 0x7F
    rows_m1 = (value >> 16) & 0x3FF
    if rows_m1 == 1023:
        rows_m1 = 1022
    return cols_m1, rows_m1


class RegisterSet:
    def __init__(self):
        self.geometry = GEOMETRY_RESET
        self.bayer = 0
        self.qmat = [[QMAT_RESET] * 16, [QMAT_RESET] * 16]

    def copy(self):
        other = RegisterSet()
        other.geometry = self.geometry
        other.bayer = self.bayer
        other.qmat = [list(self.qmat[0]), list(self.qmat[1])]
        return other

    def cols(self):
        return geometry_fields(self.geometry)[0] + 1

    def rows(self):
        return geometry_fields(self.geometry)[1] + 1

    def matrices(self):
        return [[(words[p // 4] >> (8 * (p % 4))) & 0xFF for p in range(64)] for words in self.qmat]


class Frame:
    def __init__(self, settings):
        self.settings = settings
        self.cols = settings.cols()
        self.rows = settings.rows()
        self.tiles = {}
        self.dispatched = 0
        self.emitted = 0

    def size(self):
        return self.cols * self.rows


class Model:
    def __init__(self, strict=True):
        self.strict = strict
        self.shadow = RegisterSet()
        self.active = self.shadow.copy()
        self.pending = None
        self.block_busy = False
        self.first_drop = True
        self.hunting = True
        self.frame = None
        self.position = 0
        self.counters = {"tiles": 0, "frames": 0, "dropped": 0, "empty": 0}
        self.errors = 0
        self.beats = []
        self.packet = []
        self.dropping = False
        self.reads = []
        self.tile_log = []

    # register ring

    def between_frames(self):
        return self.hunting or self.position == 0

    def load(self):
        self.active = self.pending
        self.pending = None
        self.block_busy = False
        self.errors = 0
        for name in self.counters:
            self.counters[name] = 0

    def settle_commit(self, reason):
        # a write during a transfer comes back with ack clear and is retried, so the stream waits
        # for the load. that can only end if the dispatcher is already between frames.
        if self.pending is None:
            return
        if not self.between_frames():
            raise ModelError("%s while a commit waits for the end of a frame: the bench would stall" % reason)
        self.load()

    def ring_write(self, address, value):
        # inside a packet that the dispatcher drops, with the block empty, a commit loads at once
        if self.packet and not (self.dropping and self.pending is None and not self.block_busy):
            raise ModelError("ring write inside a packet, other than a dropped one with the block empty")
        if (address >> 12) != (RING_WINDOW >> 12):
            return
        offset = address & 0xFFC
        self.settle_commit("ring write")
        if offset == OFFSET_CTRL:
            if value & 1:
                self.pending = self.shadow.copy()
                if self.between_frames() and not self.block_busy:
                    self.load()
        elif offset == OFFSET_GEOMETRY:
            cols_m1, rows_m1 = geometry_fields(value)
            self.shadow.geometry = (rows_m1 << 16) | cols_m1
        elif offset == OFFSET_BAYER:
            self.shadow.bayer = value & 3
        elif OFFSET_QMAT0 <= offset < OFFSET_QMAT1 + 0x40:
            index = (offset - OFFSET_QMAT0) >> 2
            self.shadow.qmat[index >> 4][index & 15] = value & 0xFFFFFFFF

    def status(self):
        idle = 0 if self.block_busy else 1
        pending = 1 if self.pending is not None else 0
        return idle | (pending << 1) | (self.errors << 8)

    def ring_read(self, address):
        if (address >> 12) != (RING_WINDOW >> 12):
            return None
        offset = address & 0xFFC
        if offset == OFFSET_ID:
            return ID_VALUE
        if offset == OFFSET_CTRL:
            return 1 if self.pending is not None else 0
        if offset == OFFSET_GEOMETRY:
            return self.shadow.geometry
        if offset == OFFSET_BAYER:
            return self.shadow.bayer
        if offset == OFFSET_STATUS:
            return self.status()
        names = {OFFSET_TILES: "tiles", OFFSET_FRAMES: "frames", OFFSET_DROPPED: "dropped",
                 OFFSET_EMPTY: "empty"}
        if offset in names:
            return self.counters[names[offset]] & 0xFFFF
        if OFFSET_QMAT0 <= offset < OFFSET_QMAT1 + 0x40:
            index = (offset - OFFSET_QMAT0) >> 2
            return self.shadow.qmat[index >> 4][index & 15]
        return 0

    def wait_output(self):
        if self.packet:
            raise ModelError("wait inside a packet")
        if self.frame is not None and self.frame.emitted < self.frame.dispatched:
            raise ModelError("wait with tiles that cannot leave before the next tile of their row")
        self.block_busy = False
        if self.pending is not None and self.between_frames():
            self.load()

    # dispatcher

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & 0xFFFF

    def flag(self, error):
        self.errors |= 1 << (error - 8)

    def drop(self):
        if self.pending is not None and self.strict:
            raise ModelError("packet dropped while a commit waits for the block to drain (order depends on timing)")
        self.count("dropped")

    def stream_beat(self, data, last):
        self.packet.append(data & 0xFFFFFFFFFFFFFFFF)
        if len(self.packet) == 1:
            self.dropping = self.drop_at_header(self.packet[0])
        if last:
            packet = self.packet
            self.packet = []
            if self.dropping:
                self.dropping = False
                return
            self.dispatch_packet(packet[0], packet[1:])

    # the dispatcher counts a drop when it takes the header
    def drop_at_header(self, header_word):
        if self.first_drop:
            self.first_drop = False
            self.drop()
            return True
        header = parse_header(header_word)
        good_sync = header["sync"] == SYNC
        if not self.between_frames():
            return False
        if not good_sync:
            self.flag(ERR_SYNC)
        if not good_sync or not header["sof"]:
            self.hunting = True
            self.drop()
            return True
        return False

    def dispatch_packet(self, header_word, payload):
        header = parse_header(header_word)
        good_sync = header["sync"] == SYNC

        if self.between_frames():
            self.start_frame()
            self.decode_packet(header, payload)
            return

        if not good_sync:
            self.flag(ERR_SYNC)
            self.insert_empty()
            return
        if header["sof"]:
            while self.position != 0:
                self.insert_empty()
            self.start_frame()
        self.decode_packet(header, payload)

    def start_frame(self):
        if self.pending is not None:
            self.load()
        self.hunting = False
        self.position = 0
        self.frame = Frame(self.active)
        self.count("frames")

    def decode_packet(self, header, payload):
        frame = self.frame
        length = header["length"]
        if length > MAX_WORDS:
            self.flag(ERR_LENGTH)
        if len(payload) != length:
            self.flag(ERR_TLAST)
        col = self.position % frame.cols
        row = self.position // frame.cols
        if header["col"] != col or header["row"] != row:
            self.flag(ERR_POSITION)
        words = payload[:min(length, MAX_WORDS)]
        settings = frame.settings
        tile, error = decode_tile(words, header["qshift"], settings.matrices(), settings.bayer)
        if error is not None:
            self.flag(error)
        self.tile_log.append({"col": col, "row": row, "words": len(words), "error": error, "empty": False})
        self.place_tile(tile)

    def insert_empty(self):
        frame = self.frame
        self.count("empty")
        self.tile_log.append({"col": self.position % frame.cols, "row": self.position // frame.cols,
                              "words": 0, "error": None, "empty": True})
        self.place_tile(empty_tile())

    def place_tile(self, tile):
        frame = self.frame
        frame.tiles[(self.position % frame.cols, self.position // frame.cols)] = tile
        frame.dispatched += 1
        self.block_busy = True
        self.position += 1
        if self.position == frame.size():
            self.position = 0
        self.emit_ready()

    # demosaic

    def emit_ready(self):
        frame = self.frame
        while frame.emitted < frame.dispatched:
            c = frame.emitted % frame.cols
            r = frame.emitted // frame.cols
            if c != frame.cols - 1 and frame.emitted + 1 >= frame.dispatched:
                break
            self.beats.extend(output_tile(frame.tiles, c, r, frame.cols, frame.rows, frame.settings.bayer))
            frame.emitted += 1
            self.count("tiles")

    # resets

    def core_reset(self):
        # tiles in flight are lost, and the reload serves any pending commit as well
        self.active = self.shadow.copy()
        self.pending = None
        self.block_busy = False
        self.first_drop = True
        self.hunting = True
        self.frame = None
        self.position = 0
        self.packet = []
        self.dropping = False
        self.errors = 0
        for name in self.counters:
            self.counters[name] = 0

    def ring_reset(self):
        # a pending commit already holds its own copy of the shadow set
        self.shadow = RegisterSet()

    # steps

    def step(self, cmd, tlast, data):
        if cmd == CMD_BEAT:
            self.stream_beat(data, tlast)
        elif cmd == CMD_WRITE:
            self.ring_write((data >> 32) & 0xFFFF, data & 0xFFFFFFFF)
        elif cmd == CMD_READ:
            value = self.ring_read((data >> 32) & 0xFFFF)
            self.reads.append(value)
            return value
        elif cmd == CMD_WAIT:
            self.wait_output()
            return len(self.beats)
        else:
            raise ModelError("unknown command %d" % cmd)
        return None

    def drained_registers(self):
        return {name: self.ring_read(RING_WINDOW + offset) for name, offset in
                (("STATUS", OFFSET_STATUS), ("TILES", OFFSET_TILES), ("FRAMES", OFFSET_FRAMES),
                 ("DROPPED", OFFSET_DROPPED), ("EMPTY", OFFSET_EMPTY), ("CTRL", OFFSET_CTRL))}


def run(steps, strict=True):
    model = Model(strict)
    for cmd, tlast, data in steps:
        model.step(cmd, tlast, data)
    if model.packet:
        raise ModelError("stimulus ends inside a packet")
    model.wait_output()
    return model.beats, model.drained_registers()


def read_hex(path):
    steps = []
    with open(path) as lines:
        for line in lines:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            value = int(line, 16)
            steps.append((value >> 68, (value >> 64) & 1, value & 0xFFFFFFFFFFFFFFFF))
    return steps


def main(arguments):
    if not arguments or arguments[0].startswith("-"):
        print("usage: rvd_model.py STIM_HEX [EXPECT_OUT]")
        return 2
    model = Model()
    mismatches = 0
    for index, (cmd, tlast, data) in enumerate(read_hex(arguments[0])):
        value = model.step(cmd, tlast, data)
        if cmd == CMD_READ and value != data & 0xFFFFFFFF:
            mismatches += 1
            print("step %d: read of 0x%04x gives 0x%08x, the stimulus expects 0x%08x"
                  % (index, (data >> 32) & 0xFFFF, value, data & 0xFFFFFFFF))
    model.wait_output()
    if len(arguments) > 1:
        with open(arguments[1], "w") as expect:
            for data, last, user in model.beats:
                expect.write("%x%032x\n" % ((user << 1) | last, data))
    print("output beats %d" % len(model.beats))
    for name, value in model.drained_registers().items():
        print("%-8s 0x%08x" % (name, value))
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
