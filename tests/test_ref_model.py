# Reference model tests

import random
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

import gen_vectors  # noqa: E402
from ide_tx_ref import (  # noqa: E402
    BLOCK_MASK,
    COUNTER_LIMIT,
    COUNTER_MASK,
    EVENT_COUNTER_MAX,
    FIELD_ONE,
    LENGTH_BLOCK,
    IdeTxModel,
    ModelError,
    aggregate_hash,
    bytes_to_blocks,
    gf_multiply,
    gf_power,
    ghash,
    ghash_blocks,
    ghash_steps,
    interleaved_accumulators,
    length_block,
    stamp_header,
)

VECTOR_FILE = REPOSITORY / "tests" / "cases" / "aggregate_vectors.txt"


def hex_bytes(text):
    return bytes.fromhex("".join(text.split()))


# Known answers typed in from 'The Galois/Counter Mode of Operation (GCM)',
# D. McGrew and J. Viega, Appendix B (AES Test Vectors), test cases 1 to 4.
# X lists the GHASH chain values X_1 to X_(m+n), and E(K, Y0) is used only as
# a given mask, so no AES is needed.
GCM_CASES = {
    1: {
        "H": 0x66E94BD4EF8A2C3B884CFA59CA342B2E,
        "A": "",
        "C": "",
        "X": [],
        "lengths": 0x00000000000000000000000000000000,
        "GHASH": 0x00000000000000000000000000000000,
        "EKY0": 0x58E2FCCEFA7E3061367F1D57A4E7455A,
        "T": 0x58E2FCCEFA7E3061367F1D57A4E7455A,
    },
    2: {
        "H": 0x66E94BD4EF8A2C3B884CFA59CA342B2E,
        "A": "",
        "C": "0388dace60b6a392f328c2b971b2fe78",
        "X": [0x5E2EC746917062882C85B0685353DEB7],
        "lengths": 0x00000000000000000000000000000080,
        "GHASH": 0xF38CBB1AD69223DCC3457AE5B6B0F885,
        "EKY0": 0x58E2FCCEFA7E3061367F1D57A4E7455A,
        "T": 0xAB6E47D42CEC13BDF53A67B21257BDDF,
    },
    3: {
        "H": 0xB83B533708BF535D0AA6E52980D53B78,
        "A": "",
        "C": """42831ec2217774244b7221b784d0d49c e3aa212f2c02a4e035c17e2329aca12e
                21d514b25466931c7d8f6a5aac84aa05 1ba30b396a0aac973d58e091473f5985""",
        "X": [
            0x59ED3F2BB1A0AAA07C9F56C6A504647B,
            0xB714C9048389AFD9F9BC5C1D4378E052,
            0x47400C6577B1EE8D8F40B2721E86FF10,
            0x4796CF49464704B5DD91F159BB1B7F95,
        ],
        "lengths": 0x00000000000000000000000000000200,
        "GHASH": 0x7F1B32B81B820D02614F8895AC1D4EAC,
        "EKY0": 0x3247184B3C4F69A44DBCD22887BBB418,
        "T": 0x4D5C2AF327CD64A62CF35ABD2BA6FAB4,
    },
    4: {
        "H": 0xB83B533708BF535D0AA6E52980D53B78,
        "A": "feedfacedeadbeeffeedfacedeadbeef abaddad2",
        "C": """42831ec2217774244b7221b784d0d49c e3aa212f2c02a4e035c17e2329aca12e
                21d514b25466931c7d8f6a5aac84aa05 1ba30b396a0aac973d58e091""",
        "X": [
            0xED56AAF8A72D67049FDB9228EDBA1322,
            0xCD47221CCEF0554EE4BB044C88150352,
            0x54F5E1B2B5A8F9525C23924751A3CA51,
            0x324F585C6FFC1359AB371565D6C45F93,
            0xCA7DD446AF4AA70CC3C0CD5ABBA6AA1C,
            0x1590DF9B2EB6768289E57D56274C8570,
        ],
        "lengths": 0x00000000000000A000000000000001E0,
        "GHASH": 0x698E57F70E6ECC7FD9463B7260A9AE5F,
        "EKY0": 0x3247184B3C4F69A44DBCD22887BBB418,
        "T": 0x5BC94FBC3221A5DB94FAE95AE7121A47,
    },
}


def case_blocks(case):
    aad = hex_bytes(case["A"])
    text = hex_bytes(case["C"])
    return aad, text, bytes_to_blocks(aad) + bytes_to_blocks(text)


