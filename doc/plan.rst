Seashore-LDPC plan
==================

Seashore-LDPC is the syndrome reconciliation decoder of the QKD receiver
chip. The sifting engine on the west side sends 9,216-bit receiver frames
with the transmitter's 2,304-bit syndrome. Four decoder cores correct each
frame by layered offset min-sum on a 6 x 24 quasi-cyclic code with 384-bit
circulants, and the corrected frames go north to the key store. The process
is IHP SG13G2. The block is about 76,000 placed cells and 18 SRAM macros.

The ports, packets, registers and reset rules are in the interface
specification (doc/interface.rst). This document covers the structure, the
clocks, the floorplan and the budgets, and derives the main sizes.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - contents
   * - ``seashore_ldpc``
     - west stream register and input FIFO, packet parser, staging
       (u_stage0, u_stage1), dispatcher, reconciliation controller, result
       arbiter, output FIFO and north stream register, TAP, staging BIST,
       reset synchronizers, clock muxes; four ``ldpc_core`` instances
   * - ``ldpc_core``
     - port registers, job control, corner turn, initialization, reveal
       writes, decode engine, unload, core BIST; u_post_lo, u_post_hi,
       u_msg, u_ctrl

The decode engine is described in doc/core_engine.rst, the rest of the core
in doc/core_shell.rst and the top units in doc/top_units.rst. The code table,
the fixed-point rules and the reference model are in doc/code_and_model.rst.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - used
     - contents
   * - u_post_lo, u_post_hi
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 576 words
     - posterior LLRs, 8 bits, lanes 0-7 and 8-15
   * - u_msg
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - 1,536 words
     - check messages, 4 bits x 16 lanes
   * - u_ctrl
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 424 words
     - table (64), syndrome by row group (72), received bits (288)
   * - u_stage0, u_stage1
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 360 + 128 words
     - one staged frame and syndrome each, two base-matrix tables each

Every macro sits behind a wrapper with registered pins and a capture
register at its output, with no logic between the macro and either. A_DLY is
tied high as the datasheet asks. The BIST port of each macro is driven by its
level's March C- engine.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - core_clk
     - 11.36 ns (88 MHz)
     - cores, parser, staging, dispatcher, controller, arbiter, BIST
   * - link_clk
     - 16 ns (62.5 MHz)
     - west and north stream registers, link sides of the FIFOs
   * - tck
     - 50 ns (20 MHz)
     - TAP; every flop in scan shift

The three clocks are asynchronous. Every crossing goes through a two-flop
synchronizer or an asynchronous FIFO with Gray pointers.

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - clocks
   * - func
     - 0
     - core_clk, link_clk and tck as above
   * - shift
     - 1
     - the clock muxes put tck on the core_clk and link_clk trees
   * - bist
     - 0
     - as func, with the March C- engines running at core_clk

In shift, test_mode also holds every reset synchronizer released and forces
the clock gates open. There are ten chains: two in each core and two at the
top, one for each top clock domain. Each chain starts and ends in a top-level
flop near the west edge on the TAP's tck branch, with lockup latches into the
muxed trees, so the test pins' registers stay inside the port-skew window.

SRAM clock pins are scheduled about 0.8 ns ahead of their registers at the
slow corner. The data input hold of these macros is worst at the slow corner
(1.03 ns against 0.40 ns at the fast one), and the early clock also gives the
read path its margin.

Throughput
----------

One core takes one 16-row edge-word every two cycles, because the memories
are single-port and the posterior loop reads and writes them in alternate
cycles. An iteration has 64 x 24 x 2 = 3,072 slots. Layer hazards add stalls
(a read of a posterior word that is still in flight waits), and the loop takes
at most 9 cycles beyond a layer's 2d-cycle row scan, so the worst case over
any legal table is 3,072 + sum over layers of (2d + 9) = 3,072 + 128 + 54 =
3,254 cycles. The hard cap is 3,300, enforced by the watchdog.

About 98 Mb/s is 36,864 bits (four frames) every 33,000 cycles at 88 MHz,
that is 98.3 Mb/s. Load and unload cannot hide behind decoding, because two
frames need 1,152 posterior words of 1,024. A frame's ten iterations plus
about 1,200 cycles of load and unload must then fit 33,000 cycles, so the
workload's iterations must average at most about 3,180 cycles, or 108 stall
cycles. The code table orders each layer's edges to stay under that.

Floorplan
---------

Utilization is counted as standard cells plus macros over the core area,
as the floorplan and placement reports count it.

Decoder core
~~~~~~~~~~~~

