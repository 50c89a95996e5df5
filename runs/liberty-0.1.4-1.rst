liberty-0.1.4-1: release 1.1 on the kit's standard-cell Liberty 0.1.4
=====================================================================

Release 1.1 was built and signed off with the flow platform's standard-cell
Liberty, revision 0.1.3. The kit's own copy is revision 0.1.4, and with it
the flat check fails in shift at the fast corner (own-checks-5). We timed
the same layouts again with 0.1.4, at both levels and flat, in func, shift
and bist at slow, typical and fast, and traced the shift failure to its
cause. No layout, netlist or parasitics file was changed. The 0.1.3 figures
are those of the release's sign-off runs (build/signoff/ldpc_core and
build/signoff/seashore_ldpc).

Runs
----

All outputs are in build/diag. Every run used four threads.

.. list-table::
   :header-rows: 1

   * - run
     - output
     - time
   * - core timing on 0.1.4, with sign-off's own extraction
     - build/diag/core_014
     - 6 min 55 s
   * - core timing views on 0.1.4 and on 0.1.3, as ``make core-abstract``
       writes them, from a copy of the routed core's database and SPEF
     - build/diag/core_views_0.1.4, build/diag/core_views_0.1.3
       (database copy in build/diag/core_work)
     - 4 to 5 s a corner
   * - top timing on 0.1.4, with the core's 0.1.4 views
     - build/diag/top_014
     - 6 min 6 s
   * - flat timing, both revisions, three modes, three corners
     - build/diag/flat_0.1.3, build/diag/flat_0.1.4
     - 7 to 20 s a session, 3 min in all
   * - flat timing in shift and func at fast on 0.1.4 with its capacitance
       ranges removed
     - build/diag/flat_0.1.4-norange
     - 17 s

The level runs were::

   signoff run signoff/ldpc_core_eco.toml --only timing -D eco=build/ldpc_core -j 4 --out build/diag/core_014
   signoff run signoff/seashore_ldpc_eco.toml --only timing -D eco=build/seashore_ldpc \
     -D core_eco=build/ldpc_core -D core_views=build/diag/core_views_0.1.4 -j 4 --out build/diag/top_014

The core views were written with flow/ldpc_core/abstract.tcl, one corner a
session (slow, fast, typ), from the functional SDC without
set_driving_cell. For 0.1.4, SLOW_LIB_FILES, FAST_LIB_FILES and
TYP_LIB_FILES were set on the make command line to the kit's standard-cell
file of the corner followed by the core's three SRAM files, and each log
shows the kit's file read (``read_liberty -corner fast
.../libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib``). The
0.1.3 views are byte for byte the release's views in
build/ldpc_core/abstract, at all three corners and in the LEF.

Flat timing ran scripts/flat_timing.tcl with the settings of
own-flat-timing: the release's final netlists and the sign-off runs'
parasitics of the corner, and as Liberty the revision's standard-cell file
plus the kit's SRAM files of the corner. A wrapper in build/diag counted
the failing endpoints and wrote the path reports, because the script prints
only WNS and TNS.

At each level, TNS and failing endpoints were read from sign-off's sta.tsv
of each mode and corner, which holds one slack line for every endpoint and
path group. We took each endpoint's worst line. The figures agree with
sign-off's own line for the failing item (``15 of 13399 endpoints miss, by
0.3693 ns in all``), so no separate timing session was needed.

Results
-------

Setup and hold in ns, 0.1.3 / 0.1.4. TNS is the sum over failing endpoints.
No setup endpoint fails anywhere, so setup TNS and the failing setup count
are 0 / 0 in every row and are left out.

