outline-13-1: the first 1.3 layouts at 10.0 ns on the kit's 0.1.4
===================================================================

The first layouts of release 1.3 (doc/plan.rst, section Release 1.3), both
levels from the RTL at core_clk 10.0 ns, on the kit's standard-cell Liberty
and LEF 0.1.4 in every step. Three layouts were made and judged by sign-off's
``--only slack,electrical``; the third is the one carried to the whole runs.

========  ===========  ==============================================================
layout    commit       change
========  ===========  ==============================================================
A         79ebca3      1.1's floorplan and flow at 10.0 ns; every SRAM lead 0.8 ns
B         f47dc1a      the plan's SRAM leads (2048x64 0.95, 1024x64 0.9, 512x32 0.8)
C         c6dee66      B, with the top's global route keeping 20% of Metal3 and
                       Metal5 in hand instead of 30%
========  ===========  ==============================================================

Each level took about one minute (core) and two (top) from synthesis to
GDS with 8 threads.

Synthesis and floorplan
-----------------------

Synthesis at 10.0 ns gave the core 27,337 cells and 6,546 registers (1.1:
27,460 and 6,546) and the top 14,010 cells and 4,349 registers (1.1: 14,013).
Its own estimates, with ideal clocks and fan-out wires before any repair,
read -0.761 ns in the core (u_ports.read_pointer to u_stream.issue_block,
through chains of single-drive inverters that placement repair rebuilds)
and -1.499 ns at the top (u_dispatcher.state to u_controller.released); both
are gone after placement.

