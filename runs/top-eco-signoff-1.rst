top-eco-signoff-1: the release 1.2 top on the kit's Liberty 0.1.4
=================================================================

The top of release 1.2 is the ECO layout of eco-1, 1,440 hold buffers and
one antenna diode added to the 1.1 top, with the cores of
core-eco-signoff-1. The whole sign-off ran with the record on at 3215232,
on the configuration of record, which times the standard cells with the
kit's Liberty 0.1.4 and the cores by their 0.1.4 views::

   signoff run signoff/seashore_ldpc_eco.toml --record -j 14 --out build/signoff/seashore_ldpc_eco

It took 72 min (21:16 to 22:29). DRC with the kit's extra rules ran from
21:50 and ended last, at 4,314 s.

Result
------

``SIGNOFF PASS seashore_ldpc_eco: 31 passed; not applicable: rebuilt,
faults, record``. The frozen check against the 1.1 final DEF passed all six
items with cells_added 1,440, cells_removed 0, cells_resized 0, cells_moved
0 and nets_rerouted 3,016 (the diode is not counted among the added cells).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 on 0.1.3 (top-signoff-4)
     - 1.2 on 0.1.4 (top-eco-signoff-1)
   * - setup, worst, slow
     - +2.834 ns
     - +2.860 ns
   * - hold, worst, fast
     - +0.099 ns (rd_data[40], shift)
     - +0.104 ns (an output FIFO entry's scan input from the read
       pointer synchronizer)
   * - power over the peak window (typical)
     - 199.6 mW
     - 200.7 mW
   * - static drop at the window, VDD / VSS
     - 0.876% / 0.669%
     - 0.881% / 0.673%, at u_core3
   * - clock latency, skew (top's registers)
     - 2.80 ns, 0.56 ns
     - 2.80 ns, 0.57 ns
   * - placed cells
     - 20,072
     - 21,513
   * - wirelength (sign-off)
     - 2,322,312 um
     - 2,339,212 um
   * - lines, branches
     - 96.4%, 93.8%
     - 96.4%, 93.8%
   * - mutants, control mutants
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - DRC markers (with the extra rules), LVS
     - 0, pass
     - 0, pass
   * - die
     - 19,450,810 um2
     - 19,450,810 um2

Power rose 1.2 mW (0.6%), of which 1.0 mW is the cores' 0.26 mW each on
0.1.4 and the rest the ECO's buffers and the top's cells on 0.1.4. Drop moved
by 0.005 percentage points.

While this run was in DRC, at about 22:00, a dry run of ``make signoff`` (a
check of the new SIGNOFF_FLAGS setting with ``make -n``) executed the
recipe's single shell line, since it calls make, and started
``signoff run signoff/ldpc_core_eco.toml --release`` on the core's run
folder. That run emptied build/signoff/ldpc_core_eco and was stopped at
22:29 in its DRC. The core's verdict, figures and record had been written
before (core-eco-signoff-1, runs/signoff.csv). This run's LVS at 21:56 cites
the core's report, and its levels check passed on the core's PASS, which it
had read before the folder was emptied. The clean run repeats both levels.
