# ============================================================================
# block.py : pass, layer and sequence model of the block
# ============================================================================

from dataclasses import dataclass, field

from .arithmetic import COS_ONE, advance_entry, requantize, rotate, split_scale, to_unsigned
from .header import GROUP_LANES, Header, KIND_QUERY, group_count, is_value
from .stimulus import lane_sums
from .tables import FREQUENCIES, check_pages, check_table

ADDRESS_BITS = 40
POSITION_BITS = 16
KV_ATTR_RESET = 0x000E0003
QUERY_WORDS_PER_LAYER = 256
KV_WORDS_PER_LAYER = 128


def layer_shift(kv_attr):
    return (kv_attr >> 16) & 0x1F


def kv_address(pages, position, layer, shift, descriptor, word_b):
    """Byte address of one key or value word."""
    address = (pages[(position >> 4) & 0xFF] << 12)
    address += layer << shift
    address += (position & 0xF) << 10
    address += 512 * is_value(descriptor.kind)
    address += 128 * descriptor.head
    address += 8 * (descriptor.i0 // 8)
    address += 64 * word_b
    return to_unsigned(address, ADDRESS_BITS)


def pack_word(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFF) << (8 * index)
    return word


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class OutputWord:
    group: int
    word_b: bool
    kind: int
    data: int
    address: int


@dataclass
class PassResult:
    position: int
    words: list = field(default_factory=list)

    @property
    def query_words(self):
        return [word for word in self.words if word.kind == KIND_QUERY]

    @property
    def kv_words(self):
        return [word for word in self.words if word.kind != KIND_QUERY]


@dataclass
class SequenceResult:
    queries: list = field(default_factory=list)
    kv_writes: list = field(default_factory=list)
    passes: list = field(default_factory=list)
    state_cos: list = field(default_factory=list)
    state_sin: list = field(default_factory=list)
    position: int = 0


@dataclass(frozen=True)
class Reseed:
    layer: int
    position: int
    state_cos: tuple
    state_sin: tuple


# ----------------------------------------------------------------------------
# Block state
# ----------------------------------------------------------------------------

class Block:
    def __init__(self, lanes, state_cos, state_sin, step_cos, step_sin, pages,
                 position=0, kv_attr=KV_ATTR_RESET):
        group_count(lanes)
        self.lanes = lanes
        self.kv_attr = kv_attr
        self.step_cos = list(step_cos)
        self.step_sin = list(step_sin)
        self.pages = list(pages)
        check_table(self.step_cos, "step cosine")
        check_table(self.step_sin, "step sine")
        check_pages(self.pages)
        self.seed(position, state_cos, state_sin)

    def seed(self, position, state_cos, state_sin):
        if not 0 <= position < 1 << POSITION_BITS:
            raise ValueError(f"position {position} outside 16 bits")
        self.position = position
        self.state_cos = list(state_cos)
        self.state_sin = list(state_sin)
        check_table(self.state_cos, "state cosine")
        check_table(self.state_sin, "state sine")

    def advance(self):
        for index in range(FREQUENCIES):
            self.state_cos[index], self.state_sin[index] = advance_entry(
                self.state_cos[index], self.state_sin[index],
                self.step_cos[index], self.step_sin[index])

    def drain(self, header, sums):
        """Words of one pass in the order the drain writes them."""
        if header.lanes != self.lanes or len(sums) != self.lanes:
            raise ValueError("pass does not match the lane count")
        result = PassResult(self.position)
        shift = layer_shift(self.kv_attr)

        for group, descriptor in enumerate(header.descriptors):
            first_bytes = []
            second_bytes = []
            for pair in range(GROUP_LANES // 2):
                lane = GROUP_LANES * group + 2 * pair
                x = requantize(sums[lane], *split_scale(header.scales[lane]))
                y = requantize(sums[lane + 1], *split_scale(header.scales[lane + 1]))
                if is_value(descriptor.kind):
                    cosine, sine = COS_ONE, 0
                else:
                    index = (descriptor.i0 + pair) % FREQUENCIES
                    cosine, sine = self.state_cos[index], self.state_sin[index]
                first, second = rotate(x, y, cosine, sine)
                first_bytes.append(first)
                second_bytes.append(second)

            for word_b, values in ((False, first_bytes), (True, second_bytes)):
                address = 0
                if descriptor.kind != KIND_QUERY:
                    address = kv_address(self.pages, self.position, header.flags.layer,
                                         shift, descriptor, word_b)
                result.words.append(OutputWord(group, word_b, descriptor.kind,
                                               pack_word(values), address))
        return result

    def run_pass(self, header, sums):
        """Drain a pass, then advance the position when its flag asks for it."""
        result = self.drain(header, sums)
        if header.flags.advance:
            self.position = (self.position + 1) % (1 << POSITION_BITS)
            self.advance()
        return result


# ----------------------------------------------------------------------------
# Sequence of layers
# ----------------------------------------------------------------------------

def run_sequence(block, passes, vectors, reseeds=()):
    """Run passes of (header, weight source) in stream order.

    Layer k after reset reads vector k. A reseed applies before the first pass
    of its layer, as software writes POSITION and the state table between
    layers.
    """
    result = SequenceResult()
    reseed_at = {reseed.layer: reseed for reseed in reseeds}
    layer = -1
    in_layer = False
    activations = None
    layer_queries = layer_kv = 0

    for header, source in passes:
        if not isinstance(header, Header):
            raise TypeError("pass header must be a Header")
        flags = header.flags
        if flags.first:
            if in_layer:
                raise ValueError(f"pass {len(result.passes)} opens a layer inside a layer")
            layer += 1
            in_layer = True
            if layer >= len(vectors):
                raise ValueError(f"layer {layer} has no activation vector")
            if layer in reseed_at:
                reseed = reseed_at[layer]
                block.seed(reseed.position, reseed.state_cos, reseed.state_sin)
            activations = vectors[layer].elements()
            layer_queries = layer_kv = 0
        elif not in_layer:
            raise ValueError(f"pass {len(result.passes)} is outside a layer")

        sums = lane_sums(source, activations, block.lanes)
        outcome = block.run_pass(header, sums)
        result.passes.append(outcome)
        result.queries.extend(word.data for word in outcome.query_words)
        result.kv_writes.extend((word.address, word.data) for word in outcome.kv_words)

        layer_queries += len(outcome.query_words)
        layer_kv += len(outcome.kv_words)
        if layer_queries > QUERY_WORDS_PER_LAYER:
            raise ValueError(f"layer {layer} overflows the query half")
        if layer_kv > KV_WORDS_PER_LAYER:
            raise ValueError(f"layer {layer} overflows the KV staging half")
        if flags.last:
            in_layer = False

    if in_layer:
        raise ValueError("sequence ends inside a layer")
    if layer + 1 != len(vectors):
        raise ValueError(f"{layer + 1} layers for {len(vectors)} vectors")
    for reseed in reseeds:
        if reseed.layer > layer:
            raise ValueError(f"reseed before layer {reseed.layer}, which never starts")

    result.state_cos = list(block.state_cos)
    result.state_sin = list(block.state_sin)
    result.position = block.position
    return result
