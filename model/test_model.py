import dataclasses
import functools
from pathlib import Path

import numpy as np
import pytest

import code_table
import cycle_model
import gen_vectors
import ldpc_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


@functools.lru_cache(maxsize=None)
def shipped():
    return code_table.shipped_layers()


def random_frame(layers, seed):
    rng = np.random.default_rng(seed)
    bits = rng.integers(0, 2, model.FRAME_BITS).astype(np.uint8)
    return bits, model.syndrome(layers, bits)


# CHECK-NODE ARITHMETIC

# Row 0: first iteration, syndrome 0, one wrong-looking bit.
# Row 1: saturation of Q, Q = 0 taken as positive, syndrome 1, clip to 7 and floor at 0.
HAND_POSTERIOR = np.array([[5, 120], [-3, -126], [10, 2]])
HAND_MESSAGE = np.array([[0, -7], [0, 5], [0, 2]])
HAND_SYNDROME = np.array([0, 1])
HAND_NEW_MESSAGE = np.array([[-2, 0], [4, 0], [-2, 7]])
HAND_NEW_POSTERIOR = np.array([[3, 127], [1, -127], [8, 7]])


def test_hand_worked_rows():
    message, posterior = model.row_update(HAND_POSTERIOR, HAND_MESSAGE, HAND_SYNDROME)
    assert message.tolist() == HAND_NEW_MESSAGE.tolist()
    assert posterior.tolist() == HAND_NEW_POSTERIOR.tolist()


def test_offset_zero_breaks_the_pinned_rows():
    message, posterior = model.row_update(HAND_POSTERIOR, HAND_MESSAGE, HAND_SYNDROME, offset=0)
    assert message.tolist() != HAND_NEW_MESSAGE.tolist()
    assert posterior.tolist() != HAND_NEW_POSTERIOR.tolist()


# Row 0 at every offset: m1 = 3 on edge 1, m2 = 5, row sign 1. Row 1 saturates
# and keeps its messages, since m1 = 0 and m2 = 127.
HAND_ROW_0 = {
    0: ([-3, 5, -3], [2, 2, 7]),
    1: ([-2, 4, -2], [3, 1, 8]),
    2: ([-1, 3, -1], [4, 0, 9]),
    3: ([0, 2, 0], [5, -1, 10]),
}


@pytest.mark.parametrize("offset", [0, 1, 2, 3])
def test_hand_worked_rows_at_every_offset(offset):
    message, posterior = model.row_update(HAND_POSTERIOR, HAND_MESSAGE, HAND_SYNDROME, offset=offset)
    assert message[:, 0].tolist() == HAND_ROW_0[offset][0]
    assert posterior[:, 0].tolist() == HAND_ROW_0[offset][1]
    assert message[:, 1].tolist() == HAND_NEW_MESSAGE[:, 1].tolist()
    assert posterior[:, 1].tolist() == HAND_NEW_POSTERIOR[:, 1].tolist()


@pytest.mark.parametrize("offset", [0, 1, 2, 3])
def test_message_floor_and_saturation(offset):
    # Edge 1 takes m1 = v less the offset, floored at 0 and saturating at v = 7 + offset.
    magnitudes = np.arange(0, 16)
    posterior = np.vstack([magnitudes, np.full(magnitudes.shape, 100)])
    message, _ = model.row_update(posterior, np.zeros_like(posterior), np.zeros(magnitudes.shape, dtype=int), offset)
    assert np.abs(message[1]).tolist() == [min(max(v - offset, 0), 7) for v in magnitudes.tolist()]
    assert np.abs(message[1][magnitudes >= 7 + offset]).tolist() == [7] * int((magnitudes >= 7 + offset).sum())
    assert np.abs(message[0]).tolist() == [7] * len(magnitudes)


