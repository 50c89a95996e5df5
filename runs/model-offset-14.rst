model-offset-14: the reference model at min-sum offsets 0 to 3
==============================================================

The release 1.4 patch of the reference model (eco/offset_model.patch) takes
the min-sum offset of register 0x44 as ``Config.min_sum_offset`` and passes
it to every decode of a frame, reveal restarts included. We decoded the
frames of the workload run at every offset, and chose the frames of the
offset case set from what that showed. The figures come from the patched
copy that ``make eco-src`` writes::

   make offset-record        # model/offset_record.py --cases tests/cases, in the patched copy
   make offset-model-test    # the model's unit tests, 51 pass
   make offset-cases-check   # every case set made again and compared

Workload frames
---------------

These are the 16 frames of ``tests/cases/main``, which the top-level
testbench's ``workload`` run sends, at their own configuration: rate-table
entry 3 (channel magnitude 3, S = 4,900, P = 32), an iteration cap of 10 and
two reveal rounds.

.. list-table::
   :header-rows: 1

   * - offset
     - first decode succeeds
     - its iterations, mean / max
     - first decode, mean of all 16
     - frames with a reveal round
     - corrected in the end
     - DECODE_FAILED
   * - 0
     - 16 of 16
     - 7.44 / 10
     - 7.44
     - 0
     - 16
     - 0
   * - 1
     - 14 of 16
     - 7.93 / 10
     - 8.19
     - 2
     - 15
     - 1
   * - 2
     - 0 of 16
     - none
     - 10.00
     - 16
     - 0
     - 16
   * - 3
     - 0 of 16
     - none
     - 10.00
     - 16
     - 0
     - 16

Offset 1 gives exactly the results that the set holds, which the 1.3 model
wrote: every decode's outcome, iterations, reveal start and count, and every
corrected frame (test ``test_every_main_frame_at_offset_one``). Offset 0
corrects all 16 frames at the first attempt, in 0.75 iterations fewer on
average.

At channel magnitude 3 a received bit starts at a posterior of 3, so an
offset of 2 or 3 leaves check messages of 1 or 0, and no frame decodes, even
after two reveal rounds. Since every main frame ends
with the same DECODE_FAILED and the same reveal requests at offsets 2 and 3,
the main frames cannot tell those two offsets apart at the ports. Larger
channel magnitudes are no help either: at 8 to 16, with messages held to 7,
no main frame decodes at the first attempt at any offset. The offset case set therefore uses
magnitude 4 at error rates of 1.5 % to 2.5 %, where every offset decodes
some frames.

Offset case set
---------------

``tests/cases/offset`` holds five frames drawn by the generator on rate-table
entry 1 (channel magnitude 4, S = 4,900, P = 32), cap 10 and one reveal
round, each with its results at all four offsets. The generator keeps the
first frames, in a fixed order of seeds, that pass its rule for each kind.

.. list-table::
   :header-rows: 1

   * - frame, kind
     - drawn at
     - offset 0
     - offset 1
     - offset 2
     - offset 3
   * - 0, probe
     - 1.5 %
     - ok 4
     - ok 3
     - ok 5
     - ok 8
   * - 1, probe
     - 1.5 %
     - ok 4
     - ok 3
     - ok 5
     - ok 9
   * - 2, reveal
     - 2 %, 30 % in the first reveal block
     - ok 5
     - fail 10, ok 3
     - fail 10, ok 5
     - fail 10, fail 10
   * - 3, reveal
     - 2 %, 30 % in the first reveal block
     - ok 6
     - ok 7
     - fail 10, ok 6
     - fail 10, fail 10
   * - 4, plain
     - 2.5 %
     - ok 5
     - ok 6
     - fail 10, ok 5
     - fail 10, fail 10

A probe decodes at the first attempt at every offset, in a different number
of iterations at each, so one probe shows which offset a frame took. The
reveal frames fail their first decode at offsets 2 and 3, and a decode after
the reveal round gives a different result at each offset (frame 2: 4, 3, 5
iterations and a failure; frame 3: 4, 5, 6 and a failure), so a restart at
another offset than the frame's would show. The plain frame reconciles
differently at every offset. Over the five frames:

.. list-table::
   :header-rows: 1

   * - offset
     - first decode succeeds
     - its iterations, mean / max
     - first decode, mean of all 5
     - frames with a reveal round
     - corrected in the end
     - DECODE_FAILED
   * - 0
     - 5 of 5
     - 4.80 / 6
     - 4.80
     - 0
     - 5
     - 0
   * - 1
     - 4 of 5
     - 4.75 / 7
     - 5.80
     - 1
     - 5
     - 0
   * - 2
     - 2 of 5
     - 5.00 / 5
     - 8.00
     - 3
     - 5
     - 0
   * - 3
     - 2 of 5
     - 8.50 / 9
     - 9.40
     - 3
     - 2
     - 3

The set is 77 kB, so it is committed under ``tests/cases/offset`` rather than
carried in a patch, and the offset run reads it from the project root as the
top-level testbench reads its sets.

Checks of the model
-------------------

- ``make offset-cases-check`` made every set again from the patched model
  in 26 s; main, zero_error, reveal_fix, adversarial and bad_tables came out
  equal to the committed 1.3 files, so the patch changes nothing at offset 1,
  and offset equal to the committed set. It failed once before that, on a
  model patch one change behind the committed set (frames.hex and README.rst
  of the offset set differed).
- With the offset dropped from the reconciliation's decode call, two tests
  fail (the offset set against the model, and the reveal restart that keeps
  the offset). With offsets above 2 taken as 2, three fail (the hand-worked
  rows and the message floor at offset 3, and the offset set).

Not checked: frame success rates at any offset over more frames than these
21, and entries other than 1 and 3 of the rate table.
