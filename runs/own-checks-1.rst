own-checks-1: first run of the own sign-off checks
==================================================

We ran the project's own checks (signoff/README.rst) with the scripts of
commit 3ea7949 on the layouts in progress, since neither level has a final
layout or a sign-off run yet. The core was routed (``5_route.odb``), and the
top had its clock tree and its ten scan chains stitched (``4_cts.odb``). Both
came from flow scripts not yet committed, so the figures say where the
layouts stand and are not a run of record. The run found one fault, in the
scan chains' tail flops.

Inputs
------

- Netlists and DEFs written from the two databases by the router.
- Core parasitics extracted from the routed core with the platform's rules,
  one set for both corners. The top, before routing, has none.
- Current and voltage reports from our own analysis of each level, fed along
  the highest straps, at the typical corner with 20% input activity in place
  of the workload (core 48.8 mW). The top's cores draw no current in it. These
  stand in for the sign-off run's IR reports, so the figures only show that
  the check reads real grids.
- Chain lengths from the flows' stitching reports (``FLW-0904``).

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - flat timing
     - FAIL
     - setup +1.70 ns (func, slow), +1.65 ns (shift, slow); hold -0.33 ns
       (func, slow), -0.17 ns (func, fast), -1.25 ns (shift, slow), -0.50 ns
       (shift, fast); each core's mean latency within 0.03 ns of the top's;
       no top parasitics
   * - control outputs after reset
     - FAIL
     - scan_out[9:0] unknown in all 64 samples; the other outputs known
   * - scan shift, top
     - PASS
     - chains 0 and 1 with 3,302 and 972 flops, chains 2 to 9 with 3,275
       (2 at the top and 3,273 in the core)
   * - scan shift, core
     - PASS
     - 3,273 flops in each chain
   * - current density
     - PASS
     - at most 5.1% of the DC limit (Via1 to Via4 at the top)
   * - static drop
     - PASS
     - VDD 0.13% in the core and 0.28% at the top at 1.25 times the analysed
       power, 0.41% together
   * - TopMetal2 spacing
     - PASS
     - 228 shapes, no pair closer than 5 um
   * - clock-pin slew
     - PASS
     - no constraint file sets a clock-path limit
   * - floorplan
     - PASS
     - core utilization 53.6%; channels 40.0 um; 10 and 2 chains traced to
       the reported lengths

Unknown scan outputs
--------------------

Every top chain ends in a tail flop on the TAP's tck branch whose data input
is its own output and whose reset pin is tied high. In functional use the
flop holds whatever it powered up with, so each scan_out stays unknown after
reset::

   RESET OUTPUTS FAIL: 64 of 64 samples with unknown outputs, first at 608.0 ns:
   scan_out[0] scan_out[1] ... scan_out[9]

The synthesized netlist passes, since the RTL ties scan_out low. The tail
flops need a reset that leaves them known: their reset pin on the TAP's
synchronized reset, or their data input on a constant. The head flops have
the same tie but drive no port.

Hold at the top's inputs
------------------------

The worst hold paths run from the test pins and the west stream into the
TAP and the west port registers, on raw tck and link_clk::

   u_tap.state[0]$_DFF_PN0_/D (sg13g2_dfrbpq_2)   4.52   3.27   -1.25 (VIOLATED)   shift, slow
   u_tap.state[0]$_DFF_PN0_/D (sg13g2_dfrbpq_2)   4.52   4.19   -0.33 (VIOLATED)   func, slow
   u_link_rx.packet_open$_DFF_PP0_/D             2.02   1.88   -0.14 (VIOLATED)   func, slow

These are the input hold paths that the top's repair after the clock tree is
meant to fix; we run the check again once it has.

Not run
-------

- The sign-off runs, so the real IR reports, final netlists and parasitics.
- Flat timing with the top's parasitics, and at the corners' own RC for the
  core (one extraction served both).
- Clock-pin slew, which no constraint asks for.
