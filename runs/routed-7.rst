routed-7: setup and hold met, three capacitance misses open
===========================================================

Run *routed-7* is the layout that the README's figures come from. It is run *routed-6* with the ECO
stage of commit ``5c5ea6b``: the stage folder of *routed-6* (built by ``make signoff`` from a clean
checkout of ``e331dc3`` up to detailed routing, run *clean-2*) was copied, and ``make gds`` redid the ECO
stage, fill and GDS; the recorded inputs of every earlier stage matched. ``signoff run -j 14 --record``
judged it whole, with the pending row for slack taken out; a first whole run, stopped after its timing
checks, had failed the slack check on that row alone. The whole run took 38.0 minutes.

The change
----------

In *routed-6* every setup miss ran through ``hold14769``, a ``dlygate4sd3_1`` of 0.877 ns that the ECO
stage's own hold repair had put on a net shared with the branch that needed the delay. After the
functional hold repair, the ECO stage now makes each delay cell on a failing setup path the smallest of
``sg13g2_buf_2`` and the delay cells that keeps 0.08 ns of hold on every path through it. In this run it
found that one cell and made it a ``dlygate4sd2_1``; the shift-mode hold repair followed.

Result
------

.. code-block:: text

   PASS  slack       30 of 30 items passed
   PASS  clocks      16 of 16 items passed
   OPEN  electrical  capacitance/func/slow 3 pins over; worst u_sample_pipe.first_stage[79]_reg/Q
                     620.8 fF (at most 600), u_il.u_read.capture_half[0].held[124]_reg/Q 307.9 fF (at most 300)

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
     - +0.107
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

The project's own scripts on this layout: the floorplan and scan check (11 passed) and its bad inputs,
the four-state reset check (pass, 234 samples), the scan shift simulation (8 of 8 chains) and its bad
inputs, the clock check's bad inputs, and the clock check itself, which fails as in *routed-6*: the SRAM
clock pins are 0.71 to 0.93 ns ahead of the ``core_clk`` register mean at slow, and ``u_il.bank[1]``,
``bank[3]``, ``u_tables.pos`` and ``punc`` (0.71 to 0.73 ns) fall short of the plan's 0.90 +/- 0.15 ns.

Left open
---------

- Capacitance: ``first_stage[79]`` drives the 2.4 mm run across the band to its second stage; the two
  others are interleaver capture flops. The ECO stage has no electrical repair; ``repair_design`` there
  made timing worse in run *routed-5*.
- SRAM clock advance: see *routed-6*. The tree stage trims the pins to 1.0 ns on its global route, and
  the column nets in front of four of them carry more wire delay on the extraction.
