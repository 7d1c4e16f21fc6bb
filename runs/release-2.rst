release-2: the release run of release 1.0, uninterrupted at one commit
======================================================================

Run *release-2* is the release run of both revisions at one commit, ``eec403f``, from the first step to the
last verdict: a fresh clone whose stage folder started empty and that has the locked limits beside it, so
that ``lock`` is compared in every run; ``make -j3 -k signoff`` with the Makefile's 8 threads a stage and 6
cores for each ``signoff run``; and ``signoff run --release`` on each configuration (``make release_base``,
``make release_eco1``, ``make release_eco2``), each started as soon as its configuration's ``make signoff``
recipe had ended. Nothing in the clone was edited or pulled during the run. The ``make signoff`` runs were
not given ``--record``, so each compared its figures with the rows of ``runs/signoff.csv`` as committed
(``record``). The machine was otherwise quiet but for four KLayout antenna runs of one core each (02:52 to
03:52, see the README's open list) and short OpenROAD queries.

Steps and times
---------------

Times are UTC, 22 December 2026. From the first step at 02:51:37 to the last release verdict at 07:31:30 the run
took 4 hours 40 minutes of wall time.

.. code-block:: text

   02:51 - 04:17  base stages, synthesis to GDS                                              1 h 26 min
                  synthesis 60 s, global placement 193 s, detailed placement 161 s,
                  clock tree 559 s, routing 2,555 s, ECO stage 1,488 s
   02:52 - 04:52  first change: synthesis 59 s at the start, then on the base's GDS the
                  patch 87 s, change stage 518 s, repair 1,437 s                            35 min after the base
   02:52 - 06:02  second change: synthesis 60 s at the start, then on the first change's
                  GDS the patch 22 s, change stage 422 s, repair rounds 1,220 s, 947 s,
                  1,021 s and 167 s (the fourth found nothing to repair)                    70 min after the first
   04:17 - 05:16  make signoff on the base: signoff run to 05:10 (DRC 3,139 s), scripts     59 min
   04:53 - 05:54  make signoff on the first change: signoff run to 05:47 (DRC 3,239 s),
                  scripts                                                                    61 min
   06:01 - 07:12  make signoff on the changed revision: signoff run to 07:03 (DRC 3,661 s),
                  scripts                                                                    71 min
   05:16 - 05:33  signoff run --release on the base                                          16 min
   05:54 - 06:16  signoff run --release on the first change                                  21 min
   07:12 - 07:31  signoff run --release on the changed revision                              19 min

Every routed database came out byte-identical to run *release-1*'s: the base's ``6_route.odb`` and
``6_final.odb`` (and so to run *clean-5*'s), the first change's ``6_final.odb`` and the second change's
``6_final.odb``. The GDS files differ from run *release-1*'s only in the dates of their library and structure headers
(compared record by record).

Verdicts
--------

.. code-block:: text

   make signoff (signoff run, then the project's scripts)
   SIGNOFF PASS hornbill_bma: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hornbill_bma-eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hornbill_bma-eco2: 31 passed; not applicable: rebuilt, levels, faults

   signoff run --release
   SIGNOFF PASS hornbill_bma: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hornbill_bma-eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hornbill_bma-eco2: 31 passed; not applicable: rebuilt, levels, faults

Unlike run *release-1*, the ``make signoff`` runs compared the lock and the recorded rows (``lock`` and
``record`` passed in each). A release run leaves out the kit's extra DRC rules over 10,000 cells, which the
``make signoff`` runs include, so its DRC is shorter.

Project scripts on each revision, all passing, each with its bad inputs failing:

.. code-block:: text

                     base                 first change          changed revision
   check_floorplan   11 passed (placed)   9 passed, 2 skipped   9 passed, 2 skipped (routed, STAGE=final)
   bad inputs        missing, R180 macro, enlarged outline; the changes also against the chains before them
   xcheck            pass, 234 samples    pass, 234 samples     pass, 234 samples
   scan_shift        8 of 8 chains        8 of 8 chains         8 of 8 chains
   clock_check       pass                 pass                  pass
   path_report       fill-pointer loop    0.680 ns              0.678 ns
                     1.684 ns

Figures
-------

Every figure of the three ``signoff run`` reports equals run *release-1*'s, as the databases do
(``runs/release-1.rst``, section "Figures"; the README's table).

.. code-block:: text

                                base            first change      changed revision
   setup func slow/typ/fast     +0.195 +1.997 +2.834   +0.110 +1.999 +2.834   +0.105 +1.961 +2.833 ns
   hold func slow/typ/fast      +0.210 +0.159 +0.087   +0.212 +0.162 +0.091   +0.209 +0.130 +0.031 ns
   port skew slow core/reg      0.488 / 0.486          0.483 / 0.487          0.485 / 0.476 ns
   largest capacitance          287.2 fF               298.5 fF               299.0 fF (of 300)
   frozen: added/moved          -                      238 / 0                29 / 0
           removed/resized      -                      34 / 8                 1 / 6
           nets rerouted        -                      893                    194