def carryless_reference(x, y):
    # Multiply reflected polynomials and reduce by x^128 + x^7 + x^2 + x + 1
    def reflect(value):
        return int(f"{value:0128b}"[::-1], 2)

    left = reflect(x)
    right = reflect(y)
    product = 0
    for bit in range(128):
        if (right >> bit) & 1:
            product ^= left << bit
    for bit in range(254, 127, -1):
        if (product >> bit) & 1:
            product ^= (1 << bit) | (0x87 << (bit - 128))
    return reflect(product)


def flit_beats(generator, header=None):
    beats = [generator.getrandbits(128) for _ in range(16)]
    if header is not None:
        beats[0] = header
    return beats


def send_aggregate(model, stream, first_sequence, generator):
    flits = []
    for offset in range(4):
        beats = flit_beats(generator)
        flits.append((beats, model.ingress(stream, (first_sequence + offset) % 256, beats)))
    return flits


# GF(2^128) multiply

def test_field_one_is_identity():
    value = 0x0388DACE60B6A392F328C2B971B2FE78
    assert gf_multiply(value, FIELD_ONE) == value
    assert gf_multiply(FIELD_ONE, value) == value


def test_multiply_matches_published_first_step():
    # Case 2 X_1 = C_1 * H and case 3 X_1 = C_1 * H
    assert gf_multiply(0x0388DACE60B6A392F328C2B971B2FE78, GCM_CASES[2]["H"]) == GCM_CASES[2]["X"][0]
    assert gf_multiply(0x42831EC2217774244B7221B784D0D49C, GCM_CASES[3]["H"]) == GCM_CASES[3]["X"][0]


def test_multiply_matches_carryless_reference():
    generator = random.Random(1)
    for _ in range(200):
        x = generator.getrandbits(128)
        y = generator.getrandbits(128)
        assert gf_multiply(x, y) == carryless_reference(x, y)
        assert gf_multiply(x, y) == gf_multiply(y, x)


def test_carryless_reference_matches_published_first_step():
    assert carryless_reference(0x42831EC2217774244B7221B784D0D49C, GCM_CASES[3]["H"]) == GCM_CASES[3]["X"][0]


def test_power_matches_repeated_multiply():
    h = GCM_CASES[3]["H"]
    value = FIELD_ONE
    for exponent in range(10):
        assert gf_power(h, exponent) == value
        value = gf_multiply(value, h)


# GHASH known answers

@pytest.mark.parametrize("number", sorted(GCM_CASES))
def test_published_ghash(number):
    case = GCM_CASES[number]
    aad, text, blocks = case_blocks(case)
    lengths = length_block(8 * len(aad), 8 * len(text))
    assert lengths == case["lengths"]
    assert ghash_steps(case["H"], blocks) == case["X"]
    assert ghash(case["H"], aad, text) == case["GHASH"]
    assert ghash_blocks(case["H"], blocks + [lengths]) == case["GHASH"]


@pytest.mark.parametrize("number", sorted(GCM_CASES))
def test_published_tag_is_ghash_xor_mask(number):
    case = GCM_CASES[number]
    assert case["GHASH"] ^ case["EKY0"] == case["T"]


@pytest.mark.parametrize("number", [2, 3, 4])
def test_published_ghash_interleaved(number):
    case = GCM_CASES[number]
    _, _, blocks = case_blocks(case)
    blocks.append(case["lengths"])
    h = case["H"]
    accumulator_a, accumulator_b = interleaved_accumulators(h, gf_multiply(h, h), blocks)
    assert accumulator_a ^ accumulator_b == case["GHASH"]


@pytest.mark.parametrize("number", [2, 3, 4])
def test_published_ghash_detects_changed_figure(number):
    case = GCM_CASES[number]
    aad, text, _ = case_blocks(case)
    assert ghash(case["H"], aad, text) != case["GHASH"] ^ (1 << 64)
    assert ghash(case["H"] ^ 1, aad, text) != case["GHASH"]


# Aggregate GHASH

def test_length_block_value():
    assert LENGTH_BLOCK == (7680 << 64)
    assert LENGTH_BLOCK == length_block(60 * 128, 0)


