Seashore-LDPC interface
=======================

Seashore-LDPC corrects 9,216-bit receiver frames against the transmitter's
2,304-bit syndrome. Words arrive on the west stream, four decoder cores
(``u_core0`` to ``u_core3``) decode them, and results leave on the north
stream. This document gives everything that is visible at the ports and in
the test registers. Numbers that verification needs are stated once, here.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock and budget
     - edge
   * - core_clk, link_clk, tck
     - in
     - 1
     - 100 MHz, 62.5 MHz, 20 MHz, asynchronous to each other
     - west
   * - core_rst_n, link_rst_n, trst_n
     - in
     - 1
     - asynchronous, active low
     - west
   * - in_valid, in_last, in_data[63:0]
     - in
     - 66
     - link_clk, 6.0 ns
     - west
   * - in_ready
     - out
     - 1
     - link_clk, 6.0 ns
     - west
   * - out_valid, out_last, out_abort, out_data[63:0]
     - out
     - 67
     - link_clk, 8.0 ns
     - north
   * - out_ready
     - in
     - 1
     - link_clk, 8.0 ns
     - north
   * - tms, tdi
     - in
     - 1
     - tck rising edge, 20 ns
     - west
   * - tdo
     - out
     - 1
     - tck falling edge, 20 ns
     - west
   * - test_mode
     - in
     - 1
     - static, 0 in functional use
     - west
   * - scan_en, scan_in[9:0]
     - in
     - 11
     - tck, 20 ns
     - west
   * - scan_out[9:0]
     - out
     - 10
     - tck, 20 ns
     - west

Releases 1.0 to 1.2 run core_clk at 88 MHz; from release 1.3 it runs at
100 MHz.

Both streams use valid/ready. A word moves on a rising link_clk edge where
valid and ready are both high. ``in_valid`` may fall, and ``in_data`` change,
before the word moves. ``out_valid`` and the north word hold until they move.
``in_last`` and ``out_last`` mark the last word of a packet. ``out_abort`` is
only meaningful with ``out_last``; when it is set the receiver must discard
the whole packet (see Resets).

Input packets
-------------

Every packet starts with a header word. Bits 63:60 give the type and bits
59:52 the frame tag. A packet with an unknown type is drained up to
``in_last`` and reported with status ``BAD_PACKET``. Unused header bits must be
zero. A configuration header that breaks this is ignored whole with
``BAD_CONFIG``, a base-matrix header gives ``TABLE_ERROR``, a frame header
``BAD_FRAME`` and a reveal header is drained and counted as unmatched. Bits
above 14 of a table entry are ignored.

.. list-table:: Input header word
   :header-rows: 1

   * - type
     - name
     - fields
     - payload words
   * - 1
     - configuration
     - [15:0] n
     - n register writes
   * - 2
     - base matrix
     - [15:0] n (1 to 64)
     - n table entries
   * - 3
     - frame
     - [59:52] tag, [49:42] error rate q, [41:28] A, [27:14] A_inv, [13:0] B
     - 144 frame words, then 36 syndrome words (180)
   * - 4
     - reveal data
     - [59:52] tag, [51:48] round, [47:34] count
     - ceil(count / 64)

Frame payload word ``n`` bit ``b`` is frame bit ``64 n + b`` for words 0 to
143. Words 144 to 179 hold the syndrome in the same way: syndrome bit ``64 m +
b`` is bit ``b`` of word ``144 + m``. Syndrome bit ``384 l + r`` belongs to row
``r`` of layer ``l``.

The error rate ``q`` is in units of 1/1024. The frame's parameters come from
rate-table entry ``min(q >> 4, 15)``. ``A`` and ``A_inv`` define the position
permutation (see Initialization); a frame with ``A * A_inv mod 9216 != 1`` or
``B >= 9216`` is refused with ``BAD_FRAME``. ``A`` and ``A_inv`` may be 9,216
or more, and are reduced modulo 9,216 before use. A frame packet whose ``in_last``
does not fall on payload word 180 is refused with ``BAD_FRAME``; the rest up to
``in_last`` is drained.

A configuration payload word writes one register: bits 63:56 are the address
and bits 34:0 the value. An unknown address or an illegal value is ignored and
reported once for the packet with status ``BAD_CONFIG``; the other words of the
packet still take effect. Bits 55:35 of a word are ignored. A packet whose
payload length differs from n gives ``BAD_CONFIG``, and only its first n words
take effect.

