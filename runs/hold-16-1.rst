hold-16-1: the hold padding of the 1.6 layouts by class
=======================================================

``make hold-classes HOLD_DIR=build/hold_classes_16`` (scripts/hold_classes.tcl,
as in hold-15-2) on the final layouts of release 1.6, built from cfca611,
whose synthesized netlists and final DEFs are those of runs/release-16.sha256.
No layout changed for this run.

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
     - 1,016 / 8,805
     - 45% / 49.5%
     - 659
   * - seashore_ldpc
     - 2,310 / 22,914
     - 1,079 / 11,672
     - 914 / 11,516
     - 40% / 50.3%
     - 210

The core stays within half of 1.4's padding in both cells and area. The
top is within half in cells and 59 um2 over half in area, so
hold-padding-top stays in signoff/pending with the 1.6 figure.

Largest classes of 1.6 (worst bypassed slack, at fast in func, shift and
bist):

.. list-table::
   :header-rows: 1

   * - level, class
     - cells / um2
     - worst bypassed slack
   * - core, scan gate to gate
     - 339 / 2,475
     - +0.082 ns
   * - core, SRAM A_BM
     - 221 / 2,117
     - -0.002 ns
   * - core, SRAM A_BIST_DIN
     - 219 / 2,107
     - -0.006 ns
   * - top, register trees link_clk to core_clk (shift)
     - 184 / 2,655
     - -0.288 ns
   * - top, ports
     - 161 / 2,368
     - -0.381 ns
   * - top, staging SRAM A_BIST_DIN
     - 137 / 1,468
     - -0.161 ns

As in 1.5, most of the core's padding is the routed repair's reserve on
endpoints that meet 0.1 ns once bypassed, and at the top the shift paths
between the link_clk and core_clk trees and the ports hold most of it.
