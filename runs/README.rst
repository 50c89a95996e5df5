Runs
====

We keep one row per run in runs.csv and a short record (``NAME.rst``) of
every run that decided something, including those that failed. A record
gives the failing paths or the sign-off report's lines, the diagnosis, the
fix that followed and the figures before and after.

.. list-table:: Columns of runs.csv
   :header-rows: 1

   * - column
     - contents
   * - run
     - name of the run, and of its record where it has one
   * - commit
     - short hash of the commit that was built
   * - level
     - ``seashore_ldpc`` or ``ldpc_core``
   * - stage
     - last stage reached (synth, floorplan, place, cts, route, final, signoff)
   * - WNS, TNS
     - setup slack in ns at the slow corner with 5% OCV, in the main mode
   * - hold
     - worst hold slack in ns over the slow and fast corners
   * - overflow
     - global-route overflow, empty before routing
   * - DRC
     - router violations after detailed routing, or the DRC deck's count at sign-off
   * - area
     - standard-cell area in um2, macros excluded
   * - utilization
     - standard cells plus macros over the core area, in percent
   * - notes
     - what the run was for, and whatever failed or went unchecked

Figures that rest on an abstract or typical-only view of a block or
memory are marked as estimates in the notes. The sign-off command keeps its own record of the
main figures in signoff.csv, written by ``signoff run --record``.

release-13.sha256 holds the SHA-256 of release 1.3's synthesized netlists
and final DEFs as signoff-clean-13 built them, written by ``sha256sum`` over
those files. ``make signoff`` of release 1.4 (5c3b3d9) checked 1.3's
rebuild against it before it built the ECO on top; from release 1.5 nothing
reads it. release-14.sha256 holds the same for release 1.4's patched
netlists and ECO DEFs, as signoff-clean-14 and top-signoff-14-2 built them;
``sha256sum -c runs/release-14.sha256`` checks a build of 5c3b3d9 against
it.