.. list-table:: Configuration registers
   :header-rows: 1

   * - address
     - name
     - value
     - reset
   * - 0x00 to 0x0F
     - rate table entry
     - [34:28] channel magnitude (1 to 127), [27:14] S, [13:0] P; P + S at most 9,216
     - magnitude 3, S 0, P 0
   * - 0x40
     - iteration cap
     - [5:0], 1 to 63
     - 10
   * - 0x41
     - reveal rounds
     - [3:0], 0 to 15
     - 2
   * - 0x42
     - reveal block
     - [13:0], 1 to 9,216 bits per round
     - 256
   * - 0x43
     - reveal time-out
     - [15:0], in units of 1,024 core_clk cycles, 1 to 65,535
     - 1,024
   * - 0x44
     - min-sum offset (release 1.4)
     - [1:0], 0 to 3
     - 1

A frame takes the registers in force when the block takes its header word,
and keeps them through every iteration and every reveal restart. A later
write changes only frames whose header comes after it, including frames
already waiting in staging or for reveal data, which keep the values they
took. The min-sum offset returns to 1 on a core reset. A link reset alone
and memory BIST keep it, as they keep the other registers. A value with any
bit set above its field is illegal. Addresses 0x45 to 0x4F are unknown, as
are all others not listed.

Releases up to 1.3 subtract a fixed offset of 1 and have no register 0x44.
They answer a write to 0x44 with ``BAD_CONFIG``, as for any unknown address.

A base-matrix entry word holds ``[4:0]`` block, ``[13:5]`` shift and ``[14]``
layer end. The table is checked as it arrives. It is refused with
``TABLE_ERROR`` unless: n equals the number of payload words and is at most 64;
exactly six entries have the layer-end bit, the last entry among them; every
layer has 1 to 16 entries; every block is below 24 and every shift below 384;
and no block appears twice in one layer. A refused table changes nothing.

A reveal-data packet carries the revealed bits in sequence order, bit ``i`` of
the packet (bit ``i mod 64`` of payload word ``i / 64``) being the
transmitter's value at sequence index ``start + i`` of the matching request.
It matches a request when tag, round and count are all equal to those of a
reveal request still waiting. If it matches more than one waiting request, it
goes to one of them, which is free. Reveal data that matches nothing is
drained and counted (status field ``unmatched``); no other status is sent for
it.

Output packets
--------------

.. list-table:: Output header word
   :header-rows: 1

   * - type
     - name
     - fields
     - payload words
   * - 1
     - corrected frame
     - [59:52] tag, [51:46] iterations, [45:42] rounds, [41:34] released, [25:18] stalls
     - 144
   * - 2
     - status
     - [59:52] tag, [51:48] code, [41:34] released, [33:26] unmatched, [25:18] stalls
     - 0
   * - 3
     - reveal request
     - [59:52] tag, [51:48] round, [47:34] count, [27:14] start
     - 0

A corrected frame carries the decoded bits in the same order as the frame
payload. ``iterations`` is the number of iterations of the decode that
succeeded and ``rounds`` the reveal rounds used. ``stalls`` is the stall
count of the longest iteration of the last decode, saturated at 255, so that
iteration took 48 n + ``stalls`` cycles for a table of n entries; it is set
in corrected frames and in
DECODE_FAILED and WATCHDOG status, and zero elsewhere. ``released`` and
``unmatched`` are running counts modulo 256, cleared by core_rst_n.

.. list-table:: Status codes
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - CREDIT
     - a staging slot was released; no tag
   * - 1
     - RESYNC
     - sent after every reset of core_rst_n or link_rst_n and after memory BIST, one for the resets that come before it is selected; counts restart
   * - 2
     - DECODE_FAILED
     - the frame failed after the last reveal round
   * - 3
     - REVEAL_TIMEOUT
     - reveal data did not arrive in time; the core was freed
   * - 4
     - NO_CREDIT
     - a frame arrived with both staging slots in use and was drained
   * - 5
     - BAD_FRAME
     - malformed frame packet, drained
   * - 6
     - TABLE_ERROR
     - base matrix refused
   * - 7
     - NO_TABLE
     - the frame was dispatched while no valid table was in force
   * - 8
     - WATCHDOG
     - an iteration ran past 3,300 cycles; the core was freed
   * - 9
     - BAD_CONFIG
     - a configuration word was ignored
   * - 10
     - BAD_PACKET
     - unknown packet type, drained

Flow control
------------

