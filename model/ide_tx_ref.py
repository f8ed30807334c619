# Reference model of ide_tx

from collections import deque
from dataclasses import dataclass, field

# Field and block sizes
BLOCK_MASK = (1 << 128) - 1
FIELD_R = 0xE1 << 120
FIELD_ONE = 1 << 127

# Flit and aggregate shape
STREAMS = 128
BEATS_PER_FLIT = 16
HASHED_BEATS = 15
FLITS_PER_AGGREGATE = 4
AGGREGATE_BLOCKS = FLITS_PER_AGGREGATE * HASHED_BEATS
LENGTH_BLOCK = (AGGREGATE_BLOCKS * 128) << 64

# Counters and the replay window
COUNTER_BITS = 56
COUNTER_MASK = (1 << COUNTER_BITS) - 1
COUNTER_LIMIT = 1 << COUNTER_BITS
SEQUENCE_NUMBERS = 256
WINDOW_LIMIT = 255
NEW_READY_LIMIT = 254

# Register map
REGISTER_ID = 0x49445458
EVENT_COUNTER_MAX = 0xFFFF
EVENT_REGISTERS = {
    0x10: "RTY_DROP",
    0x14: "RPL_DROP",
    0x18: "ABANDON",
    0x1C: "MASK_LATE",
    0x20: "MASK_STRAY",
    0x24: "FRAME_ERR",
    0x28: "RESYNC_DROP",
    0x2C: "SEQ_ERR",
    0x30: "FLITS",
    0x34: "RETRIES",
}


def gf_multiply(x, y):
    """Product of two blocks in GF(2^128), NIST SP 800-38D section 6.3.

    Bit 127 of the integer is the first bit of the block (x^0), so the
    integer value of a beat is tdata[127:0] as it stands.
    """
    product = 0
    v = y
    for bit in range(127, -1, -1):
        if (x >> bit) & 1:
            product ^= v
        if v & 1:
            v = (v >> 1) ^ FIELD_R
        else:
            v >>= 1
    return product


def gf_power(h, exponent):
    result = FIELD_ONE
    base = h
    while exponent:
        if exponent & 1:
            result = gf_multiply(result, base)
        base = gf_multiply(base, base)
        exponent >>= 1
    return result


def ghash_steps(h, blocks):
    """Horner chain X_i = (X_(i-1) xor block_i) * H, every X_i in order."""
    steps = []
    value = 0
    for block in blocks:
        value = gf_multiply(value ^ block, h)
        steps.append(value)
    return steps


def ghash_blocks(h, blocks):
    steps = ghash_steps(h, blocks)
    return steps[-1] if steps else 0


def bytes_to_blocks(data):
    padded = data + bytes(-len(data) % 16)
    return [int.from_bytes(padded[start:start + 16], "big") for start in range(0, len(padded), 16)]


def length_block(aad_bits, text_bits):
    return (aad_bits << 64) | text_bits


def ghash(h, aad, text):
    """GHASH(H, A, C) over byte strings, with zero padding and the length block."""
    blocks = bytes_to_blocks(aad) + bytes_to_blocks(text)
    blocks.append(length_block(8 * len(aad), 8 * len(text)))
    return ghash_blocks(h, blocks)


def interleaved_accumulators(h, h_squared, blocks):
    """Two accumulators stepped by H^2, the last block finishing on A with H.

    Block i goes to A when (n - 1 - i) is even, so for an aggregate of 61
    blocks the even blocks and the length block go to A. Y is A xor B.
    """
    accumulator_a = 0
    accumulator_b = 0
    last = len(blocks) - 1
    for index, block in enumerate(blocks):
        if (last - index) % 2 == 0:
            key = h if index == last else h_squared
            accumulator_a = gf_multiply(accumulator_a ^ block, key)
        else:
            accumulator_b = gf_multiply(accumulator_b ^ block, h_squared)
    return accumulator_a, accumulator_b


HEADER_FIELDS_MASK = (1 << 73) - 1


def stamp_header(header, counter, stream=0, sequence=0):
    """Beat 0 with the engine's fields: counter [55:0], stream [62:56], sequence [70:63], position [72:71]."""
    fields = counter | (stream << 56) | (sequence << 63) | ((counter % FLITS_PER_AGGREGATE) << 71)
    return (header & ~HEADER_FIELDS_MASK & BLOCK_MASK) | fields


def aggregate_hash(h, blocks):
    """Y of one aggregate: its 60 hashed beats followed by the length block."""
    if len(blocks) != AGGREGATE_BLOCKS:
        raise ValueError(f"an aggregate has {AGGREGATE_BLOCKS} hashed blocks, not {len(blocks)}")
    return ghash_blocks(h, list(blocks) + [LENGTH_BLOCK])


