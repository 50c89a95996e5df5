top-signoff-3: the top signed off
=================================

The top was built from e82e76f on the views of the signed-off core: 30 um
TopMetal2 rings (29129b3), hold repaired on the routed, extracted layout
(top-hold-1), four- and eight-site fill cells, and power read over the
peak window. signoff/pending held no row. We ran the whole sign-off with the
record on, with patience 8 for the decks::

   make top-gds TOP_CORE_VIEWS=build/ldpc_core/abstract TOP_THREADS=6
   signoff run signoff/seashore_ldpc.toml -j 8 --record --out build/signoff/seashore_ldpc

The core's whole run core-signoff-3 shared the machine for the first 45
minutes; nothing else heavy ran during the DRC decks.

Result
------

``SIGNOFF PASS seashore_ldpc: 30 passed; not applicable: frozen, rebuilt,
faults, record``, from 07:30 to 08:53. Record is not applicable because
this run wrote its 29 figures to runs/signoff.csv. DRC ran all nine decks,
the extra rules included, with no marker; LVS passed with the four cores
inside, and levels found the core's whole run passed on the same GDS and RTL.

The decks took 57 minutes where the run before (top-signoff-2) had two of
them still running after almost three hours. The extra rule sets run flat
on one thread each, and their time follows the number of shapes: with only
one- and two-site fill cells the top held 1,036,184 of them, with wider
fill 269,423, and the streamed GDS shrank from 152 to 101 MB.

.. list-table::
   :header-rows: 1

   * - deck
     - top-signoff-2 (fill 1 and 2)
     - top-signoff-3 (fill 1 to 8)
   * - extra2 (latch-up)
     - 27 min
     - 13 min
   * - extra4 (latch-up)
     - over 2 h 50 min, unfinished
     - 47 min
   * - extra0 (front-end rules)
     - over 2 h 50 min, unfinished
     - 57 min
   * - markers
     - 2 (Slt.c.TM2, 40 um rings)
     - 0

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup / hold, worst mode and corner
     - +3.043 ns (shift, slow) / +0.098 ns (fast)
   * - clock latency, skew of the top's registers (sign-off's figures)
     - 2.72 ns, 0.66 ns; port-register skew 0.37 ns
   * - power in the window, with each core at 46.72 mW (core-signoff-2)
     - 198.3 mW, of which the cores and staging SRAMs 186.9 mW
   * - static drop at the workload, VDD
     - 0.782%
   * - lines, branches
     - 96.4%, 93.6%
   * - mutants, control mutants
     - 28 of 30 (93%), 18 of 20 (90%)
   * - synthesized cells, registers
     - 14,056, 4,349
   * - placed cells (sign-off's count), instances other than fill
     - 19,963, 19,969
   * - cells over both levels (sign-off's count of logic cells)
     - 113,597
   * - DRC markers, router violations
     - 0, 0

The top counted each core at 46.72 mW, the whole-run figure of
core-signoff-2 that stood in build/signoff/ldpc_core when it started;
core-signoff-3 gives 47.00 mW over the window. The difference is 1.1 mW
over the four cores, 0.6% of the total.
