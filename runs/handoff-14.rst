handoff-14: hand-off views of release 1.4
=========================================

``make handoff`` ran in the clean checkout of 5c3b3d9, on the ECO layouts
that signoff-clean-14 had just rebuilt and judged, wrote every view of the
top into build/handoff with the kit's standard-cell Liberty 0.1.4 at
core_clk 10.0 ns, and read each back once. It ended with ``HANDOFF PASS:
every view written and read back`` in 1 min 27 s; ``make
handoff-readback-test`` in the same checkout then caught every broken view
(``HANDOFF READBACK TEST PASS``), in 8 s.

::

   seashore_ldpc_slow.lib: standard cells sg13g2_stdcell_slow_1p08V_125C.lib, revision 0.1.4
   seashore_ldpc_typ.lib: standard cells sg13g2_stdcell_typ_1p20V_25C.lib, revision 0.1.4
   seashore_ldpc_fast.lib: standard cells sg13g2_stdcell_fast_1p32V_m40C.lib, revision 0.1.4
   ldpc_core views: .../build/ldpc_core_eco/views_0.1.4
   technology LEF: .../sg13g2_stdcell/lef/sg13g2_tech.lef, with every via rule that the DEFs cite
   model slow: 316 figures, largest difference 4.7 ps, bound 10 ps
   model typ: 316 figures, largest difference 2.2 ps, bound 10 ps
   model fast: 316 figures, largest difference 1.8 ps, bound 10 ps
   sdc func: database worst slack max 0.5555 worst slack min 0.3296 / netlist worst slack max 0.5555 worst slack min 0.3296
   sdc shift: database worst slack max 2.7877 worst slack min 0.3296 / netlist worst slack max 2.7877 worst slack min 0.3296
   sdc bist: database worst slack max 0.5555 worst slack min 0.3296 / netlist worst slack max 0.5555 worst slack min 0.3296

The views come from the ECO databases of both levels (HANDOFF_RELEASE
1.4): the top's merged GDS with the ECO core's, its abstract with the
keep-out cut out of 6 obstructions below TopMetal2, Liberty at three
corners, netlists with and without supply pins, each level's sign-off
parasitics (checked to come from the same layout), the stand-alone SDC of
each mode and the current-density report of both whole runs. The models
stay within 4.7, 2.2 and 1.8 ps of the routed block, as in 1.3, since the
ECO changed no port register. The stand-alone SDC reads back on the written
netlist with the database's worst slacks; func's setup, +0.556 ns, is the
new path into the cores' load channels (top-signoff-14-1), where 1.3 had
+2.733 ns. The abstract was read back a second time with the flow
platform's technology LEF, as in 1.3. The resets and the pulse-width and
period checks are not compared, as before.
