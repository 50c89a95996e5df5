release-1: the release bars at both levels
==========================================

Both levels were run with ``--release``, whose bars allow nothing open, on
the layouts of core-signoff-3 and top-signoff-3 and with the RTL, bench and
configurations of 78327ac (later commits change documents and run records
only)::

   signoff run signoff/ldpc_core.toml --release -j 6 --out build/signoff/ldpc_core_release
   signoff run signoff/seashore_ldpc.toml --release -j 6 --out build/signoff/seashore_ldpc_release

The core's ran from 08:58 to 09:35 and the top's from 09:37 to 10:15, beside
the clean-checkout ``make signoff`` (signoff-clean-1).

Result
------

- ``SIGNOFF PASS ldpc_core: 30 passed; not applicable: frozen, rebuilt,
  levels, faults``
- ``SIGNOFF PASS seashore_ldpc: 31 passed; not applicable: frozen, rebuilt,
  faults``

Record passed at both levels (28 and 31 figures within 2% of
runs/signoff.csv), and levels and the three goals (die area among them)
passed at the top. Over 10,000 cells a release leaves out the kit's extra
DRC rules, as each run notes; those rules ran and passed in the whole runs
core-signoff-3 and top-signoff-3 on the same layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - core
     - top
   * - setup / hold
     - +1.657 / +0.065 ns
     - +3.043 / +0.098 ns
   * - power over the peak window
     - 47.00 mW
     - 199.4 mW, each core at 47.00 mW
   * - static drop, VDD
     - 0.027%
     - 0.786%
   * - lines, branches
     - 96.9%, 94.6%
     - 96.4%, 93.8%
   * - mutants, control mutants
     - 29 of 30, 14 of 20
     - 28 of 30, 18 of 20
   * - DRC markers, LVS
     - 0, pass
     - 0, pass

The bench of 8ff8593 kills two more of the core's mutants than the whole
runs saw (29 of 30 against 27 of 30). The eleven survivors left at the two
levels are listed with the reason each cannot show at the ports in
tb/README.rst.
