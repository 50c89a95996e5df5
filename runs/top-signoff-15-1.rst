top-signoff-15-1: the 1.5 top, whole run cut short in DRC
=========================================================

The 1.5 top (layout M4 of layout-15-1, built at 2736346; its final DEF is
the one in runs/release-15.sha256) on the kit's Liberty 0.1.4, with the
core of record (core-signoff-15-1)::

   signoff run signoff/seashore_ldpc.toml --record -j 14 \
     -D core_report=build/signoff/ldpc_core_whole15/report.json --out build/signoff/seashore_ldpc_whole15b

The first start of this run (16:38) failed lvs at once on its GDS check:
``make top-final`` leaves the GDS alone, and the GDS in build/ was an
earlier layout's. ``make top-gds`` wrote M4's, and the run started again
at 16:51, alone on the machine.

26 checks passed: lock, size, design, structure, antenna, placement, bench,
grid, equiv, parasitics, electrical, slack, crossings, corners, macros,
coverage, gatesim, constrained, clocks, exceptions, sdc, power, routing,
rtl, ir and mutants (the last at 1,655 s). DRC had not finished after
2 h 6 min: the back-end deck was still reading the layers of the merged
GDS (202 MB, against 149 MB for the 1.4 top, whose whole DRC took 69 min),
so the run was stopped at 18:57 to leave time to land the work. lvs,
drc, levels, goals and record did not report, and no figure was recorded.
The top of 1.5 is therefore not signed off.

Timing, from the run's own reports (``timing/*/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup at slow
     - hold at fast
   * - func, bist
     - +1.856 ns
     - +0.108 ns
   * - shift
     - +3.203 ns
     - +0.108 ns

1.4 read +0.556 ns and +0.105 ns (signoff-clean-14). The same layout, built
again from a clean checkout of 2736346 byte for byte at both levels, gave
the same setup and hold under ``--release`` in a make signoff that did not
finish cleanly: its core step ended in SIGNOFF ERROR, because an earlier
sign-off of the same folder, left running from a stopped first attempt,
still wrote into it; the top step then passed every check but those that
read the core's report (power, ir, drc, lvs, levels) and record, which
compared with figures recorded for 1.3 and 1.4. That run is no run of
record either. Its figures: 21,129 placed cells, 442,663 um2 of cells,
wire 2,556,227 um, clock latency 3.42 ns at slow (1.4: 2.62 ns), coverage
96.3% / 93.8% and mutants 90% / 90% with the locked bench alone.
