Decoder core shell
==================

The shell is everything in ``ldpc_core`` around the decode engine. It parses
load-channel jobs, fills the memories, starts the engine, returns the result
and runs the memory BIST. The engine, its schedule and its arithmetic are
described in the decode engine notes. The shell is built for 16 lanes only,
like the engine.

.. list-table::
   :header-rows: 1

   * - module
     - instance
     - contents
   * - ``ldpc_core_ports``
     - ``u_ports``
     - boundary registers, load-channel FIFO, result-channel handshake, BIST start edge
   * - ``ldpc_load_control``
     - ``u_control``
     - job sequencer, header fields, table check, reveal writes, index-lane setup, status word
   * - ``ldpc_init_multiplier``
     - ``u_control.u_multiplier``
     - serial multiply-accumulate modulo 9216
   * - ``ldpc_corner_turn_control``
     - ``u_stream``
     - block traffic through the corner turn for load, restart and unload
   * - ``ldpc_corner_turn``
     - ``u_corner_turn``
     - two 384-bit halves
   * - ``ldpc_init_lanes``
     - ``u_lanes``
     - one sequence-index register a lane, position classes, initial LLRs
   * - ``ldpc_mem_mux``
     - ``u_mux``
     - posterior and u_ctrl request select between engine and shell
   * - ``ldpc_core_bist``
     - ``u_bist``
     - March C- engine over the four macros

Ports
-----

Every port except the clock, the reset, ``test_mode`` and the scan pins goes
straight into a flop or comes straight out of one. ``test_mode`` is static and
only opens clock gates, so it is not registered. ``scan_out`` is tied low and
``scan_en`` and ``scan_in`` are not read, because the chains are stitched after
placement. ``core_rst_n`` arrives synchronized and is used directly as the
asynchronous reset.

Both channels move a word on a rising edge where valid and ready are both
high. Because the core registers ready, the load side keeps a three-word FIFO
behind the input register. Ready for the next cycle is high when the FIFO count
plus the current ready is at most two, so the two words that can still be in
flight always fit, and the channel runs at one word a cycle while the
sequencer pops.

On the result side the core sees ``rs_ready`` one cycle late. Each word is
therefore shown with ``rs_valid`` for one cycle, and in the next cycle the
registered ready tells whether it was taken; if not, it is shown again.
``rs_valid`` is never high in two successive cycles, so the channel carries at
most one word every two cycles. That matches the unload, which reads one
posterior word a cycle and needs two of them for each 32-bit result word.

Jobs
----

The sequencer waits in idle for a header word and decodes bits 31:28.

- Table (1): entries go to u_ctrl words 0 up, with bits 31:15 cleared. The
  entries are checked as they pass (at most 64, exactly six layer ends with
  the last entry among them, 1 to 16 edges a layer, block below 24, shift
  below 384, no block twice in a layer). Table-valid is cleared at the header
  and set at ``ld_last`` only if every check passed. The header's count field
  is not used.
- Frame (2): five header words, then 288 frame words and 72 syndrome words.
  Each frame word is written raw into u_ctrl word 136 + n and also enters the
  corner turn, which emits the initial posterior words and then the syndrome
  by row group. The engine starts when the last syndrome word is written.
- Reveal (3): five header words, then the reveal words. Each revealed bit is
  written into the received-bit store, and the posteriors are initialized
  again from u_ctrl before the engine starts.
- Any other job is drained to ``ld_last`` without an answer.

A frame or reveal job while table-valid is low is drained and answered with
outcome 3. A header word that carries ``ld_last`` ends the job at once, except
a reveal job with R equal to R_old, which carries no reveal words and restarts
the frame. After ``done`` the status word is sent, and on success the 288
corrected words follow through the corner turn. The stall field of the status
word is the engine's own count of the longest iteration.

A BIST start edge is taken only while the sequencer is idle, and an edge that
comes during a job is ignored. The top does not start BIST while a core is
busy, so this only guards against a fault there.

Corner turn
-----------

