Integration notes
=================

``seashore_ldpc`` is the syndrome LDPC reconciliation decoder of the QKD
receiver chip, delivered as a hard block in IHP SG13G2. It contains four
hardened decoder cores (``ldpc_core``, instances ``u_core0`` to ``u_core3``),
two staging SRAMs (``u_stage0``, ``u_stage1``) and the top's own logic.
Frames and syndromes arrive from the sifting engine on a 64-bit valid/ready
stream at the west edge. Corrected frames, status and reveal requests leave
for the key store on a second stream at the north edge. The interface
specification gives the ports, packets, registers and resets, and the plan
derives the floorplan and the budgets.

These notes describe release 1.6. It has the function of release 1.4, the
100 MHz speed grade with the min-sum offset register (0x44), with six
defects at the ports mended (section Changes from release 1.5), and it is
laid out afresh from its RTL with spare cells, as release 1.5 was. From a
clean checkout of 435017d, ``make signoff`` gave SIGNOFF PASS at both levels in whole runs on the kit's
Liberty 0.1.4, the kit's extra DRC rules included, with timing on the
platform's 0.1.3 and every own check passing (signoff-clean-16).
Every figure names the run it comes from; sections that give no 1.6 figure
keep those of the release they name, where 1.6 changed nothing they
describe.

Release 1.5 was laid out but never signed off: its core passed a whole
sign-off run (core-signoff-15-1), while the top's only whole run
(top-signoff-15-1) passed 26 checks and was stopped in DRC after 2 h 6 min,
with lvs, drc, levels, goals and record not reported. Release 1.4 stays
buildable from 5c3b3d9, 1.3 from bc4b523, 1.2 from 0d5e7c8, 1.1 from
083518a, and 1.0 from 78327ac for a chip that keeps the 1.0 outline.

Changes from release 1.5
------------------------

Release 1.6 is release 1.5 with six defects mended in the RTL (the plan,
section Release 1.6). The register map, ports, pins, outline, keep-out,
supply ring, taps and constraints are 1.5's, and a chip that
integrates 1.4 also takes the changes of section Changes from release 1.4.
What the ports show differently:

- A north packet that the key store has started and that a reset of either
  side alone cuts now always ends with a filler word carrying out_last and
  out_abort, sent before any other word, RESYNC included, once the link side
  is out of reset. A second reset of either side before the filler has left
  no longer loses it. The key store must still be reset with both resets
  together, which send no filler word. A packet of which the key store took
  no word gets no filler.
- A rising MBIST run request while a run is being set up, running or
  ending sets refused (MBIST_STATUS bit 3) and changes nothing else.
- stalls in corrected frames and DECODE_FAILED counts the cycles beyond 48
  per table entry, so tables of fewer than 64 entries report their real
  stalls, and DECODE_FAILED after short reveal data carries the stalls of
  the restart's longest iteration.
- The TAP follows TMS from the first rising tck edge after trst_n rises,
  so an access can start in the first tck cycle after the reset. The chain
  ends keep the tck synchronizer, so the two tck cycles before the first
  shift edge still apply (section Resets).

Both levels are laid out again, so the GDS, netlists, parasitics and timing
views are new. What else a chip that had 1.4's views takes:

- Spare cells, as in 1.5: the core carries 44 clusters (616 gates), which
  now cover every row, and the top 58 (812 gates) (section Spare cells).
- Clocks: mean register latency at slow 1.598 ns in the core (1.4:
  1.604 ns) and 3.028 ns at the top (1.4: 2.624 ns). The SRAMs are
  clocked ahead of the core's registers by their lead floors.
- Hold padding: 897 cells in each core and 1,512 at the top (1.4: 2,278 and
  2,310; hold-16-1).
- Timing and power (signoff-clean-16): setup +0.745 ns and hold +0.127 ns in
  the core, +2.491 ns and +0.112 ns at the top, flat +0.752 ns and
  +0.112 ns; power over the peak window 55.33 mW a core and
  235.4 mW the block; drop at 1.25 times the peak 1.352% (VDD) and
  1.021% (VSS) over both levels.
- Scan: chain lengths change (section Test modes); the scan ports and the
  shift procedure do not.

Changes from release 1.4
------------------------

Release 1.5, which was never released, has the function of 1.4 and is laid out
afresh from its RTL,
where 1.4 was an ECO on 1.3's layouts (the plan, section Release 1.5). The
register map, ports, pins, pin order, outline, keep-out, supply ring, taps
and constraints are 1.4's. A chip that integrates 1.4 takes the following,
with 1.6's figures in section Changes from release 1.5 where they differ.

- Layout: every cell is placed and routed anew. The GDS, the netlists, the
  parasitics and the timing views are new.
- Spare cells: each level carries clusters of spare gates and spare scan
  flops for a later metal-only ECO (section Spare cells). They are in the
  netlists, the GDS and the LVS netlist, and drive nothing.
- Scan: the chains are ordered by clock leaf after the clock tree, and the
  spare flops are in them. Chain lengths change (section Test modes); the
  scan ports and the shift procedure do not.
- Clocks: the core's tree is built to a tighter skew bound and is deeper
  (mean register latency 1.940 ns at slow, 1.4: 1.604 ns, core-signoff-15-1),
  and the top's tree builder delays the top's registers with it (3.42 ns
  at slow, 1.4: 2.624 ns, from the clean-checkout sign-off in
  top-signoff-15-1, which did not finish). Each core's clock pin has a
  branch of its own from the top's tree. The SRAMs are clocked 1.14 to
  1.28 ns ahead of the core's registers at slow (1.4: 0.68 to 1.02 ns).
- Hold padding: 988 cells in each core (1.4: 2,278) and 1,079 at the top
  (1.4: 2,310), 5,031 in the block where 1.4 had 11,422 (hold-15-2).
- Timing and power: setup +0.865 ns and hold +0.146 ns in the core
  (core-signoff-15-1), +1.856 ns and +0.108 ns at the top
  (top-signoff-15-1, which did not finish); power over the peak window
  55.01 mW a core; the block's power, flat timing, drop and current density
  have not been taken on 1.5.

Spare cells
-----------

Each level carries spare clusters for a metal-only ECO: two each of inv_1,
nand2_1, nor2_1, a22oi_1 and o21ai_1, one each of a21oi_1, xnor2_1, mux2_1
and buf_4, two scan flops with reset (sdfrbpq_1) and six tie cells, named
``spare_<cluster>_<cell>_<n>``. Every standard cell of a level lies within
200 um of a cluster. The core carries 44 clusters, the top 58.

Every spare gate input is tied through its cluster's tie cells, and every
output is open. The spare flops have D tied low and reset tied inactive, are
clocked from the ungated core_clk net nearest them and sit in the scan
chains. A metal-only ECO that uses spares does the following on the routed
database of the level:

- cut the tie connections of the spare's inputs that it needs and wire them
  and its output to the logic that it changes;
- for a spare flop, rewire D, Q and reset; where it stands in for a gated
  register, a spare MUX2 feeds its Q back while the enable is low;
- route the changed nets incrementally and keep every other net, so that
  only metal and via masks change, then time the level and write its views
  again.

No cell is placed or moved by such an ECO. The spare report of the final
layouts (``make own-spares``) lists them by type and cluster.

Changes from release 1.3
------------------------

Release 1.4 adds register 0x44, the min-sum offset (0 to 3, reset 1), as a
functional ECO on the routed 1.3 databases of both levels (the plan, section
Release 1.4; the interface specification, section Configuration registers).
At the reset offset the block decodes exactly as 1.3. A chip that integrates
1.3 must take the following.

