core-signoff-4: the release 1.1 core
====================================

The core of release 1.1 is the same netlist in a wider and shorter outline,
1,725.44 x 1,950.48 um (doc/plan.rst, Outline of release 1.1), with the new
hold repair on the routed layout at the end of detailed routing
(runs/outline-1.rst). The layout was built from 7e2a39e, and the whole
sign-off ran with the record on at 685cd4f, whose core inputs are the same::

   signoff run signoff/ldpc_core.toml -j 6 --record --out build/signoff/ldpc_core

It took 54 min (13:51 to 14:45), while the top's layout, a partial top run
and CI shared the machine.

Result
------

``SIGNOFF PASS ldpc_core: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``. Record is not applicable because this run wrote
the figures to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (core-signoff-3)
     - 1.1 (core-signoff-4)
   * - die
     - 1,640.00 x 2,052.54 um (3,366,166 um2)
     - 1,725.44 x 1,950.48 um (3,365,436 um2)
   * - routed utilization
     - 53.7%
     - 54.1%
   * - placed cells (logic cells, buffers and ties aside)
     - 33,646
     - 35,253 (25,163)
   * - setup, worst mode, slow
     - +1.657 ns
     - +1.578 ns (u_msg read)
   * - hold, worst mode, fast
     - +0.065 ns (u_ctrl mask input)
     - +0.116 ns (u_post_hi.u_macro/A_DIN[3])
   * - hold at slow
     - +0.132 ns
     - +0.226 ns
   * - power over the peak window (typical)
     - 47.00 mW
     - 47.03 mW
   * - static drop, VDD / VSS
     - 0.027% / 0.016%
     - 0.025% / 0.017%
   * - clock latency, skew
     -
     - 1.55 ns, 0.20 ns
   * - wirelength (sign-off)
     - 2,108,980 um
     - 2,118,110 um
   * - lines, branches
     - 96.9%, 94.6%
     - 96.9%, 94.6%
   * - mutants, control mutants
     - 29 of 30, 14 of 20
     - 29 of 30, 14 of 20
   * - DRC markers, LVS
     - 0, pass
     - 0, pass

The hold repair on the routed layout raised the core's fast-corner hold from
+0.065 to +0.116 ns for 1,466 buffers, which are most of the 1,607 cells
more than in 1.0. Setup lost 0.08 ns on the u_msg read path, which binds as
before. Power and drop hardly move, because the SRAMs and the clock tree
draw most of the power.

Not run here: the top and the flat timing across both levels, which are in
top-signoff-4 and own-checks-5.
