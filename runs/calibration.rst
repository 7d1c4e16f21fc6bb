calibration: flow parasitics against the sign-off extraction
============================================================

The first routed trial of the current netlist (clock tree with repair, global-route repair, detailed route
with 0 router violations and 332 antenna diodes) looked closed in the flow: setup +0.02 ns and hold
+0.05 ns on global-route parasitics. Its routed database was then extracted by ``signoff run --only
parasitics`` and timed with those SPEF files in OpenROAD:

.. code-block:: text

   flow, global-route estimate      setup +0.02 ns    hold +0.05 ns
   sign-off extraction              setup -4.53 ns    hold -0.26 ns (slow), -0.16 ns (fast)

   u_reg_port._1917_/Y (sg13g2_nor2_1)   0.286 pF   slew 3.75 ns   about 790 um to s_axil_rdata[25]_reg

The flow took its wire capacitance from the technology LEF (``set_wire_rc -layers``), about 0.093 fF/um
on Metal2, which leaves out coupling. A least-squares fit of the extracted net capacitance against each
net's routed length by layer (11,850 nets of 50 um and more, from the DEF and the slow corner's SPEF)
gave:

.. list-table::
   :header-rows: 1

   * - layer
     - slow (fF/um)
     - fast (fF/um)
     - LEF (fF/um)
   * - Metal2
     - 0.174
     - 0.137
     - 0.093
   * - Metal3
     - 0.187
     - 0.147
     - 0.092
   * - Metal4
     - 0.216
     - 0.170
     - 0.092
   * - Metal5
     - 0.182
     - 0.143
     - 0.089

The same fit for resistance gave 0.44 to 0.64 ohm/um on Metal3 to Metal5 and about 230 ohm a net for
vias, close to the LEF's 0.52 ohm/um and 20 ohm a cut. ``flow/timing.tcl`` now sets these capacitances
by corner with ``set_layer_rc`` and ``set_wire_rc``. On the same placed database the placement estimate
moved from +0.42 ns to -2.35 ns (TNS -734 ns): long control nets from the sequencer to the table pockets
and the register port's read multiplexer, which sits about 800 um from its output flops.

What changed with it: repair at detailed placement now has slew and capacitance margins of 20% and a
setup margin of 0.3 ns, and the routing stage's last repair reads the sign-off extraction
(``flow/eco.tcl``).
