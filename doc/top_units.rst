Top-level units
===============

The top level carries words from the west stream to the four decoder cores
and their results to the north stream. Input words cross from link_clk to
core_clk in one asynchronous FIFO, are parsed and staged in the two staging
macros, and are handed to idle cores by the dispatcher. Results, status and
reveal requests are built into 64-bit packets by the result arbiter and cross
back to link_clk in a second FIFO. The reconciliation controller owns the
configuration registers and one record for each core.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - job
   * - west port
     - link_rx
     - link_clk
     - port registers, registered in_ready, dropping after a core restart
   * - input FIFO
     - async_fifo (65 bits, 4 entries)
     - link_clk to core_clk
     - data and in_last
   * - parser
     - packet_parser
     - core_clk
     - header decode, configuration writes, table and frame checks, reveal forwarding
   * - staging
     - frame_staging, u_stage0, u_stage1
     - core_clk
     - two frame slots and four table copies, macro port arbitration
   * - dispatcher
     - dispatcher
     - core_clk
     - table job when needed, then the frame job, over a core's load channel
   * - controller
     - recon_controller
     - core_clk
     - rate table, registers, core records, reveal rounds, time-outs, status packets, counts
   * - load and result registers
     - skid_buffer (eight)
     - core_clk
     - registered valid, ready and data at every core port
   * - result arbiter
     - result_arbiter
     - core_clk
     - controller packets first, then cores in round-robin order, 32-bit words packed low half first
   * - output FIFO
     - async_fifo (65 bits, 4 entries)
     - core_clk to link_clk
     - data and out_last
   * - north port
     - link_tx
     - link_clk
     - port registers, packet record, filler word for a packet cut by either reset
   * - TAP
     - jtag_tap
     - tck
     - IDCODE, BYPASS, MBIST_CTRL, MBIST_STATUS, tdo on the falling edge
   * - BIST control
     - bist_control
     - core_clk
     - start, refusal, result collection, clear after a run
   * - staging BIST
     - stage_bist
     - core_clk
     - March C- over both staging macros at once

Parser and staging
------------------

The parser takes one 64-bit word a cycle for configuration, table and reveal
packets. A frame word takes two cycles, one for each 32-bit half written to
the staging macro, so a frame packet is staged in 360 cycles. The frame check
of ``A * A_inv mod 9216`` runs by shift and add in 14 cycles after the header.
``A`` and ``A_inv`` of 9,216 and above are reduced by 9,216 before they are
stored, so the cores never see them out of range.

Each staging macro holds one frame slot in words 0 to 359 and two table copies
in words 384 to 447 and 448 to 511. A frame slot records the frame's
parameters and the table copy in force when its header word was taken. A copy
is free when it is not the table in force, is not being written and no staged
frame refers to it. At most three copies are in use (the table in force and
one for each staged frame), so an incoming table always finds a free copy.

The parser writes to the staging macros without waiting. The dispatcher reads
only when the parser does not write to the same macro in that cycle.

Dispatch
--------

The dispatcher takes the older of the ready slots and the lowest free core,
preferring a free core that already holds the frame's table. It keeps, for
each core, the copy that the core last loaded; that entry is dropped when the
copy is rewritten, after memory BIST, and when a core answers that it had no
table. Items pass a three-stage line that matches the macro latency into a
four-word queue, so a job runs at one word a cycle when the core accepts it.
The slot is released, and ``released`` counts it, when the last word of the
frame job has entered the core's load register. The table job's header word
carries ``n`` in bits 15:0, as the base-matrix packet header does.

A frame whose header came while no table was in force is not given to a core.
It is released with NO_TABLE.

Controller
----------

Each core record holds the frame's parameters, the revealed counts ``R_old``
and ``R``, the next reveal start ``P + S + R``, the rounds used and the state
(free, busy, report, waiting, reveal). The arbiter reports each finished
result with the outcome and stalls of its status word, which it holds from
the cycle in which it took that word. A failed decode becomes a reveal
request when rounds remain and ``start`` is below 9,216, otherwise
DECODE_FAILED. The request is matched by tag, round and count, and the reveal
job is formed from the record and the packet's words.

- Time-outs are counted in whole units of 1,024 cycles from the cycle the
  request is selected, and expire after ``timeout + 1`` units, so no request
  expires early.
- A reveal packet that ends before ``ceil(count / 64)`` payload words, or is
  cut by a link-side restart, is padded with zero words so the core's job
  still ends. The frame is then marked, and its next result is reported as
  DECODE_FAILED.
- A reveal request counts as sent when it is selected for the packet register.

Status packets are selected in this order: RESYNC, a parser event, a dispatcher
event, a core report (lowest core first), CREDIT. The counts in a packet are
those after the selection took effect, so a BAD_FRAME or NO_CREDIT status
already counts its own release. RESYNC is selected only while both FIFOs are
open, and the parser takes no input word until it has entered the output
FIFO.

Credit counting
---------------

``released`` increases by one for each frame packet that leaves staging: at the
end of its frame job, or when it is refused (NO_CREDIT, BAD_FRAME, NO_TABLE).
Up to two releases can fall in one cycle. Every change sets a pending CREDIT,
and several changes merge into one packet.