def test_default_offset_is_one():
    assert model.OFFSET == 1 and model.Config().min_sum_offset == 1
    layers = shipped()
    bits, syndrome_bits = random_frame(layers, 17)
    bits[::97] ^= 1
    llr = model.initial_llr(bits, 1, 0, 0, 0, 0, 3)
    default = model.decode(layers, syndrome_bits, llr, 4)
    explicit = model.decode(layers, syndrome_bits, llr, 4, offset=1)
    assert default.iterations == explicit.iterations
    assert np.array_equal(default.posterior, explicit.posterior)


@pytest.mark.parametrize("offset", [-1, 4, 7])
def test_offsets_outside_the_register_are_refused(offset):
    with pytest.raises(ValueError):
        model.row_update(HAND_POSTERIOR, HAND_MESSAGE, HAND_SYNDROME, offset=offset)
    with pytest.raises(ValueError):
        model.Config(min_sum_offset=offset)


def test_offset_register_values():
    assert [model.offset_legal(value) for value in (0, 1, 2, 3)] == [True] * 4
    assert [model.offset_legal(value) for value in (4, 5, 7, 1 << 34)] == [False] * 4


def test_offset_register_written_only_off_reset():
    assert all(word >> 56 != model.OFFSET_REGISTER for word in model.Config().words())
    words = model.Config(min_sum_offset=2).words()
    assert words[-1] == (0x44 << 56) | 2


def test_single_edge_row_takes_min2_as_127():
    message, posterior = model.row_update(np.array([[-4]]), np.array([[0]]), np.array([0]))
    assert message.tolist() == [[7]]
    assert posterior.tolist() == [[3]]


def test_posterior_never_reaches_minus_128():
    message, posterior = model.row_update(np.array([[-127], [-127]]), np.array([[7], [7]]), np.array([0]))
    assert posterior.min() >= -127


# DECODING

def test_zero_error_frame_stops_at_once():
    layers = shipped()
    bits, syndrome_bits = random_frame(layers, 11)
    llr = model.initial_llr(bits, 1, 0, 0, 0, 0, 4)
    result = model.decode(layers, syndrome_bits, llr, 10)
    assert result.success and result.iterations == 1
    assert np.array_equal(result.bits, bits)


def test_zero_error_frame_with_punctured_bits_stops_within_two():
    layers = shipped()
    bits, syndrome_bits = random_frame(layers, 12)
    a, b = 5, 77
    llr = model.initial_llr(bits, model.inverse_mod(a), b, 32, 0, 0, 4)
    result = model.decode(layers, syndrome_bits, llr, 10)
    assert result.success and result.iterations <= 2
    assert np.array_equal(result.bits, bits)


def test_wrong_syndrome_fails_at_the_cap():
    layers = shipped()
    bits, syndrome_bits = random_frame(layers, 13)
    syndrome_bits[5] ^= 1
    result = model.decode(layers, syndrome_bits, model.initial_llr(bits, 1, 0, 0, 0, 0, 4), 3)
    assert not result.success and result.iterations == 3


# POSITION CLASSES

@pytest.mark.parametrize("a, b", [(1, 0), (5, 9215), (9215, 4608), (4097, 123)])
def test_permutation_inverse(a, b):
    a_inv = model.inverse_mod(a)
    assert a * a_inv % model.FRAME_BITS == 1
    order = model.positions(a, b)
    index = model.sequence_indices(a_inv, b)
    assert np.array_equal(index[order], np.arange(model.FRAME_BITS))
    assert np.array_equal(np.sort(order), np.arange(model.FRAME_BITS))


def test_illegal_multipliers_have_no_inverse():
    for a in (2, 3, 9, 4608):
        assert not model.legal_multiplier(a)
        with pytest.raises(ValueError):
            model.inverse_mod(a)


