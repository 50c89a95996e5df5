Decode engine
=============

The decode engine ``ldpc_decoder`` runs the layered offset min-sum schedule of
one core. It reads one 16-row edge-word every two cycles from the posterior
pair and u_msg, and writes one back in the other cycle. The arithmetic is the
one of the interface specification, section "Decoding". The engine is built
for 16 lanes only, because the memory maps (24 words a block, 16 syndrome bits
a row group) are.

We split it into these modules:

- ``ldpc_sequencer`` scans the table, fetches entries, forms addresses, checks
  hazards and times the iterations.
- ``ldpc_walker`` steps through the table in decode order. There are three,
  one each for the fetch, the address stage and the write side.
- ``ldpc_scoreboard`` holds the posterior addresses that are read and not yet
  written back.
- ``ldpc_rotator`` is a four-stage lane shifter, used forward and inverse.
- ``ldpc_lane`` holds the check-node arithmetic of one row lane.
- ``ldpc_row_buffer`` keeps Q and the sign of L of each edge-word between its
  read and its write.

Pipeline
--------

An edge-word read is presented in cycle r, which is even. R is the read of the
last edge of its row group, and d the layer's edge count.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - r - 1
     - issue
     - scoreboard probe and the degree rule below, read requests registered
   * - r to r + 2
     - memory
     - wrapper pin registers, macro access, capture registers
   * - r + 3
     - rotate
     - forward rotator into one posterior register per lane
   * - r + 4
     - subtract
     - Q = sat(L - R_old), with R_old taken as 0 in the job's first iteration
   * - r + 5
     - compare
     - min1, min2, position and sign parity; Q and the sign of L into the row buffer
   * - R + 5
     - resolve
     - the row result (both magnitudes, position, sign with the syndrome bit) is loaded
   * - R + 7
     - update
     - row buffer head, R_new and L_new = sat(Q + R_new)
   * - R + 8
     - check
     - row parity and changed hard decisions, write requests registered
   * - R + 9
     - write
     - write at the wrappers, through the inverse rotator

Each stage of the forward path takes one cycle. A first synthesis at the slow
corner with rotation in one cycle and subtraction and compare-select in the
next put the compare-select 0.9 ns over the period. Cycle R + 6 is idle,
because writes must fall on odd cycles. The edge-word of edge e is read at
R - 2(d - 1 - e) and written at R + 9 + 2e, so the posterior loop takes
2d + 7 cycles, two inside the plan's budget of 2d + 9.

The minimum search compares min(max(|Q| - 1, 0), 7) rather than |Q|. Clipping
is monotonic, so the messages are the same, ties included, and the compare is
three bits wide. A row with a single edge gets m2 = 127, as in the reference
model.

``post_wdata`` is not registered in the engine. It leaves the lane registers
through the inverse rotator, and the wrapper's pin register is the write
register. ``msg_wdata`` and every request, address and job output come
straight from flops.

Stalls
------

Reads stall for two reasons:

- A read whose posterior address is in the scoreboard waits until that word's
  write is presented. It may then go out in the next cycle, which is the
  earliest read that sees the new word.
- The last read of a row group waits until 2d cycles after the previous
  group's last read, d being the previous group's count. This keeps the write
  slots of two groups apart when the degree falls from one layer to the next,
  and keeps each row result until its group's last update.

Within a layer no two groups touch the same word, because a layer has each
block once. Hazards therefore arise only at layer boundaries, and the stall
there is at most 2d + 6 cycles for the previous layer's d. The worst case is
3,072 + 2 x 64 + 6 x 6 = 3,236 cycles an iteration, against the cap of 3,300.

The read side does not wait for the early-stop decision at the end of an
iteration. It reads on into the next iteration, whose first write comes at
least two cycles after the last write of the one before, by the degree rule.
A stop therefore never follows a write of the next iteration.

Sizes
-----

- Row buffer: an entry is written at r + 5 and read at R + 7 + 2e, so it is
  held for 2d cycles. Entries arrive one every two cycles, so 16 entries of
  148 bits (Q and the sign of L for 16 lanes, and the rotation) are enough.
  Each entry has its own clock gate, enabled by its write.
- Scoreboard: an address is held from r - 1 to its write at R + 9 + 2e, which
  is 2d + 8 cycles, so it has 20 entries. A full ring allocates the entry that
  is released in the same cycle.
- Fetch queue: four decoded table entries, which covers the control memory's
  three cycles while the address stage refills in the cycle after each issue.

The first synthesis of the engine alone at the slow corner gave about 15,960
cells and 3,880 flops, 0.30 mm2 with plain flops. These are estimates from
synthesis only, with wires by fanout and before any repair. Its one failing
path was the select fan-out of the forward rotator, which synthesis drove
through a chain of inverters rather than a tree.

Control memory
--------------

At each start the engine reads table entries until the sixth layer end, one a
cycle, and keeps each layer's last entry. This costs the entry count plus four
cycles a job. Table entries are then fetched four ahead, in the cycles that
decide no read. The
syndrome word of a row group is read in the cycle of the group's last
posterior read and arrives one cycle before its compare-select needs it.

Early stop and watchdog
-----------------------

As each edge-word is updated, the lane XORs its new hard decision into the
row's parity and compares it with the decision as read (the sign kept in the
row buffer). At a group's last update each row's parity is compared with its
syndrome bit. An iteration with no parity error and no changed decision ends
the job with success. Otherwise the job ends at the iteration cap.

An iteration is counted from the cycle after the previous iteration's last
read (or from the job's first read) to the cycle after its own last read. It
takes 48 n cycles plus its stalls, n being the table's entry count. When this
count reaches 3,300 the job ends with ``watchdog`` set.

Job interface
-------------

.. list-table::
   :header-rows: 1

   * - signal
     - behaviour
   * - start
     - taken only while the engine is not busy
   * - busy
     - high from the cycle after start until the cycle before done
   * - memory requests
     - the first is presented two cycles after start, the last in the cycle before done
   * - done
     - one cycle, with busy low and no request presented
   * - success, watchdog, iterations, stalls
     - valid with done and held until the next start
   * - iterations
     - the iterations run, or the iteration that overran on a watchdog
   * - stalls
     - stall cycles of the longest completed iteration, saturated at 255, and 3,301 - 48 n, saturated, on a watchdog

Unit test
---------

The unit testbench drives the engine with the real SRAM wrappers and the kit's
memory models, and compares it with a reference decoder written in the bench.
After each job it reads back every posterior and message word, and checks
success and the iteration count. The message memory starts with random words,
and is not cleared between jobs.

.. list-table::
   :header-rows: 1

   * - table
     - frame
     - result (seed 1)
   * - degrees 2, 3, 1, 4, 2, 3
     - 3% errors, 3% punctured
     - matches, cap of 12 reached
   * - the same
     - no errors
     - matches, success after 1 iteration
   * - degrees 16, 16, 1, 16, 14, 1
     - 2% errors
     - matches, longest iteration 3,132 cycles
   * - code table of the workload
     - 1% errors, magnitude 3
     - matches, success after 5 iterations, longest iteration 3,074 cycles
   * - every layer's first edge on the previous layer's last word
     - random syndrome
     - matches, 3,236 cycles an iteration
   * - a block twice in a layer at equal word offsets
     - any
     - watchdog after 3,328 cycles, stalls 255
   * - a new random table after the watchdog
     - 3% errors
     - matches

The table with a falling degree stalls 60 cycles an iteration (between 3,132
and 3,174 cycles over seeds 1 and 11 to 14), most of it from the degree rule.
The workload's code table stalls 2 cycles. Runs take a few seconds on the
simulator and on Verilator.
