release-1: the release run of release 1.0
==========================================

Run *release-1* is the release run of both revisions: ``make -j3 -k signoff SIGNOFF_ARGS=--record`` in a
fresh clone, with the Makefile's 8 threads a stage and 6 cores for each ``signoff run``, on a machine shared
with development runs, and then ``signoff run --release`` on each configuration. The clone's stage folder
started empty. It was brought forward during the run, as the notes below give, and each step names the
commit it ran at.
Run *release-2* (``runs/release-2.rst``) repeated the whole release run at one commit without a break, and
rebuilt every routed database of this run byte for byte.

Steps and times
---------------

Times are UTC, 21 to 22 December 2026. From the first step at 19:42 to the last release verdict at 02:15
the run took 6 hours 33 minutes of wall time, on a machine that development runs shared throughout.

.. code-block:: text

   19:42 - 21:42  base stages, synthesis to GDS (make build/flow/6_final.gds), commit 8e4f2a5     2 h 00 min
                  routing 3,634 s, ECO stage 2,111 s; 6_final.odb byte-identical to run clean-5's
   22:04 - 23:03  make -j3 -k signoff at 8d02859 (23e1cd0 from 22:06, the second change's
                  exception name): the base stages were not rebuilt; the first change built,
                  patch 136 s, change stage 1,100 s, repair 2,095 s                                  59 min
   22:04 - 23:32  signoff run on the base, then its scripts                                          88 min
   23:03 - 00:23  signoff run on the first change, then its scripts                                  80 min
   23:33 - 23:55  signoff run --release on the base, from a clone at 23e1cd0 whose lock is compared  22 min
   00:13 - 00:55  the second change at 4d4b272: the patch and change stage (702 s) and the first
                  repair round (1,654 s) of the first build were reused, since their inputs had not
                  changed; repair rounds 2 to 4 (1,065 s, 1,025 s, 136 s: the fourth found nothing)   42 min
   00:59 - 01:58  make eco2_signoff SIGNOFF_ARGS=--record: signoff run, then its scripts            59 min
   00:26 - 00:44  signoff run --release on the first change at da0f7e3 (its recorded rows)         18 min
   01:58 - 02:15  signoff run --release on the second change at 001afcb                              17 min

The second change's first build in this run, with one repair round, was stopped at its sign-off, since run
*eco2-a* had shown the electrical miss that the repair rounds of commit ``4d4b272`` mend; it was built again
from its repair stage on. A first try of the base's release run in the clone itself found no lock to compare
there (``lock`` not applicable, as in every ``make signoff`` run of this clone) and was stopped; the release
runs ran from a second clone of the same commits that has the lock beside it, on the same build folder.
The views of the changed revision (``make views views_check VIEWS_REVISIONS=eco2``) were built from that
second clone at 00:59, and rewrote the second change's patched tree while its sign-off ran, since the
tree's record held a different ``runs/signoff.csv``; only that file of the tree differed, and every check
of that run passed.

Verdicts
--------

.. code-block:: text

   make signoff (signoff run, then the project's scripts)
   SIGNOFF PASS hornbill_bma: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hornbill_bma-eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS hornbill_bma-eco2: 29 passed; not applicable: lock, rebuilt, levels, faults, record

   signoff run --release
   SIGNOFF PASS hornbill_bma: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hornbill_bma-eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hornbill_bma-eco2: 31 passed; not applicable: rebuilt, levels, faults

``record`` was not applicable in the ``make signoff`` runs, which wrote each configuration's rows of
``runs/signoff.csv`` (``--record``); the base's rows came out unchanged, and the release runs compared all
three. A release run leaves out the kit's extra DRC rules over 10,000 cells, which the ``make signoff``
runs include, so its DRC took about 21 minutes against 60 to 80.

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

Figures of the sign-off extraction (the base's are run *clean-5*'s, whose databases this run rebuilt
byte-identical up to the final database; its own base run gave the same figures, as its unchanged
``runs/signoff.csv`` rows show):

.. code-block:: text

                                base            first change      changed revision
   setup func slow/typ/fast     +0.195 +1.997 +2.834   +0.110 +1.999 +2.834   +0.105 +1.961 +2.833 ns
   hold func slow/typ/fast      +0.210 +0.159 +0.087   +0.212 +0.162 +0.091   +0.209 +0.130 +0.031 ns
   shift setup slow, hold fast  +32.246, +0.087        +30.422, +0.091        +30.362, +0.031 ns
   port skew slow core/reg      0.488 / 0.486          0.483 / 0.487          0.485 / 0.476 ns
   clock slew typical           113.3 ps               113.2 ps               113.3 ps
   largest capacitance          287.2 fF               298.5 fF               299.0 fF (of 300)
   IR drop, worse rail          0.22%                  0.22%                  0.22%
   DRC markers, LVS items       0, 11 of 11            0, 11 of 11            0, 11 of 11
   power on the workload        41.9 mW                42.1 mW                42.1 mW
   frozen: added/moved          -                      238 / 0                29 / 0
           removed/resized      -                      34 / 8                 1 / 6
           nets rerouted        -                      893                    194
   registers                    4,150                  4,152                  4,155