def test_initial_classes():
    a, b = 7, 3
    bits = np.ones(model.FRAME_BITS, dtype=np.uint8)
    llr = model.initial_llr(bits, model.inverse_mod(a), b, 2, 3, 4, 5)
    order = model.positions(a, b)
    assert llr[order[:2]].tolist() == [0, 0]
    assert llr[order[2:5]].tolist() == [127] * 3
    assert llr[order[5:9]].tolist() == [-127] * 4
    assert set(llr[order[9:]].tolist()) == {-5}


# RECONCILIATION

def test_reveal_rounds_stop_at_the_frame_end():
    layers = shipped()
    bits, syndrome_bits = random_frame(layers, 15)
    syndrome_bits ^= 1
    config = model.Config(rate_table={0: (3, 9100, 0)}, iteration_cap=2, reveal_rounds=3)
    rounds = model.reconcile(layers, config, 0, 1, 0, bits, syndrome_bits, bits)
    assert [(r.reveal_start, r.reveal_count, r.status) for r in rounds] == [
        (9100, 116, 0), (0, 0, model.DECODE_FAILED)]


def test_reveal_writes_transmitter_bits():
    layers = shipped()
    transmitted, syndrome_bits = random_frame(layers, 16)
    received = transmitted.copy()
    order = model.positions(5, 0)
    received[order[:200]] ^= 1
    config = model.Config(rate_table={0: (3, 0, 0)}, iteration_cap=1, reveal_rounds=1, reveal_block=256)
    rounds = model.reconcile(layers, config, 0, 5, 0, received, syndrome_bits, transmitted)
    assert not rounds[0].success and rounds[0].reveal_start == 0 and rounds[0].reveal_count == 256
    assert rounds[1].success and np.array_equal(rounds[1].bits, transmitted)


def test_short_reveal_is_padded_and_fails():
    layers = shipped()
    transmitted, syndrome_bits = random_frame(layers, 18)
    order = model.positions(5, 0)
    transmitted[order[:9216 - 300]] = 0
    transmitted[order[9216 - 300 + 3 * 64:]] = 0
    syndrome_bits = model.syndrome(layers, transmitted)
    received = transmitted.copy()
    received[order[9216 - 300:9216 - 200]] ^= 1
    config = model.Config(rate_table={0: (3, 9216 - 300, 0)}, iteration_cap=1, reveal_rounds=2, reveal_block=9216)
    whole = model.reconcile(layers, config, 0, 5, 0, received, syndrome_bits, transmitted)
    assert [(r.success, r.iterations, r.status) for r in whole] == [(False, 1, 0), (True, 1, 0)]

    # 3 of 5 words: the 108 missing bits are 0 at the transmitter, so the restart still decodes
    short = model.reconcile(layers, config, 0, 5, 0, received, syndrome_bits, transmitted, {1: 3})
    assert [(r.success, r.iterations, r.status) for r in short] == [(False, 1, 0), (False, 1, model.DECODE_FAILED)]
    assert short[0].reveal_words == 3 and whole[0].reveal_words == 0
    assert np.array_equal(short[1].bits, whole[1].bits)

    # whole data in as many words changes nothing
    again = model.reconcile(layers, config, 0, 5, 0, received, syndrome_bits, transmitted, {1: 5})
    assert [(r.success, r.status, r.reveal_words) for r in again] == [(False, 0, 0), (True, 0, 0)]


def test_word_packing_round_trip():
    bits = np.random.default_rng(3).integers(0, 2, 640).astype(np.uint8)
    words = model.bits_to_words(bits)
    assert words[0] & 1 == bits[0] and (words[0] >> 63) & 1 == bits[63]
    assert np.array_equal(model.words_to_bits(words), bits)


# CODE TABLE

def test_shipped_table_shape():
    layers = shipped()
    words = model.table_words(layers)
    assert len(words) == 64 and model.table_error(words) is None
    assert [len(edges) for edges in layers] == [11, 11, 11, 11, 10, 10]
    assert sorted(code_table.column_degrees(layers).tolist()) == [2] * 8 + [3] * 16
    assert model.parse_table(words) == layers


