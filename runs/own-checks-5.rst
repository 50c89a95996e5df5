own-checks-5: the project's own checks on the release 1.1 layouts
==================================================================

We ran every own check on the core of core-signoff-4 and the top of
top-signoff-4 (layouts of 7e2a39e and 5512bf9)::

   make own-checks

The top's run was still in its DRC decks; every file that these checks read
was already written. The first pass failed two checks; both failures came
from the checks, not from the layouts, and the second pass, after the fixes
below, passed all eight.

First pass: two failures
------------------------

Flat timing failed in shift at the fast corner::

   figure flat_hold_wns_ns shift fast -0.038
   u_output_fifo.rd_data[63]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    1.37    1.34   -0.04 (VIOLATED)

Sign-off reads the same paths (u_output_fifo.g_entry[*].entry to
rd_data, launched on the core_clk tree and captured on the link_clk tree,
both carrying tck in shift) at +0.099 ns. Timing the path alone at the top,
with the top's netlist, the core's Liberty view and sign-off's parasitics,
gave -0.039 ns in OpenSTA too, so the flat netlist was not the cause. The
difference was the standard-cell Liberty. The own checks read the kit's copy
(``libs.ref/sg13g2_stdcell``, revision 0.1.4), while the layout flow and
sign-off read the flow platform's copy (revision 0.1.3), and the two differ
in their delays. With the platform's copy the path reads +0.101 ns, as in
sign-off. The own checks now read the platform's copy (tools/signoff.mk),
because they extend sign-off across the levels and must time with its
models. Synthesis still reads the kit's copy, which changes only cell
choices that the flow re-times and re-sizes. The kit's revision is kept as a
listed weakness below.

The floorplan check failed on the core's utilization, 54.1% in the routed
layout against 52 +/- 2%. The check read the utilization from the layout it
was given, the final DEF, so the 1,466 buffers of the new routed-layout hold
repair counted as starting utilization. The requirements count starting
utilization at the floorplan, so the check now reads it from the core's
floorplan DEF (52.0%) and reports the routed figure beside it; a test case
shows it failing on a floorplan DEF with the wrong utilization.

Second pass
-----------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - flat timing
     - PASS
     - setup +1.578 ns (func and bist, slow), +2.555 ns (shift, slow);
       hold +0.227 ns at slow, +0.110 ns at fast in func and bist
       (u_core2's u_post_hi A_DIN[3]) and +0.100 ns in shift
       (u_output_fifo.rd_data[40]); each core's mean register latency
       0.004 to 0.020 ns after the top's (func, slow)
   * - control outputs after reset
     - PASS
     - 64 samples over 1,024 ns, every control output known
   * - scan shift
     - PASS
     - all ten top chains (3,302, 972 and 8 x 3,275 flops) and both core
       chains (3,273) give back 96 bits exactly
   * - current density and drop
     - PASS
     - worst 21.2% of the DC limit (Metal1, a cell supply pin at the top),
       TopMetal1 17.0%, TopMetal2 12.9%, vias at most 3.6%; drop at 1.25
       times peak 1.127% (VDD) and 0.857% (VSS) over both levels, of which
       the top's own is 1.095% and 0.837%, worst at u_core3's supply pins
       near (2,776, 1,077) um
   * - TopMetal2 spacing
     - PASS
     - 219 shapes, no pair closer than 5 um
   * - clock-pin slew
     - PASS
     - no constraint file limits clock-path slew
   * - floorplan, chains, channels, keep-out
     - PASS
     - core 52.0% at the floorplan (54.1% routed); top near-square (sides
       0.22% apart), keep-out 6.00% and 2.000:1, channels 40.0 um, nothing
       below TopMetal2 in the keep-out

Against release 1.0, with both releases' flat timing run again on the
platform's Liberty (1.0 from the sign-off runs of signoff-clean-1), and the
kit's revision shown for both:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - flat setup, slow (platform / kit Liberty)
     - +1.657 / +1.635 ns
     - +1.578 / +1.557 ns
   * - flat hold, fast (platform / kit Liberty)
     - +0.065 / +0.050 ns
     - +0.100 / -0.038 ns
   * - worst flat hold at fast, platform Liberty
     - +0.065 ns inside u_core0 (u_ctrl mask input), func
     - +0.100 ns at the top (u_output_fifo.rd_data), shift
   * - drop at 1.25 times peak, VDD / VSS, both levels
     - 1.017% / 0.770%
     - 1.127% / 0.857%
   * - the top's own drop at the peak window, VDD
     - 0.786%
     - 0.876%
   * - worst current density
     - 20.1%
     - 21.2%

The drop at u_core3 rose by 10.8% at 1.25 times peak, against the plan's
resistor-model estimate of about 11% (1.12% against 2%), because the east
cores are fed over longer straps from the west and south taps. Inside the
cores the new hold repair moved the worst fast-corner hold from +0.065 ns to
+0.116 ns (core-signoff-4), so the flat worst is now at the top.

Weakness, not fixed
-------------------

With the kit's own Liberty revision 0.1.4, which neither the flow nor
sign-off reads, the flat check fails in shift at the fast corner by
0.038 ns on the paths into u_output_fifo.rd_data (TNS -0.359 ns), where 1.0
kept +0.050 ns. The routed-layout repair brought these shift paths to its
0.1 ns margin on the platform's revision only. Moving the flow and the
sign-off to the kit's revision, or repairing with margin on both, is left
open.
