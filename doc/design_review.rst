Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
recomputed its budgets, and reported only faults they could show with a
failing case. A second review of the plan later added the cases R1 to R6,
and a review of the release 1.1 outline the cases O1 to O10.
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

Release 1.1 outline
-------------------

The derivation of the 1.1 outline (doc/plan.rst, Outline of release 1.1)
was reviewed by a reviewer who had only the requirements and the plan, at a
draft that chose a 1,722.56 um core. The cases below are stated against that
draft. O4 and O6 changed the choice to 1,725.44 um.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - The printed keep-out equation left out the die west of the column:
       solved as printed with x0 = 20 um it gives a 149 um keep-out, 0.23%
       of the die. Neither rounding was stated.
     - medium
     - x0 is measured from the die's west edge (3,651.04 um for the chosen
       core). The die width is rounded up to whole sites and the keep-out
       height, from its 6.0% share, up to a whole micron.
     - floorplan checks ``keepout/size`` and ``keepout/shape`` on the
       placed top (runs/outline-1.rst); keepout.tcl stops on a keep-out
       over 2:1
   * - O2
     - "The staging SRAMs stay where they were": with the cores 98 um
       shorter and the band 15 um shorter, a macro at its 1.0 place would
       overlap a north core by 6 um.
     - medium
     - Reworded. The SRAMs are placed from the new north cores and the west
       cores' port window, as the script always did.
     - top floorplan and placement (runs/outline-1.rst); sign-off
       placement check
   * - O3
     - Nothing in the requirements sets the 2:1 bound. A 2.33:1 keep-out
       (700.32 x 1,634 um) with 1,742.24 um cores gives a die 1.55% smaller
       with sides 0.83% apart.
     - medium
     - None. The fuse bank and clamp need a usable footprint and the
       requirements give none, so the plan bounds the aspect at 2:1 and
       says so. The chip's change list names the narrower corner.
     - doc/integration.rst, changes from 1.0
   * - O4
     - The width table sampled every fourth site: 1,725.44 um gives a top of
       19,358,941 um2 (0.61% apart) and 1,728.80 um 19,355,003 um2 (0.93%),
       both smaller than the 19,369,105 um2 chosen.
     - low
     - Every site step scanned. 1,725.44 um taken. 1,728.80 um is 0.02%
       smaller but at the edge of the 1% bound.
     - runs/outline-1.rst; floorplan check ``outline/square``
   * - O5
     - The band's height had no stated rule.
     - low
     - Stated: the top's cells at 45% and the staging SRAMs with a 20 um
       halo over the width of both cores and their channels, in whole rows,
       and, after the first top layout, at least a 90 um wiring channel
       under the staging SRAMs.
     - doc/plan.rst, Outline of release 1.1
   * - O6
     - At 1,722.56 um the keep-out's root lies 34 nm past a site boundary.
       Rounded the other way it gives a die one site narrower and a keep-out
       of 762.24 x 1,525 um, over 2:1.
     - low
     - 1,725.44 um, whose root lies a third of a site from the boundary. The
       script also stops on a keep-out over 2:1.
     - keepout.tcl (FLW-913); floorplan check ``keepout/shape``
   * - O7
     - 1.0's east column was given as 1,043.70 um in the text and 1,044.16
       um in the table.
     - low
     - 1,044.16 um, from the east cores to the core area's edge.
     - doc/plan.rst
   * - O8
     - "Keeping 1.0's core would save as much area": it saves 1.65 mm2.
     - low
     - Both savings given (1.63 against 1.76 mm2, with the band of the
       final rule).
     - doc/plan.rst
   * - O9
     - The column's TopMetal1 straps were said to "stop lower". They end at
       the keep-out's top, 392 um higher, so they are shorter.
     - low
     - Reworded.
     - doc/plan.rst
   * - O10
     - The top's core area in the freeze table was 17,638,680 um2 where the
       product is 17,638,679 um2.
     - low
     - Recomputed for the chosen outline (17,716,658 um2).
     - doc/plan.rst

Release 1.2 ECO
---------------

