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
  which neither bench catches.

A first attempt at the synthesized top in Verilator with the kit's Verilog
cell models did not reset (no RESYNC after 100 us) and, from a random
start, stopped on the core's SRAM wrapper assertion at 7 ns, before the
resets had acted. Sign-off's gatesim runs netlists with cell models taken
from Liberty instead, so the netlist runs above were made on the simulator,
with the kit's models. Sign-off's gatesim of the offset run is not run.

Not run or not checked
----------------------

- Sign-off's gatesim with the offset run, and the new surviving mutant
  above, which is left open.
- The routed ECO netlists, which did not exist yet.
- Faults put into the RTL patch by hand. The bench's own failures above
  come from the 1.3 RTL and from wrong case sets.
