offset-run-14: the offset run on the release 1.4 RTL, and on 1.3
================================================================

The offset run (tb/offset_tb.sv, added by eco/offset_run.patch) tests
register 0x44 and the frame's min-sum offset at the ports of the whole
block, against the offset case set of the reference model (model-offset-14).
It was written from the interface specification alone, and run on the copy
that ``make eco-src`` patches (RTL patch of 324138c) at 1d440ad::

   make offset-run                           # Verilator, core_clk at 10.0 ns
   make offset-run-sim                       # the simulator, four states, RTL
   make offset-run-gates                     # the simulator, synthesized top, core RTL
   make offset-run-core-gates                # the simulator, synthesized core, top RTL

Results
-------

Every run passes. The times are those of one ``make offset-run`` on a busy
machine (load average 9), without the build, which takes about 20 s; over
five such calls the four runs took 10.0 to 11.9 s together.

.. list-table::
   :header-rows: 1

   * - run
     - frames
     - simulated
     - Verilator
   * - ``registers``
     - 6 probes
     - 298 us
     - 1.5 s
   * - ``decode``
     - 8 (3 with a reveal round, 1 DECODE_FAILED)
     - 670 us
     - 3.0 s
   * - ``reveal``
     - 7 (4 restarts, 2 of them DECODE_FAILED)
     - 804 us
     - 3.5 s
   * - ``resets``
     - 6 (1 cut by the core reset)
     - 597 us
     - 2.5 s
   * - all four
     -
     - 2.37 ms
     - 10.5 s

The runs also passed:

- in Verilator from a random start state (``+verilator+rand+reset+2``) at
  seeds 2 and 3;
- on the simulator in four states, on the RTL from X and from a random
  start (seed 2);
- on the synthesized ECO top (build/seashore_ldpc_eco/synth, from the same
  RTL patch) with the core's RTL, from X, from a random start (seed 3) and
  from all ones;
- on the synthesized ECO core in all four places with the top's RTL, from X
  and from a random start (seed 5).

In the ``reveal`` run the write of 0 was confirmed by its marker at 349 us,
with the four cores waiting for reveal data and two frames staged; the
restarts then gave 5 and 6 iterations at offset 2 and DECODE_FAILED at
offset 3, where a restart at offset 0 takes 4 iterations for both frames,
and the staged probes gave 8 and 5 iterations (offsets 3 and 2), where
offset 0 gives 4.

Failure on the frozen 1.3 RTL
-----------------------------

``make offset-run OFFSET_RTL_DIR=rtl`` builds the same bench on the frozen
1.3 RTL, which has no register 0x44 and subtracts a fixed 1. Every run
fails, as it must::

   registers: FAIL (814 ms)
   ERROR 6783.2 ns: BAD_CONFIG for the configuration packet of tag 2, which holds only legal writes
   ERROR 123087.2 ns: tag 33 (frame 0 at offset 3): 3 iterations in decode 0, expected 8; offsets giving this: 1
   decode: FAIL (2313 ms)
   ERROR 577967.2 ns: tag 38 (frame 2 at offset 0): reveal request after decode 0, where the model succeeds in 5 iterations
   reveal: FAIL (8609 ms)
   ERROR 1322719.2 ns: tag 33 (frame 3 at offset 2): still JOB_DONE, waited for JOB_WAIT_REVEAL
   ERROR 2431343.2 ns: tag 32 (frame 2 at offset 3): corrected in 3 iterations after decode 1, which the model fails; offsets giving this: 1
   resets: FAIL (2023 ms)
   ERROR 113711.2 ns: tag 32 (frame 1 at offset 0): 3 iterations in decode 0, expected 4; offsets giving this: 1
   0 passed, 4 failed

The 6, 13, 17 and 7 errors have two causes. Every packet that writes 0x44
legally got BAD_CONFIG (the packets with illegal words got theirs, under
their own tags), and every frame decoded at offset 1: its results match
offset 1 alone, or it asked for reveal data or ended where its own offset
gives another outcome, which in ``reveal`` also left cores free and the
staged frames decoded before the write. In ``resets`` the probe after the
core reset passed, since 1.3 decodes at 1 throughout.

Failure on wrong case sets
--------------------------

Two copies of the offset set were altered in build/offset_run and named with
``OFFSET_CASES``:

- Results of offsets 2 and 3 swapped in every record, as a model that mixed
  up the register's values would write them: all four runs fail (3, 2, 6
  and 2 errors), each error naming offset 3 as the one that the frame's
  result matches, for example ``tag 34 (frame 1 at offset 2): 5 iterations
  in decode 0, expected 9; offsets giving this: 3``.
- One number changed, the iterations of probe 0 at offset 1 (3 written as
  4): ``registers`` and ``resets``, the two runs that decode that probe at
  offset 1, fail with one error each (``expected 4; offsets giving this:
  none``); ``decode`` and ``reveal``, which do not, pass.

Sign-off's view
---------------

With the offset run added as an ``[[extra_bench]]`` to a copy of
signoff/seashore_ldpc_eco.toml in build/offset_run (the ECO configurations
do not list it yet), each with its own ``--out``:

- ``--only design,bench`` passed (14 and 12 items). The bench check runs the
  locked testbench alone, which judges 1.4 at the reset offset.
- ``--only coverage`` passed: lines 96.44 % and branches 93.90 % of the
  patched RTL with both benches, against 96.3 % and 93.8 % by the locked
  testbench alone. All four offset runs passed in sign-off's coverage build,
  in 12.5 s together.