The four macros cover 2 x 784.48 x 336.46 + 784.48 x 626.70 + 416.64 x
191.34 um2, which is 1.10 mm2. The plan's estimate of the logic is about
4,300 flops (row buffer, corner turn, macro registers, lane state,
scoreboard, ports) at 63.5 um2 as scan flops, and about 0.48 mm2 of cells in
all. At 52% starting utilization that gives 1.58 / 0.52 = 3.04 mm2, about
1,640 x 1,860 um. The first synthesis gave 6,546 flops and 0.61 mm2 of cells
counted as scan flops, so the outline became 1,640 x 2,052.54 um, derived in
flow/ldpc_core/README.rst. The width is set by the south SRAM row.

- South row: u_post_lo and u_post_hi side by side, mirrored so that their
  pins face north.
- North row: u_msg and u_ctrl at the east end, pins facing south, leaving a
  window of about 400 um at the west end where the logic reaches the north
  edge. The core's ports sit in that window.
- Between the rows, the logic band: lanes 0-7 over u_post_lo, lanes 8-15 over
  u_post_hi, the rotators between the posterior capture registers and the
  lanes, u_msg's capture registers at its pins, the sequencer near u_ctrl.
- Signals on Metal1 to Metal5. Grid on Metal1 rails, Metal5 straps (which
  cross the macros' Metal4 supply pins) and TopMetal1 straps. Supply pins on
  TopMetal1.

Top
~~~

::

   north edge: out_* at the north-east, VDD/VSS taps at 1/4 and 3/4
   +----------------+--+----------------+--------+
   | u_core0 (MX)   |ch| u_core1 (MX)   | output |
   |  ports south   |  |  ports south   | FIFO,  |
   +----------------+--+----------------+ stream |
   |  logic band: input FIFO, parser, staging,    |
   |  dispatcher, controller, TAP, BIST           |
   +----------------+--+----------------+--------+
   | u_core2 (R0)   |ch| u_core3 (R0)   | keep-  |
   |  ports north   |  |  ports north   | out    |
   +----------------+--+----------------+--------+
   south edge: taps at 1/8 and 3/8; west edge (in_*, test pins): tap at 1/2

- The channels between the cores of a row are plain and at most 40 um. Both
  rows of cores face the band, so every core port meets top logic directly.
- The south-east keep-out, about 6% of the die, is reserved for the chip's
  OTP fuse bank. It has placement and routing blockages on Metal1 to
  TopMetal1, and only TopMetal2 crosses it.
- Grid: Metal1 rails in the band and the north-east area; Metal5, TopMetal1
  (vertical) and TopMetal2 (horizontal) straps; a TopMetal2 ring. The cores
  join it by TopMetal1-to-TopMetal2 vias only.
- VDD and VSS each enter at five taps on the ring, side by side: two on the
  north edge, two on the west half of the south edge, one on the west edge.
  Sign-off's IR analysis is fed at those points.

The plan's estimate was about 3.95 x 3.95 mm. With the cores at their
synthesized height the die of release 1.0 is 4,604.32 x 4,605.76 um, derived
in flow/seashore_ldpc/README.rst.

Outline of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 made the die square by widening the east column to 1,044.16 um
(from the east cores to the core area's east edge), and its keep-out took
the column's whole width, so the keep-out came out square as well (1,124.16 x
1,132.00 um). Besides the keep-out the column held only the 600 x 300 um
north stream region, and about 3 mm2 of it, 15% of the die, held nothing but
fill and the grid. Release 1.1 keeps the netlists, the constraints and the
arrangement and changes only the outlines.

The requirements ask for about 6% of the outline at the south-east corner
and set no aspect. We make the keep-out 6.0% of the die and at most twice as
tall as wide, and set the die's width from the keep-out's width. The fuse
bank and its clamp need a usable footprint, and the requirements give none,
so we bound the aspect at 2:1 rather than narrow the corner further. The
taller the keep-out, the narrower the column it needs, so we take it at 2:1.
The die is then near-square only if the cores are wider and shorter than in
1.0, so the core is laid out again at the same 52% starting utilization.

The floorplan scripts repeat these sums:

- The core's width is 1,640 um plus whole sites (0.48 um), so that the
  channels at the top stay exactly 40.00 um. Its core area is the width less
  two 10.08 um margins, rounded down to whole sites, and its height is the
  cells and SRAMs over 52%, rounded up to whole rows (3.78 um), plus two
  11.34 um margins.
- The band between the core rows is the top's own cells at 45% plus the
  staging SRAMs with a 20 um halo, over the width of both cores and their
  channels, rounded up to whole rows, but at least the staging SRAMs'
  height, their 20 um gap to the north cores and a 90 um wiring channel
  under them, which binds at 80 rows (302.40 um). The die's height H is the
  102.06 um and 100 um margins, both core rows and the band.
- The keep-out starts x0 = 20 um east of the east cores, measured from the
  die's west edge (3,651.04 um for the chosen core). For a keep-out w wide
  and 2w tall, 2w\ :sup:`2` = 0.06 (x0 + w) H. The die's width x0 + w is
  rounded up to whole sites, and the keep-out's height is its 6.0% share
  over its width, rounded up to a whole micron.

We step the core's width one site at a time. Every width whose core die stays
within the locked 3,367,000 um2, whose top has sides within 1% of each other
and whose keep-out stays within 2:1 after rounding is a candidate. The first
derivation set the band from the cells alone (75 rows near these widths) and
took 1,725.44 um. The first top layout then overflowed global routing under
the staging SRAMs (runs/outline-1.rst), the band gained its wiring channel,
and the table below is derived again with it:

.. list-table::
   :header-rows: 1

   * - core width (um)
     - core die (um2)
     - top die (um)
     - top die (um2)
     - sides apart
     - note
   * - 1,640.00
     - 3,366,166
     - 4,246.72 x 4,609.54
     - 19,575,426
     - 7.9%
     - 1.0's core, not near-square
   * - 1,718.72
     - 3,365,323
     - 4,401.76 x 4,420.54
     - 19,458,156
     - 0.4%
     - candidate
   * - 1,722.08
     - 3,365,392
     - 4,408.48 x 4,412.98
     - 19,454,534
     - 0.1%
     - candidate
   * - **1,725.44**
     - **3,365,436**
     - **4,415.20 x 4,405.42**
     - **19,450,810**
     - **0.2%**
     - **taken**
   * - 1,728.80
     - 3,365,455
     - 4,421.92 x 4,397.86
     - 19,446,985
     - 0.5%
     - candidate
   * - 1,732.16
     - 3,365,448
     - 4,428.64 x 4,390.30
     - 19,443,058
     - 0.9%
     - candidate, the smallest

We keep 1,725.44 um (1,640 um and 178 sites). With the band's channel the
smallest candidate is 1,732.16 um, 7,752 um2 (0.04%) smaller, with sides
0.87% apart, at the edge of the 1% bound. The change came after the core had
been laid out and judged at this width, and 0.04% does not pay for another
core layout. Without the channel, the first derivation had found 1,725.44 um
the smallest die whose sides stayed well inside 1%, and had set aside
1,722.56 um because its unrounded die width ended 34 nm past a site
boundary, so that a rounding difference would have given a keep-out over
2:1. Keeping 1.0's core and making only the keep-out 2:1 would save less
(1.63 mm2 against 1.76 mm2) and leave an aspect of 0.92, which is not
near-square.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
   * - core die
     - 1,640.00 x 2,052.54 um
     - 1,725.44 x 1,950.48 um
   * - core area, starting utilization
     - 1,619.52 x 2,029.86 um, 51.98%
     - 1,704.96 x 1,927.80 um, 51.99%
   * - top die
     - 4,604.32 x 4,605.76 um (21,206,393 um2)
     - 4,415.20 x 4,405.42 um (19,450,810 um2, 8.3% less)
   * - band between the core rows
     - 298.62 um
     - 302.40 um
   * - east column (east cores to core area's edge)
     - 1,044.16 um
     - 684.16 um
   * - keep-out
     - 1,124.16 x 1,132.00 um, 6.0%
     - 764.16 x 1,528.00 um (2.000:1), 6.0%

- The core's ports keep their 1.0 places along the core's north edge. Their
  window ends at 408.50 um from the core's west edge, 10 um short of where
  u_msg stood in the 1,640 um core. The north row is pinned to the
  north-east corner and moves 85.44 um east, so without that bound the
  window would follow it.
- At the top, everything is placed from the new outline. The cores are 102 um
  shorter, the band 4 um taller and the east cores 85.44 um further east. The staging SRAMs keep
  their place against the north cores and east of the west cores' port
  window, which is where they were relative to the ports in 1.0.
- The south row keeps u_post_lo and u_post_hi at the west end, so the
  posterior path is as long as in 1.0. The extra width lies east of
  u_post_hi, 131 um to the core area's edge where 1.0 had 46 um.
- The north stream region (600 x 300 um) fits in the 684.16 um column above
  the keep-out, 20 um from the east cores, as in 1.0. The out_* pins stay on
  the north edge over the column.
- The keep-out reaches 1,528 um up the east column where 1.0's reached
  1,132 um, so the column's TopMetal1 straps are 396 um shorter and u_core3's
  east side is fed over longer TopMetal2 runs from the west ring. TopMetal2
  still crosses the keep-out. A resistor model that scales 1.0's measured
  drop at u_core3 (0.782% at the top at peak, 1.017% at 1.25 times peak over
  both levels) by the longer straps puts it about 11% higher: about 0.87%
  against the top's 1.2% share, and about 1.12% against 2%. The IR runs of
  1.1 replace that estimate.
- For a chip that integrates 1.0, the outline, the keep-out corner (a fuse
  bank and clamp wider than 762 um no longer fit), every supply tap and the
  pin ranges move (doc/integration.rst).

RTL freeze
----------

The RTL is frozen from the commit that adds this section. A later change
needs a reason from a report, a review finding or a failing test, and is
recorded with it. The outlines below come from the frozen netlists, with
every flop counted as a scan flop.

.. list-table::
   :header-rows: 1

   * - level
     - die
     - core area
     - starting utilization
   * - ldpc_core
     - 1,640.00 x 2,052.54 um (3,366,166 um2)
     - 1,619.52 x 2,029.86 um (3,287,399 um2)
     - 52.0% (609,638 um2 of cells, 1,099,246 um2 of SRAMs)
   * - seashore_ldpc
     - 4,604.32 x 4,605.76 um (21,206,393 um2)
     - 4,404.00 x 4,403.70 um (19,393,895 um2)
     - 72.1% (four cores, two SRAMs and 366,364 um2 of cells)

The top's die is square to within 1.5 um. Its south-east keep-out is
1,124.16 x 1,132.00 um (1,272,549 um2), 6.0% of the die.

Release 1.1 changes only the outlines, from the same frozen RTL (the sums
of the floorplan scripts, confirmed by the runs as they come):

.. list-table::
   :header-rows: 1

   * - level
     - die
     - core area
     - starting utilization
   * - ldpc_core
     - 1,725.44 x 1,950.48 um (3,365,436 um2)
     - 1,704.96 x 1,927.80 um (3,286,822 um2)
     - 52.0% (609,638 um2 of cells, 1,099,246 um2 of SRAMs)
   * - seashore_ldpc
     - 4,415.20 x 4,405.42 um (19,450,810 um2)
     - 4,214.88 x 4,203.36 um (17,716,658 um2)
     - 78.9% (four cores, two SRAMs and 365,554 um2 of cells)

The top's sides are 0.2% apart. Its keep-out is 764.16 x 1,528.00 um
(1,167,636 um2), 6.0% of the die. The top's netlist is synthesized again
from the frozen RTL against the new core's timing view, and counts 365,554
um2 of cells where 1.0's had 366,364 um2.

Release 1.2 changes neither outline nor netlist from synthesis. Its ECO
adds hold buffers on the routed 1.1 databases only (section Release 1.2):

.. list-table::
   :header-rows: 1

   * - level
     - die
     - cells added by the ECO
     - start cells moved, resized or removed
   * - ldpc_core
     - 1,725.44 x 1,950.48 um, as 1.1
     - none (fill renamed only)
     - none
   * - seashore_ldpc
     - 4,415.20 x 4,405.42 um, as 1.1
     - 1,440 hold buffers and one antenna diode
     - none

Release 1.2
-----------

Release 1.1 was laid out, signed off and checked with the flow platform's
copy of the standard-cell Liberty, revision 0.1.3. Synthesis reads the
kit's own copy, revision 0.1.4, which is the kit's current release. Timed on
0.1.4, the 1.1 layouts fail flat hold in shift at the fast corner by
0.038 ns on the paths into u_output_fifo.rd_data, where 0.1.3 gives
+0.100 ns (runs/own-checks-5.rst). Release 1.2 moves the sign-off of record
to 0.1.4 and keeps the block clean on 0.1.3, by a timing ECO on the routed
1.1 databases. The 1.1 figures below are flat (own check) unless a level is
named, and the 0.1.4 ones at a level are sign-off's.

The RTL, the constraints, the budgets and the 1.1 layout scripts stay as
they are, and make still rebuilds the 1.1 databases from them. The outlines,
pins, grid, taps, clock trees and keep-out of both levels do not change.

Library revisions
~~~~~~~~~~~~~~~~~

The platform holds copies of the standard-cell views and of two SRAMs
(RM_IHPSG13_1P_1024x64_c2_bm_bist and RM_IHPSG13_1P_2048x64_c2_bm_bist). We
compared every view that both copies hold. The delay, transition and
constraint tables of the 59 cell types that the netlists use were compared
table by table; the other 25 types were compared at the library level only.

.. list-table::
   :header-rows: 1

   * - view
     - platform's copy
     - kit's copy
     - effect on this design
   * - cell Liberty, library level
     - revision 0.1.3 (June 2025)
     - revision 0.1.4 (November 2025)
     - Same 84 cells, areas, pins, functions, units and operating
       conditions at all six corners. Leakage moves by at most 0.03%.
   * - cell Liberty, pin capacitance
     - one value a pin
     - a rise and a fall range around each nominal value, about -27% to
       +39% of it; nominal values move by under 0.1%
     - The cause of the hold miss (next section): the timer takes the low
       end on early paths and the high end on late ones.
   * - cell Liberty, tables of the 59 types in use
     - as 0.1.4 but for eight types
     - six combinational types move by at most 0.7% (under 0.1% at 50 ps
       and 10 fF), and dfrbpq_1 and dfrbpq_2 change their constraint
       tables by at most 4.6 ps
     - Negligible. No cell on the failing paths has a changed table.
   * - cell Liberty, footprints
     - one footprint a size for nand2b
     - nand2b_1 and nand2b_2 share one
     - None for the ECO, which resizes no cell.
   * - cell LEF
     - ``BUSBITCHARS "<>"``
     - ``BUSBITCHARS "[]"``
     - None. No cell has a bus pin.
   * - technology LEF, Metal2
     - ``WIREEXTENSION 0.10``
     - no such line
     - None. 0.10 um is half the wire width, the default, and no routed
       wire carries an extension of its own.
   * - technology LEF, TopMetal1
     - ``PITCH 2.28``
     - ``PITCH 3.28``
     - None. Both levels set their own TopMetal1 tracks and route signals
       only up to Metal5.
   * - technology LEF, TopMetal2
     - ``SPACING 2`` only
     - adds a spacing table, 5 um between lines 5 um wide or more that run
       side by side over 50 um (TM2.bR)
     - None. The two 30 um rings are exactly 5.00 um apart, the closest
       TopMetal2 pair, and all 229 TopMetal2 shapes meet both copies. The
       own TM2.bR check already judges the rule.
   * - technology LEF, TopVia1 rule
     - ``viagen56``, enclosures 0 (Metal5) and 0.61 um (TopMetal1)
     - ``viaTop1Array``, enclosures 0.1 and 0.42 um
     - Both final DEFs cite ``viagen56`` by name (2 via definitions each).
       Their vias already have 0.10 to 0.45 um of Metal5 and 0.42 um or more
       of TopMetal1.
   * - technology LEF, TopVia2 rule
     - ``viagen67``, enclosures 0.5 (TopMetal1) and 0.55 um (TopMetal2)
     - ``viaTop2Array``, enclosures 0.5 and 0.5 um
     - The top's DEF cites ``viagen67`` in 9 via definitions; the core's
       DEF cites none.
   * - SRAM Liberty, 1024x64 and 2048x64
     - ``max_capacitance`` of A_DOUT written as ``"6.4e-14"``
     - written as ``0.064`` (pF)
     - None. Both are 64 fF and every table is equal. The flow reads the
       kit's files, and sign-off rewrites the platform's into files equal
       to the kit's.
   * - SRAM GDS
     - no boundary shape
     - a prBoundary box over the outline
     - None. Both levels merge the kit's SRAM GDS.

The ECO layout keeps the platform's technology LEF, which it was routed
with. Read with the kit's technology LEF, both final DEFs stop in the DEF
reader at the via rules ``viagen56`` and ``viagen67``, which only the
platform's copy defines. The vias already meet the kit's enclosures and the
TopMetal2 shapes its spacing table, so a switch would change no shape. The
cell LEF stays with it, and sign-off reads the same two files in all four
configurations below. The hand-off carries no DEF. Its abstract names
layers, not via rules, and make handoff reads it back with each copy of the
technology LEF. The hand-off states both revisions: timing views on the
kit's Liberty 0.1.4, abstract and layouts on the platform's technology LEF.

Cause of the hold change
~~~~~~~~~~~~~~~~~~~~~~~~

We timed the 1.1 layouts on 0.1.4 at both levels and flat, in every mode
at slow, typical and fast (runs/liberty-0.1.4-1.rst). Setup moves by at most
0.12 ns. Hold fails only at the top, in shift at fast, on 15 endpoints
u_output_fifo.rd_data[N] (worst -0.039 ns at the top's sign-off, TNS
-0.369 ns, and -0.038 ns flat). The core's worst hold drops from +0.116 to
+0.095 ns at fast and passes.

The delay and constraint tables of every cell on the failing paths are the
same in both revisions. What changed is that 0.1.4 gives every input pin a
capacitance range around the unchanged nominal value (sg13g2_inv_16 A, for
example, 34.9 to 56.2 fF around 46.9 fF), where 0.1.3 gave one value. The
timer takes the low end on early paths and the high end on late ones. In a
hold check the launch clock and the data are early and the capture clock is
late. In shift, tck reaches the output FIFO's entries through the core_clk
mux and tree and its read register through the link_clk mux and tree, and
the two branches share only the port, so the spread is not given back by
reconvergence. On the worst path the launch branch is 0.054 ns earlier, the
data 0.009 ns and the capture branch 0.076 ns later (flat, rounded parts
of a 0.140 ns change from +0.101 to -0.039 ns on this path). With
only the range lines removed from a copy of the 0.1.4 file, flat timing
gives the 0.1.3 figures exactly.

Any path whose branches part near a clock root carries this spread, so a
repair timed on 0.1.3, as the 1.1 layout flow is, cannot see it. The fix
must be on the data side, since the clock trees stay, and these endpoints
have at least 3.44 ns of setup in func and 20 ns in shift.

The ECO
~~~~~~~

We build in this order: core 1.1, top 1.1, the core's ECO, the top's ECO.
Each ECO works on a copy of its level's routed 1.1 database in a folder of
its own (build/ldpc_core_eco, build/seashore_ldpc_eco), so that no input of
a 1.1 stage changes. This matters because the top's stage keys hash the
core's views, and its GDS merge reads the core's GDS. Each reader of the
core takes the 1.2 path below:

.. list-table::
   :header-rows: 1

   * - reader
     - release 1.1
     - release 1.2
   * - top's GDS merge
     - build/ldpc_core/ldpc_core_final.gds
     - build/ldpc_core_eco/ldpc_core_final.gds
   * - top ECO's timing of the cores
     - (the 1.1 top flow) build/ldpc_core/abstract
     - build/ldpc_core_eco/views_0.1.4
   * - sign-off's core macro at the top, 0.1.4
     - build/ldpc_core/abstract, core run build/signoff/ldpc_core
     - build/ldpc_core_eco/views_0.1.4 and the ECO GDS, core run
       build/signoff/ldpc_core_eco
   * - sign-off's core macro at the top, 0.1.3
     - (as above)
     - build/ldpc_core_eco/views_0.1.3 and the ECO GDS, core run
       build/signoff/ldpc_core_eco_013
   * - top's LVS (sign-off, through the core macro's GDS)
     - build/ldpc_core/ldpc_core_final.gds
     - build/ldpc_core_eco/ldpc_core_final.gds
   * - own checks (flat timing reads each run's layout/final.v and
       parasitics)
     - build/signoff/ldpc_core and seashore_ldpc, build/ldpc_core/abstract
     - build/signoff/ldpc_core_eco and seashore_ldpc_eco,
       build/ldpc_core_eco/views_0.1.4
   * - hand-off (writes the top's abstract and Liberty itself)
     - build/ldpc_core, build/seashore_ldpc, build/ldpc_core/abstract,
       on 0.1.3
     - build/ldpc_core_eco, build/seashore_ldpc_eco,
       build/ldpc_core_eco/views_0.1.4, on 0.1.4

The ECO script (eco/hold_eco.tcl) runs at each level in the same steps:

- Read the 1.1 final database with the kit's 0.1.4 standard cells at the
  slow and fast corners, and the macros' libraries (at the top, the ECO
  core's 0.1.4 views).
- Hold every start cell, that is every instance of the 1.1 final database
  but fill, in place (FIRM) and out of sizing (dont_touch), clock-tree
  cells and registers among them, then take out the fill, so that new cells
  can only go into sites that fill held.
- Time func and shift, each at slow and fast, on the routed layout
  extracted with the kit's extraction rules and the technology LEF's cut
  resistances, and repair hold to the 0.1 ns margin of the routed repair of
  1.1, and setup, slew or capacitance where one fails. The repair routes its
  changes incrementally on the database's own routing layers (Metal2 to
  Metal5, stored at the 1.1 floorplan), repairs antennas on the nets it
  routed and extracts again. bist holds the test pins as func does and has
  its paths, as in the 1.1 flow. The margin is taken at the flow's
  extraction, as in 1.1, where it gave +0.116 ns (core) and +0.099 ns (top)
  at sign-off.
- Fail unless every start cell is still there, on its master, place and
  orientation. Give each start cell its 1.1 placement status back, lay fill
  again under the prefix ECO_FILLER_, connect supplies and check placement.
- Write the database; the flow's final step writes the DEF, netlist and
  parasitics, and its GDS step merges the GDS.
- Check the result (eco/eco_check.tcl, scripts/eco_compare.py). The start
  and the ECO database are each timed on 0.1.4 on a fresh extraction, in
  sessions of their own. The ECO layout must meet setup and hold, and no
  register's clock may arrive more than 10 ps (a fifth of the hold
  uncertainty) from where it did. The router can move wires of nets that it
  passes, clock nets among them, and no setting stops it, so the check
  bounds the effect rather than forbidding it.

