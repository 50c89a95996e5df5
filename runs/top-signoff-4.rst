top-signoff-4: the release 1.1 top
==================================

The top of release 1.1 was built from 5512bf9 on the views of the 1.1 core
(core-signoff-4): the outline derived from a keep-out twice as tall as wide,
the band floored at the staging SRAMs plus a 90 um wiring channel, the
supply taps at their new places (runs/outline-1.rst). We ran the whole
sign-off with the record on, at 685cd4f, whose top inputs are the same::

   make top-gds TOP_THREADS=8
   signoff run signoff/seashore_ldpc.toml -j 10 --record --out build/signoff/seashore_ldpc

It started when the core's whole run ended and took 65 minutes (14:45 to
15:50). The own checks of own-checks-5 shared the machine during the decks.

Result
------

``SIGNOFF PASS seashore_ldpc: 30 passed; not applicable: frozen, rebuilt,
faults, record``. Record is not applicable because this run wrote its
figures to runs/signoff.csv. DRC ran all decks, the kit's extra rules
included, with no marker; LVS passed with the four cores inside; levels
found the core's whole run passed; the goals hold, the new die-area goal
among them::

   goals die_area_um2 | 1.9451e+07 (at most 1.95e+07)
   ir drop/VDD | 0.87608 % (at most 1.2), 10.5 mV at u_core3 (2776.18, 1077.3)

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (top-signoff-3, signoff-clean-1)
     - 1.1 (top-signoff-4)
   * - die
     - 4,604.32 x 4,605.76 um (21,206,393 um2)
     - 4,415.20 x 4,405.42 um (19,450,810 um2)
   * - keep-out
     - 1,124.16 x 1,132.00 um
     - 764.16 x 1,528.00 um
   * - setup, worst mode (tdo in shift, slow)
     - +3.043 ns
     - +2.834 ns
   * - setup to registers and core pins in func, slow
     - +3.580 ns (out_ready to u_link_tx)
     - +3.410 ns (u_core_reset_sync to u_core0's core_rst_n)
   * - hold, worst mode (fast)
     - +0.098 ns
     - +0.099 ns (u_output_fifo.rd_data in shift)
   * - clock latency, skew of the top's registers
     - 2.72 ns, 0.66 ns; port-register skew 0.37 ns
     - 2.80 ns, 0.56 ns; port-register skew 0.30 ns
   * - power in the window
     - 199.4 mW
     - 199.6 mW (each core 47.03 mW)
   * - static drop at the window, VDD / VSS
     - 0.786% / 0.60%
     - 0.876% / 0.669%, at u_core3
   * - lines, branches
     - 96.4%, 93.8%
     - 96.4%, 93.8%
   * - mutants, control mutants
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - synthesized cells, registers
     - 14,056, 4,349
     - 14,007, 4,349
   * - placed cells (sign-off's count), logic cells
     - 19,963, 12,945
     - 20,072, 12,942
   * - cells over both levels (sign-off's count of logic cells)
     - 113,597
     - 113,594
   * - wirelength (sign-off)
     - 2,324,422 um
     - 2,322,312 um
   * - DRC run time (GDS written to the last deck), markers
     - 49 min (signoff-clean-1), 57 min (top-signoff-3); 0
     - 40 min; 0

The top's netlist was synthesized again from the frozen RTL against the new
core's timing view and came out 49 cells smaller, with the same registers.
The drop at u_core3 rose by 11% as the plan's resistor model estimated. The
decks ran 9 to 17 minutes shorter than in 1.0, as the fill area fell from
3.75 to 2.19 mm2.

Not run here: the flat timing and the other own checks (own-checks-5), and
the clean-checkout run (signoff-clean-2).

The flow's own report of the same layout, on the flow's extraction, gives
the clock figures that sign-off does not print (``make top-stage-report
TOP_REPORT_STAGE=6_final TOP_VIEWS=func``):

.. list-table::
   :header-rows: 1

   * - figure, func
     - slow
     - fast
   * - core_clk at the top's registers, mean and skew
     - 2.369 ns, 0.384 ns
     - 1.076 ns, 0.168 ns
   * - core_clk at the cores' clock pins
     - 0.965 to 0.974 ns
     - 0.435 to 0.465 ns
   * - link_clk at its registers, mean and skew
     - 1.743 ns, 0.135 ns
     - 0.840 ns, 0.058 ns
   * - staging SRAM clock lead
     - 0.839 to 0.846 ns
     - 0.342 to 0.348 ns
