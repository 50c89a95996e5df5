top-signoff-2: second whole sign-off run of the top
===================================================

The top was rebuilt on the RTL and scripts of dee1e87 (top-fixes-1) and on
the views of the core that core-signoff-2 passed, and signed off whole, with
the record on, after the core's run::

   make top-gds TOP_CORE_VIEWS=build/ldpc_core/abstract TOP_THREADS=6
   signoff run signoff/seashore_ldpc.toml -j 12 --record --out build/signoff/seashore_ldpc

Result
------

Every check that finished passed except DRC. The run took 34 minutes up to
its DRC decks and passed lock, design, size, bench, structure, equiv,
coverage, gate simulation, antenna, placement, crossings (15 of 15), grid,
parasitics, electrical (28 of 28), slack (72 of 72), routing, corners,
constrained, clocks, exceptions, sdc, macros, power, mutants, IR, rtl (6 of
6) and LVS (11 of 11, with the four cores' GDS inside). Of the DRC decks, seven finished (front end, back end, wells and four of
the extra rule sets), with the two markers below and nothing else. Two more
(extra0 and extra4) had run for over two hours when this record was
written, so DRC, and the levels and record checks after it, have no verdict
from this run.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup / hold slack, worst mode and corner
     - +3.028 / +0.051 ns (slack run top_check on the same layout)
   * - lines, branches
     - 96.4%, 93.6%
   * - mutants, control mutants
     - 28 of 30 (93%), 18 of 20 (90%)
   * - instances other than fill in the final DEF
     - 19,597
   * - die
     - 4,604.32 x 4,605.76 um

DRC
---

The slit deck flags both supply rings::

   Rule Slt.c.TM2: 2 error(s)
   Max. TopMetal2 width without requiring a slit = 30.00
   polygon: (7.32,9.06;7.32,4598.76;4597.32,4598.76;4597.32,9.06/47.32,49.06;...)
   polygon: (52.32,54.06;52.32,4553.76;4552.32,4553.76;4552.32,54.06/92.32,94.06;...)

The rings were 40 um wide, chosen for the drop before the slit rule was
read. 29129b3 makes them 30 um, which the rule allows without slits, and
moves the IR feed points to the new ring centres. The top rebuilt that way
passes slack, electrical, grid, IR, routing and antenna (``--only``, run
top_next): setup +3.043 ns, hold +0.022 ns, drop 0.78% (VDD) and 0.60%
(VSS) at the workload against the top's 1.2%. A ``--only drc`` run on that layout was started and had not finished either.

No whole run has been made on the 30 um ring, so the top is not signed off.
