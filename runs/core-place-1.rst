core-place-1: first placement of the decoder core at full size
================================================================

We synthesized ``ldpc_core`` from the RTL at 16 lanes and took it through
floorplan and placement with the scripts of commit c87197d, from a clean
checkout (``make core-synth core-place core-report core-image core-abstract``).
The run fixed the core's outline and showed that placed setup timing has
margin, so we stop this stage without timing repair.

Outline
-------

The synthesized netlist has more cell area than the plan assumed. Most of the
difference is the flop count, and every flop grows by a third when it becomes
a scan flop, so the floorplan counts flops at their scan area. At 52% the core
is 170 um taller than the first estimate. The width stays at the plan's
1,640 um, set by the south SRAM row.

.. list-table::
   :header-rows: 1

   * - figure
     - plan estimate
     - this run
   * - flops
     - about 4,300
     - 6,545
   * - standard-cell area with scan flops
     - 0.48 mm2
     - 0.61 mm2 (0.52 mm2 as synthesized)
   * - die
     - about 1,640 x 1,860 um
     - 1,640.00 x 2,056.32 um
   * - starting utilization
     - 52%
     - 52.0%
   * - utilization after placement
     -
     - 52.7%

Timing after placement
----------------------

Clocks are ideal and parasitics are estimated from the placement. Setup at
the slow corner with 5% OCV has 0.89 ns to spare. The worst core_clk path is
the u_msg read, as the plan predicted. Its capture register is loaded through
an enable, so a NAND and an OAI gate stand between the macro and the flop::

   9.46    9.46 ^ u_msg.u_macro/A_DOUT[40] (RM_IHPSG13_1P_2048x64_c2_bm_bist)
   0.14    9.60 ^ rebuffer1762/X (sg13g2_buf_4)
   0.06    9.67 v _37793_/Y (sg13g2_nand2_2)
   0.08    9.74 ^ _37794_/Y (sg13g2_o21ai_1)
                  data arrival time 9.74, required 10.63, slack 0.89

The recovery paths from core_rst_n come next, at 0.93 ns. The reset enters
at the north-west window and reaches every register through a buffer tree of
up to 26 stages. A trial placement during bring-up, on an earlier netlist and
with a slightly different outline, left this path only 0.12 ns, so it is the
one to watch.

Hold is not repaired before the clock tree. The worst hold misses are those
into the SRAM inputs, as the design review found, and they are worst at the
slow corner::

   u_post_hi.u_macro/A_BIST_DIN[15]    0.99    0.29   -0.70 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - setup WNS / TNS
     - +0.890 / 0.000 ns
     - +3.462 / 0.000 ns
   * - hold WNS / TNS
     - -0.700 / -360.2 ns
     - -0.291 / -151.9 ns
   * - hold into A_DIN (pins below 0)
     - -0.647 ns (160)
     - -0.269 ns (160)
   * - hold into A_ADDR (pins below 0)
     - -0.387 ns (19)
     - -0.178 ns (21)
   * - hold into A_BIST_* (pins below 0)
     - -0.700 ns (264)
     - -0.291 ns (268)

Size
----

The netlist has 27,652 cells and 6,545 registers. After placement there are
31,821 cells, or 31,592 without the 229 tie cells, and 637,638 um2 of
standard cells. The ties are shared between reset pins. The two scan chains
hold 3,272 and 3,273 flops.

Bring-up faults
---------------

- The first scan swap changed each flop's master in place, which the database
  refuses when the pin counts differ. The swap now makes each scan flop anew
  under the old name and carries the connections over.
- The two posterior SRAMs, placed edge to edge, overlapped by a fraction of a
  micron once the macro placer moved them onto the track grid. They now keep
  a 1 um gap, as do u_msg and u_ctrl.

Not checked
-----------

- Hold repair, the clock tree and the early SRAM clocks that the plan asks for
  are later stages. The hold figures above are before any repair.
- Only the functional mode was timed here. Shift and BIST were read only by
  the early sign-off run, which passed its constraint checks in all three modes.
- No global routing, IR drop or current density analysis was run on this
  placement.
- The SRAM timing comes from the kit's Liberty views at slow and fast.
