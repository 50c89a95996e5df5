top-hold-1: hold margin at the top
==================================

The top's hold repair used the same 0.1 ns margin as the core, yet sign-off
on the 30 um ring layout (top-ring-1, 29129b3) read only +0.022 ns at the
fast corner, against +0.065 ns in the core. Five endpoints were under
0.1 ns, all of them bits of the first staging frame record::

   0.022206 ns (at least 0), u_controller.rounds_register[2]$_DFFE_PP0P_/Q
            to u_staging.g_record[0].value[32]$_DFF_P_/D

Cause
-----

The capture register sits behind the record's clock gate, whose own
three-level tree hangs below the gate at the end of the register tree, while
the launching register is a plain leaf. We timed that path on the same
database four ways, at the fast corner alone:

.. list-table::
   :header-rows: 1

   * - parasitics
     - launch clock
     - capture clock
     - slack
   * - global-route estimate (where the flow repairs)
     - 1.239 ns
     - 1.372 ns
     - +0.126 ns
   * - the flow's extraction rules, routed
     - 1.004 ns
     - 1.176 ns
     - +0.072 ns
   * - the kit's extraction rules and the LEF's cut resistances, routed
     -
     -
     - +0.017 ns
   * - sign-off
     - 1.086 ns
     - 1.309 ns
     - +0.022 ns

The estimates see the clocks slower overall but the skew between the two
branches smaller, by about 0.09 ns, so repair stopped at +0.126 ns on a path
that sign-off reads at +0.022 ns. Part of it is the platform's wire values:
they give each Via1 to Via4 cut 2 ohms where the technology LEF gives 20,
and deep branches have many vias. With the LEF's values the estimate fell
only to +0.109 ns, so most of the gap is in the estimate itself. The core has
the same effect on a smaller scale (0.1 ns repaired, +0.065 ns at sign-off).

Attempts
--------

Each was built from the same netlist and timed by ``signoff --only
slack,electrical``.

.. list-table::
   :header-rows: 1

   * - repair
     - hold buffers
     - hold at sign-off
     - verdict
   * - 0.1 ns margin (before)
     - 607
     - +0.022 ns
     -
   * - 0.2 ns margin everywhere
     - 3,861
     - +0.112 ns
     - rejected: 3,244 more cells for five endpoints, and a capacitance
       miss (rebuffer2349/Y 304.4 fF against 300)
   * - 0.1 ns more hold uncertainty on the 2,526 clock pins behind gates,
       at both repairs
     - 3,108
     - +0.038 ns
     - rejected: the worst path moved to a scan hop out of a gated record
   * - the same, at the global-route repair only
     - 2,825
     - +0.030 ns
     - rejected
   * - 0.1 ns margin, then hold repair on the routed, extracted layout
     - 607 + 541
     - +0.098 ns
     - kept

Fix
---

After detailed routing the flow now extracts the routed top with the kit's
rules and the LEF's cut resistances, repairs hold to 0.1 ns in func and
shift at slow and fast, routes the changes and extracts again (the hook is
listed in tools/). It found 133 endpoints under the margin and added 541
buffers. Its own reading went from +0.0167 to +0.1021 ns, and sign-off then
read +0.0976 ns at fast in every mode, with setup unchanged at +3.043 ns
(shift, slow; run top_eco, signoff --only slack, electrical, placement, antenna, grid,
routing, on the layout of b58d8e9). The top has 19,969 instances other than
fill, 541 more than before.

.. list-table::
   :header-rows: 1

   * - figure
     - before (top-ring-1)
     - after (top_eco)
   * - hold, fast, worst mode
     - +0.022 ns
     - +0.098 ns
   * - hold, slow, worst mode
     - +0.165 ns
     - +0.261 ns
   * - setup, slow, worst mode (shift)
     - +3.043 ns
     - +3.043 ns
   * - instances other than fill
     - 19,428
     - 19,969

The whole sign-off run of this layout, and flat timing across both levels,
are recorded in top-signoff-3 and own-checks-4.
