top-place-2: placement in the functional view
=============================================

In top-place-1 the flow read the constraints with test_mode and scan_en
free, as the core's flow does, so that repair would also see the shift
paths. Timing-driven placement then saw core_clk missed by 15 ns on every
core_clk register with an asynchronous reset::

   20.00   20.00   input delay and latency (test_mode, on tck)
    0.09   20.09 ^ test_mode (port)
   ...             reset bypass, then a buffer tree to 1,506 reset pins
           22.58   arrival at u_controller.packet_data[0]$_DFFE_PP0P_/RESET_B
           11.13   required (the tck to core_clk bound of 11.36 ns)

test_mode is static in every mode (held by case analysis in functional use
and in shift), so none of these paths can occur. Placement nevertheless gave
their nets the largest timing weights. The functional paths got what was
left: the worst one, from the input FIFO's read word through the tag compare
and the reveal arithmetic into the reconciliation controller, kept only
+0.35 to +0.55 ns from run to run.

The fix is in the make include (commit ca53baf): floorplan and placement now
read the constraints with both test pins held at 0. Nothing at this stage
repairs hold, so nothing is lost; the clock-tree stage will read them free
again for hold repair in shift. The reports still time both views.

We first placed the same floorplan both ways in a scratch folder, which gave
+0.35 ns free against +2.82 ns held, and then ran the whole top flow again
from synthesis with commit ca53baf (``make top-floorplan top-place
top-report top-image TOP_CORE_VIEWS=build/ldpc_core/abstract``). The RTL was
the working tree at that commit (13,822 cells synthesized, against 13,607 in
top-place-1), with an edit to ``dispatcher.sv`` in progress.

.. list-table::
   :header-rows: 1

   * - figure, slow corner with 5% OCV
     - top-place-1 (test pins free)
     - top-place-2 (test pins held)
   * - core_clk setup WNS, functional
     - +0.547 ns
     - +1.757 ns
   * - core_clk setup WNS, test pins free
     - -15.131 ns
     - -17.075 ns
   * - link_clk setup WNS
     - +3.912 ns
     - +3.553 ns
   * - tck setup WNS
     - +3.017 ns
     - +3.038 ns
   * - hold into the staging SRAMs (slow / fast)
     - -0.652 / -0.277 ns
     - -0.655 / -0.279 ns
   * - hold into A_DIN, pins below 0 of 64 (slow / fast)
     -
     - -0.640 ns, 55 / -0.273 ns, 59
   * - hold into A_ADDR, pins below 0 of 18 (slow / fast)
     -
     - none / none
   * - hold into A_BIST_*, pins below 0 of 156 (slow / fast)
     -
     - -0.655 ns, 79 / -0.279 ns, 82
   * - placed cells (without ties)
     - 15,747 (15,505)
     - 16,054 (15,808)
   * - die
     - 4,604.32 x 4,605.76 um
     - 4,608.16 x 4,609.54 um
   * - utilization
     - 72.0%
     - 71.9%

The worst functional path is still the one from the input FIFO, now with
room to spare::

   0.26    0.26 v u_input_fifo.rd_data[35]$_DFFE_PP_/Q (sg13g2_dfrbpq_1)
   ...            (tag compare, then a carry chain)
           9.01   arrival at u_controller.next_start[2][13]$_DFFE_PP0P_/D
          10.76   required, slack +1.76

The free view is worse than before, which is expected: placement no longer
shortens those paths. The die grew by 3.8 um a side because the netlist grew
past the next row of the band (78 rows instead of 77). The global placer's
routing estimate puts the worst 1% of the layout at 0.99 of its target. The
TopMetal2 spacing check passes on 228 shapes, and the project's floorplan
check passes but for the scan chains, which are not stitched at the top yet.
``runs/seashore_ldpc_placed_1.0.png`` is this run's placement.

Not checked
-----------

- As in top-place-1: no hold repair, clock tree or routing; figures rest on
  the core's placed abstract and are estimates until the core is routed; the
  IR estimate of top-place-1 was not repeated.
- The early sign-off run still cannot read the core's views where its
  configuration expects them.
