handoff-2: hand-off views of release 1.1
========================================

``make handoff`` ran in the clean checkout of 083518a, on the layouts that
signoff-clean-2 had just rebuilt (the same files as those of core-signoff-4
and top-signoff-4), wrote every view of the top into build/handoff and read
each back once. It ended with ``HANDOFF PASS: every view written and read
back``.

Liberty against the routed block
--------------------------------

Each corner's model was written in a session with that corner alone, from
the functional constraints without set_driving_cell, and its 316 figures
were compared with the routed block's own timing at that corner, with a
bound of 10 ps::

   model fast: 316 figures, largest difference 1.8 ps, bound 10 ps
   model slow: 316 figures, largest difference 5.4 ps, bound 10 ps
   model typ: 316 figures, largest difference 2.4 ps, bound 10 ps

The largest differences are clock-to-output at scan_out[5] (fast) and
out_data[41] (slow, typical). As in handoff-1, the resets and the
pulse-width and period checks are not compared.

Abstract and keep-out
---------------------

::

   pins: 168 in the LEF, 168 in the DEF, on Metal2, Metal3, TopMetal2
   keep-out 3651.04 0.00 4415.20 1528.00 um, 6.0% of the die
   keep-out Metal1: free   (and Metal2 to TopMetal1 alike)
   keep-out TopMetal2 VDD: 1 horizontal 20 um wide at y 1532.06 um
   keep-out TopMetal2 VDD: 1 horizontal 30 um wide at y 44.06 um
   keep-out TopMetal2 VDD: 1 vertical 30 um wide at x 4373.20 um
   keep-out TopMetal2 VSS: 18 horizontal 20 um wide at y 132.06 to 1492.06 um
   keep-out TopMetal2 VSS: 1 horizontal 30 um wide at y 79.06 um
   keep-out TopMetal2 VSS: 1 vertical 30 um wide at x 4338.20 um

IR drop and current density at 1.25 times peak
----------------------------------------------

The same figures as own-checks-5 and signoff-clean-2::

   PASS  drop/seashore_ldpc/VDD: 13.14 mV, 1.095% ... worst at u_core3/VDD at (2776.18, 1077.30) um
   PASS  drop/seashore_ldpc/VSS: 10.04 mV, 0.837% ... worst at u_core3/VSS at (2757.28, 1077.35) um
   PASS  drop/VDD: 1.127% over 2 levels; limit 2%
   PASS  drop/VSS: 0.857% over 2 levels; limit 2%
   PASS  density/seashore_ldpc/VDD/Metal1: 21.2% of the DC limit (1 mA per um)
   PASS  density/seashore_ldpc/VSS/TopMetal1: 17.0% of the DC limit (15 mA per um)
   PASS  density/seashore_ldpc/VDD/TopMetal2: 12.9% of the DC limit (16 mA per um)
   PASS  density/seashore_ldpc/VDD/TopVia2: 3.6% of the DC limit (10 mA per cut)

Broken views: one case that failed
----------------------------------

``make handoff-readback-test`` in the same checkout caught eight of the
nine broken views and missed one: the broken abstract drew its obstruction
at a fixed x = 3,500 to 3,600 um, which lay inside 1.0's keep-out but lies
west of 1.1's (from 3,651.04 um), so the abstract check rightly passed that
copy. At faa4d9a the obstruction is drawn 100 to 200 um inside the die's
east edge, within the keep-out of any outline; with that generator the
test, run in the same checkout on the same views, caught all nine::

   abstract without the pin in_valid: in_valid is in the Liberty cell but not in the LEF macro
   timing model of another cell (the core's): 0 Liberty cells named seashore_ldpc
   abstract with an obstruction in the keep-out: OBS on Metal3 reaches into the keep-out
   constraints naming the missing port in_spare: port 'in_spare' not found
   constraints with a source line and a variable: holds source, holds $
   parasitics without one net: no parasitics on the net of core_clk
   parasitics naming in_data[0] otherwise: found only by its pins
   sign-off layout with one instance moved: COMPONENTS differs
   block port timing shifted by 20 ps: the model differs from the block by 20.0 ps
   HANDOFF READBACK TEST PASS: every broken view was caught

The notes of handoff-1 on the SPEF files, the standalone SDC and the GDS
check hold here too; DRC and LVS of the merged GDS are sign-off's
(signoff-clean-2).
