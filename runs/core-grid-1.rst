core-grid-1: TopMetal1 strap pitch of the core
================================================

The plan put the core's own static drop under 0.1%, against a share of 0.4%.
We checked it on the placed core (``make core-ir``) before the grid goes any
further, and found it four times higher on VSS.

The estimate runs at the typical corner, as sign-off does for power. The
workload's activity does not exist for the core yet, so every input toggles
in a fifth of the cycles, and there is no clock tree. That gives 43.4 mW. The
grid is fed along its TopMetal1 straps, which are the core's supply pins.

Cause and fix
-------------

The worst nodes lie in the densest part of the logic band, between two
TopMetal1 straps of the same net, for example::

   _26588_  VSS  Metal1  x 1131.3  y 1031.5

At a pitch of 75.6 um, each Metal1 rail runs up to 75.6 um between straps of
its own net. The drop along a rail grows with the square of that run, so we
halved the pitch to 37.8 um and kept the strap width of 4 um. The via stacks
from Metal1 to TopMetal1 double in number. A global route of the placed core
afterwards had no overflow, and its busiest area stayed at 90% of what
detailed routing can fill. Placement and timing do not change, because the
placer does not see TopMetal1.

.. list-table::
   :header-rows: 1

   * - figure
     - pitch 75.6 um
     - pitch 37.8 um
   * - power (typical, estimated activity)
     - 43.4 mW
     - 43.4 mW
   * - worst static drop on VDD
     - 0.29%
     - 0.15%
   * - worst static drop on VSS
     - 0.49%
     - 0.13%
   * - setup WNS at slow with OCV
     - +0.929 ns
     - +0.929 ns

Not checked
-----------

- The workload's real activity and the clock tree's power will change the
  figures. Sign-off measures the drop at the workload's power, and its share
  for the core is 0.4%.
- Current density in straps and vias was not looked at.
- The global route was a scratch run to judge congestion, not a stage of the
  flow.
