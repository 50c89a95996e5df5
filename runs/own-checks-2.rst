own-checks-2: the project's own checks on the first whole runs
==============================================================

We ran every own check on the outputs of the whole sign-off runs, the top of
top-signoff-1 (commit a61f66a, core views of a3a7e7e) with the core netlist
and parasitics of core-route-1's whole run (b64195e)::

   make -k own-checks SIGNOFF_CORE_RUN=build/signoff_core_full \
     SIGNOFF_TOP_RUN=build/signoff_top_full OWN_DIR=build/own_checks

The two core layouts differ only in the 5 um gaps between the SRAMs, which
moved no port.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - flat timing
     - FAIL
     - setup +1.744 ns (func and bist, slow), +2.420 ns (shift, slow); hold
       +0.045 ns (func and bist, fast), -0.129 ns (shift, slow), -0.006 ns
       (shift, fast); core registers within 0.08 to 0.15 ns of the top's mean
       latency
   * - control outputs after reset
     - PASS
     - 64 samples over 1,024 ns, every control output known
   * - scan shift
     - FAIL
     - chains 0 and 4 to 9 pass 96 bits; chains 1, 2 and 3 give an unknown
       bit at the chain length
   * - current density and drop
     - FAIL
     - every judged segment and via under 5% of the DC limit; drop 0.133%
       (VDD) and 0.137% (VSS) over both levels at 1.25 times the workload;
       49,694 Metal1 rail segments not matched to a wire
   * - TopMetal2 spacing
     - PASS
     - 228 shapes, no pair closer than 5 um
   * - clock-pin slew
     - PASS
     - no constraint file limits clock-path slew
   * - floorplan, chains, channels
     - PASS
     - both levels

The shift hold miss is at the scan head flops, whose data comes from the
scan_in ports::

   scan_head_7/SCD (sg13g2_sdfrbpq_1)      2.69    2.56   -0.13 (VIOLATED)

Sign-off's own run of the top passes shift hold (+0.080 ns), because there
the port budget counts from the mean arrival of the top's registers. Flat,
the cores' registers, which sit 0.08 to 0.15 ns earlier, pull the mean down
and the input arrives earlier. A hold buffer of about 0.2 ns on each scan_in
would cover both views; it is not made yet.

The scan shift failures and the unmatched rail segments are not diagnosed.
