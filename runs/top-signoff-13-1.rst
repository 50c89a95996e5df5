top-signoff-13-1: the release 1.3 top at 10.0 ns on the kit's 0.1.4
====================================================================

The top of layout C in outline-13-1, with the cores of core-signoff-13-1,
built at c6dee66 and judged at 0a7c34a with the configuration of record,
which times the cells with the kit's Liberty 0.1.4, reads the kit's LEF and
times the cores by their 0.1.4 views::

   signoff run signoff/seashore_ldpc.toml --record -j 8 --out build/signoff/seashore_ldpc

It took 63 min (02:24 to 03:27). DRC with the kit's extra rules ended last,
at 3,790 s; the own checks ran beside it once the layout, parasitics and
drop were written (own-checks-13-1).

Result
------

``SIGNOFF PASS seashore_ldpc: 30 passed; not applicable: frozen, rebuilt,
faults, record``. levels passed, reading the core's run of record. All six
goals pass: period_core_clk_ns 10.0 (at most 10.0),
throughput_100mhz_16_lanes_mbps 116.0 (at least 111.7),
throughput_16_lanes_mbps 116.0 (at least 98), iteration_cycles_16_lanes
3,074 (at most 3,300), and die_area_um2 19,450,810 against both 19,500,000
and the locked 21,210,000.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (top-eco-signoff-1, 11.36 ns)
     - 1.3 (this run, 10.0 ns)
   * - setup, worst mode, slow
     - +2.860 ns (shift)
     - +2.733 ns (func: u_input_fifo.rd_up to u_input_fifo.rd_data[9])
   * - hold, worst mode, fast
     - +0.104 ns
     - +0.087 ns (shift: u_output_fifo.wr_up to its synchronizer)
   * - hold, func, fast / slow
     - not recorded
     - +0.110 / +0.330 ns
   * - power over the peak window (typical)
     - 200.7 mW
     - 230.5 mW (the cores 217.8, the top's own cells 12.7)
   * - static drop at the peak, VDD / VSS
     - 0.881% / 0.673%
     - 1.013% / 0.774% (at most 1.2%), worst at u_core3's supply pins
   * - clock latency, skew, port skew
     - 2.80 ns, 0.57 ns, 0.30 ns
     - 2.61 ns, 0.52 ns, 0.26 ns
   * - cells synthesized, placed
     - 14,007, 21,513 (with the ECO's 1,441)
     - 14,004, 21,084
   * - cells at all levels
     - 113,594
     - 112,569
   * - wirelength (sign-off)
     - 2,339,212 um
     - 2,436,103 um
   * - DRC markers, DRC time
     - 0, 72 min
     - 0, 63 min
   * - lines, branches
     - 96.4%, 93.8%
     - 96.4%, 93.8%
   * - mutants, control mutants
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The worst hold is +0.087 ns at sign-off where the flow's routed repair, on
its own extraction, left +0.105 ns; it passes, but sits under the 0.1 ns
that the repair aims at. No ECO followed, since nothing fails.

On the platform's Liberty 0.1.3 the same layout gives +2.878 ns setup and
+0.111 ns hold (``signoff run signoff/seashore_ldpc_013.toml --only timing``
with the core's 0.1.3 views, 8 timing checks passing, in
build/signoff/seashore_ldpc_013).
