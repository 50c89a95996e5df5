Code table and reference model
==============================

The decoder runs one fixed quasi-cyclic code: a 6 x 24 base matrix of
384 x 384 circulants with 64 nonzero entries, mother rate 3/4. The table is
loaded by a base-matrix packet, so the code can change without new silicon,
but the shipped table below is the one that the throughput and the frame
success rate were measured with. A bit-exact Python model in ``model/``
decodes, reconciles and times the schedule, and it writes every expected
result that the testbench checks.

Base matrix
-----------

The table is built by ``model/code_table.py`` from a fixed seed. We use 16
blocks of degree 3 and 8 blocks of degree 2, which is 64 edges, the most the
core takes. The layers then hold 11, 11, 11, 11, 10 and 10 edges. When the
layers of each block are drawn, no two layers share more than 5 blocks and no
two degree-2 blocks join the same pair of layers.

Each entry below is ``block:shift`` in table order. Row ``r`` of a layer meets
column ``384 j + (r + s) mod 384`` of block ``j``.

.. list-table::
   :header-rows: 1

   * - layer
     - d
     - entries
   * - 0
     - 11
     - 19:24 10:208 12:18 14:160 13:158 17:166 5:14 22:184 9:324 6:127 8:330
   * - 1
     - 11
     - 4:185 8:372 11:224 9:249 7:14 23:76 18:169 2:64 14:64 15:68 13:323
   * - 2
     - 11
     - 20:167 8:237 5:46 3:176 22:177 12:6 7:5 16:307 6:314 18:130 1:103
   * - 3
     - 11
     - 7:287 2:116 20:306 17:115 3:143 9:18 23:78 11:326 10:5 0:177 21:15
   * - 4
     - 10
     - 0:74 19:121 16:109 13:200 15:375 1:252 3:159 4:367 6:15 10:105
   * - 5
     - 10
     - 21:159 15:277 14:151 2:316 12:118 4:202 1:304 0:125 11:233 5:270

Shifts are drawn block by block and redrawn while a closed walk of four or six
steps in the base graph has a shift sum of 0 mod 384, which is the condition
for a 4- or 6-cycle in the lifted graph. The girth is then checked
independently on the lifted Tanner graph by a breadth-first search from row 0
of each layer (every row of a layer maps onto row 0 under the circulant
shift), and a unit test looks for two rows sharing two columns by brute
force. The shipped table has girth 8.

Schedule and stalls
-------------------

``model/cycle_model.py`` times the core's schedule slot by slot: layers 0 to
5, row groups 0 to 23, the layer's edges in table order within a group. The
pipeline it assumes is as follows.

- A group's reads are issued in table order, at most one every two cycles.
- The group's writes start 11 cycles after its last read and follow one every
  two cycles, in the same order. An edge-word is therefore written 2d + 9
  cycles after its read when the group ran without a stall, which is the
  posterior loop's budget. A group's writes never start before the previous
  group's writes are done.
- A cycle holds one access. A write takes precedence, and a read that would
  meet it waits a cycle.
- A read of a word that is read and not yet written waits until 2 cycles after
  that write was presented. The scoreboard entry clears as the write is
  registered, and the read is decided a cycle ahead.
- An iteration's first read waits for the previous iteration's last write plus
  2 cycles. The early-stop decision is then known before the next iteration
  changes a word, and every iteration starts with an empty pipeline.

An iteration counts from its first read to the first read of the next one, and
the last iteration to 2 cycles after its last write. Stalls are the cycles
beyond 48 per table entry (3,072 for 64 entries). Because the pipeline is
empty at every iteration boundary, every iteration of a table takes the same
time, whatever the data.

.. list-table::
   :header-rows: 1

   * - table
     - stalls per iteration
     - cycles per iteration
     - row buffer entries
   * - shipped
     - 31
     - 3,103
     - 16
   * - adversarial (every layer boundary fully stalled)
     - 182
     - 3,254
     - 16
   * - worst of 2,000 random legal tables of 64 entries
     - 112
     - 3,184
     - 21

