signoff-clean-16: release 1.6 from a clean checkout
===================================================

We cloned 435017d (layout D of layout-16-1) into a new folder with an empty
build folder and ran the whole sign-off as the project defines it, with 14
sign-off threads and ``--record`` on the two whole runs::

   git clone . ../clean16b && cd ../clean16b && make signoff SIGNOFF_THREADS=14 SIGNOFF_FLAGS=--record

``make signoff`` built both levels from the RTL to GDS with the core's views
on 0.1.4 and 0.1.3, signed the core off on 0.1.4 and timed it on 0.1.3, did
the same for the top, and ran every own check. It took 1 h 42 min. The
builds and the core's whole run shared the machine for 18 minutes with a CI
run of the same design, and the top's whole run with the core's
``--release`` run below.

Result
------

::

   SIGNOFF PASS ldpc_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PARTIAL ldpc_core_013 (not signed off): 8 passed; not run: ...
   SIGNOFF PASS seashore_ldpc: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PARTIAL seashore_ldpc_013 (not signed off): 8 passed; not run: ...
   own checks: 10 passed, 0 failed
   signoff: every level and every own check passed

Both whole runs include the kit's extra DRC rules; neither found a marker
(DRC ended 38 min into the core's run and 49 min into the top's). The records were
written to runs/signoff.csv, so record is not applicable in these runs.
The 0.1.3 runs, which time only, are PARTIAL by design, with all eight
timing checks passing. The synthesized netlists and final DEFs equal those
that the head's build made (runs/release-16.sha256).

Release bars
------------

Once each whole run had written its figures, we ran ``--release`` by hand
on the same build, each with its own output folder, the core's while the
top's whole run went on::

   signoff run signoff/ldpc_core.toml --release -j 6 --out build/signoff/ldpc_core_release
   signoff run signoff/seashore_ldpc.toml --release -j 8 --out build/signoff/seashore_ldpc_release

::

   SIGNOFF PASS ldpc_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS seashore_ldpc: 31 passed; not applicable: frozen, rebuilt, faults

record passed at both (32 and 36 figures within 2% of runs/signoff.csv),
and nothing was open. These runs leave out the kit's extra DRC rules above
10,000 cells, which the whole runs had passed. The release counts the
design's own bench alone for coverage and mutants: the core kept 100% of
all mutants and 75% of the control ones, the top 90% and 90%, with the
survivors argued in tb/README.rst (the core's write_step and last_seen, the
top's min1 bit and the parser's ``!half``). They took 29 min each.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4 (signoff-clean-14)
     - 1.6 (this run)
   * - setup, core / top / flat (0.1.4, slow)
     - +0.443 / +0.556 / +0.442 ns
     - +0.745 / +2.491 / +0.752 ns
   * - hold, core / top / flat (0.1.4)
     - +0.101 / +0.105 / +0.101 ns
     - +0.127 / +0.112 / +0.112 ns
   * - setup / hold on 0.1.3, core / top / flat
     - +0.503 / +0.119, +0.750 / +0.111, +0.502 / +0.111 ns
     - +0.779 / +0.152, +2.572 / +0.114, +0.783 / +0.114 ns
   * - core clock latency / skew at slow
     - 1.604 / 0.173 ns
     - 1.598 / 0.111 ns
   * - cells synthesized, core / top
     - 28,748 / 14,037
     - 28,312 / 14,038
   * - cells placed, core / top
     - 35,966 / 21,858
     - 35,810 / 21,761
   * - power over the peak window, core / block
     - 54.96 / 232.6 mW
     - 55.33 / 235.4 mW
   * - drop at 1.25x, VDD / VSS, both levels
     - 1.309% / 0.999%
     - 1.352% / 1.021%
   * - worst current density at 1.25x
     - 22.3%
     - 31.0%
   * - scan chains (own scan shift, 96 bits each)
     - 3,316, 972, 4 x 3,299 and 4 x 3,285
     - 3,302, 1,104, 3,336, 3,336, 3,336, 3,336, 3,336, 3,336, 3,336, 3,336
   * - spares, farthest logic cell from a cluster, core / top
     - (none)
     - 166.5 / 167.5 um
   * - coverage lines / branches, core / top
     - 96.9% / 94.7%, 96.4% / 93.8%
     - 97.3% / 94.9%, 97.3% / 94.9%
   * - mutants all / control, core / top
     - 30 of 30, 14 of 20 / 27 of 30, 18 of 20
     - 100% / 75%, 90% / 90%
   * - throughput, iteration cycles
     - 116.0 Mb/s, 3,074
     - 116.0 Mb/s, 3,074

Not run here: the hand-off (``make handoff``), and the kit's density rules,
which the configurations do not ask for since the block carries no metal
fill. The three project targets that 1.6 misses (core-clock-skew,
hold-padding-top, route-overflow-top) stand in signoff/pending.
