own-checks-13-1: the project's own checks on the release 1.3 layouts
====================================================================

We ran every own check on the core of core-signoff-13-1 and the top of
top-signoff-13-1 (layout C of outline-13-1), at 0a7c34a, while the top's
whole run was in its later checks; every file that they read was already
written::

   make own-flat-timing own-reset-outputs own-scan-shift-core own-scan-shift own-tm2 own-clock-slew own-floorplan OWN_THREADS=4
   make own-current-density

All eight checks passed, at the period of constraints/core_clk_period.tcl
(10.0 ns).

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - flat timing, 0.1.4
     - PASS
     - setup +0.468 ns (func and bist, slow; the core's u_msg read),
       +2.841 ns (shift, slow); hold +0.209 ns at slow, +0.100 ns at fast
       in func and bist, +0.091 ns in shift at fast
   * - flat timing, 0.1.3
     - PASS
     - setup +0.497 ns (func and bist, slow), +2.956 ns (shift, slow);
       hold +0.235 ns at slow, +0.111 ns at fast in every mode
   * - clock latency across the levels (flat, func)
     - (measured)
     - each core's mean register latency +0.028 to +0.167 ns after the
       top's at slow (u_core0 and u_core2 the latest), +0.007 to +0.065 ns
       at fast; 1.2: +0.003 to +0.019 ns at slow
   * - reset outputs
     - PASS
     - every control output known in 64 samples over 1,024 ns, core_clk
       at 10.0 ns
   * - scan shift, core
     - PASS
     - 2 chains of 3,273 flops
   * - scan shift, top
     - PASS
     - 10 chains (3,302, 972 and 8 x 3,275 flops)
   * - current density and drop at 1.25 x peak
     - PASS
     - drop over both levels 1.297% (VDD) and 0.990% (VSS), limit 2%; the
       top's own 1.267% / 0.968% against its share of 1.5% at 1.25 x (1.2%
       at the peak), worst at u_core3's supply pin; the core's 0.031% /
       0.023%; worst density 22.1% of the DC limit (a Metal1 cell supply
       pin at the top), TopMetal1 19.6%, TopMetal2 14.8% (VDD), vias at most 4.2%
   * - TopMetal2 spacing (TM2.bR)
     - PASS
     - no pair of wide shapes closer than 5 um
   * - clock-pin slew
     - PASS
     - no constraint file sets set_max_transition -clock_path, so no
       limit applies; sign-off's clocks check holds the 150 ps at typical
   * - floorplan and scan targets
     - PASS
     - core: starting utilization 52.04% (at most 52.5%), die 1,725.44 x
       1,950.48 um; top: die 4,415.20 x 4,405.42 um, sides 0.22% apart,
       keep-out 6.00% at 2.000:1, channels 40.0 um, 10 chains

Against release 1.2 (own-checks-6): flat setup +1.557 -> +0.468 ns with the
period 1.36 ns shorter and the u_msg lead 0.19 ns larger; flat hold at fast
+0.058 -> +0.091 ns (the worst was an output hold at out_data[33] in
shift); drop 1.134% / 0.863% -> 1.297% / 0.990% and density 21.3% ->
22.1%, with 100 MHz power; the plan estimated 1.288% / 0.980% and 24.2%.

The cores' clocks now arrive up to 0.167 ns after the top's registers on
average at slow, where 1.2 balanced them within 0.019 ns. The top's tree
builder balanced against the core's views; sign-off's port skew and clock
checks pass at both levels, and no flat path is bound by it (the flat
worst is the core's own u_msg read). We list it as a weakness of the 1.3
top: a chip that times the block flat at 100 MHz sees 0.17 ns of the
period between the top's and two cores' registers.