@pytest.mark.parametrize("seed", range(6))
def test_aggregate_three_ways(seed):
    generator = random.Random(100 + seed)
    h = generator.getrandbits(128)
    blocks = [generator.getrandbits(128) for _ in range(60)]
    direct = aggregate_hash(h, blocks)

    # Sum of X_i H^(61-i)
    power_sum = 0
    for index, block in enumerate(blocks + [LENGTH_BLOCK]):
        power_sum ^= gf_multiply(block, gf_power(h, 61 - index))
    assert direct == power_sum

    # Even blocks and L on A, odd blocks on B, H^2 steps
    accumulator_a = 0
    accumulator_b = 0
    h_squared = gf_multiply(h, h)
    for index, block in enumerate(blocks):
        if index % 2 == 0:
            accumulator_a = gf_multiply(accumulator_a ^ block, h_squared)
        else:
            accumulator_b = gf_multiply(accumulator_b ^ block, h_squared)
    accumulator_a = gf_multiply(accumulator_a ^ LENGTH_BLOCK, h)
    assert accumulator_a ^ accumulator_b == direct
    assert interleaved_accumulators(h, h_squared, blocks + [LENGTH_BLOCK]) == (accumulator_a, accumulator_b)

    # Same value as GCM GHASH of 960 bytes of AAD and no text
    aad = b"".join(block.to_bytes(16, "big") for block in blocks)
    assert ghash(h, aad, b"") == direct


def test_aggregate_detects_swapped_blocks():
    generator = random.Random(7)
    h = generator.getrandbits(128)
    blocks = [generator.getrandbits(128) for _ in range(60)]
    swapped = list(blocks)
    swapped[14], swapped[15] = swapped[15], swapped[14]
    assert aggregate_hash(h, blocks) != aggregate_hash(h, swapped)
    with pytest.raises(ValueError):
        aggregate_hash(h, blocks[:59])


# Counters, positions and tags

def keyed_model(streams=(5,), **options):
    model = IdeTxModel(**options)
    for stream in streams:
        model.rekey(stream, 0xB83B533708BF535D0AA6E52980D53B78 ^ stream)
    return model


def test_first_aggregate_after_rekey():
    generator = random.Random(11)
    model = keyed_model()
    flits = send_aggregate(model, 5, 0, generator)

    # Write counter, stream, sequence and position into tdata[72:0]
    for counter, (beats, flit) in enumerate(flits):
        fields = counter | (5 << 56) | (counter << 63) | ((counter % 4) << 71)
        assert flit.beats[0] == (beats[0] & ~((1 << 73) - 1) & BLOCK_MASK) | fields
        assert flit.beats[1:15] == beats[1:15]
        assert flit.tuser(0) == 5 | (counter << 7) | (1 << 16)
        assert flit.tuser(15) == 5 | (counter << 7)
    for _, flit in flits[:3]:
        assert flit.beats[15] == 0

    # Close the aggregate on counter 3
    assert model.mask_requests == [(5, 3)]
    assert not flits[3][1].trailer_known
    blocks = [block for _, flit in flits for block in flit.beats[:15]]
    mask = 0x3247184B3C4F69A44DBCD22887BBB418
    tag = model.mask_response(mask)
    assert tag == aggregate_hash(model.streams[5].h, blocks) ^ mask
    assert flits[3][1].beats[15] == tag
    assert model.streams[5].counter == 4


def test_back_to_back_aggregates_are_independent():
    generator = random.Random(12)
    model = keyed_model(mask_source=lambda stream, counter: 0)
    send_aggregate(model, 5, 0, generator)
    second = send_aggregate(model, 5, 4, generator)
    blocks = [block for _, flit in second for block in flit.beats[:15]]
    assert second[3][1].beats[15] == aggregate_hash(model.streams[5].h, blocks)
    assert [beat[1].beats[0] & COUNTER_MASK for beat in second] == [4, 5, 6, 7]


def test_interleaved_streams_keep_their_own_aggregates():
    generator = random.Random(13)
    model = keyed_model(streams=(1, 2), mask_source=lambda stream, counter: counter)
    sent = {1: [], 2: []}
    for sequence, stream in enumerate([1, 2, 2, 1, 1, 2, 1, 2]):
        sent[stream].append(model.ingress(stream, sequence, flit_beats(generator)))
    for stream in (1, 2):
        blocks = [block for flit in sent[stream] for block in flit.beats[:15]]
        assert sent[stream][3].beats[15] == aggregate_hash(model.streams[stream].h, blocks) ^ 3
    assert model.mask_requests == [(1, 3), (2, 3)]