The core's floorplan script now keeps the 1.1 die, 1,725.44 x 1,950.48 um
(core 1,704.96 x 1,927.80 um), and reports the starting utilization:
611,368 um2 of cells (scan flops counted at their scan twins' area) and
1,099,246 um2 of SRAMs, 52.04% against the planned 52% and the ceiling of
52.5%. The own floorplan check agrees (52.04%, die 1,725.44 x 1,950.48 um,
FLOORPLAN PASS ldpc_core). The top's outline comes out as in 1.1, 4,415.20 x
4,405.42 um, with 365,505 um2 of cells (1.1: 365,554).

Technology LEF
--------------

The core's floorplan was built twice from the same netlist, once with the
platform's technology and cell LEF and once with the kit's. The two DEFs
have the same 27,715 components, 96 pins, grid and special nets; they
differ only in the names of two via rules (``viagen56`` in the platform's
copy, ``viaTop1Array`` in the kit's), with the same cut, enclosure and
array. Both levels were then laid out with the kit's LEF; the router ended
with 0 violations at both, and global route as below. Sign-off reads the
kit's LEF under ``[platform]``.

Placement and clock tree (core)
-------------------------------

Placed timing at slow, ideal clocks, before the SRAM leads: setup -0.371 ns
(TNS -17.3 ns), all on the u_msg read path, whose SRAM clock-to-output is
9.48 ns with the late derate; that is 3.7% of the period, within the 5%
that the plan allows before the leads are added. Hold before repair -0.704
ns at slow and -0.293 ns at fast, at the SRAM inputs. 31,312 cells, 52.8%
after placement repair.

SRAM clock leads reached by the tree script, at slow:

==================  ========  ===========  ===========  ===========
SRAM                macro     A            B            C
==================  ========  ===========  ===========  ===========
u_msg               2048x64   0.736 ns     0.944 ns     as B
u_post_lo           1024x64   0.744 ns     0.973 ns     as B
u_post_hi           1024x64   0.780 ns     0.766 ns     as B
u_ctrl              512x32    0.751 ns     0.751 ns     as B
u_stage0/1 (top)    512x32    not kept     0.861 ns     0.759 ns
==================  ========  ===========  ===========  ===========

These are the tree script's figures, at placement's wire estimate. Timed
on the routed layouts with sign-off's parasitics (OpenSTA, func, the
registers' mean arrival against each A_CLK), C's leads at slow and fast are
u_msg 0.986 / 0.413 ns, u_post_lo 1.040 / 0.453 ns, u_post_hi 0.833 /
0.348 ns, u_ctrl 0.692 / 0.324 ns, u_stage0 0.671 / 0.323 ns and u_stage1
0.667 / 0.320 ns; 1.2's were 0.750 / 0.318, 0.777 / 0.339, 0.813 / 0.354,
0.702 / 0.345, 0.858 / 0.367 and 0.848 / 0.360 ns.

The script takes the tree net whose arrival comes nearest the target, so
the leads land near, not on, the plan's. u_post_hi stays at 0.766 ns, since
no net between its leaf and the root comes nearer 0.9 ns; its read path
needs no lead and its inputs' hold is repaired. The top's staging SRAMs
come out below the 0.8 ns planned once routed; sign-off passes their read
and input paths at every corner (top-signoff-13-1), and in A, with a
similar lead, their input hold kept +0.26 ns at slow. After the tree, repair gave
+0.346 ns (A) with 982 hold buffers.

Routing and sign-off slack
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - A
     - B
     - C
   * - core, flow after routed hold repair (setup / hold)
     - +0.339 / +0.121 ns
     - +0.447 / +0.119 ns
     - as B
   * - core, sign-off slow setup / fast hold
     - +0.357 / +0.103 ns
     - +0.469 / +0.101 ns
     - as B
   * - core, worst setup path
     - u_msg A_DOUT[51] to u_msg.rdata[51]
     - the same
     - as B
   * - core global route overflow
     - 3 tracks on 3 edges
     - 3 tracks on 3 edges
     - as B
   * - top, flow after routed hold repair
     - +2.661 / +0.111 ns
     - +2.306 / +0.104 ns
     - +2.702 / +0.105 ns
   * - top, sign-off slow setup / fast hold
     - +2.348 / +0.110 ns
     - +2.347 / +0.097 ns
     - +2.733 / +0.087 ns
   * - top global route overflow after repair
     - not kept
     - 185 tracks on 183 edges
     - 8 tracks on 8 edges
   * - router violations
     - 0 / 0
     - 0 / 0
     - 0 / 0

The core's sign-off runs are build/signoff/ldpc_core_slack (A, then B and
C, which share the core); the top's build/signoff/seashore_ldpc_slack.
electrical passed 28 of 28 at both levels in every run. In C the top's worst
setup is u_input_fifo.rd_up to u_input_fifo.rd_data[9] and its worst hold
u_output_fifo.wr_up to its synchronizer in shift at fast (+0.087 ns; the
flow's extraction read +0.105 ns there). The core's worst hold is at
u_post_hi's data inputs at fast (+0.101 ns).

On the platform's Liberty 0.1.3 (``--only timing`` of the ``*_013``
configurations) the core of B/C gave +0.497 / +0.117 ns; the top's run is in
top-signoff-13-1.

Flat timing on A (own check, the slack runs' netlists and parasitics)
passed in every mode at slow and fast on both revisions: func setup +0.356
ns at slow and hold +0.103 ns at fast on 0.1.4, +0.375 / +0.112 ns on 0.1.3.
The reset-outputs bench at 10.0 ns passed on A.

Global route at the top
-----------------------

With 30% of every layer kept in hand, B's top ended global route with 184
tracks over the adjusted capacity on 183 edges (149 on Metal5, 35 on
Metal3), in the logic band beside the staging SRAMs, after repair added its
buffers there (the first pass had ended at 28); every such edge still had
free tracks (GRT-9010), and the router finished with 0 violations. 1.1 ended
with 44. Both overflowing layers run horizontally, along the band, so C keeps
20% of Metal3 and Metal5 in hand and 30% of Metal2 and Metal4: overflow 8
tracks on 8 edges, with the same four edges short of tracks that the router
reports in every run, 1.1's included (GRT-9038). Wirelength 2,845,104
um (B: 2,839,553). The router took the same time and ended with 0
violations; the top's setup at sign-off rose from +2.347 to +2.733 ns, and
hold fell from +0.097 to +0.087 ns at the same synchronizer input. The core
keeps 3 tracks over on 3 edges (1.1: 1), which the router clears.

Bench at 10.0 ns
----------------

``make bench`` at the period file's 10.0 ns (RTL, Verilator): 7 of 7 runs
pass; workload throughput 116.0 Mb/s, iteration 3,074 cycles, peak window
40,255.2 to 1,096,975.2 ns, adversarial iteration 3,236 cycles.

What followed
-------------

C went to the whole sign-off runs with ``--record`` (core-signoff-13-1,
top-signoff-13-1).