The 31 stall cycles of the shipped table are the drain at the end of the
iteration. Layer 5 has 10 edges, so its last write comes 2 x 10 + 9 cycles
after the end of its scan, and the step from 11 to 10 edges at layer 4 leaves
one write queued behind the previous group, which adds 2 cycles. The shipped
table is 77 cycles an iteration inside the 3,180-cycle average that the
throughput budget allows. Without the drain (the next iteration read ahead
while the last layer is still writing) the shipped table would run its
iterations in 3,072 cycles, with the 31 cycles left only in the last
iteration.

In the adversarial table every layer ends with the block that the next layer
reads first, and the next layer's shift of that block is one below the
previous one mod 24, so row group 0 of layer l + 1 needs the word that group
23 of layer l writes last. Each boundary then stalls 2d + 9 cycles, and an iteration reaches
3,072 + 128 + 54 = 3,254 cycles. Every random table stayed at least 70 cycles
below its own bound of 2d + 9 per layer.

The decode engine's own notes (Decode engine, sections Pipeline and Stalls)
describe a shorter loop: writes 9 cycles after a group's last read, a read
the cycle after the write it waited for, no drain, and a group's last read
held 2d cycles after the previous group's. ``simulate_engine`` models that
pipeline too. It gives 2 stall cycles an iteration for the shipped table, 164
for the adversarial one (3,236 cycles) and at worst 86 for the random tables.
The case sets carry the figures of the budget pipeline above, and the
testbench checks stalls only as a bound.

The generator orders each layer's edges by a local search of 400 swaps,
scored by the stall cycles of three iterations with and without the drain. A
block that the next layer reads in its first group from a word written by one
of the last groups must be written early in its own layer and read late in
the next. In the shipped table only block 15 (layer 4 into layer 5) reads a
word of the second-to-last group, and no edge order we tried (block order,
reversed or searched) makes a read wait. On other seeds of the generator the
search removed up to 18 stall cycles an iteration.

Fixed point
-----------

The arithmetic is the one in the interface specification (section Decoding):
8-bit posteriors saturated to -127 to 127, check messages of sign and 3-bit
magnitude, offset 1, the syndrome bit in the row sign. Two points are settled
by the model where the text leaves room:

- A layer of one edge has no second minimum. The model starts both minima at
  127, as a compare-select chain does, so such an edge gets magnitude 7.
- Success is tested at the end of every iteration including the one at the
  cap, so a frame that converges in its last allowed iteration succeeds.

A channel magnitude of 3 is close to the log-likelihood ratio at 5 % (2.94)
in message units. The measured success rate drops at 2 and at 4.

Rate table
----------

Only entry 3 (q from 48 to 63, which holds q = 51 for 5 %) is set by the case
sets. The other entries keep their reset values. The figures below are
first decodes of 200 frames at q = 51, at the iteration cap of 10, from
``python3 model/gen_vectors.py --measure 200 --entry M,S,P``.

.. list-table::
   :header-rows: 1

   * - magnitude
     - S
     - P
     - frames decoded
     - mean iterations
   * - 3
     - 4,700
     - 32
     - 152
     - 8.57
   * - 3
     - 4,800
     - 32
     - 169
     - 8.23
   * - **3**
     - **4,900**
     - **32**
     - **181 (90.5 %)**
     - **7.82**
   * - 3
     - 5,000
     - 32
     - 188
     - 7.46
   * - 3
     - 5,100
     - 32
     - 194
     - 7.07
   * - 3
     - 4,900
     - 0
     - 189
     - 7.44
   * - 2
     - 4,900
     - 32
     - 32
     - 9.89
   * - 4
     - 4,900
     - 32
     - 169
     - 7.42

We chose magnitude 3, S = 4,900 and P = 32. About one frame in ten then fails
its first decode and needs a reveal round, which the main case set exercises.
Without puncturing the same S decodes 189 frames, and the 32 punctured
positions are kept only so that the case sets cover the punctured class.