The core's ECO comes first. Its abstract and Liberty views are written on
both revisions, one corner a session, into views_0.1.4 and views_0.1.3, and
make fails unless the abstract equals the one that the 1.1 top was laid out
with. The top's ECO reads the 0.1.4 views.

The repair loads only 0.1.4. Its tables equal 0.1.3's on every cell type
that the failing paths use and differ by at most 0.7% and 4.6 ps on eight
others, and each 0.1.4 capacitance range contains the 0.1.3 value. A path
is therefore at least as slow on 0.1.4 for setup and at least as fast for
hold as on 0.1.3, so a layout that meets the margin on 0.1.4 is expected to
meet it on 0.1.3 too. A buffer can still move a neighbour's timing, since it
changes its driver's load, so the sign-off timing runs on 0.1.3 below are
the check.

At the flow's extraction the core's hold on 0.1.4 is +0.108 ns (sign-off:
+0.095 ns), above the margin, so the core's ECO adds nothing. Its layout is
the 1.1 layout with its fill renamed, signed off again on 0.1.4. The top's
hold on 0.1.4 was -0.038 ns at the flow's extraction. The repair added
1,440 hold buffers and its antenna repair one diode, for +0.101 ns after
routing (sign-off: +0.104 ns on 0.1.4 and +0.110 ns on 0.1.3), with setup
at +2.28 ns. The top's clock arrivals moved by -0.75 to +5.62 ps over func
and shift at slow and fast, the largest at the slow corner. Fill is renamed at
both levels so that the ECO's fill can be told from 1.1's; fill named by
row and site would otherwise pass to other masters under the same names.