- Function: a legal write to 0x44 is now taken; 1.3 answers it with
  BAD_CONFIG. Addresses 0x45 to 0x4F stay unknown. Software that never
  writes 0x44 sees no difference. Each frame keeps the offset that was in
  force at its header, through every reveal restart.
- Job header word 0 between the top and its cores carries the frame's
  offset XOR 1 in bits [8:7], zero at the reset offset as in 1.3. This is
  inside the block and matters only to a chip that would drive the cores
  itself.
- Ports, pins, pin order, outline, keep-out, supply taps and grid are 1.3's.
  The block's pins are unchanged.
- Cells and nets: the core gains 2,357 cells and loses 1,383 (35,966
  placed), the top gains 924 and loses 150; no 1.3 cell moved or changed
  size. 3,005 nets of the core and 1,352 of the top were rewired and routed
  again, and the router moved 410 and 292 others as it passed
  (runs/eco-14-1.rst).
- Clock trees: 34 new flops in each core and 14 at the top, on nine new
  leaf buffers (seven in each core, two at the top) and ten existing
  leaves. The registers of the cores' lane band are clocked up to 37 ps
  later than in 1.3, the tree's skew in the core grows from 0.110 to
  0.173 ns, and the top's registers move by up to 31 ps (eco-14-1,
  core-signoff-14-1).
- Scan: the chains are 3,297 and 3,283 flops long in each core (3,273 in
  1.3), and the top's chain 0 gains 14 flops (3,316). All ten top chains
  stay under 3,500.
- Timing views: new Liberty models of the block at every corner, written
  from the ECO layouts, within 4.7, 2.2 and 1.8 ps of the routed block at
  slow, typical and fast; the stand-alone SDC is 1.3's, and func's worst
  setup on it is now +0.556 ns, on a new path into the cores' load
  channels (handoff-14).
- Timing, power, drop and density: see the table below.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3
     - 1.4
     - run
   * - core setup / hold, 0.1.4
     - +0.469 / +0.101 ns
     - +0.443 / +0.101 ns
     - core-signoff-14-1
   * - top setup / hold, 0.1.4
     - +2.733 / +0.087 ns
     - +0.556 / +0.105 ns
     - top-signoff-14-1
   * - power over the peak window, a core / the block
     - 54.45 / 230.5 mW
     - 54.96 / 232.6 mW
     - core-signoff-14-1, top-signoff-14-1
   * - drop at 1.25x over both levels, VDD / VSS
     - 1.297% / 0.990%
     - 1.309% / 0.999%
     - signoff-clean-14
   * - worst current density at 1.25x
     - 22.1%
     - 22.3% (a Metal1 cell supply pin at the top)
     - signoff-clean-14

Changes from release 1.2
------------------------

Release 1.3 is the same RTL timed at 10.0 ns (100 MHz) and laid out again
from synthesis onwards, with the kit's Liberty 0.1.4 in every step (the plan,
section Release 1.3). No ECO follows the routed layout. A chip that
integrates 1.2 must take the following.

- Layout: every cell position is new, because both levels were synthesized,
  placed and routed again. The outline, keep-out, pin windows and sides,
  supply taps, grid and channels are those of 1.1. The top's die stays
  4,415.20 x 4,405.42 um and the core's 1,725.44 x 1,950.48 um. Pin
  positions inside the windows and their order along each edge have moved
  (section Pin order).
- Timing views and constraints: new Liberty models and stand-alone SDC at
  100 MHz. core_clk is 10.0 ns, the core's port budgets are 5.0 ns (half
  the period, 5.68 ns in 1.2) and the bounds on paths between core_clk and
  link_clk or tck are 10.0 ns (11.36 ns in 1.2). link_clk, tck and every
  budget on the block's ports are unchanged. The setup uncertainty on
  core_clk stays at 0.341 ns, which is 3.4% of the new period.
- Power, drop and current density: all figures are now at 100 MHz
  (section Supplies).
- Liberty: revision 0.1.4 in synthesis, every layout step, sign-off, the own
  checks and the hand-off. The 1.2 layout was built on the platform's 0.1.3
  and only signed off on 0.1.4.
- Technology LEF: the layouts use the kit's copy, where 1.2 used the
  platform's. The DEFs name the via rule ``viaTop1Array`` where the 1.2 DEFs
  named ``viagen56`` and ``viagen67``. The hand-off reads its views back with
  both copies of the technology LEF (section Views).

A chip that clocks the block at 88 MHz (11.36 ns), as with 1.2, can take 1.3
as it is:

- Setup margin grows by 1.36 ns on every core_clk path between registers
  (by 0.68 ns on the core's port paths if their budgets are set again at
  half the period). The core's worst setup of +0.469 ns at 10.0 ns
  (core-signoff-13-1) becomes about +1.83 ns, and the top's worst core_clk
  path goes from +2.73 ns to about +4.1 ns.
  These are arithmetic on the 10.0 ns figures, not a timing run at
  11.36 ns. Paths on link_clk and tck do not move, so at 88 MHz the top's
  worst setup would be tdo at +2.986 ns and then out_ready at +3.085 ns
  (func at slow, top-signoff-13-1).
- Hold does not depend on the period, so the hold figures in these notes
  apply at 88 MHz unchanged.
- Power at 88 MHz is expected near the 1.2 figure of 200.7 mW, because the
  dynamic part scales with the clock and 1.3's own cells differ only
  slightly from 1.2's. Scaling the 230.5 mW of top-signoff-13-1 by
  10.0 / 11.36 gives about 203 mW. No power run was made at 88 MHz.
- The hand-off's SDC and Liberty are written at 10.0 ns. A chip at 88 MHz
  can use them as they are, since a longer period only adds setup margin,
  or time the block again with its own period. No port of the block is
  timed on core_clk, so the Liberty's port timing does not depend on that
  period.
- The drop figures of record are those at 100 MHz, which leave 0.703%
  (VDD) and 1.010% (VSS) of the 2% for the chip's supply path (section
  Supplies). At 88 MHz the block's drop falls with its current, roughly to
  the 1.2 figures and a remainder of about 0.87% and 1.14%, but no drop
  analysis was run at 88 MHz. The chip's share should be taken from the
  100 MHz figures.

Changes from release 1.1
------------------------

Release 1.2 is release 1.1 timed on the kit's current standard-cell
Liberty, revision 0.1.4, where 1.1 was built and signed off on the flow
platform's copy, revision 0.1.3. On 0.1.4, the 1.1 top missed hold in scan
shift at the fast corner by 0.039 ns on 15 bits into the output FIFO's read
register, because 0.1.4 gives input pins capacitance ranges that the timer
takes low on early paths and high on late ones (the plan, section Release
1.2). A timing ECO on the routed 1.1 databases mends it. A chip that
integrates 1.1 must take the following.

- Liberty: time the block with the 1.2 models, written on 0.1.4, and the
  chip's own standard cells on the kit's 0.1.4 as well. The block meets
  timing on 0.1.3 too, but its models of record are 0.1.4's.
- ECO cells: 1,441 cells at the top (1,440 hold buffers and one antenna
  diode, in sites that fill held), none in the cores. No cell of 1.1 moved,
  changed size or was removed, and the ECO's fill is named ECO_FILLER_*.
- Views: every view is new (section Views): GDS, abstract, Liberty,
  netlists, parasitics, constraints, drop and current density. The
  abstract is unchanged in outline, pins and obstructions. The layouts stay
  on the platform's technology LEF, whose via rules their DEFs name; the
  abstract reads with either copy.

The outline, keep-out, pins, supply ring and taps, clock trees, RTL,
constraints, budgets and test modes are those of 1.1.

Changes from release 1.0
------------------------

Release 1.1 recovers the east column that squared 1.0's die. The keep-out is
twice as tall as wide, and the cores are wider and shorter so that the die
stays near-square (the plan, section Outline of release 1.1). A chip that
integrated 1.0 must redo the following.

