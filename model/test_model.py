#!/usr/bin/env python3
import random
import sys
import traceback

import adelboden_model as m


def random_message(rng):
    return [rng.randrange(1024) for _ in range(m.K)]


def with_errors(codeword, positions, rng):
    received = list(codeword)
    for position in positions:
        received[position] ^= rng.randrange(1, 1024)
    return received


def poly_mod(dividend, divisor):
    """Long division over GF(2^10), both high coefficient first."""
    remainder = list(dividend)
    for i in range(len(dividend) - len(divisor) + 1):
        factor = remainder[i]
        if factor:
            for j, coefficient in enumerate(divisor):
                remainder[i + j] ^= m.gf_mul(factor, coefficient)
    return remainder[len(dividend) - len(divisor) + 1:]


def plain_scramble(bits, history):
    """out_i = in_i ^ out_(i-39) ^ out_(i-58) on bit lists, history oldest first."""
    line = list(history)
    for bit in bits:
        line.append(bit ^ line[-39] ^ line[-58])
    return line[len(history):]


def to_bits(value, width):
    return [(value >> i) & 1 for i in range(width)]


def from_bits(bits):
    return sum(bit << i for i, bit in enumerate(bits))


# field and code
def test_field():
    assert m.EXP[10] == 0x009
    assert all(m.EXP[i] != 1 for i in range(1, m.FIELD_ORDER))
    rng = random.Random(1)
    for _ in range(200):
        a = rng.randrange(1, 1024)
        assert m.gf_mul(a, m.gf_inv(a)) == 1


def test_generator_roots():
    assert len(m.GENERATOR) == 15 and m.GENERATOR[14] == 1
    for j in range(14):
        assert m.poly_eval(m.GENERATOR, m.gf_pow_alpha(j)) == 0
    assert m.poly_eval(m.GENERATOR, m.gf_pow_alpha(14)) != 0


def test_encode_systematic():
    rng = random.Random(2)
    generator_high_first = m.GENERATOR[::-1]
    for _ in range(5):
        message = random_message(rng)
        codeword = m.rs_encode(message)
        assert codeword[:m.K] == message
        assert codeword[m.K:] == poly_mod(message + [0] * 14, generator_high_first)
        assert m.syndromes(codeword) == [0] * 14


def test_decode_up_to_t():
    rng = random.Random(3)
    message = random_message(rng)
    codeword = m.rs_encode(message)
    for errors in range(8):
        for trial in range(25):
            if trial == 0:
                positions = list(range(m.N - errors, m.N))
            elif trial == 1:
                positions = list(range(errors))
            else:
                positions = rng.sample(range(m.N), errors)
            result = m.rs_decode(with_errors(codeword, positions, rng))
            assert result.symbols == codeword
            assert result.correctable and result.degree == errors and result.roots == errors
            assert sorted(index for index, _ in result.corrections) == sorted(positions)


def test_beyond_t_statistics():
    rng = random.Random(4)
    codeword = m.rs_encode(random_message(rng))
    cases = 1500
    degree_seven = with_roots = correctable = 0
    for _ in range(cases):
        result = m.rs_decode(with_errors(codeword, rng.sample(range(m.N), rng.randint(8, 15)), rng))
        degree_seven += result.degree == 7
        with_roots += result.roots > 0
        correctable += result.correctable
        assert result.roots < result.degree or not result.correctable
    assert degree_seven >= 0.99 * cases
    assert correctable <= 2
    assert 0.35 * cases <= with_roots <= 0.47 * cases


def test_uncorrectable_keeps_root_corrections():
    rng = random.Random(5)
    codeword = m.rs_encode(random_message(rng))
    while True:
        received = with_errors(codeword, rng.sample(range(m.N), 9), rng)
        result = m.rs_decode(received)
        if result.roots:
            break
    assert not result.correctable
    expected = list(received)
    for index, value in result.corrections:
        expected[index] ^= value
    assert result.symbols == expected
    assert m.rs_decode(received, fec_enable=False).symbols == received


