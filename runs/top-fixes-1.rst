top-fixes-1: closing the top's open items before its second whole run
=====================================================================

After top-signoff-1 and own-checks-2, the top still failed the rtl check,
the crossings check (unlisted scan hops), the flat shift hold at the scan
heads, the scan shift simulation on three chains and the current-density
script. We fixed each one and confirmed it with ``signoff run --only`` on
the rebuilt top (core views of a3a7e7e), then the project's own checks on
that run::

   make top-gds TOP_CORE_VIEWS=build/ldpc_core/abstract TOP_THREADS=6
   signoff run signoff/seashore_ldpc.toml --only rtl,slack,electrical,crossings -j 4 --out build/signoff/top_check
   make own-flat-timing own-scan-shift SIGNOFF_TOP_RUN=build/signoff/top_check SIGNOFF_CORE_RUN=build/signoff/ldpc_core

A top build now takes about two and a half minutes from synthesis to GDS,
so each fix went through a whole layout.

rtl: unpaired registers
-----------------------

The check left 436 registers of the RTL and 444 of the netlist without a
partner, and the 1,998 registers it could not prove all sat behind them::

   note: 412 registers of the RTL have no partner: u_parser.frame_b[2], ...
   note: 270 registers of the final netlist have no partner:
         u_controller.assign_pending_core[0], u_controller.core_state[0][0], ...
   note: every difference comes through those registers: rebuild if the RTL
         changed; if synthesis moved or recoded them, keep their names

Synthesis names the bits of an unpacked array of registers ``name[i][j]``,
while the check reads the same array as one flat vector ``name[k]``. The
per-core state of the controller, the dispatcher's table holders and the
staging slots' state and tables were such arrays. We declared them as packed
arrays (``logic [3:0][16:0] waited``), which synthesis also names flat; the
logic is unchanged and the bench passes all seven runs. A run of the check on
the floorplan's netlist first showed the cause (6 of 6 items), then on the
final layout.

The eight macro inputs ``u_core*/scan_in`` differed too, because the RTL ties
them low and the layout drives them from the chains' head flops. The stitch
script now puts an AND with scan_en in front of each, so outside shift they
are low as in the RTL.

Crossings and scan ends
-----------------------

With the AND gates, the scan hops into the cores are blocked when scan_en is
low and no longer cross. A rebuilt placement then ended chain 0 on
``u_core_reset_sync.meta``, the first stage of a reset synchronizer, which the
reset scheme forbids. The stitch script now moves any such flop away from the
end of a segment, and the remaining hops into the tail lockup latches are
listed once by their latch names.

The same build left the scan_en port driving tail flops directly
(electrical, port_buffers). Every scan_en load now hangs behind one buffer at
the port.

Flat shift hold and scan shift
------------------------------

Flat timing counts the test ports from a mean register latency that the
cores' earlier registers pull down, so the head flops missed shift hold. A
delay cell (sg13g2_dlygate4sd3_1) now follows each scan_in.

The unknown bit on chains 1, 2 and 3 came from the testbench. The chain ends
reset from the TAP's synchronized trst_n, which test_mode does not bypass,
and the testbench never pulsed trst_n, so the heads took in a 1 while their
reset was still unknown. The testbench now releases trst_n two tck cycles
before the first bit, and doc/interface.rst states the rule. The check still
fails on the broken-chain case in tests/cases/own_checks.

Current density
---------------

The 49,694 unmatched Metal1 segments were the cells' own supply pins, which
the IR analysis meshes with the rails. The script now reads the supply pins
of every placed master from the cell LEFs, with a stated width rule for
slanted segments and segments across two shapes, and matches a via row by
either node. It also reads the DEF that each sign-off run analysed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - top-signoff-1 / own-checks-2
     - top_check / this record
   * - rtl, registers unpaired (RTL / netlist)
     - 436 / 444, 1,998 unproved
     - 0, 6 of 6 items pass
   * - rtl, macro inputs
     - 8 differ
     - pass
   * - crossings
     - 17 unlisted hops
     - 15 of 15 pass
   * - electrical
     - 2 pins over capacitance
     - 28 of 28 pass
   * - setup / hold (top's own run)
     - +2.909 / +0.069 ns
     - +3.028 / +0.051 ns
   * - flat shift hold, slow / fast
     - -0.129 / -0.006 ns
     - +0.038 / +0.007 ns
   * - scan shift, chains passing
     - 7 of 10
     - 10 of 10
   * - current density
     - fails, 49,694 segments unmatched
     - pass on the same runs as own-checks-2, every row judged (worst
       Metal1 12.1% of the DC limit)

Not run here: DRC, LVS and the levels check, which wait for the whole runs.