The block has two staging slots. ``released`` counts frame packets that have
left staging: dispatched to a core, or refused for any reason. The upstream
keeps ``sent``, the frame packets it has sent, and may send a frame while
``sent - released`` (modulo 256) is below 2. A CREDIT status is queued each
time ``released`` changes; several changes may merge into one packet. A
CREDIT may repeat the count of the one before.

Every reset of core_rst_n or link_rst_n, alone or together, and every memory
BIST run restarts both counts. The block sends RESYNC before it takes any
input word after the reset. Its ``released`` field is minus the number of
frames still staged, modulo 256: zero after a core reset or BIST, which empty
staging, and 0, 255 or 254 after a link reset alone, which keeps staged
frames. The upstream, which the chip's reset control tells of the block's
resets, counts in ``sent`` only the frames it sends after the reset, and takes
RESYNC as the first report of the new counts. Other packets may leave between
a reset and its RESYNC, and their counts are to be ignored. Frames sent before
the reset that are not staged are lost, including any still in the input FIFO.
Because the parser takes no input from the reset until RESYNC has been queued,
no word sent after the reset is taken before RESYNC.

A status packet about an input packet (NO_CREDIT, BAD_FRAME, BAD_CONFIG,
BAD_PACKET, TABLE_ERROR) carries that packet's header tag field; status about
a frame carries the frame's tag; CREDIT and RESYNC carry tag 0.

Configuration, base-matrix and reveal packets are always taken, whatever the
staging state. They need no credit and do not change ``released``.

- A frame counts as dispatched when its last word has entered the core's
  load register.
- A frame that arrives with both slots in use gets NO_CREDIT, whatever else
  is wrong with it.
- The ``released`` count in a BAD_FRAME, NO_CREDIT or NO_TABLE status already
  includes that frame.
- A frame whose header was taken while no valid table was in force never
  reaches a core. It is released with NO_TABLE when its turn to be
  dispatched comes.
- After a reset the parser takes no input until RESYNC has entered the
  output FIFO.

Ordering
--------

- Frames can complete in any order; every output packet carries its tag.
- A frame takes the base matrix and configuration that were in force when its
  header word was taken. Later configuration or base-matrix packets never
  change a frame that is staged, decoding or waiting for reveal data.
- Among output packets ready in the same cycle the result arbiter serves the
  controller's packets first, then cores 0 to 3 in round-robin order. The
  order is otherwise free.
- Two frames with the same tag may be in the block at once; their results
  are distinguished only by order, which is free. The upstream should not
  reuse a tag until its result has come back.

Reconciliation
--------------

On its header the frame takes P, S and the channel magnitude from the rate
table, and the iteration cap, reveal rounds, reveal block and time-out from
the registers. R, the revealed count, starts at 0.

When a decode fails at the iteration cap and rounds remain, the block sends a
reveal request with ``round`` = rounds used + 1, ``start`` = P + S + R and
``count`` = min(reveal block, 9,216 - start). If ``count`` would be 0 the frame
fails at once. Matching reveal data goes to the core that holds the frame,
which writes the revealed bits at their positions, sets R to R + count and
decodes again from the start. When no rounds remain, DECODE_FAILED is sent.
When reveal data has not arrived within the time-out, REVEAL_TIMEOUT is sent.
Either way the core is freed.

The time-out counts whole units of 1,024 core_clk cycles from the moment the
reveal request is chosen for output, and expires after the programmed count
plus one units, so it is never early and at most one unit late. ``rounds``
goes up when reveal data matches. Reveal data shorter than its count, or cut
by a reset, is padded with zero bits so the core's job still ends, and that
frame's next result is reported as DECODE_FAILED. Extra payload words are
drained.

Decoding
--------

The code is a quasi-cyclic code with a 6 x 24 base matrix of 384 x 384
circulants. Base-matrix entry ``e`` (block ``j``, shift ``s``) in layer ``l``
connects row ``r`` of the layer with column ``384 j + (r + s) mod 384``. The
decoder runs layered offset min-sum in fixed point:

- Posteriors L are 8-bit two's complement, saturated to -127 to 127.
  Positive means bit 0.
- Check messages R are sign and 3-bit magnitude, -7 to 7. All are 0 before
  the first iteration.
- Layers are taken in order 0 to 5, each over all 384 rows. For a row, with
  edges e in table order: ``Q_e = sat(L_e - R_e)``; ``m1``, ``m2`` are the
  smallest and second smallest of ``min(|Q_e|, 127)`` and ``k`` the first edge
  holding ``m1``; the row sign ``t`` is the syndrome bit XOR the sign bits of
  all ``Q_e`` (sign bit 1 for ``Q_e < 0``). Then ``R_e = (t XOR sign(Q_e)) ?
  -M_e : M_e`` with ``M_e = min(max((e == k ? m2 : m1) - c, 0), 7)``, and
  ``L_e = sat(Q_e + R_e)``. The offset ``c`` is the frame's min-sum offset
  (register 0x44, 0 to 3; fixed at 1 up to release 1.3).
