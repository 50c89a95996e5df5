core-signoff-14-1: the release 1.4 core ECO on the kit's 0.1.4
===============================================================

The core's ECO layout of eco-14-1 (built at 2144281, rebuilt byte for byte
at b5f6e71), judged with the ECO configuration of record, which times the
cells with the kit's Liberty 0.1.4, reads the kit's LEF, runs the locked
bench and the offset run on the patched copy, and compares the layout with
1.3's final DEF::

   signoff run signoff/ldpc_core_eco.toml --record -j 7 --out build/signoff/ldpc_core_eco

It took 70 min (07:16 to 08:27), with the top's ECO runs, CI and the
proofs on the machine. DRC, with the kit's extra rules, ended last.

A first whole run of an earlier layout (07:03, stopped after 15 min) failed
electrical on fanout: clkbuf_7_14__f_core_clk/X drove 9 loads, 8 allowed,
at every mode and corner, because two new leaf buffers had joined one
parent. The ECO now picks a parent with fewer than 8 loads (eco-14-1, core
trial 5). Up to that point every other check it had reached passed.

Result
------

``SIGNOFF PASS ldpc_core_eco: 30 passed; not applicable: rebuilt, levels,
faults, record``. Record is not applicable because this run wrote the
figures to runs/signoff.csv. Both goals pass: period_core_clk_ns 10.0 (at
most 10.0) and die_area_um2 3,365,436 (at most 3,367,000).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 (core-signoff-13-1)
     - 1.4 (this run)
   * - setup, worst mode, slow
     - +0.469 ns (u_msg read)
     - +0.443 ns
   * - hold, worst mode, fast
     - +0.101 ns
     - +0.101 ns
   * - hold at slow
     - +0.209 ns
     - +0.210 ns
   * - frozen
     - (no table)
     - pass: clock_tree with 41 added cells excepted (34 flops, 7 leaf
       buffers), placement with 1,383 removed cells excepted; pins, pin
       order and outline unchanged; cells_added 2,357, cells_removed 1,383,
       cells_resized 0, cells_moved 0, nets_rerouted 4,795
   * - equiv (final netlist against the patched synthesis)
     - pass
     - pass
   * - cells synthesized / placed
     - 27,333 / 34,992
     - 28,748 (patched synthesis) / 35,966
   * - cell area, utilization
     - 681,897 um2
     - 691,666 um2, 54.5%
   * - wire length
     - 2,135,747 um
     - 2,222,334 um
   * - power over the peak window (typical)
     - 54.45 mW
     - 54.96 mW
   * - drop at the window's power, VDD / VSS
     - 0.025% / 0.018%
     - 0.025% / 0.018%
   * - clock latency at slow, skew
     - 1.600 ns, 0.110 ns
     - 1.604 ns, 0.173 ns
   * - coverage, lines / branches
     - 96.9% / 94.6%
     - 96.9% / 94.7%
   * - mutants, all / control
     - 29 of 30 / 14 of 20
     - 30 of 30 / 14 of 20
   * - DRC markers (with the extra rules)
     - 0
     - 0

The bench of this configuration is the locked bench (7 runs) with the
offset run (4 runs) as an extra bench, on the patched copy; the workload
gives 116.0 Mb/s and 3,074 cycles an iteration, as in 1.3, since it runs at
the reset offset. The 0.1.3 configuration passed its 8 timing checks in
``signoff run signoff/ldpc_core_eco_013.toml --only timing`` (out
build/signoff/ldpc_core_eco_013): setup +0.503 ns, hold +0.119 ns (1.3:
+0.497 and +0.117 ns).

The tree's skew grew from 0.110 to 0.173 ns. The seven new leaves sit one
buf_4 below a parent of the lane band, and the rewired nets there load its
clock wires (eco-14-1): the lane band's registers are clocked up to 37 ps
later than before, while the rest of the core is not. Sign-off's clock
checks pass, and hold stays at +0.101 ns.