def test_unkeyed_stream_is_held():
    model = keyed_model()
    with pytest.raises(ModelError):
        model.ingress(6, 0, [0] * 16)


def test_counter_exhaustion_is_refused():
    model = keyed_model(mask_source=lambda stream, counter: 0)
    model.streams[5].counter = COUNTER_LIMIT - 4
    generator = random.Random(14)
    flits = send_aggregate(model, 5, 0, generator)
    assert flits[3][1].beats[0] & COUNTER_MASK == COUNTER_MASK
    with pytest.raises(ModelError):
        model.ingress(5, 4, flit_beats(generator))


# Rekey

def test_rekey_rounds_and_counts_abandoned_aggregates():
    generator = random.Random(15)
    model = keyed_model()
    assert model.read_register(0x18) == 0

    # Abandon an aggregate at counter 2
    model.ingress(5, 0, flit_beats(generator))
    model.ingress(5, 1, flit_beats(generator))
    assert model.rekey(5, 0x1234) is True
    assert model.streams[5].counter == 4
    assert model.read_register(0x18) == 1

    # Keep a counter that is already a multiple of 4
    assert model.rekey(5, 0x5678) is False
    assert model.streams[5].counter == 4
    assert model.read_register(0x18) == 1

    # Start the next aggregate at position 0 under the new key
    flits = [model.ingress(5, 2 + offset, flit_beats(generator)) for offset in range(4)]
    assert [flit.beats[0] & COUNTER_MASK for flit in flits] == [4, 5, 6, 7]
    blocks = [block for flit in flits for block in flit.beats[:15]]
    assert model.mask_response(0) == aggregate_hash(0x5678, blocks)


def test_rekey_waits_for_outstanding_mask():
    generator = random.Random(16)
    model = keyed_model()
    send_aggregate(model, 5, 0, generator)
    with pytest.raises(ModelError):
        model.rekey(5, 0x99)
    model.rekey(6, 0x99)
    model.mask_response(0)
    model.rekey(5, 0x99)


def test_rekey_checks_h_squared():
    model = IdeTxModel()
    h = 0x66E94BD4EF8A2C3B884CFA59CA342B2E
    model.rekey(9, h, gf_multiply(h, h))
    with pytest.raises(ValueError):
        model.rekey(9, h, h)


def test_first_rekey_after_reset_abandons_nothing():
    model = IdeTxModel()
    assert model.rekey(0, 1) is False
    assert model.read_register(0x18) == 0


# Acknowledgement window and replay

def run_flits(model, count, stream=5, first_sequence=0, generator=None):
    generator = generator or random.Random(17)
    flits = []
    for offset in range(count):
        flits.append(model.ingress(stream, (first_sequence + offset) % 256, flit_beats(generator)))
    return flits


def test_acknowledge_moves_oldest_only_when_sent_outstanding():
    model = keyed_model(mask_source=lambda stream, counter: 0)
    run_flits(model, 6)
    assert model.allocated_count() == 6

    # Refuse an acknowledgement of a flit not yet sent
    assert model.acknowledge(2) is False
    assert model.read_register(0x10) == 1
    for _ in range(4):
        model.egress()
    assert model.sent == 4
    assert model.acknowledge(2) is True
    assert model.oldest == 3
    assert model.allocated_count() == 3

    # Refuse one already acknowledged
    assert model.acknowledge(1) is False
    assert model.read_register(0x10) == 2


def test_retry_is_forwarded_only_when_sent_outstanding():
    model = keyed_model(mask_source=lambda stream, counter: 0)
    run_flits(model, 5)
    for _ in range(3):
        model.egress()
    assert model.retry(1) is True
    assert model.retry(3) is False
    assert model.replay_requests == [1]
    assert model.read_register(0x34) == 1
    assert model.read_register(0x10) == 1


