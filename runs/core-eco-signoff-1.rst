core-eco-signoff-1: the release 1.2 core on the kit's Liberty 0.1.4
===================================================================

The core of release 1.2 is the ECO layout of eco-1: the 1.1 core with its
fill laid again under the prefix ECO_FILLER_, since the repair found no
endpoint under its margin on 0.1.4. The whole sign-off ran with the record
on at 3215232, on the configuration of record, which times the standard
cells with the kit's Liberty 0.1.4::

   signoff run signoff/ldpc_core_eco.toml --record -j 8 --out build/signoff/ldpc_core_eco

It took 59 min (20:17 to 21:16), with CI and short timing runs on the
machine part of the time.

Result
------

``SIGNOFF PASS ldpc_core_eco: 30 passed; not applicable: rebuilt, levels,
faults, record``. Record is not applicable because this run wrote the
figures to runs/signoff.csv.

The frozen check against the 1.1 final DEF passed all six items (logic,
clock_tree, placement, pins, pin_order, outline) with cells_added 0,
cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 0. The
tool does not write these figures to runs/signoff.csv, so they are given
here.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 on 0.1.3 (core-signoff-4)
     - 1.2 on 0.1.4 (core-eco-signoff-1)
   * - setup, worst mode, slow
     - +1.578 ns
     - +1.557 ns (u_msg read)
   * - hold, worst mode, fast
     - +0.116 ns
     - +0.095 ns (u_post_hi.u_macro/A_DIN[3])
   * - hold at slow
     - +0.226 ns
     - +0.198 ns
   * - power over the peak window (typical)
     - 47.03 mW
     - 47.29 mW
   * - static drop, VDD / VSS
     - 0.025% / 0.017%
     - 0.026% / 0.017%
   * - clock latency, skew
     - 1.55 ns, 0.20 ns
     - 1.55 ns, 0.20 ns
   * - placed cells
     - 35,253
     - 35,253
   * - lines, branches
     - 96.9%, 94.6%
     - 96.9%, 94.6%
   * - mutants, control mutants
     - 29 of 30, 14 of 20
     - 29 of 30, 14 of 20
   * - DRC markers, LVS
     - 0, pass
     - 0, pass

The layout is the same, so every change comes from the Liberty revision.
Hold at fast lost 0.021 ns at the same SRAM input, from the capacitance
ranges of 0.1.4 (runs/liberty-0.1.4-1.rst), and setup 0.021 ns on the u_msg
read path. Power rose 0.26 mW (0.6%). The power tables of the two
revisions were not compared, so how much of that the capacitance ranges
cause is not known. The same layout timed on
0.1.3 (``signoff run signoff/ldpc_core_eco_013.toml --only timing``, 8
checks passing) gives the 1.1 figures, +1.578 ns and +0.116 ns.
