top-place-1: first placement of the top level at full size
==========================================================

We synthesized ``seashore_ldpc`` with the four cores as black boxes timed by
the slow Liberty view of the placed core (the core's outline of 1,640 x
2,056.32 um), and took it through floorplan and placement with the scripts
of commit e2c71bc (``make top-synth top-floorplan top-place top-report
top-image TOP_CORE_VIEWS=build/ldpc_core/abstract``). The RTL was the working
tree at that commit, with edits to ``link_rx.sv`` and ``link_tx.sv`` still in
progress. The run fixed the top's outline, and placed setup timing has margin
in functional use, so we stop this stage without timing repair.

Outline
-------

The cores came out taller than the plan assumed, and that sets the die. The
band between the rows is sized from the netlist (flops at their scan area,
at 45% of the band beside the staging SRAMs), and the east column then makes
the die square. ``flow/seashore_ldpc/README.rst`` derives each figure.

.. list-table::
   :header-rows: 1

   * - figure
     - plan estimate
     - this run
   * - core outline
     - about 1,640 x 1,860 um
     - 1,640 x 2,056.32 um (abstract)
   * - top's own cells
     - about 12,000
     - 13,607 synthesized, 15,747 placed (15,505 without ties)
   * - registers
     -
     - 4,263
   * - band between the rows
     - 280 um and more
     - 291.06 um
   * - die
     - about 3,950 x 3,950 um
     - 4,604.32 x 4,605.76 um
   * - keep-out
     - about 6%
     - 6.0% (1,124 x 1,132 um)
   * - utilization after placement
     -
     - 72.0% (cells and macros over the core area)

Two changes came out of bring-up on a provisional core abstract and were in
this run:

- The grid generator drops any TopMetal2 strap that it extends into a
  single-layer TopMetal2 ring, so the straps now stop at the core edge, and a
  hook joins them to the ring: TopMetal2 pieces for the inner VSS ring and
  TopMetal1 jumpers under it for the outer VDD ring.
- Without placement regions, the west stream registers landed 1.8 mm from
  the ``in_*`` pins and the north stream 2 mm from the ``out_*`` pins, since
  no path was tight. Two regions now hold them at the west end of the band
  and at the top of the east column. Functional core_clk slack went from
  +0.89 to +0.28 ns on the first try and is +0.55 ns in this run.

The TopMetal2 spacing check found one miss on the first real outline: the top
VDD strap ran 4.92 um below the VSS ring for 4,388 um. The ring moved from 5
to 8 um outside the core area, and the check now finds no pair closer than
5 um among 228 TopMetal2 shapes.

Timing after placement
----------------------

Clocks are ideal and parasitics are estimated from the placement. In the
functional view (test_mode and scan_en held at 0) setup at the slow corner
with 5% OCV has 0.55 ns to spare on core_clk, within the goal of -0.57 ns.
The worst path reads a word from the input FIFO, compares the frame tag and
adds the revealed count in the reconciliation controller. The FIFO's output
register drives six loads across the band with a slow edge::

   0.85    0.85 ^ u_input_fifo.rd_data[46]$_DFFE_PP_/Q (sg13g2_dfrbpq_1)
   1.10    1.95 v _10098_/Y (sg13g2_inv_1)
   ...     (tag compare, then a 14-bit carry chain)
   0.20   10.25 v u_controller.revealed[1][13]$_DFFE_PP0P_/D
                  data arrival time 10.25, required 10.80, slack 0.55

In the flow's view, with test_mode free, core_clk shows -15.1 ns. Those paths
start at the test_mode port, which has a 20 ns input delay on tck, and pass
the reset bypass into the recovery checks of core_clk flops, where the tck to
core_clk bound of 11.36 ns applies. They do not exist in functional use or in
shift. They are reported to the constraints, not repaired here.

Hold is not repaired before the clock tree. The worst misses are into the
staging SRAMs' inputs, worst at the slow corner, as the design review found
(the SRAM's hold time there is 0.85 ns)::

   u_stage0.u_macro/A_BM[12]    required 0.90   actual 0.24   -0.65 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - setup WNS core_clk, functional view
     - +0.547 ns
     - +6.526 ns
   * - setup WNS link_clk
     - +3.912 ns
     - +6.043 ns
   * - setup WNS tck
     - +3.017 ns
     - +3.281 ns
   * - setup WNS core_clk, flow view
     - -15.131 ns
     - -11.630 ns
   * - hold into the staging SRAMs
     - -0.652 ns
     - -0.277 ns

The global placer's routing estimate puts the worst 1% of the layout at 1.05
of its target and the worst 5% at 0.83 across and 0.80 up.

Supply grid estimate
--------------------

To see whether the first grid is in the right range, we ran the router's
static IR analysis on the placed DEF at the typical corner, fed only at the
ten taps. Each core was given 45 mW at its instance, and the top's own cells
took their power from a global switching activity of 0.2 (27 mW), 207 mW in
all. This is an estimate, not the sign-off figure: the cores are single
loads, the clocks are still ideal nets, and the activity is not the
workload's.

.. list-table::
   :header-rows: 1

   * - figure
     - VDD
     - VSS
   * - drop at the four cores
     - 5.7 to 7.5 mV
     - 5.2 to 6.0 mV
   * - median over the top's cells
     - 6.7 mV
     - 5.8 mV
   * - worst top cell, outside the clock-mux cluster
     - 10.3 mV
     - 9.7 mV
   * - worst wire current (the west tap's ring)
     - 42 mA
     - 34 mA

The top's share is 1.2% of 1.2 V, 14.4 mV, so 25% TopMetal2 a net and a
40 um ring stand for now. The worst point, 107 mV on VDD and 188 mV on VSS,
is a cluster of a few cells around the core_clk clock mux at the west end of
the band, which drives every core_clk pin through an ideal net until the
tree is built. It should be read again after the clock tree. The west tap
carries current on both nets, so the ring bridges and jumpers work.

Not checked
-----------

- Hold repair, the clock tree and the early SRAM clocks of the plan are later
  stages; the hold figures above are before any repair. Figures rest on the
  core's abstract and Liberty views of its placed partition, so they are
  estimates until the core is routed.
- Only the functional mode was timed. The early sign-off run
  (``signoff run signoff/seashore_ldpc.toml --early``) on the placed DEF
  stopped before its checks, because the sign-off configuration names the
  core's views under ``build/ldpc_core/views`` with a typical Liberty, and
  the core flow writes slow and fast views under ``build/ldpc_core/abstract``.
- No global routing was run, and the IR figures above are the estimate
  described there. Current density against the technology LEF's limits was
  not checked.
- Scan chains are not stitched at the top yet, so the floorplan check of the
  project reports its chain rule as not applicable; its other rules pass.