def test_replay_restores_counter_and_tag():
    model = keyed_model(mask_source=lambda stream, counter: 0xABC)
    originals = run_flits(model, 6)
    for _ in range(6):
        model.egress()
    counters_before = model.streams[5].counter
    pointers_before = (model.oldest, model.sent, model.next)

    # Resend flits 1 to 5 with fresh header bits
    generator = random.Random(18)
    for sequence in range(1, 6):
        beats = flit_beats(generator)
        flit = model.ingress(5, sequence, beats, replay=True)
        original = originals[sequence]
        assert flit.beats[0] & COUNTER_MASK == original.beats[0] & COUNTER_MASK
        assert flit.beats[0] >> 73 == beats[0] >> 73
        assert (flit.beats[0] >> 56) & ((1 << 17) - 1) == (original.beats[0] >> 56) & ((1 << 17) - 1)
        assert flit.beats[15] == original.beats[15]
        assert flit.tuser(3) == 5 | (sequence << 7) | (1 << 15)
    assert originals[3].beats[15] != 0
    assert originals[5].beats[15] == 0

    # Leave counters, pointers and masks alone
    assert model.streams[5].counter == counters_before
    assert (model.oldest, model.sent, model.next) == pointers_before
    assert model.mask_requests == [(5, 3)]


def test_replay_of_unallocated_number_is_dropped():
    model = keyed_model(mask_source=lambda stream, counter: 0)
    run_flits(model, 3)
    assert model.ingress(5, 3, [0] * 16, replay=True) is None
    assert model.ingress(5, 200, [0] * 16, replay=True) is None
    assert model.read_register(0x14) == 2

    # Accept allocated numbers that have not left egress yet
    assert model.ingress(5, 2, [0] * 16, replay=True) is not None


def test_replayed_closing_trailer_waits_for_tag():
    model = keyed_model()
    originals = run_flits(model, 4)
    replayed = model.ingress(5, 3, [0] * 16, replay=True)
    assert not replayed.trailer_known
    tag = model.mask_response(0x55)
    assert replayed.beats[15] == tag == originals[3].beats[15]


def test_tag_written_bit_clears_on_reallocation():
    model = keyed_model(mask_source=lambda stream, counter: 0)
    run_flits(model, 4)
    assert model.log[3].tag_written
    for _ in range(4):
        model.egress()
    model.acknowledge(3)

    # Wrap the sequence numbers round to 3 again
    run_flits(model, 252, first_sequence=4)
    for _ in range(252):
        model.egress()
    model.acknowledge(255)
    model.mask_source = None
    run_flits(model, 4, first_sequence=0)
    assert model.log[3].counter == 259
    assert not model.log[3].tag_written
    model.mask_response(0)
    assert model.log[3].tag_written


def test_window_limit():
    model = keyed_model(mask_source=lambda stream, counter: 0)
    run_flits(model, 253)
    assert model.new_ready()
    run_flits(model, 1, first_sequence=253)
    assert not model.new_ready()
    assert not model.window_full()
    run_flits(model, 1, first_sequence=254)
    assert model.window_full()
    assert model.read_register(0x08) & 0x2
    with pytest.raises(ModelError):
        model.ingress(5, 255, [0] * 16)

    # Always accept a replay while full
    assert model.ingress(5, 0, [0] * 16, replay=True) is not None


def test_unexpected_sequence_number_is_sent_and_counted():
    model = keyed_model(mask_source=lambda stream, counter: 0)
    run_flits(model, 2)
    flit = model.ingress(5, 7, [0] * 16)
    assert flit is not None
    assert model.read_register(0x2C) == 1
    assert model.next == 8


def test_egress_order_and_flit_count():
    model = keyed_model()
    flits = run_flits(model, 4)
    for expected in flits[:3]:
        assert model.egress() is expected
    with pytest.raises(ModelError):
        model.egress()
    model.mask_response(1)
    assert model.egress() is flits[3]
    assert model.read_register(0x30) == 4
    with pytest.raises(ModelError):
        model.egress()


# Mask link and reset

def test_stray_mask_is_counted():
    model = keyed_model()
    assert model.mask_response(0x1) is None
    assert model.read_register(0x20) == 1


def test_reset_clears_state_and_orphans_outstanding_mask():
    model = keyed_model()
    run_flits(model, 4)
    model.write_register(0x0C, 0xCAFEF00D)
    model.reset()
    assert model.streams[5].counter == 0
    assert not model.streams[5].keyed
    assert (model.oldest, model.sent, model.next) == (0, 0, 0)
    assert model.read_register(0x0C) == 0
    with pytest.raises(ModelError):
        model.egress()
    with pytest.raises(ModelError):
        model.ingress(5, 0, [0] * 16)

    # Count the response to the lost request as stray
    assert model.mask_response(0x1) is None
    assert model.read_register(0x20) == 1


# Registers