.. list-table:: Core (ldpc_core)
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
     - hold TNS
     - failing hold endpoints
   * - func, slow
     - +1.578 / +1.557
     - +0.226 / +0.198
     - 0 / 0
     - 0 / 0
   * - func, typ
     - +3.240 / +3.199
     - +0.165 / +0.142
     - 0 / 0
     - 0 / 0
   * - func, fast
     - +3.955 / +3.917
     - +0.116 / +0.095
     - 0 / 0
     - 0 / 0
   * - shift, slow
     - +25.324 / +25.192
     - +0.226 / +0.198
     - 0 / 0
     - 0 / 0
   * - shift, typ
     - +26.502 / +26.343
     - +0.165 / +0.142
     - 0 / 0
     - 0 / 0
   * - shift, fast
     - +27.169 / +27.039
     - +0.116 / +0.095
     - 0 / 0
     - 0 / 0
   * - bist, slow
     - +1.578 / +1.557
     - +0.226 / +0.198
     - 0 / 0
     - 0 / 0
   * - bist, typ
     - +3.240 / +3.199
     - +0.165 / +0.142
     - 0 / 0
     - 0 / 0
   * - bist, fast
     - +3.955 / +3.917
     - +0.116 / +0.095
     - 0 / 0
     - 0 / 0

.. list-table:: Top (seashore_ldpc), cores by their views
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
     - hold TNS
     - failing hold endpoints
   * - func, slow
     - +3.050 / +3.050
     - +0.326 / +0.321
     - 0 / 0
     - 0 / 0
   * - func, typ
     - +3.192 / +3.193
     - +0.189 / +0.173
     - 0 / 0
     - 0 / 0
   * - func, fast
     - +3.306 / +3.304
     - +0.110 / +0.094
     - 0 / 0
     - 0 / 0
   * - shift, slow
     - +2.834 / +2.863
     - +0.326 / +0.274
     - 0 / 0
     - 0 / 0
   * - shift, typ
     - +3.100 / +3.133
     - +0.189 / +0.090
     - 0 / 0
     - 0 / 0
   * - shift, fast
     - +3.266 / +3.299
     - +0.099 / **-0.039**
     - 0 / -0.369
     - 0 / 15
   * - bist, slow
     - +3.050 / +3.050
     - +0.326 / +0.321
     - 0 / 0
     - 0 / 0
   * - bist, typ
     - +3.192 / +3.193
     - +0.189 / +0.173
     - 0 / 0
     - 0 / 0
   * - bist, fast
     - +3.306 / +3.304
     - +0.110 / +0.094
     - 0 / 0
     - 0 / 0

.. list-table:: Flat, both levels in one netlist
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
     - hold TNS
     - failing hold endpoints
   * - func, slow
     - +1.578 / +1.557
     - +0.227 / +0.199
     - 0 / 0
     - 0 / 0
   * - func, typ
     - +3.167 / +3.115
     - +0.166 / +0.143
     - 0 / 0
     - 0 / 0
   * - func, fast
     - +3.288 / +3.246
     - +0.110 / +0.076
     - 0 / 0
     - 0 / 0
   * - shift, slow
     - +2.555 / +2.437
     - +0.227 / +0.199
     - 0 / 0
     - 0 / 0
   * - shift, typ
     - +2.932 / +2.844
     - +0.166 / +0.091
     - 0 / 0
     - 0 / 0
   * - shift, fast
     - +3.161 / +3.088
     - +0.100 / **-0.038**
     - 0 / -0.359
     - 0 / 15
   * - bist, slow
     - +1.578 / +1.557
     - +0.227 / +0.199
     - 0 / 0
     - 0 / 0
   * - bist, typ
     - +3.167 / +3.115
     - +0.166 / +0.143
     - 0 / 0
     - 0 / 0
   * - bist, fast
     - +3.288 / +3.246
     - +0.110 / +0.076
     - 0 / 0
     - 0 / 0

The core run on 0.1.4 gave ``SIGNOFF PARTIAL`` with all eight timing checks
passing. The top run failed only its slack check::

   FAIL  slack        71 of 72 items passed, 171 s
     fail hold/shift/fast_1p32V_m40C: -0.039049 ns (at least 0),
       u_output_fifo.g_entry[3].entry[63]$_DFF_P_/Q to
       u_output_fifo.rd_data[63]$_DFFE_PP_/D; 15 of 13399 endpoints miss,
       by 0.3693 ns in all

