own-checks-6: the project's own checks on the release 1.2 layouts
=================================================================

We ran every own check on the core of core-eco-signoff-1 and the top of
top-eco-signoff-1 (the ECO layouts of eco-1), at 3215232 and 0dd994a, one
check at a time while the top's run was in its later checks; every file
that they read was already written::

   make own-flat-timing OWN_DIR=build/own_checks_6
   make own-reset-outputs own-scan-shift-core own-scan-shift own-tm2 own-clock-slew own-floorplan
   make own-current-density

Flat timing now runs on both Liberty revisions, 0.1.4 of record first. All
eight checks passed, and the ECO check of eco-1 with them.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - flat timing, 0.1.4
     - PASS
     - setup +1.557 ns (func and bist, slow), +2.443 ns (shift, slow);
       hold +0.199 ns at slow, +0.087 ns at fast in func and bist and
       +0.058 ns in shift (output hold of out_data[33]); each core's mean
       register latency 0.003 to 0.019 ns after the top's (func, slow)
   * - flat timing, 0.1.3
     - PASS
     - setup +1.578 ns (func and bist, slow), +2.552 ns (shift, slow);
       hold +0.227 ns at slow, +0.110 ns at fast in every mode
   * - control outputs after reset
     - PASS
     - 64 samples over 1,024 ns, every control output known
   * - scan shift
     - PASS
     - the top's ten chains and the core's two each pass 96 bits after
       exactly their length (3,273 flops in each core chain)
   * - current density and drop
     - PASS
     - drop over both levels at 1.25 times peak 1.134% (VDD) and 0.863%
       (VSS); worst density 21.3% of the DC limit (a Metal1 cell supply
       pin), 17.1% on TopMetal1, 12.9% on TopMetal2
   * - TopMetal2 spacing
     - PASS
     - no pair of wide shapes closer than 5 um
   * - clock-pin slew
     - PASS
     - no constraint file sets a clock-path limit
   * - floorplan
     - PASS
     - as own-checks-5; ten chains, keep-out 6.0% at 2.000:1

Against 1.1 (own-checks-5, on 0.1.3), flat hold on 0.1.3 rose from +0.100
to +0.110 ns in shift, since the ECO padded the output FIFO's read
register. On 0.1.4 the flat shift hold is +0.058 ns, at an output port.
Flat timing reads the top's SDC for the whole design, so the cores'
registers count towards the mean clock arrival from which the port budgets
run (signoff/README.rst, Caveats), and the flat port figures differ from
the top's own sign-off, which judges the port budgets and reads at least
+0.104 ns on 0.1.4. We did not break the 0.058 ns down further. Drop over both levels rose by 0.007 percentage points with the
ECO's buffers and the 0.1.4 power.
