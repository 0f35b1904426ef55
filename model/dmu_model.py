# Demura reference model

import numpy as np

PLANES = 4
COLUMNS = 41
WIDTH = 320
ROW_WORDS = COLUMNS * PLANES
MAX_LINES = 2800
STRIPES = 4
CHANNEL_SHIFTS = (20, 10, 0)

TYPE_CONFIG = 1
TYPE_NODE_ROW = 2

ADDR_CTRL = 0x00
ADDR_LINES = 0x01
ADDR_PLANE_LEVEL = 0x02
ADDR_CURVE = 0x10
ADDR_XTALK = 0x50


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def unpack_rgb(word):
    return tuple((word >> shift) & 0x3FF for shift in CHANNEL_SHIFTS)


def pack_rgb(red, green, blue):
    return (red & 0x3FF) << 20 | (green & 0x3FF) << 10 | (blue & 0x3FF)


class Config:
    def __init__(self):
        self.ctrl = 0
        self.lines = MAX_LINES
        self.plane_level = [0, 21, 42, 63]
        self.curve = [0] * 64
        self.xtalk = [[0] * 8 for _ in range(3)]

    def write(self, address, value):
        # Any address without a register and any LINES value outside the
        # frame range leaves the configuration unchanged.
        if address == ADDR_CTRL:
            self.ctrl = value & 1
        elif address == ADDR_LINES:
            if 16 <= value <= MAX_LINES:
                self.lines = value
        elif ADDR_PLANE_LEVEL <= address < ADDR_PLANE_LEVEL + PLANES:
            self.plane_level[address - ADDR_PLANE_LEVEL] = value & 0x3F
        elif ADDR_CURVE <= address < ADDR_CURVE + 64:
            self.curve[address - ADDR_CURVE] = value & 0xFF
        elif ADDR_XTALK <= address < ADDR_XTALK + 24:
            channel, band = divmod(address - ADDR_XTALK, 8)
            self.xtalk[channel][band] = value & 0xFFFF

    def copy(self):
        other = Config()
        other.ctrl = self.ctrl
        other.lines = self.lines
        other.plane_level = list(self.plane_level)
        other.curve = list(self.curve)
        other.xtalk = [list(bands) for bands in self.xtalk]
        return other


# Datapath steps

def plane_bracket(levels, gray_index):
    count = sum(1 for level in levels if gray_index >= level)
    if count == 0:
        return 0, 0
    if count == len(levels):
        return len(levels) - 1, len(levels) - 1
    return count - 1, count


def node_offset(rows, row, column, plane, channel):
    word = rows[row][column * PLANES + plane]
    return signed(word >> CHANNEL_SHIFTS[channel], 10)


def interpolate(rows, x, y, channel, plane):
    column, fx = x >> 3, x & 7
    block, fy = y >> 3, y & 7

    def horizontal(row):
        left = node_offset(rows, row, column, plane, channel)
        right = node_offset(rows, row, column + 1, plane, channel)
        return left * (8 - fx) + right * fx

    value = horizontal(block) * (8 - fy) + horizontal(block + 1) * fy
    assert fits_signed(value, 16), value
    return value


def blend(low, high, weight):
    full = low * (256 - weight) + high * weight
    assert fits_signed(full, 24), full
    value = (full + 512) >> 10
    assert fits_signed(value, 14), value
    return value


def xtalk_coefficients(word):
    return signed(word, 8), signed(word >> 8, 8)


def mix(own, first, second, k1, k2):
    value = 128 * own + k1 * first + k2 * second
    assert fits_signed(value, 24), value
    return (value + 4096) >> 13


def add_clamp(gray, correction):
    return min(max(gray + correction, 0), 1023)


def blended_offset(config, rows, x, y, channel, gray):
    gray_index = gray >> 4
    low, high = plane_bracket(config.plane_level, gray_index)
    return blend(interpolate(rows, x, y, channel, low),
                 interpolate(rows, x, y, channel, high),
                 config.curve[gray_index])


def correction(config, rows, x, y, grays, channel):
    first, second = (other for other in range(3) if other != channel)
    k1, k2 = xtalk_coefficients(config.xtalk[channel][grays[channel] >> 7])
    return mix(blended_offset(config, rows, x, y, channel, grays[channel]),
               blended_offset(config, rows, x, y, first, grays[first]),
               blended_offset(config, rows, x, y, second, grays[second]),
               k1, k2)


def correct_subpixel(config, rows, x, y, grays, channel):
    gray = grays[channel]
    if not config.ctrl & 1:
        return gray
    return add_clamp(gray, correction(config, rows, x, y, grays, channel))


def correct_pixel(config, rows, x, y, pixel):
    grays = unpack_rgb(pixel)
    return pack_rgb(*(correct_subpixel(config, rows, x, y, grays, channel)
                      for channel in range(3)))