- ``--only mutants`` passed in 936 s: 27 of 30 caught over all modules and
  18 of 20 in control logic, the same 90 % as the locked testbench alone,
  so the offset run caught no mutant of this draw that the locked
  testbench missed. Four of the
  five survivors are those that tb/README.rst explains for 1.3 (the parser's
  ``!half``, the reveal multiplier's ``!busy``, ``layer_edges`` in S_IDLE and
  a lane's ``update``). The fifth is new: bit 2 of ``min1`` in lane 3 of
  core 1 inverted at its output (ldpc_lane.sv:132 of the patched copy),
  which neither bench catches. It cannot change the block's behaviour, as
  the section below shows.

A first attempt at the synthesized top in Verilator with the kit's Verilog
cell models did not reset (no RESYNC after 100 us) and, from a random
start, stopped on the core's SRAM wrapper assertion at 7 ns, before the
resets had acted. Sign-off's gatesim runs netlists with cell models taken
from Liberty instead, so the netlist runs above were made on the simulator,
with the kit's models. Sign-off's gatesim of the offset run is not run.

The surviving min1 mutant
-------------------------

With the offset run named in both ECO configurations, we ran sign-off's
mutants check on each, every run with its own output folder::

   signoff run signoff/ldpc_core_eco.toml --only mutants -j 4 --out build/mutant_fix/core_before      # 633 s
   signoff run signoff/seashore_ldpc_eco.toml --only mutants -j 4 --out build/mutant_fix/top_before   # 1,127 s

The fault is mutant 2 of the top level's draw. The core's draw does not hold
it::

   survivor 2 (all): ../../var/cache/seashore/build/eco_src/rtl/ldpc_lane.sv:132: u_core1.u_decoder.g_lane[3].u_lane.min1[2] inverted (Yosys's $dff, pin Q, bit 2 of 3)

Core 1 does decode offset frames in every run. A monitor on the load and
result channels of the four cores, added to a copy of the bench, counted 9
jobs on core 1 over the four runs, at offsets 0, 2 and 3, two of them
reveal restarts. Which core gets which frame is therefore not the cause.

In the mutated netlist every reader of ``min1`` gets the inverted bit,
including the hold multiplexer of the ``update`` enable. While ``update`` is
low the stored bit flips in every cycle and reads back true every second
cycle. A lane updates five cycles after each edge-word read, and reads fall
on even cycles only (Decode engine, section Pipeline), so the updates of one
row are always an even number of cycles apart. Every one of them compares
against the true value, the last, which loads the row result, included. The
fault is therefore equivalent in operation, and no test at the ports can
catch it. We left the offset run and its case set unchanged and added the
argument to the run's notes (Offset run, section Surviving mutants).

The argument was checked by simulation. The fault was applied by hand, as
the mutated netlist has it, in lane 3 of core 1 only, to a copy of the
patched RTL in build/mutant_fix, with a monitor of that lane:

- In all seven runs of the top-level testbench and all four offset runs, at
  seeds 1 and 2, updates within a row came 2 cycles apart, or 4 after a
  hazard stall, and never an odd number of cycles apart. Ahead of a row's
  first update the gaps were 2, 8, 28 and 30 cycles.
- A signature of the lane's outputs (extrinsic, posterior, message, hard
  decision and parity bits) over every cycle was the same with and without
  the fault in all 22 runs, and every run passed.
- As a control, the same bit inverted but held between updates (the copy
  without the flip in the hold path) fails two offset runs, so the runs do
  reach that lane with values for which the bit matters::

     reveal: FAIL (3966 ms)
     ERROR 520031.2 ns: tag 33 (frame 3 at offset 2): 5 iterations in decode 1, expected 6; offsets giving this: none
     resets: FAIL (2755 ms)
     ERROR 414031.2 ns: tag 36 (frame 0 at offset 2): 4 iterations in decode 0, expected 5; offsets giving this: 0

The bench file tb/offset_tb.sv is the same byte for byte after the change,
so the checks were not run again, and their figures stand for both columns.

.. list-table::
   :header-rows: 1

   * - configuration
     - draw
     - before
     - after
   * - core ECO
     - all
     - 30 of 30 (100 %), 3 equivalent
     - unchanged
   * - core ECO
     - control
     - 14 of 20 (70 %), 1 equivalent
     - unchanged
   * - top ECO
     - all
     - 27 of 30 (90 %), 1 equivalent, 3 set aside
     - unchanged
   * - top ECO
     - control
     - 18 of 20 (90 %), 2 equivalent
     - unchanged

At both levels the locked testbench alone gives the same percentages, so the
offset run kills no mutant of these draws that it misses. The core's six
control survivors and the top's other four are those that Top-level
testbench, section Surviving mutants, explains for 1.3.

The four offset runs took 14.0 s together on the patched RTL (1.9, 4.3, 5.0
and 3.3 s) and 13.6 s with the fault applied, all passing, at a load
average of about 10.

Not run or not checked
----------------------

- Sign-off's gatesim with the offset run.
- The routed ECO netlists, which did not exist yet.
- Faults put into the RTL patch by hand, other than the two forms of the
  ``min1`` fault above. The bench's other failures come from the 1.3 RTL
  and from wrong case sets.
- A proof that the ``min1`` mutant is equivalent. Sign-off's own proof left
  it open, and the argument above rests on the engine's read timing and on
  simulation.
