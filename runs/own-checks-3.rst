own-checks-3: the project's own checks on the whole-run layouts
===============================================================

We ran every own check on the core of core-signoff-2 and the top of
top-signoff-2 (layout of dee1e87)::

   make -k own-checks OWN_DIR=build/own_checks/s3

Flat timing, the reset outputs, both scan shifts, TopMetal2 spacing, clock
slew and the floorplan checks first ran on the same top layout through the
slack run ``build/signoff/top_check``, before the whole run had finished;
the whole run read the same DEF. Current density read the whole runs' IR
reports.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - flat timing
     - PASS
     - setup +1.635 ns (func and bist, slow), +2.670 ns (shift, slow); hold
       +0.038 ns at slow and +0.007 ns at fast in every mode; each core's
       mean register latency 0.005 to 0.106 ns from the top's (func), and
       -0.007 to +0.071 ns (shift)
   * - control outputs after reset
     - PASS
     - 64 samples over 1,024 ns, every control output known
   * - scan shift
     - PASS
     - all ten top chains (3,302, 972 and 8 x 3,275 flops) and both core
       chains (3,273) give back 96 bits exactly
   * - current density and drop
     - PASS
     - every row of the reports judged; worst 18.9% of the DC limit (Metal1,
       a cell supply pin at the top), TopMetal1 17.3%, TopMetal2 8.5%, vias
       at most 3.9%; drop at 1.25 times the workload 0.937% (VDD) and
       0.682% (VSS) over both levels, of which the top's own is 0.903% and
       0.662%
   * - TopMetal2 spacing
     - PASS
     - 228 shapes, no pair closer than 5 um
   * - clock-pin slew
     - PASS
     - no constraint file limits clock-path slew
   * - floorplan, chains, channels, keep-out
     - PASS
     - both levels; channels 40.0 um, keep-out 6.0% of the die

The top's drop is larger than in own-checks-2 (0.110%) because the sign-off
run now adds each core's power from core-signoff-2 (46.7 mW) at its
instance. The flat hold at the fast corner has only 7 ps to spare, at the D
pins of the staging frame records (``u_staging.g_record[0].value[10]``,
core_clk, behind their clock gate); sign-off's run of the top alone gives
+0.051 ns as its worst hold at the same corner. We read the path with a
scratch copy of the script that always prints the worst three endpoints of
each group; the committed script prints them only on a miss.
