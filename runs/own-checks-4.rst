own-checks-4: the project's own checks on the closure layouts
=============================================================

We ran every own check on the core of core-signoff-3 and the top of
top-signoff-3 (hold repaired after routing, 30 um rings, wide fill; layout
of e82e76f)::

   make -k own-checks OWN_DIR=build/own_checks_4 SIGNOFF_CORE_RUN=build/signoff/ldpc_core_peak \
     SIGNOFF_TOP_RUN=build/signoff/seashore_ldpc

The top's run was still in its DRC decks; every file that these checks read
(final netlist and DEF, parasitics, current and voltage reports) was already
written. Both runs read power over the peak window, so current density and
drop are at 1.25 times peak power. The current-density check now fails where
a supply net of the layout has no report, and names the pin of the worst
drop; the flat-timing script now prints the worst endpoint of each group
also when it passes. Both changes came before this run.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - flat timing
     - PASS
     - setup +1.635 ns (func and bist, slow), +2.687 ns (shift, slow); hold
       +0.108 ns at slow and +0.050 ns at fast in every mode; each core's
       mean register latency 0.052 to 0.119 ns after the top's (func, slow)
   * - control outputs after reset
     - PASS
     - 64 samples over 1,024 ns, every control output known
   * - scan shift
     - PASS
     - all ten top chains (3,302, 972 and 8 x 3,275 flops) and both core
       chains (3,273) give back 96 bits exactly
   * - current density and drop
     - PASS
     - worst 20.0% of the DC limit (Metal1, a cell supply pin at the top),
       TopMetal1 19.1%, TopMetal2 10.6%, vias at most 4.0%; drop at 1.25
       times peak 1.011% (VDD) and 0.766% (VSS) over both levels, of which
       the top's own is 0.977% and 0.746%, worst at u_core3's supply pins
       near (2,650, 1,128) um
   * - TopMetal2 spacing
     - PASS
     - 228 shapes, no pair closer than 5 um
   * - clock-pin slew
     - PASS
     - no constraint file limits clock-path slew
   * - floorplan, chains, channels, keep-out
     - PASS
     - both levels; channels 40.0 um, keep-out 6.0% of the die, nothing
       below TopMetal2 inside it

Against own-checks-3 (40 um rings, hold repaired before routing only):

.. list-table::
   :header-rows: 1

   * - figure
     - own-checks-3
     - own-checks-4
   * - flat hold, fast
     - +0.007 ns (staging frame records)
     - +0.050 ns (a core's SRAM mask input)
   * - drop at 1.25x, VDD / VSS
     - 0.937% / 0.682%
     - 1.011% / 0.766%
   * - worst current density
     - 18.9%
     - 20.0%

The drop rose with the narrower ring (30 um for 40 um, top-ring-1); the
window moved the top's own drop at the workload by less than 0.01 point
(0.78% in top-ring-1 over the whole run, 0.782% now). The flat hold at fast is now set inside a core, at
``u_core0/u_ctrl.u_macro/A_BM[0]`` (+0.05 ns); the top's own endpoints
start at the output port out_data[47] (+0.07 ns). The core's own run reads
+0.065 ns at its SRAM inputs; the flat view, with the top's clock tree ahead
of the core's, costs it 15 ps. The core was repaired before routing only,
with the margin of 0.1 ns, and has not had the routed-layout repair that
the top now has.
