signoff-clean-13: release 1.3 from a clean checkout
===================================================

We cloned bc4b523 into a new folder with an empty build folder and ran the
whole sign-off as the project defines it, with 14 sign-off threads and the
release bars on the two whole runs, from a shell with an empty environment
but PATH, PDK_ROOT and FLOW_HOME::

   git clone . ../clean13 && cd ../clean13 && make signoff SIGNOFF_THREADS=14 SIGNOFF_FLAGS=--release

``make signoff`` cleaned both levels, built the core from the RTL to GDS
with its views on 0.1.4 and 0.1.3, built the top to GDS, signed the core
off on 0.1.4 and timed it on 0.1.3, did the same for the top, and ran
every own check. It started at 03:28 and ended at 04:56, 1 h 28 min in
all: the builds took 9 minutes (to 03:37), the core's sign-off 35 (to
04:12) and its 0.1.3 timing 3, the top's sign-off 34 (04:15 to
04:49) and its 0.1.3 timing 3, and the own checks 4. CI
(fec3b13) shared the machine for 19 minutes during the builds and the
core's run.

Result
------

::

   SIGNOFF PASS ldpc_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PARTIAL ldpc_core_013 (not signed off): 8 passed; not run: ...
   SIGNOFF PASS seashore_ldpc: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PARTIAL seashore_ldpc_013 (not signed off): 8 passed; not run: ...
   own checks: 8 passed, 0 failed
   signoff: every level and every own check passed

Both whole runs ran under ``--release`` (report.json: release true), so
nothing was open, and record passed at both levels (28 and 32 figures
within 2% of runs/signoff.csv, written by core-signoff-13-1 and
top-signoff-13-1). The --release runs leave out the kit's extra DRC rules
over 10,000 cells; the rules they ran found no marker, and the whole runs
had run the extra rules on the same layouts with no marker. The 0.1.3 runs,
which time only, are PARTIAL by design, with all eight timing checks
passing.

The rebuilt layouts are the same files as those judged before: the core's
and the top's synthesized netlists, placed DEFs, routed DEF and final DEFs
equal those of outline-13-1's layout C byte for byte, which
core-signoff-13-1 and top-signoff-13-1 judged, although the clean run
built with the default thread counts. The GDS files differ only by their
write time.

Before and after
----------------

Release 1.2 is signoff-clean-3 (11.36 ns, the 1.1 layouts with the ECO);
release 1.3 is this run (10.0 ns). Figures are sign-off's unless marked.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
   * - core_clk period
     - 11.36 ns
     - 10.0 ns
   * - core setup / hold, 0.1.4 (worst mode; slow / fast)
     - +1.557 / +0.095 ns
     - +0.469 / +0.101 ns
   * - top setup / hold, 0.1.4
     - +2.860 / +0.104 ns
     - +2.733 / +0.087 ns
   * - flat setup / hold, 0.1.4 (own check)
     - +1.557 / +0.058 ns
     - +0.468 / +0.091 ns
   * - core and top setup / hold, 0.1.3
     - +1.578 / +0.116, +2.831 / +0.110 ns
     - +0.497 / +0.117, +2.878 / +0.111 ns
   * - SRAM clock lead, slow / fast: u_msg (2048x64)
     - 0.750 / 0.318 ns
     - 0.986 / 0.413 ns
   * - u_post_lo (1024x64)
     - 0.777 / 0.339 ns
     - 1.040 / 0.453 ns
   * - u_post_hi (1024x64)
     - 0.813 / 0.354 ns
     - 0.833 / 0.348 ns
   * - u_ctrl (512x32)
     - 0.702 / 0.345 ns
     - 0.692 / 0.324 ns
   * - u_stage0 / u_stage1 (512x32, top)
     - 0.858 / 0.367, 0.848 / 0.360 ns
     - 0.671 / 0.323, 0.667 / 0.320 ns
   * - cells synthesized, core / top
     - 27,456 / 14,007
     - 27,333 / 14,004
   * - cells placed, core / top
     - 35,253 / 21,513
     - 34,992 / 21,084
   * - hold buffers, core (tree, global route, routed repair)
     - 843 + 208 + 1,466 = 2,517 (the ECO none)
     - 459 + 281 + 1,534 = 2,275 (1 more at the floorplan's repair)
   * - hold buffers, top
     - 565 + 204 + 431 + the ECO's 1,440 = 2,640
     - 666 + 520 + 1,118 = 2,304
   * - power over the peak window, core / block
     - 47.29 / 200.7 mW
     - 54.45 / 230.5 mW
   * - drop at the peak (sign-off), top VDD / VSS
     - 0.881% / 0.673%
     - 1.013% / 0.774%
   * - drop at 1.25x over both levels, VDD / VSS (own check)
     - 1.134% / 0.863%
     - 1.297% / 0.990%
   * - worst current density at 1.25x (own check)
     - 21.3%
     - 22.1%
   * - wirelength, core / top
     - 2,118,113 / 2,339,212 um
     - 2,135,747 / 2,436,103 um
   * - global-route wirelength, core / top (flow)
     - 2,790,520 / 2,760,871 um
     - 2,810,327 / 2,845,104 um
   * - DRC time under --release, core / top
     - 40 / 34 min
     - 36 / 34 min
   * - throughput (workload), at the period
     - 102.4 Mb/s
     - 116.0 Mb/s

The SRAM leads are the registers' mean clock arrival less the SRAM's A_CLK
arrival, timed with OpenSTA on each release's sign-off netlist and
parasitics in func (1.2: signoff-clean-3's inputs; 1.3: layout C's, which
this run rebuilt). Hold buffers are counted from the flow's logs
(RSZ-0032) and the ECO's. The block's power counts each core with its own
run's figure.
