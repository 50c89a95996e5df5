eco-1: the release 1.2 hold ECO on the routed 1.1 databases
===========================================================

The ECO of release 1.2 (doc/plan.rst, Release 1.2) ran at both levels on
copies of the 1.1 final databases, core first, with ``make core-eco
core-eco-views top-eco`` at commit 5b9f8b1 and the ECO check of 19d17bd
(``make core-eco-check top-eco-check``) on the same layouts. The repair
timed func and shift at slow and fast on the kit's Liberty 0.1.4, with the
routed layout extracted by the kit's rules, to a hold margin of 0.1 ns.
Sign-off figures come from ``signoff run --only slack,electrical,frozen``
on the ECO configurations (0.1.4 and 0.1.3) at that commit.

Repair
------

.. list-table::
   :header-rows: 1

   * - figure
     - core
     - top
   * - start cells held (every instance but fill)
     - 35,257
     - 20,078
   * - hold before repair, flow's extraction, 0.1.4
     - +0.108 ns
     - -0.038 ns
   * - endpoints under the 0.1 ns margin (flow)
     - 0
     - 75
   * - cells added
     - 0
     - 1,440 hold buffers (1,313 sg13g2_buf_1, 118 delay cells, 9
       larger buffers), one antenna diode
   * - hold after routing, fresh extraction (eco_check)
     - +0.108 ns
     - +0.101 ns
   * - setup after routing (eco_check)
     - +1.537 ns
     - +2.277 ns
   * - start cells moved, resized or removed
     - 0
     - 0
   * - start nets with unchanged pins rewired
     - 0
     - 378, 22 of them clock nets
   * - register clock arrival change (eco_check)
     - 0
     - -0.75 to +5.62 ps
   * - sign-off hold at fast, 0.1.4 / 0.1.3
     - +0.095 / +0.116 ns
     - +0.104 / +0.110 ns
   * - sign-off setup at slow, 0.1.4 / 0.1.3
     - +1.557 / +1.578 ns
     - +2.860 / +2.831 ns

The core's worst hold on 0.1.4 sits at the inputs of u_post_hi's SRAM
(A_DIN, A_BIST_DIN), +0.108 ns at the flow's extraction and +0.095 ns at
sign-off, so the repair adds nothing there. The core's ECO layout is the
1.1 layout with its fill renamed, and the frozen check finds no change in
logic, clock tree, placement, pins or outline.

At the top the repair found 75 endpoints under the margin, the 15 failing
rd_data bits among them (runs/liberty-0.1.4-1.rst), and placed 1,440
buffers into sites that fill held. The routing step reconnected 3,016 nets
by sign-off's count. Of the start nets whose pins did not change, 378 have
new wires, 22 of them clock nets near the new cells, since the router moves
wires of nets that it passes. The ECO check bounds their effect: no
register's clock arrival moved by more than 5.62 ps (u_link_reset_sync,
late edge), within the 10 ps bound.

A second trial in a scratch folder barred the plain buffers from the
repair, so that it could use only delay cells. It placed 1,220 cells for
+0.100 ns, nearly as many, each about twice the area of a buf_1, and was
not adopted. Most endpoints draw several buffers because the repair pads
each failing path at its own load pin, and the record and FIFO bits have
several sources each.

Sign-off lines on the ECO layouts::

   seashore_ldpc_eco (0.1.4)
   PASS  frozen       6 of 6 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        72 of 72 items passed
   figures: period_ns=11.36 setup_slack_ns=2.8601 hold_slack_ns=0.10391
   cells_added 1440, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 3016

   seashore_ldpc_eco_013 (0.1.3)
   PASS  slack        72 of 72 items passed
   figures: period_ns=11.36 setup_slack_ns=2.8307 hold_slack_ns=0.10977

Not run here: the whole sign-off runs (core-eco-signoff-1,
top-eco-signoff-1), the own checks and the hand-off, which have records of
their own.
