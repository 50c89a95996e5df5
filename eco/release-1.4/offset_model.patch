--- a/model/README.rst
+++ b/model/README.rst
@@ -27,6 +27,8 @@
      - the shipped base matrix (seeded), girth search, edge ordering
    * - ``gen_vectors.py``
      - the case sets and the frame success measurement
+   * - ``offset_record.py``
+     - figures of the main and offset case sets at min-sum offsets 0 to 3
    * - ``test_model.py``
      - unit tests of the model
 
@@ -39,7 +41,10 @@
 .. code-block:: sh
 
    python3 -m pytest model                  # unit tests, about 15 s
-   python3 model/gen_vectors.py             # rewrites tests/cases/{main,zero_error,reveal_fix,adversarial,bad_tables}
+   python3 model/gen_vectors.py             # rewrites tests/cases/{main,zero_error,reveal_fix,adversarial,bad_tables,offset}
+   python3 model/gen_vectors.py --only-offset               # rewrites tests/cases/offset alone
+   python3 model/gen_vectors.py --measure 200 --offset 2    # success rate at another min-sum offset
+   python3 model/offset_record.py           # iterations and failures at every offset
    python3 model/gen_vectors.py --measure 200               # success rate of the 5 % entry
    python3 model/gen_vectors.py --measure 200 --entry 3,5000,32
    python3 model/code_table.py --print      # table, degrees, girth, stalls by edge order
@@ -74,3 +79,19 @@
 
 The unit tests pin a hand-worked pair of rows. With the offset set to 0 in
 ``ldpc_model.py`` that test and the comparison with the main case set fail.
+
+Min-sum offset
+--------------
+
+From release 1.4 the offset is register 0x44 (0 to 3, reset 1), and the model
+takes it as ``Config.min_sum_offset`` and as the ``offset`` argument of
+``decode`` and ``row_update``. Every decode of a frame, reveal restarts
+included, uses the frame's offset. At offset 1 the model gives the results of
+release 1.3, and ``Config.words`` leaves the register out, so the case sets
+made before 1.4 are unchanged. The tests pin the hand-worked rows at every
+offset, the floor and saturation of the messages, the refusal of offsets
+outside 0 to 3, and every main frame at offset 1.
+
+At the main set's channel magnitude of 3 an offset of 2 or 3 leaves the
+messages too small, and every main frame fails. The offset case set therefore
+uses channel magnitude 4 at error rates of 1.5 % to 2.5 %.
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -1,6 +1,7 @@
 """Writes the case sets of tests/cases/ from the reference model."""
 
 import argparse
+import dataclasses
 import os
 from pathlib import Path
 
@@ -32,13 +33,13 @@
             return a, int(rng.integers(model.FRAME_BITS))
 
 
-def draw_frame(rng, layers, error_rate, extra_errors=None):
+def draw_frame(rng, layers, error_rate, extra_errors=None, entry=None):
     """Transmitter and receiver frames for one header.
 
     Shortened positions are 0 at both ends and punctured ones hold a random
     receiver bit. extra_errors flips that share of the first reveal block.
     """
-    magnitude, shortened, punctured = CONFIG.rate_entry(ERROR_RATE_Q)
+    magnitude, shortened, punctured = CONFIG.rate_entry(ERROR_RATE_Q) if entry is None else entry
     a, b = draw_permutation(rng)
     index = model.sequence_indices(model.inverse_mod(a), b)
 
@@ -202,7 +203,169 @@
     return tables
 
 
