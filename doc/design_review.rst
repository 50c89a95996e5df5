Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
recomputed its budgets, and reported only faults they could show with a
failing case. A second review of the plan later added the cases R1 to R6.
Each row gives the failing case, the fix now in the specification and the
test or run that covers it. Bench runs are named by their ``+test=`` value
(tb/README.rst lists them).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Input FIFO at depth 8 with write pointer 13 and read pointer 10; a
       core reset alone clears only the read side, so the link side sees
       room, keeps in_ready high and the parser reads frame data as a header
       after release. A link reset alone leaves six stale words; a core reset
       during a north packet sends stale words and no out_last.
     - serious
     - Either reset clears both pointers, each side in its own clock and
       released through its own synchronizer. in_ready is low while either
       domain is in reset. Input is dropped to the next in_last when a packet
       was open. A cut north packet ends with out_last and out_abort.
     - bench runs ``reset_core``, ``reset_link``, ``reset_sweep``
   * - DR2
     - Four cores wait for reveal data, two frames fill staging and a third
       blocks the input FIFO in front of the reveal data: a deadlock until
       reset. Late reveal data can land on a newer frame with the same tag.
     - serious
     - Frames only against credits; frame and syndrome in one packet;
       configuration, table and reveal packets always taken; the reveal
       round is echoed; unmatched reveal data is drained and counted; a
       reveal time-out frees the core.
     - bench run ``reveal``
   * - DR3
     - BIST started through the TAP while a frame is staged zeroes every
       macro; the frame then decodes as all zeros against an all-zero
       syndrome and reports success, and the zeroed table hangs the core. A
       start bit still set across a core reset runs BIST again.
     - serious
     - BIST starts only when every core and both staging slots are idle,
       otherwise a TAP status bit records the refusal. BIST leaves the block
       as a core reset does. The request is a level taken on its rising
       edge. Each core keeps a table-valid flag. The engines keep each macro
       idle for a cycle on both sides of every A_BIST_EN edge.
     - bench run ``tap``; assertion in each SRAM wrapper
   * - DR4
     - A layer holding block 3 twice (shifts 5 and 29) needs one posterior
       word twice in a group and deadlocks on its own scoreboard entry.
       Degree 17 overflows the row buffer; five layer ends run the sequencer
       into the syndrome.
     - serious
     - Tables are checked on arrival and refused with TABLE_ERROR; a
       table-valid flag per core; an iteration watchdog at 3,300 cycles.
     - bench run ``config`` with every file of tests/cases/bad_tables
   * - DR5
     - In shift, TAP flops on raw tck sit about 2 ns ahead of chain ends deep
       in the muxed trees, against a 1.0 ns port-register window at 50 ns.
       The scan flop's checks do not depend on scan_en, so functional hold
       paths stay live in shift.
     - serious
     - Chains start and end in top flops on the TAP's tck branch with lockup
       latches into the muxed trees; one top chain per domain; test_mode and
       scan_en left free in the flow so hold is repaired for shift too.
     - sign-off timing in shift on the routed top (runs top-route-1 and
       top-signoff-1: port skew 0.218 ns, shift hold +0.080 ns); flat
       timing missed shift hold at the scan heads by 0.129 ns (own-checks-2)
       until a delay cell followed each scan_in, and now passes (+0.108 ns
       at slow, +0.050 ns at fast in shift, own-checks-4; shift hold +0.098
       ns at fast in top-signoff-3)
   * - DR6
     - 36,864 bits x 88 MHz / (10 x 3,300 + 1,150) gives 95.0 Mb/s, not 98.
     - serious
     - A frame's ten iterations and its load and unload fit 33,000 cycles,
       so the workload's iterations average at most about 3,180 cycles; the
       code table orders edges for it; 3,300 stays the cap.
     - bench run ``workload`` (FIGURE lines); run ``config`` with
       tests/cases/adversarial; the model's stall count for the shipped table
   * - DR7
     - With one 384-bit corner-turn buffer a block takes 12 + 24 cycles,
       864 to load and 864 to unload: 93.4 Mb/s at the cap.
     - serious
     - Two 384-bit halves used in turn.
     - core unit test (load and unload cycle counts); bench run
       ``workload``
   * - DR8
     - A plain sign product steers towards H x = 0: on an error-free frame a
       row with syndrome bit 1 pushes every edge against its own bit.
     - serious
     - The row's syndrome bit is part of the sign product.
     - bench run ``config`` with tests/cases/zero_error
   * - DR9
     - With only the received bit stored, about 95 wrong shortened bits at
       5% error rate are pinned at the maximum magnitude.
     - serious
     - Shortened bits are 0 at both ends; reveal jobs write each revealed
       bit into the received-bit store; initialization takes its sign.
     - bench run ``reveal`` with tests/cases/reveal_fix
   * - DR10
     - A write register at the macro pins meets A_DIN with 0.33 ns early
       arrival at slow against 1.03 ns of hold.
     - serious
     - Hold checked at both corners; SRAM clock pins about 0.8 ns early at
       slow; hold repaired with both corners loaded.
     - hold into */A_DIN*, */A_ADDR*, */A_BIST_* at slow and fast after
       placement (core-place-1, top-place-2) and in the routed sign-off runs
       (core-route-1, top-signoff-1, core-signoff-3, top-signoff-3), SRAM
       clocks 0.73 to 0.84 ns early; flat across both levels the worst hold
       at fast is a core SRAM's A_BM input at +0.050 ns (own-checks-4)
   * - DR11
     - The named flops alone come to about 4,300; the core's cells are 0.46
       to 0.50 mm2, not 0.4, and the top's band had no room for staging.
     - moderate
     - Outlines from these figures, final from the first synthesis; ties
       shared; placed cells counted with and without ties.
     - trial synthesis and floorplan utilization (core-place-1: 6,546
       flops, 0.61 mm2 of cells with scan flops, 1,640 x 2,056 um at 52%)
   * - DR12
     - The no-change stop rule needs each edge's old hard decision; the
       core's BIST engine needs the range limit.
     - minor
     - The row buffer keeps the sign of L as read; bist_range is a core
       test port.
     - bench runs ``config`` and ``tap``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A table sent while frames wait in staging is applied to them, so they
       run to the cap, reveal key bits and fail. Configuration changes do the
       same to P, S and the seed.
     - serious
     - A frame records the table and parameters in force when its header is
       taken. Staging keeps up to four tables, so one stays until no staged
       frame needs it.
     - bench runs ``reveal`` and ``config``
   * - R2
     - Two status packets both report two free slots while frames are in
       flight, so the upstream sends four frames for three places. After a
       core reset with both slots full nothing sends status again.
     - serious
     - Status carries a running count of released slots; the upstream
       subtracts its own count of frames sent. RESYNC follows every reset
       and BIST run.
     - bench runs ``workload``, ``reveal`` and ``reset_core``
   * - R3
     - A link reset alone clears the read pointer at an arbitrary point of a
       core_clk cycle while the parser samples the empty flag and data.
     - serious
     - The other domain's reset is synchronized before it clears anything;
       each side stops, clears its own pointer in its own clock and resumes
       when both are out of reset.
     - bench run ``reset_sweep``; sign-off crossings check
   * - R4
     - The filler word that ends a cut north packet is legal key data, so the
       key store accepts a frame with 64 false bits.
     - serious
     - New output out_abort, valid with out_last; the receiver discards the
       packet.
     - bench runs ``reset_core`` and ``reset_link``
   * - R5
     - A one-sided reset between packets drops the whole next packet, for
       instance the table sent again after a core reset.
     - serious
     - The link side records whether a packet is open, through a core reset,
       and drops input only then.
     - bench runs ``reset_core``, ``reset_link`` and ``reset_sweep``
   * - R6
     - A TAP reset after a BIST run returns the start toggle to 0, which the
       engines take as a new start and erase the tables.
     - serious
     - The request is a level, reset low, taken only on a rising edge after
       the engines have seen it low.
     - bench run ``tap``
