top-signoff-14-2: the release 1.4 top in one whole run, with the kit's extra DRC rules
======================================================================================

Release 1.4's top had been judged under ``--release`` in signoff-clean-14
and in two ``--only`` runs with ``--record`` (top-signoff-14-1), but never
in one whole run, and the kit's extra DRC rules, which ``--release`` leaves
out above 10,000 cells, had not run on its GDS. This run closes that on the
1.4 layouts as they are. No design file changed.

Layouts
-------

``make top-eco core-eco-views eco-except`` on 555073b (the design of
5c3b3d9) redid the core's and the top's ECO stages, since this build
folder had last made the core's ECO before the stage script changed in
1e17b34 (start cells held through fill). Both
ECO DEFs and both patched netlists came out byte for byte as in
signoff-clean-14, whose DEFs equal eco-14-1's. Their SHA-256 now stand in
release-14.sha256::

   sha256sum -c runs/release-14.sha256

The rebuilt GDS files differ from the judged ones only in the time stamps
of their library and cell headers. The core's GDS was put back to the bytes
that core-signoff-14-1 judged, so that the top's levels check could find
that run; the top's GDS is the rebuilt one.

Run
---

::

   signoff run signoff/seashore_ldpc_eco.toml --record -j 14 --out build/signoff/seashore_ldpc_eco_whole2

From 13:10 to 14:19 (1 h 9 min), alone on the machine, with the core's
views and GDS untouched. SIGNOFF PASS seashore_ldpc_eco: 31 passed; not
applicable: rebuilt (no view listed), faults (none listed) and record (the
figures were written, not compared).

.. list-table::
   :header-rows: 1

   * - checks
     - result
   * - lock, size, design, structure, placement, antenna, grid, bench,
       crossings, equiv, parasitics, electrical, slack, corners, macros,
       exceptions, frozen, constrained, clocks, sdc, gatesim, coverage,
       power, ir, routing, rtl, mutants, lvs, levels, goals
     - PASS
   * - drc: GDS against the database, and 862 rules of the kit's deck
       (main, wells and the six parts of the extra rules)
     - PASS, 0 markers, 4,122 s into the run
   * - rebuilt, faults, record
     - N/A

The DRC took 69 minutes of the run here, where the clean run's 590 rules
under ``--release`` took 34. Its largest process peaked at 11.7 GB of
resident memory (``/usr/bin/time``); the machine's used memory, read by
hand every ten minutes, never passed 13 GB. The figure of about 44 GB that
we had planned for was not reached. The cores and the staging SRAMs are
black boxes in this run; the extra rules passed on the 1.4 core in
core-signoff-14-1. The kit's density rules were not run: the configuration
does not ask for them, since the block carries filler cells but no metal
fill, which is the chip's step.

Figures
-------

Every figure of the run equals signoff-clean-14's but coverage, which this
run counts with the offset run as an extra bench and a release counts with
the locked bench alone, and the simulator's time.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-clean-14 (``--release``)
     - top-signoff-14-2
   * - setup, worst mode, slow
     - +0.556 ns
     - +0.556 ns
   * - hold, worst mode, fast
     - +0.105 ns
     - +0.105 ns
   * - power over the peak window, block
     - 232.58 mW
     - 232.58 mW
   * - drop at the window's power, VDD
     - 1.023%
     - 1.023%
   * - frozen: added / removed / resized / moved, nets rerouted
     - 924 / 150 / 0 / 0, 1,792
     - 924 / 150 / 0 / 0, 1,792
   * - coverage, lines / branches
     - 96.3% / 93.8% (locked bench)
     - 96.4% / 93.9% (with the offset run)
   * - mutants, all / control
     - 90.0% / 90.0%
     - 90.0% / 90.0%
   * - DRC rules, markers
     - 590, 0
     - 862, 0

``--record`` wrote the run's figures to runs/signoff.csv. They equal the
rows already there, which top-signoff-14-1 wrote from the same layout, so
the file did not change.
