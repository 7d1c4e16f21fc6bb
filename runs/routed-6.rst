routed-6: hold met in both modes, clocks met, four setup endpoints open
======================================================================

The stages of run *routed-6* up to detailed routing were
built by ``make signoff`` in a clean checkout of commit ``e331dc3`` at the Makefile's 8 threads (run
*clean-2*); that run was stopped in its ECO stage, whose script then changed (commit ``cd23446``).
The stage folder was copied, and ``make gds`` at commit ``cd23446`` redid the ECO stage, fill and
GDS only: the recorded inputs of every earlier stage matched, since no script before the ECO stage
changed between the two commits. The tree and routing databases of *clean-2* are byte-identical to those
that run *routed-5* built from the same scripts at 6 threads.

``signoff run -j 14 --record`` judged it whole, after the pending row for clocks had been taken out. A
first whole run of the same layout, stopped during DRC, had failed the clocks check on that row alone
("nothing fails under the pending row"). The whole run took 31.2 minutes.

Result
------

.. code-block:: text

   OPEN  slack       setup/func/slow -0.097393 ns, u_sequencer.select_valid_reg/Q to
                     u_extract_insert.count_select_offset[18]_reg/D; 4 of 9058 endpoints, 0.1806 ns in all
   OPEN  electrical  capacitance/func/slow 3 pins over; worst u_sample_pipe.first_stage[79]_reg/Q
                     620.8 fF (at most 600), u_il.u_read.capture_half[0].held[124]_reg/Q 307.9 fF (at most 300)
   PASS  clocks      16 of 16 items passed

Worst slack in ns from the command's timing tables, output setup and hold included:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - -0.097
     - +2.014
     - +2.830
     - +0.160
     - +0.081
     - +0.037
   * - shift
     - +32.265
     - +35.400
     - +37.113
     - +0.160
     - +0.081
     - +0.037

The ECO stage read, on the command's extraction of the routed database, -0.623 ns of setup, -0.069 ns
of hold and -0.151 ns of shift-mode hold. 53 cells came out of it with another size (56 resizes), and it
added 43 hold buffers and 2 clock buffers for register pins over 0.22 ns of slew at slow, and routed 228
nets again with no router violation.

The project's own scripts on this layout: the floorplan and scan check (11 passed) and its bad inputs,
the four-state reset check (pass, 234 samples), the scan shift simulation (8 of 8 chains) and its bad
inputs, and the clock check, which fails: the SRAM clock pins are 0.71 to 0.93 ns ahead of the
``core_clk`` register mean at slow, and ``u_il.bank[1]``, ``bank[3]``, ``u_tables.pos`` and ``punc``
(0.71 to 0.73 ns) fall short of the plan's 0.90 +/- 0.15 ns.

Diagnosis of what is left
-------------------------

- Setup: the four endpoints are in the extract/insert network, fed from ``u_sequencer.select_valid_reg``
  through ``hold14769``, a ``dlygate4sd3_1`` of 0.877 ns that the hold repair put on a net shared with
  a hold-critical branch. The ECO stage repairs setup by sizing and pin swaps only.
- Capacitance: ``first_stage[79]`` drives the 2.4 mm run across the band to its second stage; the two
  others are interleaver capture flops. The ECO stage does not repair electrical misses: its
  ``repair_design`` made timing worse in run *routed-5*.
- SRAM clock advance: read on the extraction of run *routed-5*, whose tree and routes are these, the
  column net in front of ``u_il.bank[1]`` had 0.277 pF against 0.162 pF on the tree stage's global
  route, and 0.157 ns more wire delay to the branch's isolation buffer; the pins trimmed to 1.0 ns there
  arrive about 0.28 ns later against the mean.
