release-3: release 1.0 rebuilt whole on a replaced machine
==========================================================

Run *release-3* rebuilt both revisions from a fresh clone of commit ``6b9b182`` whose stage folder started
empty, on a machine that replaced the one of run *rebuild-1*: ``make -j3 -k signoff`` with the Makefile's 8
threads a stage and 6 cores for each ``signoff run``, then ``make -j3 release``. Nothing in the clone was
edited or pulled during the run, and ``runs/signoff.csv`` was compared, not rewritten (``record``). Commit
``6b9b182`` differs from run *rebuild-1*'s ``52daab3`` in the tree stage's comment and in the layer
adjustments of the short global route that the detailed placement stage runs after writing its database,
which gives only the placement congestion report.

Steps and times
---------------

Times are UTC, 23 December 2026. From the first step at 05:35:54 to the last release verdict at 07:46:37 the
run took 2 hours 11 minutes of wall time.

.. code-block:: text

   05:36 - 06:10  base stages, synthesis to GDS                                   34 min
                  synthesis 25 s, global placement 69 s, detailed placement 73 s,
                  clock tree 235 s, routing 978 s, ECO stage 629 s
   06:10 - 06:27  first change: patch 50 s, change stage 242 s, repair 672 s     17 min after the base
   06:27 - 07:05  second change: patch 18 s, change stage 279 s, repair rounds
                  585 s, 564 s, 496 s and 83 s (the fourth found nothing)        38 min after the first
   06:10 - 06:39  signoff run on the base (DRC 1,703 s), then the scripts
   06:27 - 07:00  signoff run on the first change (DRC 1,949 s), then the scripts
   07:05 - 07:34  signoff run on the changed revision (DRC 1,702 s), then the scripts, to 07:37
   07:37 - 07:47  signoff run --release on the three configurations side by side (DRC 485 to 518 s)

The routed databases of the base and the first change have run *rebuild-1*'s MD5 sums, so the tree stage's
comment and the placement report's route changed nothing in the layout:

.. code-block:: text

   7cc8c813d2ad0bc7956ec8cd0f162372  base 6_route.odb
   a53ceb981bcb335e23df54f5de44c59c  base 6_final.odb
   1a823ac0f4afaf47e8b584ceab979aff  first change 6_final.odb
   5b93fd2007f1cf49452ac8d40bbac35f  second change 6_final.odb (no earlier sum on record)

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

``lock`` and ``record`` passed in every ``make signoff`` run, so each figure in ``runs/signoff.csv`` came out
within the record check's 2%. The setup and hold slack, port skew, clock slew, IR drop and power in each
run's report are the same as the README's table to the digits it gives. The project's scripts passed on each revision (floorplan and scan check, four-state reset
check, scan shift through all eight chains, clock check, path report), and each bad-input case failed as it
should.

Placement congestion
--------------------

The detailed placement stage's short global route (five iterations, congestion allowed) now takes the
routing stage's layer adjustments. Its report from this commit, as ``make ci`` printed it on a clean clone
of ``379e6c6`` (the same placed database):

.. code-block:: text

   Metal2          337817         86900           25.72%             0 /  0 /  0
   Metal3          566996        203579           35.90%             1 /  0 /  1
   Metal4          625678         52445            8.38%             0 /  0 /  0
   Metal5          838912         86398           10.30%             1 /  0 /  1
   Total          2369403        429322           18.12%             2 /  0 /  2

The same five-iteration route run alone on this run's placed database gave 502 overflows with the old
adjustments (Metal2 0.65, Metal3 0.5, Metal4 0.15, Metal5 0.15) and none with the routing stage's; the
difference of two from the stage's own report was not traced.

Paths between the clocks
------------------------

``scripts/crossing_slack.tcl`` (added after this commit, at ``379e6c6``) was run on this run's routed
databases with the parasitics of its ``make signoff`` runs, one corner a session. Worst slack in ns:

.. code-block:: text

   corner   revision   reg_clk to core_clk    core_clk to reg_clk    allowed reg_clk skew
                       setup      hold        setup      hold        late      early
   slow     base       +2.606     +0.685      +2.153     +0.702      0.702     0.685
            eco1       +1.022     +0.685      +2.128     +0.702      0.702     0.685
            eco2       +1.278     +0.685      +2.114     +0.702      0.702     0.685
   typical  base       +4.821     +0.402      +4.523     +0.420      0.420     0.402
            eco1       +3.841     +0.402      +4.510     +0.420      0.420     0.402
            eco2       +3.972     +0.402      +4.501     +0.420      0.420     0.402
   fast     base       +6.033     +0.249      +5.863     +0.254      0.254     0.249
            eco1       +5.380     +0.249      +5.856     +0.254      0.254     0.249
            eco2       +5.475     +0.249      +5.851     +0.254      0.254     0.249

The worst hold endpoints are ``u_tables.access_data[14]_reg/D`` (from ``reg_clk``) and
``u_reg_port.data_byte[3].byte_value[2]_reg/D`` (from ``core_clk``) in every revision, so hold sets every
allowed skew. The paths from ``reg_clk`` end at 79 ``core_clk`` flops in the base and 932 in both changes,
where ``u_reg_port.msb_first_reg`` is the worst start for 853 of them (a query on the first change at slow);
the first change's worst setup path at slow ends at ``u_stream_in.length[3]_reg/D``. The paths from
``core_clk`` end at 68 ``reg_clk`` flops, 69 in the second change.

Not done: the views were not built again from these databases, and the record's second-change sum has no
earlier one to compare with.
