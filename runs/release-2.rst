release-2: the release bars of release 1.1
==========================================

Both levels were run with ``--release``, whose bars allow nothing open, on
the layouts of core-signoff-4 and top-signoff-4, which signoff-clean-2
rebuilt byte for byte from 083518a, and with the RTL, bench and
configurations of that commit (later commits change documents, run records
and the hand-off read-back test only)::

   signoff run signoff/ldpc_core.toml --release -j 10 --out build/signoff/ldpc_core_release
   signoff run signoff/seashore_ldpc.toml --release -j 12 --out build/signoff/seashore_ldpc_release

The core's ran from 18:14 to 18:46 and the top's from 18:46 to 19:21, one
after the other and after signoff-clean-2; ``make handoff`` in the clean
checkout (handoff-2) and, for the top's last 12 minutes, CI shared the
machine.

Result
------

- ``SIGNOFF PASS ldpc_core: 30 passed; not applicable: frozen, rebuilt,
  levels, faults``
- ``SIGNOFF PASS seashore_ldpc: 31 passed; not applicable: frozen, rebuilt,
  faults``

Record passed at both levels, and levels and the four goals (the 1.1
die-area goal among them) passed at the top. Over 10,000 cells a release
leaves out the kit's extra DRC rules, as each run notes; those rules ran and
passed in the whole runs and in signoff-clean-2 on the same layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - core
     - top
   * - setup / hold
     - +1.578 / +0.116 ns
     - +2.834 / +0.099 ns
   * - power over the peak window
     - 47.03 mW
     - 199.6 mW, each core at 47.03 mW
   * - static drop, VDD
     - 0.025%
     - 0.876%
   * - DRC markers (without the extra rules), LVS
     - 0, pass
     - 0, pass
