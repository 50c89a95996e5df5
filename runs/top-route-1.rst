top-route-1: scan, clock trees and routing of the top
=====================================================

This run takes the top from synthesis to a routed, filled layout and a GDS
with the four cores merged, on the views of the routed core (LEF and slow,
fast and typical Liberty written from its final database). The RTL was the
committed tree at 1917240, copied out of the working tree, which held edits
in progress. The run used its own folder::

   settings="TOP_DIR=build/top_route TOP_RTL_DIR=build/top_route/rtl TOP_THREADS=4
     TOP_CORE_VIEWS=build/top_route/core_views_routed
     TOP_CORE_GDS=build/top_route/core_views_routed/ldpc_core.gds"
   make top-route top-final top-gds top-chains top-route-image $settings
   make top-stage-report TOP_REPORT_STAGE=6_final $settings

From synthesis to the final database the flow takes about three minutes, and
the GDS merge half a minute. The final DEF, GDS and netlist were copied to
the folder that the sign-off configuration names, for the sign-off run
below.

Scan chains
-----------

The stitching step and the floorplan check agree on ten chains::

   [INFO FLW-0902] Swapped 4270 flops for scan flops, kept 79 on the raw tck branch
   PASS  chains/count: 10 chains from scan_in to scan_out (plan: 10)
   PASS  chains/scan_in[0]: 3302 flops, ending on scan_tail_0 at scan_out[0]
   PASS  chains/scan_in[1]: 972 flops, ending on scan_tail_1 at scan_out[1]
   PASS  chains/scan_in[2]: 3275 flops, ending on scan_tail_2 at scan_out[2]
   ...
   PASS  chains/scan_in[9]: 3275 flops, ending on scan_tail_9 at scan_out[9]

The core_clk domain has 3,765 flops, over the limit of about 3,500, so its
easternmost 465 finish chain 1 behind a lockup latch, after the 505
link_clk flops. A first run of the own checks on an earlier database of this
run found scan_out unknown after reset, because the chain ends had their
reset tied high; they now take the TAP's synchronized reset.

Clock trees
-----------

With the flow's usual buffer distance for the tree's root (160 um) the tree
builder chained buffers to 53 levels. Without one it builds far shallower
trees, and limits of 800 and 1,500 um changed nothing, so the setting is
left out:

.. list-table::
   :header-rows: 1

   * - buffer distance
     - core_clk levels
     - core_clk latency at slow
     - link_clk latency at slow
   * - 160 um
     - 53
     - 2.38 to 4.01 ns
     - 2.99 to 3.16 ns
   * - 800 um
     - 19
     - 0.92 to 2.62 ns
     - 1.92 to 2.10 ns
   * - none
     - 19
     - 0.93 to 2.59 ns
     - 1.96 to 2.02 ns

These were built on views from the core's clock-tree database, before its
routed views existed. The placed core's own first views gave each core clock
pin 9.1 pF and no insertion delay, which drove the top's tree to 59 levels
and a 4.3 ns slew at a register. With the routed views the core pins are
reached at 1.11 to 1.12 ns at slow, and the cores' own trees add 1.38 ns and
more, about level with the top's registers (mean 2.43 ns).

Constraints
-----------

The functional constraints dropped their bound from link_clk to tck during
this work, because no path ran from link_clk to tck in functional use. With
test_mode free, as placement and repair read them, tck also reaches every
register behind the clock muxes, and the routed layout read::

   max tck   out_ready -> u_link_tx.out_data[36]                    -8.90
   max async u_link_reset_sync.released -> u_output_fifo.u_wr_up_sync.q  -5.20
   max path  scan_lockup_mid_1 -> u_controller.g_record[0].value[2]     -12.67

None of these paths occurs in a mode. The flow's own file now cuts link_clk
to tck and the path through the lockup latch, for synthesis and placement
only.

The first sign-off run on the routed layout then failed three items that the
single free view could not show, because in shift the tester drives every
port against tck and the functional file cuts hold from the resets::

   fail removal/shift/fast_1p32V_m40C: -0.057552 ns, core_rst_n to u_core_reset_link_sync.released$_DFF_PN0_/RESET_B
   fail hold/shift/fast_1p32V_m40C: -0.015564 ns, in_data[42] to u_link_rx.capture_data[42]$_DFF_P_/D
   fail removal/shift/typ_1p20V_25C: -0.011434 ns

From the clock tree on, repair now reads the func and shift constraints as
two modes, each at the slow and the fast corner, which holds test_mode at
each value in turn. A second run then failed one capacitance item, an SRAM
output at 64.72 fF against 64 fF, which the estimate behind repair put just
under the limit; repair now keeps 10% of each capacitance limit in hand.

