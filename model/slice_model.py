from dataclasses import dataclass, replace

from model import fp16

# TILE AND PORT SIZES
TILE_WIDTH = 64
TILE_HEIGHT = 32
PIXELS = TILE_WIDTH * TILE_HEIGHT
PAIRS = PIXELS // 2
PAIRS_PER_ROW = TILE_WIDTH // 2
PORTS = 2
SLOTS = 4
SLOT_BITS = 92
PACKET_BITS = 370
BEAT_BITS = 160
LANES = 8
LANES_PER_BANK = 2
BANKS = LANES // LANES_PER_BANK
PIXELS_PER_LANE = PIXELS // LANES
BANK_NAMES = ("u_bank_ne", "u_bank_se", "u_bank_nw", "u_bank_sw")

# PACKET TYPES
FRAGMENTS = 0
CONFIG = 1
TILE_END = 2
RESERVED = 3

# CONFIGURATION REGISTERS
CLEAR_RGBA = 0
CLEAR_REVEAL = 1
EPSILON = 2
TILE_BASE = 3

RESET_CLEAR_RGBA = 0
RESET_CLEAR_REVEAL = fp16.ONE
RESET_EPSILON = fp16.SMALLEST_NORMAL
RESET_TILE_BASE = 0

MASK_16 = (1 << 16) - 1
MASK_32 = (1 << 32) - 1
MASK_64 = (1 << 64) - 1
ADDRESS_MASK = (1 << 28) - 1


class PortBlockedError(RuntimeError):
    pass


# FIELD RECORDS

@dataclass(frozen=True)
class Fragment:
    red: int
    green: int
    blue: int
    alpha_weight: int
    alpha: int
    x: int
    y: int
    coverage: int = 1

    @property
    def rgba(self):
        return pack_rgba(self.red, self.green, self.blue, self.alpha_weight)


@dataclass(frozen=True)
class Beat:
    pixel_even: int
    pixel_odd: int
    address: int
    first: int
    last: int
    end_of_row: int
    error: int


@dataclass
class Config:
    clear_rgba: int = RESET_CLEAR_RGBA
    clear_reveal: int = RESET_CLEAR_REVEAL
    epsilon: int = RESET_EPSILON
    tile_base: int = RESET_TILE_BASE


# RGBA WORDS

def pack_rgba(red, green, blue, alpha):
    return (red & MASK_16) | (green & MASK_16) << 16 | (blue & MASK_16) << 32 | (alpha & MASK_16) << 48


def unpack_rgba(word):
    return tuple((word >> (16 * channel)) & MASK_16 for channel in range(4))


# FRAGMENT SLOTS

def pack_fragment(fragment):
    return (fragment.rgba
            | (fragment.alpha & MASK_16) << 64
            | (fragment.x & 0x3F) << 80
            | (fragment.y & 0x1F) << 86
            | (fragment.coverage & 1) << 91)


def unpack_fragment(slot):
    red, green, blue, alpha_weight = unpack_rgba(slot & MASK_64)
    return Fragment(red=red,
                    green=green,
                    blue=blue,
                    alpha_weight=alpha_weight,
                    alpha=(slot >> 64) & MASK_16,
                    x=(slot >> 80) & 0x3F,
                    y=(slot >> 86) & 0x1F,
                    coverage=(slot >> 91) & 1)


def pack_config_slot(index, value):
    return (value & MASK_64) | (index & 0xF) << 64


def unpack_config_slot(slot):
    return (slot >> 64) & 0xF, slot & MASK_64


# PACKETS

def pack_packet(packet_type, slots=(0, 0, 0, 0)):
    if len(slots) > SLOTS:
        raise ValueError("a packet holds at most four slots")
    packet = (packet_type & 3) << 368
    for number, slot in enumerate(slots):
        packet |= (slot & ((1 << SLOT_BITS) - 1)) << (SLOT_BITS * number)
    return packet


def unpack_packet(packet):
    slots = [(packet >> (SLOT_BITS * number)) & ((1 << SLOT_BITS) - 1) for number in range(SLOTS)]
    return (packet >> 368) & 3, slots


def fragments_packet(fragments):
    """Up to four fragments (or None for an empty slot) in slot order."""
    slots = [0 if fragment is None else pack_fragment(fragment) for fragment in fragments]
    return pack_packet(FRAGMENTS, slots)


def config_packet(index, value):
    return pack_packet(CONFIG, [pack_config_slot(index, value)])


def tile_end_packet():
    return pack_packet(TILE_END)


def reserved_packet(slots=(0, 0, 0, 0)):
    return pack_packet(RESERVED, slots)


# RESOLVE BEATS

def pack_beat(beat):
    return ((beat.pixel_even & MASK_64)
            | (beat.pixel_odd & MASK_64) << 64
            | (beat.address & ADDRESS_MASK) << 128
            | (beat.first & 1) << 156
            | (beat.last & 1) << 157
            | (beat.end_of_row & 1) << 158
            | (beat.error & 1) << 159)


def unpack_beat(word):
    return Beat(pixel_even=word & MASK_64,
                pixel_odd=(word >> 64) & MASK_64,
                address=(word >> 128) & ADDRESS_MASK,
                first=(word >> 156) & 1,
                last=(word >> 157) & 1,
                end_of_row=(word >> 158) & 1,
                error=(word >> 159) & 1)