Each restart begins new counts. A core reset, the end of a memory BIST run and
the core side seeing either FIFO close (a link reset alone) set a pending
RESYNC and hold the parser. When RESYNC is selected, ``released`` is set to
minus the number of slots in use after that cycle's dispatch, and
``unmatched`` to zero. Each frame still staged then adds one as it leaves, so
the count meets the upstream's new count of frames sent. We keep staged frames
through a link reset because the cores and staging never saw it.

- A parser event that is waiting when RESYNC is selected belongs to the old
  counts. This is the BAD_FRAME of a frame that the link reset cut, or a
  NO_CREDIT. Its status is still sent after RESYNC, but it adds nothing to
  ``released``.
- Words in the input FIFO are lost with it, including a frame header that the
  parser had not yet taken. No count ever included that frame.
- A pending CREDIT is dropped when RESYNC is selected, since RESYNC carries
  the count.
- A RESYNC still in the packet register when the link resets again leaves
  ahead of the new one, and only the new one lets the parser go on.

Clock domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signal
     - scheme
   * - link_clk
     - core_clk
     - input FIFO write pointer (Gray), link side up flag
     - synchroniser (two flops a bit)
   * - core_clk
     - link_clk
     - input FIFO read pointer (Gray), core side up flag
     - synchroniser
   * - link_clk
     - core_clk
     - input FIFO entries
     - qualified: the read register loads only when the synchronized write pointer shows a word
   * - core_clk
     - link_clk
     - output FIFO pointers, up flags and entries
     - as for the input FIFO
   * - core_rst_n
     - link_clk
     - core reset
     - reset synchronizer, clears in_ready at once
   * - tck
     - core_clk
     - MBIST_CTRL bit 0 (run request)
     - synchroniser, reset value 1
   * - tck
     - core_clk
     - MBIST_CTRL range and inject
     - qualified: captured on the synchronized rising edge of the request
   * - core_clk
     - tck
     - MBIST_STATUS bits 8 to 0
     - synchroniser, one a bit; each is a level that settles before ``done``

Resets
------

Each reset asserts at once and is released through a synchronizer in its own
clock. core_rst_n also enters link_clk through its own synchronizer, which
clears in_ready in the same moment and holds it low until the core side is
back.

The TAP is the exception. It is released straight from trst_n, so that it
follows TMS from the first rising tck edge, as IEEE 1149.1 asks. TMS is held
at 1 while trst_n rises, and in Test-Logic-Reset every TAP register then
loads its reset value, so the release may fall anywhere against tck. The
scan chain ends still take trst_n through the tck synchronizer.

The FIFO pointers have no asynchronous clear. A side in reset holds its
pointer and drops its up flag. When it leaves reset it clears its pointer,
waits five cycles and raises the flag again. A side that sees the far side's
flag low (after two flops) stops reading or writing and clears its own
pointer, and opens again when both flags are up. A pointer therefore changes
only while the far side ignores it, and the five cycles let the cleared value
pass the far side's synchronizers before it opens. Both FIFOs are empty after
either reset. The 200 ns minimum of both resets covers the two to three cycles
each side needs to see the other go down.

After a one-sided reset:

- either reset alone: the west port drops input words up to ``in_last`` if a
  packet was open at the port when the reset came. The record is taken at the
  port and is cleared only while both resets are asserted, so it survives a
  reset of either side alone. After both resets together nothing is dropped,
  and the upstream must start with a new packet.
- either reset alone: the north port ends a packet that the key store holds
  only in part with a filler word carrying ``out_last`` and ``out_abort``.
  Its record is set when a word without ``out_last`` moves and cleared when a
  word with ``out_last`` moves. Like the west port's record, it is cleared
  only while both resets are asserted. The filler is owed when the output
  FIFO closes while the record is set or the port register holds a word
  without ``out_last``. It leaves before any other word, RESYNC included, even
  when ``out_ready`` stays low until the other side is back. A link reset
  clears the port register, but the FIFO is still closed when the reset ends,
  so the record owes the filler again. After both resets together no filler
  is sent.
- link reset alone: the parser abandons the packet in progress. A frame is
  refused with BAD_FRAME under the old counts, a table is refused with
  TABLE_ERROR, and a reveal job is padded as above. RESYNC follows as
  described under credit counting. If the arbiter had a result open, it drops
  the rest of that result, and words already in the output FIFO are lost with
  it.

Memory BIST
-----------

A rising edge of the synchronized run request holds the parser and the
dispatcher for four cycles, then tests for idle: parser between packets, both
slots and all table copies free, dispatcher empty, every core record free. If
the block is idle the run starts on all four cores and the staging engine,
else ``refused`` is set and the hold is released. A rising edge that comes
while a run is being set up, running or ending only sets ``refused``, and a
run that starts after such an edge keeps it set. A core's done level counts
only after it has been seen low during the run. At the end, staging, the
table copies and the core table entries are cleared, the counts restart and
RESYNC is queued. Configuration registers keep their values.

The staging engine keeps both macros idle for at least two cycles on each side
of every ``bist_en`` change. Each read is compared three cycles after its
request, when the word is in the wrapper's capture register.

Area
----

Trial synthesis of the top alone (cores as black boxes, slow corner, flops
kept) gives about 13,600 cells, 4,300 of them flops. The controller holds
about 5,500 of them, mostly the rate table and the four core records. Clock
gates stand in for the write enables of the rate table, the records, the FIFO
entries and the skid registers, which saved about 8,000 cells against plain
enables and eight-entry FIFOs. The longest paths are about 28 cells deep.