def parity_errors(target):
    """Errors in c_514..c_527 whose syndromes equal target."""
    from make_decode_cases import solve_pattern
    positions = list(range(m.K, m.N))
    pattern = [0] * m.N
    for position, value in zip(positions, solve_pattern(target, positions)):
        pattern[position] = value
    assert m.syndromes(pattern) == target
    return pattern


def one_syndrome(index, value=0x001):
    return [value if j == index else 0 for j in range(14)]


def test_register_length_rule():
    rng = random.Random(17)
    codeword = m.rs_encode(random_message(rng))
    long_targets = [one_syndrome(j) for j in (7, 8, 9, 10)]
    long_targets += [[0x001 if j in (0, index) else 0 for j in range(14)] for index in (8, 9, 10)]
    for target in long_targets:
        received = [c ^ e for c, e in zip(codeword, parity_errors(target))]
        result = m.rs_decode(received)
        assert result.length > m.T and not result.correctable and result.roots == 0
        assert result.symbols == received and m.codeword_bad(result)
    for index in range(7):
        received = [c ^ e for c, e in zip(codeword, parity_errors(one_syndrome(index)))]
        result = m.rs_decode(received)
        assert (result.length, result.degree, result.roots) == (index + 1, 0, 0)
        assert not result.correctable and result.symbols == received and m.codeword_bad(result)

    # one root of a degree-1 locator under L = 2 is corrected, yet the codeword is uncorrectable
    received = [c ^ e for c, e in zip(codeword, parity_errors(one_syndrome(0, 0x3A4)))]
    received[374] ^= 0x255
    result = m.rs_decode(received)
    assert (result.length, result.degree, result.roots) == (2, 1, 1)
    assert result.corrections == [(374, 0x255)] and not result.correctable and m.codeword_bad(result)
    assert result.symbols[374] == codeword[374] and any(m.syndromes(result.symbols))
    assert m.rs_decode(received, fec_enable=False).symbols == received


def test_ribm_matches_berlekamp_massey():
    rng = random.Random(6)
    codeword = m.rs_encode(random_message(rng))
    for errors in list(range(16)) * 20:
        syndrome_values = m.syndromes(with_errors(codeword, rng.sample(range(m.N), errors), rng))
        locator, evaluator = m.ribm(syndrome_values)
        classic, length = m.berlekamp_massey(syndrome_values)
        if length > m.T:
            continue
        scale = locator[0]
        assert scale != 0
        assert locator == [m.gf_mul(scale, c) for c in classic] + [0] * (8 - len(classic))

        # classic evaluator with X^(1-b) gives the same values at every root, correctable or not
        product = [0] * 14
        for i, a in enumerate(classic):
            for j, s in enumerate(syndrome_values):
                if i + j < 14:
                    product[i + j] ^= m.gf_mul(a, s)
        for index, value in m.chien_forney(locator, evaluator):
            exponent = m.position_exponent(index)
            x_inverse = m.gf_pow_alpha(-exponent)
            derivative = m.poly_eval([c if i % 2 else 0 for i, c in enumerate(classic)], x_inverse)
            derivative = m.gf_mul(derivative, m.gf_pow_alpha(exponent))
            classic_value = m.gf_mul(m.gf_mul(m.gf_pow_alpha(exponent), m.poly_eval(product, x_inverse)),
                                     m.gf_inv(derivative))
            assert value == classic_value


