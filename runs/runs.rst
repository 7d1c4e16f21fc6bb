Runs
====

One row per run that decided something. Figures come from the reports of the run named, at the commit
given. WNS and TNS are setup slack at the slow corner (1.08 V, 125 C) with 5% derates and 250 ps of
uncertainty, scan flops and clock gates in. Placement figures use the placer's wire estimate; "global
route" figures use parasitics from a global route; "sign-off" figures come from ``signoff run`` on the
routed layout, with its own extraction. Runs before *calibration* estimated wires with the technology
LEF's capacitance, about half the extracted one, so their slack figures are optimistic. Overflow is the
global router's total. Hold is the worst over modes and corners.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 16 16 8 10 8 18

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
   * - trial-1
     - before 399506e
     - detailed placement
     - +0.17 placement, -2.31 global route
     - 0, -6.98
     - not run
     - 5,912 to 6,685
     - not run
     - 0.464 mm2 cells, 17.9% utilization
   * - lanes
     - ce04cc0
     - global route
     - -1.43
     - not kept
     - not run
     - 116
     - not run
     - 17.9% utilization
   * - bench-driving
     - ad328ea
     - RTL bench
     -
     -
     -
     -
     -
     - 0 of 11 runs, then 11 of 11
   * - ci-1
     - ad328ea
     - detailed placement
     - +0.50 placement, -2.19 global route
     - 0, -14.26
     - not run
     - 341
     - not run
     - 0.465 mm2 synthesized, 0.500 mm2 placed, 19.2% utilization
   * - ci-2
     - 1f4a53a
     - detailed placement
     - +0.42 placement, +0.06 global route
     - 0, 0
     - not run
     - 252
     - not run
     - 0.479 mm2 synthesized, 19.8% utilization
   * - standin-signoff
     - ci-1 netlist, uncommitted stages
     - whole sign-off (GDS)
     - -8.88 (no repair after the tree)
     - not kept
     - -1.06
     - 0
     - 0
     - 0.537 mm2 cells placed

   * - calibration
     - 7ffd083 with draft stage scripts; the fit is in f3f7cb0
     - routed, extracted by ``signoff run --only parasitics``
     - +0.02 global route, -4.53 sign-off extraction
     - not kept
     - -0.26 sign-off extraction
     - 0
     - 0 router violations
     - wire capacitance fitted per layer
   * - routed-1
     - eb4e6ea
     - whole sign-off (GDS), no ECO stage
     - -1.65 sign-off
     - 15 endpoints, -3.28
     - -0.124 (shift, fast)
     - 0
     - 0
     - 0.593 mm2 cells placed, 24,361 synthesized
   * - routed-2
     - d7fdfe8
     - whole sign-off (GDS), with the ECO stage
     - +0.071 sign-off (-0.61 before the ECO stage)
     - 0
     - +0.050
     - 0
     - 0
     - 52.1% by the command's measure
   * - routed-3
     - 82f5881
     - whole sign-off (GDS), with the ECO stage
     - -2.031 sign-off (-2.29 before the ECO stage)
     - 12 endpoints, -13.76
     - -0.114 (func, fast)
     - 0
     - 0
     - 20.7% at placement by the plan's measure
   * - clean-1
     - eade133
     - ``make signoff`` from a clean checkout
     - -2.031 sign-off, as routed-3
     - 12 endpoints, -13.76
     - -0.114 (func, fast)
     - 0
     - 0
     - every stage database byte-identical to routed-3's
   * - routed-4
     - e331dc3, in part
     - whole sign-off (GDS), with the ECO stage
     - -0.179 sign-off (-0.685 before the ECO stage)
     - 3 endpoints, -0.41
     - -0.111 (shift, fast)
     - 0
     - 0
     - 20.7% at placement by the plan's measure
   * - routed-5
     - e331dc3
     - sign-off up to DRC, stopped
     - -0.881 sign-off (-0.623 before the ECO stage)
     - 59 endpoints, -18.37
     - met
     - 0
     - not run
     - 20.7% at placement by the plan's measure
   * - routed-6
     - e331dc3 to routing, cd23446 from the ECO stage
     - whole sign-off (GDS), with the ECO stage
     - -0.097 sign-off (-0.623 before the ECO stage)
     - 4 endpoints, -0.18
     - +0.037 (func and shift, fast)
     - 0
     - 0
     - 20.7% at placement by the plan's measure
   * - routed-7
     - e331dc3 to routing, 5c5ea6b from the ECO stage
     - whole sign-off (GDS), with the ECO stage
     - +0.107 sign-off (-0.623 before the ECO stage)
     - 0
     - +0.037 (func and shift, fast)
     - 0
     - 0
     - 20.7% at placement by the plan's measure
   * - timer-alignment
     - 91bfb9a
     - timing of routed-7's layout in both timers
     - -0.024 flow against +0.107 sign-off before, equal paths after
     -
     -
     -
     -
     -
   * - routed-8
     - 91bfb9a (flow), uncommitted ECO edits
     - whole sign-off (GDS), with the ECO stage
     - -0.004 sign-off
     - not kept
     - -0.036 (shift, fast)
     - 0
     - 0
     - 49.3% of the core, every instance
   * - routed-9
     - routed-8 to routing, uncommitted ECO edits
     - whole sign-off (GDS), with the ECO stage
     - -0.012 sign-off
     - -0.012 (1 of 9,058 endpoints)
     - -0.0096 (shift, fast)
     - 0
     - 0
     - 49.3% of the core, every instance
   * - clean-3
     - 91bfb9a
     - whole make signoff from a clean checkout
     - -0.333 sign-off (reset pin), +0.190 elsewhere
     - -0.333 (1 endpoint)
     - +0.086 (func and shift, fast)
     - 0
     - 0
     - 49.3% of the core, every instance
   * - clean-4
     - 65b7633
     - whole make signoff from a clean checkout
     - +0.195 sign-off
     - 0
     - +0.098 (func and shift, fast)
     - 0
     - 0
     - 49.3% of the core, every instance
   * - clean-5
     - 8c24b26
     - whole make signoff from a clean checkout: SIGNOFF PASS
     - +0.195 sign-off
     - 0
     - +0.087 (func and shift, fast, output)
     - 0
     - 0
     - 49.3% of the core, every instance
   * - eco1-a
     - working tree of 8e4f2a5
     - first late change, group reversed before the rotate, on clean-5: SIGNOFF FAIL (electrical)
     - +0.097 sign-off
     - 0
     - +0.088
     - 0
     - 0
     - 394 cells added, 0 moved
   * - eco1-b
     - 8d02859
     - first late change, word reversed at the output, on clean-5: partial sign-off, all run passed
     - +0.110 sign-off
     - 0
     - +0.091
     - 0
     - 0
     - 238 cells added, 0 moved
   * - eco2-a
     - 23e1cd0, 554339d
     - second late change on eco1-b: partial sign-off, electrical misses after each repair round
     - +0.104 sign-off
     - 0
     - +0.092
     - 0
     - not run
     - 29 cells added, 0 moved
   * - release-1
     - 8d02859 to 001afcb
     - release 1.0: base, first change and changed revision from a clean checkout: SIGNOFF PASS on each
     - base +0.195, eco1 +0.110, eco2 +0.105 sign-off
     - 0
     - +0.087, +0.091, +0.031
     - 0
     - 0
     - eco1 238 cells added, eco2 29, none moved
   * - release-2
     - eec403f
     - release 1.0 again in one uninterrupted run at one commit: SIGNOFF PASS on each, databases byte-identical to release-1
     - base +0.195, eco1 +0.110, eco2 +0.105 sign-off
     - 0
     - +0.087, +0.091, +0.031
     - 0
     - 0
     - eco1 238 cells added, eco2 29, none moved
   * - rebuild-1
     - 52daab3
     - base and first change rebuilt on a replaced machine: SIGNOFF PASS on each, recorded figures unchanged
     - base +0.195, eco1 +0.110 sign-off
     - 0
     - +0.087, +0.091
     - 0
     - 0
     - eco1 238 cells added, none moved
   * - release-3
     - 6b9b182
     - release 1.0 rebuilt whole on a replaced machine: SIGNOFF PASS on each with make signoff and --release, recorded figures unchanged
     - base +0.195, eco1 +0.110, eco2 +0.105 sign-off
     - 0
     - +0.087, +0.091, +0.031
     - 0
     - 0
     - eco1 238 cells added, eco2 29, none moved
   * - release-4
     - fbd5725
     - release-3 repeated at the commit of the corrected documents: SIGNOFF PASS on each with make signoff and --release, databases identical to release-3
     - base +0.195, eco1 +0.110, eco2 +0.105 sign-off
     - 0
     - +0.087, +0.091, +0.031
     - 0
     - 0
     - eco1 238 cells added, eco2 29, none moved

Records:

.. toctree::

   trial-1
   lanes
   bench-driving
   ci-1
   ci-2
   standin-signoff
   calibration
   routed-1
   routed-2
   routed-3
   clean-1
   routed-4
   routed-5
   routed-6
   routed-7
   timer-alignment
   routed-8
   routed-9
   clean-3
   clean-4
   clean-5
   eco1-a
   eco1-b
   eco2-a
   release-1
   release-2
   rebuild-1
   release-3
   release-4