-def measure(layers, count, seed=99):
+# OFFSET CASE SET
+# A larger channel magnitude at a lower error rate than the main set, since
+# at magnitude 3 every offset above 1 fails every main frame. Records start
+# with the frame's kind and hold the results at offsets 0 to 3 in turn.
+OFFSET_Q = 26                       # 2.5 % in units of 1/1024, rate-table entry 1
+OFFSET_ENTRY = (4, 4900, 32)
+OFFSET_CONFIG = model.Config(rate_table={1: OFFSET_ENTRY}, reveal_rounds=1)
+OFFSET_CONFIG_ENTRIES = [1]
+OFFSETS = range(model.OFFSET_MAX + 1)
+OFFSET_ROUNDS = OFFSET_CONFIG.reveal_rounds + 1
+OFFSET_RESULT_WORDS = OFFSET_ROUNDS + 144
+OFFSET_RECORD_WORDS = 1 + 1 + 144 + 36 + 144 + len(OFFSETS) * OFFSET_RESULT_WORDS
+
+KIND_PROBE = 1
+KIND_REVEAL = 2
+KIND_PLAIN = 3
+
+
+def offset_config(offset):
+    return dataclasses.replace(OFFSET_CONFIG, min_sum_offset=offset)
+
+
+def offset_rounds(layers, frame):
+    a, b, transmitted, received, syndrome_bits = frame
+    return [model.reconcile(layers, offset_config(offset), OFFSET_Q, a, b, received, syndrome_bits, transmitted)
+            for offset in OFFSETS]
+
+
+def outcome(rounds):
+    return tuple((result.success, result.iterations) for result in rounds)
+
+
+def restart_outcomes(layers, frame):
+    """Decode after the first reveal round at every offset, whatever the first decode took."""
+    a, b, transmitted, received, syndrome_bits = frame
+    magnitude, shortened, punctured = OFFSET_ENTRY
+    start = punctured + shortened
+    where = model.positions(a, b)[start:start + OFFSET_CONFIG.reveal_block]
+    stored = np.array(received, dtype=np.uint8)
+    stored[where] = transmitted[where]
+    llr = model.initial_llr(stored, model.inverse_mod(a), b, punctured, shortened,
+                            OFFSET_CONFIG.reveal_block, magnitude)
+    results = [model.decode(layers, syndrome_bits, llr, OFFSET_CONFIG.iteration_cap, offset) for offset in OFFSETS]
+    return [(result.success, result.iterations) for result in results]
+
+
+def probe_frames(layers, count=2):
+    """First decode succeeds at every offset, in a different number of iterations at each."""
+    frames = []
+    for attempt in range(200):
+        rng = np.random.default_rng([attempt, 5])
+        frame = draw_frame(rng, layers, 0.015, entry=OFFSET_ENTRY)
+        results = offset_rounds(layers, frame)
+        iterations = {rounds[0].iterations for rounds in results}
+        if all(len(rounds) == 1 and rounds[0].success for rounds in results) and len(iterations) == len(OFFSETS):
+            frames.append(frame)
+        if len(frames) == count:
+            return frames
+    raise RuntimeError("no frames that every offset decodes differently")
+
+
+def offset_reveal_frames(layers, count=2):
+    """First decode fails at offsets 2 and 3; a restart gives a different result at every offset."""
+    frames = []
+    for attempt in range(400):
+        rng = np.random.default_rng([attempt, 6])
+        frame = draw_frame(rng, layers, 0.02, extra_errors=0.3, entry=OFFSET_ENTRY)
+        results = offset_rounds(layers, frame)
+        restarts = restart_outcomes(layers, frame)
+        if all(not results[offset][0].success for offset in (2, 3)) and len(set(restarts)) == len(OFFSETS):
+            frames.append(frame)
+        if len(frames) == count:
+            return frames
+    raise RuntimeError("no frames whose reveal restart tells the offsets apart")
+
+
+def plain_frames(layers, count=1):
+    """Frames at the set's error rate whose whole reconciliation differs at every offset."""
+    frames = []
+    for attempt in range(400):
+        rng = np.random.default_rng([attempt, 7])
+        frame = draw_frame(rng, layers, OFFSET_Q / 1024, entry=OFFSET_ENTRY)
+        results = offset_rounds(layers, frame)
+        if len({outcome(rounds) for rounds in results}) == len(OFFSETS) and any(
+                len(rounds) > 1 and rounds[-1].success for rounds in results):
+            frames.append(frame)
+        if len(frames) == count:
+            return frames
+    raise RuntimeError("no frames that every offset reconciles differently")
+
+
+def offset_record(kind, tag, layers, stalls, frame):
+    a, b, transmitted, received, syndrome_bits = frame
+    header = (3 << 60) | (tag << 52) | (OFFSET_Q << 42) | (a << 28) | (model.inverse_mod(a) << 14) | b
+    record = [kind, header]
+    record += model.bits_to_words(received)
+    record += model.bits_to_words(syndrome_bits)
+    record += model.bits_to_words(transmitted)
+
+    results = offset_rounds(layers, frame)
+    for rounds in results:
+        assert len(rounds) <= OFFSET_ROUNDS
+        for number in range(OFFSET_ROUNDS):
+            if number >= len(rounds):
+                record.append(0)
+                continue
+            result = rounds[number]
+            word = (1 << 63) | (int(result.success) << 62) | (result.iterations << 56) | (min(stalls, 255) << 48)
+            word |= (result.reveal_start << 34) | (result.reveal_count << 20) | (result.status << 16)
+            record.append(word)
+        last = rounds[-1]
+        record += model.bits_to_words(last.bits) if last.success else [0] * 144
+    assert len(record) == OFFSET_RECORD_WORDS
+    return record, results
+
+
+def write_offset_set(root, layers):
+    folder = root / "offset"
+    folder.mkdir(parents=True, exist_ok=True)
+    words = model.table_words(layers)
+    write_words(folder / "table.hex", [len(words)] + words)
+    config = OFFSET_CONFIG.words(OFFSET_CONFIG_ENTRIES)
+    write_words(folder / "config.hex", [len(config)] + config)
+
+    frames = [(KIND_PROBE, frame) for frame in probe_frames(layers)]
+    frames += [(KIND_REVEAL, frame) for frame in offset_reveal_frames(layers)]
+    frames += [(KIND_PLAIN, frame) for frame in plain_frames(layers)]
+    stalls = max(cycle_model.simulate(layers, 2).stalls)
+    records, lines = [], []
+    for tag, (kind, frame) in enumerate(frames):
+        record, results = offset_record(kind, tag, layers, stalls, frame)
+        records += record
+        steps = " | ".join(", ".join(f"{'ok' if r.success else 'fail'} {r.iterations}" for r in rounds)
+                           for rounds in results)
+        lines.append(f"  frame {tag} (kind {kind}): {steps}")
+    write_words(folder / "frames.hex", [len(frames)] + records)
+    write_readme(folder, "Offset case set", """
+Frames for the min-sum offset tests on the shipped code table, with rate-table
+entry 1 at channel magnitude 4 (S = 4,900, P = 32), an iteration cap of 10 and
+one reveal round. Frame headers carry q = 26 (2.5 %). Each record starts with
+the frame's kind, then the header, the received frame, the syndrome and the
+transmitter's frame as in the other sets. The results at offsets 0, 1, 2 and
+3 follow in turn, each as two decode words (one for each decode, zero where
+none ran) and the corrected frame of a successful last decode (zero words
+otherwise).
+
+- Kind 1 (frames 0 and 1), drawn at 1.5 %: the first decode succeeds at every
+  offset, in a different number of iterations at each.
+- Kind 2 (frames 2 and 3), drawn at 2 % with 30 % errors in the first reveal
+  block: the first decode fails at offsets 2 and 3, and the decode after the
+  reveal round gives a different result at each offset.
+- Kind 3 (frame 4), drawn at 2.5 %: the whole reconciliation differs at
+  every offset, and at one offset a reveal round mends the frame.
+
+The configuration file leaves register 0x44 out. The set comes from the
+release 1.4 model, which eco/offset_model.patch makes: ``make offset-cases``
+writes it from the patched copy, and ``make offset-cases-check`` fails where
+the committed files differ from it.
+""")
+    return lines
+
+
+def measure(layers, count, seed=99, offset=model.OFFSET):
     """First-decode frame success rate at 5 % on the configured rate-table entry."""
     magnitude, shortened, punctured = CONFIG.rate_entry(ERROR_RATE_Q)
     rng = np.random.default_rng(seed)
