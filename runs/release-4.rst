release-4: release 1.0 rebuilt whole at the commit of its current documents
=========================================================================

Run *release-4* repeated run *release-3* at commit ``fbd5725``, which adds to ``6b9b182`` the corrected
interface documents and patches, the clock gating count with its test, the report of the paths between the
clocks (now part of ``make signoff``) and run *release-3*'s record. A fresh clone with an empty stage
folder, on the same machine as run *release-3*: ``make -j3 -k signoff`` with 8 threads a stage and 6 cores
for each ``signoff run``, then ``make -j3 release``. Nothing in the clone was edited during the run.

.. code-block:: text

   07:50 - 08:24  base stages, synthesis to GDS (routing 914 s, ECO stage 584 s)
   08:24 - 08:38  first change to GDS (patch 44 s, change stage 205 s, repair 540 s)
   08:38 - 09:04  second change to GDS (repair rounds 440, 377, 354 and 58 s)
   make signoff ended 09:30 (DRC 1,367, 1,403 and 1,341 s), then make release to 09:39
   1 hour 49 minutes in all, 23 December 2026, UTC

Every routed database has the MD5 sum of run *release-3*'s, the second change's included, so the document
commits, which redo the late changes' stages through the tree's hash, gave the same layouts:

.. code-block:: text

   7cc8c813d2ad0bc7956ec8cd0f162372  base 6_route.odb
   a53ceb981bcb335e23df54f5de44c59c  base 6_final.odb
   1a823ac0f4afaf47e8b584ceab979aff  first change 6_final.odb
   5b93fd2007f1cf49452ac8d40bbac35f  second change 6_final.odb

Verdicts
--------

.. code-block:: text

   make signoff (signoff run, then the project's scripts)
   SIGNOFF PASS hornbill_bma: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hornbill_bma-eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hornbill_bma-eco2: 31 passed; not applicable: rebuilt, levels, faults

   signoff run --release (09:30 to 09:39, the three side by side)
   SIGNOFF PASS hornbill_bma: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hornbill_bma-eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hornbill_bma-eco2: 31 passed; not applicable: rebuilt, levels, faults

``lock`` and ``record`` passed in each ``make signoff`` run, and every project script passed with its bad
inputs failing. The paths between the clocks, now reported by ``make signoff`` itself
(``crossing_slack.txt`` in each stage folder's reports), allow the same pin skew in all three revisions as
in run *release-3*: ``reg_clk`` 0.702, 0.420 and 0.254 ns late or 0.685, 0.402 and 0.249 ns early at slow,
typical and fast. ``signoff/pending`` holds the project's own clock gating row, which the
``--release`` runs accepted.
