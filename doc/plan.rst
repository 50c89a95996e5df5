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
     - 10.0 ns (100 MHz) from release 1.3, 11.36 ns (88 MHz) in 1.1 and 1.2
     - cores, parser, staging, dispatcher, controller, arbiter, BIST
   * - link_clk
     - 16 ns (62.5 MHz)
     - west and north stream registers, link sides of the FIFOs
   * - tck
     - 50 ns (20 MHz)
     - TAP; every flop in scan shift

The three clocks are asynchronous. Every crossing goes through a two-flop
synchronizer or an asynchronous FIFO with Gray pointers. core_clk's period
is set in one file, constraints/core_clk_period.tcl, which the func and
bist constraints of both levels source.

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

SRAM clock pins are scheduled ahead of their registers at the slow corner.
The data input hold of these macros is worst at the slow corner (1.03 ns
against 0.40 ns at the fast one), and the early clock also gives the read
path its margin. In 1.1 and 1.2 every SRAM led by about 0.8 ns. From 1.3
the lead is set by macro type: 0.95 ns for the 2048x64, 0.9 ns for the
1024x64 and 0.8 ns for the 512x32 (section SRAM clock leads).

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
that is 98.3 Mb/s. At the 100 MHz of release 1.3 the same cycles give
111.7 Mb/s, which is that release's goal. Load and unload cannot hide
behind decoding, because two frames need 1,152 posterior words of 1,024. A
frame's ten iterations plus about 1,200 cycles of load and unload must then
fit 33,000 cycles, so the workload's iterations must average at most about
3,180 cycles, or 108 stall cycles. The code table orders each layer's edges to stay under that.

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

Release 1.3 synthesizes the frozen RTL again, at 10.0 ns on the kit's
Liberty 0.1.4, and lays both levels out afresh in the 1.1 outlines (section
Release 1.3). The core's die is set by its floorplan script rather than
from the netlist, so the netlist must fit it:

.. list-table::
   :header-rows: 1

   * - level
     - die
     - core area
     - starting utilization
   * - ldpc_core
     - 1,725.44 x 1,950.48 um (3,365,436 um2), fixed
     - 1,704.96 x 1,927.80 um (3,286,822 um2)
     - 52% planned, at most 52.5%, that is at most 626,335 um2 of cells
       beside the 1,099,246 um2 of SRAMs (1.1: 609,638 um2)
   * - seashore_ldpc
     - 4,415.20 x 4,405.42 um (19,450,810 um2), as 1.1
     - 4,214.88 x 4,203.36 um (17,716,658 um2), as 1.1
     - the band stays at its 80-row floor while the top's cells stay
       under about 397,400 um2 at 45% (1.1: 365,554 um2)

The first floorplan run of each 1.3 netlist gives its measured figure.

Release 1.4 changes the RTL after the freeze, as an ECO on the routed 1.3
databases (section Release 1.4). The reason is a missing function, not a
report: the min-sum offset was fixed at 1, so it could not follow the
channel magnitude that the upstream sets in the rate table. The change is a
patch in eco/ (register 0x44, the offset in the frame records and job word
0 bits [8:7], the core's job register, a copy in each lane and the lanes'
candidate), and the frozen RTL stays as it is.

.. list-table::
   :header-rows: 1

   * - level
     - die
     - new flops
     - start cells moved or resized
   * - ldpc_core
     - 1,725.44 x 1,950.48 um, as 1.3
     - 34
     - none
   * - seashore_ldpc
     - 4,415.20 x 4,405.42 um, as 1.3
     - 14
     - none

Release 1.5 makes 1.4's patch the source (section Release 1.5): rtl/ is
1.4's patched copy, proved equal to it at both levels, and both levels are
synthesized with the released scripts and laid out afresh in the 1.1
outlines. The reason is the respin base that a late metal-only fix needs:
the function in the source, spare cells and the hold padding recovered.

.. list-table::
   :header-rows: 1

   * - level
     - die
     - synthesized cells
     - starting utilization
   * - ldpc_core
     - 1,725.44 x 1,950.48 um, fixed
     - 28,752 (1.3: 27,337)
     - 52.41% (623,326 um2 of cells), at most 52.5%
   * - seashore_ldpc
     - 4,415.20 x 4,405.42 um, as 1.1
     - 14,015 (1.3: 14,010)
     - the band's 80-row floor holds

Release 1.6 changes the RTL after the freeze, for six defects each shown by
a failing testbench check (section Release 1.6), and lays both levels out
afresh with the 1.5 flow in the 1.1 outlines.

