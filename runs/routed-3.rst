routed-3: the first full pass, judged whole
===========================================

The flow of commit ``82f5881`` took the netlist of commit ``2522e09`` from synthesis to GDS, and
``signoff run -j 14 --record`` judged it whole. Make resumed it from the global placement of an earlier
run, whose recorded inputs matched. ``make signoff`` runs the same stages with the
same scripts, but a rebuild from a clean checkout was not run in this pass. The placed and clock-tree
databases of run *routed-1* came out byte-identical at 4 and at 8 threads.

The scan output fix of run *routed-2* holds: structure, equiv, rtl and gate-level simulation of the final
netlist pass, and the scan shift simulation passes all eight chains (``scripts/scan_shift.sh``, 575 or
576 flops on each ``core_clk`` chain and 119 on ``reg_clk``). The port branch moved 0.2 ns early, and
one port register is left over the bound instead of 24. The failures are:

.. code-block:: text

   FAIL  slack       setup/func/slow -2.0314 ns, smp_in[108] to u_sample_pipe.first_stage[108]_reg/D; 12 of 9058 endpoints
                     hold/func/fast -0.11367 ns, smp_in[55] to u_sample_pipe.first_stage[55]_reg/D; 1 of 9050 endpoints
   FAIL  electrical  slew/func/slow 13 pins, hold14278/A 3.25 ns (at most 2.507)
                     capacitance/func/slow 26 pins, hold15043/X 507.6 fF (at most 300)
   FAIL  clocks      port_skew/func/slow/core_clk 0.63216 ns (at most 0.5), u_tables.address[1][7]_reg/CLK; 1 of 715
                     slew/func/typ 246.8 ps (at most 150), u_tables.captured[2][36]_reg/CLK; 4 of 4150 pins

DRC (0 markers), LVS (11 of 11), IR drop (VDD 3.53 mV, VSS 5.65 mV, 0.29% and 0.47%), antenna, routing and
crossings passed, power on the workload was 43.8 mW, and the run took 32.5 minutes at 14 cores. It read the
pending list as it stood before the rows for these failures were written, and its verdict was SIGNOFF FAIL
with 26 checks passed. A second whole run of the same layout with the rows in place took 30.5 minutes and ended SIGNOFF OPEN, 26 passed and slack, clocks and electrical open, with the same figures (only the RTL simulation time differed). ``runs/signoff.csv`` comes from it.

The project's clock check on the same extraction finds the SRAM clock pins 0.59 to 0.83 ns ahead of the
``core_clk`` register mean at slow, against the plan's 0.90 ns; the tree stage had trimmed them to the
target on its global-route estimate.

Diagnosis
---------

Before the ECO stage the sign-off extraction gave -2.29 ns of setup, against -0.61 ns in run
*routed-2*, and nearly all of it on the ``smp_in`` inputs:

.. code-block:: text

   smp_in[99] (in)                               8.34
   hold14368/X (sg13g2_dlygate4sd3_1)   0.43 pF  10.76
   input12732/X (sg13g2_buf_2)          0.36 pF  12.36
   u_sample_pipe.first_stage[99]_reg/D           12.55   slack -2.29

The pin is at (0, 70.0) um and its flop at (79.2, 71.8) um, inside the sample band, but the port buffer
stands at (23.0, 136.1) um, above the band in the west lane beside bank 0. The band is kept clear by a soft
blockage, not a fence, so ``join_fences`` had no group to add the buffers to, and the port and hold
buffers were legalized outside the band, in the lane where run *routed-1* had its only global-route
overflows. The ECO stage's sizing cannot move them. The worst electrical misses are on hold buffers
(``hold14278``, ``hold15043``); whether every one of them sits on an ``smp_in`` net was not traced. At the
tree stage the stage-1 clock branch met its target at slow (-0.228 ns) but not at fast (-0.002 ns), so
``smp_in`` still needs hold delay.

The port register over the bound, ``u_tables.address[1][7]_reg``, sits in the table pocket at (2,102.9,
631.3) um on the register tree, not on the port branch: the branch's search from the pins did not reach
it. The clock slew misses are on a leaf net of the same pocket. Neither was traced further in this pass.

Next
----

The port and hold buffers of ``smp_in`` and ``smp_out`` belong in the band beside their flops, with room
kept for them between the stage flops, and the stage-1 branch is to be trimmed at the fast corner too.
These are flow changes; no RTL change follows from this run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - routed-1
     - routed-2
     - routed-3
   * - setup, worst (ns)
     - -1.648
     - +0.071
     - -2.031
   * - hold, worst (ns)
     - -0.124
     - +0.050
     - -0.114
   * - port skew, slow (ns)
     - 1.002
     - 0.587
     - 0.632
   * - clock slew, typical (ps)
     - 289.5
     - 219.8
     - 246.8
   * - checks passed
     - 26
     - 23
     - 26