Routing
-------

The router first left 36 off-grid markers on TopMetal1, where the VDD straps
stopped 1.64 um above the keep-out's guard band at 1,138.492 um; the
keep-out's height is now rounded up to a whole micron. Global routing uses
6.6% of the resources, and its congestion report gives a largest overflow of
4 horizontal and 5 vertical and a total of 917. The detailed router finishes
with no violation::

   Total          5091977        337318            6.62%             4 /  5 / 917
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 2306442 um.
   Total number of vias = 161562.

The diodes at the cores' boundaries (220 at core inputs, 158 at gates that
core outputs drive) are placed before global routing, and the router's own
repair added 119 jumpers and 20 diodes during detailed routing.

Results
-------

Setup and hold are from the make target's reports on extracted wires, one
mode and corner a session, and hold is the worst of all endpoints. The bist
mode gives the func figures.

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-2 (placed)
     - top-route-1 (routed)
   * - func setup WNS, slow / fast
     - +1.757 ns / not reported
     - +2.972 / +3.271 ns
   * - func hold, slow / fast
     - before repair
     - +0.202 / +0.074 ns
   * - shift setup WNS, slow / fast
     -
     - +2.532 / +3.118 ns
   * - shift hold, slow / fast
     -
     - +0.202 / +0.074 ns
   * - TNS in every mode and corner
     - 0
     - 0
   * - hold into A_DIN, slow / fast
     - -0.640 / -0.273 ns
     - +0.321 / +0.137 ns
   * - staging SRAM clock lead at slow
     -
     - 0.78 ns (0.35 ns at fast)
   * - core_clk register latency and skew at slow
     - ideal clocks
     - mean 2.43 ns, skew 0.35 ns
   * - link_clk register latency and skew at slow
     - ideal clocks
     - mean 1.86 ns, skew 0.15 ns
   * - raw tck registers at slow
     - ideal clocks
     - mean 2.72 ns, skew 0.05 ns
   * - global route congestion, largest H / V and total
     -
     - 4 / 5, 917
   * - router violations
     -
     - 0
   * - cells (without ties)
     - 16,054 (15,808)
     - 19,235 (19,002)
   * - die
     - 4,608.16 x 4,609.54 um
     - 4,604.32 x 4,605.76 um
   * - utilization
     - 71.9%
     - 72.4%

Sign-off on the routed layout
-----------------------------

The third run of ``signoff run signoff/seashore_ldpc.toml --only
slack,electrical`` on this layout, which times the cores by their routed
Liberty views rather than flat, passes every timing and electrical item.
Each group still reports one failure, the pending list's row for it, which
no longer matches anything::

   FAIL  electrical   28 of 29 items passed, 248 s
           fail pending/*: nothing fails under the pending row *:electrical: remove the row
   FAIL  slack        72 of 73 items passed, 248 s
           fail pending/*: nothing fails under the pending row *:slack: remove the row
   figures: period_ns=11.36 setup_slack_ns=2.8479 hold_slack_ns=0.086216

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow / typical / fast
     - hold, slow / typical / fast
   * - func
     - +3.040 / +3.198 / +3.308 ns
     - +0.217 / +0.138 / +0.086 ns
   * - shift
     - +2.848 / +3.137 / +3.309 ns
     - +0.217 / +0.137 / +0.086 ns
   * - bist
     - +3.040 / +3.198 / +3.308 ns
     - +0.217 / +0.138 / +0.086 ns

The final DEF is written from the final database, because the flow's own
final DEF leaves out the routing obstructions and with them the keep-out's;
the project's floorplan check passes on it (``FLOORPLAN PASS``), and the
sign-off run above was repeated on it.

Not checked
-----------

- Sign-off's clock checks did not run. Our own estimate of the port skew in
  shift, over the 239 registers that the ports' data reach or leave from
  (the resets, scan_en and test_mode left out), puts every one within
  0.33 ns of their mean at slow (2.43 ns) and 0.08 ns at fast, against the
  window of 1 ns.

- The DRC and LVS decks, the stricter antenna deck for the cores' boundary
  pins, the clock and port skew checks and the rest of sign-off did not run;
  a whole sign-off run of the top is coordinated separately.
- No scan shift or reset simulation was run on this routed netlist, and no
  equivalence check of the top with its chains.
- The GDS holds the core's GDS as streamed at the time of the run; a later
  stream of the core needs only the merge again (``make top-gds``).
- Static drop was not analysed in this run.
