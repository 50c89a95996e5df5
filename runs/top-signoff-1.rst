top-signoff-1: first whole sign-off run of the top
==================================================

We rebuilt the top from synthesis to GDS on the RTL of a61f66a (the last RTL
change) and on the core views of a3a7e7e, with the committed top scripts of
that time (capacitance margin 10%), and ran the whole sign-off once::

   make top-gds top-chains top-route-image TOP_THREADS=6 \
     TOP_CORE_VIEWS=build/ldpc_core/abstract TOP_CORE_GDS=build/ldpc_core/ldpc_core_final.gds
   signoff run signoff/seashore_ldpc.toml -j 6 --out build/signoff_top_full

The run took 56 minutes up to its DRC decks. One of them held 31 GB after 18
minutes, so we stopped DRC to free the machine for the core's whole run, and
DRC is not judged here.

What passed
-----------

Every check but those below passed; their only failures were the pending
rows written before any top layout existed, which the run asked us to remove.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner (shift, slow)
     - +2.909 ns
   * - setup slack func, slow / typical / fast
     - +3.044 / +3.218 / +3.319 ns
   * - hold slack, worst (func, fast)
     - +0.069 ns
   * - clock latency, skew, port skew
     - 2.73 ns, 0.375 ns, 0.218 ns
   * - clock slew at registers
     - 54 ps
   * - router violations, antenna
     - 0, pass
   * - placed cells, cell area
     - 19,353, 0.417 mm2
   * - die
     - 4,604.32 x 4,605.76 um
   * - power of the top's own logic (workload)
     - 11.3 mW
   * - static drop of the top alone
     - 0.094% (the cores' own power was not yet known to this run)
   * - mutants, control mutants, lines, branches
     - 93%, 90%, 96.4%, 93.6%

What failed
-----------

::

   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_stage0.rdata[15]$_DFFE_PP_/Q
        321 fF (at most 300), u_stage1.u_macro/A_DOUT[3] 68.02 fF (at most 64)
   fail unlisted/func: 17 crossings with no [[crossing]] entry: scan_lockup_in_2 (tck) to
        u_core0.scan_in[0] (core_clk), ...
   fail registers: 1998 of 3920 registers' next states differ from the RTL:
        u_dispatcher.g_queue[0].entry[0], ...
   error inside/ldpc_core: nothing shows that this macro is clean

- Capacitance: repair kept 10% of each limit in hand, and extracted wires
  still put two staging-path pins 6% and 7% over. The flow now keeps 25%. The
  rebuilt layout passes ``--only slack,electrical`` with 28 of 28 items (setup
  +3.013 ns, hold +0.040 ns); it has had no whole run yet.
- Crossings: the scan chains hop from tck lockup latches into the cores'
  scan_in pins and back. They carry nothing while scan_en is 0, so the
  configuration now lists them as scan paths.
- rtl: the unpaired registers all sit in clock-gated groups. The equivalence
  checker proved the synthesized top equal to the RTL from reset with
  test_mode and scan_en at 0 (verdict EQUIVALENT, six boxes compared at their
  pins), and the equiv check passed from synthesis to the final netlist, so
  we see no functional fault, but the cause of the check's failure is not
  found.
- lvs: the core macro needs a run in which DRC and LVS passed on the same
  GDS; the core's whole run came after this one.

The open rows are in signoff/pending.
