core-route-1: clock tree, routing and GDS of the decoder core
=============================================================

We took the placed core of core-grid-1 through the clock tree, routing, fill
and the GDS merge, wrote the partition views from the routed core, and ran
the whole sign-off on it (``make core-final core-route-report core-abstract
core-route-image``, then ``signoff run signoff/ldpc_core.toml``). The core now
routes clean and meets setup and hold in every mode at all three corners with
extracted parasitics. The whole run failed on three well-spacing rules
between neighbouring SRAMs, which the last layout (commit a3a7e7e) mends.

Clock tree
----------

The tree keeps to 8 sinks a leaf, the library's fanout limit, and its skew is
bounded to 0.25 ns. We first gave the root a distance between buffers, as is
usual for this kit, but the tree builder takes no less than 151 um, and the
tree then grew 27 to 32 cells deep. The same placement gave:

.. list-table::
   :header-rows: 1

   * - distance between buffers
     - depth
     - registers' mean latency at slow (placement estimate)
   * - 151 um
     - 27 to 32
     - 3.21 ns
   * - 300 um
     - 13 to 14
     - 2.25 ns
   * - none
     - 7 to 8
     - 1.56 ns

We build the tree without one. Sign-off measured a clock latency of 1.51 ns,
a skew of 0.146 ns between registers, 0.095 ns at the port registers and a
largest clock slew of 54 ps.

Left to the tree builder, the SRAM clock pins arrived only 0.11 to 0.18 ns
ahead of the registers' mean at slow, against the plan's 0.8 ns. The clock
hook now gives the two clock pins of each SRAM a branch of their own, a chain
of buffers at most 600 um apart, and hangs it on the tree net, between the
SRAM's leaf and the port, that brings the pins nearest the target. A first
try with 300 um between buffers left the south SRAMs only 0.47 to 0.67 ns
early, since each extra buffer costs more than its wire saves. The leads of
the final layout are:

.. list-table::
   :header-rows: 1

   * - SRAM
     - lead at slow
     - lead at fast
   * - u_post_lo
     - 0.842 ns
     - 0.360 ns
   * - u_post_hi
     - 0.768 ns
     - 0.335 ns
   * - u_msg
     - 0.805 ns
     - 0.344 ns
   * - u_ctrl
     - 0.725 ns
     - 0.329 ns

The constraints are then read again with the tree built, and setup and hold
are repaired with both corners loaded and a hold margin of 0.1 ns. That took
624 hold buffers after the tree and 428 more after global routing. The hold
into the SRAM inputs, -0.70 ns at slow before repair, is now +0.118 ns at slow
(A_BIST_DIN) and +0.066 ns at fast.

Routing
-------

Global routing ended without overflow. The busiest area used 89% of what
detailed routing can fill, and the layers were used as follows::

   Metal2          333839         59927           17.95%
   Metal3          474665         69108           14.56%
   Metal4          332383         88920           26.75%
   Metal5          628249         69064           10.99%

Antenna repair placed 5 diodes after global routing, and detailed routing
ended with no violations (2.11 m of wire, 277,243 vias). The rows were then
filled with plain fill cells. The kit keeps pin shapes on datatype 2, which
its decks read, so the GDS is used as the flow writes it.

The worst setup path is the u_msg read into its capture register, with
1.62 ns of slack (func, slow, with OCV). The recovery paths from core_rst_n
come next. The reset enters at the north-west window and reaches the reset
pins of all 6,546 registers over up to 17 buffer stages. The worst of them,
to ``u_decoder.u_sequencer.u_fetch_walker.group[1]``, arrives 2.89 ns after
the port and has 1.96 ns of slack.

Sign-off
--------

The whole run (commit b64195e) passed every check that its layout decides
but DRC. Its only other failures were rows of the pending list under which
nothing failed any more::

   FAIL  slack        57 of 58 items passed
           fail pending/*: nothing fails under the pending row *:slack: remove the row
   OPEN  drc          3 of 6 items passed, 3946 s
           fail rule/NBL.c: 4 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um' at (795.38, 339.10) ...
           fail rule/NBL.d: 4 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um' at (795.38, 339.10) ...
           fail rule/NW.b1: 3 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (1211.78, 1944.78) ...
   OPEN  mutants      1 of 2 items passed
           fail control: 60 % (at least 70), 12 of 20 caught
   OPEN  record       0 of 1 items passed
   figures: ... power_mw=47.257 period_ns=11.36 setup_slack_ns=1.7668 hold_slack_ns=0.074936

The markers lie in the 1 um gaps between u_post_lo and u_post_hi and between
u_msg and u_ctrl. The SRAMs' NWell reaches their outline, so the macro
placement now keeps them 5 um apart. The static drop at the workload's
47.3 mW was 0.018%, against the core's share of 0.4%.

We then ran slack, electrical, clocks, routing, antenna, LVS and DRC again on
the final layout (commit a3a7e7e). All passed but for the pending rows that
no longer apply. Every DRC deck, the extra rules included, had 0 markers,
where the whole run had found the 11::

   FAIL  drc          3 of 4 items passed, 3756 s
           fail pending/*: nothing fails under the pending row *:drc: remove the row
   figures: wire_length_um=2.109e+06 period_ns=11.36 setup_slack_ns=1.6573 hold_slack_ns=0.065218

Faults found on the way
-----------------------

- The reports and views first called the extractor without annotating its
  result, so every net was timed without wire (mean clock latency 0.93 ns,
  hold -0.32 ns at slow). They now read the flow's own SPEF of the final
  layout.
- Setup repair removed the scan input buffer of chain 1, and sign-off's
  electrical check found scan_in[1] on a flop pin with no buffer. The scan
  port buffers are now kept from repair.
- The first whole sign-off run stopped in the netlist reader, because the
  SRAM branches gave a buffer and a net the same name. They now differ. That
  run was stopped and made again.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - core-grid-1 (placed, ideal clocks)
     - core-route-1 (routed, extracted)
   * - setup WNS, func, slow
     - +0.929 ns
     - +1.624 ns
   * - setup WNS, func, fast
     - +3.636 ns
     - +3.901 ns
   * - setup WNS, shift, slow
     - +25.229 ns
     - +25.507 ns
   * - hold WNS, slow / fast (every mode)
     - -0.701 / -0.291 ns
     - +0.084 / +0.053 ns
   * - hold into A_DIN, slow / fast
     - -0.654 / -0.272 ns
     - +0.178 / +0.076 ns
   * - global-route overflow
     -
     - 0
   * - router violations
     -
     - 0
   * - cells (without ties)
     - 31,538 (31,309)
     - 33,646 (33,417)
   * - standard-cell area
     - 634,185 um2
     - 665,311 um2
   * - utilization
     - 52.7%
     - 53.7%

Not checked
-----------

- In this run the mutants of the core's control logic scored 60% against
  70%. That is a matter of the testbench, not of the layout.
- The run was not written to the sign-off record, so the check ``record``
  stays open.
- The density rules were not checked, and no metal fill was added.
- The SRAM timing comes from the kit's Liberty views at slow, typical and
  fast.
