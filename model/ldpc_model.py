"""Bit-exact reference model of the Seashore-LDPC decoder and its reconciliation protocol."""

from dataclasses import dataclass, field

import numpy as np

CIRCULANT = 384
BLOCKS = 24
LAYERS = 6
FRAME_BITS = BLOCKS * CIRCULANT
SYNDROME_BITS = LAYERS * CIRCULANT
FRAME_WORDS = FRAME_BITS // 64
SYNDROME_WORDS = SYNDROME_BITS // 64

LLR_MAX = 127
MESSAGE_MAX = 7
OFFSET = 1                          # min-sum offset at reset, and the fixed one up to release 1.3
OFFSET_MAX = 3
OFFSET_REGISTER = 0x44

MAX_ENTRIES = 64
MAX_DEGREE = 16

DECODE_FAILED = 2
TABLE_ERROR = 6


# BASE-MATRIX TABLE

def entry_word(block, shift, layer_end):
    return (int(layer_end) << 14) | (shift << 5) | block


def table_words(layers):
    words = []
    for edges in layers:
        for index, (block, shift) in enumerate(edges):
            words.append(entry_word(block, shift, index == len(edges) - 1))
    return words


def table_error(words):
    """Return None for a legal table, else the first rule it breaks."""
    if not 1 <= len(words) <= MAX_ENTRIES:
        return "entry count"
    ends = [index for index, word in enumerate(words) if (word >> 14) & 1]
    if len(ends) != LAYERS:
        return "layer count"
    if ends[-1] != len(words) - 1:
        return "last entry without layer end"
    start = 0
    for end in ends:
        layer = words[start:end + 1]
        if not 1 <= len(layer) <= MAX_DEGREE:
            return "layer degree"
        blocks = [word & 0x1F for word in layer]
        if any(block >= BLOCKS for block in blocks):
            return "block"
        if any(((word >> 5) & 0x1FF) >= CIRCULANT for word in layer):
            return "shift"
        if len(set(blocks)) != len(blocks):
            return "block twice in a layer"
        start = end + 1
    return None


def parse_table(words):
    error = table_error(words)
    if error:
        raise ValueError("illegal table: " + error)
    layers, edges = [], []
    for word in words:
        edges.append((word & 0x1F, (word >> 5) & 0x1FF))
        if (word >> 14) & 1:
            layers.append(edges)
            edges = []
    return layers


def column_indices(block, shift):
    """Columns of rows 0..383 for one circulant: row r meets column 384 j + (r + s) mod 384."""
    return block * CIRCULANT + (np.arange(CIRCULANT) + shift) % CIRCULANT


def syndrome(layers, bits):
    bits = np.asarray(bits, dtype=np.uint8)
    rows = []
    for edges in layers:
        parity = np.zeros(CIRCULANT, dtype=np.uint8)
        for block, shift in edges:
            parity ^= bits[column_indices(block, shift)]
        rows.append(parity)
    return np.concatenate(rows)


# CHECK-NODE ARITHMETIC

def saturate(values):
    return np.clip(values, -LLR_MAX, LLR_MAX)


def check_offset(offset):
    if not 0 <= offset <= OFFSET_MAX:
        raise ValueError(f"min-sum offset {offset} outside 0 to {OFFSET_MAX}")
    return offset


def offset_legal(value):
    """A write of register 0x44 is taken only when no bit above bit 1 is set."""
    return value >> 2 == 0


def row_update(posterior, message, syndrome_bits, offset=OFFSET):
    """Update one layer's rows.

    posterior and message are (d, rows) arrays of L and R_old in table order,
    syndrome_bits has one bit per row. Returns (R_new, L_new).
    """
    check_offset(offset)
    q = saturate(posterior.astype(np.int32) - message)
    magnitude = np.minimum(np.abs(q), LLR_MAX)

    # min1, first edge holding it, min2 (both start at 127, so d = 1 gives m2 = 127)
    padded = np.vstack([magnitude, np.full((1, q.shape[1]), LLR_MAX, dtype=np.int32)])
    first = np.argmin(padded, axis=0)
    columns = np.arange(q.shape[1])
    min1 = padded[first, columns]
    padded[first, columns] = LLR_MAX + 1
    min2 = padded.min(axis=0)

    # row sign includes the syndrome bit
    negative = q < 0
    row_sign = np.bitwise_xor.reduce(negative, axis=0) ^ (np.asarray(syndrome_bits) != 0)

    edge = np.arange(q.shape[0])[:, None]
    chosen = np.where(edge == first[None, :], min2[None, :], min1[None, :])
    size = np.clip(chosen - offset, 0, MESSAGE_MAX)
    new_message = np.where(row_sign[None, :] ^ negative, -size, size)
    return new_message, saturate(q + new_message)


@dataclass
class DecodeResult:
    success: bool
    iterations: int
    bits: np.ndarray
    posterior: np.ndarray = field(repr=False)


def decode(layers, syndrome_bits, llr, iteration_cap, offset=OFFSET):
    check_offset(offset)
    posterior = np.array(llr, dtype=np.int32)
    syndrome_bits = np.asarray(syndrome_bits, dtype=np.uint8)
    indices = [np.stack([column_indices(block, shift) for block, shift in edges]) for edges in layers]
    messages = [np.zeros(index.shape, dtype=np.int32) for index in indices]

    for iteration in range(1, iteration_cap + 1):
        rows_match = True
        changed = False
        for layer, index in enumerate(indices):
            old = posterior[index]
            row_syndrome = syndrome_bits[layer * CIRCULANT:(layer + 1) * CIRCULANT]
            messages[layer], new = row_update(old, messages[layer], row_syndrome, offset)
            decisions = new < 0
            parity = np.bitwise_xor.reduce(decisions, axis=0)
            rows_match &= bool(np.all(parity == (row_syndrome != 0)))
            changed |= bool(np.any(decisions != (old < 0)))
            posterior[index] = new
        if rows_match and not changed:
            return DecodeResult(True, iteration, (posterior < 0).astype(np.uint8), posterior)
    return DecodeResult(False, iteration_cap, (posterior < 0).astype(np.uint8), posterior)