The 15 failing endpoints are the same at the top and flat, all of them
``u_output_fifo.rd_data[N]$_DFFE_PP_/D`` for N = 63, 40, 0, 21, 13, 11, 5,
8, 26, 17, 48, 47, 20, 7 and 61, from -0.039 to -0.003 ns. The flat func
and bist worst at fast, +0.076 ns, is the output hold of out_data[23]
(+0.136 ns on 0.1.3).

Cause
-----

Worst flat hold path in shift at fast, reported with ``-format
full_clock_expanded -fields {slew cap input_pins}``. Both clocks are tck.
The launch branch goes from the tck port straight into u_core_clock_mux
and down the core_clk tree, through the entry's clock gate. The capture
branch goes through the top of the tck tree into u_link_clock_mux and down
the link_clk tree. The two branches share only the port, so reconvergence
pessimism removal gives nothing back.

.. list-table::
   :header-rows: 1

   * - u_output_fifo.g_entry[3].entry[63] to rd_data[63]
     - 0.1.3
     - 0.1.4
     - change
   * - launch clock at entry[63]/CLK
     - 1.034 ns
     - 0.980 ns
     - -0.054 ns
   * - data, CLK to rd_data[63]/D
     - 0.365 ns
     - 0.356 ns
     - -0.009 ns
   * - capture clock at rd_data[63]/CLK
     - 1.347 ns
     - 1.424 ns
     - +0.076 ns
   * - library hold time (sg13g2_sdfrbpq_1)
     - -0.099 ns
     - -0.099 ns
     - 0.000 ns
   * - reconvergence pessimism
     - 0
     - 0
     -
   * - slack
     - +0.101 ns
     - -0.039 ns
     - -0.140 ns

Every cell on the launch branch got faster and every cell on the capture
branch got slower, including cells of the same type and edge. The delay
tables did not change (below), but the loads did. The Cap column is 7.5%
lower on average on the launch branch and 7.1% higher on the capture
branch. The two clock muxes, 0.1.3 then 0.1.4 (cap in pF, delay in ns)::

   launch   0.0253  0.0470  0.0872  ^ u_core_clock_mux.u_cell/X (sg13g2_mux2_2)
            0.0225  0.0433  0.0839  ^ u_core_clock_mux.u_cell/X (sg13g2_mux2_2)
   capture  0.0264  0.0480  0.0914  ^ u_link_clock_mux.u_cell/X (sg13g2_mux2_2)
            0.0305  0.0536  0.0962  ^ u_link_clock_mux.u_cell/X (sg13g2_mux2_2)

The wires move the same way, for example the link_clk tree's
clkbuf_3_0_0__00263_/A from 0.0562 to 0.0622 ns, and the sum over 44 pins
of the capture branch is +0.076 ns.

Revision 0.1.4 gives every input pin a ``rise_capacitance_range`` and a
``fall_capacitance_range`` around the unchanged nominal value, where 0.1.3
gave ranges with both ends equal. The timer takes the low end on early
paths and the high end on late paths. In a hold check the launch clock and
the data are early and the capture clock is late, so 0.1.4 opens a new
spread between two long clock branches that share nothing. Examples at the
fast corner (rise, fF):

.. list-table::
   :header-rows: 1

   * - pin
     - 0.1.3
     - 0.1.4 nominal, range
   * - sg13g2_inv_16 A
     - 46.880
     - 46.880, 34.937 to 56.163
   * - sg13g2_inv_8 A
     - 24.305
     - 24.305, 21.481 to 28.394
   * - sg13g2_mux2_2 A1
     - 3.121
     - 3.121, 2.762 to 3.418
   * - sg13g2_buf_8 A
     - 9.360
     - 9.360, 8.500 to 10.068
   * - sg13g2_slgcp_1 CLK
     - 5.493
     - 5.493, 4.667 to 6.308
   * - sg13g2_sdfrbpq_1 CLK
     - 3.199
     - 3.199, 2.895 to 3.440

