signoff-clean-1: make signoff from a clean checkout
===================================================

We cloned 78327ac into a new folder with an empty build folder and ran the
whole sign-off as the project defines it::

   git clone . ../clean && cd ../clean && make signoff

``make signoff`` cleaned both levels, built the core to GDS, signed it off,
built the top on the core's views, signed it off, and ran every own check.
It started at 08:54 and ended at 11:15, 2 h 21 min in all: the core's
build took 3 minutes and its sign-off 56 (to 09:53), the top's build 3 and
its sign-off 75 (09:56 to 11:11), and the own checks 4. The two
``--release`` runs of release-1 and, for its first minutes, a CI check
shared the machine.

Result
------

::

   SIGNOFF PASS ldpc_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS seashore_ldpc: 31 passed; not applicable: frozen, rebuilt, faults
   own checks: 8 passed, 0 failed
   signoff: every level and every own check passed

Record passed at both levels, so every main figure lies within 2% of
runs/signoff.csv (core-signoff-3, top-signoff-3). The rebuilt layouts are
the same files as those of the whole runs: both final DEFs compare equal
byte for byte with the ones the runs judged. The DRC decks of the top, the
kit's extra rules included, took 49 minutes (10:22 to 11:11).

.. list-table::
   :header-rows: 1

   * - figure
     - core
     - top
   * - setup / hold, worst mode and corner
     - +1.657 / +0.065 ns
     - +3.043 / +0.098 ns
   * - power over the peak window (typical)
     - 47.00 mW
     - 199.4 mW, each core at 47.00 mW
   * - static drop at that power, VDD
     - 0.027%
     - 0.786%
   * - lines, branches
     - 96.9%, 94.6%
     - 96.4%, 93.8%
   * - mutants, control mutants
     - 29 of 30, 14 of 20
     - 28 of 30, 18 of 20
   * - synthesized cells, placed cells
     - 27,456, 33,646
     - 14,056, 19,969 instances other than fill
   * - die
     - 1,640.00 x 2,052.54 um (3,366,166 um2)
     - 4,604.32 x 4,605.76 um (21,206,393 um2)
   * - DRC markers, LVS
     - 0, pass
     - 0, pass

Own checks, on the netlists, parasitics and current reports of these two
runs:

.. list-table::
   :header-rows: 1

   * - check
     - figures
   * - flat timing
     - setup +1.635 ns (func, bist, slow), +2.687 ns (shift, slow); hold
       +0.108 ns at slow and +0.050 ns at fast in every mode; each core's
       mean register latency 0.052 to 0.119 ns after the top's
   * - control outputs after reset
     - 64 samples over 1,024 ns, every control output known
   * - scan shift
     - ten top chains (3,302, 972 and 8 x 3,275 flops) and both core chains
       (3,273) give back 96 bits exactly
   * - current density and drop at 1.25 times peak
     - worst 20.1% of the DC limit (Metal1, a cell supply pin at the top),
       TopMetal1 19.2%, TopMetal2 10.6%, vias at most 4.1%; drop 1.017%
       (VDD) and 0.770% (VSS) over both levels, worst at u_core3's supply
       pins
   * - TopMetal2 spacing
     - 228 shapes, no pair closer than 5 um
   * - clock-pin slew
     - no constraint file limits clock-path slew
   * - floorplan, chains, channels, keep-out
     - both levels; channels 40.0 um, keep-out 6.0% of the die, nothing
       below TopMetal2 inside it

The drop is a little above own-checks-4 (1.011%) because this top run
counted each core at its window power of 47.00 mW, where top-signoff-3 had
taken 46.72 mW. ``make handoff`` then built every view from the same
checkout (handoff-1 gives the figures of the views).