Note that the code needs far more shortening than a long, optimized code.
With 4,900 shortened and 32 punctured positions, a frame carries 4,284
received bits against the 2,304-bit syndrome, a reconciliation efficiency of
about 1.88 at 5 %. The average column degree of 2.67 that 64 circulants allow
and ten iterations of 3-bit messages are the limits here.

Case sets
---------

``python3 model/gen_vectors.py`` writes the case sets into ``tests/cases/``
from fixed seeds, and a README in each folder says so. Every file holds one
64-bit word per line in hex, with a count on the first line.

.. list-table::
   :header-rows: 1

   * - set
     - table
     - frames
   * - main
     - shipped
     - 16 at 5 %. 14 decode at once, one after a reveal round, and one ends
       with DECODE_FAILED after two rounds
   * - zero_error
     - shipped
     - 4 without receiver errors and with a consistent random syndrome, each
       decoded unchanged in 2 iterations (the second only for punctured bits
       that are 1)
   * - reveal_fix
     - shipped
     - 4 at 5 % with 30 % extra errors among the first reveal block. The first
       decode fails and the decode after the reveal succeeds
   * - adversarial
     - adversarial
     - 2 at 1 % and 1.5 %, 182 stall cycles in every iteration
   * - bad_tables
     - one defect each
     - none. 65 entries, five and seven layers, 17 edges in a layer, an empty
       table, block 24, shift 384, block 3 twice (shifts 5 and 29), last entry
       without layer end
   * - entries_63, entries_33
     - 63 entries (layers of 16, 16, 16, 2, 1 and 12 edges) and 33 entries
       (10, 1, 10, 1, 10 and 1)
     - 3 with a random syndrome at caps of 2, 1 and 3, no reveal rounds, each
       ending with DECODE_FAILED
   * - short_reveal
     - shipped
     - 2 frames, each sent twice, whose restart after one reveal round knows
       every bit (P = 0, S = 9,216 - c, a reveal block of 9,216). The first
       copy gets whole reveal data and decodes in one iteration. The second
       gets data one word short and ends with DECODE_FAILED

A reveal packet that is short is padded with zero bits, and the model
reports the decode after it as DECODE_FAILED whatever its outcome. Shortened
positions are 0 in both frames. Punctured positions carry the
transmitter's bit in its frame and a random bit in the receiver's. Received
positions are flipped with probability q / 1024.

``table.hex`` holds the entry count and the base-matrix entry words.
``config.hex`` holds the count and the configuration words: rate-table entry
3, iteration cap, reveal rounds, reveal block and time-out (10, 2, 256 and
1,024 where the set's README gives no other values).
``frames.hex`` holds the frame count and then one record of 1,050 words a
frame.

.. list-table:: Frame record
   :header-rows: 1

   * - words
     - contents
   * - 0
     - frame header as sent (type 3, tag = frame number mod 256, q, A, A_inv,
       B)
   * - 1 to 144
     - receiver's frame
   * - 145 to 180
     - syndrome
   * - 181 to 324
     - transmitter's frame, from which reveal data is taken in sequence order
   * - 325 + 145 r
     - result of decode r (0 is the first decode, r after the r-th reveal)
   * - 326 + 145 r to 469 + 145 r
     - corrected frame of decode r when it succeeded, else zeros

.. list-table:: Result word
   :header-rows: 1

   * - bits
     - field
   * - [63]
     - this decode happens
   * - [62]
     - success
   * - [61:56]
     - iterations
   * - [55:48]
     - stall cycles of the longest iteration, from the cycle model
   * - [47:34]
     - reveal start after a failure (P + S + R)
   * - [33:20]
     - reveal count after a failure, 0 if none
   * - [19:16]
     - final status if the frame ends here without success (2, DECODE_FAILED),
       else 0
   * - [15:0]
     - payload words of the reveal data sent for this decode's request, where
       fewer than ceil(count / 64), else 0

The stall figure holds only for a core that follows the schedule above, so
the testbench treats it as an upper bound of 3,300 - 48 n for a table of n
entries (228 for 64). Success,
iterations and the corrected frame must match exactly.
