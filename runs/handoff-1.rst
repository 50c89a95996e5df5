handoff-1: hand-off views from the signed-off layouts
=====================================================

``make handoff`` wrote every view of the top into build/handoff from the
databases of top-signoff-3 and core-signoff-3 (layouts of e82e76f and
a3a7e7e) and read each back once; ``make handoff-readback-test`` broke a
copy of each kind of view and saw each read-back fail. Both ran at 25b1096
and later commits with the same scripts, on the same layouts. ``make
handoff`` then ran again in the clean checkout of 78327ac, on the layouts
that signoff-clean-1 had just rebuilt, with the same figures. The last line
of each was ``HANDOFF PASS: every view written and read back``.

Liberty against the routed block
--------------------------------

Each corner's model was written in a session with that corner alone, from
the functional constraints without set_driving_cell, and its 316 figures
(setup and hold requirement at each input, earliest and latest
clock-to-output at each output) were compared with the routed block's own
timing at that corner. The bound is 10 ps, a fifth of the hold uncertainty::

   model fast: 316 figures, largest difference 1.7 ps, bound 10 ps
   model slow: 316 figures, largest difference 6.0 ps, bound 10 ps
   model typ: 316 figures, largest difference 2.0 ps, bound 10 ps

The largest differences are clock-to-output at scan_out[3] (slow),
out_data[51] (typical) and scan_out[1] (fast). The resets core_rst_n,
link_rst_n and trst_n have no input delay and are bounded by set_max_delay
only, so they are not compared; nor are pulse-width and period checks.

Abstract and keep-out
---------------------

The flow's abstract obstructs the whole die on every layer it uses; the
script cuts the keep-out out of the obstructions below TopMetal2::

   pins: 168 in the LEF, 168 in the DEF, on Metal2, Metal3, TopMetal2
   keep-out 3480.16 0.00 4604.32 1132.00 um, 6.0% of the die
   keep-out Metal1: free   (and Metal2 to TopMetal1 alike)
   keep-out TopMetal2 VDD: 1 horizontal 20 um wide at y 1132.06 um
   keep-out TopMetal2 VDD: 1 horizontal 30 um wide at y 44.06 um
   keep-out TopMetal2 VDD: 1 vertical 30 um wide at x 4562.32 um
   keep-out TopMetal2 VSS: 13 horizontal 20 um wide at y 132.06 to 1092.06 um
   keep-out TopMetal2 VSS: 1 horizontal 30 um wide at y 79.06 um
   keep-out TopMetal2 VSS: 1 vertical 30 um wide at x 4527.32 um

IR drop and current density at 1.25 times peak
----------------------------------------------

From the project's check on the sign-off runs' current reports (the same
figures as own-checks-4)::

   PASS  drop/ldpc_core/VDD: 0.41 mV, 0.034% ... worst at FILLER_411_815/VDD at (402.24, 1564.92) um
   PASS  drop/ldpc_core/VSS: 0.24 mV, 0.020% ... worst at FILLER_168_1674/VSS at (815.52, 646.38) um
   PASS  drop/seashore_ldpc/VDD: 11.72 mV, 0.977% ... worst at u_core3/VDD at (2652.94, 1128.38) um
   PASS  drop/seashore_ldpc/VSS: 8.95 mV, 0.746% ... worst at u_core3/VSS at (2634.04, 1128.33) um
   PASS  drop/VDD: 1.011% over 2 levels; limit 2%
   PASS  drop/VSS: 0.766% over 2 levels; limit 2%
   PASS  density/seashore_ldpc/VDD/Metal1: 20.0% of the DC limit (1 mA per um)
   PASS  density/seashore_ldpc/VSS/TopMetal1: 19.1% of the DC limit (15 mA per um)
   PASS  density/seashore_ldpc/VDD/TopMetal2: 10.6% of the DC limit (16 mA per um)
   PASS  density/seashore_ldpc/VSS/TopVia2: 4.0% of the DC limit (10 mA per cut)

Every strap and via of both rails and both levels is judged against 70% of
the technology LEF's DC limit; build/handoff/current_density.rpt holds each
line.

Broken views
------------

Each broken copy failed its read-back::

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

Notes
-----

- The three SPEF files of each level are sign-off's, which extracts once
  with the kit's nominal rules; they differ only in their headers, and the
  corners' resistance and capacitance factors are applied when they are
  timed (sign-off's note: max and min RC are the capacitance times 1.12 and
  0.88).
- Three drivers carry no parasitics (rebuffer1145/Y and rebuffer863/Y in
  the top, rebuffer1875/Y in the core); each drives no load.
- The standalone SDC files were written at the slow corner and name the
  registers' clock pins as reference pins, so they fit the netlist; the
  Liberty read-back uses the functional constraints without
  set_driving_cell.
- The GDS check counts the cores and staging SRAMs in the merged file; DRC
  and LVS of that file are sign-off's (top-signoff-3).
