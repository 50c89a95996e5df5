signoff-clean-14: release 1.4 from a clean checkout
===================================================

We cloned 5c3b3d9 into a new folder with an empty build folder and ran the
whole sign-off as the project defines it, with 14 sign-off threads and the
release bars on the two whole runs::

   git clone . ../clean14 && cd ../clean14 && make signoff SIGNOFF_THREADS=14 SIGNOFF_FLAGS=--release

``make signoff`` cleaned both levels, the ECO folders and the patched copy;
built release 1.3 at both levels from the RTL to GDS with the core's views
on 0.1.4 and 0.1.3; checked 1.3's synthesized netlists and final DEFs
against runs/release-13.sha256; built the patched copy and synthesized it;
ran the core's ECO and wrote its views on both revisions; ran the top's
ECO; checked the [frozen] except lists; signed the core's ECO off on 0.1.4
and timed it on 0.1.3, did the same for the top, and ran every own check.
It started at 10:26 and ended at 11:48, 1 h 22 min in all: the builds took
9 minutes (to 10:35), the core's sign-off 32 (to 11:07) and its 0.1.3
timing 2, the top's sign-off 33 (11:10 to 11:43) and its 0.1.3 timing 2,
and the own checks 3.

Result
------

::

   build/ldpc_core/synth/ldpc_core.v: OK
   build/ldpc_core/ldpc_core_final.def: OK
   build/seashore_ldpc/synth/seashore_ldpc.v: OK
   build/seashore_ldpc/seashore_ldpc_final.def: OK
   signoff/ldpc_core_eco.toml: except list matches (41 added, 1383 removed)
   signoff/seashore_ldpc_eco.toml: except list matches (16 added, 150 removed)
   SIGNOFF PASS ldpc_core_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PARTIAL ldpc_core_eco_013 (not signed off): 8 passed; not run: ...
   SIGNOFF PASS seashore_ldpc_eco: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PARTIAL seashore_ldpc_eco_013 (not signed off): 8 passed; not run: ...
   own checks: 8 passed, 0 failed
   signoff: every level and every own check passed

Release 1.3 came out byte for byte as signoff-clean-13 built it, and both
ECO layouts came out byte for byte as the layouts of record in eco-14-1
(core DEF f5f37af0..., top DEF f67fd050...). Both whole runs ran under
``--release``, so nothing was open; record passed at both levels (28 and
32 figures within 2% of runs/signoff.csv). The frozen check passed at both
levels with the except lists of the configurations: the ECO moved and
resized no 1.3 cell. The --release runs leave out the kit's extra DRC rules
over 10,000 cells; the rules they ran found no marker. The extra rules
passed on the same core layout in core-signoff-14-1 and were not run on the
1.4 top. The 0.1.3 runs, which time only, are PARTIAL by design, with all
eight timing checks passing.

The bench of both configurations is the locked testbench with the offset
run as an extra bench, on the patched copy; a release counts the locked
bench alone for coverage and mutants, and both bars pass on it.

Before and after
----------------