.. list-table::
   :header-rows: 1

   * - level
     - die
     - synthesized cells
     - starting utilization
   * - ldpc_core
     - 1,725.44 x 1,950.48 um, fixed
     - 28,316 (1.5: 28,752)
     - 52.35% (621,329 um2 of cells), at most 52.5%
   * - seashore_ldpc
     - 4,415.20 x 4,405.42 um, as 1.1
     - 14,169 (1.5: 14,057, by synthesis's own count)
     - the band's 80-row floor holds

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

From release 1.3 both levels are laid out with the kit's technology and
cell LEF. We built the 1.3 core's floorplan both ways from the same
netlist. The two DEFs were identical, with the same 27,715 components, 96
pins, grid and special nets, except that two via definitions name the rule
``viaTop1Array`` on the kit's LEF where the platform's copy gives
``viagen56``. Detailed routing on the kit's LEF ended with 0 violations at
both levels. The global route overflow of both levels is given in the run
record runs/outline-13-1.rst. The 1.3 sign-off configurations name the
kit's LEF under [platform]. The 1.1 and 1.2 layouts stay on the platform's
copy, because their DEFs name ``viagen56`` and ``viagen67``.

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
  again under the prefix ``ECO_FILLER_``, connect supplies and check placement.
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

Release 1.3
-----------

Release 1.3 is a faster speed grade of the same frozen RTL. core_clk runs
at 10.0 ns (100 MHz), where releases 1.1 and 1.2 ran at 11.36 ns, and both
levels are laid out afresh from the RTL with the kit's standard-cell Liberty
0.1.4 in every step: synthesis, every layout stage, sign-off, the own checks
and the hand-off. The layout flow no longer reads the platform's 0.1.3,
which ends the 1.2 arrangement of a layout flow on 0.1.3 under a sign-off
on 0.1.4. No ECO follows the routed layout. The hold ECO of 1.2 made up
for a repair that could not see the capacitance ranges of 0.1.4, and the
1.3 repair reads them.

The period is set once, in constraints/core_clk_period.tcl. The other
constraints keep their 1.2 values or follow from the period:

.. list-table::
   :header-rows: 1

   * - item
     - releases 1.1 and 1.2
     - release 1.3
   * - core_clk
     - 11.36 ns (88 MHz)
     - 10.0 ns (100 MHz)
   * - setup and hold uncertainty on core_clk
     - 0.341 ns (3.0%), 50 ps
     - 0.341 ns (3.4%), 50 ps
   * - OCV, corners
     - 5%, slow and fast
     - 5%, slow and fast
   * - the core's port budgets, half the period
     - 5.68 ns
     - 5.0 ns
   * - bounds between core_clk and link_clk or tck (set_max_delay),
       core_clk's period
     - 11.36 ns
     - 10.0 ns
   * - placed timing before detailed routing, 5% of the period
     - -0.57 ns
     - -0.50 ns
   * - link_clk, tck and every port budget on them
     - 16 ns, 50 ns
     - as 1.2

A block signed off at 10.0 ns serves a chip that clocks it at 88 MHz with
more setup margin and the same hold. The 10.0 ns period, the throughput at
100 MHz (at least 111.7 Mb/s, which is 98.3 Mb/s x 100/88) and the power at
100 MHz are the project's own goals. The locked limits do not change.

Timing at 10.0 ns
~~~~~~~~~~~~~~~~~

We timed the 1.2 layouts at 10.0 ns for this plan. The timer (OpenROAD)
read the final netlists and sign-off parasitics of the core and top runs of
signoff-clean-3, the kit's cell Liberty 0.1.4 and SRAM Liberty, at the top
the core's 0.1.4 views, and the func constraints of both levels with the
period at 10.0 ns, one corner a session, at slow and at fast (outputs in
build/plan13). The figures "timed at 10.0 ns" below come from it. They
equal the 1.2 sign-off figures less 1.36 ns on paths between registers and
less 0.68 ns on the core's port paths, whose outside budget also shrinks by
0.68 ns. bist gave the func figures in 1.2 and was not timed here. shift
runs on tck and does not change, and hold does not depend on the period.

Setup at slow, func:

.. list-table::
   :header-rows: 1

   * - path
     - 1.2 at 11.36 ns
     - 1.2 layout timed at 10.0 ns
     - expected in 1.3
   * - u_msg read, A_DOUT[29] to u_msg.rdata[29] (the core's worst)
     - +1.557 ns (core-eco-signoff-1)
     - +0.197 ns
     - about +0.40 ns at the lead below (estimate)
   * - posterior read, u_post_lo A_DOUT[30] to u_post_lo.rdata[30]
     - +2.559 ns
     - +1.199 ns
     - about +1.3 ns at the lead below (estimate)
   * - lanes, u_decoder.u_row_buffer.read_index[0] to
       g_lane[10].u_lane.posterior_new[4] (worst between registers)
     - +2.042 ns
     - +0.682 ns
     - +0.7 ns or better
   * - core reset recovery, core_rst_n to u_decoder.post_addr[8]
     - +1.905 ns (signoff-clean-3)
     - +1.225 ns
     - about +1.2 ns after repair
   * - load channel, ld_data[27] to u_ports.ld_data_q[27]
     - +4.160 ns
     - +3.480 ns
     - about +3.5 ns
   * - core outputs, u_msg.rdata[30] to scan_out[0]
     - +3.706 ns
     - +3.026 ns
     - about +3.0 ns
   * - top into a core port, u_core_reset_sync.released to
       u_core0/core_rst_n (the top's worst core_clk path)
     - +3.313 ns (signoff-clean-3)
     - +1.953 ns
     - about +1.9 ns
   * - core port to the top, u_core2/rs_data[12] to
       g_core[2].u_result.out_data[12]
     - +5.380 ns
     - +4.020 ns
     - about +4.0 ns
   * - top reset recovery, u_core_reset_sync.released to
       u_output_fifo.g_rd_pointer_sync[2].u_sync.q
     - +3.632 ns (signoff-clean-3)
     - +2.272 ns
     - about +2.3 ns
   * - staging read, u_stage1 A_DOUT[12] to u_stage1.rdata[12]
     - +4.156 ns
     - +2.796 ns
     - about +2.8 ns
   * - worst crossing bound, u_core3/scan_out[0] to scan_lockup_out_8
       (core_clk to tck)
     - +7.686 ns
     - +6.326 ns
     - about +6.3 ns
   * - top, north stream, out_ready to u_link_tx.out_data[6] (link_clk)
     - +2.998 ns (signoff-clean-3)
     - +2.998 ns
     - as 1.2
   * - top, tdo (tck)
     - +3.051 ns (signoff-clean-3)
     - +3.051 ns
     - as 1.2

The 1.2 figures without a run are those timed at 10.0 ns plus 1.36 ns
(0.68 ns on the core's port paths). The expected figures are those of the
1.2 layout with the leads below, since a new layout lands near but not on
them.

- The u_msg read path still binds. It keeps +0.197 ns at the 1.2 lead and
  needs the larger lead of the next section.
- The worst path between registers had 2 ns to spare at 11.36 ns and is now
  second, at +0.682 ns. Its launch, the row buffer's read index, fans out to
  every lane through a chain of ten sg13g2_buf_1, about 3.0 ns of the path,
  which the repair left weak while it had slack. The 21 core endpoints under
  +1.0 ns besides u_msg's 64 are all of this kind. A repair at 10.0 ns is
  expected to build that fanout from larger buffers.
- The core's reset recovery has about 4.2 ns from the port to the farthest
  RESET_B at 10.0 ns, after the 5.0 ns outside, the uncertainty, the
  recovery time and the capture clock. The routed 1.2 path takes 2.96 ns.
  The placed runs recorded in flow/ldpc_core/README.rst used up to 4.9 ns
  of the 5.68 ns inside the core, and the inside is now 5.0 ns, so this path
  is judged after the placement's repair has buffered core_rst_n.
- The top's worst func path of 1.2 is on link_clk and does not move. Its
  worst core_clk path gives +1.953 ns at 10.0 ns. Taking the 1.1 layout's
  func figure (+3.050 ns, liberty-0.1.4-1) less 1.36 ns would give
  +1.69 ns, but that figure is not a core_clk path.
- Hold stays at the 1.2 figures for the same layout (core +0.095 ns at
  u_post_hi.u_macro/A_DIN[3], top +0.104 ns, both at fast). The 1.3 repair
  on 0.1.4 sets its own.
- Flat timing at 10.0 ns was not run. In 1.2 the flat worst was the core's
  u_msg read path.

SRAM clock leads
~~~~~~~~~~~~~~~~

In 1.1 and 1.2 cts_repair.tcl (EARLY SRAM CLOCKS) gives every SRAM clock pin
a buffered branch that leaves the tree at the net whose arrival comes
nearest to 0.8 ns ahead of the registers' mean clock arrival at slow. At the
top the staging SRAMs get the same 0.8 ns. The lead is the registers' mean
arrival less the SRAM clock pin's, both midway between early and late. A
larger lead at slow, with the lead at fast about 0.42 to 0.49 times it on
these layouts, does the following:

- The read path (SRAM clock to A_DOUT into the capture register) gains the
  same amount.
- Setup into the macro (address, data, mask, enables and the BIST engine's
  A_BIST_* pins) loses the same amount.
- Hold at the macro inputs gains, because an earlier SRAM clock closes the
  hold window earlier. Hold at the inputs therefore bounds the lead from
  below, not from above. Below about 0.9 ns the repair pads the inputs
  (about 1,000 buffers before routing, README.rst).
- Hold at the capture registers loses.

Figures of the 1.2 layouts, timed at 10.0 ns (slow unless fast is named;
hold at the inputs is after the 1.2 repair's padding):

.. list-table::
   :header-rows: 1

   * - instance (macro)
     - lead, slow / fast
     - read path
     - setup into the macro, worst pin
     - hold at the inputs, slow / fast
     - hold at the capture registers, fast
   * - u_post_lo (1024x64)
     - 0.777 / 0.339 ns
     - +1.199 ns
     - +7.441 ns (A_MEN)
     - +0.205 / +0.100 ns
     - +2.180 ns
   * - u_post_hi (1024x64)
     - 0.813 / 0.354 ns
     - +1.545 ns
     - +7.342 ns (A_BIST_REN)
     - +0.198 / +0.095 ns
     - +2.161 ns
   * - u_msg (2048x64)
     - 0.750 / 0.318 ns
     - +0.197 ns
     - +7.891 ns (A_BIST_WEN)
     - +0.296 / +0.105 ns
     - +2.874 ns
   * - u_ctrl (512x32)
     - 0.702 / 0.345 ns
     - +2.555 ns
     - +7.315 ns (A_DIN[25])
     - +0.252 / +0.127 ns
     - +1.921 ns
   * - u_stage0 (512x32, top)
     - 0.860 / 0.368 ns
     - +3.060 ns
     - +6.688 ns (A_WEN)
     - +0.591 / +0.252 ns
     - +1.842 ns
   * - u_stage1 (512x32, top)
     - 0.850 / 0.360 ns
     - +2.796 ns
     - +6.645 ns (A_MEN)
     - +0.332 / +0.109 ns
     - +1.853 ns

The registers' mean arrival is 1.554 ns at slow and 0.694 ns at fast in the
core, 2.546 and 1.158 ns at the top. On the worst bit the SRAMs' clock to
A_DOUT is 9.48 ns (2048x64), 7.76 ns (1024x64) and 6.75 ns (512x32) at slow
with the late derate. Their input hold times are 0.92 to 1.02 ns at slow and
0.37 to 0.40 ns at fast on data, mask and BIST data of the two larger types,
0.75 to 0.85 and 0.30 to 0.34 ns on the 512x32, and under 0.33 ns on the
enables.

The window of each type, at slow. The minimum is the lead that gives the
read path +0.3 ns at 10.0 ns: 0.1 ns for the scheduler's step between branch
points and its placement estimate, 0.1 ns for the difference between the
flow's extraction and sign-off's, and 0.1 ns for a new layout (this path
moved by 0.08 ns from 1.0 to 1.1). The maxima from timing keep +0.3 ns on
setup into the macro and +0.1 ns on hold at the capture registers. The
tree's reach is what a branch can give at all. The posterior SRAMs and u_ctrl
already leave the tree at the root buffer's output (clknet_0_core_clk), and
a branch from the port net before it saves that buffer's 0.16 ns. u_msg
leaves at the second level (clknet_1_0__f_core_clk). From the root buffer's
output it would need two sg13g2_buf_8 over about 450 um and arrive about
0.25 ns earlier, going by u_ctrl's branch at 0.17 ns a buffer.

.. list-table::
   :header-rows: 1

   * - macro type, instances
     - minimum for the read path
     - inputs free of hold padding (estimate)
     - maximum from timing
     - tree's reach (estimate)
     - lead at slow
   * - RM_IHPSG13_1P_2048x64_c2_bm_bist, u_msg
     - 0.85 ns
     - from about 0.92 ns
     - about 7 ns
     - about 1.0 ns (root buffer's output), 1.1 ns (port net)
     - **0.95 ns**
   * - RM_IHPSG13_1P_1024x64_c2_bm_bist, u_post_lo and u_post_hi
     - none (u_post_lo +0.42 ns at no lead)
     - from about 0.92 ns
     - about 5.5 ns
     - about 0.93 and 0.97 ns (port net)
     - **0.9 ns**
   * - RM_IHPSG13_1P_512x32_c2_bm_bist, u_ctrl, u_stage0 and u_stage1
     - none (u_ctrl +1.85 ns at no lead)
     - from about 0.8 ns
     - about 4.4 ns
     - about 0.85 ns for u_ctrl (port net), well over 1 ns at the top,
       where the registers' mean arrival is 2.55 ns
     - **0.8 ns**

The estimate of hold padding comes from outline-1: before repair, at
placement with ideal clocks (no lead), the SRAM inputs of the 1.1 core
showed -0.713 ns at slow and -0.295 ns at fast. A +0.1 ns margin without
padding then needs 0.81 ns at slow and 0.395 ns at fast, which is about
0.92 ns at slow by the ratio above. The 512x32's input hold is about 0.15 ns
lower at slow and 0.05 ns lower at fast, hence about 0.8 ns. The maxima from
timing lie far beyond the tree's reach, so the tree bounds the lead.

- 2048x64 at 0.95 ns. The read path gets about +0.40 ns (estimate), within
  the window of 0.85 ns to the tree's 1.0 ns, and u_msg's inputs come near
  the padding-free lead. The branch is expected to move to the root
  buffer's output. If the flow's lead comes out under 0.85 ns, the next
  step is a later clock on the u_msg capture registers (u_msg.rdata), whose
  paths onward have +2.682 ns at 10.0 ns and whose hold from u_msg has
  +2.874 ns at fast.
- 1024x64 at 0.9 ns. The read path has over 1.2 ns at this lead, so the
  lead serves hold at the inputs, where u_post_hi holds the core's worst
  hold of 1.2. The branches are expected to move to the port net, near the
  most the tree gives.
- 512x32 at 0.8 ns, as in 1.2, at both levels. The read paths need no lead,
  and 0.8 ns is about where the inputs need no padding. u_ctrl's branch is
  expected to move to the port net (about 0.85 ns against 0.70 ns in 1.2).

The leads stand by macro in flow/ldpc_core/sram_clock_lead.tcl. The clock
scripts of both levels find the SRAMs by query and give each the lead of
its macro, so the top's staging SRAMs take the 512x32 lead.

Port budgets, power and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every core port keeps its registers on both sides. At 10.0 ns each
core_clk port gets 5.0 ns outside the core, from the registers' mean clock
arrival, and the core keeps 5.0 ns less the 0.341 ns uncertainty inside.
The minimum delays stay 0 ns in both directions, and in shift every port
keeps 20 ns of the 50 ns tck period. The top's stream and test-pin budgets
(6.0, 8.0 and 20 ns) and the 10 ns bound on its reset ports do not change.
The port paths timed at 10.0 ns are in the table above: +3.480 ns (load
channel) and +3.026 ns (outputs) inside the core, +1.225 ns on reset
recovery, +1.953 ns and +4.020 ns from the top's side.

Power is scaled from signoff-clean-3, whose power report at the typical
corner over the peak window splits the core's 47.29 mW into 47.28 mW of
internal and switching power and 0.012 mW of leakage, and the top's own
11.58 mW into 11.577 and 0.006 mW. Dynamic power is multiplied by
11.36 / 10.0 = 1.136 at the same activity a cycle, and leakage is kept. The
factor is also applied to the link_clk and tck logic, whose clocks do not
change, which overstates it slightly. Drop and current density scale with
the current, by 228.0 / 200.7 = 1.136. All 1.3 figures in this table are
estimates:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 at 88 MHz (signoff-clean-3)
     - 1.3 at 100 MHz
     - limit
   * - power of a core over the peak window
     - 47.29 mW
     - 53.72 mW
     - none
   * - power of the block over the peak window
     - 200.7 mW
     - 228.0 mW
     - none
   * - core's own drop at the window, VDD
     - 0.026%
     - 0.030%
     - 0.4%
   * - top's drop at the window, VDD
     - 0.881%
     - 1.001%
     - 1.2%
   * - drop at 1.25x peak over both levels, VDD / VSS
     - 1.134% / 0.863%
     - 1.288% / 0.980%
     - 2% a rail
   * - worst current density at 1.25x peak
     - 21.3% (TopMetal1 17.1%, TopMetal2 12.9%)
     - 24.2% (19.4%, 14.7%)
     - under 70% of the DC limit

The bench's throughput counts frames over simulated time, and its cycle
counts do not depend on the period: 3,074 cycles an iteration on the
workload, 3,236 on the adversarial table, capped at 3,300 (signoff-clean-3).
The west stream is not the limit, since a frame and its syndrome take 180
link_clk cycles (2.9 us), while a core takes up to 330 us for a frame's
ten iterations at the cap (33,000 cycles at 100 MHz), about 342 us with
load and unload.

The RTL bench at 10.0 ns (make bench, runs/outline-13-1.rst), which takes
the period from constraints/core_clk_period.tcl, passes 7 of 7 runs. On the
workload it measures 3,074 cycles an iteration, as at 88 MHz, and
116.0 Mb/s, about 4% over the 111.7 Mb/s goal (the estimate scaled from
88 MHz was 102.4 x 1.136 = 116.3 Mb/s). The peak window runs from 40,255.2
to 1,096,975.2 ns. It replaces the estimate of 42.6 to 1,097.9 us scaled
from 88 MHz, whose start does not scale with core_clk alone, because the
first frames arrive on link_clk.

Layout
~~~~~~

Kept from 1.1:

- Both outlines. The core is 1,725.44 x 1,950.48 um and the top 4,415.20 x
  4,405.42 um, with the keep-out of 764.16 x 1,528.00 um, the 80-row band,
  the east column and the north stream region.
- Macro places and orientations, the 15 um halo around every macro, the
  core's port window (20.08 to 408.50 um) and port order, and the top's pin
  ranges.
- The supply taps, rings and grids of both levels, and the 40 um channels.
- Scan (two chains a core, ten at the top), the clock tree settings (8 sinks
  a leaf, 0.25 ns skew bound), signal layers Metal2 to Metal5 with 30% held
  back in global routing, and fill without decap cells.

Changed:

- The period, 10.0 ns, from constraints/core_clk_period.tcl.
- Liberty 0.1.4 in every step, read from the kit.
- The core's die is set by its floorplan script instead of from the
  netlist. The floorplan stops if the starting utilization is over 52.5%,
  and area is then recovered in synthesis. One more row would make the core
  1,725.44 x 1,954.26 um (3,371,958 um2), over the locked 3,367,000 um2.
- The SRAM clock leads by macro type, as above.

Fixes are judged in the order of the flow, and a miss is mended at the
earliest stage that can mend it:

1. Synthesis at 10.0 ns on 0.1.4, within the 52.5% utilization.
2. Placement. Placed timing must come within -0.50 ns before detailed
   routing. Clocks are ideal there, so an SRAM read path is judged with its
   planned lead added. 1.1's placed u_msg read path (+0.937 ns at 11.36 ns,
   outline-1) gives -0.42 ns at 10.0 ns, and +0.53 ns with the 0.95 ns lead.
3. Global route, judged against 1.1's overflow and tightest area (core 1
   track over at the end and 92%, top 44 tracks and 97%, outline-1), and
   timed on its own parasitics.
4. Clock schedule: the SRAM leads, then a later clock on the u_msg capture
   registers where the read path still misses.
5. Repair of setup and hold at slow and fast together, with the 0.1 ns hold
   margin, on 0.1.4.

The RTL changes only on a placed-timing report at 10.0 ns that placement,
clock schedule and repair cannot meet. Such a change keeps every cycle
figure (iteration cycles, the posterior loop's 9 cycles beyond the row
scan, the one-cycle compare-select, load and unload), and it is recorded
with its report as the section RTL freeze asks.

The flow tried the kit's technology LEF at the floorplan and power grid,
to take it if the grid, the pins and global route came up clean, and
otherwise keep the platform's, as 1.2 did. They did, and both levels are
laid out with the kit's technology and cell LEF (section Library revisions,
runs/outline-13-1.rst).

Release 1.4
-----------

Release 1.4 makes the min-sum offset a register (0x44, 0 to 3, reset 1), as
a functional ECO on the routed 1.3 databases of both levels. 1.3 subtracts
a fixed 1 from every check-message magnitude, while the channel magnitude
that scales the posteriors can be set from 1 to 127 in each rate-table
entry, so the upstream could not match the offset to the scale it chose.
The function is given in doc/interface.rst (Configuration registers, Job
header words and Decoding). This section gives how it is built into the
signed-off block.

Function and encoding
~~~~~~~~~~~~~~~~~~~~~

The offset travels as offset XOR 1 everywhere inside the block: in the
register itself, in the two staging-slot records, in the four per-core
frame records, in bits [8:7] of job header word 0 and in the core's job
register and lane copies. At the reset offset the block therefore carries
zeros exactly where 1.3 has constant zeros (job word 0 bits [13:7] are zero
in 1.3 and the 1.3 core ignores them). The register, the records and the
core's job register reset to 0. The lane copies have no reset, like the
lane registers beside them, and take the job register's value in every
cycle. A 1.3 top driving a 1.4 core, and the unit benches that send zeros
there, still mean offset 1.

The lane's candidate magnitude becomes ``min(max(|Q| - c, 0), 7)``. The
clip is monotonic for every c from 0 to 3, so comparing candidates instead
of ``|Q|`` still gives the messages of the decoding rule, ties included. It
saturates at ``|Q| >= 7 + c``; a one-edge row still gets a min2 of 7.

Size
~~~~

.. list-table::
   :header-rows: 1

   * - level
     - new flops
     - clocked by
   * - seashore_ldpc
     - 14: the register (2), two slot records (2 x 2), four core records
       (4 x 2)
     - the register on the ungated tree; each record behind the clock gate
       of its own slot or core, as the other bits of that record
   * - ldpc_core
     - 34: the job register (2) and a copy in each of the 16 lanes (32)
     - both on the ungated core_clk tree, as the load controller's and the
       lanes' registers

The parser's frame record is combinational and gains no flop. The field is
added under names of its own rather than by widening the packed record, whose
bit indices would otherwise shift and rename up to 750 flops. The core's
ports, pins and abstract do not change (but for the antenna figures of
scan_en, which the new scan flops load); its timing views do.

We first expected a few hundred new cells in the core. The ECO copied 2,096
and removed 1,383 (runs/eco-14-1.rst): the candidate feeds each lane's
compare-select, so the cones of min1, min2, min_position and the row
results are new functions back to the lanes' registers. The top copied 752
cells and removed 150: its parser registers that see BAD_CONFIG are patched
by name and without reuse of old nets, since the random comparison cannot
see the decode of 0x44 with a 33-bit value at zero (runs/eco-14-1.rst).
Both stay well under the cell ceilings.

The 2-bit copy in each lane keeps the candidate path at one cycle. Without
it, the two job-register flops near the load controller would fan out over
about 1,700 um of the lane band straight into the candidate and
compare-select, the shape of 1.3's worst register path. With it, the long
wire is a register-to-register path with a whole cycle, and the candidate
path only gains the subtraction of a local 2-bit value.

The ECO
~~~~~~~

The frozen design is 1.3: its RTL and scripts stay as they are, and make
rebuilds its databases from them. The RTL and test changes are patches in
eco/, which make applies to a copy in build/eco_src. We build in this order:
core 1.3, top 1.3, core ECO, top ECO, each ECO in a folder of its own
(build/ldpc_core_eco, build/seashore_ldpc_eco). The top ECO reads the core
ECO's timing views and GDS.

No tool computes the functional patch, so we compute it:

1. Synthesize the patched copy with the released synthesis script and
   settings.
2. Compare, register by register, the function of each D input, each clock
   gate's enable and each output port between the routed 1.3 netlist and the
   patched netlist, in terms of leaves that match by name (register outputs,
   input ports, macro and core outputs). The comparison is a wide random
   simulation (scripts/eco_patch.py). Registers whose function differs, and
   the new registers, form the changed set.
3. Copy the fan-in cones of the changed set from the patched netlist into
   the routed database. A cone stops at a leaf and at any net whose function
   equals that of a live net of the database, which is reused. Each changed
   register's D input moves to its new cone.
4. Remove the gates that no longer drive anything, repeatedly, hold and
   repair buffers of the old cones included.

The equivalence checker then proves the whole ECO netlist equal to the
patched RTL, so a wrong match in step 2 or 3 cannot pass. At the top it did
not pass at first: step 2 missed the parser registers that report
BAD_CONFIG, which are now named to the patch.

The stage script (eco/offset_eco.tcl) then works on the routed database:

- Clock. Each new flop is clocked where the patched netlist clocks it. It
  joins a leaf net of that branch that has fewer than the tree's 8 sinks,
  nearest its placed position. Where no leaf of the branch has room within
  reach, one leaf buffer is added under that branch and listed under the
  clock_tree except. The arrival at every existing sink of a touched leaf
  is measured before and after. 1.2's hold ECO held it under 10 ps. This
  ECO rewires some 3,000 nets in the lane band, whose coupling, with the
  loads of the new leaf buffers, moves that band's clocks by up to 37 ps
  (runs/eco-14-1.rst), so the bound is 40 ps, and sign-off judges the
  timing. A new leaf buffer is a buf_4 (or inv_4, to keep the polarity of
  the top's inverter tree), beside the leaf it copies, under a parent with
  fewer than 8 loads.
- Placement. Every existing cell is held in place (LOCKED) through detailed
  placement, and fill is taken out first, so new cells go only into sites
  that fill held. Each new cell starts at the centre of its drivers and
  loads. Removed cells and added flops are listed under the [frozen] table's
  except.
- Scan. New flops are scan flops, each stitched into the chain of its
  nearest existing flop of the same clock domain, right after it. The
  chain map, the scan shift check and the chain lengths are renewed; every
  chain stays under 3,500 flops.
- Repair. repair_design, then setup and hold repair with the routed
  repair's 0.1 ns hold margin, on the new cells only, since every existing
  cell is held. The offset paths (job register to lane copies, lane copy
  through the candidate and compare-select into min1 and min2) are timed at
  placement, with the candidate path, before anything is routed.
- Routing. Incremental global route and detailed route of the nets whose
  pins changed, antenna repair, fill and supply connection. The router can
  move wires of untouched nets that it passes. Those are counted, and their
  timing change is bounded by the check of 1.2 (setup and hold met, no
  register's clock arrival moved by more than 40 ps).

Proofs
~~~~~~

Each level has two, and each must exit 0:

- The ECO netlist equals the patched RTL (scan enable held at 0, scan
  outputs removed from both sides, every clock listed).
- The patched RTL with the offset held at its reset value (the 0x44 write
  enable tied off at the top, ld_data[8:7] tied to zero at the core) equals
  1.3's RTL, every 1.3 register matched and every new register constant
  zero. This shows that the patch changes nothing but the offset, including
  the decode of addresses 0x45 to 0x47.

Tests
~~~~~

The locked testbench is not patched. It judges 1.4 at the reset offset,
which none of its case sets or probes changes. The offset tests are a run of
their own (tb/offset_tb.sv, added by the eco/ patch), written from
doc/interface.rst by an author other than the RTL patch's, with case sets
from the patched reference model:

- legal writes of 0x44, and illegal ones (bit 2 set, addresses 0x45 to 0x47);
- frames decoded at offsets 0, 2 and 3 against the model;
- a reveal restart that keeps its frame's offset;
- a write of 0x44 while frames are staged and while a frame waits for
  reveal data;
- each reset (core reset, link reset alone, memory BIST).

Unit benches that drive the decoder directly are patched to drive the
offset. Sign-off's bench, coverage and mutants judge the patched RTL with
the locked bench and the offset run, which the ECO configurations name as an
extra bench. The core's control mutants stand exactly at their 70% bar in
1.3, so a new survivor there gets a better test at once. CI applies the
patch and runs bench, coverage and mutants on the ECO configurations in
place of 1.3's, whose RTL and bench are frozen, and lock and design on every
configuration.

Sign-off and release
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - configuration
     - layout
     - runs
   * - signoff/ldpc_core_eco.toml
     - build/ldpc_core_eco, on the kit's 0.1.4
     - whole, of record
   * - signoff/ldpc_core_eco_013.toml
     - the same, on 0.1.3
     - timing
   * - signoff/seashore_ldpc_eco.toml
     - build/seashore_ldpc_eco, with the core ECO's views
     - whole, of record
   * - signoff/seashore_ldpc_eco_013.toml
     - the same, on 0.1.3
     - timing

Each has the level's locked limits, a [frozen] table against 1.3's final
DEF that keeps clock_tree, placement, pins, pin_order and outline (logic is
the ECO's to change) with their except lists, and 1.3's goals: core_clk at
most 10.0 ns, the die (the top at most 19,500,000 um2) and, at the top,
throughput of at least 111.7 Mb/s at the reset offset. The own checks run on
the ECO layouts as for 1.3: flat timing on both revisions in func, shift and
bist at slow and fast, clock slew, scan shift through every chain, reset
outputs, drop and current density at 1.25 times the peak power, TM2.bR,
floorplan and scan targets.

Outline, keep-out, supply grid, taps, pins and pin order do not change.
Power, drop and density are taken again. make signoff builds 1.3 and then
the ECO to give 1.4; 1.3 stays buildable from its commit. The hand-off is
1.4's.

If the ECO cannot close inside the frozen layout, the fixes are tried in
this order: repair of the new cells with more room (fill sites cleared
around the lanes' candidate cells), a second leaf buffer or a register of
the offset in each lane's own clock leaf, and last a resynthesis of only the
lanes' candidate cones for delay. A miss after three such attempts stands in
signoff/pending with its best figure, and 1.3 stays the signed-off release.

Release 1.5
-----------

Release 1.5 is the respin base of the block: the function of 1.4, the same
period, outlines and locked limits, laid out afresh from the RTL with the
1.4 patch made source, with spare cells for metal-only ECOs and with the
hold padding recovered at its causes. 1.4 reached its function by an ECO on
1.3's routed layouts, so its function lived in patches, its new leaf buffers
raised the core's tree skew from 0.110 to 0.173 ns, and neither level had a
spare cell for the next late fix. Each level also carried about 2,300 hold
padding cells, 7% of the block's placed cells.

Source
~~~~~~

rtl/ is 1.4's patched RTL, and the model, the unit benches, the offset run
(tb/offset_tb.sv) and its case sets are in the tree. The eco/ patches and
the ECO stage leave the head; 1.4 stays buildable from 5c3b3d9 and 1.3 from
bc4b523. ``make rtl-proof-core`` and ``make rtl-proof-top`` prove rtl/ equal
to 1.4's patched copy, which make takes from 5c3b3d9 and patches, and
``make rtl-proof-test`` sees each proof fail on a wrong copy. Sign-off's own
equivalence then ties the 1.5 netlists to rtl/. Release 1.6 changes rtl/,
so these proofs run only at 47522d6, and their fragment stays in
tools/proof-1.5.

The locked testbench judges 1.5 unchanged, at the reset offset. The offset
run is an extra bench of both configurations, where it counts for coverage
and mutants but not at a release, so make signoff also runs it on each
level's final netlist as an own check (R15-1).

Utilization
~~~~~~~~~~~

The core keeps the 1.1 die, since the locked 3,367,000 um2 leaves no room to
grow. Its core area is 3,286,822 um2, so 52.5% allows 626,336 um2 of cells
beside the SRAMs' 1,099,246 um2. We synthesized the 1.4 RTL with the
released script (28,752 cells, as the patched synthesis of 1.4) and
floorplanned it in the 1.1 die: it reads **52.41%** (623,326 um2 of cells,
every flop counted as a scan flop), 3,010 um2 under the bound, where we had
expected about 52.48% (R15-5). No area recovery is needed, so synthesis is
unchanged. Spare cells and hold padding come after the start and are not in
the figure.

Spare cells
~~~~~~~~~~~

Spare cells are the one kind of cell in the block that serves no function of
the RTL. The layout places them for the metal-only ECO that a late fix
needs, so that such a fix changes only the metal and via masks. They are
reported apart from the function's cells in every size figure, so that
they are never read as logic added to reach a size (R15-3).

The mix follows the 1.4 ECO, whose cones added, in the core, 429 a22oi_1,
393 inv_1, 359 o21ai_1, 232 nand2_1, 166 buf_1 and 162 nor2_1 among 2,357
cells, and at the top 159 inv_1, 154 buf_1, 99 buf_2, 73 a22oi_1, 65
nand2_1 and 64 nor2_1 among 924. A cluster holds two each of inv_1,
nand2_1, nor2_1, a22oi_1 and o21ai_1, one each of a21oi_1, xnor2_1, mux2_1
and buf_4 (14 gates), two scan flops with reset (sdfrbpq_1) and six tie
cells, in three abutting rows of 27.36 x 11.34 um.

- flow/spare_clusters.tcl makes the clusters after global placement, on a
  triangular grid of 280 um pitch, each moved to the least crowded legal
  spot within 15 um of its grid point and never over a macro, its halo or a
  blockage. The grid points lie within 162 um of every point they cover, and
  the clusters within 185 um.
- Every gate input is tied through the cluster's tie cells, every output is
  open, and gates, tie cells and tie nets are dont_touch. All cluster cells
  are FIXED.
- The two flops are not dont_touch, since that stops the tree builder. Each
  has D tied low, reset tied inactive, scan enable on the chains' enable,
  and its clock on the ungated core_clk net nearest the cluster, so that the
  tree is balanced with them. The scan stitch then puts them into the chain
  beside them (R15-4). A metal ECO that uses one reconnects D, Q and reset;
  a spare MUX2 lets it hold its value where it stands in for a gated
  register.
- The core's clusters cover its placed cells: 30 clusters, 420 gates,
  1.46% of its 28,752 synthesized cells, the farthest logic cell 184 um
  from a cluster.
  The top's logic lies spread thin over its band, the output column and
  the west input logic, and repair buffers stand in the output column, so
  its clusters cover every row: 58 clusters, 812 gates, 5.8% of its 14,015
  synthesized cells. The 200 um reach, not the count, sets the number; the
  count only has a floor of 1%.
- Each core chain grows by 30 flops to 3,320. At the top the spare flops
  join the core_clk flops; those that chain 0 cannot hold finish chain 1
  behind its lockup latch, apart from its link_clk flops. Every chain stays
  under 3,500.
- scripts/check_spares.py (``make own-spares``) reports the spares by type
  and level, their tie-offs, their placement and chains and the farthest
  logic cell from a cluster, and fails on a missing tie, a connected output,
  a cluster that is not FIXED, a cell out of reach or too few gates. Its test
  cases show each of those failing.

Hold padding
~~~~~~~~~~~~

hold-15-1 classified every padding cell of the 1.4 layouts (cells named
``hold<N>``, counted by instance in the final layout) by the endpoint that it
serves, and timed each class with its padding bypassed. Slack is the worst
over func, shift and bist at slow and fast, on the placement estimate less
its offset to the routed repair's extraction.

.. list-table::
   :header-rows: 1

   * - level, class
     - cells
     - um2
     - slack bypassed
     - bound by
     - cause, fix
   * - core, scan hops between gated branches
     - 1,417
     - 10,284
     - +0.074 ns
     - fast
     - chains stitched before the tree: 68% of hops cross leaves; chains
       ordered by leaf after the tree
   * - core, SRAM A_BIST_DIN and A_BM
     - 615
     - 5,689
     - -0.061 ns
     - fast, slow
     - leads short of the padding-free lead (u_post_hi 0.82 ns, u_ctrl
       0.68 ns at slow); leads as floors, faster branches, registers later
   * - core, SRAM A_DIN, A_ADDR, A_BIST_ADDR
     - 135
     - 989
     - +0.054 ns
     - fast
     - as above
   * - core, ports and others
     - 111
     - 814
     - +0.029 ns
     - fast
     - the routed repair's reserve; unchanged
   * - top, scan hops
     - 1,087
     - 9,678
     - -0.093 ns
     - fast
     - as in the core
   * - top, D within one tree
     - 378
     - 3,405
     - -0.014 ns
     - fast
     - the routed repair's reserve (237 of them meet 0.1 ns bypassed);
       unchanged
   * - top, staging SRAM inputs
     - 316
     - 3,219
     - +0.017 ns
     - fast
     - lead 0.67 ns at slow; lead 0.95 ns
   * - top, D between trees, output ports, in shift
     - 434
     - 5,161
     - -0.160 ns
     - fast, shift
     - the link_clk tree and raw tck branch 0.08 to 0.12 ns ahead of core_clk
       in shift; unchanged in 1.5
   * - top, input ports and others
     - 95
     - 1,453
     - -0.143 ns
     - fast, func
     - west capture registers clocked 0.2 ns late; unchanged in 1.5

Most of the routed repair's cells (1,322 of 1,534 in the core, 918 of 1,118
at the top) serve endpoints that meet 0.1 ns with all padding bypassed: the
repair keeps a reserve. We keep its 0.1 ns margin and its reserve, since
sign-off reads 5 to 18 ps below the flow's extraction and the target is
+0.10 ns at sign-off (R15-2); a leaner repair would be a change of its own.
The fixes act at the causes instead:

- Scan order by leaf (flow/scan_order.tcl). After the tree, every run of
  direct flop-to-flop hops is put in order again between its two fixed ends,
  leaf by leaf, groups in the order of their mean place in the old run, and
  only within one clock root. Ports, partition pins and lockup latches keep
  their neighbours. In the core's trial the hops across leaves fell from
  4,401 to 1,081 of 6,546.
- SRAM leads as floors. Each SRAM's branch leaves the tree at the latest net
  that still gives at least its lead (core: 1.0 ns for the 512x32, 1.1 ns
  for the 1024x64 and 2048x64; top: 0.95 ns for the staging 512x32), where
  1.3 took the net nearest the lead from either side. The leads cover the
  fast corner, where the lead is 0.45 to 0.51 of the slow one. Branches use
  buf_16 every 800 um.
- Tree depth. With the tree builder's skew bound at 0.08 ns (next
  section) the core's registers sit 1.93 ns after the clock port at slow,
  0.33 ns later than at 0.25 ns, and a branch from the port gives every SRAM
  its floor. A first trial at the 0.25 ns bound held the registers back by
  three buffers at the port instead; the deeper tree makes them needless.
  Where no net reaches an SRAM's floor, its branch leaves at the net that
  comes nearest.
- At the top, the staging SRAMs join a tree net within 400 um where one
  gives the lead, since an unbuffered clock wire of a millimetre ran
  through the crowded band beside their pins. The registers that capture
  the west stream, 0.2 ns after the link_clk mean in 1.4, have their leaf
  buffers moved up the tree to about 0.05 ns ahead of it. The link_clk tree
  and the raw tck branch stay as in 1.4: holding them back to the core_clk
  tree, which now follows the cores' deeper trees, moved the capture
  registers 1.8 ns later in shift and padded the paths from the west ports
  (layout-15-1, M3; R15-6).

Targets: padding in each level's final layout at most half of 1.4's in count
and in area (core 1,139 cells and 8,887 um2, top 1,155 and 11,457 um2, by
the LEF's cell areas); sign-off hold at least +0.10 ns at fast and slow in
every mode at each level and flat, on 0.1.4 and 0.1.3; setup at least
+0.3 ns at slow at each level and flat.

In the core's trials on the 1.4 netlist without spares, these fixes left 558
padding cells of 4,086 um2 (24% and 23% of 1.4's). With the spares, the
first 1.5 core kept 1,015 cells and 7,782 um2, most of them on scan hops
between gated leaves that the routed repair pads up to its reserve. Within
a window of twelve neighbouring leaves the chain now takes the latest leaf
first, so that most hops between leaves launch on a later clock than they
capture on.

Clock
~~~~~

- Core: register arrival spread no wider than 1.3's (0.110 ns, sign-off's
  clock skew figure). At the tree builder's bound of 0.25 ns the first 1.5
  core read 0.150 ns, since the builder spends skew on timing up to its
  bound; the bound is 0.08 ns (R15-9).
- Core to top: each core's mean register arrival within 0.05 ns of the
  top's at slow (1.4: 0.023 to 0.161 ns after). The tree builder counts a
  core's clock pin with the view's clock tree paths, which lie between the
  core's SRAMs and its registers. The core's views now also give the
  registers' mean latency at slow (ldpc_core_clock.tcl, taken on the
  placement estimate, which came within 30 ps of sign-off where the flow's
  parasitics gave 0.2 ns less), and the top gives each core's clock pin a
  branch of its own (buf_16 every 800 um) from the tree net that brings the
  core's registers nearest the top's mean. The choice is made again with
  every branch in place. Where no net is early enough for a core, buffers
  between the clock mux and the top's register tree hold the top's
  registers back; a core more than 0.06 ns early gets a buffer before its
  pin.

Route
~~~~~

No overflow at global route at either level before detailed routing, read
from global route's final congestion report, with the spare clusters placed
off the densest spots and the padding cut. The 1.4 figures of 3 and 8 tracks
were the last progress lines of global route's iterations; its final
reports read 0 in the core and 5 at the top.

Sign-off and build
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - configuration
     - layout
     - runs
   * - signoff/ldpc_core.toml
     - build/ldpc_core, on the kit's 0.1.4
     - whole, of record
   * - signoff/ldpc_core_013.toml
     - the same, on 0.1.3
     - timing
   * - signoff/seashore_ldpc.toml
     - build/seashore_ldpc, with the core's views
     - whole, of record
   * - signoff/seashore_ldpc_013.toml
     - the same, on 0.1.3
     - timing

The configurations of record keep the locked limits and the goals of 1.3
and 1.4 (core_clk at most 10.0 ns, the die, throughput at least 111.7 Mb/s)
and name the offset run as an extra bench. A whole run with ``--record`` at
each level includes the kit's extra DRC rules, the top's alone on the
machine. The own checks are those of 1.4 with the offset run on both final
netlists and the spare check: flat timing on both revisions in func, shift
and bist at slow and fast, clock slew, scan shift through every chain, reset
outputs, the offset run, drop and current density at 1.25 times the peak
power, TM2.bR, floorplan and scan targets, spares. make signoff builds both
levels from rtl/ and runs them all; CI goes back to the plain configurations.

For the chip, outline, pins, pin order, taps and register map are 1.4's; the
GDS, the netlists (with spares), the timing views and the power change.

Release 1.6
-----------

Release 1.6 mends six defects that were seen at the top's ports with legal
input, and is otherwise release 1.5: the same period, outlines, locked
limits, flow, spare cells and sign-off configurations. Each defect comes
with a testbench check that fails on the 1.5 RTL.

.. list-table::
   :header-rows: 1

   * - defect
     - unit
     - mend
   * - a link reset near the end of a corrected frame, or a second reset of
       either side before the filler word left, lost the filler word, so
       the key store took RESYNC as the frame's last word
     - link_tx, result_arbiter
     - the north port keeps the record of a started packet in a flop that
       only both resets together clear, as the west port does, and sends the
       filler from it before any other word; the arbiter only drops the rest
       of a cut result
   * - a rising run request during a memory BIST run was not refused
     - bist_control
     - a rising edge outside idle sets refused and does nothing else
   * - stalls counted the cycles beyond 3,072, whatever the table's size
     - ldpc_sequencer
     - the cycles beyond 48 per table entry
   * - DECODE_FAILED after a short reveal whose restart decoded took its
       stalls from a frame word
     - result_arbiter
     - the status word's stalls are held with its outcome
   * - the TAP ignored TMS at the first two tck edges after trst_n rose
     - seashore_ldpc
     - the TAP takes trst_n directly; the chain ends keep the synchronizer

The mends change registers at both levels (the stall count in the core, the
north port, the arbiter and BIST control at the top), so both levels are laid
out afresh from the RTL with the 1.5 flow rather than by a metal-only ECO
on the spares: a layout takes minutes, and a fresh one is judged whole.
Both levels then take whole sign-off runs with ``--record`` and the own
checks, as for 1.5. The 1.6 layouts called for three flow changes
(runs/layout-16-1.rst):

- The top's floorplan holds the TAP's reset synchronizer through dead-logic
  removal and frees it before port buffering, since nothing in the netlist
  reads it until scan stitching gives it the chain ends.
- The core's spare clusters cover every row, as the top's do. In the first
  1.6 core, repair buffered a long wire through the empty east rows, 237 um
  from the nearest cluster over the placed cells.
- A west capture leaf of the top moves up the tree only to a net with fewer
  than 8 loads, Liberty's fanout limit.

Budgets
-------

Timing
~~~~~~

- Setup at the slow corner (1.08 V, 125 C) with 5% OCV, early and late, on
  cells and nets, and 3% of the period as setup uncertainty: 0.341 ns on
  core_clk at 11.36 ns, 0.48 ns on link_clk, 1.5 ns on tck. In release
  1.3 core_clk keeps the 0.341 ns of its 11.36 ns period. That is 3.4% of
  10.0 ns, a choice of ours that is stricter than the specification's 3%
  (0.300 ns).
- Hold with 50 ps of uncertainty at the fast and at the slow corner.
- The 2048x64 read path binds core_clk. Its 9.1 ns slow-corner access leaves
  about 1.1 ns at a plain clock at 11.36 ns, so its capture flops sit at its
  pins and its clock pin is scheduled early. At 10.0 ns it needs a lead of
  at least 0.85 ns (section SRAM clock leads).
- Placed timing must come within about 5% of the period before detailed
  routing starts: WNS no worse than -0.50 ns on core_clk at 10.0 ns
  (-0.57 ns at 11.36 ns).
- Every port is registered, at the top and at the core boundary. Top port
  budgets are those of the interface table. The core's are half the
  period, 5.0 ns at 10.0 ns (5.68 ns in 1.1 and 1.2), derived in
  flow/ldpc_core/README.rst.
- Paths between core_clk and link_clk or tck are bounded by core_clk's
  period (set_max_delay), 10.0 ns from release 1.3 and 11.36 ns before, and
  have no hold check.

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
and peak_to_ns; 48.4 us to 1,247.2 us of a 1.75 ms run at seed 1 and 88 MHz,
and about 40.3 to 1,097.0 us at 100 MHz in the RTL bench at 10.0 ns, given
in section Release 1.3). Both levels' sign-off power and drop, and the
project's current-density and drop check, which reads the sign-off run's
currents, take that window. Inside it a core is without a frame between
its result and the release of its next frame: 12 frames ended inside the
window, and each left its core empty for a while, 2.2% of the four cores'
time in all (FIGURE peak_frames_ended and peak_core_idle_pct). That idle
share is kept in the figure, not scaled out: the 1.25 factor of the
specification covers far more.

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