def test_shipped_table_has_no_four_cycles():
    # Brute force on the lifted graph: two rows may share at most one column.
    rows = code_table.lifted_rows(shipped())
    rows_of = {}
    for row, columns in enumerate(rows):
        for column in columns:
            rows_of.setdefault(column, []).append(row)
    for row, columns in enumerate(rows):
        seen = set()
        for column in columns:
            for other in rows_of[column]:
                if other != row:
                    assert other not in seen
                    seen.add(other)


def test_shipped_table_girth():
    assert code_table.girth(shipped()) >= 8


def test_girth_search_finds_a_four_cycle():
    layers = [[(0, 0), (1, 0)], [(0, 5), (1, 5)]] + [[(2, 0)]] * 4
    assert code_table.girth(layers) == 4


@pytest.mark.parametrize("name, rule", [
    ("entries_65", "entry count"), ("five_layers", "layer count"), ("seven_layers", "layer count"),
    ("layer_17_edges", "layer degree"), ("empty", "entry count"), ("block_24", "block"),
    ("shift_384", "shift"), ("block_twice", "block twice in a layer"),
    ("last_without_end", "last entry without layer end")])
def test_bad_tables_are_refused(name, rule):
    assert model.table_error(gen_vectors.bad_tables(shipped())[name]) == rule


# CYCLE MODEL

def test_shipped_table_stalls():
    timing = cycle_model.simulate(shipped(), 3)
    assert max(timing.stalls) <= 108


def test_adversarial_table_reaches_the_bound():
    layers = cycle_model.adversarial_layers()
    assert model.table_error(model.table_words(layers)) is None
    timing = cycle_model.simulate(layers, 3)
    assert timing.cycles == [3254] * 3
    assert cycle_model.stall_bound(layers) == 182


def test_engine_pipeline_bound():
    timing = cycle_model.simulate_engine(cycle_model.adversarial_layers(), 3)
    assert timing.cycles[1:] == [3072 + 128 + 6 * 6] * 2


@pytest.mark.parametrize("degrees", [(16, 16, 16, 2, 1, 12), (10, 1, 10, 1, 10, 1), (1,) * 6])
def test_stalls_count_beyond_48_cycles_an_entry(degrees):
    layers = gen_vectors.small_layers(degrees, 0)
    for timing in (cycle_model.simulate(layers, 3), cycle_model.simulate_engine(layers, 3)):
        assert timing.nominal == 48 * sum(degrees)
        assert timing.stalls == [cycles - 48 * sum(degrees) for cycles in timing.cycles]


def test_unlinked_layers_stall_only_in_the_drain():
    layers = [[(block, 0) for block in range(4 * layer, 4 * layer + 4)] for layer in range(6)]
    timing = cycle_model.simulate(layers, 2, drain=False)
    assert timing.stalls == [0, 2 * 4 + 9]


# GENERATED VECTORS

def read_words(path):
    return [int(line, 16) for line in path.read_text().split()]


def test_main_vectors_match_the_model():
    words = read_words(CASES / "main" / "frames.hex")
    assert (len(words) - 1) == words[0] * gen_vectors.RECORD_WORDS
    table = read_words(CASES / "main" / "table.hex")
    assert table[1:] == model.table_words(shipped())

    record = words[1:1 + gen_vectors.RECORD_WORDS]
    header = record[0]
    q, a, b = (header >> 42) & 0xFF, (header >> 28) & 0x3FFF, header & 0x3FFF
    received = model.words_to_bits(record[1:145])
    syndrome_bits = model.words_to_bits(record[145:181])
    transmitted = model.words_to_bits(record[181:325])
    assert np.array_equal(model.syndrome(shipped(), transmitted), syndrome_bits)

    rounds = model.reconcile(shipped(), gen_vectors.CONFIG, q, a, b, received, syndrome_bits, transmitted)
    result = record[325]
    assert (result >> 63) & 1 and ((result >> 62) & 1) == rounds[0].success
    assert (result >> 56) & 0x3F == rounds[0].iterations
    if rounds[0].success:
        assert record[326:470] == model.bits_to_words(rounds[0].bits)