@@ -210,10 +373,10 @@
     for _ in range(count):
         a, b, transmitted, received, syndrome_bits = draw_frame(rng, layers, ERROR_RATE_Q / 1024)
         llr = model.initial_llr(received, model.inverse_mod(a), b, punctured, shortened, 0, magnitude)
-        result = model.decode(layers, syndrome_bits, llr, CONFIG.iteration_cap)
+        result = model.decode(layers, syndrome_bits, llr, CONFIG.iteration_cap, offset)
         good += result.success and np.array_equal(result.bits, transmitted)
         iterations.append(result.iterations)
-    print(f"magnitude {magnitude} S {shortened} P {punctured}: {good} of {count} frames decoded, "
+    print(f"magnitude {magnitude} S {shortened} P {punctured} offset {offset}: {good} of {count} frames decoded, "
           f"{np.mean(iterations):.2f} iterations on average")
 
 
@@ -222,6 +385,8 @@
     parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
     parser.add_argument("--measure", type=int, metavar="FRAMES", help="only measure the frame success rate")
     parser.add_argument("--entry", help="rate-table entry to measure instead, as magnitude,S,P")
+    parser.add_argument("--offset", type=int, default=model.OFFSET, help="min-sum offset to measure at")
+    parser.add_argument("--only-offset", action="store_true", help="write only the offset case set")
     arguments = parser.parse_args()
     root = Path(arguments.out)
 
@@ -229,7 +394,10 @@
     if arguments.measure:
         if arguments.entry:
             CONFIG.rate_table[3] = tuple(int(field) for field in arguments.entry.split(","))
-        measure(layers, arguments.measure)
+        measure(layers, arguments.measure, offset=model.check_offset(arguments.offset))
+        return
+    if arguments.only_offset:
+        print("offset\n" + "\n".join(write_offset_set(root, layers)))
         return
     words = model.table_words(layers)
 
@@ -286,6 +454,8 @@
 - ``last_without_end``: six layer ends, but the last entry has none
 """)
 
+    print("offset\n" + "\n".join(write_offset_set(root, layers)))
+
 
 if __name__ == "__main__":
     main()
--- a/model/ldpc_model.py
+++ b/model/ldpc_model.py
@@ -14,7 +14,9 @@
 
 LLR_MAX = 127
 MESSAGE_MAX = 7
-OFFSET = 1
+OFFSET = 1                          # min-sum offset at reset, and the fixed one up to release 1.3
+OFFSET_MAX = 3
+OFFSET_REGISTER = 0x44
 
 MAX_ENTRIES = 64
 MAX_DEGREE = 16
@@ -97,12 +99,24 @@
     return np.clip(values, -LLR_MAX, LLR_MAX)
 
 
+def check_offset(offset):
+    if not 0 <= offset <= OFFSET_MAX:
+        raise ValueError(f"min-sum offset {offset} outside 0 to {OFFSET_MAX}")
+    return offset
+
+
+def offset_legal(value):
+    """A write of register 0x44 is taken only when no bit above bit 1 is set."""
+    return value >> 2 == 0
+
+
 def row_update(posterior, message, syndrome_bits, offset=OFFSET):
     """Update one layer's rows.
 
     posterior and message are (d, rows) arrays of L and R_old in table order,
     syndrome_bits has one bit per row. Returns (R_new, L_new).
     """
+    check_offset(offset)
     q = saturate(posterior.astype(np.int32) - message)
     magnitude = np.minimum(np.abs(q), LLR_MAX)
 
@@ -134,6 +148,7 @@
 
 
 def decode(layers, syndrome_bits, llr, iteration_cap, offset=OFFSET):
+    check_offset(offset)
     posterior = np.array(llr, dtype=np.int32)
     syndrome_bits = np.asarray(syndrome_bits, dtype=np.uint8)
     indices = [np.stack([column_indices(block, shift) for block, shift in edges]) for edges in layers]
@@ -195,6 +210,10 @@
     reveal_rounds: int = 2
     reveal_block: int = 256
     reveal_timeout: int = 1024
+    min_sum_offset: int = OFFSET
+
+    def __post_init__(self):
+        check_offset(self.min_sum_offset)
 
     def rate_entry(self, q):
         """(magnitude, S, P) for error rate q in units of 1/1024."""
@@ -210,6 +229,10 @@
         words.append((0x41 << 56) | self.reveal_rounds)
         words.append((0x42 << 56) | self.reveal_block)
         words.append((0x43 << 56) | self.reveal_timeout)
+
+        # Left out at its reset value, so that sets made for 1.3 do not change.
+        if self.min_sum_offset != OFFSET:
+            words.append((OFFSET_REGISTER << 56) | self.min_sum_offset)
         return words
 
 
@@ -224,7 +247,11 @@
 
 
 def reconcile(layers, config, q, a, b, received, syndrome_bits, transmitted):
-    """Run a frame through every decode and reveal round; one Round per decode."""
+    """Run a frame through every decode and reveal round; one Round per decode.
+
+    Every decode, reveal restarts included, takes the configuration's
+    min-sum offset, the one in force at the frame's header.
+    """
     magnitude, shortened, punctured = config.rate_entry(q)
     a_inv = inverse_mod(a)
     order = positions(a, b)
@@ -234,7 +261,7 @@
 
     while True:
         llr = initial_llr(stored, a_inv, b, punctured, shortened, revealed, magnitude)
-        result = decode(layers, syndrome_bits, llr, config.iteration_cap)
+        result = decode(layers, syndrome_bits, llr, config.iteration_cap, config.min_sum_offset)
         if result.success:
             rounds.append(Round(True, result.iterations, 0, 0, 0, result.bits))
             return rounds
--- a/model/offset_record.py
+++ b/model/offset_record.py
@@ -0,0 +1,116 @@
+"""Decodes the frames of a case set at every min-sum offset and prints the figures as a table."""
+
+import argparse
+import dataclasses
+import os
+from pathlib import Path
+
+os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
+os.environ.setdefault("OMP_NUM_THREADS", "1")
+
+import numpy as np  # noqa: E402
+
+import code_table  # noqa: E402
+import gen_vectors  # noqa: E402
+import ldpc_model as model  # noqa: E402
+
+
+def read_words(path):
+    return [int(line, 16) for line in path.read_text().split()]
+
+
+def main_set_frames(folder):
+    """Frames of a set in the main format: (q, A, B, received, syndrome, transmitted)."""
+    words = read_words(folder / "frames.hex")
+    frames = []
+    for index in range(words[0]):
+        record = words[1 + index * gen_vectors.RECORD_WORDS:1 + (index + 1) * gen_vectors.RECORD_WORDS]
+        frames.append(unpack(record[0], record[1:325]))
+    return frames
+
+
+def offset_set_frames(folder):
+    words = read_words(folder / "frames.hex")
+    frames = []
+    for index in range(words[0]):
+        record = words[1 + index * gen_vectors.OFFSET_RECORD_WORDS:1 + (index + 1) * gen_vectors.OFFSET_RECORD_WORDS]
+        frames.append(unpack(record[1], record[2:326]))
+    return frames
+
+
+def unpack(header, payload):
+    q, a, b = (header >> 42) & 0xFF, (header >> 28) & 0x3FFF, header & 0x3FFF
+    received = model.words_to_bits(payload[0:144])
+    syndrome_bits = model.words_to_bits(payload[144:180])
+    transmitted = model.words_to_bits(payload[180:324])
+    return q, a, b, received, syndrome_bits, transmitted
+
+
+def figures(layers, config, frames, offset):
+    config = dataclasses.replace(config, min_sum_offset=offset)
+    first, corrected, failed, revealed, iterations = [], 0, 0, 0, []
+    for q, a, b, received, syndrome_bits, transmitted in frames:
+        rounds = model.reconcile(layers, config, q, a, b, received, syndrome_bits, transmitted)
+        first.append(rounds[0].iterations if rounds[0].success else None)
+        iterations.append(rounds[0].iterations)
+        revealed += len(rounds) > 1
+        if rounds[-1].success and np.array_equal(rounds[-1].bits, transmitted):
+            corrected += 1
+        elif not rounds[-1].success:
+            failed += 1
+    decoded = [count for count in first if count is not None]
+    return {
+        "offset": offset,
+        "first": f"{len(decoded)} of {len(frames)}",
+        "mean": f"{np.mean(decoded):.2f}" if decoded else "-",
+        "max": str(max(decoded)) if decoded else "-",
+        "first_mean": f"{np.mean(iterations):.2f}",
+        "revealed": str(revealed),
+        "corrected": str(corrected),
+        "failed": str(failed),
+    }
+
+
+COLUMNS = [
+    ("offset", "offset"),
+    ("first", "first decode succeeds"),
+    ("mean", "its iterations, mean"),
+    ("max", "its iterations, max"),
+    ("first_mean", "first decode iterations, mean of all"),
+    ("revealed", "frames with a reveal round"),
+    ("corrected", "corrected in the end"),
+    ("failed", "DECODE_FAILED"),
+]
+
+
+def table(title, rows):
+    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
+    for number, (_, heading) in enumerate(COLUMNS):
+        lines.append(f"   {'*' if number == 0 else ' '} - {heading}")
+    for row in rows:
+        for number, (key, _) in enumerate(COLUMNS):
+            lines.append(f"   {'*' if number == 0 else ' '} - {row[key]}")
+    return "\n".join(lines)
+
+
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--cases", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
+    arguments = parser.parse_args()
+    cases = Path(arguments.cases)
+    layers = code_table.shipped_layers()
+
+    frames = main_set_frames(cases / "main")
+    rows = [figures(layers, gen_vectors.CONFIG, frames, offset) for offset in gen_vectors.OFFSETS]
+    magnitude, shortened, punctured = gen_vectors.RATE_ENTRY
+    print(table(f"main, {len(frames)} frames at 5 %, channel magnitude {magnitude}, two reveal rounds", rows))
+    print()
+
+    frames = offset_set_frames(cases / "offset")
+    rows = [figures(layers, gen_vectors.OFFSET_CONFIG, frames, offset) for offset in gen_vectors.OFFSETS]
+    magnitude, shortened, punctured = gen_vectors.OFFSET_ENTRY
+    print(table(f"offset, {len(frames)} frames, channel magnitude {magnitude}, one reveal round", rows))
+
+
+if __name__ == "__main__":
+    main()
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,3 +1,4 @@
+import dataclasses
 import functools
 from pathlib import Path
 
@@ -46,6 +47,67 @@
     assert posterior.tolist() != HAND_NEW_POSTERIOR.tolist()
 
 
+# Row 0 at every offset: m1 = 3 on edge 1, m2 = 5, row sign 1. Row 1 saturates
+# and keeps its messages, since m1 = 0 and m2 = 127.
+HAND_ROW_0 = {
+    0: ([-3, 5, -3], [2, 2, 7]),
+    1: ([-2, 4, -2], [3, 1, 8]),
+    2: ([-1, 3, -1], [4, 0, 9]),
+    3: ([0, 2, 0], [5, -1, 10]),
+}
+
+
+@pytest.mark.parametrize("offset", [0, 1, 2, 3])
+def test_hand_worked_rows_at_every_offset(offset):
+    message, posterior = model.row_update(HAND_POSTERIOR, HAND_MESSAGE, HAND_SYNDROME, offset=offset)
+    assert message[:, 0].tolist() == HAND_ROW_0[offset][0]
+    assert posterior[:, 0].tolist() == HAND_ROW_0[offset][1]
+    assert message[:, 1].tolist() == HAND_NEW_MESSAGE[:, 1].tolist()
+    assert posterior[:, 1].tolist() == HAND_NEW_POSTERIOR[:, 1].tolist()
+
+
+@pytest.mark.parametrize("offset", [0, 1, 2, 3])
+def test_message_floor_and_saturation(offset):
+    # Edge 1 takes m1 = v less the offset, floored at 0 and saturating at v = 7 + offset.
+    magnitudes = np.arange(0, 16)
+    posterior = np.vstack([magnitudes, np.full(magnitudes.shape, 100)])
+    message, _ = model.row_update(posterior, np.zeros_like(posterior), np.zeros(magnitudes.shape, dtype=int), offset)
+    assert np.abs(message[1]).tolist() == [min(max(v - offset, 0), 7) for v in magnitudes.tolist()]
+    assert np.abs(message[1][magnitudes >= 7 + offset]).tolist() == [7] * int((magnitudes >= 7 + offset).sum())
+    assert np.abs(message[0]).tolist() == [7] * len(magnitudes)
+
+
+def test_default_offset_is_one():
+    assert model.OFFSET == 1 and model.Config().min_sum_offset == 1
+    layers = shipped()
+    bits, syndrome_bits = random_frame(layers, 17)
+    bits[::97] ^= 1
+    llr = model.initial_llr(bits, 1, 0, 0, 0, 0, 3)
+    default = model.decode(layers, syndrome_bits, llr, 4)
+    explicit = model.decode(layers, syndrome_bits, llr, 4, offset=1)
+    assert default.iterations == explicit.iterations
+    assert np.array_equal(default.posterior, explicit.posterior)
+
+
+@pytest.mark.parametrize("offset", [-1, 4, 7])
+def test_offsets_outside_the_register_are_refused(offset):
+    with pytest.raises(ValueError):
+        model.row_update(HAND_POSTERIOR, HAND_MESSAGE, HAND_SYNDROME, offset=offset)
+    with pytest.raises(ValueError):
+        model.Config(min_sum_offset=offset)
+
+
+def test_offset_register_values():
+    assert [model.offset_legal(value) for value in (0, 1, 2, 3)] == [True] * 4
+    assert [model.offset_legal(value) for value in (4, 5, 7, 1 << 34)] == [False] * 4
+
+
+def test_offset_register_written_only_off_reset():
+    assert all(word >> 56 != model.OFFSET_REGISTER for word in model.Config().words())
+    words = model.Config(min_sum_offset=2).words()
+    assert words[-1] == (0x44 << 56) | 2
+
+
 def test_single_edge_row_takes_min2_as_127():
     message, posterior = model.row_update(np.array([[-4]]), np.array([[0]]), np.array([0]))
     assert message.tolist() == [[7]]
@@ -244,3 +306,80 @@
     assert (result >> 56) & 0x3F == rounds[0].iterations
     if rounds[0].success:
         assert record[326:470] == model.bits_to_words(rounds[0].bits)
+
+
+def test_every_main_frame_at_offset_one():
+    words = read_words(CASES / "main" / "frames.hex")
+    config = dataclasses.replace(gen_vectors.CONFIG, min_sum_offset=1)
+    for index in range(words[0]):
+        record = words[1 + index * gen_vectors.RECORD_WORDS:1 + (index + 1) * gen_vectors.RECORD_WORDS]
+        header = record[0]
+        q, a, b = (header >> 42) & 0xFF, (header >> 28) & 0x3FFF, header & 0x3FFF
+        received = model.words_to_bits(record[1:145])
+        syndrome_bits = model.words_to_bits(record[145:181])
+        transmitted = model.words_to_bits(record[181:325])
+        rounds = model.reconcile(shipped(), config, q, a, b, received, syndrome_bits, transmitted)
+        for number, result in enumerate(rounds):
+            word = record[325 + 145 * number]
+            assert ((word >> 62) & 1, (word >> 56) & 0x3F) == (result.success, result.iterations)
+            assert (word >> 34) & 0x3FFF == result.reveal_start and (word >> 20) & 0x3FFF == result.reveal_count
+            if result.success:
+                assert record[326 + 145 * number:470 + 145 * number] == model.bits_to_words(result.bits)
+        assert record[325 + 145 * len(rounds)] == 0
+
+
+def offset_records():
+    words = read_words(CASES / "offset" / "frames.hex")
+    size = gen_vectors.OFFSET_RECORD_WORDS
+    assert len(words) - 1 == words[0] * size
+    return [words[1 + index * size:1 + (index + 1) * size] for index in range(words[0])]
+
+
+def test_offset_vectors_match_the_model():
+    table = read_words(CASES / "offset" / "table.hex")
+    assert table[1:] == model.table_words(shipped())
+    config = read_words(CASES / "offset" / "config.hex")
+    assert config[1:] == gen_vectors.OFFSET_CONFIG.words(gen_vectors.OFFSET_CONFIG_ENTRIES)
+    assert all(word >> 56 != model.OFFSET_REGISTER for word in config[1:])
+
+    for record in offset_records():
+        header = record[1]
+        q, a, b = (header >> 42) & 0xFF, (header >> 28) & 0x3FFF, header & 0x3FFF
+        frame = (a, b, model.words_to_bits(record[182:326]), model.words_to_bits(record[2:146]),
+                 model.words_to_bits(record[146:182]))
+        assert q == gen_vectors.OFFSET_Q
+        assert np.array_equal(model.syndrome(shipped(), frame[2]), frame[4])
+        results = gen_vectors.offset_rounds(shipped(), frame)
+        for offset, rounds in enumerate(results):
+            base = 326 + offset * gen_vectors.OFFSET_RESULT_WORDS
+            for number, result in enumerate(rounds):
+                word = record[base + number]
+                assert ((word >> 62) & 1, (word >> 56) & 0x3F) == (result.success, result.iterations)
+            expected = model.bits_to_words(rounds[-1].bits) if rounds[-1].success else [0] * 144
+            assert record[base + gen_vectors.OFFSET_ROUNDS:base + gen_vectors.OFFSET_RESULT_WORDS] == expected
+
+        # every kind tells the four offsets apart in its own way
+        outcomes = [gen_vectors.outcome(rounds) for rounds in results]
+        assert len(set(outcomes)) == 4
+        if record[0] == gen_vectors.KIND_PROBE:
+            assert all(len(rounds) == 1 and rounds[0].success for rounds in results)
+        if record[0] == gen_vectors.KIND_REVEAL:
+            assert len(set(gen_vectors.restart_outcomes(shipped(), frame))) == 4
+
+
+def test_reveal_restart_keeps_the_offset():
+    # The reveal frames' restarts differ at every offset, so a restart at
+    # any offset but the frame's own would give another result.
+    reveal = [record for record in offset_records() if record[0] == gen_vectors.KIND_REVEAL]
+    assert reveal
+    for record in reveal:
+        header = record[1]
+        a, b = (header >> 28) & 0x3FFF, header & 0x3FFF
+        frame = (a, b, model.words_to_bits(record[182:326]), model.words_to_bits(record[2:146]),
+                 model.words_to_bits(record[146:182]))
+        restarts = gen_vectors.restart_outcomes(shipped(), frame)
+        for offset in (2, 3):
+            rounds = model.reconcile(shipped(), gen_vectors.offset_config(offset), gen_vectors.OFFSET_Q, a, b,
+                                     frame[3], frame[4], frame[2])
+            assert not rounds[0].success
+            assert (rounds[1].success, rounds[1].iterations) == restarts[offset]