Sign-off of 1.2
~~~~~~~~~~~~~~~

Both copies use the same file and library names, so one configuration
cannot time both. Each level gets two:

.. list-table::
   :header-rows: 1

   * - configuration
     - standard cells
     - core views and run (top)
     - runs
   * - signoff/ldpc_core_eco.toml
     - kit's 0.1.4
     -
     - whole, of record
   * - signoff/ldpc_core_eco_013.toml
     - platform's 0.1.3
     -
     - timing
   * - signoff/seashore_ldpc_eco.toml
     - kit's 0.1.4
     - views_0.1.4, build/signoff/ldpc_core_eco
     - whole, of record
   * - signoff/seashore_ldpc_eco_013.toml
     - platform's 0.1.3
     - views_0.1.3, build/signoff/ldpc_core_eco_013
     - timing

Each names the three corners as the kit's Liberty files end, with the
revision's file as the corner's library, includes the level's locked
limits, and has a [frozen] table against the 1.1 final DEF that keeps
logic, clock_tree, placement, pins, pin_order and outline. The check leaves
fill out of placement, and the ECO moves no start cell, so placement is
kept. The top keeps the 1.1 die-area goal of 19,500,000 um2, and the core
the locked 3,367,000 um2. At the core the renamed fill is also what lets the
check run at all, since it refuses a start that is the final layout itself;
it then shows that nothing but fill changed. Electrical checks on 0.1.4
judge slew and capacitance on every net, clock nets included, at the upper
ends of the capacitance ranges. A clock net that failed there could not be
mended by this ECO, which leaves the trees alone, and would need a clock
tree change.

