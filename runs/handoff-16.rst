handoff-16: hand-off views of release 1.6
=========================================

``make handoff`` ran in the clean checkout of 435017d, on the layouts that
signoff-clean-16 had just built and judged, and wrote every view of the top
into build/handoff with the kit's standard-cell Liberty 0.1.4 at core_clk
10.0 ns.

The first attempt failed in the read-back of the top's parasitics::

   READBACK FAIL: no parasitics on the net of spare_00_a21oi_1_0/Y
   ...
   parasitics: 20852 nets, 0 drivers without a load and so without parasitics

The 812 spare gates of the top have open outputs, which the written netlist
leaves with no net at all, and the read-back counted only drivers whose net
has no load as having nothing to annotate. The hand-off had not run since
1.5 brought the spares. The read-back now counts a driver with no net the
same way (2a25e6e); the changed script was copied into the clean checkout,
and the hand-off ran again:

::

   parasitics: 20852 nets, 812 drivers without a net or a load and so without parasitics
   parasitics: 35446 nets, 620 drivers without a net or a load and so without parasitics
   sdc func: database worst slack max 2.5777 worst slack min 0.3381 / netlist worst slack max 2.5777 worst slack min 0.3381
   sdc shift: database worst slack max 2.5308 worst slack min 0.3381 / netlist worst slack max 2.5308 worst slack min 0.3381
   sdc bist: database worst slack max 2.5777 worst slack min 0.3381 / netlist worst slack max 2.5777 worst slack min 0.3381
   model slow: 316 figures, largest difference 7.0 ps, bound 10 ps
   model typ: 316 figures, largest difference 2.5 ps, bound 10 ps
   model fast: 316 figures, largest difference 2.0 ps, bound 10 ps
   HANDOFF PASS: every view written and read back

``make handoff-readback-test`` in the same checkout then caught every broken
view, the net missing from the parasitics among them (``READBACK FAIL: no
parasitics on the net of core_clk``): ``HANDOFF READBACK TEST PASS``.

The views are those of 1.4 in kind: the merged GDS (96.3 MB), the abstract
LEF, Liberty at slow, typical and fast, the top's and the core's netlists
with and without supplies, SPEF of both at each corner, the standalone SDC
of each mode, the pin order and the current-density report.
