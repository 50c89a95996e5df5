ECOs of earlier releases
========================

The layouts at the head are built from the RTL, so no ECO runs in the build
or in CI. The scripts and patches of the two ECOs that were signed off stay
here for reference. They run only from the commit that released them, where
they sit at the paths that its make fragments name.

.. list-table::
   :header-rows: 1

   * - folder
     - ECO
     - runs at
   * - ``release-1.2``
     - hold repair on the routed 1.1 databases for the kit's Liberty 0.1.4
       (``hold_eco.tcl`` and its check)
     - 1579aed, as ``eco/``
   * - ``release-1.4``
     - the programmable min-sum offset, a functional ECO on the routed 1.3
       databases: the RTL, model, unit and bench patches, the ECO script and
       its check, the netlist edit scripts with their tests and cases, and the
       sign-off configurations and design descriptions of the ECO levels
     - 5c3b3d9; the patches under ``eco/``, the scripts under ``scripts/``,
       the configurations under ``signoff/``, the descriptions under
       ``designs/``, the tests under ``tests/``

Their make fragments are in ``tools/eco-1.2`` and ``tools/eco-1.4``, which
the Makefile does not include. The files equal those of the named commits,
but for one comment in ``release-1.4/offset_eco.tcl`` that named a tool.
The runs they made are recorded in runs/eco-1.rst, runs/eco-013-1.rst and
runs/eco-14-1.rst.
