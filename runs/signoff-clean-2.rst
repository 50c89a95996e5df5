signoff-clean-2: release 1.1 from a clean checkout
==================================================

We cloned 083518a into a new folder with an empty build folder and ran the
whole sign-off as the project defines it, with 14 sign-off threads::

   git clone . ../clean2 && cd ../clean2 && make signoff SIGNOFF_THREADS=14

``make signoff`` cleaned both levels, built the core to GDS, signed it off,
built the top on the core's views, signed it off, and ran every own check.
It started at 15:58 and ended at 18:14, 2 h 16 min in all: the core's build
took 2 minutes and its sign-off 56 (to 16:56), the top's build 3 and its
sign-off 70 (16:59 to 18:10), and the own checks 4. CI (b3f854a) shared the
machine for its first 19 minutes.

Result
------

::

   SIGNOFF PASS ldpc_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS seashore_ldpc: 31 passed; not applicable: frozen, rebuilt, faults
   own checks: 8 passed, 0 failed
   signoff: every level and every own check passed

Record passed at both levels, so every main figure lies within 2% of
runs/signoff.csv (core-signoff-4, top-signoff-4). The rebuilt layouts are
the same files as those of the whole runs: both final DEFs compare equal
byte for byte with the ones the runs judged. The top's DRC decks, the kit's
extra rules included, took 45 minutes (17:25 to 18:10) with no marker. The
die-area goal of release 1.1 holds: 19,450,810 um2 against 19,500,000 um2.

.. list-table::
   :header-rows: 1

   * - figure
     - core
     - top
   * - setup / hold, worst mode and corner
     - +1.578 / +0.116 ns
     - +2.834 / +0.099 ns
   * - power over the peak window (typical)
     - 47.03 mW
     - 199.6 mW, each core at 47.03 mW
   * - static drop at that power, VDD
     - 0.025%
     - 0.876%
   * - lines, branches
     - 96.9%, 94.6%
     - 96.4%, 93.8%
   * - mutants, control mutants
     - 29 of 30, 14 of 20
     - 28 of 30, 18 of 20
   * - synthesized cells, placed cells (sign-off's count)
     - 27,456, 35,253
     - 14,007, 20,072
   * - die
     - 1,725.44 x 1,950.48 um (3,365,436 um2)
     - 4,415.20 x 4,405.42 um (19,450,810 um2)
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
     - setup +1.578 ns; hold +0.227 ns at slow, +0.110 ns (func, bist) and
       +0.100 ns (shift) at fast
   * - control outputs after reset
     - 64 samples over 1,024 ns, every control output known
   * - scan shift
     - ten top chains and two core chains give back 96 bits exactly
   * - current density and drop
     - drop at 1.25 times peak 1.127% (VDD) and 0.857% (VSS) over both
       levels; worst density 21.2% of the DC limit
   * - TopMetal2 spacing
     - 219 shapes, no pair closer than 5 um
   * - clock-pin slew
     - no constraint file limits clock-path slew
   * - floorplan
     - core 52.0% at the floorplan; top near-square (0.22%), keep-out
       6.00% at 2.000:1, channels 40.0 um

Not run here: ``--release`` (release-2) and the hand-off views
(handoff-2), which followed on these layouts.
