core-signoff-13-1: the release 1.3 core at 10.0 ns on the kit's 0.1.4
======================================================================

The core of layout C in outline-13-1 (its core is B's), built at f47dc1a and
judged at a17d5c1 with the configuration of record, which times the cells
with the kit's Liberty 0.1.4 and reads the kit's LEF::

   signoff run signoff/ldpc_core.toml --record -j 8 --out build/signoff/ldpc_core

It took 61 min (01:24 to 02:24), with CI, the top's layouts and short
timing runs on the machine part of the time. DRC, with the kit's extra
rules, ended last at 60 min.

Result
------

``SIGNOFF PASS ldpc_core: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``. 1.3 has no [frozen] table, since its layout is new;
record is not applicable because this run wrote the figures to
runs/signoff.csv. Both goals pass: period_core_clk_ns 10.0 (at most 10.0)
and die_area_um2 3,365,436 (at most 3,367,000).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (core-eco-signoff-1, 11.36 ns)
     - 1.3 (this run, 10.0 ns)
   * - setup, worst mode, slow
     - +1.557 ns (u_msg read)
     - +0.469 ns (u_msg A_DOUT[51] to u_msg.rdata[51])
   * - hold, worst mode, fast
     - +0.095 ns (u_post_hi A_DIN[3])
     - +0.101 ns (u_post_hi A_DIN[15])
   * - hold at slow
     - +0.198 ns
     - +0.209 ns
   * - reset recovery, slow
     - not recorded
     - +1.560 ns
   * - power over the peak window (typical)
     - 47.29 mW
     - 54.45 mW (macros 27.55, clock 6.45)
   * - static drop, VDD / VSS
     - 0.026% / 0.017%
     - 0.025% / 0.018%
   * - clock latency, skew, port skew
     - 1.55 ns, 0.20 ns, 0.103 ns
     - 1.60 ns, 0.11 ns, 0.063 ns
   * - cells synthesized, placed
     - 27,456, 35,253
     - 27,333, 34,992
   * - wirelength (sign-off)
     - 2,118,113 um
     - 2,135,747 um
   * - DRC markers, LVS
     - 0, clean
     - 0, clean (152,312 instances, 35,245 nets, 96 ports)
   * - lines, branches
     - 96.9%, 94.6%
     - 96.9%, 94.6%
   * - mutants, control mutants
     - 29 of 30, 14 of 20
     - 29 of 30, 14 of 20
   * - bench (RTL and gate-level) at the design's period
     - 102.4 Mb/s at 11.36 ns
     - 116.0 Mb/s at 10.0 ns

The power is the 1.2 figure's 47.29 mW scaled by about 1.15: the dynamic
part grows with the clock, and the peak window is the workload's at
10.0 ns. The plan estimated 53.72 mW. The bench runs, gate-level runs
included, ran at 10.0 ns, the design description's period.

On the platform's Liberty 0.1.3 the same layout gives +0.497 ns setup and
+0.117 ns hold (``signoff run signoff/ldpc_core_013.toml --only timing``,
8 timing checks passing, in build/signoff/ldpc_core_013).

The worst hold sits at u_post_hi's data inputs, whose clock came 0.766 ns
ahead of the registers at the tree step against 0.9 ns planned
(outline-13-1); the routed hold repair holds it at 0.1 ns by the flow's
extraction, and sign-off reads +0.101 ns.