def run_frame(config, rows, pixels):
    # Drop pixels past the last line, as a stripe discards them.
    count = min(len(pixels), config.lines * WIDTH)
    return [correct_pixel(config, rows, index % WIDTH, index // WIDTH, pixels[index])
            for index in range(count)]


def rows_for_lines(lines):
    return -(-lines // 8) + 1


# Whole frames as arrays, for frames too large for the per-pixel functions

def check_range(values, bits):
    assert fits_signed(int(values.min()), bits) and fits_signed(int(values.max()), bits), bits


def unpack_rgb_array(words):
    words = np.asarray(words, dtype=np.int64)
    return np.stack([(words >> shift) & 0x3FF for shift in CHANNEL_SHIFTS], axis=1)


def pack_rgb_array(grays):
    return grays[:, 0] << 20 | grays[:, 1] << 10 | grays[:, 2]


def offset_array(rows, count):
    # Index as [row, column, plane, channel]; a missing row raises KeyError
    words = np.array([rows[row] for row in range(count)], dtype=np.int64)
    fields = np.stack([(words >> shift) & 0x3FF for shift in CHANNEL_SHIFTS], axis=-1)
    return ((fields ^ 0x200) - 0x200).reshape(count, COLUMNS, PLANES, 3)


def corrections_array(config, rows, x, y, grays):
    offsets = offset_array(rows, int(y.max()) // 8 + 2)
    column, fx = x >> 3, x & 7
    block, fy = y >> 3, y & 7
    levels = np.array(config.plane_level)
    curve = np.array(config.curve, dtype=np.int64)

    def interpolate_array(plane, channel):
        def horizontal(row):
            return (offsets[row, column, plane, channel] * (8 - fx)
                    + offsets[row, column + 1, plane, channel] * fx)

        value = horizontal(block) * (8 - fy) + horizontal(block + 1) * fy
        check_range(value, 16)
        return value

    # Plane select and gray blend of each channel at its own gray level
    blended = np.empty_like(grays)
    for channel in range(3):
        gray_index = grays[:, channel] >> 4
        count = (gray_index[:, None] >= levels).sum(axis=1)
        low = np.clip(count - 1, 0, PLANES - 1)
        high = np.minimum(count, PLANES - 1)
        weight = curve[gray_index]
        full = (interpolate_array(low, channel) * (256 - weight)
                + interpolate_array(high, channel) * weight)
        check_range(full, 24)
        blended[:, channel] = (full + 512) >> 10
        check_range(blended[:, channel], 14)

    # Cross-talk mix
    xtalk = np.array(config.xtalk, dtype=np.int64)
    corrections = np.empty_like(grays)
    for channel in range(3):
        first, second = (other for other in range(3) if other != channel)
        word = xtalk[channel, grays[:, channel] >> 7]
        k1 = ((word & 0xFF) ^ 0x80) - 0x80
        k2 = ((word >> 8 & 0xFF) ^ 0x80) - 0x80
        value = 128 * blended[:, channel] + k1 * blended[:, first] + k2 * blended[:, second]
        check_range(value, 24)
        corrections[:, channel] = (value + 4096) >> 13
    return corrections


def run_frame_array(config, rows, pixels):
    count = min(len(pixels), config.lines * WIDTH)
    pixels = np.asarray(pixels[:count], dtype=np.int64) & 0x3FFFFFFF
    if not config.ctrl & 1 or count == 0:
        return pixels
    index = np.arange(count)
    grays = unpack_rgb_array(pixels)
    corrections = corrections_array(config, rows, index % WIDTH, index // WIDTH, grays)
    return pack_rgb_array(np.clip(grays + corrections, 0, 1023))


# Packets

def config_header(address, count):
    assert 0 <= count <= 255 and 0 <= address <= 0xFF
    return TYPE_CONFIG << 28 | count << 20 | address


def config_packet(address, values):
    return [config_header(address, len(values))] + [value & 0xFFFFFFFF for value in values]


def row_header(stripe, row):
    assert 0 <= stripe < STRIPES and 0 <= row < 512
    return TYPE_NODE_ROW << 28 | stripe << 26 | row


def row_packet(stripe, row, words):
    assert len(words) == ROW_WORDS
    return [row_header(stripe, row)] + [word & 0xFFFFFFFF for word in words]


# A configuration packet is applied only once its last word has arrived, and a
# node row is stored only when complete. Row order and stalls are not modelled.
class StreamParser:
    def __init__(self, config=None):
        self.config = config if config is not None else Config()
        self.rows = [{} for _ in range(STRIPES)]
        self.invalid_headers = 0
        self._header = None
        self._payload = []

    def feed(self, word):
        if self._header is None:
            self._start(word & 0xFFFFFFFF)
        else:
            self._payload.append(word & 0xFFFFFFFF)
        if self._header is not None and len(self._payload) == self._expected():
            self._finish()

    def feed_all(self, words):
        for word in words:
            self.feed(word)
        return self

    @property
    def busy(self):
        return self._header is not None

    def _start(self, header):
        if header >> 28 in (TYPE_CONFIG, TYPE_NODE_ROW):
            self._header = header
            self._payload = []
        else:
            self.invalid_headers = min(self.invalid_headers + 1, 255)

    def _expected(self):
        if self._header >> 28 == TYPE_CONFIG:
            return (self._header >> 20) & 0xFF
        return ROW_WORDS

    def _finish(self):
        header, payload = self._header, self._payload
        self._header, self._payload = None, []
        if header >> 28 == TYPE_CONFIG:
            address = header & 0xFF
            for offset, value in enumerate(payload):
                self.config.write(address + offset, value)
        else:
            stripe = (header >> 26) & 3
            row = header & 0x1FF
            self.rows[stripe][row] = [word & 0x3FFFFFFF for word in payload]
