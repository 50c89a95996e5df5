eco-013-1: the release 1.2 layouts timed on the platform's Liberty 0.1.3
=======================================================================

The ECO of release 1.2 repaired hold on the kit's Liberty 0.1.4 only, and
the plan argues that a layout that meets the margin on 0.1.4 meets it on
0.1.3 too, with this run as the check. Both ECO layouts of eco-1 were timed
by sign-off on the 0.1.3 configurations, each top run reading the core's
0.1.3 views::

   signoff run signoff/ldpc_core_eco_013.toml --only timing -j 4 --out build/signoff/ldpc_core_eco_013
   signoff run signoff/seashore_ldpc_eco_013.toml --only timing -j 3 --out build/signoff/seashore_ldpc_eco_013

Both gave SIGNOFF PARTIAL with all eight timing checks passing (corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions), in
every mode at slow, typical and fast. They took 5.5 and 8.3 min beside the
core's whole run and the top's.

.. list-table::
   :header-rows: 1

   * - figure, 0.1.3
     - 1.1 layout (core-signoff-4, top-signoff-4)
     - 1.2 layout (this run)
   * - core setup, slow
     - +1.578 ns
     - +1.578 ns
   * - core hold, fast
     - +0.116 ns
     - +0.116 ns
   * - top setup, slow
     - +2.834 ns
     - +2.831 ns
   * - top hold, fast
     - +0.099 ns (rd_data[40], shift)
     - +0.110 ns (u_tap status synchronizer)
   * - top hold, typical / slow
     - +0.189 / +0.327 ns
     - +0.189 / +0.327 ns

The core's layout is 1.1's, and its figures are equal. At the top, the
ECO's buffers raised the worst hold in shift from +0.099 to +0.110 ns, where
a path that the ECO left alone now binds, and its worst setup lost 3 ps,
within the clock arrival changes of eco-1 (up to 5.6 ps at slow). Nothing
fails on 0.1.3.