- Outline: the die is 4,415.20 x 4,405.42 um (19,450,810 um2) where it was
  4,604.32 x 4,605.76 um (21,206,393 um2), 8.3% less. The lower-left corner
  of the core area stays at (100.32, 102.06) um.
- Keep-out: 764.16 x 1,528.00 um from x = 3,651.04 um, where it was
  1,124.16 x 1,132.00 um from x = 3,480.16 um. Both are 6.0% of the die at
  the south-east corner, with nothing below TopMetal2. A fuse bank and clamp
  wider than 764 um or taller than 1,528 um no longer fit. The requirements
  give no footprint for them, so this must be checked against the chip's
  fuse bank. Over the keep-out the block now draws 18 VSS straps on
  TopMetal2 where it drew 13.
- Supply: the ring's east and north sides move with the outline, and all
  ten taps move (section Supplies). The drop left for the chip's supply path
  changes with the block's own drop (section Supplies).
- Pins: the west pins lie at y = 2,053 to 2,355 um where they lay at 2,155
  to 2,453 um, and the north stream at x = 3,651 to 3,891 um where it lay at
  3,480 to 3,720 um. The full order is in section Pin order.
- Views: every view is new (section Views).

The RTL, the constraints, the ports and their budgets, the clocks, the
resets and the test modes are unchanged.

Placement and orientation
-------------------------

The block is built in R0, north up. The cores stand in two rows with the
top's logic band between them. The north row (u_core0, u_core1) is mirrored
about the x axis (MX) and the south row (u_core2, u_core3) is in R0, so
that the ports of all four face the band. The staging SRAMs stand in the
band, and the east column holds the north stream above the keep-out.

=========================  ===============================================  ===================================
figure                     value                                            source
=========================  ===============================================  ===================================
die                        4,415.20 x 4,405.42 um (19,450,810 um2)          top-signoff-13-1, as in 1.1
core area                  4,214.88 x 4,203.36 um (17,716,658 um2), its     plan, RTL freeze, as in 1.1
                           lower-left corner at (100.32, 102.06) um
