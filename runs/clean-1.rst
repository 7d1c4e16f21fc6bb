clean-1: ``make signoff`` from a clean checkout
===============================================

A fresh ``git clone`` of commit ``eade133`` into an empty folder, with no ``build/`` link, ran
``make signoff`` once, at the Makefile's defaults (8 threads a stage, ``signoff run -j 12``). It took
102.4 minutes of wall time (414 minutes of user time): synthesis to GDS, the whole ``signoff run``,
then the project's own scripts.

What it reproduced
------------------

Every stage database came out byte-identical to those of run *routed-3* (compared by checksum):
``1_synth.v``, ``2_floorplan.odb``, ``3_pdn.odb``, ``4_place.odb``, ``4_scan.odb``, ``4_placed.odb``,
``5_cts.odb``, ``6_route.odb``, ``6_eco.odb`` and ``6_final.odb``. The two GDS files have the same
5,530,717 records and differ in 342 of them, all BGNLIB and BGNSTR records, which carry the time of
writing.

The command's verdict and figures:

.. code-block:: text

   SIGNOFF OPEN hornbill_bma (not signed off): 26 passed; open: slack, clocks, electrical;
   not applicable: lock, frozen, rebuilt, levels, faults

Of the 103 figures in its report, 102 equal those of the whole run of *routed-3*; the one that
differs is the RTL simulation time (0.943 s against 0.787 s). DRC took 2,218 s of the run.

The project's scripts, in the order the target runs them:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - floorplan and scan check (``make check``)
     - 11 passed, 0 failed
   * - its bad inputs (``make check_bad``)
     - both refused, as they should be
   * - four-state reset check (``make xcheck``)
     - pass, 234 samples
   * - scan shift simulation (``make scan_shift``)
     - pass, 8 of 8 chains
   * - its bad inputs (``make scan_shift_bad``)
     - all refused
   * - clock check on the sign-off extraction (``make clock_check``)
     - fail, 18 targets missed: the SRAM clock pins 0.59 to 0.83 ns ahead against 0.90 +/- 0.15 ns,
       as in run *routed-3* (pending row ``clock_advance``)
   * - its bad inputs (``make clock_check_bad``)
     - both refused

The target exits with status 1, as it is written to do when any part fails; here the command's open
verdict and the clock check.