def test_register_map():
    model = keyed_model(hold_depth=13, mask_source=lambda stream, counter: 0)
    assert model.read_register(0x00) == 0x49445458
    assert model.read_register(0x04) == 13 | (127 << 8)
    assert model.read_register(0x07) == model.read_register(0x04)
    model.write_register(0x0C, 0x12345678)
    assert model.read_register(0x0C) == 0x12345678
    model.write_register(0x00, 0)
    assert model.read_register(0x00) == 0x49445458
    assert model.read_register(0x38) == 0
    assert model.read_register(0xFC) == 0

    # Check the status fields
    run_flits(model, 5)
    for _ in range(5):
        model.egress()
    model.acknowledge(1)
    status = model.read_register(0x08)
    assert status & 0x1 == 1
    assert (status >> 8) & 0xFF == 3
    assert (status >> 16) & 0xFF == 2
    assert (status >> 24) & 0xFF == 5


def test_event_counters_saturate_and_clear():
    model = IdeTxModel()
    for _ in range(EVENT_COUNTER_MAX + 5):
        model.acknowledge(0)
    assert model.read_register(0x10) == 0xFFFF
    model.write_register(0x10, 0x1234)
    assert model.read_register(0x10) == 0


# Testbench vectors

def read_vector_words(text):
    words = []
    for number, line in enumerate(text.splitlines(), start=1):
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        if len(line) != 32 or any(character not in "0123456789abcdef" for character in line):
            raise ValueError(f"line {number} is not one 128-bit hex word: {line!r}")
        words.append(int(line, 16))
    if not words or len(words) != 1 + words[0] * gen_vectors.WORDS_PER_RECORD:
        raise ValueError("the word count does not match the record count")
    return words


def check_vector_words(words):
    size = gen_vectors.WORDS_PER_RECORD
    for record in range(words[0]):
        chunk = words[1 + record * size:1 + (record + 1) * size]
        stream = chunk[0] >> 56
        base_counter = chunk[0] & COUNTER_MASK
        h, h_squared, blocks = chunk[1], chunk[2], chunk[3:63]
        assert stream < 128
        assert h_squared == gf_multiply(h, h)
        assert [blocks[15 * flit] & COUNTER_MASK for flit in range(4)] == [base_counter + flit for flit in range(4)]
        assert chunk[63] == LENGTH_BLOCK
        assert (chunk[64], chunk[65]) == interleaved_accumulators(h, h_squared, blocks + [LENGTH_BLOCK])
        assert chunk[66] == ghash_blocks(h, blocks + [LENGTH_BLOCK])
        assert chunk[66] == chunk[64] ^ chunk[65]
        assert chunk[68] == chunk[66] ^ chunk[67]


def test_vector_file_is_current():
    assert VECTOR_FILE.read_text() == gen_vectors.render(gen_vectors.build_records())


def test_vector_file_contents():
    text = VECTOR_FILE.read_text()
    assert text.splitlines()[0].startswith("// Generated by model/gen_vectors.py")
    words = read_vector_words(text)
    assert words[0] >= 4
    check_vector_words(words)


def test_vector_checks_reject_bad_files():
    text = VECTOR_FILE.read_text()
    lines = text.splitlines()
    data_line = next(index for index, line in enumerate(lines) if index > 3 and not line.startswith("//"))

    # Reject a short word
    short = list(lines)
    short[data_line] = short[data_line][1:]
    with pytest.raises(ValueError):
        read_vector_words("\n".join(short))

    # Reject a changed Y
    words = read_vector_words(text)
    words[1 + 66] ^= 1
    with pytest.raises(AssertionError):
        check_vector_words(words)


def test_vector_records_match_model_flow():
    words = read_vector_words(VECTOR_FILE.read_text())
    size = gen_vectors.WORDS_PER_RECORD
    checked = 0
    for record in range(words[0]):
        chunk = words[1 + record * size:1 + (record + 1) * size]
        stream = chunk[0] >> 56
        base_counter = chunk[0] & COUNTER_MASK
        if base_counter % 4 or base_counter > 64:
            continue

        # Replay the record's flits through the model
        model = IdeTxModel(mask_source=lambda s, c: chunk[67])
        model.rekey(stream, chunk[1], chunk[2])
        model.streams[stream].counter = base_counter
        for flit in range(4):
            beats = chunk[3 + 15 * flit:3 + 15 * (flit + 1)] + [0]
            beats[0] = stamp_header(beats[0], 0)
            result = model.ingress(stream, flit, beats)
        assert result.beats[15] == chunk[68]
        checked += 1
    assert checked >= 3