A half holds one block of 384 bits as 16 rows of 24 bits. Row i is lane i, so
bit w of row i is column 384 j + 24 i + w of block j, which is lane i of
posterior word w. The same positions read in natural order are the block's
twelve 32-bit words, word n at positions 32n to 32n + 31. Two moves are
wired:

- a word shift moves every position down by 32 and puts the new word at the
  top, so twelve shifts fill a half in natural order, and at the bottom the
  oldest word can be read out;
- a row shift moves every row down by two bits, so bits 0 and 1 of the rows
  are two adjacent columns, and two new columns enter at bits 22 and 23.

Each half has one clock gate, opened by either move. The halves are used in
turn: while one is emitted the other is filled. A block's first posterior
word needs lane 15, which is in the block's last input word, so emission
starts only when the half is full.

.. list-table::
   :header-rows: 1

   * - traffic
     - fill side
     - emit side
     - cycles a block
   * - frame
     - 12 word shifts from the load channel
     - 24 posterior writes, a row shift after each odd column
     - 24
   * - syndrome layer
     - 12 word shifts from the load channel
     - 12 u_ctrl writes, a row shift each; bits 0 of the rows are row group
       2m into bits 15:0, bits 1 are group 2m + 1 into bits 31:16 of word
       64 + 12 l + m
     - 12
   * - restart
     - 12 u_ctrl reads of words 136 up, landing three cycles later
     - 24 posterior writes
     - 24
   * - unload
     - 24 posterior reads; each even column waits in a 16-bit register and
       enters with the odd one by a row shift
     - 12 result words, a word shift after each
     - 24

Initialization
--------------

Lane i of posterior word w of block j holds position p = 384 j + 24 i + w,
and its sequence index is k = A_inv (p - B) mod 9216. Each lane keeps k in a
14-bit register and steps it with one add and one conditional subtract of
9216, both operands being below 9216:

- from word w to w + 1, p grows by 1, so k grows by A_inv;
- from word 23 of block j to word 0 of block j + 1, p grows by 384 - 23 = 361,
  so k grows by 361 A_inv mod 9216.

The start value of lane i is A_inv (24 i - B) = A_inv (9216 - B) + 24 i A_inv
mod 9216. We form it with the serial multiplier, which takes one multiplier
bit a cycle, least significant first, doubling x modulo 9216 each cycle. The
lanes are cleared while it takes A_inv (9216 - B). In multiplier cycle t
(0 to 8) x is 2^t A_inv, and lane i adds x if bit t of 24 i is set, so after
nine cycles lane i holds 24 i A_inv. The product is then added to every lane,
and the multiplier goes on to 361 A_inv, which stays in its accumulator while
the lanes step. The wrap step of the first block comes 23 steps after the
lanes are ready and the product takes at most 10 cycles; an assertion checks
it. A lane takes part in the spread through its own clock gate, and the step
operand is a register loaded one cycle ahead, which keeps its fan-out to 16
adders out of the stepper's cycle.

The class compare uses P, P + S and P + S + R from the header. The LLR is 0
for punctured, +127 for shortened, -127 or +127 by the stored bit for
revealed, and minus or plus the channel magnitude by the stored bit for
received positions.

Reveal writes
-------------

The multiplier forms p = A (P + S + R_old) + B mod 9216 with its accumulator
preset to B, then keeps x = A and adds it once for each bit. Bit k of the
reveal words goes to u_ctrl word 136 + p[13:5] with only bit p[4:0] set in
the write mask, one bit a cycle. A reveal word is popped after its 32nd bit
or the job's last bit.

Memory select
-------------

The engine owns the posterior pair and u_ctrl from the cycle of ``start`` to
the cycle of ``done``. The select is a register set together with the start
pulse and cleared on ``done``. u_msg is the engine's alone, and u_ctrl writes
are blocked while the engine owns it. Read data goes straight from the
wrappers' capture registers to both sides.

Memory BIST
-----------