# POSITION CLASSES

def inverse_mod(value, modulus=FRAME_BITS):
    return pow(value, -1, modulus)


def legal_multiplier(a):
    return a % 2 == 1 and a % 3 != 0


def positions(a, b):
    """Frame position of every sequence index: p = (A k + B) mod 9216."""
    return (a * np.arange(FRAME_BITS, dtype=np.int64) + b) % FRAME_BITS


def sequence_indices(a_inv, b):
    """Sequence index of every frame position: k = A_inv (p - B) mod 9216."""
    return (a_inv * (np.arange(FRAME_BITS, dtype=np.int64) - b)) % FRAME_BITS


def initial_llr(stored_bits, a_inv, b, punctured, shortened, revealed, magnitude):
    k = sequence_indices(a_inv, b)
    sign = np.where(np.asarray(stored_bits) != 0, -1, 1)
    llr = sign * magnitude
    llr = np.where(k < punctured + shortened + revealed, sign * LLR_MAX, llr)
    llr = np.where(k < punctured + shortened, LLR_MAX, llr)
    llr = np.where(k < punctured, 0, llr)
    return llr.astype(np.int32)


# RECONCILIATION

@dataclass
class Config:
    rate_table: dict = field(default_factory=lambda: {entry: (3, 0, 0) for entry in range(16)})
    iteration_cap: int = 10
    reveal_rounds: int = 2
    reveal_block: int = 256
    reveal_timeout: int = 1024
    min_sum_offset: int = OFFSET

    def __post_init__(self):
        check_offset(self.min_sum_offset)

    def rate_entry(self, q):
        """(magnitude, S, P) for error rate q in units of 1/1024."""
        return self.rate_table[min(q >> 4, 15)]

    def words(self, entries=None):
        entries = range(16) if entries is None else entries
        words = []
        for entry in entries:
            magnitude, shortened, punctured = self.rate_table[entry]
            words.append((entry << 56) | (magnitude << 28) | (shortened << 14) | punctured)
        words.append((0x40 << 56) | self.iteration_cap)
        words.append((0x41 << 56) | self.reveal_rounds)
        words.append((0x42 << 56) | self.reveal_block)
        words.append((0x43 << 56) | self.reveal_timeout)

        # Left out at its reset value, so that sets made for 1.3 do not change.
        if self.min_sum_offset != OFFSET:
            words.append((OFFSET_REGISTER << 56) | self.min_sum_offset)
        return words


@dataclass
class Round:
    success: bool
    iterations: int
    reveal_start: int
    reveal_count: int
    status: int
    bits: np.ndarray
    reveal_words: int = 0       # payload words sent for this round's request, when short


def reconcile(layers, config, q, a, b, received, syndrome_bits, transmitted, reveal_words=None):
    """Run a frame through every decode and reveal round; one Round per decode.

    Every decode, reveal restarts included, takes the configuration's
    min-sum offset, the one in force at the frame's header. reveal_words maps
    a reveal round (1 for the first) to the payload words sent for it where
    that is fewer than ceil(count / 64). The missing bits are padded with 0,
    and the decode after that round is reported as DECODE_FAILED whatever its
    outcome.
    """
    magnitude, shortened, punctured = config.rate_entry(q)
    a_inv = inverse_mod(a)
    order = positions(a, b)
    stored = np.array(received, dtype=np.uint8)
    revealed = 0
    padded = False
    rounds = []

    while True:
        llr = initial_llr(stored, a_inv, b, punctured, shortened, revealed, magnitude)
        result = decode(layers, syndrome_bits, llr, config.iteration_cap, config.min_sum_offset)
        if padded:
            rounds.append(Round(False, result.iterations, 0, 0, DECODE_FAILED, result.bits))
            return rounds
        if result.success:
            rounds.append(Round(True, result.iterations, 0, 0, 0, result.bits))
            return rounds

        start = punctured + shortened + revealed
        count = min(config.reveal_block, FRAME_BITS - start)
        if len(rounds) >= config.reveal_rounds or count <= 0:
            rounds.append(Round(False, result.iterations, 0, 0, DECODE_FAILED, result.bits))
            return rounds
        words = (reveal_words or {}).get(len(rounds) + 1)
        if words is not None and 64 * words >= count:
            words = None
        rounds.append(Round(False, result.iterations, start, count, 0, result.bits, words or 0))

        # reveal job writes the transmitter's bits into the received-bit store
        where = order[start:start + count]
        values = np.asarray(transmitted, dtype=np.uint8)[where].copy()
        if words is not None:
            values[64 * words:] = 0
            padded = True
        stored[where] = values
        revealed += count


# WORD PACKING

def bits_to_words(bits):
    bits = np.asarray(bits, dtype=np.uint64).reshape(-1, 64)
    return [int(value) for value in (bits << np.arange(64, dtype=np.uint64)).sum(axis=1, dtype=np.uint64)]


def words_to_bits(words):
    words = np.asarray(words, dtype=np.uint64)[:, None]
    return ((words >> np.arange(64, dtype=np.uint64)) & np.uint64(1)).astype(np.uint8).reshape(-1)