Release 1.3 is signoff-clean-13; release 1.4 is this run. Figures are
sign-off's unless marked; the ECO's own figures come from eco-14-1, whose
layouts this run rebuilt.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3
     - 1.4
   * - setup, core / top (0.1.4, slow)
     - +0.469 / +2.733 ns
     - +0.443 / +0.556 ns
   * - hold, core / top (0.1.4, fast)
     - +0.101 / +0.087 ns
     - +0.101 / +0.105 ns
   * - setup / hold on 0.1.3, core
     - +0.497 / +0.117 ns
     - +0.503 / +0.119 ns
   * - setup / hold on 0.1.3, top
     - +2.878 / +0.111 ns
     - +0.750 / +0.111 ns
   * - flat setup / hold, 0.1.4 (own check)
     - +0.468 / +0.091 ns
     - +0.442 / +0.101 ns
   * - flat setup / hold, 0.1.3 (own check)
     - +0.497 / +0.111 ns
     - +0.502 / +0.111 ns
   * - cells added / removed / resized or moved, core (frozen)
     - (no ECO)
     - 2,357 / 1,383 / 0
   * - cells added / removed / resized or moved, top (frozen)
     - (no ECO)
     - 924 / 150 / 0
   * - nets rerouted (frozen), core / top
     - (no ECO)
     - 4,795 / 1,792
   * - nets the ECO rewired / untouched nets the router moved, core
     - (no ECO)
     - 3,005 / 410, 29 of them clock nets (eco-14-1)
   * - nets the ECO rewired / untouched nets the router moved, top
     - (no ECO)
     - 1,352 / 292, 27 of them clock nets (eco-14-1)
   * - bound on the moved nets' timing: register clock arrival change
       (ECO check, 40 ps allowed), core / top
     - (no ECO)
     - -1.6 to +37.3 ps / 0.0 to +31.0 ps; setup and hold met at sign-off
   * - clock leaves: new buf_4 or inv_4 leaves / existing leaves given new
       flops, core / top
     - (no ECO)
     - 7 / 0, 2 / 7
   * - core clock skew, latency at slow
     - 0.110 ns, 1.600 ns
     - 0.173 ns, 1.604 ns
   * - cores' register latency after the top's, at slow (own check)
     - 0.028 to 0.167 ns
     - 0.023 to 0.161 ns
   * - scan chains, core
     - 2 x 3,273
     - 3,297 and 3,283
   * - scan chains, top (with the cores' chains)
     - 3,302, 972, 8 x 3,275
     - 3,316, 972, 4 x 3,299 and 4 x 3,285
   * - hold buffers in the final layout, core / top
     - 2,274 / 2,304
     - 2,278 / 2,310
   * - cells synthesized, core / top
     - 27,333 / 14,004
     - 28,748 / 14,037 (patched copy)
   * - cells placed, core / top
     - 34,992 / 21,084
     - 35,966 / 21,858
   * - power over the peak window, core / block (typical)
     - 54.45 / 230.5 mW
     - 54.96 / 232.6 mW
   * - drop at the window's power, top with the cores, VDD / VSS
     - 1.013% / 0.774%
     - 1.023% / 0.781%
   * - drop at 1.25x over both levels, VDD / VSS (own check)
     - 1.297% / 0.990%
     - 1.309% / 0.999%
   * - worst current density at 1.25x (own check)
     - 22.1%
     - 22.3% (Metal1, top); TopMetal1 19.8%, TopMetal2 15.0%, vias 4.2%
   * - throughput at 100 MHz, reset offset
     - 116.0 Mb/s
     - 116.0 Mb/s
   * - iteration cycles (workload / adversarial)
     - 3,074 / 3,236
     - 3,074 / 3,236
   * - coverage, lines / branches, core / top
     - 96.9% / 94.6%, 96.4% / 93.8%
     - 96.9% / 94.7%, 96.4% / 93.8%
   * - mutants, all / control, core / top
     - 29 of 30 / 14 of 20, 28 of 30 / 18 of 20
     - 30 of 30 / 14 of 20, 27 of 30 / 18 of 20
   * - wirelength, core / top
     - 2,135,747 / 2,436,103 um
     - 2,222,334 / 2,541,623 um
   * - DRC time under ``--release``, core / top
     - 36 / 34 min
     - 32 / 33 min

The top's setup fell on the cones that the ECO copied from synthesis
without reusing old logic (the parser's BAD_CONFIG and the job word's bits
7 and 8 into the four cores' load channels), which the ECO's own repair
closed to +0.556 ns; 1.3's worst top path keeps its +2.7 ns. The core's
worst path is still 1.3's u_msg read. Hold at the top reads +0.105 ns where
1.3 read +0.087 ns (a FIFO flag into its synchronizer, in shift); the ECO
held that path's cells and nets, and we did not trace the change further.