The engine runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
up r0) on all four macros at once through their BIST ports, with solid
backgrounds. A macro takes part while the address is below its limit, which
is ``bist_range`` clipped to the macro's size, or the whole macro for 0. Read
data is compared three cycles after the request. With ``bist_inject`` the
first compare expects bit 0 inverted, so a good macro fails.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - start
     - rising edge of the registered ``bist_start`` while the sequencer is
       idle; the edge detector resets as if the request were high, so a
       request high through reset must go low first
   * - enable edges
     - ``bist_en`` rises one idle cycle after the start edge and falls after
       four idle cycles that let the last compare finish, so no request sits
       next to an edge
   * - done, fail
     - both cleared at the start; fail is sticky on any mismatch; done is set
       two cycles after ``bist_en`` falls and held until the next start
   * - side effect
     - table-valid is cleared at the start
   * - length
     - 10 N + 12 cycles from the start edge, N the largest macro limit
       (20,492 for the whole 2048-word macro)

Results
-------

The unit testbench runs the shell with the real engine, the kit's SRAM models
and the kit's clock-gate cell, on the simulator and on Verilator. It checks
every initial posterior value as it is written, the whole of u_ctrl after
each load, the status word and the returned frame.

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - frame without table, after a refused table, after BIST, after a reset
     - outcome 3, status word alone
   * - five malformed tables (block 24, shift 384, entry after the sixth
       layer end, five layer ends, 17 edges in a layer)
     - refused, frame answered with outcome 3
   * - error-free frame, P = S = 0
     - success after 1 iteration, frame returned unchanged
   * - P = 700, S = 900, A = 3001, B = 1234, 40 received errors, 20% input
       gaps, 60% result ready
     - all 576 initial words right; failed at the cap of 10 with this weak
       table
   * - reveal of 130 bits covering the errors, then one more bit
     - success after 1 iteration, frame returned unchanged
   * - reveal job without reveal words, unknown job, BIST request during a
       job, core reset in mid-load
     - as specified
   * - BIST over 40 words without and with inject, over whole macros, over
       1,500 words (clipped to 512 and 1,024 in the smaller macros), and over
       40 words with one bit of u_msg flipped by the testbench mid-run
     - pass, fail, pass, pass, fail

.. list-table:: Cycle counts (test table of 30 entries, B = 0)
   :header-rows: 1

   * - step
     - cycles
   * - header word to first posterior write
     - 24
   * - posterior writes
     - 576, one a cycle without gaps
   * - syndrome after the last posterior write
     - 72
   * - frame load, first header word to engine start
     - 674
   * - reveal of 130 bits, first header word to engine start
     - 745
   * - unload, engine done to the last result word
     - 626

The load is 674 cycles rather than about 600, because the syndrome comes after
the frame and its 72 words pass through the corner turn once the last frame
block has left it. A third half would hide them and costs 384 flops.

Trial synthesis of the whole core at the slow corner gives 27,460 cells and
6,546 registers. The shell's own share, from synthesis of each module alone
with shared tie cells, is about 9,700 cells and 1,650 registers:

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - registers
   * - ``ldpc_init_lanes``
     - 3,077
     - 224
   * - ``ldpc_corner_turn``
     - 2,597
     - 768
   * - ``ldpc_load_control``
     - 1,655
     - 278
   * - ``ldpc_corner_turn_control``
     - 758
     - 89
   * - ``ldpc_core_bist``
     - 696
     - 102
   * - ``ldpc_core_ports``
     - 548
     - 194
   * - ``ldpc_mem_mux``
     - 415
     - 0

Synthesis builds each corner-turn select from an and-or-invert cell and an
inverter, which doubles its count over a two-input multiplexer of the same
area. In the whole-core trial the shell's worst path, from the header word to
the reveal start index, has 0.78 ns to spare before placement repair; the
core's worst path is in the engine. The kind of shift of a corner-turn half
is taken from its full flag and the mode, both registers, because the select
fans out to 384 flops.

Open points
-----------

- The core is over its estimate of 16,000 cells and 4,300 registers, mostly in
  the engine. The shell's largest part is the 16 index lanes with their three
  class compares each.
- Jobs are assumed well formed in length: the top checks the frame length, and
  a frame job whose ``ld_last`` comes early would leave the load waiting.
- Only 16 lanes are supported.
