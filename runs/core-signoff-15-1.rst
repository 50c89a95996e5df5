core-signoff-15-1: the 1.5 core, whole run of record
====================================================

The 1.5 core (layout C4 of layout-15-1, built at b821620; the clean checkout
of 2736346 rebuilt its final DEF byte for byte, runs/release-15.sha256),
judged in one whole run with ``--record`` on the kit's Liberty 0.1.4, the
kit's extra DRC rules included::

   signoff run signoff/ldpc_core.toml --record -j 8 --out build/signoff/ldpc_core_whole15

From 15:21 to 16:21 (60 min), with the top's layout trials beside it for
part of the time. SIGNOFF PASS ldpc_core: 29 checks passed; not applicable:
frozen (nothing frozen), rebuilt, levels, faults and record (figures written
to runs/signoff.csv). DRC ran 862 rules with no marker and ended last, 3,585
s into the run; the largest process peaked at 8.5 GB.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4 (core-signoff-14-1)
     - 1.5 (this run)
   * - setup / hold, worst mode
     - +0.443 / +0.101 ns
     - +0.865 / +0.146 ns
   * - synthesized / placed cells
     - 28,748 (patched) / 35,966
     - 28,748 / 35,521, of which 660 spare cells
   * - cell area, utilization
     - 691,666 um2, 54.5%
     - 689,222 um2, 54.4%
   * - hold padding, cells / um2
     - 2,278 / 17,774
     - 988 / 7,542 (hold-15-2)
   * - clock latency at slow, skew (sign-off's figures)
     - 1.604 ns, 0.173 ns
     - 1.940 ns, 0.159 ns
   * - power over the peak window
     - 54.96 mW
     - 55.01 mW
   * - drop at the window's power
     - 0.025%
     - 0.034%
   * - coverage, lines / branches (with the offset run)
     - 96.9% / 94.7%
     - 96.9% / 94.7%
   * - mutants, all / control
     - 30 of 30 / 14 of 20
     - 100% / 70%
   * - throughput, iteration cycles
     - 116.0 Mb/s, 3,074
     - 116.0 Mb/s, 3,074

Setup gains 0.42 ns, since the layout is no longer an ECO with copied
cones, and hold keeps +0.146 ns with less than half the padding. The skew
figure misses the release's target of 0.110 ns (1.3's): at the tree
builder's bound of 0.25 ns it read 0.150 ns (a quick run on layout C2), and
at 0.08 ns it reads 0.159 ns. The clock check's port skew items name the
spare flops as the earliest registers (spare_27_sdfrbpq_1_0 at 1.842 ns
against a mean of 1.94 ns at slow): they sit on leaves of their own beside
the clusters, away from the logic that the tree balances. This is listed in
signoff/pending (core-clock-skew).
