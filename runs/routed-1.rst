routed-1: the first whole sign-off run on the current netlist
=============================================================

The netlist of commit ``2522e09`` (24,361 cells after synthesis, 12 SRAMs) was taken through every stage to
GDS with the flow of commit ``eb4e6ea`` (wire loads fitted to the sign-off extraction, run *calibration*),
without the ECO stage, and ``signoff run -j 14 --record`` judged it whole in 34.8 minutes. The verdict was
SIGNOFF FAIL with 26 checks passed and slack, clocks and electrical failed:

.. code-block:: text

   FAIL  slack       setup/func/slow -1.648 ns, smp_in[124] to u_sample_pipe.first_stage[124]_reg/D; 15 of 9058 endpoints
                     hold/func/fast -0.030 ns, s_axis_tdata[44] to u_stream_in.length[12]_reg/D; 2 endpoints
                     hold/shift/fast -0.124 ns, reg_rst_n to u_reg_reset_core.stages[0]_reg/D; 7 endpoints
   FAIL  clocks      port_skew/func/slow/core_clk 1.0016 ns (at most 0.5), u_stream_in.length[10]_reg/CLK at 4.084, mean 3.082
                     slew/func/typ 289.51 ps (at most 150), u_tables.captured[2][36]_reg/CLK; 3 of 4150 pins
   FAIL  electrical  slew/func/slow 10 pins, u_il.u_write.gather_slot[1].u_gate.gate/GATE 2.744 ns (at most 2.507)
                     capacitance/func/slow 38 pins, input12713/X 412.1 fF (at most 300)
                     port_buffers: scan_out[0] to scan_out[7] meet logic with no buffer

DRC (0 markers), LVS (11 of 11), IR drop (3.5 mV, 0.29%), antenna, routing (0 router violations), gatesim,
equiv, crossings, bench, coverage (99.7% lines, 99.4% branches) and mutants passed. Power on the workload was
42.6 mW.

Diagnosis
---------

* The worst input path ran from the ``smp_in[124]`` pin through a hold buffer at (74.9, 56.7) um and a wire
  buffer at (388.3, 347.8) um back to its flop at (100.8, 86.9) um. Repair and hold buffers join no group,
  so the legalizer put them outside the sample band's fence; the hold buffer drove 0.38 pF.
* The stream registers beside the ``core_clk`` pin were reached through the register tree's branches over
  the macro columns and arrived up to 1.0 ns after the mean, against 0.5 ns for registers on port paths.
  The same late branch put a ``u_stream_in`` flop 0.03 ns short of hold against an input held only to
  the mean.
* ``buffer_ports`` passed over the ``scan_out`` outputs, whose gates are under case analysis.
* In shift mode the reset pins keep their hold check, which the functional repair does not see, because
  the functional constraints give those paths a false path for hold. The ECO stage repairs hold in both
  modes.

Fixes (commit ``d7fdfe8``)
--------------------------

* ``join_fences`` puts every cell whose loads lie in one fence into that fence before each legalization.
* The 507 ungated ``core_clk`` registers on functional port paths hang on a subtree of their own, trimmed to
  the mean like the band stages.
* Unbuffered outputs get a buffer in the placement stage.
* The ECO stage runs between routing and fill on the sign-off command's own extraction, with setup repaired
  by sizing and pin swaps only, since rebuffering on the routed database failed (RSZ-0074) and buffer
  removal crashed in its slew estimate.

.. list-table:: Clock tree, slow corner, tree stage's global route
   :header-rows: 1

   * - figure
     - routed-1
     - after the fixes (routed-2)
   * - ``core_clk`` register skew
     - 1.59 ns
     - 0.85 ns
   * - setup after the tree's repair
     - -0.52 ns
     - -0.08 ns