The delay and constraint tables of every cell on the path are the same in
both files. At the launch mux's 27.5 ps input slew, sg13g2_mux2_2 A1 to X
rise reads 0.0895 ns at 22.5 fF and 0.0929 ns at 25.3 fF in both revisions, and
the hold_rising table of sg13g2_sdfrbpq_1 reads -0.0991 ns at the
capture's slews in both. We confirmed the cause with a copy of the 0.1.4
fast file from which only the capacitance-range lines were removed. Flat
timing with it gives +0.100 ns in shift and +0.110 ns in func at fast,
with setup +3.161 and +3.288 ns, exactly the 0.1.3 figures.

Over the 59 cell types of the two final netlists (the core counted once),
the revisions compare as follows at every corner:

- Area, pins, pin directions, functions and flop and latch definitions are
  the same, and nominal pin capacitances and leakage agree within 0.1%.
  Only notation changed (``RESET_B'`` is now ``!RESET_B``, ``&`` in sdf_cond
  is now ``&&``), and footprints are renamed and sdf_edges added.
- Input capacitance ranges are new on every type with inputs, from about
  -27% to +39% of nominal (up to +65% on the clock gate's GATE input and
  -81% to +65% on the antenna diode).
- Eight types have changed tables. The combinational ones (sg13g2_a22oi_1,
  sg13g2_o21ai_1, sg13g2_a21oi_1, sg13g2_a21oi_2, sg13g2_nand4_1,
  sg13g2_nor4_2) move by at most 0.7%, and by under 0.1% at 50 ps input
  slew and 10 fF load. sg13g2_dfrbpq_1 and sg13g2_dfrbpq_2 change their
  hold, setup, recovery and removal tables by at most 4.6 ps (2.8 ps at
  fast). These are large in per cent only where the values are near zero
  (up to 28%).
- No other type's delay, transition or constraint table changed.

The core's 0.1.4 views follow from the same effect. Against the 0.1.3 views
the latest clock-tree path is 10 to 19 ps longer, the earliest 4 ps
shorter, and the scan_en setup and hold constraints are up to 0.11 ns and
0.04 ns larger.

What it means for the ECO
-------------------------

- Hold fails at one place only, the top's shift paths into
  u_output_fifo.rd_data at fast (15 endpoints, worst -0.039 ns, TNS
  -0.369 ns). On 0.1.4 these paths lose 0.14 ns, so the worst needs at
  least 0.04 ns more data delay at fast, and 0.14 ns to keep the repair's
  0.1 ns margin. The delay has to go on the data side at the rd_data D pins,
  because the ECO configurations keep the clock trees frozen. These
  endpoints have at least +3.44 ns of setup in func at slow (rd_data[44]
  from out_ready) and +20.4 ns in shift, so setup does not limit the
  fix.
- To repair to a 0.1 ns margin on 0.1.4, 74 top endpoints are under it in
  shift at fast (24 rd_data bits, 26 u_controller.g_record bits, 19
  u_staging.g_record bits, two u_controller.g_rate magnitude bits and three
  of the output FIFO's synchronizer first stages). In func and bist at fast,
  47 are under it (the same record and magnitude bits), and 2 rd_data bits
  in shift at typical. In the core, four pins of u_post_hi.u_macro are under
  0.1 ns at fast (A_DIN and A_BIST_DIN, worst +0.095 ns). The list is in
  build/diag/hold_below_0.1_on_0.1.4.txt.
- Nothing fails in the core. Its worst hold drops from +0.116 to +0.095 ns
  at fast.
- Setup hardly moves. It drops by 0.02 ns in the core and flat in func
  (+1.578 to +1.557 ns at slow) and by 0.12 ns flat in shift at slow
  (+2.555 to +2.437 ns), and improves by up to 0.03 ns at the top.
- Any path whose launch and capture branches part near the clock root now
  carries this spread. Hold repair that is timed on 0.1.3, as the layout
  flow still does, will not see it.

Not measured
------------

Only the timing group of sign-off ran. Power, drop and the other checks
were not run on 0.1.4, and the power tables of the two revisions were not
compared. The flat typical corner is not part of own-flat-timing and was
run here only. The per-level and flat figures on 0.1.3 are those of the
release's runs and were not repeated, apart from flat timing, which was.
No ECO or other change was made to either layout.