class ModelError(Exception):
    """An event that the block cannot take in its present state."""


@dataclass
class LogEntry:
    counter: int = 0
    stream: int = 0
    tag: int = 0
    tag_written: bool = False


@dataclass
class StreamState:
    counter: int = 0
    keyed: bool = False
    h: int = 0
    blocks: list = field(default_factory=list)


@dataclass
class MaskRequest:
    stream: int
    counter: int
    sequence: int
    hash_value: int


@dataclass
class EgressFlit:
    """A flit as egress must send it. The trailer is None until its tag is known."""

    stream: int
    sequence: int
    replay: bool
    beats: list
    tag_sequence: int = None

    @property
    def trailer_known(self):
        return self.beats[BEATS_PER_FLIT - 1] is not None

    def tuser(self, beat):
        first = 1 if beat == 0 else 0
        return self.stream | (self.sequence << 7) | (int(self.replay) << 15) | (first << 16)


class IdeTxModel:
    """Flit-level model of the block, one call for each event at its ports.

    Cycle timing, back-pressure and stalls are not modeled. The caller
    presents events in the order in which the block takes them: a flit at its
    acceptance, a trailer when it leaves egress, a mask response, a rekey, an
    acknowledgement or a retry when it is transferred.
    """

    def __init__(self, hold_depth=16, mask_source=None):
        self.hold_depth = hold_depth
        self.mask_source = mask_source
        self.reset()

    def reset(self):
        # Clear everything on clk
        self.streams = [StreamState() for _ in range(STREAMS)]
        self.log = [LogEntry() for _ in range(SEQUENCE_NUMBERS)]
        self.oldest = 0
        self.sent = 0
        self.next = 0
        self.outstanding_masks = deque()
        self.mask_requests = []
        self.replay_requests = []
        self.egress_queue = deque()
        self.events = {name: 0 for name in EVENT_REGISTERS.values()}
        self.scratch = 0

    # Window arithmetic

    def _distance(self, number):
        return (number - self.oldest) % SEQUENCE_NUMBERS

    def allocated_count(self):
        return self._distance(self.next)

    def sent_count(self):
        return self._distance(self.sent)

    def is_allocated(self, number):
        return self._distance(number) < self.allocated_count()

    def is_sent_outstanding(self, number):
        return self._distance(number) < self.sent_count()

    def new_ready(self):
        return self.allocated_count() < NEW_READY_LIMIT

    def window_full(self):
        return self.allocated_count() >= WINDOW_LIMIT

    def _count(self, name):
        self.events[name] = min(self.events[name] + 1, EVENT_COUNTER_MAX)

    # Ingress

    def ingress(self, stream, sequence, beats, replay=False):
        """Take one flit at ingress and return what egress must send, or None if it is dropped."""
        if not 0 <= stream < STREAMS or not 0 <= sequence < SEQUENCE_NUMBERS:
            raise ValueError(f"stream {stream} or sequence number {sequence} out of range")
        if len(beats) != BEATS_PER_FLIT or any(not 0 <= beat <= BLOCK_MASK for beat in beats):
            raise ValueError("a flit is 16 beats of 128 bits")
        if replay:
            return self._replayed_flit(stream, sequence, beats)
        return self._new_flit(stream, sequence, beats)

    def _new_flit(self, stream, sequence, beats):
        state = self.streams[stream]
        if not state.keyed:
            raise ModelError(f"stream {stream} is not keyed, so its flit is held")
        if self.window_full():
            raise ModelError("255 flits are unacknowledged, so new flits are held")
        if state.counter >= COUNTER_LIMIT:
            raise ModelError(f"stream {stream} has used every 56-bit counter")

        # Check the sequence number
        if sequence != self.next:
            self._count("SEQ_ERR")

        # Stamp the counter
        counter = state.counter
        position = counter % FLITS_PER_AGGREGATE
        header = stamp_header(beats[0], counter, stream, sequence)
        state.counter = counter + 1

        # Add the hashed beats to the open aggregate
        assert len(state.blocks) == position * HASHED_BEATS
        state.blocks.extend([header] + list(beats[1:HASHED_BEATS]))

        # Log the counter
        entry = self.log[sequence]
        entry.counter = counter
        entry.stream = stream
        entry.tag = 0
        entry.tag_written = False
        self.next = (sequence + 1) % SEQUENCE_NUMBERS

        flit = EgressFlit(stream, sequence, False, [header] + list(beats[1:HASHED_BEATS]) + [0])
        self.egress_queue.append(flit)

        # Close the aggregate and request its mask
        if position == FLITS_PER_AGGREGATE - 1:
            hash_value = aggregate_hash(state.h, state.blocks)
            state.blocks = []
            flit.beats[-1] = None
            flit.tag_sequence = sequence
            self.outstanding_masks.append(MaskRequest(stream, counter, sequence, hash_value))
            self.mask_requests.append((stream, counter))
            if self.mask_source is not None:
                self.mask_response(self.mask_source(stream, counter))
        return flit

    def _replayed_flit(self, stream, sequence, beats):
        if not self.is_allocated(sequence):
            self._count("RPL_DROP")
            return None

        # Restore the logged counter and tag
        entry = self.log[sequence]
        header = stamp_header(beats[0], entry.counter, entry.stream, sequence)
        flit = EgressFlit(stream, sequence, True, [header] + list(beats[1:HASHED_BEATS]) + [0])
        if entry.counter % FLITS_PER_AGGREGATE == FLITS_PER_AGGREGATE - 1:
            if entry.tag_written:
                flit.beats[-1] = entry.tag
            else:
                flit.beats[-1] = None
                flit.tag_sequence = sequence
        self.egress_queue.append(flit)
        return flit

    # Mask link

    def mask_response(self, mask):
        """Take one mask response. Returns the tag written, or None for a stray response."""
        if not self.outstanding_masks:
            self._count("MASK_STRAY")
            return None
        request = self.outstanding_masks.popleft()
        tag = request.hash_value ^ mask

        # Log the tag and release trailers that wait for it
        entry = self.log[request.sequence]
        entry.tag = tag
        entry.tag_written = True
        for flit in self.egress_queue:
            if flit.tag_sequence == request.sequence and not flit.trailer_known:
                flit.beats[-1] = tag
        return tag

    # Egress

    def egress(self):
        """Return the next flit that egress sends once its trailer has left."""
        if not self.egress_queue:
            raise ModelError("no flit is due at egress")
        flit = self.egress_queue[0]
        if not flit.trailer_known:
            raise ModelError(f"the trailer of flit {flit.sequence} still waits for its tag")
        self.egress_queue.popleft()
        self._count("FLITS")
        if not flit.replay:
            self.sent = (flit.sequence + 1) % SEQUENCE_NUMBERS
        return flit

    # Acknowledgement and retry

    def acknowledge(self, sequence):
        if self.is_sent_outstanding(sequence):
            self.oldest = (sequence + 1) % SEQUENCE_NUMBERS
            return True
        self._count("RTY_DROP")
        return False

    def retry(self, sequence):
        if self.is_sent_outstanding(sequence):
            self.replay_requests.append(sequence)
            self._count("RETRIES")
            return True
        self._count("RTY_DROP")
        return False

    # Rekey link

    def rekey(self, stream, h, h_squared=None):
        """Take a rekey. Returns True when an open aggregate was abandoned."""
        if any(request.stream == stream for request in self.outstanding_masks):
            raise ModelError(f"stream {stream} has a mask outstanding, so the rekey waits")
        # The tag is defined only for H^2 equal to H * H
        if h_squared is not None and h_squared != gf_multiply(h, h):
            raise ValueError(f"rekey of stream {stream} carries an H^2 that is not H * H")
        state = self.streams[stream]

        # Round the counter up to the next aggregate
        rounded = (state.counter + FLITS_PER_AGGREGATE - 1) // FLITS_PER_AGGREGATE * FLITS_PER_AGGREGATE
        abandoned = state.keyed and rounded != state.counter
        if abandoned:
            self._count("ABANDON")

        # Load the key and clear the partial aggregate
        state.counter = rounded
        state.keyed = True
        state.h = h
        state.blocks = []
        return abandoned

    # Register port

    def status(self):
        # Clear walk and rekeys complete at flit level
        value = 1
        value |= int(self.window_full()) << 1
        value |= self.allocated_count() << 8
        value |= self.oldest << 16
        value |= self.next << 24
        return value

    def read_register(self, address):
        address &= 0xFC
        if address == 0x00:
            return REGISTER_ID
        if address == 0x04:
            return (self.hold_depth & 0xFF) | ((STREAMS - 1) << 8)
        if address == 0x08:
            return self.status()
        if address == 0x0C:
            return self.scratch
        if address in EVENT_REGISTERS:
            return self.events[EVENT_REGISTERS[address]]
        return 0

    def write_register(self, address, value):
        address &= 0xFC
        if address == 0x0C:
            self.scratch = value & 0xFFFFFFFF
        elif address in EVENT_REGISTERS:
            self.events[EVENT_REGISTERS[address]] = 0
