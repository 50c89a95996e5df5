hold-15-2: the hold padding of the 1.5 layouts by class
=======================================================

``make hold-classes HOLD_DIR=build/hold_classes_15`` (scripts/hold_classes.tcl,
as in hold-15-1) on the final layouts of release 1.5: build/ldpc_core
(core layout C4 of layout-15-1) and build/seashore_ldpc (top layout M4), the
layouts that the clean checkout rebuilt byte for byte (runs/release-15.sha256).
One padding cell of the core, between the last flop of chain 1 and its
dont_touch scan_out buffer, was refused by remove_buffers; the script now
bypasses such a cell by hand and says so.

.. list-table::
   :header-rows: 1

   * - level
     - 1.4, cells / um2
     - 1.5, cells / um2
     - share of 1.4
     - cells that meet 0.1 ns bypassed
   * - ldpc_core
     - 2,278 / 17,774
     - 988 / 7,542
     - 43% / 42%
     - 856
   * - seashore_ldpc
     - 2,310 / 22,914
     - 1,079 / 11,672
     - 47% / 51%
     - 372

Largest classes, with the worst bypassed slack over every mode at slow and
fast and the scenes that bound them:

.. list-table::
   :header-rows: 1

   * - level, class
     - 1.4 cells
     - 1.5 cells / um2
     - bound by
   * - core, scan hops between gated leaves
     - 1,417
     - 527 / 3,848 (+0.087 ns)
     - fast
   * - core, other scan hops
     - 60
     - 134 / 998
     - fast
   * - core, SRAM inputs
     - 750
     - 166 / 1,205 (+0.129 ns)
     - fast
   * - core, ports and registers
     - 51
     - 161 / 1,492
     - fast
   * - top, ports into registers
     - 85
     - 212 / 2,493 (-0.069 ns)
     - shift, fast
   * - top, link_clk into core_clk registers
     - 270 (between trees)
     - 158 / 2,123 (-0.125 ns)
     - shift, fast
   * - top, staging SRAM inputs
     - 316
     - 145 / 1,582 (+0.031 ns)
     - fast
   * - top, output ports
     - 164
     - 113 / 1,415 (-0.077 ns)
     - shift, fast
   * - top, scan hops
     - 1,087
     - 147 / 1,105
     - fast

The scan hops fell most at both levels (core 1,477 to 661, top 1,087 to
147), and the SRAM inputs next (core 750 to 166, top 316 to 145). Most of
what is left in the core is the routed repair's reserve: 856 of its 988
cells serve endpoints that meet 0.1 ns with all padding bypassed. At the
top the shift paths between the trees and the ports now hold most of it,
since the core_clk tree is deeper than in 1.4 (layout-15-1). The top misses
its area target (11,457 um2) by 215 um2.