# 66b coding
def test_66b_tables():
    assert m.encode_66b(0x0123456789ABCDEF, 0x00) == (True, 0x0123456789ABCDEF)
    assert m.encode_66b(0x11223344556677FB, 0x01) == (False, 0x1122334455667778)
    assert m.encode_66b(0x112233445566779C, 0x01) == (False, 0x112233445566774B)
    assert m.encode_66b(0x0707070707070707, 0xFF) == (False, 0x1E)
    idle_and_error = m.encode_66b(0x07070707070707FE, 0xFF)
    assert idle_and_error == (False, 0x1E | 0x1E << 8)
    all_error = (False, sum(0x1E << (8 + 7 * k) for k in range(8)) | 0x1E)
    assert m.encode_66b(0x11223344556677FB, 0x03) == all_error
    assert m.encode_66b(0x1122334455667700, 0x01) == all_error
    assert m.decode_66b(True, 0xDEADBEEF00000000) == (0xDEADBEEF00000000, 0x00)
    assert m.decode_66b(False, 0x1122334455667778) == (0x11223344556677FB, 0x01)
    assert m.decode_66b(False, 0x112233445566774B) == (0x112233445566779C, 0x01)
    assert m.decode_66b(False, 0x1E | 0x1E << 8) == (0x07070707070707FE, 0xFF)
    assert m.decode_66b(False, 0x1122334455667755) == (0xFEFEFEFEFEFEFEFE, 0xFF)
    assert m.decode_66b(True, 0, header_valid=False) == (0xFEFEFEFEFEFEFEFE, 0xFF)
    assert m.IDLE_BLOCK == (False, 0x1E)


# scrambler
def test_scrambler_matches_recurrence():
    rng = random.Random(7)
    scrambler = m.Scrambler()
    payloads = [rng.getrandbits(64) for _ in range(40)]
    scrambled = [scrambler.scramble(p) for p in payloads]
    bits = [b for p in payloads for b in to_bits(p, 64)]
    expected = plain_scramble(bits, [1] * 58)
    assert [b for s in scrambled for b in to_bits(s, 64)] == expected


def test_scrambler_round_trip():
    rng = random.Random(8)
    scrambler = m.Scrambler()
    descrambler = m.Descrambler(rng.getrandbits(58))
    payloads = [rng.getrandbits(64) for _ in range(50)]
    recovered = [descrambler.descramble(scrambler.scramble(p)) for p in payloads]
    assert recovered[1:] == payloads[1:]
    assert recovered[0] >> 58 == payloads[0] >> 58


# transcoding
BLOCK_TYPES = [0x00, 0x1E, 0x2D, 0x33, 0x4B, 0x55, 0x66, 0x78, 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF]


def test_type_table():
    assert m.TYPE_FROM_HIGH_NIBBLE == BLOCK_TYPES
    assert all(block_type >> 4 == high for high, block_type in enumerate(BLOCK_TYPES))


def test_transcode_layout():
    rng = random.Random(9)
    payloads = [rng.getrandbits(64) for _ in range(4)]
    data_only = m.transcode([(True, p) for p in payloads])
    assert data_only & 1 == 1
    assert [(data_only >> (1 + 64 * k)) & m.MASK64 for k in range(4)] == payloads
    mixed = m.transcode([(True, payloads[0]), (False, payloads[1]), (False, payloads[2]), (True, payloads[3])])
    bits = to_bits(mixed, 257)
    assert bits[0:5] == [0, 1, 0, 0, 1]
    expected = to_bits(payloads[0], 64) + to_bits(payloads[1], 64)[4:] + to_bits(payloads[2], 64) + to_bits(payloads[3], 64)
    assert bits[5:] == expected


def test_transcode_round_trip():
    rng = random.Random(10)
    for pattern in range(16):
        for block_type in BLOCK_TYPES:
            plain = []
            for k in range(4):
                if (pattern >> k) & 1:
                    plain.append((True, rng.getrandbits(64)))
                else:
                    plain.append((False, rng.getrandbits(56) << 8 | block_type))
            history = rng.getrandbits(58)
            scrambler = m.Scrambler(history)
            scrambled = [(d, scrambler.scramble(p)) for d, p in plain]
            value = m.transcode(scrambled)
            descrambler = m.Descrambler(history)
            recovered = m.detranscode(value, descrambler)
            assert [(d, p) for d, p, _ in recovered] == plain
            assert descrambler.history == scrambler.history


def test_transcode_invalid_flags():
    rng = random.Random(11)
    value = rng.getrandbits(257) & ~0x1F | 0x1E
    descrambler = m.Descrambler(rng.getrandbits(58))
    blocks = m.detranscode(value, descrambler)
    assert all(not valid for _, _, valid in blocks)
    assert descrambler.history == value >> 199


