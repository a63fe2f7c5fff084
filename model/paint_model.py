"""Bit-exact reference model of the Shingle-PG paint generator."""

from dataclasses import dataclass, field

# Largest lane count; the design takes 1 to 3
LANES = 3
TILE = 8
FRACTION_BITS = 16

# Register word addresses
REG_ID = 0x00
REG_CONTROL = 0x01
REG_STATUS = 0x02
REG_TEX_BASE = 0x04
REG_TEX_PITCH = 0x05
REG_TEX_SIZE = 0x06
REG_TEX_MODE = 0x07
REG_XFORM_A = 0x08
REG_XFORM_B = 0x09
REG_XFORM_C = 0x0A
REG_XFORM_D = 0x0B
REG_XFORM_E = 0x0C
REG_XFORM_F = 0x0D
REG_COUNT_SPANS = 0x10
REG_COUNT_PIXELS = 0x11
REG_COUNT_FETCHES = 0x12
REG_COUNT_REPLAYS = 0x13

ID_VALUE = 0x53504701

# Status bits
STATUS_APPLIED = 1 << 0
STATUS_APPLY_PENDING = 1 << 1
STATUS_CONFIG_ERROR = 1 << 2
STATUS_READ_ERROR = 1 << 3
STATUS_ID_ERROR = 1 << 4
STATUS_IDLE = 1 << 5

# Texel formats
ARGB8888 = 0
RGB565 = 1
ARGB1555 = 2
ARGB4444 = 3
A8 = 4
BYTES_PER_TEXEL = {ARGB8888: 4, RGB565: 2, ARGB1555: 2, ARGB4444: 2, A8: 1}
FORMAT_NAMES = {ARGB8888: "argb8888", RGB565: "rgb565", ARGB1555: "argb1555",
                ARGB4444: "argb4444", A8: "a8"}

# Wrap modes
CLAMP = 0
WRAP = 1
MIRROR = 2


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def fixed(value, fraction_bits=FRACTION_BITS):
    """Nearest fixed-point integer of a real value."""
    return int(round(value * (1 << fraction_bits)))