- The hard decision of a bit is 1 when L is negative.
- An iteration ends decoding with success when, in every row, the XOR of the
  new hard decisions equals the syndrome bit, and no hard decision changed
  anywhere in the iteration (compared with the value read for that row). It
  ends with failure when the iteration cap is reached. ``iterations`` counts
  the iterations run.
- The result is the hard decisions after the last iteration.

Initialization
--------------

Position ``p`` of the frame has sequence index ``k = A_inv (p - B) mod 9216``,
so ``p = (A k + B) mod 9216``. With P punctured, S shortened and R revealed
positions:

.. list-table::
   :header-rows: 1

   * - sequence index
     - class
     - initial L
   * - 0 to P-1
     - punctured
     - 0
   * - P to P+S-1
     - shortened
     - +127
   * - P+S to P+S+R-1
     - revealed
     - -127 if the revealed bit is 1, else +127
   * - P+S+R and above
     - received
     - minus the channel magnitude if the received bit is 1, else plus it

Shortened bits are 0 at both ends. A revealed bit replaces the received bit
at its position, so the corrected frame also carries it.

Decoder core ports
------------------

Every core port is registered inside the core. Both channels are valid/ready
on core_clk.

.. list-table::
   :header-rows: 1

   * - group
     - ports
   * - clock, reset
     - core_clk, core_rst_n (released synchronously by the top)
   * - load channel
     - ld_valid, ld_ready, ld_data[31:0], ld_last
   * - result channel
     - rs_valid, rs_ready, rs_data[31:0], rs_last
   * - test
     - test_mode, scan_en, scan_in[1:0], scan_out[1:0], bist_start,
       bist_range[11:0], bist_inject, bist_done, bist_fail

A load-channel job starts with header word 0, bits 31:28 giving the job. A
table job's header carries n in bits 15:0, which the core does not need.

.. list-table:: Load-channel jobs
   :header-rows: 1

   * - job
     - name
     - words
   * - 1
     - table
     - header, then n entries as in the base-matrix packet, ld_last on the last
   * - 2
     - frame
     - 5 header words, 288 frame words, 72 syndrome words, ld_last on the last
   * - 3
     - reveal
     - 5 header words, ceil((R - R_old) / 32) reveal words, ld_last on the last

.. list-table:: Job header words (frame and reveal)
   :header-rows: 1

   * - word
     - bits
   * - 0
     - [31:28] job, [27:20] tag, [19:14] iteration cap, [8:7] min-sum offset XOR 1, [6:0] channel magnitude
   * - 1
     - [27:14] S, [13:0] P
   * - 2
     - [27:14] R_old, [13:0] R
   * - 3
     - [27:14] B, [13:0] A
   * - 4
     - [13:0] A_inv

Bits [8:7] of word 0 carry the frame's min-sum offset XOR 1, so the value 0
means offset 1. Releases up to 1.3 send zeros there and their cores ignore
bits [13:7]; a 1.4 core driven with zeros in bits [8:7] decodes with offset 1,
as a 1.3 core does. A core takes the offset of each frame job and each reveal
job from its header, and decodes that job with it.

Frame and syndrome words are the packet's 64-bit words split low half first,
so bit ``b`` of 32-bit word ``n`` is bit ``32 n + b``. Reveal words carry the
bits for sequence indices P+S+R_old upwards, 32 a word, low bit first. A table
job sets the core's table-valid flag; reset and memory BIST clear it. A frame
or reveal job on a core without a valid table is drained and answered with
outcome 3 at once.

The result channel sends one status word, then, on success only, the 288
corrected-frame words, ``rs_last`` on the last word sent.

.. list-table:: Result status word
   :header-rows: 1

   * - bits
     - field
   * - [27:20]
     - tag
   * - [19:14]
     - iterations run
   * - [11:4]
     - stall cycles of the longest iteration, saturated at 255
   * - [3:0]
     - outcome: 0 success, 1 failed at the cap, 2 watchdog, 3 no valid table

After a failure the core keeps the frame (received bits, syndrome and table)
until its next job. A reveal job restarts it; a frame job replaces it.

Test access
-----------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Test-Logic-Reset
selects IDCODE. Boundary scan belongs to the chip's pads.