# whole chain
def random_framer_word(rng):
    choice = rng.random()
    if choice < 0.6:
        return rng.getrandbits(64), 0x00
    if choice < 0.7:
        return rng.getrandbits(56) << 8 | 0xFB, 0x01
    if choice < 0.8:
        return rng.getrandbits(56) << 8 | 0x9C, 0x01
    if choice < 0.9:
        return 0x0707070707070707, 0xFF
    return rng.getrandbits(64), rng.choice([0x0F, 0x01, 0xFF])


def plain_transmit_codeword(words, history_bits):
    """Contract transmit path on bit lists, sharing only the 66b table and the field."""
    line = []
    blocks = []
    for word in words:
        is_data, payload = m.encode_66b(*word)
        scrambled = plain_scramble(to_bits(payload, 64), history_bits[-58:])
        history_bits = history_bits + scrambled
        blocks.append((is_data, scrambled))
    for i in range(20):
        group = blocks[4 * i:4 * i + 4]
        if all(d for d, _ in group):
            line += [1] + [b for _, bits in group for b in bits]
            continue
        line += [0] + [int(d) for d, _ in group]
        first = next(k for k, (d, _) in enumerate(group) if not d)
        for k, (_, bits) in enumerate(group):
            line += bits[4:] if k == first else bits
    message = [from_bits(line[10 * s:10 * s + 10]) for s in range(m.K)]
    parity = poly_mod(message + [0] * 14, m.GENERATOR[::-1])
    for symbol in parity:
        line += to_bits(symbol, 10)
    return line, history_bits


def test_transmit_matches_plain_path():
    rng = random.Random(12)
    codewords = [[random_framer_word(rng) for _ in range(80)] for _ in range(3)]
    pma = m.transmit(codewords)
    history = [1] * 58
    line = []
    for words in codewords:
        bits, history = plain_transmit_codeword(words, history)
        line += bits
    assert len(pma) == 198
    assert pma == [from_bits(line[80 * w:80 * w + 80]) for w in range(198)]


