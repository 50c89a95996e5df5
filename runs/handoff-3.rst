handoff-3: hand-off views of release 1.2
========================================

``make handoff`` ran in the clean checkout of 1579aed, on the layouts that
signoff-clean-3 had just rebuilt (the ECO layouts of eco-1), wrote every view
of the top into build/handoff with the kit's standard-cell Liberty 0.1.4,
and read each back once. It ended with ``HANDOFF PASS: every view written
and read back``; ``make handoff-readback-test`` in the same checkout then
caught all nine broken views. Both took 1 min 51 s together.

Liberty revision and technology LEF
-----------------------------------

The new ``libraries.txt`` is read from each model's session log and fails
on a revision other than the one asked for::

   seashore_ldpc_slow.lib: standard cells sg13g2_stdcell_slow_1p08V_125C.lib, revision 0.1.4
   seashore_ldpc_typ.lib: standard cells sg13g2_stdcell_typ_1p20V_25C.lib, revision 0.1.4
   seashore_ldpc_fast.lib: standard cells sg13g2_stdcell_fast_1p32V_m40C.lib, revision 0.1.4
   ldpc_core views: .../build/ldpc_core_eco/views_0.1.4
   technology LEF: .../platforms/ihp-sg13g2/lef/sg13g2_tech.lef, the flow platform's, with the via rules viagen56 and viagen67 that the DEFs cite

The abstract was read back a second time with the kit's own technology LEF
(``readback_kit_lef``): 168 LEF pins linked, the slow model's 316 figures
within 5.4 ps of the block, as with the platform's LEF.

Liberty against the routed block
--------------------------------

::

   model fast: 316 figures, largest difference 1.9 ps, bound 10 ps
   model slow: 316 figures, largest difference 5.4 ps, bound 10 ps
   model typ: 316 figures, largest difference 2.4 ps, bound 10 ps

As in handoff-2 (1.8, 5.4 and 2.4 ps), the resets and the pulse-width and
period checks are not compared.

Broken views
------------

All nine were caught, with the messages of handoff-2: an abstract without
a pin, the timing model of another cell, an obstruction in the keep-out, a
constraint on a missing port, a source line, parasitics without one net or
with one net renamed, a sign-off layout with one instance moved, and a port
figure shifted by 20 ps.

The current density and drop report is that of signoff-clean-3 (1.134% VDD
and 0.863% VSS over both levels at 1.25 times peak, worst density 21.3%).
DRC and LVS of the merged GDS are sign-off's (signoff-clean-3,
top-eco-signoff-1).
