top-synth-test-pins: the top's free view of the test pins
=========================================================

The layout flow reads the functional constraints with test_mode and scan_en
free (``SDC_TEST_PINS=free``), so that repair also sees the shift paths
through the clock muxes. In that view the top's synthesis reported core_clk
missed by 14.9 ns::

   20.0000   20.0000   input delay and latency
    0.0365   20.0365 ^ test_mode (port)
    0.0828   20.1193 v _09832_/A -> Y (sg13g2_inv_8)
    2.1400   22.2593 ^ _09834_/A -> Y (sg13g2_nand2_1), fanout 1,510
             22.2593   arrival at u_core0/core_rst_n (ldpc_core)
              7.3149   required
            -14.9444   slack (violated)

test_mode enters on tck with its 20 ns budget, passes the reset bypass of the
synchronizers and reaches every core's reset pin, where the tck to core_clk
bound applies. The pin never moves while a clock runs, so the path cannot
occur, but synthesis takes the worst path of a clock as the one to build
for. scan_en met the same bound on its way to the scan enables of the
core_clk and link_clk flops, which it only drives in shift, when tck clocks
them all.

The fix is in the functional constraints (commit c89e71e): when the test
pins are free, paths from test_mode are false, and scan_en is false to
core_clk and link_clk, so it stays timed against tck. Sign-off never sets
the flow's switch, so its modes still hold both pins by case analysis.

.. list-table::
   :header-rows: 1

   * - synthesis of the top, test pins free
     - before
     - after
   * - worst slack
     - -14.944 ns
     - -0.550 ns
   * - total negative slack
     - -17,645.6 ns
     - -6.479 ns
   * - worst path
     - test_mode to u_core0/core_rst_n
     - u_dispatcher.state[0] through the dispatcher's select logic
   * - cells, registers
     - 13,847, 4,262
     - 13,809, 4,299

Both runs were made in a fresh clone by ``make top-synth``, each on the core
abstract that ``make ci`` had built there. The first ran at commit 3db38be.
The second ran at commit e1c9163 with the constraints of c89e71e, so its RTL
is a few commits newer, which explains the small change in cells. The
remaining -0.55 ns is a real dispatcher path at synthesis's estimate, not yet
placed.