def test_chain_at_offsets():
    rng = random.Random(13)
    codewords = [[random_framer_word(rng) for _ in range(80)] for _ in range(4)]
    bits = m.stream_bits(m.transmit(codewords))
    expected = [m.decode_66b(*m.encode_66b(*w)) for words in codewords[1:] for w in words]
    for offset in (0, 1, 9, 79, 80, 81, 5279):
        shifted = bits << offset | rng.getrandbits(offset)
        words = [(shifted >> (80 * w)) & m.MASK80 for w in range((4 * 5280 + offset + 79) // 80)]
        records, counters = m.receive(words, offset)
        assert [r.delivered for r in records] == [False, True, True, True]
        assert [w for r in records for w in r.words] == expected
        assert counters == m.Counters()


def test_chain_with_correctable_errors():
    rng = random.Random(14)
    codewords = [[random_framer_word(rng) for _ in range(80)] for _ in range(9)]
    transmitter = m.Transmitter()
    pma = []
    for index, words in enumerate(codewords):
        codeword = transmitter.codeword(words)
        if index:
            codeword = with_errors(codeword, rng.sample(range(m.N), index - 1), rng)
        pma += m.pma_from_codeword(codeword)
    records, counters = m.receive(pma)
    expected = [m.decode_66b(*m.encode_66b(*w)) for words in codewords[1:] for w in words]
    assert [w for r in records for w in r.words] == expected
    assert counters == m.Counters(corrected_symbols=sum(range(8)), corrected_codewords=7)


# lock rules
def test_lock_rules():
    rng = random.Random(15)
    zero = [0] * m.N
    assert not m.candidate_passes(zero)
    lowest_weight = [0] * (m.N - 15) + m.GENERATOR[::-1]
    assert m.syndromes(lowest_weight) == [0] * 14
    assert m.candidate_passes(lowest_weight)
    valid = m.rs_encode(random_message(rng))
    assert m.candidate_passes(valid)
    assert not m.candidate_passes(with_errors(valid, [100], rng))
    sparse = m.rs_decode(with_errors(zero, [3, 200, 527], rng))
    assert sparse.correctable and m.codeword_bad(sparse)
    assert not m.codeword_bad(m.rs_decode(with_errors(valid, [5, 6, 7], rng)))
    assert m.codeword_bad(m.rs_decode(with_errors(valid, rng.sample(range(m.N), 12), rng)))


def test_lock_loss_after_four_bad():
    rng = random.Random(16)
    transmitter = m.Transmitter()
    pma = []
    for index in range(8):
        codeword = transmitter.codeword([random_framer_word(rng) for _ in range(80)])
        if index in (1, 3, 4, 5, 6):
            codeword = with_errors(codeword, rng.sample(range(m.N), 12), rng)
        pma += m.pma_from_codeword(codeword)
    records, counters = m.receive(pma)
    assert counters.lock_losses == 1
    assert counters.uncorrectable_codewords == 5
    assert [r.delivered for r in records] == [False] + [True] * 6 + [False]


def test_lock_loss_after_four_short_registers():
    rng = random.Random(18)
    transmitter = m.Transmitter()
    pma = []
    for index in range(14):
        codeword = transmitter.codeword([random_framer_word(rng) for _ in range(80)])
        if index == 4 or 8 <= index <= 11:
            target = one_syndrome(7) if index in (4, 8) else one_syndrome(index - 8)
            codeword = [c ^ e for c, e in zip(codeword, parity_errors(target))]
        pma += m.pma_from_codeword(codeword)
    records, counters = m.receive(pma)
    assert counters == m.Counters(uncorrectable_codewords=5, lock_losses=1)
    assert [r.delivered for r in records] == [False] + [True] * 11 + [False, True]


def test_hunt_order():
    assert m.hunt_order(10, 5) == [10, 11, 9, 12, 8]
    assert m.hunt_order(0, 3) == [0, 1, 5279]
    assert sorted(m.hunt_order(77)) == list(range(5280))


# counters and configuration
def test_counters_saturate():
    counters = m.Counters(corrected_symbols=0xFFFD)
    counters.add("corrected_symbols", 7)
    assert counters.corrected_symbols == 0xFFFF


def test_config_packets():
    request = m.encode_request(m.OPCODE_WRITE, 0x00, 0x00000002, 0xA7)
    assert request == 0xA700000002_00_02_5C
    assert m.is_request(request, 0x01) and not m.is_request(request, 0x00)
    assert m.unpack_packet(request) == (0x5C, 0x02, 0x00, 0x00000002, 0xA7)
    registers = m.LinkRegisters()
    registers.counters.uncorrectable_codewords = 9
    read = lambda address, tag=1: m.unpack_packet(registers.handle(m.encode_request(m.OPCODE_READ, address, 0, tag)))
    assert read(0x00) == (0x5C, 0x81, 0x00, 0x3, 1)
    assert read(0x04) == (0x5C, 0x81, 0x04, 9, 1)
    assert read(0x04) == (0x5C, 0x81, 0x04, 0, 1)
    assert m.unpack_packet(registers.handle(request)) == (0x5C, 0x82, 0x00, 0x2, 0xA7)
    assert not registers.link_enable and registers.fec_enable
    assert m.unpack_packet(registers.handle(m.encode_request(m.OPCODE_WRITE, 0x03, 5, 2))) == (0x5C, 0x80, 0x03, 0, 2)
    assert m.unpack_packet(registers.handle(m.encode_request(m.OPCODE_READ, 0x06, 0, 3))) == (0x5C, 0x80, 0x06, 0, 3)
    assert m.unpack_packet(registers.handle(m.encode_request(0x07, 0x00, 0, 4))) == (0x5C, 0x80, 0x00, 0, 4)
    assert registers.control == 0x2


# generated vectors
def test_cases_are_current():
    import make_cases
    stale = []
    for name, lines in make_cases.build_all().items():
        path = make_cases.CASES / name
        if not path.exists() or path.read_text() != make_cases.render(lines):
            stale.append(name)
    assert not stale, f"regenerate with model/make_cases.py: {stale}"


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_") and callable(function)]
    failed = []
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception:
            failed.append(name)
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