make signoff rebuilds 1.1, applies both ECOs, runs each level's 0.1.4
configuration whole and its 0.1.3 configuration for timing, then the own
checks, and fails where any of them fails. Flat timing runs on both
revisions in func, shift and bist at slow and fast, 0.1.4 of record. The
1.1 configurations stay runnable on the 1.1 layouts.

Budgets
-------

Timing
~~~~~~

- Setup at the slow corner (1.08 V, 125 C) with 5% OCV, early and late, on
  cells and nets, and 3% of the period as setup uncertainty: 0.341 ns on
  core_clk, 0.48 ns on link_clk, 1.5 ns on tck.
- Hold with 50 ps of uncertainty at the fast and at the slow corner.
- The 2048x64 read path binds core_clk. Its 9.1 ns slow-corner access leaves
  about 1.1 ns at a plain clock, so its capture flops sit at its pins and its
  clock pin is scheduled early.
- Placed timing must come within about 5% of the period (WNS no worse than
  -0.57 ns on core_clk) before detailed routing starts.
- Every port is registered, at the top and at the core boundary. Top port
  budgets are those of the interface table; the core's are derived in
  flow/ldpc_core/README.rst.

IR drop and current density
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification allows 2% static drop per rail at 1.25 times peak power.
We check at the power of the peak window (below), so the limit there is 2% /
1.25 = 1.6%. It is shared between the levels because their drops add: 0.4%
in the core and 1.2% at the top. The core's own drop is estimated under
0.1%, so the top's grid is the hard part. A resistor model of the top at
about 200 mW puts the north-east core's drop at 13 mV with TopMetal2
covering 20% of the area for each net and a 30 um ring, and 7 mV at 35% and
50 um. The first grid starts from about 25% and is sized from the first IR
run.

