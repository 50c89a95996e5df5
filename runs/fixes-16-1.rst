fixes-16-1: the six port defects, each shown failing on the 1.5 RTL and passing on 1.6
=====================================================================================

Each of the six defects got a testbench check written from the
specification before the mends were read, and each mend was judged by it.
The top-level testbench at cfca611 was run in Verilator (``make bench``)
twice: on rtl/ of 47522d6 (release 1.5) put into a worktree of cfca611, and
on rtl/ of cfca611 (release 1.6). The decoder unit bench was run the same
way for the stall count after the watchdog.

.. list-table::
   :header-rows: 1

   * - defect
     - check (run, task)
     - 1.5 RTL, seed 1
   * - 1, no filler word after a link reset near a frame's end
     - reset_link, ``cut_once`` at 144 and 143 words with and without a
       300-cycle out_ready stall, and two seeded cut points
     - ``first north word after a reset that cut a packet of 144 words is
       2001000000000000, out_last 1, out_abort 0, not a filler word``, then
       ``corrected word 143 is 2001000000000000`` and ``no RESYNC after a
       reset``
   * - 2, a second reset before the filler word left
     - reset_core and reset_link, ``cut_twice`` in the four orders of the
       two resets, early and late, and both resets together
     - the same message at cuts of 48, 39 and 126 words in reset_core
   * - 3, a rising run request during a BIST run
     - tap, at its end
     - ``rising request during a run: MBIST_STATUS 0001, 0009 (busy,
       refused) expected`` and ``0002 at its end, 000A (done, refused)
       expected``
   * - 4, stalls beyond 3,072 whatever the table's size
     - config, ``test_small_tables`` (case sets entries_63 and entries_33);
       the decoder unit bench's deadlocking table of 15 entries
     - ``entries_63: DECODE_FAILED carries stalls 0, but iterations take
       3061.6 cycles at the ports, 38 beyond 48 x 63`` (entries_33: 0
       against 53); unit bench: ``stalls 229`` where 255 is due
   * - 5, DECODE_FAILED's stalls after a short reveal
     - reveal, ``test_short_reveal`` (case set short_reveal)
     - ``DECODE_FAILED after short reveal data carries stalls 72, where the
       same restart with whole data gave 2``, and 0 against 2
   * - 6, the TAP deaf for two tck edges after trst_n
     - tap, ``idcode_after_release`` with tck stopped and running
     - ``IDCODE read from the first tck edge after trst_n ... gives
       00000000`` in both

.. list-table::
   :header-rows: 1

   * - RTL
     - seed 1
     - seed 2
     - seed 3
     - seed 4
   * - 1.5 (47522d6)
     - 2 passed, 5 failed
     - 2 passed, 5 failed
     - 2 passed, 5 failed
     - not run
   * - 1.6 (cfca611)
     - 7 passed
     - 7 passed
     - 7 passed
     - 7 passed

The simulator ran all seven runs four-state on 1.6 at seed 1 (``make
bench-sim``): each ends in BENCH PASS.

On 1.5 only workload and reset_sweep pass, and each failure is one of the
new checks. The unit bench of the decoder fails on the 1.5 sequencer and
passes on 1.6 in both the simulator and Verilator.

Not every new check fails in every try on 1.5: of the second-reset cases,
link then link late, link then core early and core then link fail on every
seed tried, while link then link early and link then core late pass on 1.5,
since the filler there was already owed in the output FIFO. The checks
stay, because they pass for the right reason on 1.6 too.

Bench time grows by about 15% of simulated time: reveal 1,438 to 1,605 us,
config 1,251 to 1,610 us, reset_core 422 to 572 us, reset_link 511 to
696 us, tap 641 to 699 us; workload and reset_sweep are unchanged.
