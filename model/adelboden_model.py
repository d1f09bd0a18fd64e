from dataclasses import dataclass, field

# field and code
FIELD_POLY = 0x409
FIELD_ORDER = 1023
SYMBOL_MASK = 0x3FF
N = 528
K = 514
T = 7
PARITY = 2 * T
FIRST_ROOT = 0

BLOCKS_PER_CODEWORD = 80
TRANSCODED_PER_CODEWORD = 20
PMA_BITS = 80
PMA_WORDS_PER_CODEWORD = N * 10 // PMA_BITS
CODEWORD_BITS = N * 10
MASK64 = (1 << 64) - 1
MASK80 = (1 << 80) - 1

EXP = [0] * (2 * FIELD_ORDER)
LOG = [0] * 1024
_value = 1
for _power in range(FIELD_ORDER):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x400:
        _value ^= FIELD_POLY
for _power in range(FIELD_ORDER, 2 * FIELD_ORDER):
    EXP[_power] = EXP[_power - FIELD_ORDER]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inv(a):
    # the hardware inverse table maps 0 to 0, so a zero divisor gives a zero quotient
    if a == 0:
        return 0
    return EXP[FIELD_ORDER - LOG[a]]


def gf_pow_alpha(exponent):
    return EXP[exponent % FIELD_ORDER]


def poly_eval(coefficients, x):
    """Evaluate sum coefficients[i] * x^i."""
    result = 0
    for coefficient in reversed(coefficients):
        result = gf_mul(result, x) ^ coefficient
    return result


def generator_poly(first_root=FIRST_ROOT):
    """g(x) = prod (x + alpha^j), j = first_root .. first_root + 13, index i = coefficient of x^i."""
    gen = [1]
    for j in range(first_root, first_root + PARITY):
        root = gf_pow_alpha(j)
        shifted = [0] + gen
        for i in range(len(gen)):
            shifted[i] ^= gf_mul(gen[i], root)
        gen = shifted
    return gen


GENERATOR = generator_poly()


# rs encoder
def rs_encode(message, generator=None):
    """Message symbols m_0..m_513 to codeword symbols c_0..c_527 (c_s is the coefficient of x^(527-s))."""
    gen = GENERATOR if generator is None else generator
    assert len(message) == K
    remainder = [0] * PARITY
    for symbol in message:
        feedback = symbol ^ remainder[PARITY - 1]
        for i in range(PARITY - 1, 0, -1):
            remainder[i] = remainder[i - 1] ^ gf_mul(feedback, gen[i])
        remainder[0] = gf_mul(feedback, gen[0])
    return list(message) + remainder[::-1]


def syndromes(codeword):
    result = []
    for j in range(FIRST_ROOT, FIRST_ROOT + PARITY):
        if j == 0:
            accumulator = 0
            for symbol in codeword:
                accumulator ^= symbol
            result.append(accumulator)
            continue
        root_log = j % FIELD_ORDER
        accumulator = 0
        for symbol in codeword:
            if accumulator:
                accumulator = EXP[LOG[accumulator] + root_log]
            accumulator ^= symbol
        result.append(accumulator)
    return result


# solvers
def ribm(syndrome_values):
    """Reformulated inversionless Berlekamp-Massey array with 3t+1 elements.

    Returns (lambda_0..lambda_7, omega_0..omega_6) as the 8 and 7 coefficient result registers hold them.
    The evaluator is the high-order one of the array, so error values carry the factor X^-(2t-1).
    """
    size = 3 * T + 1
    delta = list(syndrome_values) + [0] * (size - PARITY)
    delta[3 * T] = 1
    theta = list(delta)
    gamma = 1
    k = 0
    for _ in range(PARITY):
        discrepancy = delta[0]
        extended = delta + [0]
        new_delta = [gf_mul(gamma, extended[i + 1]) ^ gf_mul(discrepancy, theta[i]) for i in range(size)]
        if discrepancy != 0 and k >= 0:
            theta = extended[1:size + 1]
            gamma = discrepancy
            k = -k - 1
        else:
            k += 1
        delta = new_delta
    return delta[T:2 * T + 1], delta[0:T]