utilization                78.9% at the floorplan (cells and macros over    outline-13-1 (365,505 um2 of the
                           the core area)                                   top's cells)
decoder core outline       1,725.44 x 1,950.48 um                           core-signoff-13-1
placed cells               21,084 at the top and 34,992 in each core        top-signoff-13-1, core-signoff-13-1
                           (sign-off's counts)
=========================  ===============================================  ===================================

We recommend that the chip place the block as built. The specification fixes
its sides against its neighbours: the sifting engine beside the west edge,
the key store across the die to the north, the chip's OTP fuse bank in the
south-east corner and the supply taps on the north, south and west sides.
The documents do not say whether the block may be mirrored or rotated, and
every run analysed it in R0 only. A mirrored or rotated instance would move
the keep-out, the pin sides and the taps with it. The top-level layout notes
treat the block as the chip's core region, and its outer supply ring lies 27
to 29 um inside the die edge.

Outline and keep-out
--------------------

The south-east corner is reserved for the chip's OTP fuse bank and its
programming clamp. The keep-out reaches from 20 um east of u_core3 to the
die's east edge, and from the south edge upwards.

- The placement blockage covers x = 3,651.04 to 4,415.20 um and y = 0 to
  1,528.00 um, 764.16 x 1,528.00 um (1,167,636 um2) or 6.0% of the die,
  twice as tall as wide (the floorplan check of own-checks-13-1).
- Routing obstructions on Metal1 to TopMetal1 reach 5 um further west and
  north (x from 3,646.04 um, y up to 1,533.00 um), so that the grid's line
  ends stop short of the keep-out's edge.

We read the keep-out and what lies in it from the final DEF of the 1.3 top
(top-signoff-13-1, ``build/seashore_ldpc/seashore_ldpc_final.def``). Inside
the keep-out and its 5 um guard there is no cell and no routed point of any
signal net. The floorplan check of own-checks-13-1 finds no supply shape
below TopMetal2 there, and the DEF holds the routing obstructions above.
Metal1 to TopMetal1 are therefore free for the fuse bank. The abstract LEF
of 1.3 leaves them free too: the hand-off cuts the keep-out out of its
obstructions below TopMetal2 and finds Metal1 to TopMetal1 free there
(handoff-13).

On TopMetal2 the block draws supply metal over about 33% of the keep-out's
area. The grid is that of 1.1, and the final DEF of top-signoff-13-1 holds
the shapes below:

================  ===========  ================================================================  =====
shape             net          position in the keep-out                                          width
================  ===========  ================================================================  =====
18 straps         VSS          centred at y = 132.06 to 1,492.06 um, 80 um apart, across the     20 um
                               whole keep-out from its west edge to the VSS ring at
                               x = 4,338.20 um
edge of a strap   VDD          the strap centred at y = 1,532.06 um lies on the keep-out's       20 um
                               north edge, its southern 5.94 um inside, up to x = 4,311.24 um
ring, south side  VDD and VSS  centre lines at y = 44.06 um (VDD) and 79.06 um (VSS)             30 um
ring, east side   VDD and VSS  centre lines at x = 4,373.20 um (VDD) and 4,338.20 um (VSS)       30 um
================  ===========  ================================================================  =====

The VSS straps are the TopMetal2 bridges that join the grid to the east side
of the VSS ring. The VDD straps of the same rows end west of the keep-out.
Apart from the edge of the VDD strap on the north edge, the straps over the
fuse bank are VSS alone, with 60 um gaps between them. The east side of the
VDD ring has no tap and is fed along the ring only, which is why the ring
segments in the keep-out must stay whole.

Pins
----

Every signal port is registered at the top. ``flow/seashore_ldpc/pins.tcl``
keeps the west pins within the height of the logic band and the north pins
between 20 um east of the cores and 120 um short of the die's east edge.
Positions inside those ranges move when the layout is rebuilt, and they did
in 1.3. The spans below are those of the final DEF of top-signoff-13-1.

=============  ===============================================  =====  =========  ===========================
group          ports                                            side   layer      span along the edge
=============  ===============================================  =====  =========  ===========================
clocks         core_clk, link_clk, tck                          west   Metal3     y = 2,350.74 to 2,353.26 um
resets         core_rst_n, link_rst_n, trst_n                   west   Metal3     y = 2,346.54 to 2,348.22 um
west stream    in_valid, in_last, in_data[63:0], in_ready       west   Metal3     y = 2,116.38 to 2,304.54 um
TAP            tms, tdi, tdo                                    west   Metal3     y = 2,349.06 to 2,351.58 um
scan and test  test_mode, scan_en, scan_in[9:0], scan_out[9:0]  west   Metal3     y = 2,053.38 to 2,354.94 um
north stream   out_valid, out_last, out_abort, out_data[63:0],  north  Metal2     x = 3,651.36 to 3,876.00 um
               out_ready
supply         VDD, VSS, five pins each                         ring   TopMetal2  see Supplies
=============  ===============================================  =====  =========  ===========================

The west pins are 0.72 x 0.20 um and the north pins 0.20 x 0.72 um, at the
die edge. The supply pins are 30 x 30 um.

The full pin order, with the position, layer and direction of every pin, is
in section Pin order, which is generated from the final DEF.

Supplies
--------

The block's supply ring is on TopMetal2 alone, one 30 um line for each net,
5 um apart, with VDD outside and 8 um between the VSS ring and the core area.
The centre lines of the VDD ring are at x = 42.32 and 4,373.20 um and
y = 44.06 and 4,363.42 um, those of the VSS ring at x = 77.32 and
4,338.20 um and y = 79.06 and 4,328.42 um, as in 1.1 (final DEF of
top-signoff-13-1).

Each net enters at five taps, each a 30 x 30 um TopMetal2 pin on the centre
line of its ring. Sign-off feeds the IR analysis at these points (the power
sources of the sign-off configuration). The chip must connect its supply at
all ten of them, because a tap left out invalidates the drop figures below.
Coordinates are in um from the die's lower-left corner.

=======  =====================  ==================  ==================
tap      position               VDD (x, y)          VSS (x, y)
=======  =====================  ==================  ==================
north 1  1/4 of the north side  1,125.04, 4,363.42  1,125.04, 4,328.42
north 2  3/4 of the north side  3,290.48, 4,363.42  3,290.48, 4,328.42
south 1  1/8 of the south side  583.68, 44.06       583.68, 79.06
south 2  3/8 of the south side  1,666.40, 44.06     1,666.40, 79.06
west     1/2 of the west side   42.32, 2,203.74     77.32, 2,203.74
=======  =====================  ==================  ==================

TopMetal2 lines wider than 5 um must keep 5 um apart where they run side by
side for more than 50 um (the kit's TM2.bR). The block's own check covers
its straps and ring (own-checks-13-1) but not the chip's wiring. Chip TopMetal2
that runs along the ring must keep that distance too.

The specification allows 2% static drop per rail at 1.25 times peak power.
The plan (section IR drop and current density) shares that limit between the
block's two levels, 0.4% in the core and 1.2% at the top at the workload's
power, which is 0.5% and 1.5% at 1.25 times. Sign-off takes the taps as
ideal sources. The plan therefore gives the whole 2% to the block and
reserves no share for the chip's wiring up to the taps. The block uses less
than that, over the window in which all four cores decode:

==================================================  =======  =======  ==================
drop                                                VDD      VSS      run
==================================================  =======  =======  ==================
core alone, at the window's power                   0.025%   0.018%   core-signoff-13-1
top with the cores' power, at the window's power    1.013%   0.774%   top-signoff-13-1
both levels at 1.25 times peak (own check)          1.297%   0.990%   own-checks-13-1
==================================================  =======  =======  ==================

The worst drop at the top is at u_core3's supply pins near (2,776, 1,077)
um, the core farthest from the taps (own-checks-13-1). Over both levels it is
about 14% higher than in release 1.2 (1.134% and 0.863%), because the block
draws about 15% more current at 100 MHz. Of the specification's 2%, 0.703%
(VDD) and 1.010% (VSS) are left for the chip's supply path up to the taps at
1.25 times peak power (1.2: about 0.87% and 1.14%). The plan does not assign
that remainder, and the chip's share has to be agreed with us.

The worst current density at 1.25 times peak is 22.1% of the technology
LEF's DC limit (a Metal1 cell supply pin at the top), 19.6% on TopMetal1,
14.8% on TopMetal2 and at most 4.2% in vias (own-checks-13-1). The
TopMetal2 figure is that of the VDD rail in the check's report. The run
record gives the VSS rail's 9.4%.

Each core draws 54.45 mW over the window (core-signoff-13-1, typical corner,
on 0.1.4), and the block 230.5 mW (top-signoff-13-1), or 288.1 mW at 1.25
times. In 1.2, at 88 MHz, they drew 47.29 and 200.7 mW.

Clocks
------

========  ==================  ======================================================================
clock     period              ports timed on it
========  ==================  ======================================================================
core_clk  10.0 ns (100 MHz)   none, the clock is used inside the block only
link_clk  16.0 ns (62.5 MHz)  in_valid, in_last, in_data, in_ready, out_valid, out_last, out_abort,
                              out_data, out_ready
tck       50.0 ns (20 MHz)    tms, tdi, tdo, test_mode, scan_en, scan_in, scan_out
========  ==================  ======================================================================

The three clocks are asynchronous to each other, and the chip need not
relate their phases. Every crossing inside the block goes through a two-flop
synchronizer or an asynchronous FIFO with Gray pointers.

In scan shift (test_mode high) the block's clock muxes put tck on the
core_clk and link_clk trees, and the tester holds core_clk and link_clk low.
test_mode is static. It is 0 in functional use and in memory BIST, and it
may change only while no clock runs.

The insertion delay below is the registers' clock arrival from the block's
clock pin, read flat across both levels on the kit's Liberty 0.1.4 with each
level's extracted parasitics (own-checks-13-1), and sign-off's figures for
the top's own registers (top-signoff-13-1). Sign-off's latency is the
largest mean arrival over the clocks, that of core_clk in func at slow.

==============================================  =====================  =====================
clock, registers                                slow: mean (range)     fast: mean (range)
==============================================  =====================  =====================
core_clk, top registers                         2.608 ns (1.77-3.07)   1.162 ns (0.76-1.34)
core_clk, core registers (four cores)           2.636-2.775 ns         1.169-1.227 ns
tck in shift, top registers                     2.595 ns (1.78-3.07)   1.155 ns (0.76-1.34)
sign-off's latency and skew, top registers      2.61 ns, skew 0.52 ns
==============================================  =====================  =====================

The top's tree reaches the cores' clock pins at 1.10 to 1.23 ns at slow,
and each core's own tree adds 1.53 to 1.55 ns (own-checks-13-1). The
cores' registers therefore see core_clk 0.028 to 0.167 ns later on average
than the top's at slow, u_core0 and u_core2 the latest, where 1.2 balanced
them within 0.019 ns. The top's tree was balanced against the core's
timing views. Sign-off's port skew and clock checks pass at both levels,
and no flat path is bound by the difference, but a chip that times the
block flat sees it. The registers on port paths lie within 0.26 ns of each
other (sign-off's port skew, top-signoff-13-1, in shift at slow).

link_clk reaches only the top's stream registers and FIFO sides, and the
flat check does not report it. Sign-off gives its 211 port registers a mean
arrival of 2.16 ns at slow and 0.95 ns at fast, within 0.11 ns of each
other (top-signoff-13-1). The staging SRAM clocks were scheduled 0.759 ns
ahead of the top's registers at slow by the clock tree step, against the
0.8 ns planned; on the routed layout, with sign-off's parasitics, they lead
by 0.671 and 0.667 ns at slow and 0.323 and 0.320 ns at fast
(outline-13-1).

The constraints assume 3% of the period as setup uncertainty on link_clk
(0.48 ns) and tck (1.5 ns). core_clk keeps the 0.341 ns of its 1.2 period,
which is 3.4% of 10.0 ns. Hold uncertainty is 50 ps on every clock, and
the OCV derates are 5%, early and late. Jitter or skew of the chip's clocks
at the block's pins beyond this is not covered by the block's sign-off.

Port budgets
------------

The port delays are the chip's share of each period. Sign-off counts them
from the mean clock arrival at the block's registers, not from the clock
pin. The chip's partner registers must see the same edge at the same time.
In practice the chip clocks the sifting engine's and key store's port
registers with the link_clk edge as it reaches the block's registers, or
takes the difference out of its own share. That edge arrives about 2.16 ns
after the block's link_clk pin at slow, the mean over the 211 link_clk port
registers in top-signoff-13-1 (1.95 ns in 1.2).

=================================  ===  ========  =================  =====  ============
ports                              dir  clock     outside, max/min   share  drive, load
=================================  ===  ========  =================  =====  ============
in_valid, in_last, in_data[63:0]   in   link_clk  6.0 / 0.0 ns       37.5%  sg13g2_buf_4
in_ready                           out  link_clk  6.0 / 0.0 ns       37.5%  10 fF
out_ready                          in   link_clk  8.0 / 0.0 ns       50%    sg13g2_buf_4
out_valid, out_last, out_abort,    out  link_clk  8.0 / 0.0 ns       50%    30 fF
out_data[63:0]
tms, tdi, test_mode, scan_en,      in   tck       20.0 / 0.0 ns      40%    sg13g2_buf_4
scan_in[9:0]
tdo, scan_out[9:0]                 out  tck       20.0 / 0.0 ns      40%    10 fF
core_rst_n, link_rst_n, trst_n     in   none      10.0 ns to the     \-     sg13g2_buf_4
                                                  synchronizers
core_clk, link_clk, tck            in             \-                 \-     sg13g2_buf_8
=================================  ===  ========  =================  =====  ============

The north stream has the longer budget because the key store lies across the
die. tdo leaves on the falling edge of tck and the next device takes it on
the rising one, which is why its budget counts from the rising edge.
out_ready drives the north register's load enable directly.

The minimum delays of 0 ns are the hold assumptions. At an input, the chip's
data must not change before that clock edge at the block's registers. At an
output, the block's data changes no earlier than that edge plus its own
clock-to-output path, and the chip's capture register must meet its hold
against that. Hold carries 50 ps of uncertainty and is checked at the fast
and the slow corner. The resets are asynchronous and have no hold check.

In scan shift the tester drives and strobes every port, resets and stream
ports included, against tck with 20 ns in and out. The stream registers and
the test pins' registers then share one port skew window of 1 ns.

These budgets are met in every mode and corner on the kit's Liberty 0.1.4
(top-signoff-13-1). The worst setup over the modes is +2.733 ns, on a
core_clk path inside the block (u_input_fifo.rd_up to
u_input_fifo.rd_data[9], func at slow), and the worst hold +0.087 ns, at the
output FIFO's write pointer synchronizer in shift at fast. The worst port
paths are tdo at +2.986 ns and out_ready into the north stream register at
+3.085 ns, both in func at slow. On the platform's 0.1.3 the same layout
gives +2.878 ns and +0.111 ns (the timing run of top-signoff-13-1 on
0.1.3).

Flat timing across both levels gives setup +0.468 ns (the core's u_msg read
path, func and bist at slow) and hold +0.091 ns (shift at fast, at
u_output_fifo.u_wr_up_sync.meta) on 0.1.4, and +0.497 ns and +0.111 ns on
0.1.3 (own-checks-13-1). Flat timing reads the top's constraints for the
whole design, so the cores' registers count towards the mean clock arrival
from which the port budgets run. Its port figures therefore differ from
those of the top's sign-off, which judges the budgets. Nothing fails on
either revision.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain (the TAP directly by trst_n), as the interface specification (section Resets) describes in
full. The minimum lengths assume that every clock runs during the reset,
because each side of the two FIFOs must see the other go down and clear its
pointer (the plan, section Resets).

==========  =====================  ========  ==========================================
reset       domain                 minimum   clears
                                   low time
==========  =====================  ========  ==========================================
core_rst_n  core_clk, and its own  200 ns    cores, staging, parser, controller,
            link_clk synchronizer            counts, core side of both FIFOs
            for in_ready
link_rst_n  link_clk               200 ns    west and north stream registers (not
                                             their packet records), link side of
                                             both FIFOs
trst_n      tck                    100 ns    TAP, MBIST_CTRL, scan chain heads and
                                             tails
==========  =====================  ========  ==========================================

- in_ready is low while either core_rst_n or link_rst_n is asserted, and
  falls at once with core_rst_n.
- core_rst_n and link_rst_n asserted together act as the power-on reset,
  after which the upstream starts with a new packet. The key store must be
  reset with them. Resets whose low times do not overlap must be at least
  three link_clk cycles apart. After either alone, the block drops input up
  to in_last if a packet was open at the west port, and a north packet that
  the key store has started ends with a filler word carrying out_last and
  out_abort. The filler leaves first, ahead of RESYNC, and a second reset of
  one side before it has left does not lose it.
- After every core or link reset the block sends RESYNC before it takes any
  input. The chip's reset control must tell the sifting engine of each reset
  of the block, so that it restarts its count of frames sent.
- The chip should assert trst_n at power-on with the other two. The TAP and
  the chain heads and tails reset from it, and tdo and scan_out are known
  after reset only then. The own check of the control outputs holds all
  three resets, with core_clk at 10.0 ns (own-checks-13-1).
- trst_n must be high for at least two tck cycles before the first shift
  edge, because the chain ends take trst_n through the TAP's reset
  synchronizer, which test_mode does not bypass.
- trst_n alone does not disturb traffic and does not start memory BIST. In
  shift, test_mode holds the core_clk and link_clk reset synchronizers
  released.

Test modes
----------

=====  =========  =======  ==================================================
mode   test_mode  scan_en  clocks
=====  =========  =======  ==================================================
func   0          0        core_clk, link_clk and tck at their own periods
shift  1          1        tck on every tree, core_clk and link_clk held low
bist   0          0        as func, with the March C- engines on core_clk
=====  =========  =======  ==================================================

In shift, test_mode also forces the clock gates open. Each of the ten chains
starts in a head flop at its scan_in pin and ends in a tail flop at its
scan_out pin, both on the TAP's tck branch near the west edge, with lockup
latches into the muxed trees. Chains 2 to 9 pass through the cores' own
chains, two in each core. The lengths below are those that signoff-clean-16
shifted on the 1.6 netlists, and the contents are those that the stitching
step of the 1.6 top reports at placement. They include the spare flops.

=======  ===========================  ==========  ===========================================
chain    ports                        flops       contents between head and tail
=======  ===========================  ==========  ===========================================
0        scan_in[0], scan_out[0]      3,302       3,300 core_clk flops of the top
1        scan_in[1], scan_out[1]      1,104       504 link_clk flops, a lockup latch,
                                                  598 core_clk flops
2 to 9   scan_in[2] to [9],           3,336 each  chain 0 or 1 of u_core0 to u_core3, in
         scan_out[2] to [9]                       that order
=======  ===========================  ==========  ===========================================

The longest chain sets the shift length at 3,336 tck cycles, 166.8 us a load
at 20 MHz. scan_en reaches all its loads behind one buffer at the port, and
the cores' scan inputs are held low while scan_en is low. All ten chains
pass 96 random bits unchanged after exactly their length (signoff-clean-16,
``make own-scan-shift``). No test patterns are part of the hand-off, and the
documents do not say where they will come from.

The TAP follows IEEE 1149.1 with a 4-bit instruction register, and
follows TMS from the first rising tck edge after trst_n rises.
Test-Logic-Reset selects IDCODE, and boundary scan belongs to the chip's
pads. tdo is driven 0 outside Shift-IR and Shift-DR rather than released. A
chip that chains this TAP with another must select tdo itself. The documents
do not say how the block's TAP joins the chip's.

===========================  =================  ======
instruction                  register           length
===========================  =================  ======
0001                         IDCODE 0x15EA5001  32
1000                         MBIST_CTRL         16
1001                         MBIST_STATUS       16
1111 and every other code    BYPASS             1
===========================  =================  ======

Memory BIST runs March C- over all 18 macros at core_clk, with core_clk
running and core_rst_n released. A run is started through the TAP by a
rising bit 0 of MBIST_CTRL (the run request, a level). Bit 1 makes every
engine fail on purpose, and bits 13:2 limit the words tested in each macro
(0 for all). The run starts only when every core and both staging slots are
idle, and otherwise sets ``refused``. A request already high when core_rst_n
or trst_n ends starts nothing. MBIST_STATUS gives busy, done, fail, refused,
the failing cores (bits 7:4) and staging (bit 8). After a run the block is
as after a core reset and sends RESYNC, but keeps its configuration
registers.

The testbench run ``tap`` covers IDCODE, BYPASS, MBIST_CTRL read-back, a
passing BIST run, an injected failure, a refused request and trst_n during
traffic. It passed in sign-off's bench check and in its gate simulation,
which repeats every bench run on the final netlist, at both levels
(core-signoff-13-1, top-signoff-13-1), with core_clk at 10.0 ns. Scan shift is shown by the own check
above, since the testbench does not shift.

Views
-----

``make handoff`` builds every view into ``build/handoff`` from the flow's
final databases at both levels, at the corners below.

============  ===================================================  =====================================
view          contents                                             corners
============  ===================================================  =====================================
GDS           top with the four cores and both staging SRAMs       none
              merged, as DRC and LVS read it
abstract LEF  outline, pins and their layers, obstructions, with   none
              the keep-out left free below TopMetal2
Liberty       port timing of the top, one file a corner, timed on  slow_1p08V_125C, typ_1p20V_25C,
              the kit's standard-cell Liberty 0.1.4                fast_1p32V_m40C
libraries     libraries.txt, the standard-cell Liberty file and    none
              revision of each model, the core views that they
              read, and the technology LEF of the layouts and the
              abstract
netlists      top and core as routed, with and without power pins  none
SPEF          top and core, extracted as sign-off extracts them    slow_1p08V_125C (max RC),
                                                                   typ_1p20V_25C, fast_1p32V_m40C
                                                                   (min RC)
SDC           func, shift and bist, standing alone, with the       none, one for every corner
              budgets as numbers and core_clk at 10.0 ns
pin order     every pin with side, layer, position and direction   none
IR and EM     worst drop per rail and level, current density       typ_1p20V_25C, the corner of
report        against 70% of the technology LEF's DC limit, at     sign-off's power and IR analysis
              1.25 times peak power
============  ===================================================  =====================================

In release 1.3 the views are written from the layouts that
core-signoff-13-1 and top-signoff-13-1 signed off, with no ECO between. The
Liberty models are timed on the kit's standard-cell Liberty 0.1.4 at
10.0 ns, and libraries.txt names that revision for all three. The layouts
and the abstract are on the kit's technology LEF, whose via rule
viaTop1Array the DEFs cite, and libraries.txt names that file too. The
abstract names layers but no via rule, so it reads with either copy of the
technology LEF, and the hand-off reads its views back with both, the kit's
and the platform's.

The GDS of both levels of release 1.4 passed the kit's DRC deck with its
extra rules for designs over 10,000 cells, which a release run leaves out:
the core in core-signoff-14-1 and the top, with the cores and SRAMs as
black boxes, in top-signoff-14-2 (862 rules, no marker). The kit's density
rules were not run at either level, since the block carries filler cells
but no metal fill; fill and its density check are the chip's.

The SPEF files are sign-off's, which extracts once with the kit's nominal
rules and applies each corner's resistance and capacitance factors when it
times, so the three files of a level differ only in their headers. The
hand-off fails if a Liberty model lies more than 10 ps from the routed
block's own port timing at its corner. In 1.3 the models lie within 4.7 ps
(slow 4.7 ps, typical 2.2 ps, fast 1.8 ps, handoff-13; 1.2: 5.4, 2.4 and
1.9 ps, handoff-3). The resets, which have no input delay, are not
compared.

Pin order
---------

This table is generated by ``scripts/pin_order.py`` from the top's final DEF
of release 1.3 (``make pin-order-doc``, top-signoff-13-1), with each pin at the centre of its shape in um from
the die's lower-left corner, listed from south to north on the west and east
edges and from west to east on the north and south edges.

.. pin-order-begin

.. list-table::
   :header-rows: 1
   :widths: 10 22 12 14 14 14

   * - edge
     - pin
     - direction
     - layer
     - x (um)
     - y (um)
   * - west
     - ``scan_in[9]``
     - input
     - Metal3
     - 0.36
     - 2,053.38
   * - west
     - ``scan_in[8]``
     - input
     - Metal3
     - 0.36
     - 2,054.22
   * - west
     - ``scan_in[7]``
     - input
     - Metal3
     - 0.36
     - 2,055.06
   * - west
     - ``scan_in[6]``
     - input
     - Metal3
     - 0.36
     - 2,055.90
   * - west
     - ``scan_in[5]``
     - input
     - Metal3
     - 0.36
     - 2,056.74
   * - west
     - ``scan_in[4]``
     - input
     - Metal3
     - 0.36
     - 2,057.58
   * - west
     - ``scan_in[3]``
     - input
     - Metal3
     - 0.36
     - 2,058.42
   * - west
     - ``scan_in[2]``
     - input
     - Metal3
     - 0.36
     - 2,059.26
   * - west
     - ``scan_in[1]``
     - input
     - Metal3
     - 0.36
     - 2,060.10
   * - west
     - ``scan_in[0]``
     - input
     - Metal3
     - 0.36
     - 2,060.94
   * - west
     - ``in_data[55]``
     - input
     - Metal3
     - 0.36
     - 2,116.38
   * - west
     - ``in_data[49]``
     - input
     - Metal3
     - 0.36
     - 2,117.22
   * - west
     - ``in_data[52]``
     - input
     - Metal3
     - 0.36
     - 2,118.06
   * - west
     - ``in_data[60]``
     - input
     - Metal3
     - 0.36
     - 2,118.90
   * - west
     - ``in_data[63]``
     - input
     - Metal3
     - 0.36
     - 2,119.74
   * - west
     - ``in_data[62]``
     - input
     - Metal3
     - 0.36
     - 2,120.58
   * - west
     - ``in_data[61]``
     - input
     - Metal3
     - 0.36
     - 2,121.42
   * - west
     - ``in_data[51]``
     - input
     - Metal3
     - 0.36
     - 2,122.26
   * - west
     - ``in_data[58]``
     - input
     - Metal3
     - 0.36
     - 2,128.14
   * - west
     - ``in_data[54]``
     - input
     - Metal3
     - 0.36
     - 2,135.70
   * - west
     - ``in_data[57]``
     - input
     - Metal3
     - 0.36
     - 2,136.54
   * - west
     - ``in_data[46]``
     - input
     - Metal3
     - 0.36
     - 2,137.38
   * - west
     - ``in_data[3]``
     - input
     - Metal3
     - 0.36
     - 2,138.22
   * - west
     - ``in_data[2]``
     - input
     - Metal3
     - 0.36
     - 2,139.06
   * - west
     - ``in_data[0]``
     - input
     - Metal3
     - 0.36
     - 2,139.90
   * - west
     - ``in_data[44]``
     - input
     - Metal3
     - 0.36
     - 2,146.62
   * - west
     - ``in_data[48]``
     - input
     - Metal3
     - 0.36
     - 2,149.98
   * - west
     - ``in_data[45]``
     - input
     - Metal3
     - 0.36
     - 2,154.18
   * - west
     - ``in_data[47]``
     - input
     - Metal3
     - 0.36
     - 2,155.02
   * - west
     - ``in_data[4]``
     - input
     - Metal3
     - 0.36
     - 2,155.86
   * - west
     - ``in_data[5]``
     - input
     - Metal3
     - 0.36
     - 2,156.70
   * - west
     - ``in_data[1]``
     - input
     - Metal3
     - 0.36
     - 2,157.54
   * - west
     - ``in_data[53]``
     - input
     - Metal3
     - 0.36
     - 2,161.74
   * - west
     - ``in_data[8]``
     - input
     - Metal3
     - 0.36
     - 2,166.78
   * - west
     - ``in_data[40]``
     - input
     - Metal3
     - 0.36
     - 2,167.62
   * - west
     - ``in_data[43]``
     - input
     - Metal3
     - 0.36
     - 2,171.82
   * - west
     - ``in_data[59]``
     - input
     - Metal3
     - 0.36
     - 2,172.66
   * - west
     - ``in_data[6]``
     - input
     - Metal3
     - 0.36
     - 2,175.18
   * - west
     - ``in_data[10]``
     - input
     - Metal3
     - 0.36
     - 2,180.22
   * - west
     - ``in_data[9]``
     - input
     - Metal3
     - 0.36
     - 2,181.06
   * - west
     - ``in_data[50]``
     - input
     - Metal3
     - 0.36
     - 2,183.58
   * - west
     - ``in_data[56]``
     - input
     - Metal3
     - 0.36
     - 2,186.94
   * - west
     - ``in_data[7]``
     - input
     - Metal3
     - 0.36
     - 2,188.62
   * - west
     - ``in_data[41]``
     - input
     - Metal3
     - 0.36
     - 2,192.82
   * - west
     - ``in_data[39]``
     - input
     - Metal3
     - 0.36
     - 2,196.18
   * - west
     - ``in_data[11]``
     - input
     - Metal3
     - 0.36
     - 2,197.02
   * - west
     - ``VDD``
     - inout
     - TopMetal2
     - 42.32
     - 2,203.74
   * - west
     - ``VSS``
     - inout
     - TopMetal2
     - 77.32
     - 2,203.74
   * - west
     - ``in_data[12]``
     - input
     - Metal3
     - 0.36
     - 2,204.58
   * - west
     - ``in_data[36]``
     - input
     - Metal3
     - 0.36
     - 2,205.42
   * - west
     - ``in_data[42]``
     - input
     - Metal3
     - 0.36
     - 2,206.26
   * - west
     - ``in_data[25]``
     - input
     - Metal3
     - 0.36
     - 2,208.78
   * - west
     - ``in_data[19]``
     - input
     - Metal3
     - 0.36
     - 2,210.46
   * - west
     - ``in_data[15]``
     - input
     - Metal3
     - 0.36
     - 2,211.30
   * - west
     - ``in_data[38]``
     - input
     - Metal3
     - 0.36
     - 2,212.14
   * - west
     - ``in_data[35]``
     - input
     - Metal3
     - 0.36
     - 2,217.18
   * - west
     - ``in_data[13]``
     - input
     - Metal3
     - 0.36
     - 2,218.86
   * - west
     - ``in_data[23]``
     - input
     - Metal3
     - 0.36
     - 2,221.38
   * - west
     - ``in_data[21]``
     - input
     - Metal3
     - 0.36
     - 2,222.22
   * - west
     - ``in_data[31]``
     - input
     - Metal3
     - 0.36
     - 2,229.78
   * - west
     - ``in_data[34]``
     - input
     - Metal3
     - 0.36
     - 2,230.62
   * - west
     - ``in_data[27]``
     - input
     - Metal3
     - 0.36
     - 2,231.46
   * - west
     - ``in_data[32]``
     - input
     - Metal3
     - 0.36
     - 2,235.66
   * - west
     - ``in_data[20]``
     - input
     - Metal3
     - 0.36
     - 2,236.50
   * - west
     - ``in_data[22]``
     - input
     - Metal3
     - 0.36
     - 2,241.54
   * - west
     - ``in_data[29]``
     - input
     - Metal3
     - 0.36
     - 2,248.26
   * - west
     - ``in_data[17]``
     - input
     - Metal3
     - 0.36
     - 2,249.94
   * - west
     - ``in_data[18]``
     - input
     - Metal3
     - 0.36
     - 2,250.78
   * - west
     - ``in_data[33]``
     - input
     - Metal3
     - 0.36
     - 2,251.62
   * - west
     - ``in_data[30]``
     - input
     - Metal3
     - 0.36
     - 2,252.46
   * - west
     - ``in_data[24]``
     - input
     - Metal3
     - 0.36
     - 2,253.30
   * - west
     - ``in_data[14]``
     - input
     - Metal3
     - 0.36
     - 2,263.38
   * - west
     - ``in_data[37]``
     - input
     - Metal3
     - 0.36
     - 2,264.22
   * - west
     - ``in_data[16]``
     - input
     - Metal3
     - 0.36
     - 2,265.06
   * - west
     - ``in_data[28]``
     - input
     - Metal3
     - 0.36
     - 2,266.74
   * - west
     - ``in_data[26]``
     - input
     - Metal3
     - 0.36
     - 2,267.58
   * - west
     - ``in_last``
     - input
     - Metal3
     - 0.36
     - 2,297.82
   * - west
     - ``in_valid``
     - input
     - Metal3
     - 0.36
     - 2,303.70
   * - west
     - ``in_ready``
     - output
     - Metal3
     - 0.36
     - 2,304.54
   * - west
     - ``scan_en``
     - input
     - Metal3
     - 0.36
     - 2,338.14
   * - west
     - ``test_mode``
     - input
     - Metal3
     - 0.36
     - 2,338.98
   * - west
     - ``scan_out[3]``
     - output
     - Metal3
     - 0.36
     - 2,339.82
   * - west
     - ``scan_out[2]``
     - output
     - Metal3
     - 0.36
     - 2,340.66
   * - west
     - ``scan_out[6]``
     - output
     - Metal3
     - 0.36
     - 2,341.50
   * - west
     - ``scan_out[1]``
     - output
     - Metal3
     - 0.36
     - 2,342.34
   * - west
     - ``scan_out[4]``
     - output
     - Metal3
     - 0.36
     - 2,343.18
   * - west
     - ``scan_out[7]``
     - output
     - Metal3
     - 0.36
     - 2,344.02
   * - west
     - ``scan_out[5]``
     - output
     - Metal3
     - 0.36
     - 2,344.86
   * - west
     - ``scan_out[9]``
     - output
     - Metal3
     - 0.36
     - 2,345.70
   * - west
     - ``link_rst_n``
     - input
     - Metal3
     - 0.36
     - 2,346.54
   * - west
     - ``core_rst_n``
     - input
     - Metal3
     - 0.36
     - 2,347.38
   * - west
     - ``trst_n``
     - input
     - Metal3
     - 0.36
     - 2,348.22
   * - west
     - ``tdo``
     - output
     - Metal3
     - 0.36
     - 2,349.06
   * - west
     - ``tdi``
     - input
     - Metal3
     - 0.36
     - 2,349.90
   * - west
     - ``tck``
     - input
     - Metal3
     - 0.36
     - 2,350.74
   * - west
     - ``tms``
     - input
     - Metal3
     - 0.36
     - 2,351.58
   * - west
     - ``core_clk``
     - input
     - Metal3
     - 0.36
     - 2,352.42
   * - west
     - ``link_clk``
     - input
     - Metal3
     - 0.36
     - 2,353.26
   * - west
     - ``scan_out[0]``
     - output
     - Metal3
     - 0.36
     - 2,354.10
   * - west
     - ``scan_out[8]``
     - output
     - Metal3
     - 0.36
     - 2,354.94
   * - north
     - ``VDD``
     - inout
     - TopMetal2
     - 1,125.04
     - 4,363.42
   * - north
     - ``VSS``
     - inout
     - TopMetal2
     - 1,125.04
     - 4,328.42
   * - north
     - ``VDD``
     - inout
     - TopMetal2
     - 3,290.48
     - 4,363.42
   * - north
     - ``VSS``
     - inout
     - TopMetal2
     - 3,290.48
     - 4,328.42
   * - north
     - ``out_ready``
     - input
     - Metal2
     - 3,651.36
     - 4,405.06
   * - north
     - ``out_valid``
     - output
     - Metal2
     - 3,652.32
     - 4,405.06
   * - north
     - ``out_data[62]``
     - output
     - Metal2
     - 3,653.28
     - 4,405.06
   * - north
     - ``out_data[63]``
     - output
     - Metal2
     - 3,654.24
     - 4,405.06
   * - north
     - ``out_abort``
     - output
     - Metal2
     - 3,655.20
     - 4,405.06
   * - north
     - ``out_data[3]``
     - output
     - Metal2
     - 3,656.16
     - 4,405.06
   * - north
     - ``out_data[0]``
     - output
     - Metal2
     - 3,657.12
     - 4,405.06
   * - north
     - ``out_data[8]``
     - output
     - Metal2
     - 3,658.08
     - 4,405.06
   * - north
     - ``out_data[1]``
     - output
     - Metal2
     - 3,659.04
     - 4,405.06
   * - north
     - ``out_data[6]``
     - output
     - Metal2
     - 3,660.00
     - 4,405.06
   * - north
     - ``out_data[2]``
     - output
     - Metal2
     - 3,660.96
     - 4,405.06
   * - north
     - ``out_data[60]``
     - output
     - Metal2
     - 3,661.92
     - 4,405.06
   * - north
     - ``out_data[4]``
     - output
     - Metal2
     - 3,668.64
     - 4,405.06
   * - north
     - ``out_last``
     - output
     - Metal2
     - 3,669.60
     - 4,405.06
   * - north
     - ``out_data[33]``
     - output
     - Metal2
     - 3,680.16
     - 4,405.06
   * - north
     - ``out_data[7]``
     - output
     - Metal2
     - 3,682.08
     - 4,405.06
   * - north
     - ``out_data[9]``
     - output
     - Metal2
     - 3,688.80
     - 4,405.06
   * - north
     - ``out_data[32]``
     - output
     - Metal2
     - 3,691.68
     - 4,405.06
   * - north
     - ``out_data[34]``
     - output
     - Metal2
     - 3,702.24
     - 4,405.06
   * - north
     - ``out_data[38]``
     - output
     - Metal2
     - 3,704.16
     - 4,405.06
   * - north
     - ``out_data[40]``
     - output
     - Metal2
     - 3,711.84
     - 4,405.06
   * - north
     - ``out_data[46]``
     - output
     - Metal2
     - 3,720.48
     - 4,405.06
   * - north
     - ``out_data[51]``
     - output
     - Metal2
     - 3,726.24
     - 4,405.06
   * - north
     - ``out_data[57]``
     - output
     - Metal2
     - 3,731.04
     - 4,405.06
   * - north
     - ``out_data[56]``
     - output
     - Metal2
     - 3,735.84
     - 4,405.06
   * - north
     - ``out_data[53]``
     - output
     - Metal2
     - 3,736.80
     - 4,405.06
   * - north
     - ``out_data[55]``
     - output
     - Metal2
     - 3,738.72
     - 4,405.06
   * - north
     - ``out_data[5]``
     - output
     - Metal2
     - 3,739.68
     - 4,405.06
   * - north
     - ``out_data[39]``
     - output
     - Metal2
     - 3,748.32
     - 4,405.06
   * - north
     - ``out_data[52]``
     - output
     - Metal2
     - 3,755.04
     - 4,405.06
   * - north
     - ``out_data[12]``
     - output
     - Metal2
     - 3,756.96
     - 4,405.06
   * - north
     - ``out_data[44]``
     - output
     - Metal2
     - 3,762.72
     - 4,405.06
   * - north
     - ``out_data[59]``
     - output
     - Metal2
     - 3,764.64
     - 4,405.06
   * - north
     - ``out_data[45]``
     - output
     - Metal2
     - 3,766.56
     - 4,405.06
   * - north
     - ``out_data[41]``
     - output
     - Metal2
     - 3,768.48
     - 4,405.06
   * - north
     - ``out_data[17]``
     - output
     - Metal2
     - 3,772.32
     - 4,405.06
   * - north
     - ``out_data[58]``
     - output
     - Metal2
     - 3,775.20
     - 4,405.06
   * - north
     - ``out_data[54]``
     - output
     - Metal2
     - 3,776.16
     - 4,405.06
   * - north
     - ``out_data[43]``
     - output
     - Metal2
     - 3,778.08
     - 4,405.06
   * - north
     - ``out_data[11]``
     - output
     - Metal2
     - 3,780.96
     - 4,405.06
   * - north
     - ``out_data[10]``
     - output
     - Metal2
     - 3,782.88
     - 4,405.06
   * - north
     - ``out_data[13]``
     - output
     - Metal2
     - 3,789.60
     - 4,405.06
   * - north
     - ``out_data[15]``
     - output
     - Metal2
     - 3,790.56
     - 4,405.06
   * - north
     - ``out_data[47]``
     - output
     - Metal2
     - 3,794.40
     - 4,405.06
   * - north
     - ``out_data[48]``
     - output
     - Metal2
     - 3,795.36
     - 4,405.06
   * - north
     - ``out_data[25]``
     - output
     - Metal2
     - 3,804.00
     - 4,405.06
   * - north
     - ``out_data[42]``
     - output
     - Metal2
     - 3,805.92
     - 4,405.06
   * - north
     - ``out_data[50]``
     - output
     - Metal2
     - 3,810.72
     - 4,405.06
   * - north
     - ``out_data[14]``
     - output
     - Metal2
     - 3,812.64
     - 4,405.06
   * - north
     - ``out_data[26]``
     - output
     - Metal2
     - 3,815.52
     - 4,405.06
   * - north
     - ``out_data[49]``
     - output
     - Metal2
     - 3,825.12
     - 4,405.06
   * - north
     - ``out_data[61]``
     - output
     - Metal2
     - 3,826.08
     - 4,405.06
   * - north
     - ``out_data[24]``
     - output
     - Metal2
     - 3,827.04
     - 4,405.06
   * - north
     - ``out_data[37]``
     - output
     - Metal2
     - 3,831.84
     - 4,405.06
   * - north
     - ``out_data[18]``
     - output
     - Metal2
     - 3,838.56
     - 4,405.06
   * - north
     - ``out_data[19]``
     - output
     - Metal2
     - 3,840.48
     - 4,405.06
   * - north
     - ``out_data[28]``
     - output
     - Metal2
     - 3,843.36
     - 4,405.06
   * - north
     - ``out_data[22]``
     - output
     - Metal2
     - 3,845.28
     - 4,405.06
   * - north
     - ``out_data[23]``
     - output
     - Metal2
     - 3,846.24
     - 4,405.06
   * - north
     - ``out_data[27]``
     - output
     - Metal2
     - 3,849.12
     - 4,405.06
   * - north
     - ``out_data[35]``
     - output
     - Metal2
     - 3,859.68
     - 4,405.06
   * - north
     - ``out_data[30]``
     - output
     - Metal2
     - 3,861.60
     - 4,405.06
   * - north
     - ``out_data[20]``
     - output
     - Metal2
     - 3,862.56
     - 4,405.06
   * - north
     - ``out_data[21]``
     - output
     - Metal2
     - 3,863.52
     - 4,405.06
   * - north
     - ``out_data[29]``
     - output
     - Metal2
     - 3,864.48
     - 4,405.06
   * - north
     - ``out_data[16]``
     - output
     - Metal2
     - 3,866.40
     - 4,405.06
   * - north
     - ``out_data[36]``
     - output
     - Metal2
     - 3,867.36
     - 4,405.06
   * - north
     - ``out_data[31]``
     - output
     - Metal2
     - 3,876.00
     - 4,405.06
   * - south
     - ``VDD``
     - inout
     - TopMetal2
     - 583.68
     - 44.06
   * - south
     - ``VSS``
     - inout
     - TopMetal2
     - 583.68
     - 79.06
   * - south
     - ``VDD``
     - inout
     - TopMetal2
     - 1,666.40
     - 44.06
   * - south
     - ``VSS``
     - inout
     - TopMetal2
     - 1,666.40
     - 79.06

.. pin-order-end
