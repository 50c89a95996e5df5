hold-16-1: the hold padding of the 1.6 layouts by class
=======================================================

``make hold-classes HOLD_DIR=build/hold_classes_16`` (scripts/hold_classes.tcl,
as in hold-15-2) on the final layouts of record of release 1.6 (layout D of
layout-16-1, built from 435017d, whose synthesized netlists and final DEFs
are those of runs/release-16.sha256). No layout changed for this run.

.. list-table::
   :header-rows: 1

   * - level
     - 1.4, cells / um2
     - 1.5, cells / um2
     - 1.6, cells / um2
     - 1.6 share of 1.4
     - cells that meet 0.1 ns bypassed
   * - ldpc_core
     - 2,278 / 17,774
     - 988 / 7,542
     - 897 / 7,958
     - 39% / 45%
     - 631
   * - seashore_ldpc
     - 2,310 / 22,914
     - 1,079 / 11,672
     - 1,512 / 16,110
     - 65% / 70%
     - 913

The core stays within half of 1.4's padding in cells and area. The top does
not: it has the most padding since 1.4, so hold-padding-top stays in
signoff/pending with this figure and 1.5's best.

Largest classes of 1.6 (worst bypassed slack, at fast in func, shift and
bist):

.. list-table::
   :header-rows: 1

   * - level, class
     - cells / um2
     - worst bypassed slack
   * - core, SRAM A_BIST_DIN
     - 233 / 2,195
     - -0.044 ns
   * - core, scan gate to gate
     - 225 / 1,633
     - +0.109 ns
   * - core, SRAM A_BM
     - 212 / 2,072
     - -0.046 ns
   * - top, register trees link_clk to core_clk
     - 208 / 2,444
     - +0.034 ns
   * - top, port to register
     - 171 / 2,295
     - -0.205 ns
   * - top, register gate to gate, and logic between such registers
     - 161 + 143 / 1,292 + 1,143
     - +0.126 ns
   * - top, ports
     - 147 / 1,898
     - -0.005 ns

As in 1.5, most of the core's padding is the routed repair's reserve on
endpoints that meet 0.1 ns once bypassed (631 of 897 cells). At the top,
913 of 1,512 cells serve endpoints that would meet 0.1 ns without them, and
the gate-to-gate classes, which 1.5's top did not have, come from this
layout's core_clk tree (runs/layout-16-1.rst).