Peak power is the specification's: four cores decoding back-to-back frames
at a 5% error rate and the iteration cap, with the sustained workload's
activity. "At the iteration cap" is read as decoding with the cap in force,
the workload configuration's cap of 10 iterations (register 0x40), which
the specification's throughput figure also assumes: each frame runs until
its syndrome check passes or the cap is reached, and the next frame follows
at once. The workload's 15 frames at 5% errors take 5 to 10 iterations, two
of them the full 10; a frame that ran to the cap and failed would keep its
core decoding at the same activity a cycle. Peak is therefore the
stretch in which every core decodes, without the start, when the cores are
still being configured and loaded, and without the drain, when they run dry
one by one after the last frame is released. The bench prints that window on
the workload run: from the release of the fourth frame into a core, when
each core holds one, to the release of the last frame (FIGURE peak_from_ns
and peak_to_ns; 48.4 us to 1,247.2 us of a 1.75 ms run at seed 1). Both
levels' sign-off power and drop, and the project's current-density and drop
check, which reads the sign-off run's currents, take that window. Inside it a
core is without a frame between its result and the release of its next
frame: 12 frames ended inside the window, and each left its core empty for a
while, 2.2% of the four cores' time in all (FIGURE peak_frames_ended and
peak_core_idle_pct). That idle share is kept in the figure, not scaled out:
the 1.25 factor of the specification covers far more.