def berlekamp_massey(syndrome_values):
    """Classic Berlekamp-Massey, returns (locator, length L). Used to cross-check the array."""
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    last_discrepancy = 1
    for r in range(len(syndrome_values)):
        discrepancy = syndrome_values[r]
        for i in range(1, length + 1):
            if i < len(locator):
                discrepancy ^= gf_mul(locator[i], syndrome_values[r - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf_mul(discrepancy, gf_inv(last_discrepancy))
        candidate = list(locator) + [0] * max(0, len(previous) + shift - len(locator))
        for i, coefficient in enumerate(previous):
            candidate[i + shift] ^= gf_mul(scale, coefficient)
        if 2 * length <= r:
            previous = locator
            length = r + 1 - length
            last_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = candidate
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, length


def poly_degree(coefficients):
    for i in range(len(coefficients) - 1, -1, -1):
        if coefficients[i]:
            return i
    return -1


# chien and forney
def position_exponent(index):
    """Codeword symbol c_index sits at X = alpha^(527 - index)."""
    return N - 1 - index


def chien_forney(locator, evaluator):
    """Return the list of (symbol index, error value) for every root among the 528 positions."""
    odd_part = [coefficient if i % 2 else 0 for i, coefficient in enumerate(locator)]
    found = []
    for index in range(N):
        exponent = position_exponent(index)
        x_inverse = gf_pow_alpha(-exponent)
        if poly_eval(locator, x_inverse) != 0:
            continue
        # x * lambda'(x) is the odd part of lambda, so lambda'(X^-1) = X * odd(X^-1)
        derivative = gf_mul(gf_pow_alpha(exponent), poly_eval(odd_part, x_inverse))
        numerator = gf_mul(gf_pow_alpha(-(2 * T - 1 + FIRST_ROOT) * exponent), poly_eval(evaluator, x_inverse))
        found.append((index, gf_mul(numerator, gf_inv(derivative))))
    return found


@dataclass
class DecodeResult:
    symbols: list
    degree: int
    roots: int
    correctable: bool
    syndromes_zero: bool
    nonzero_symbols: int
    length: int = 0
    corrections: list = field(default_factory=list)


def rs_decode(received, fec_enable=True):
    """Syndromes, solver, Chien and Forney, and the delivery rule for one received codeword."""
    syndrome_values = syndromes(received)
    locator, evaluator = ribm(syndrome_values)
    degree = poly_degree(locator)
    corrections = chien_forney(locator, evaluator)
    # a locator longer than the result register holds is marked and left uncorrected
    _, length = berlekamp_massey(syndrome_values)
    if length > T:
        degree = length
        corrections = []
    roots = len(corrections)
    # a pattern of at most 7 errors needs deg Lambda = L <= 7 and L roots
    correctable = length <= T and degree == length and roots == length
    delivered = list(received)
    if fec_enable and length <= T:
        for index, value in corrections:
            delivered[index] ^= value
    return DecodeResult(
        symbols=delivered,
        degree=degree,
        roots=roots,
        correctable=correctable,
        syndromes_zero=not any(syndrome_values),
        nonzero_symbols=sum(1 for symbol in received if symbol),
        length=length,
        corrections=corrections,
    )


# lock rules
MIN_NONZERO_SYMBOLS = 8
LOSS_THRESHOLD = 4


def candidate_passes(received):
    return not any(syndromes(received)) and sum(1 for s in received if s) >= MIN_NONZERO_SYMBOLS


def codeword_bad(result):
    return (not result.correctable) or result.nonzero_symbols < MIN_NONZERO_SYMBOLS


def hunt_order(start, count=N * 10):
    """Candidate alignments from start: A0, A0+1, A0-1, A0+2, ... modulo the codeword length."""
    order = [start % CODEWORD_BITS]
    step = 1
    while len(order) < count:
        order.append((start + step) % CODEWORD_BITS)
        if len(order) < count:
            order.append((start - step) % CODEWORD_BITS)
        step += 1
    return order


# 66b coding
HYPERFRAME_START = 0xFB
CONTROL_WORD = 0x9C
CONFIG_MARKER = 0x5C
IDLE = 0x07
ERROR = 0xFE
TYPE_HYPERFRAME = 0x78
TYPE_CONTROL_WORD = 0x4B
TYPE_CONTROL = 0x1E
CODE_IDLE = 0x00
CODE_ERROR = 0x1E

TYPE_FROM_HIGH_NIBBLE = [0x00, 0x1E, 0x2D, 0x33, 0x4B, 0x55, 0x66, 0x78,
                         0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF]


def control_payload(codes):
    payload = TYPE_CONTROL
    for k, code in enumerate(codes):
        payload |= (code & 0x7F) << (8 + 7 * k)
    return payload


IDLE_BLOCK = (False, control_payload([CODE_IDLE] * 8))
ERROR_BLOCK = (False, control_payload([CODE_ERROR] * 8))


def encode_66b(data, ctrl):
    """Framer word to block (is_data, payload)."""
    if ctrl == 0x00:
        return True, data
    low = data & 0xFF
    if ctrl == 0x01 and low == HYPERFRAME_START:
        return False, (data & ~0xFF) | TYPE_HYPERFRAME
    if ctrl == 0x01 and low == CONTROL_WORD:
        return False, (data & ~0xFF) | TYPE_CONTROL_WORD
    if ctrl == 0xFF:
        codes = [CODE_IDLE if (data >> (8 * k)) & 0xFF == IDLE else CODE_ERROR for k in range(8)]
        return False, control_payload(codes)
    return ERROR_BLOCK


def decode_66b(is_data, payload, header_valid=True):
    """Block to framer word (data, ctrl)."""
    error_word = (int.from_bytes(bytes([ERROR] * 8), "little"), 0xFF)
    if not header_valid:
        return error_word
    if is_data:
        return payload, 0x00
    block_type = payload & 0xFF
    if block_type == TYPE_HYPERFRAME:
        return (payload & ~0xFF) | HYPERFRAME_START, 0x01
    if block_type == TYPE_CONTROL_WORD:
        return (payload & ~0xFF) | CONTROL_WORD, 0x01
    if block_type == TYPE_CONTROL:
        data = 0
        for k in range(8):
            code = (payload >> (8 + 7 * k)) & 0x7F
            data |= (IDLE if code == CODE_IDLE else ERROR) << (8 * k)
        return data, 0xFF
    return error_word


# scrambler, 1 + x^39 + x^58
class Scrambler:
    """History holds the last 58 line bits, bit 57 the newest and bit 0 the oldest."""

    def __init__(self, history=(1 << 58) - 1):
        self.history = history

    def bit(self, age):
        return (self.history >> (58 - age)) & 1

    def scramble(self, payload, width=64):
        history = self.history
        out = 0
        for i in range(width):
            bit = ((payload >> i) ^ (history >> 19) ^ history) & 1
            out |= bit << i
            history = (history >> 1) | (bit << 57)
        self.history = history
        return out


class Descrambler(Scrambler):
    def descramble(self, scrambled, width=64):
        history = self.history
        out = 0
        for i in range(width):
            line = (scrambled >> i) & 1
            out |= ((line ^ (history >> 19) ^ history) & 1) << i
            history = (history >> 1) | (line << 57)
        self.history = history
        return out


# 256b/257b transcoding
def transcode(blocks):
    """Four scrambled blocks (is_data, payload) to a 257-bit integer, bit i = x[i]."""
    assert len(blocks) == 4
    if all(is_data for is_data, _ in blocks):
        value = 1
        for k, (_, payload) in enumerate(blocks):
            value |= payload << (1 + 64 * k)
        return value
    value = 0
    for k, (is_data, _) in enumerate(blocks):
        value |= int(is_data) << (1 + k)
    position = 5
    first_control = True
    for is_data, payload in blocks:
        if not is_data and first_control:
            value |= (payload >> 4) << position
            position += 60
            first_control = False
        else:
            value |= payload << position
            position += 64
    assert position == 257
    return value


def detranscode(value, descrambler):
    """257-bit block to four descrambled blocks (is_data, payload, header_valid), advancing the descrambler."""
    if value & 1:
        return [(True, descrambler.descramble((value >> (1 + 64 * k)) & MASK64), True) for k in range(4)]
    flags = (value >> 1) & 0xF
    if flags == 0xF:
        # no control block in a compressed block: four bad-header blocks, and the history
        # continues with x[1..256] laid out as four whole payloads
        for k in range(4):
            descrambler.descramble((value >> (1 + 64 * k)) & MASK64)
        return [(False, 0, False)] * 4
    blocks = []
    position = 5
    first_control = True
    for k in range(4):
        is_data = bool((flags >> k) & 1)
        if not is_data and first_control:
            upper = (value >> position) & ((1 << 60) - 1)
            position += 60
            first_control = False
            scrambled = upper << 4
            high = 0
            for i in range(4, 8):
                line = (upper >> (i - 4)) & 1
                high |= (line ^ descrambler.bit(39 - i) ^ descrambler.bit(58 - i)) << (i - 4)
            block_type = TYPE_FROM_HIGH_NIBBLE[high]
            for i in range(4):
                scrambled |= (((block_type >> i) & 1) ^ descrambler.bit(39 - i) ^ descrambler.bit(58 - i)) << i
        else:
            scrambled = (value >> position) & MASK64
            position += 64
        blocks.append((is_data, descrambler.descramble(scrambled), True))
    return blocks


# line packing
def message_from_transcoded(transcoded):
    bits = 0
    for i, value in enumerate(transcoded):
        bits |= value << (257 * i)
    return [(bits >> (10 * s)) & SYMBOL_MASK for s in range(K)]


def transcoded_from_message(message):
    bits = 0
    for s, symbol in enumerate(message):
        bits |= symbol << (10 * s)
    return [(bits >> (257 * i)) & ((1 << 257) - 1) for i in range(TRANSCODED_PER_CODEWORD)]


def pma_from_codeword(codeword):
    bits = 0
    for s, symbol in enumerate(codeword):
        bits |= symbol << (10 * s)
    return [(bits >> (PMA_BITS * w)) & MASK80 for w in range(PMA_WORDS_PER_CODEWORD)]


def stream_bits(pma_words):
    bits = 0
    for w, word in enumerate(pma_words):
        bits |= word << (PMA_BITS * w)
    return bits


def codeword_at(pma_words, start):
    """Received symbols of the codeword that starts at stream bit start."""
    first = start // PMA_BITS
    last = (start + CODEWORD_BITS - 1) // PMA_BITS
    value = stream_bits(pma_words[first:last + 1]) >> (start - PMA_BITS * first)
    return [(value >> (10 * s)) & SYMBOL_MASK for s in range(N)]


# transmit
class Transmitter:
    def __init__(self):
        self.scrambler = Scrambler()

    def blocks(self, words):
        """Framer words (data, ctrl), None meaning an underrun, to scrambled blocks."""
        scrambled = []
        for word in words:
            is_data, payload = IDLE_BLOCK if word is None else encode_66b(*word)
            scrambled.append((is_data, self.scrambler.scramble(payload)))
        return scrambled

    def message(self, words):
        assert len(words) == BLOCKS_PER_CODEWORD
        blocks = self.blocks(words)
        return message_from_transcoded([transcode(blocks[4 * i:4 * i + 4]) for i in range(TRANSCODED_PER_CODEWORD)])

    def codeword(self, words):
        return rs_encode(self.message(words))

    def pma(self, words):
        return pma_from_codeword(self.codeword(words))


def transmit(codeword_words):
    """List of codewords, each 80 framer words, to PMA words (scrambler from reset)."""
    transmitter = Transmitter()
    pma = []
    for words in codeword_words:
        pma.extend(transmitter.pma(words))
    return pma


# counters and receive
COUNTER_MAX = 0xFFFF


@dataclass
class Counters:
    corrected_symbols: int = 0
    corrected_codewords: int = 0
    uncorrectable_codewords: int = 0
    lock_losses: int = 0

    def add(self, name, amount=1):
        setattr(self, name, min(COUNTER_MAX, getattr(self, name) + amount))

    def count_codeword(self, result):
        if result.correctable:
            if result.roots:
                self.add("corrected_symbols", result.roots)
                self.add("corrected_codewords")
        else:
            self.add("uncorrectable_codewords")


@dataclass
class CodewordRecord:
    index: int
    delivered: bool
    bad: bool
    result: DecodeResult
    words: list


class Receiver:
    """Receive chain of one link at a known codeword alignment."""

    def __init__(self, fec_enable=True):
        self.fec_enable = fec_enable
        self.descrambler = Descrambler(0)
        self.locked = False
        self.bad_run = 0
        self.counters = Counters()

    def words_from_symbols(self, symbols):
        words = []
        for value in transcoded_from_message(symbols[:K]):
            for is_data, payload, header_valid in detranscode(value, self.descrambler):
                words.append(decode_66b(is_data, payload, header_valid))
        return words

    def codeword(self, index, received):
        """Judge one codeword. Returns a record, or None while hunting a candidate that fails."""
        if not self.locked:
            if not candidate_passes(received):
                return None
            self.locked = True
            self.bad_run = 0
            result = rs_decode(received, self.fec_enable)
            self.words_from_symbols(result.symbols)
            return CodewordRecord(index, False, False, result, [])
        result = rs_decode(received, self.fec_enable)
        words = self.words_from_symbols(result.symbols)
        self.counters.count_codeword(result)
        bad = codeword_bad(result)
        self.bad_run = self.bad_run + 1 if bad else 0
        if self.bad_run >= LOSS_THRESHOLD:
            self.locked = False
            self.counters.add("lock_losses")
        return CodewordRecord(index, True, bad, result, words)


def receive(pma_words, start_bit=0, fec_enable=True):
    """PMA words with codeword 0 starting at stream bit start_bit to codeword records and counter totals.

    Judging continues at the same alignment after a loss of lock (the hunt across alignments is not modelled).
    """
    receiver = Receiver(fec_enable)
    records = []
    index = 0
    while start_bit + (index + 1) * CODEWORD_BITS <= PMA_BITS * len(pma_words):
        record = receiver.codeword(index, codeword_at(pma_words, start_bit + index * CODEWORD_BITS))
        if record is not None:
            records.append(record)
        index += 1
    return records, receiver.counters


# configuration packets
OPCODE_READ = 0x01
OPCODE_WRITE = 0x02
STATUS_ERROR = 0x80
STATUS_READ = 0x81
STATUS_WRITE = 0x82

ADDRESS_CONTROL = 0x00
ADDRESS_STATUS = 0x01
ADDRESS_CORRECTED_SYMBOLS = 0x02
ADDRESS_CORRECTED_CODEWORDS = 0x03
ADDRESS_UNCORRECTABLE = 0x04
ADDRESS_LOCK_LOSSES = 0x05


def pack_packet(code, address, value, tag):
    return CONFIG_MARKER | (code & 0xFF) << 8 | (address & 0xFF) << 16 | (value & 0xFFFFFFFF) << 24 | (tag & 0xFF) << 56


def unpack_packet(data):
    """Returns (marker, opcode or status, address, value, tag)."""
    return data & 0xFF, (data >> 8) & 0xFF, (data >> 16) & 0xFF, (data >> 24) & 0xFFFFFFFF, (data >> 56) & 0xFF


def encode_request(opcode, address, value=0, tag=0):
    return pack_packet(opcode, address, value, tag)


def encode_response(status, address, value, tag):
    return pack_packet(status, address, value, tag)


def is_request(data, ctrl):
    return ctrl == 0x01 and data & 0xFF == CONFIG_MARKER


class LinkRegisters:
    COUNTER_FIELDS = {
        ADDRESS_CORRECTED_SYMBOLS: "corrected_symbols",
        ADDRESS_CORRECTED_CODEWORDS: "corrected_codewords",
        ADDRESS_UNCORRECTABLE: "uncorrectable_codewords",
        ADDRESS_LOCK_LOSSES: "lock_losses",
    }

    def __init__(self):
        self.control = 0x3
        self.locked = False
        self.counters = Counters()

    @property
    def link_enable(self):
        return bool(self.control & 1)

    @property
    def fec_enable(self):
        return bool(self.control & 2)

    def handle(self, request):
        """One request word (ctrl 0x01) to its response word, with read side effects."""
        _, opcode, address, value, tag = unpack_packet(request)
        if opcode == OPCODE_READ:
            if address == ADDRESS_CONTROL:
                return encode_response(STATUS_READ, address, self.control, tag)
            if address == ADDRESS_STATUS:
                return encode_response(STATUS_READ, address, int(self.locked), tag)
            if address in self.COUNTER_FIELDS:
                name = self.COUNTER_FIELDS[address]
                count = getattr(self.counters, name)
                setattr(self.counters, name, 0)
                return encode_response(STATUS_READ, address, count, tag)
        if opcode == OPCODE_WRITE and address == ADDRESS_CONTROL:
            self.control = value & 0x3
            return encode_response(STATUS_WRITE, address, self.control, tag)
        return encode_response(STATUS_ERROR, address, 0, tag)
