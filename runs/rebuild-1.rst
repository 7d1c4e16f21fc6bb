rebuild-1: the base and the first change rebuilt on a replaced machine
=====================================================================

Run *rebuild-1* rebuilt the base and the first change from a fresh clone of commit ``52daab3`` on a machine
that replaced the one of run *release-2*, with an empty stage folder: ``make -j3 -k signoff_base
eco1_signoff`` (8 threads a stage, 6 cores for each ``signoff run``), 22 December 2026, 11:39 to 12:56 UTC
(1 hour 17 minutes). The second change and the ``--release`` runs were not repeated, for lack of time in
the session.

.. code-block:: text

   base GDS 12:13, first change GDS 12:28
   SIGNOFF PASS hornbill_bma: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hornbill_bma-eco1: 31 passed; not applicable: rebuilt, levels, faults
   DRC 1,423 s (base) and 1,416 s (first change)

``lock`` and ``record`` passed in both runs, so every figure recorded in ``runs/signoff.csv`` came out as
committed. The project's scripts passed on both revisions, and their bad inputs failed. The run took less
than a third of run *release-2*'s time for the same stages; the cause was not traced.

The databases of run *release-2* were lost with its machine, so this run's were not compared byte for byte
with them. Their MD5 sums, for later runs:

.. code-block:: text

   7cc8c813d2ad0bc7956ec8cd0f162372  base 6_route.odb
   a53ceb981bcb335e23df54f5de44c59c  base 6_final.odb
   1a823ac0f4afaf47e8b584ceab979aff  first change 6_final.odb