Current density in every strap and via stays under 70% of the technology
LEF's DC limit at 1.25 times peak power. TopMetal2 lines wider than 5 um keep
5 um apart where they run side by side for more than 50 um (the kit's rule
TM2.bR), straps and ring included.

Size
~~~~

The plan started from 16,000 cells for the core and 12,000 for the top's own
logic. The measured sizes are larger:

- Core: 27,456 cells after synthesis at 16 lanes (6,546 registers). The
  signed-off layout of release 1.0 holds 33,646 placed cells (signoff-clean-1
  at 78327ac) and that of release 1.1 holds 35,253 (core-signoff-4), of
  which 1,466 are the buffers of the hold repair on the routed layout. The
  locked sign-off limit plans 32,000 for the partition.
- Top: 14,056 cells after synthesis (4,349 registers) in 1.0, and 14,007 in
  1.1, where the same RTL is synthesized against the new core's timing view.
  Sign-off counts 19,963 placed cells in 1.0 and 20,072 in 1.1. Both levels
  together hold about 161,000 placed cells in 1.1, against about 76,000
  planned. The ECO of 1.2 adds 1,441 cells at the top and none in the core,
  about 162,500 in all.

LANES stays 16. No synthesis at 12 lanes was run; the decision was made on
the 16-lane netlist. Of its 6,546 registers, 1,104 sit in the lanes and
2,376 in the row buffer, both sized by the lane count, and 768 in the corner
turn, which is partly. Taking those and the rotators' logic as scaling with
lanes, 12 lanes would remove roughly a quarter of them: an estimate of 4,000
to 6,000 of the core's placed cells, which still leaves it near 28,000, far
over the 16,000 planned. It would not shrink the memories, whose shapes and
word widths the interface fixes, so the core's outline, set by its four
SRAMs, would hardly change. It would lengthen an iteration from 3,072 to
4,096 cycles and cut the workload's throughput by a quarter, and the memory
maps, the edge-word format and the corner turn are all built on 16 rows a
word. 16 lanes were kept for those reasons.

Resets
~~~~~~

The minimum reset lengths of doc/interface.rst cover the longest path that
each reset must clear. A core or link reset must reach the other domain
through a two-flop synchronizer, stop that side's FIFO accesses and clear its
pointer there. At 62.5 MHz that is three link_clk edges (48 ns) after the
synchronizer's two, 80 ns in all, plus the same again for the release
handshake; 200 ns leaves margin over both. trst_n clears only flops on tck
and needs one tck period; 100 ns is two.