def pair_position(pair):
    """Pixel (x, y) of the even pixel of raster pair p = y*32 + x/2."""
    return 2 * (pair % PAIRS_PER_ROW), pair // PAIRS_PER_ROW


def pair_number(x, y):
    return y * PAIRS_PER_ROW + x // 2


def pair_address(tile_base, pair):
    # The sum wraps at 32 bits like the byte address it stands for
    return (((tile_base + 16 * pair) & MASK_32) >> 4) & ADDRESS_MASK


# PIXEL MAPPING

def lane(x, y):
    return ((y & 1) << 2) | ((((x >> 1) ^ (y >> 1)) & 1) << 1) | (x & 1)


def bank(x, y):
    return lane(x, y) >> 1


def lane_in_bank(x, y):
    return x & 1


def lane_index(x, y):
    return (((y >> 1) & 0xF) << 4) | ((x >> 2) & 0xF)


def rgba_sram(x, y):
    return lane_index(x, y) & 1


def rgba_word(x, y):
    return lane_index(x, y) >> 1


def reveal_word(x, y):
    return lane_index(x, y) & 0x3F


def reveal_field(x, y):
    return lane_index(x, y) >> 6


def read_request_index(x, y):
    """rreq_index of the pair that holds pixel (x, y) in its bank."""
    return lane_index(x, y)


# PIXEL ARITHMETIC

def accumulate(rgba, reveal, fragment):
    """Return the pixel's (rgba, reveal) after one fragment."""
    channels = unpack_rgba(rgba)
    terms = unpack_rgba(fragment.rgba)
    summed = pack_rgba(*(fp16.add(channel, term) for channel, term in zip(channels, terms)))
    transmittance = fp16.sub(fp16.ONE, fragment.alpha)
    return summed, fp16.mul(reveal, transmittance)


def normalize(rgba, reveal, epsilon):
    """Return the resolved RGBA16F word of one pixel."""
    red, green, blue, alpha_weight = unpack_rgba(rgba)
    divisor = alpha_weight if fp16.greater(alpha_weight, epsilon) else epsilon
    return pack_rgba(fp16.div(red, divisor),
                     fp16.div(green, divisor),
                     fp16.div(blue, divisor),
                     fp16.sub(fp16.ONE, reveal))


# SLICE

class Slice:
    """Transaction model of the slice, fed with accepted packets in acceptance order."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.pending = Config()
        self.active = Config()
        self.error = False
        self.tile_end_seen = [False] * PORTS
        self.rgba = [RESET_CLEAR_RGBA] * PIXELS
        self.reveal = [RESET_CLEAR_REVEAL] * PIXELS
        self.resolves = 0

    def blocked(self, port):
        return self.tile_end_seen[port]

    def pixel(self, x, y):
        return self.rgba[y * TILE_WIDTH + x], self.reveal[y * TILE_WIDTH + x]

    def accept(self, port, packet):
        if port not in range(PORTS):
            raise ValueError("no port %r" % (port,))
        if self.tile_end_seen[port]:
            raise PortBlockedError("port %d sent TILE_END and is held until the resolve ends" % port)

        packet_type, slots = unpack_packet(packet)
        if packet_type == FRAGMENTS:
            for slot in slots:
                self._apply_fragment(unpack_fragment(slot))
        elif packet_type == CONFIG:
            self._apply_config(*unpack_config_slot(slots[0]))
        elif packet_type == TILE_END:
            self.tile_end_seen[port] = True
            if all(self.tile_end_seen):
                return self._resolve()
        else:
            self.error = True
        return []

    def _apply_fragment(self, fragment):
        if not fragment.coverage:
            return
        position = fragment.y * TILE_WIDTH + fragment.x
        self.rgba[position], self.reveal[position] = accumulate(
            self.rgba[position], self.reveal[position], fragment)

    def _apply_config(self, index, value):
        if index == CLEAR_RGBA:
            self.pending.clear_rgba = value & MASK_64
        elif index == CLEAR_REVEAL:
            self.pending.clear_reveal = value & MASK_16
        elif index == EPSILON:
            self.pending.epsilon = value & MASK_16
        elif index == TILE_BASE:
            if value & 0xF:
                self.error = True
            else:
                self.pending.tile_base = value & MASK_32
        else:
            self.error = True

    def _resolve(self):
        self.active = replace(self.pending)
        error = int(self.error)
        beats = []

        for pair in range(PAIRS):
            x, y = pair_position(pair)
            even = y * TILE_WIDTH + x
            odd = even + 1
            beat = Beat(pixel_even=normalize(self.rgba[even], self.reveal[even], self.active.epsilon),
                        pixel_odd=normalize(self.rgba[odd], self.reveal[odd], self.active.epsilon),
                        address=pair_address(self.active.tile_base, pair),
                        first=int(pair == 0),
                        last=int(pair == PAIRS - 1),
                        end_of_row=int(x == TILE_WIDTH - 2),
                        error=error)
            beats.append(pack_beat(beat))

            for position in (even, odd):
                self.rgba[position] = self.active.clear_rgba
                self.reveal[position] = self.active.clear_reveal

        self.tile_end_seen = [False] * PORTS
        self.resolves += 1
        return beats
