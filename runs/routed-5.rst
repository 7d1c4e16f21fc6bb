routed-5: the ECO stage's repair_design, tried and taken out
============================================================

Run *routed-5* was built by make with the flow of commit ``e331dc3`` (6 threads a stage, from the tree
stage on; the floorplan, placement and scan stages are those of *routed-4*). Its tree, routing and
global-route repair came out byte-identical to those that a clean checkout of the same commit built at
8 threads (run *clean-2*, stopped after its routing stage).

What changed against routed-4, and what it did
-----------------------------------------------

- The shift-mode hold miss on ``core_rst_n`` (-0.11 ns in *routed-4*) was seen and mended: the ECO
  stage read -0.151 ns of shift hold before its round, and the command found no hold miss.
- The slew isolation buffers did not bring the SRAM clock pins to the plan's advance: on the command's
  extraction they were 0.715 to 0.932 ns ahead (``scripts/clock_report.tcl``), against 0.687 to
  1.018 ns in *routed-4* on the ECO stage's extraction; ``u_il.bank[1]``, ``bank[3]``, ``u_tables.pos``
  and ``punc`` stay about 0.28 ns short of their global-route figure.
- The ECO stage's ``repair_design`` on the extraction found 3 slew, 28 fanout and 7 capacitance
  violations, and inserted 58 buffers in 38 nets. The command then read setup -0.881 ns at slow
  (``u_stream_out.entry_valid[1]_reg`` to the GATE pin of ``u_il.u_read.capture_half[0].u_gate.gate``,
  59 endpoints), with 16 slew and 7 capacitance misses. On the worst path, ``fanout14785``, an
  ``sg13g2_buf_1`` from that repair, drove 0.25 pF with 1.36 ns of delay.
- The clock slew buffer of the ECO stage took all six register pins of one net, 650 um apart, and two of
  them still had 197.5 ps at typical.

The whole run was stopped during DRC, once timing, clocks and electrical had reported; its figures were
not recorded. ``repair_design`` came out of the ECO stage again, and the clock slew buffers now serve
groups of pins within 150 um of each other.