def test_every_main_frame_at_offset_one():
    words = read_words(CASES / "main" / "frames.hex")
    config = dataclasses.replace(gen_vectors.CONFIG, min_sum_offset=1)
    for index in range(words[0]):
        record = words[1 + index * gen_vectors.RECORD_WORDS:1 + (index + 1) * gen_vectors.RECORD_WORDS]
        header = record[0]
        q, a, b = (header >> 42) & 0xFF, (header >> 28) & 0x3FFF, header & 0x3FFF
        received = model.words_to_bits(record[1:145])
        syndrome_bits = model.words_to_bits(record[145:181])
        transmitted = model.words_to_bits(record[181:325])
        rounds = model.reconcile(shipped(), config, q, a, b, received, syndrome_bits, transmitted)
        for number, result in enumerate(rounds):
            word = record[325 + 145 * number]
            assert ((word >> 62) & 1, (word >> 56) & 0x3F) == (result.success, result.iterations)
            assert (word >> 34) & 0x3FFF == result.reveal_start and (word >> 20) & 0x3FFF == result.reveal_count
            if result.success:
                assert record[326 + 145 * number:470 + 145 * number] == model.bits_to_words(result.bits)
        assert record[325 + 145 * len(rounds)] == 0


def offset_records():
    words = read_words(CASES / "offset" / "frames.hex")
    size = gen_vectors.OFFSET_RECORD_WORDS
    assert len(words) - 1 == words[0] * size
    return [words[1 + index * size:1 + (index + 1) * size] for index in range(words[0])]


def test_offset_vectors_match_the_model():
    table = read_words(CASES / "offset" / "table.hex")
    assert table[1:] == model.table_words(shipped())
    config = read_words(CASES / "offset" / "config.hex")
    assert config[1:] == gen_vectors.OFFSET_CONFIG.words(gen_vectors.OFFSET_CONFIG_ENTRIES)
    assert all(word >> 56 != model.OFFSET_REGISTER for word in config[1:])

    for record in offset_records():
        header = record[1]
        q, a, b = (header >> 42) & 0xFF, (header >> 28) & 0x3FFF, header & 0x3FFF
        frame = (a, b, model.words_to_bits(record[182:326]), model.words_to_bits(record[2:146]),
                 model.words_to_bits(record[146:182]))
        assert q == gen_vectors.OFFSET_Q
        assert np.array_equal(model.syndrome(shipped(), frame[2]), frame[4])
        results = gen_vectors.offset_rounds(shipped(), frame)
        for offset, rounds in enumerate(results):
            base = 326 + offset * gen_vectors.OFFSET_RESULT_WORDS
            for number, result in enumerate(rounds):
                word = record[base + number]
                assert ((word >> 62) & 1, (word >> 56) & 0x3F) == (result.success, result.iterations)
            expected = model.bits_to_words(rounds[-1].bits) if rounds[-1].success else [0] * 144
            assert record[base + gen_vectors.OFFSET_ROUNDS:base + gen_vectors.OFFSET_RESULT_WORDS] == expected

        # every kind tells the four offsets apart in its own way
        outcomes = [gen_vectors.outcome(rounds) for rounds in results]
        assert len(set(outcomes)) == 4
        if record[0] == gen_vectors.KIND_PROBE:
            assert all(len(rounds) == 1 and rounds[0].success for rounds in results)
        if record[0] == gen_vectors.KIND_REVEAL:
            assert len(set(gen_vectors.restart_outcomes(shipped(), frame))) == 4