In scan shift (test_mode and scan_en high) the ten chains shift on tck. The
flops at each chain's ends are reset by trst_n through the TAP's reset
synchronizer, which test_mode does not bypass, so trst_n must be high for at
least two tck cycles before the first shift edge.

.. list-table::
   :header-rows: 1

   * - instruction
     - register
     - length
   * - 0001
     - IDCODE, 0x15EA5001
     - 32
   * - 1000
     - MBIST_CTRL
     - 16
   * - 1001
     - MBIST_STATUS
     - 16
   * - 1111 and all others
     - BYPASS
     - 1

.. list-table:: MBIST_CTRL (read and write, reset by trst_n to 0)
   :header-rows: 1

   * - bits
     - field
   * - [0]
     - run request, a level
   * - [1]
     - inject: every engine expects the inverse of bit 0 at its first compare
   * - [13:2]
     - range: words tested in each macro, 0 for the whole macro
   * - [15:14]
     - zero

.. list-table:: MBIST_STATUS (read only)
   :header-rows: 1

   * - bits
     - field
   * - [0]
     - busy
   * - [1]
     - done (last run ended)
   * - [2]
     - fail (any engine)
   * - [3]
     - refused (last request came while the block was not idle)
   * - [7:4]
     - core 0 to 3 failed
   * - [8]
     - staging failed
   * - [15:9]
     - zero

Memory BIST runs March C- over each macro's range at core_clk. A run starts
only on a rising edge of the run request as seen in core_clk, and only when
every core and both staging slots are idle; otherwise ``refused`` is set and
nothing else happens. A request that is already high when core_rst_n or
trst_n ends does not start a run, because the engines must see it low first.
After a run the block is as after a core reset: staging is empty, tables are
invalid and RESYNC is sent. The configuration registers keep their values.
Besides idle cores and staging slots, a start needs the parser between
packets and the dispatcher empty; the block holds traffic for four cycles
before it tests for idle. Once started, a run ends early only on core_rst_n.
Status packets built before a run are still sent. A CREDIT not yet built is
dropped, since RESYNC restarts the counts.
No frame may be sent from the run request until the run's RESYNC, or until
MBIST_STATUS shows the request refused. Other packets are taken before the
run starts or after its RESYNC.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
   * - core_rst_n
     - 200 ns
     - cores, staging, parser, controller, counts, core side of both FIFOs
   * - link_rst_n
     - 200 ns
     - west and north stream registers (not their packet records), link side of both FIFOs
   * - trst_n
     - 100 ns
     - TAP and its registers

Each reset is asserted asynchronously and released through a synchronizer in
its own domain, except the TAP, which trst_n releases directly (IEEE 1149.1
holds TMS at 1 while it rises). Either of core_rst_n and link_rst_n empties
both asynchronous FIFOs: the other side stops its reads and writes, clears its pointer in its
own clock and resumes once both sides are out of reset. ``in_ready`` is low
while either domain is in reset.

``in_ready`` falls at once when core_rst_n is asserted, through its own
link_clk reset synchronizer.

After a reset of one side, input words are dropped up to ``in_last`` only if a
packet was open at the west port when the reset came. The link side keeps that
record through a reset of either side alone and clears it only when both
resets are asserted together, which serves as the power-on reset; after that
nothing is dropped and the upstream starts a new packet. Resets are together
when their low times overlap. Resets that do not overlap must be at least
three link_clk cycles apart. A link reset alone makes the parser abandon the
packet it was reading: a frame gives BAD_FRAME and releases its credit, a
table gives TABLE_ERROR, and configuration words already applied stay, with
BAD_CONFIG only if one of the words taken was unknown, illegal or beyond n.

A north packet of which the key store has taken some words, but not the one
with ``out_last``, when either reset alone comes ends with ``out_last`` and
``out_abort`` on a filler word of zero data, and the key store discards it.
The filler word leaves first, ahead of RESYNC, once the link side is out of
reset, and a later reset of one side before it is taken does not lose it. A
word already offered when core_rst_n is asserted is still taken before it.
The rest of the cut result is discarded. Both resets together send no filler
word. ``out_ready`` goes straight to the north register's load enable.

trst_n alone does not disturb traffic and does not start BIST. MBIST_CTRL
takes its new value when the TAP leaves Update-DR. Test-Logic-Reset selects
IDCODE but leaves MBIST_CTRL, which only trst_n clears. ``tdo`` is 0 outside
the Shift-IR and Shift-DR states.
