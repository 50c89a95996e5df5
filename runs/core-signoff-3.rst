core-signoff-3: the core signed off again on the peak-power window
==================================================================

The core's layout is that of core-signoff-2 (built from a3a7e7e; its RTL,
constraints and flow have not changed since). What changed is the power
window: the workload run now prints the stretch in which all four cores
decode back to back, and the core's ``[power]`` table reads that window
instead of the whole run (doc/plan.rst, section IR drop and current
density). We ran the whole sign-off with the record on, at 712f84d, whose
core inputs are those of every later commit::

   signoff run signoff/ldpc_core.toml -j 6 --record --out build/signoff/ldpc_core_peak

It ran from 07:13 to 08:14 beside the top's whole run, and its folder then
replaced build/signoff/ldpc_core.

Result
------

``SIGNOFF PASS ldpc_core: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``. Record is not applicable because this run wrote
the figures (26 of them) to runs/signoff.csv.

The window runs from 48,399 ns to 1,247,152 ns of the 1,748 us workload run.
Power moved little, because the four SRAMs and the clock tree draw most of
it whatever the decoder does:

.. list-table::
   :header-rows: 1

   * - figure
     - core-signoff-2 (whole run)
     - core-signoff-3 (window)
   * - power
     - 46.72 mW
     - 47.00 mW (+0.6%)
   * - of which SRAMs, clock tree
     -
     - 24.25 mW, 5.03 mW
   * - static drop, VDD
     - 0.027%
     - 0.027%
   * - setup / hold
     - +1.657 / +0.065 ns
     - +1.657 / +0.065 ns
   * - lines, branches
     - 96.9%, 94.4%
     - 96.9%, 94.4%
   * - mutants, control mutants
     - 90%, 70%
     - 90%, 70%
   * - DRC markers, LVS
     - 0, pass
     - 0, pass

The surviving mutants are the same nine as before (three of all kinds, six
in control logic). The top's whole run top-signoff-3 took the cores' power
from the run that was in build/signoff/ldpc_core when it started, which was
core-signoff-2 (46.72 mW a core); the difference is 0.28 mW a core.