def test_reveal_restart_keeps_the_offset():
    # The reveal frames' restarts differ at every offset, so a restart at
    # any offset but the frame's own would give another result.
    reveal = [record for record in offset_records() if record[0] == gen_vectors.KIND_REVEAL]
    assert reveal
    for record in reveal:
        header = record[1]
        a, b = (header >> 28) & 0x3FFF, header & 0x3FFF
        frame = (a, b, model.words_to_bits(record[182:326]), model.words_to_bits(record[2:146]),
                 model.words_to_bits(record[146:182]))
        restarts = gen_vectors.restart_outcomes(shipped(), frame)
        for offset in (2, 3):
            rounds = model.reconcile(shipped(), gen_vectors.offset_config(offset), gen_vectors.OFFSET_Q, a, b,
                                     frame[3], frame[4], frame[2])
            assert not rounds[0].success
            assert (rounds[1].success, rounds[1].iterations) == restarts[offset]


def set_records(name):
    words = read_words(CASES / name / "frames.hex")
    size = gen_vectors.RECORD_WORDS
    assert len(words) - 1 == words[0] * size
    return [words[1 + index * size:1 + (index + 1) * size] for index in range(words[0])]


def record_frame(record):
    header = record[0]
    return ((header >> 28) & 0x3FFF, header & 0x3FFF, model.words_to_bits(record[181:325]),
            model.words_to_bits(record[1:145]), model.words_to_bits(record[145:181]))


@pytest.mark.parametrize("name", sorted(gen_vectors.SMALL_DEGREES))
def test_small_table_vectors_match_the_model(name):
    table = read_words(CASES / name / "table.hex")
    layers = model.parse_table(table[1:])
    assert tuple(len(edges) for edges in layers) == gen_vectors.SMALL_DEGREES[name]
    assert len(table) - 1 == sum(gen_vectors.SMALL_DEGREES[name]) < model.MAX_ENTRIES
    records = set_records(name)
    assert [(record[325] >> 56) & 0x3F for record in records] == list(gen_vectors.SMALL_CAPS)
    for record in records:
        a, b, transmitted, received, syndrome_bits = record_frame(record)
        cap = (record[325] >> 56) & 0x3F
        config = dataclasses.replace(gen_vectors.CONFIG, iteration_cap=cap, reveal_rounds=0)
        rounds = model.reconcile(layers, config, gen_vectors.ERROR_RATE_Q, a, b, received, syndrome_bits, transmitted)
        assert len(rounds) == 1 and not rounds[0].success
        assert (record[325] >> 16) & 0xF == model.DECODE_FAILED
        assert (record[325] >> 48) & 0xFF == max(cycle_model.simulate(layers, 2).stalls)


def test_short_reveal_vectors_match_the_model():
    assert read_words(CASES / "short_reveal" / "table.hex")[1:] == model.table_words(shipped())
    records = set_records("short_reveal")
    assert len(records) == 4
    for whole, short in zip(records[0::2], records[1::2]):
        assert whole[1:325] == short[1:325] and whole[0] & ~(0xFF << 52) == short[0] & ~(0xFF << 52)
        first = whole[325]
        count, cap = (first >> 20) & 0x3FFF, (first >> 56) & 0x3F
        assert (first >> 34) & 0x3FFF == model.FRAME_BITS - count and 20 <= (count - 1) // 64 <= 29
        assert first & 0xFFFF == 0 and short[325] == first | ((count + 63) // 64 - 1)
        a, b, transmitted, received, syndrome_bits = record_frame(whole)
        config = gen_vectors.short_reveal_config(count, cap)
        rounds = model.reconcile(shipped(), config, gen_vectors.ERROR_RATE_Q, a, b, received, syndrome_bits,
                                 transmitted, {1: short[325] & 0xFFFF})
        assert [(r.success, r.iterations, r.status) for r in rounds] == [
            (False, cap, 0), (False, 1, model.DECODE_FAILED)]
        assert (short[470] >> 16) & 0xF == model.DECODE_FAILED and not (short[470] >> 62) & 1
        assert (whole[470] >> 62) & 1 and whole[471:615] == model.bits_to_words(transmitted)
