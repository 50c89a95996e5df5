handoff-13: hand-off views of release 1.3
=========================================

``make handoff`` ran in the clean checkout of bc4b523, on the layouts that
signoff-clean-13 had just rebuilt, wrote every view of the top into
build/handoff with the kit's standard-cell Liberty 0.1.4 at core_clk
10.0 ns, and read each back once. It ended with ``HANDOFF PASS: every view
written and read back`` in 1 min 33 s; ``make handoff-readback-test`` in the
same checkout then caught every broken view, in 7 s.

Liberty revision and technology LEF
-----------------------------------

::

   seashore_ldpc_slow.lib: standard cells sg13g2_stdcell_slow_1p08V_125C.lib, revision 0.1.4
   seashore_ldpc_typ.lib: standard cells sg13g2_stdcell_typ_1p20V_25C.lib, revision 0.1.4
   seashore_ldpc_fast.lib: standard cells sg13g2_stdcell_fast_1p32V_m40C.lib, revision 0.1.4
   ldpc_core views: .../build/ldpc_core/abstract
   technology LEF: .../sg13g2_stdcell/lef/sg13g2_tech.lef, with every via rule that the DEFs cite

From 1.3 the layouts and the hand-off use the kit's technology LEF; the
check now reads the via rules that the two final DEFs cite and finds each
in it. The abstract was read back a second time with the flow platform's
copy (``readback_platform_lef``): 168 LEF pins and 166 Liberty pins linked,
the slow model's 316 figures within 4.7 ps of the block, as with the kit's
LEF.

Liberty against the routed block
--------------------------------

::

   model slow: 316 figures, largest difference 4.7 ps, bound 10 ps
   model typ: 316 figures, largest difference 2.2 ps, bound 10 ps
   model fast: 316 figures, largest difference 1.8 ps, bound 10 ps

1.2 (handoff-3): 5.4, 2.4 and 1.9 ps. The resets and the pulse-width and
period checks are not compared, as before.

Stand-alone SDC
---------------

The SDC of each mode is written at core_clk 10.0 ns (``create_clock -name
core_clk -period 10.0000``) and read back on the written netlist with the
same worst slacks as on the database: func and bist +2.7328 / +0.3296 ns,
shift +2.7758 / +0.3171 ns (setup and hold at slow, with sign-off's
parasitics).
