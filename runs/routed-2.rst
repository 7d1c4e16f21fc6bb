routed-2: port-register branch, fenced repair cells and the ECO stage
=====================================================================

The flow of commit ``d7fdfe8`` took the netlist of run *routed-1* from detailed placement to GDS with the
port-register branch in the clock tree, repair cells joining their fences, buffered scan outputs, and the
ECO stage between routing and fill. ``signoff run -j 14 --record`` judged it whole.

Timing closed at every corner in both modes. The ECO stage read the sign-off command's extraction of the
routed database and found:

.. code-block:: text

   before: func setup -0.610 ns, hold -0.020 ns, shift hold -0.020 ns
   eco: 31 cells added, 17 resized
   eco: 121 nets to route again
   router violations 0

after which the whole run (37.8 minutes) gave ``PASS  slack  30 of 30 items passed``: setup +0.071 ns at
the slow corner in the functional mode, hold +0.050 ns at the fast corner in shift mode, both the worst
over modes and corners. DRC (0 markers), LVS, IR drop (5.7 mV, 0.47%), antenna and routing passed, and power
on the workload was 43.7 mW. The verdict was SIGNOFF FAIL with 23 checks passed. The remaining failures were:

.. code-block:: text

   FAIL  structure   8 combinational loops (output_port_buffer_0 ...), 8 nets with drivers that can fight: scan_out[0] ...
   FAIL  equiv       loops only in the final netlist: the loop through scan_out[0] ...
   FAIL  gatesim     final netlist, every run: BENCH FAIL cycle 9: scan_out not low in functional operation
   FAIL  rtl         loops only in the final netlist: the loop through scan_out[0] ...
   FAIL  clocks      port_skew/func/slow/core_clk 0.58679 ns (at most 0.5), u_sequencer.outstanding[2]_reg/CLK; 24 of 715
                     slew/func/typ 219.79 ps (at most 150), u_tables.captured[2][36]_reg/CLK; 10 of 4150 pins
   FAIL  electrical  slew/func/slow 11 pins, u_il.\u_read._4688_/A2 2.707 ns (at most 2.507)
                     capacitance/func/slow 39 pins, u_sample_pipe.first_stage[72]_reg/Q 678.8 fF (at most 600)

The scan shift simulation failed too, with every ``scan_out`` bit unknown.

Diagnosis
---------

The scan output buffers of the placement stage moved each ``scan_out`` port onto a new net and left the
buffer's input on the old net, which carries the port's name. The netlist writer gives that name to the
port, so the written netlist drives each ``scan_out`` from both the gate and the buffer, through a loop.
The four netlist failures and the scan shift failure all come from it. The port branch of the tree spreads
from -0.28 to +0.68 ns about its own mean on the sign-off extraction, so its late end broke the port skew
bound although the branch mean sat on the register mean. The slew and capacitance misses are on long nets
that the repair at global route judged within their limits.

Fixes
-----

* The output buffer keeps the port on its own net and moves the driver to the new net.
* The port branch is trimmed to 0.2 ns ahead of the register mean.
* The repair at global route takes 20% slew and capacitance margins, as placement does.