The plan of the 1.2 ECO (doc/plan.rst, Release 1.2) had two reviews by
reviewers who had only the requirements and the plan. The first, at the
plan's first draft, gave E1 to E10 below. The second gave R12-1 to R12-5,
stated against the ECO's aims before its scripts existed. The runs named
are records in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The top's ECO writes no abstract or Liberty, so a hand-off would
       ship 1.1's views, timed on 0.1.3 and without the 1,441 ECO cells,
       beside the 1.2 GDS, netlists and parasitics.
     - high
     - The hand-off writes the top's abstract and Liberty itself from the
       ECO database, on 0.1.4, and ``libraries.txt`` fails unless each
       model's session read the 0.1.4 cells. The plan's reader table says
       so.
     - handoff-3
   * - E2
     - The core's hold on 0.1.4 is +0.108 ns at the flow's extraction and
       +0.095 ns at sign-off, so the ECO adds nothing while sign-off sits
       5 ps under the 0.1 ns margin.
     - medium
     - None to the margin. It is the routed repair's margin at the flow's
       extraction, as in 1.1 (sign-off +0.116 and +0.099 ns there), and
       sign-off's bar is 0. The plan gives both figures for each level.
     - core-eco-signoff-1; eco-1
   * - E3
     - Held cells do not hold wires. Incremental routing can move untouched
       nets, clock leaves near the buffers among them, and the frozen check
       compares cells only. The session's routing layers were not stated.
     - medium
     - The router cannot be kept off the nets it passes, so the ECO check
       times start and ECO layout on 0.1.4 and fails if any register's
       clock moves by more than 10 ps. 378 start nets with unchanged pins
       were rewired at the top, 22 of them clock nets, and clock arrivals
       moved by -0.75 to +5.62 ps. The database keeps the 1.1 routing
       layers (Metal2 to Metal5); the plan says so.
     - eco-1 (top-eco-check); sign-off routing
   * - E4
     - Nothing times the ECO layout after its routing: a shortfall would
       first show at sign-off.
     - medium
     - eco_check times the final database on a fresh extraction and fails
       on negative setup or hold; the top reads +0.1006 ns.
     - eco-1; test_eco_compare
   * - E5
     - The core's ECO changes nothing, and its fill is renamed only so that
       the frozen check, which refuses a start equal to the final layout,
       will run.
     - medium
     - Fill laid by the ECO carries its own prefix at both levels, so that
       it can be told from 1.1's; at the top, names by row and site would
       otherwise pass to other masters. At the core this is also what lets
       the check run, and the plan says so. The reader table gains the
       core's netlist, parasitics and GDS.
     - core-eco-signoff-1 (frozen 6 of 6)
   * - E6
     - The library table called the capacitance change negligible, while
       the next section makes it the cause; table equality was shown for
       the failing paths' cells only.
     - medium
     - The row gives the ranges as the cause. The 59 types in use were
       compared table by table, the other 25 at the library level, and the
       plan says which.
     - liberty-0.1.4-1
   * - E7
     - Both final DEFs stop in a reader that has the kit's technology LEF
       (rules viagen56 and viagen67), and the configurations do not say
       which LEF they read.
     - medium
     - The hand-off carries no DEF. Its abstract names layers only and is
       read back with both copies of the technology LEF. All four
       configurations read the platform's copy, as the layouts were
       routed with it.
     - handoff-3
   * - E8
     - "A hold buffer cannot cost hold on either revision" fails for a
       buffer that unloads a driver whose other sink meets hold narrowly.
     - low
     - The argument is now that 0.1.4 is the more pessimistic revision for
       both checks (equal or near-equal tables, ranges that contain the
       0.1.3 values), with the 0.1.3 timing runs as the check.
     - eco-013-1
   * - E9
     - Figures that disagree: -0.038 and -0.039 ns, parts summing to
       0.139 ns, a diode that no step adds, the cell count not carried to
       1.2, "start cell" undefined, and viagen67 said to be in the core.
     - low
     - Each figure names its timer (flat or the top's sign-off), the diode
       comes from the repair's antenna step, Size gives 1.2's count, start
       cells are defined, and the core cites viagen56 only.
     - doc/plan.rst
   * - E10
     - Clock slew and capacitance on 0.1.4, at the ranges' upper ends, are
       neither reported nor repairable by this ECO.
     - low
     - Sign-off's electrical check on 0.1.4 judges every net, clock nets
       included. A failure there would need a clock tree change, which the
       plan says this ECO does not make.
     - core-eco-signoff-1, top-eco-signoff-1 (electrical)
   * - R12-1
     - The ECO's outputs would change the 1.1 stages' inputs: the top's
       stage keys hash the core's views, and its GDS merge reads the core's
       GDS.
     - high
     - ECO folders of their own; build order core 1.1, top 1.1, core ECO,
       top ECO; make fails unless the ECO core's abstract equals 1.1's.
     - signoff-clean-3 (1.1 final DEFs equal to signoff-clean-2's); the top
       ECO's frozen check
   * - R12-2
     - The flat check would stay on 0.1.3 and miss the failure.
     - high
     - Flat timing on both revisions, 0.1.4 of record, and make signoff
       fails on either.
     - signoff-clean-3 (own checks)
   * - R12-3
     - Repair and legalization in a filled layout move clock cells.
     - high
     - Start cells held in place and out of sizing, new cells only in
       sites that fill held, fill laid again; the ECO fails if a start
       cell moved.
     - frozen ``clock_tree`` and ``cells_moved`` (top-eco-signoff-1)
   * - R12-4
     - One configuration cannot time both revisions; the top's 0.1.3 run
       would read 0.1.4 core arcs.
     - high
     - Two configurations a level; the core's views on both revisions,
       each top configuration reading its own revision's views and core
       run.
     - eco-013-1
   * - R12-5
     - The technology LEF differences were listed incompletely.
     - medium
     - Every difference listed (doc/plan.rst, Library revisions), both
       revisions stated in the hand-off.
     - handoff-3 (read-back)

Release 1.3
-----------

The plan of release 1.3 (doc/plan.rst, Release 1.3) was reviewed as the
change to the plan was made, which gave R13-1 and R13-8. It then had one
review by a reviewer who had no part in it and had only the requirements
and the plan, which gave R13-2 to R13-7. Runs marked "to come" had not been
made when this table was written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R13-1
     - Timing-driven synthesis at 10.0 ns changes the core's netlist, and
       the core's floorplan script sized the die height from the netlist at
       52%. One more row makes the core 1,725.44 x 1,954.26 um
       (3,371,958 um2), over the locked 3,367,000 um2, and moves the top's
       outline, keep-out and taps. At exactly 52% the 1.1 outline holds
       only about 260 um2 more cells.
     - serious
     - The core keeps the 1.1 die, which its floorplan script
       (flow/ldpc_core/floorplan.tcl) now sets. The starting utilization
       may be at most 52.5%. The floorplan stops above it, and area is then
       recovered in synthesis.
     - The floorplan report on the 10.0 ns netlist, 52.04%
       (runs/outline-13-1.rst). scripts/check_floorplan.py bounds the
       starting utilization at 50 to 52.5% and reports the die: a 53.07%
       fixture fails, and the 1.3 core passes at 52.04% with a die of
       1,725.44 x 1,950.48 um. Sign-off's die-area goals at both levels
       (core-signoff-13-1 and top-signoff-13-1, to come).
   * - R13-2
     - The plan shows only one limit of the 2048x64 at 10.0 ns, its read
       path. A lead moves the phase of A_CLK and not its period, so a
       minimum cycle time over 10.0 ns at slow, or a minimum pulse width
       over about 4.9 ns, would fail u_msg in func, shift capture and bist
       alike. The plan gave neither figure for any of the three types.
     - serious
     - The kit's SRAM datasheet for RM_IHPSG13_1P_2048x64_c2_bm_bist
       (sections Operating Conditions and Timing Characteristics) gives no
       minimum cycle time. It gives a minimum clock pulse width tCKH of
       0.12 to 0.4 ns and 9.05 ns from clock to data out at wc_1d08V_125C,
       and calls the access one-cycle. The Liberty gives min_pulse_width
       0.4 ns on A_CLK and no minimum_period. Sign-off times the pulse width
       and times the access as the read path.

       Open, as a weakness: the design relies on the kit's views. No view
       states a minimum period, so a cycle limit inside the macro beyond
       its access time and pulse width would not be seen by any check. The
       gate-level BIST and workload runs at 10.0 ns use the kit's SRAM
       model without timing checks.
     - Sign-off's pulse_width items (about +4.6 ns at slow in the core's
       1.3 slack run) and setup on the read path, u_msg A_DOUT to
       u_msg.rdata (+0.469 ns at slow in the same run). Whole runs
       core-signoff-13-1 and top-signoff-13-1 to come.
   * - R13-3
     - The plan named no modes for the repair, and the one hold failure so
       far was in shift (u_output_fifo.rd_data, +0.100 ns on 0.1.3 and
       -0.038 ns on 0.1.4). A repair that skips shift would leave the top's
       15 rd_data endpoints about 0.04 ns short at fast, and no ECO follows
       the routed layout.
     - minor
     - The routed hold repair, the flow's step after routing, runs func and
       shift together at slow and fast on 0.1.4, to 0.1 ns at both levels.
       The repairs at placement and after the clock tree see the shift
       paths, because the flow leaves test_mode and scan_en free. bist is
       not in the repair. Sign-off times bist, shift and func at slow,
       typical and fast.
     - Hold in every mode in the whole runs core-signoff-13-1 and
       top-signoff-13-1 (to come). The own flat timing in shift.
   * - R13-4
     - The fallback for a short u_msg lead, a later clock on u_msg.rdata,
       retimes a port register, since u_msg.rdata[30] drives scan_out[0].
       With the lead at 0.65 ns, about 0.2 ns of delay there moves a port
       register off the registers' mean clock and costs about 0.09 ns of
       shift hold at fast.
     - minor
     - None. The fallback was not taken. The flow reached a lead of
       0.944 ns on u_msg (0.95 ns planned), and the read path has
       +0.469 ns at sign-off.
     - The core's 1.3 slack run (read path +0.469 ns at slow).
   * - R13-5
     - The specification sets the cores at 52% starting utilization. At
       exactly 52.0% the 1.1 core area holds 609,901 um2 of cells, 263 um2
       over 1.1's 609,638 um2, so the plan's 52.5% (626,335 um2) lets any
       growth at 10.0 ns pass the written 52%. The plan did not say which
       tolerance the CI floorplan check applies.
     - minor
     - The 52.5% ceiling is our own choice, set with R13-1. The 10.0 ns
       netlist reads 52.04% at the floorplan, which rounds to the planned
       52%. The CI floorplan check bounds the starting utilization at 50
       to 52.5% (scripts/check_floorplan.py).
     - The floorplan report on the 10.0 ns netlist
       (runs/outline-13-1.rst). scripts/check_floorplan.py in CI.
   * - R13-6
     - 1.2's statements that make signoff rebuilds 1.1 and applies both
       ECOs still stood. From a clean checkout it would rebuild a different
       1.1, at 10.0 ns on 0.1.4, apply the hold ECO and judge the frozen
       tables against it, so it would fail or sign off the wrong design.
     - minor
     - make signoff builds 1.3 from the RTL at both levels and signs off
       the configurations at the head: signoff/ldpc_core.toml and
       signoff/seashore_ldpc.toml on 0.1.4, and the ``*_013.toml`` timing
       configurations on 0.1.3. They read the kit's technology LEF. The 1.2
       ECO configurations left the head. 1.2 stays buildable from 1579aed
       and 1.1 from 083518a.
     - The clean-checkout run signoff-clean-13 (to come).
   * - R13-7
     - Figures that did not add up: 310 us a frame, where the cap's 33,000
       cycles take 330 us at 100 MHz; the peak window's end at 1,097.8 us,
       where 1,247.2 / 1.136 gives 1,097.9 us; a window start of 42.6 us
       that leaves out the first frames' arrival on link_clk; the Budgets
       section's 0.341 ns called 3% of the period; and u_post_hi's reach of
       0.96 ns, where 0.813 + 0.16 gives 0.97 ns.
     - minor
     - Corrected in doc/plan.rst: 330 us a frame at the cap and about
       342 us with load and unload, 0.341 ns stated as kept (3.4% of
       10.0 ns, stricter than 3%), and u_post_hi's reach 0.97 ns. The
       scaled window and throughput are replaced by the bench's: 116.0 Mb/s
       and a window of 40,255.2 to 1,096,975.2 ns, with 3,074 cycles an
       iteration. The measured start lies under the scaled 42.6 us, so the
       plan gives only the bench's window.
     - The RTL bench at 10.0 ns (make bench, runs/outline-13-1.rst), 7 of
       7 runs passing.
   * - R13-8
     - The plan's draft took the top's +2.860 ns of 1.2 as its func slack,
       but it is the shift slack. The worst func slack is +3.050 ns, which gives
       about +1.69 ns at 10.0 ns, and the path table should use it.
     - minor
     - The path table was built by timing the 1.2 layout at 10.0 ns. This
       showed that +3.050 ns is 1.1's worst func slack and not a core_clk
       path. The table gives the worst core_clk path of the 1.2 top,
       +1.953 ns at 10.0 ns.
     - The top's sign-off: about +2.3 ns at slow in the 1.3 top's slack
       run, and the whole run top-signoff-13-1 (to come).

Release 1.4
-----------

The plan of release 1.4 (doc/plan.rst, Release 1.4) was reviewed as the
change to the plan was made, which gave R14-1 to R14-5. It then had one
review by a reviewer who had no part in it and had only the requirements,
the plan and the specification, which gave R14-6 to R14-10. Runs marked "to
come" had not been made when this table was written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R14-1
     - 12 of the top's 14 new flops sit behind the record clock gates. With
       0x44 = 2, frame A's header fills slot 0; with 0x44 = 3, frame B's
       header pulses slot 1's gate. A slot-0 offset flop on slot 1's leaf,
       or on an ungated leaf, then holds 3, so frame A decodes with the
       later offset. A leaf already at the tree's 8 sinks has no room.
     - serious
     - Each new flop is clocked where the patched netlist clocks it (the
       ECO reads the clock source of every new register from the patched
       netlist and joins a leaf under that source), on a leaf with room, or
       under one added leaf buffer of that branch, listed under the
       clock_tree except. The arrival change at every existing register is
       measured.
     - The ECO netlist proof at the top; the offset run's ``reveal`` run
       (staged frames keep their header's offset over a later write); the
       [frozen] check of the top's ECO configuration (signoff-clean-14,
       16 added clock-tree cells excepted); the top's ECO netlist proved
       equal to the patched RTL (eco-14-1).
   * - R14-2
     - Nothing proved that 1.4 at the reset offset equals 1.3. A patch that
       decodes ``config_address[7:2] == 6'h11`` takes 0x45 to 0x47 and still
       passes both netlist proofs and the locked bench, which probes only
       0x77 as an unknown address.
     - serious
     - The offset travels as offset XOR 1, so the reset value is carried as
       zeros where 1.3 has zeros. The patched RTL with the offset held at
       reset is proved equal to 1.3's RTL at each level, every 1.3 register
       matched and the new ones constant. The offset run writes 0x45 to 0x47
       and 0x44 with bit 2 set.
     - The reset-offset proofs at both levels (tools/eco_proof.mk); the
       offset run's ``registers`` run.
   * - R14-3
     - The ECO repaired hold only, while its copied cones come from
       synthesis, which this project closes only through placement repair,
       and two offset flops near the load controller would fan out over
       about 1,700 um into the candidate and compare-select path, the shape
       of 1.3's worst register path.
     - serious
     - A 2-bit copy of the offset in each lane, loaded from the job
       register. repair_design, setup and hold repair of the new cells, on
       global-route parasitics of the new nets and again on the extracted
       layout. The offset paths are timed before routing.
     - The ECO's timing at placement and after repair, and the sign-off
       timing and electrical checks of the ECO configurations
       (signoff-clean-14: core +0.443 ns, top +0.556 ns). The first top
       trials missed by 0.064 ns at sign-off on copied x1 cells, which a
       slew limit on the new nets mended (eco-14-1).
   * - R14-4
     - The plan ran the ECO's bench on a patched copy of the locked bench,
       which the lock does not protect, with no author named, so the RTL's
       designers could judge their own change.
     - serious
     - The locked bench stays unpatched and judges 1.4 at the reset offset.
       The offset tests are a run of their own (tb/offset_tb.sv, added by
       eco/offset_run.patch), written from doc/interface.rst by an author
       other than the RTL patch's.
     - The ECO configurations' bench with the locked bench and the offset
       run.
   * - R14-5
     - CI ran bench, coverage and mutants on 1.3's configurations only, so a
       landing whose patch no longer applies, or whose patched RTL fails,
       passes CI.
     - serious
     - CI builds the patched copy and runs bench, coverage and mutants on
       the ECO configurations in place of 1.3's, and lock and design on
       every configuration.
     - .ci/run on a clean clone: bench, coverage and mutants passed on
       both ECO configurations.
   * - R14-6
     - An extra bench counts for coverage and mutants but not at a release,
       so at a release only the locked bench judges the offset logic, and
       it never writes 0x44. A control mutant in the patch (the job
       register's load stuck) would survive there, and the core stands at
       14 of 20 control mutants in 1.3, so one more survivor fails the bar.
     - serious
     - The release draw was run early on the patched sources with the
       locked bench alone (the ECO configurations without the offset run,
       which is what a release counts). Where a drawn mutant lies in the
       patch and survives, the locked bench cannot be given a better test,
       and the release would stay open on it.
     - Mutant runs of both ECO configurations with the locked bench alone,
       which is what a release counts: core 30 of 30 and 14 of 20 (70%),
       top 27 of 30 and 18 of 20, no drawn mutant in the patch left alive;
       the top's one new survivor (a min1 bit inverted in one lane) is
       argued equivalent in runs/offset-run-14.rst. The whole runs
       core-signoff-14-1 and top-signoff-14-1.
   * - R14-7
     - Tying off only the 0x44 write enable at the top cannot pass: a
       write of 2 to 0x44 gets BAD_CONFIG from 1.3 and none from 1.4.
       Tying the address decode instead hides an alias such as
       ``[7:2] == 6'h11``.
     - minor
     - In the proof's copy of the patched RTL, address 0x44 is decoded as
       unknown again, as 1.3 decodes it, and the write enable of the
       register is tied off; every other address keeps the patched decode,
       so any alias of 0x44 shows as a difference. The offset run also
       writes 0x45 to 0x47 and 0x44 with bit 2 set.
     - The reset-offset proof at the top (eco-proof-top, equivalent), which
       gave no pass on a copy that decodes ``[7:2] == 6'h11`` (exit 2,
       naming the parser's event registers).
   * - R14-8
     - Tying ld_data[8:7] to zero on every load word also zeroes P, R, A,
       A_inv, frame and syndrome bits and table shifts, so a patch that
       loads the job register on every header word would pass.
     - minor
     - The proof's copy ties the job register's load enable off instead of
       ld_data[8:7], so the rest of every load word stays free. That hides
       a patch that loads the job register on other header words. Such a
       patch decodes a frame at the wrong offset wherever its other header
       words carry non-zero bits [8:7], which the offset run would show;
       which of its frames do was not checked, so this stays a weakness of
       the proof.
     - The reset-offset proof at the core (eco-proof-core, equivalent); the
       offset run's ``decode`` and ``reveal`` runs.
   * - R14-9
     - "Every new flop resets to 0" conflicts with "clocked as the bits
       beside them", which have no reset, and the interface's "a core reset
       sets its copy back to 1" cannot be seen at any port.
     - minor
     - The register, the slot and core records and the core's job register
       have an asynchronous reset to 0. The lane copies have none, like the
       lane registers beside them; each is loaded from the job register
       every cycle. The interface states the offset per job instead.
     - The reset-offset proof at the core; the reset-outputs run on the ECO
       netlists (signoff-clean-14, own checks).
   * - R14-10
     - CI never synthesizes or proves the 1.4 RTL, so a patch that fails
       synthesis or the reset-offset proof lands green.
     - minor
     - CI's step ci-eco synthesizes the patched core with the released
       script and runs both reset-offset proofs, and CI's own tests run the
       patched model's tests and the offset case-set check.
     - .ci/run on a clean clone with an empty HOME: 8 steps passed in
       1,530 s while a whole sign-off ran beside it.

Release 1.5
-----------

The plan of release 1.5 (doc/plan.rst, Release 1.5) was reviewed as it was
drawn up, which gave R15-1 to R15-5. Once the first measurements and trials
were in, it had one review by a reviewer who had no part in it and had only
the requirements and the plan, which gave R15-6 to R15-13.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R15-1
     - An extra bench counts for coverage and mutants but not at a release,
       so in a release run no 1.5 netlist is simulated with 0x44 at 0, 2 or
       3, and the mutant bar rests on the locked bench alone.
     - serious
     - The offset run stays an extra bench, and make signoff also runs it
       on each level's final netlist as an own check (own-offset-run).
     - own-offset-run in signoff-clean-16, on the 1.6 netlists, which carry
       the 1.5 flow; seen to fail on 1.3's netlist and on a missing
       netlist.
   * - R15-2
     - The hold targets could be met by giving margin away (a lower
       sign-off bar, a repair margin near 0.07 ns), a count rewards delay
       cells, the shift hops between trees were no class, and slack read on
       the padded layout cannot show what each class needs.
     - serious
     - Sign-off hold at least +0.10 ns everywhere, the routed repair's
       0.1 ns margin and its reserve kept, the target in count and area,
       and classes by slack with the padding bypassed.
     - hold-15-1 and hold-15-2; core-signoff-15-1 (hold +0.146 ns). The
       1.5 top's whole run did not finish (top-signoff-15-1); on 1.6, which
       carries the 1.5 flow, both whole runs pass with hold +0.127 ns in
       the core and +0.112 ns at the top (signoff-clean-16, hold-16-1).
   * - R15-3
     - Spare cells serve no function of the RTL: a spare NOR2 with tied
       inputs drives a constant that no pin reads.
     - serious
     - The plan says why the block carries them; every size figure reports
       them apart from the function's cells.
     - The spare check (own-spares) and the size rows of the README.
   * - R15-4
     - Spare flops off every chain break full scan at the first metal ECO
       that uses one.
     - serious
     - Spare flops are stitched into the chain beside them, D tied low and
       reset inactive; chains stay under 3,500.
     - The spare check's chain membership (own-spares) and the scan shift
       through all ten chains and the core's two, on 1.6, which carries the
       1.5 flow (signoff-clean-16). It did not run on 1.5.
   * - R15-5
     - The utilization room is about 800 um2, not 16,000 um2, and area
       recovery would cost setup.
     - serious
     - Synthesize and floorplan the 1.4 RTL first and record the figure.
     - 52.41% at the floorplan, 3,010 um2 under the bound; no recovery.
   * - R15-6
     - The top's register delay sits after the clock mux, so in shift it
       delays the core_clk tree against the link_clk tree and the raw tck
       branch, which were already ahead; the shift padding between trees
       grows by 0.15 to 0.17 ns at fast.
     - serious
     - No register delay stands in the layout of record: the tree builder
       already delays the top's registers with the cores' latency, and the
       clock script takes back a buffer that brings no core nearer. Holding
       the link_clk tree and the raw tck branch back to core_clk was tried
       (M3) and made the shift paths from the west ports worse by 1.8 ns,
       so both stay as in 1.4.
     - layout-15-1 (M3 against M4), hold-15-2.
   * - R15-7
     - The top's classes that the plan left alone already spend 79% of its
       count target and 87% of its area target.
     - serious
     - Top trials before the layout of record; the west capture leaves
       move up the tree. Holding the link_clk tree back to the deeper
       core_clk tree made the shift paths from the west ports worse and was
       dropped. The top keeps 1,079 cells and 11,672 um2, 215 um2 over its
       area target, which stands in signoff/pending (hold-padding-top).
     - layout-15-1, hold-15-2.
   * - R15-8
     - A grid point inside a macro halo gets no cluster, and cells beside
       it can lie 250 um from every other cluster.
     - serious
     - The spare check measures the farthest logic cell on the final
       layout and fails above 200 um.
     - own-spares on the 1.5 core: 184.3 um at most.
   * - R15-9
     - Nothing held the core's register spread to 0.110 ns.
     - serious
     - The tree builder's skew bound goes from 0.25 to 0.08 ns (sign-off
       read 0.150 ns at 0.25), and sign-off's clock skew figure is
       compared with 0.110 ns in the run record. It reads 0.159 ns, and the
       miss stands in signoff/pending (core-clock-skew).
     - core-signoff-15-1.
   * - R15-10
     - The classes' slack rests on the placement estimate, and the core
       trial was not shown routed.
     - serious
     - The trial was routed and its routed repair counted; the figures of
       record are counted on the final layouts.
     - The core's trial and final layout (padding counted by instance).
   * - R15-11
     - Spare flops clocked from core_clk land in the top's link_clk chain.
     - serious
     - None needed: chain 1 takes the core_clk flops that chain 0 cannot
       hold behind a lockup latch, so the spares sit in its core_clk part,
       apart from the link_clk flops.
     - The crossings check and the scan shift through every chain on 1.6,
       which carries the 1.5 flow (signoff-clean-16). On 1.5 only the
       crossings check ran, in top-signoff-15-1, which did not finish.
   * - R15-12
     - The SRAM lead floors are not shown to be reached, and the script's
       choice where no net reaches them is not said.
     - minor
     - The plan says that the nearest net is taken where none reaches the
       floor, and the run records give each SRAM's lead.
     - The core's clock log (FLW-0932).
   * - R15-13
     - Several figures used 1.3's netlist (chain length, spare share) or
       were slightly misstated.
     - minor
     - Figures taken again on the 1.5 netlist.
     - The spare and floorplan checks.
