# ============================================================================
# header.py : pass header fields, packing and parsing
# ============================================================================

from dataclasses import dataclass, field

BEAT_BITS = 512
LANE_COUNTS = (32, 48, 64)
SCALE_BITS = 21
DESCRIPTOR_BITS = 16
FLAG_BITS = 9
GROUP_LANES = 16

KIND_QUERY = 0
KIND_KEY = 1
KIND_VALUE = 2


def check_lanes(lanes):
    if lanes not in LANE_COUNTS:
        raise ValueError(f"LANES {lanes} is not one of {LANE_COUNTS}")


def group_count(lanes):
    check_lanes(lanes)
    return lanes // GROUP_LANES


def header_beats(lanes):
    check_lanes(lanes)
    return 2 if lanes == 32 else 3


def passes_per_layer(lanes):
    check_lanes(lanes)
    return 3072 // lanes


def is_value(kind):
    return kind >= KIND_VALUE


# ----------------------------------------------------------------------------
# Fields
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Descriptor:
    kind: int
    head: int
    i0: int

    def __post_init__(self):
        if not 0 <= self.kind < 4:
            raise ValueError(f"kind {self.kind} outside 2 bits")
        if not 0 <= self.head < 16:
            raise ValueError(f"head {self.head} outside 4 bits")
        if not 0 <= self.i0 < 64:
            raise ValueError(f"i0 {self.i0} outside 6 bits")

    def pack(self):
        return (self.i0 << 6) | (self.head << 2) | self.kind

    @classmethod
    def unpack(cls, word):
        return cls(word & 0x3, (word >> 2) & 0xF, (word >> 6) & 0x3F)


@dataclass(frozen=True)
class Flags:
    first: bool = False
    last: bool = False
    advance: bool = False
    layer: int = 0

    def __post_init__(self):
        if not 0 <= self.layer < 64:
            raise ValueError(f"layer {self.layer} outside 6 bits")

    def pack(self):
        return (self.layer << 3) | (self.advance << 2) | (self.last << 1) | int(self.first)

    @classmethod
    def unpack(cls, word):
        return cls(bool(word & 1), bool(word & 2), bool(word & 4), (word >> 3) & 0x3F)


@dataclass(frozen=True)
class Header:
    scales: tuple
    descriptors: tuple
    flags: Flags = field(default_factory=Flags)

    @property
    def lanes(self):
        return len(self.scales)

    def check(self):
        lanes = self.lanes
        if len(self.descriptors) != group_count(lanes):
            raise ValueError(f"{len(self.descriptors)} descriptors for {lanes} lanes")
        for scale in self.scales:
            if not 0 <= scale < 1 << SCALE_BITS:
                raise ValueError(f"scale {scale:#x} outside 21 bits")


# ----------------------------------------------------------------------------
# Bit layout
# ----------------------------------------------------------------------------

def descriptor_base(lanes):
    return SCALE_BITS * lanes


def flag_base(lanes):
    return SCALE_BITS * lanes + DESCRIPTOR_BITS * group_count(lanes)


def pack_header(header):
    """Header beats in stream order, beat 0 first."""
    header.check()
    lanes = header.lanes
    word = 0
    for lane, scale in enumerate(header.scales):
        word |= scale << (SCALE_BITS * lane)
    for group, descriptor in enumerate(header.descriptors):
        word |= descriptor.pack() << (descriptor_base(lanes) + DESCRIPTOR_BITS * group)
    word |= header.flags.pack() << flag_base(lanes)
    mask = (1 << BEAT_BITS) - 1
    return [(word >> (BEAT_BITS * beat)) & mask for beat in range(header_beats(lanes))]


def parse_header(beats, lanes):
    count = header_beats(lanes)
    if len(beats) != count:
        raise ValueError(f"{len(beats)} header beats, {count} expected at {lanes} lanes")
    word = 0
    for index, beat in enumerate(beats):
        if not 0 <= beat < 1 << BEAT_BITS:
            raise ValueError("header beat wider than 512 bits")
        word |= beat << (BEAT_BITS * index)

    scales = tuple((word >> (SCALE_BITS * lane)) & ((1 << SCALE_BITS) - 1)
                   for lane in range(lanes))
    descriptors = tuple(
        Descriptor.unpack((word >> (descriptor_base(lanes) + DESCRIPTOR_BITS * group)) & 0xFFFF)
        for group in range(group_count(lanes)))
    flags = Flags.unpack((word >> flag_base(lanes)) & ((1 << FLAG_BITS) - 1))
    return Header(scales, descriptors, flags)