@dataclass
class Config:
    base: int = 0
    pitch: int = 0
    width: int = 1
    height: int = 1
    format: int = ARGB8888
    wrap_u: int = WRAP
    wrap_v: int = WRAP
    # Register images (raw 32-bit words as written on the ring)
    a: int = 0
    b: int = 0
    c: int = 0
    d: int = 0
    e: int = 0
    f: int = 0

    def registers(self):
        """Ring register writes (address, data) in programming order."""
        return [
            (REG_TEX_BASE, self.base & 0xFFFFFFFF),
            (REG_TEX_PITCH, self.pitch & 0xFFFF),
            (REG_TEX_SIZE, (self.width & 0xFFF) | ((self.height & 0xFFF) << 16)),
            (REG_TEX_MODE, (self.format & 7) | ((self.wrap_u & 3) << 4) | ((self.wrap_v & 3) << 6)),
            (REG_XFORM_A, self.a & 0xFFFFFFFF),
            (REG_XFORM_B, self.b & 0xFFFFFFFF),
            (REG_XFORM_C, self.c & 0xFFFFFFFF),
            (REG_XFORM_D, self.d & 0xFFFFFFFF),
            (REG_XFORM_E, self.e & 0xFFFFFFFF),
            (REG_XFORM_F, self.f & 0xFFFFFFFF),
        ]

    @property
    def bpp(self):
        return BYTES_PER_TEXEL.get(self.format, 0)

    @property
    def beats(self):
        return TILE * self.bpp // 8

    def valid(self):
        if self.format not in BYTES_PER_TEXEL:
            return False
        if self.wrap_u > 2 or self.wrap_v > 2:
            return False
        if not (1 <= self.width <= 2048 and 1 <= self.height <= 2048):
            return False
        if self.base & 31 or self.pitch & 31:
            return False
        row_bytes = -(-self.width // TILE) * TILE * self.bpp
        return self.pitch >= row_bytes

    def coefficients(self):
        """A to F as signed integers in units of 2^-16."""
        return (signed(self.a, 24), signed(self.b, 24), signed(self.c, 32),
                signed(self.d, 24), signed(self.e, 24), signed(self.f, 32))


def premultiply(colour, alpha):
    product = colour * alpha + 128
    return (product + (product >> 8)) >> 8


def expand5(value):
    return (value << 3) | (value >> 2)


def expand6(value):
    return (value << 2) | (value >> 4)


def decode(word, fmt):
    """Raw texel bits to unpremultiplied (a, r, g, b)."""
    if fmt == ARGB8888:
        return (word >> 24) & 255, (word >> 16) & 255, (word >> 8) & 255, word & 255
    if fmt == RGB565:
        return 255, expand5((word >> 11) & 31), expand6((word >> 5) & 63), expand5(word & 31)
    if fmt == ARGB1555:
        alpha = 255 if (word >> 15) & 1 else 0
        return alpha, expand5((word >> 10) & 31), expand5((word >> 5) & 31), expand5(word & 31)
    if fmt == ARGB4444:
        return (((word >> 12) & 15) * 17, ((word >> 8) & 15) * 17,
                ((word >> 4) & 15) * 17, (word & 15) * 17)
    if fmt == A8:
        return word & 255, 255, 255, 255
    raise ValueError(fmt)


def stored_texel(word, fmt):
    """Raw texel bits to the premultiplied ARGB8888 word held in the banks."""
    alpha, red, green, blue = decode(word, fmt)
    red = premultiply(red, alpha)
    green = premultiply(green, alpha)
    blue = premultiply(blue, alpha)
    return (alpha << 24) | (red << 16) | (green << 8) | blue


class Memory:
    """Byte-addressed texture memory with beats that return an error response."""

    def __init__(self):
        self.data = {}
        self.error_beats = set()

    def write(self, address, payload):
        for offset, value in enumerate(payload):
            self.data[address + offset] = value

    def byte(self, address):
        return self.data.get(address, 0)

    def words(self, start, count):
        """64-bit little-endian words from a byte address (8-byte aligned)."""
        result = []
        for index in range(count):
            word = 0
            for lane in range(8):
                word |= self.byte(start + 8 * index + lane) << (8 * lane)
            result.append(word)
        return result


def reduce_axis(position, size, mode):
    """Exact position (2^-16 units) to the narrowed 16.8 coordinate t (2^-8 units)."""
    one = 1 << FRACTION_BITS
    if mode == WRAP:
        position %= size * one
    elif mode == MIRROR:
        position %= 2 * size * one
    else:
        position = min(max(position, -one), size * one)
    return position >> 8


def fold(index, size, mode):
    if mode == WRAP:
        return index % size
    if mode == MIRROR:
        mirrored = index % (2 * size)
        return mirrored if mirrored < size else 2 * size - 1 - mirrored
    return min(max(index, 0), size - 1)


class PaintModel:
    def __init__(self, config, memory):
        self.config = config
        self.memory = memory
        self.texel_cache = {}

    # Texel fetch as the fill path writes it
    def texel(self, x, y):
        key = (x, y)
        if key in self.texel_cache:
            return self.texel_cache[key]
        cfg = self.config
        address = cfg.base + y * cfg.pitch + x * cfg.bpp
        beat = address & ~7
        if beat in self.memory.error_beats:
            value = 0
        else:
            raw = 0
            for offset in range(cfg.bpp):
                raw |= self.memory.byte(address + offset) << (8 * offset)
            value = stored_texel(raw, cfg.format)
        self.texel_cache[key] = value
        return value

    def coordinates(self, screen_x, screen_y):
        """Folded quad indices and fractions of one pixel."""
        cfg = self.config
        a, b, c, d, e, f = cfg.coefficients()
        half = 1 << (FRACTION_BITS - 1)
        su = a * screen_x + b * screen_y + c - half
        sv = d * screen_x + e * screen_y + f - half
        tu = reduce_axis(su, cfg.width, cfg.wrap_u)
        tv = reduce_axis(sv, cfg.height, cfg.wrap_v)
        iu = tu >> 8
        iv = tv >> 8
        fx = tu & 255
        fy = tv & 255
        x0 = fold(iu, cfg.width, cfg.wrap_u)
        x1 = fold(iu + 1, cfg.width, cfg.wrap_u)
        y0 = fold(iv, cfg.height, cfg.wrap_v)
        y1 = fold(iv + 1, cfg.height, cfg.wrap_v)
        return x0, x1, y0, y1, fx, fy

    def pixel(self, screen_x, screen_y):
        x0, x1, y0, y1, fx, fy = self.coordinates(screen_x, screen_y)
        t00 = self.texel(x0, y0)
        t10 = self.texel(x1, y0)
        t01 = self.texel(x0, y1)
        t11 = self.texel(x1, y1)
        result = 0
        for shift in (24, 16, 8, 0):
            c00 = (t00 >> shift) & 255
            c10 = (t10 >> shift) & 255
            c01 = (t01 >> shift) & 255
            c11 = (t11 >> shift) & 255
            h0 = c00 * (256 - fx) + c10 * fx
            h1 = c01 * (256 - fx) + c11 * fx
            channel = (h0 * (256 - fy) + h1 * fy + 32768) >> 16
            result |= channel << shift
        return result

    def span_pixels(self, span):
        """Expected pixels of one span command, in span order."""
        x, y, length = span_fields(span)
        if not self.config.valid():
            return []
        return [self.pixel(x + i, y) for i in range(length)]

    # Fold phases: extra bank addresses of one quad (rule 8)
    def quad_extra_reads(self, screen_x, screen_y):
        x0, x1, y0, y1, _, _ = self.coordinates(screen_x, screen_y)
        banks = {}
        for tx, ty in ((x0, y0), (x1, y0), (x0, y1), (x1, y1)):
            bank = 2 * (ty & 1) + (tx & 1)
            banks.setdefault(bank, set()).add((tx, ty))
        return max(len(texels) for texels in banks.values()) - 1

    def fold_phases(self, span, lanes=LANES):
        """Extra fold phases of a span's groups of the given size.

        A group is sent to the lanes once for each phase of its busiest lane, so each extra phase
        costs the span one cycle and no replay.
        """
        x, y, length = span_fields(span)
        if not self.config.valid():
            return 0
        total = 0
        for group in range(0, length, lanes):
            pixels = range(group, min(group + lanes, length))
            total += max(self.quad_extra_reads(x + i, y) for i in pixels)
        return total

    def span_tiles(self, span):
        """Tiles of every texel of every quad of a span, weight 0 included."""
        x, y, length = span_fields(span)
        tiles = set()
        if not self.config.valid():
            return tiles
        for i in range(length):
            x0, x1, y0, y1, _, _ = self.coordinates(x + i, y)
            for tx, ty in ((x0, y0), (x1, y0), (x0, y1), (x1, y1)):
                tiles.add((tx // TILE, ty // TILE))
        return tiles

    def tile_rows(self, tiles):
        cfg = self.config
        rows = set()
        for tile_x, tile_y in tiles:
            for row in range(TILE):
                texel_y = TILE * tile_y + row
                if texel_y < cfg.height:
                    rows.add(cfg.base + texel_y * cfg.pitch + tile_x * TILE * cfg.bpp)
        return rows


def span_word(x, y, length, reserved=0):
    return (x & 0xFFF) | ((y & 0xFFF) << 12) | ((length & 0xFFF) << 24) | ((reserved & 0xFFFFFFF) << 36)


def span_fields(word):
    return word & 0xFFF, (word >> 12) & 0xFFF, (word >> 24) & 0xFFF


@dataclass
class Case:
    """One configuration, its texture memory, spans and expected results."""
    name: str
    config: Config
    texture: bytes = b""
    spans: list = field(default_factory=list)
    error_beats: set = field(default_factory=set)

    def memory(self):
        memory = Memory()
        memory.write(self.config.base, self.texture)
        memory.error_beats = set(self.error_beats)
        return memory

    def evaluate(self):
        """Pixels, the tiles the spans need, their row reads and the extra fold phases at one to LANES lanes."""
        model = PaintModel(self.config, self.memory())
        pixels = []
        tiles = set()
        phases = [0] * LANES
        for span in self.spans:
            pixels.extend(model.span_pixels(span))
            tiles |= model.span_tiles(span)
            for lanes in range(1, LANES + 1):
                phases[lanes - 1] += model.fold_phases(span, lanes)
        return pixels, tiles, model.tile_rows(tiles), phases
