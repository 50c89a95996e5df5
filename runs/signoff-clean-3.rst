signoff-clean-3: release 1.2 from a clean checkout
==================================================

We cloned 1579aed into a new folder with an empty build folder and ran the
whole sign-off as the project defines it, with 14 sign-off threads and the
release bars on the two whole runs::

   git clone . ../clean3 && cd ../clean3 && make signoff SIGNOFF_THREADS=14 SIGNOFF_FLAGS=--release

``make signoff`` cleaned both levels and the ECO folders, built the core and
the top of 1.1 to GDS, applied and checked the core's ECO and wrote its
views on both revisions, signed the core off on 0.1.4 and timed it on
0.1.3, then applied and checked the top's ECO and did the same for the top,
and ran every own check. It started at 22:30 and ended at 00:01, 1 h 31
min in all: the 1.1 builds took 5 minutes (to 22:35), the core's ECO and
views 1, its sign-off 40 (to 23:16) and its 0.1.3 timing 3, the top's ECO 1,
its sign-off 34 (23:20 to 23:54) and its 0.1.3 timing 2, and the own checks
5. CI (46fed3b) shared the machine for 22 minutes.

Result
------

::

   eco: 0 cells added                      (core)
   ECO CHECK PASS
   SIGNOFF PASS ldpc_core_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PARTIAL ldpc_core_eco_013 (not signed off): 8 passed; not run: ...
   eco: 1441 cells added                   (top)
   ECO CHECK PASS
   SIGNOFF PASS seashore_ldpc_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PARTIAL seashore_ldpc_eco_013 (not signed off): 8 passed; not run: ...
   own checks: 8 passed, 0 failed
   signoff: every level and every own check passed

Both whole runs ran under ``--release`` (report.json: release true), so
nothing was open, and record passed at both levels (28 and 31 figures
within 2% of runs/signoff.csv, written by core-eco-signoff-1 and
top-eco-signoff-1). The --release runs leave out the kit's extra DRC rules
over 10,000 cells; the 590 rules they ran found no marker, and the whole
runs had run the extra rules on the same layouts with no marker. The
0.1.3 runs, which time only, are PARTIAL by design, with all eight timing
checks passing.

The rebuilt layouts are the same files as those judged before. The 1.1
final DEFs equal those of signoff-clean-2 byte for byte, so no 1.1 stage
changed (R12-1), and both ECO final DEFs and all six views of the core
(0.1.4 and 0.1.3, three corners each) equal those of eco-1, which
core-eco-signoff-1 and top-eco-signoff-1 judged. The GDS files differ only
by their write time.

.. list-table::
   :header-rows: 1

   * - figure
     - core
     - top
   * - setup / hold on 0.1.4, worst mode and corner
     - +1.557 / +0.095 ns
     - +2.860 / +0.104 ns
   * - setup / hold on 0.1.3
     - +1.578 / +0.116 ns
     - +2.831 / +0.110 ns
   * - frozen against 1.1 (6 items each)
     - pass; nothing added, moved, resized or rerouted
     - pass; 1,440 added, 0 moved or resized, 3,016 nets rerouted
   * - power over the peak window (typical, 0.1.4)
     - 47.29 mW
     - 200.7 mW, each core at 47.29 mW
   * - static drop at that power, VDD
     - 0.026%
     - 0.881%
   * - lines, branches
     - 96.9%, 94.6%
     - 96.4%, 93.8%
   * - mutants, control mutants
     - 29 of 30, 14 of 20
     - 28 of 30, 18 of 20
   * - synthesized cells, placed cells
     - 27,456, 35,253
     - 14,007, 21,513
   * - die
     - 3,365,436 um2
     - 19,450,810 um2 (goal 19,500,000)
   * - DRC markers (without the extra rules), LVS
     - 0, pass
     - 0, pass

Own checks, on the netlists, parasitics and current reports of the two
whole runs, the same figures as own-checks-6:

.. list-table::
   :header-rows: 1

   * - check
     - figures
   * - ECO check, core / top
     - hold +0.108 / +0.101 ns, setup +1.537 / +2.277 ns after routing;
       clock arrivals moved 0 / -0.75 to +5.62 ps
   * - flat timing, 0.1.4
     - setup +1.557 ns; hold +0.199 ns at slow, +0.087 ns (func, bist) and
       +0.058 ns (shift) at fast
   * - flat timing, 0.1.3
     - setup +1.578 ns; hold +0.227 ns at slow, +0.110 ns at fast
   * - control outputs after reset, scan shift
     - every control output known; ten top and two core chains give back
       96 bits exactly
   * - current density and drop
     - drop at 1.25 times peak 1.134% (VDD) and 0.863% (VSS) over both
       levels; worst density 21.3% of the DC limit
   * - TopMetal2 spacing, clock-pin slew, floorplan
     - pass, as own-checks-6

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 on 0.1.3
     - 1.1 on 0.1.4
     - 1.2 on 0.1.4
     - 1.2 on 0.1.3
   * - core setup / hold
     - +1.578 / +0.116 ns
     - +1.557 / +0.095 ns
     - +1.557 / +0.095 ns
     - +1.578 / +0.116 ns
   * - top setup / hold
     - +2.834 / +0.099 ns
     - +2.863 / -0.039 ns
     - +2.860 / +0.104 ns
     - +2.831 / +0.110 ns
   * - flat setup / hold
     - +1.578 / +0.100 ns
     - +1.557 / -0.038 ns
     - +1.557 / +0.058 ns
     - +1.578 / +0.110 ns
   * - cells added, nets rerouted (top; core none)
     - start
     - start
     - 1,440 and a diode, 3,016
     - the same layout
   * - power over the peak window
     - 199.6 mW
     - 200.7 mW (sum)
     - 200.7 mW
     - 199.6 mW (sum)
   * - drop at 1.25x, VDD / VSS, both levels
     - 1.127% / 0.857%
     - not run
     - 1.134% / 0.863%
     - not run
   * - worst current density at 1.25x
     - 21.2%
     - not run
     - 21.3%
     - not run
   * - from
     - signoff-clean-2
     - liberty-0.1.4-1
     - this run
     - eco-013-1, own-checks-6

The "sum" entries add a power run of the top's own cells on that revision
(``signoff run ... --only power,ir`` on the 1.1 top with the 0.1.4
configuration: 11.58 mW; on the 1.2 top with the 0.1.3 configuration:
11.48 mW) to four times the core's power on the same revision (47.29 and
47.03 mW; the core's layout is the same in both releases). In such a run
the cores' power enters only through their own runs, so its drop is not
the block's, and drop and density were not run for these two cases. The
ECO's buffers add about 4 uW; the rest of the 1.1 mW difference between the
revisions comes from their power tables and capacitance ranges, which were
not compared.

Not run here: the hand-off views, which ran in the same checkout afterwards
(handoff-3).
