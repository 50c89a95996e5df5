core-signoff-2: whole sign-off run of the core, with its record
===============================================================

The core's layout is the one built from a3a7e7e (5 um gaps between the
SRAMs). Its RTL, constraints and flow scripts have not changed since, so
every later commit rebuilds the same core. We ran the whole sign-off once
with the record on::

   signoff run signoff/ldpc_core.toml -j 8 --record --out build/signoff/ldpc_core

The verdict is ``SIGNOFF PASS ldpc_core: 28 passed``, in 66 minutes, DRC
being the last 24 of them. The run before it, on the same layout, had passed
the same 28 checks but failed ``record`` on a pending row ``*:record`` that
it had read before the row was narrowed to the top; that row is gone.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow / typical / fast (func)
     - +1.657 / +3.184 / +3.912 ns, worst path u_msg's A_DOUT[52] into its
       capture register
   * - hold slack, worst (fast)
     - +0.065 ns
   * - shift setup at slow
     - +25.404 ns
   * - clock latency, skew, port skew, slew
     - 1.672 ns, 0.150 ns, 0.085 ns, 60 ps
   * - placed cells, cell area, utilization
     - 33,646, 665,311 um2, 53.7%
   * - die, core
     - 1,640.00 x 2,052.54 um, 1,619.52 x 2,029.86 um
   * - power (workload, typical)
     - 46.72 mW, 24.03 mW of it in the SRAMs
   * - static drop, VDD / VSS (limit 0.4%)
     - 0.027% / 0.016%
   * - DRC markers, LVS, antenna, router violations
     - 0, pass, pass, 0
   * - lines, branches
     - 96.9%, 94.4%
   * - mutants, control mutants
     - 27 of 30 (90%), 14 of 20 (70%)

The figures went to runs/signoff.csv. The SRAMs are the kit's black boxes in
DRC and LVS, checked at their edges only, and DRC did not check density.
