top-signoff-14-1: the release 1.4 top ECO on the kit's 0.1.4
=============================================================

The top's ECO layout of record (eco-14-1, top trial 6, with start cells
held through routing as at 1e17b34), judged with the ECO configuration of
record, which times the cells with the kit's Liberty 0.1.4, the cores by the
ECO core's 0.1.4 views and their power by core-signoff-14-1.

The top was not judged in one whole run. Three events split it:

1. The first whole run (09:17, on top trial 5's layout) stopped when its
   own slack run, beside it, found setup -0.064 ns; that led to trial 6.
2. The second (09:29, on trial 6's layout) ran every check but DRC, with
   DRC in a run of its own beside it. A make call of ours then rebuilt the
   core's ECO and views under it, unchanged in content but missing for four
   minutes and rewritten in new bytes: slack, parasitics, clocks,
   electrical, sdc, constrained, exceptions, corners, frozen, power and ir
   could not read the core's views and ended in error, lvs and levels found
   no run that had judged the core's new GDS, and goals lacked figures.
   Sixteen checks passed: lock, design, size, structure, bench, equiv,
   antenna, grid, placement, crossings, gatesim, macros, coverage, routing,
   rtl and mutants. Frozen, run again, then failed: six start cells had
   moved by 0.48 to 2.4 um in the routed repair's legalization, which the
   ECO now prevents (1e17b34). The DRC run with the kit's extra rules, at
   44 GB, was stopped, since it could not run beside the clean run.
3. On the layout of record, with the core's GDS restored to the bytes that
   core-signoff-14-1 judged (the rebuild differed only in the GDS's time
   stamps), two runs with ``--record`` judged the rest::

      signoff run signoff/seashore_ldpc_eco.toml --record -j 14 --out build/signoff/seashore_ldpc_eco_rest \
        --only slack,parasitics,clocks,electrical,sdc,constrained,exceptions,corners,frozen,power,ir,goals,equiv,routing,placement,antenna
      signoff run signoff/seashore_ldpc_eco.toml --record -j 14 --out build/signoff/seashore_ldpc_eco_rest2 \
        --only bench,power,ir,levels,goals

   Every check passed in them but goals, which each run missed figures
   for (the first has no bench, the second no slack); the goals pass where
   both are measured, in the clean run.

The whole run of the 1.4 top is therefore that of signoff-clean-14, under
``--release``, which leaves out the kit's extra DRC rules. Those rules did
not run on the 1.4 top; they passed on the 1.4 core (core-signoff-14-1) and
on the 1.3 top.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 (top-signoff-13-1)
     - 1.4 (these runs)
   * - setup, worst mode, slow
     - +2.733 ns
     - +0.556 ns (u_parser into the cores' load channels, job word bit 7)
   * - hold, worst mode, fast
     - +0.087 ns
     - +0.105 ns
   * - frozen
     - (no table)
     - pass: clock_tree with 16 added cells excepted (14 flops, 2 leaf
       buffers), placement with 150 removed cells excepted; pins, pin
       order and outline unchanged; cells_added 924, cells_removed 150,
       cells_resized 0, cells_moved 0, nets_rerouted 1,792
   * - equiv (final netlist against the patched synthesis)
     - pass
     - pass
   * - power over the peak window, block (typical)
     - 230.5 mW
     - 232.6 mW (12.7 mW the top's own cells, 219.9 mW the cores)
   * - drop at the window's power, VDD / VSS
     - 1.013% / 0.774%
     - 1.023% / 0.781% (u_core3)
   * - placed cells, wire length
     - 21,084, 2,436,103 um
     - 21,858, 2,541,623 um
   * - clock latency at slow, skew
     - 2.61 ns, 0.52 ns
     - 2.62 ns, 0.51 ns
   * - throughput at 100 MHz, reset offset
     - 116.0 Mb/s
     - 116.0 Mb/s

The worst path is new: from u_parser.head_index through the copied parser
and dispatcher cones to g_core[k].u_load.out_data[7], bit 7 of job word 0 on
the way to a core. The ECO copied these cones from synthesis without reuse
and repaired only them, so they are slower than 1.3's placed and repaired
logic; 1.3's worst top path keeps its +2.7 ns.

On 0.1.3, ``signoff run signoff/seashore_ldpc_eco_013.toml --only timing``
(out build/signoff/seashore_ldpc_eco_013) passed its 8 timing checks on the
layout of record: setup +0.750 ns, hold +0.111 ns (1.3: +2.878 and
+0.111 ns).

The project's own checks ran on these layouts as a preview (``make
own-checks`` with the top's run folder of the first ``--record`` run): 8 of
8 passed, flat setup +0.442 ns and hold +0.101 ns. Their figures of record,
with the top's drop at the cores' power, come from signoff-clean-14.
