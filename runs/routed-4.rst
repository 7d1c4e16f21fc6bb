routed-4: port budgets on parasitics, chain gaps in the sample band, a steadier clock tree
=========================================================================================

Run *routed-4* took the netlist of run *routed-3* (unchanged RTL) through every stage again, with the
flow changes that the diagnosis of *routed-3* called for, and ``signoff run -j 14`` judged the GDS
whole. It was built by make at 6 threads a stage in a stage folder of its own, from the floorplan on;
its scripts are those of commit ``e331dc3`` less the last group of changes listed under *Next*.

Diagnosis carried over from routed-3
------------------------------------

Three causes were found by reading the extracted paths of *routed-3*:

- **Port budgets against the wrong register.** The constraints give each port a budget against the
  register nearest the mean clock arrival, chosen when the SDC is read. The routing and ECO stages read
  it before any parasitics, so they took ``u_tables.access_data[6]_reg``, 0.97 ns after the extracted
  mean, while the sign-off command, which reads its SDC on the extraction, took a register 0.15 ns
  after it. The flow therefore repaired inputs and outputs against budgets up to 0.8 ns off.
- **The band's input stage clocked late.** The input stage's branch met its target at the tree stage
  (-0.228 ns on the global route) and arrived +0.240 ns late on the extraction: the routing stage's
  legalizer had moved one of its delay cells (``clock_delay_25``, a ``dlygate4sd3_1``) among new hold
  buffers, 30 um away from its load, and that cell's delay rose from 0.656 to 0.953 ns.
- **Buffers outside the band.** The flops stood at a 21.6 um pitch with 4.3 um between them, and the
  port and hold buffers of ``smp_in`` were legalized up to 90 um away, above the band.

The port register over the bound, ``u_tables.address[1][7]_reg``, is the first flop of scan chain 6:
the sign-off timing finds a path from ``scan_in[6]`` to its SCD pin in the functional mode too, and the
tree stage's search for port registers had left the scan ports out. The clock slew misses sat on a tree
net of 0.35 pF whose loads lay 400 to 670 um from its driver, across the table column.

Changes
-------

- The routing and ECO stages read the constraints again once parasitics are in, and then the
  parasitics again for the port loads.
- The band's flops stand at a 30.24 um pitch, each with a 12.96 um gap on its pin's side, and
  ``place_band_chains`` sets each bit's port and hold buffers down in that gap before every
  legalization.
- The port branch takes the scan chains' end flops; tree nets whose register pins have over 0.2 ns of
  slew at slow on the global route give those pins a buffer; the tree's cells are fixed once the tree
  stage ends; the SRAM target on the global route is 1.0 ns ahead.

Result
------

.. code-block:: text

   OPEN  slack       setup/func/slow -0.17894 ns, u_sequencer.select_valid_reg/Q to
                     u_extract_insert.count_select_offset[38]_reg/D; 3 of 9058 endpoints
                     hold/shift/slow, typ, fast -0.06934, -0.089989, -0.11061 ns,
                     core_rst_n to u_core_reset_reg.stages[0]_reg/D; 1 endpoint
   OPEN  electrical  slew/func/slow 3 pins, worst u_il.\u_read._4354_/A1 2.545 ns (at most 2.507)
                     capacitance/func/slow 3 pins, worst u_il.u_read.capture_half[0].held[121]_reg/Q
                     312.8 fF (at most 300)
   OPEN  clocks      slew/func/typ 332.54 ps (at most 150), u_tables.access_data[6]_reg/CLK; 3 of 4150

Port skew passed; DRC (3 of 3), LVS (11 of 11), IR drop and the other checks passed as in *routed-3*.
The record check failed, since ``runs/signoff.csv`` then held the figures of *routed-3*. The project's
own scripts were not run on this layout. Worst slack in ns from the command's timing tables, output setup and hold included:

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
     - -0.179
     - +2.006
     - +2.810
     - +0.164
     - +0.083
     - +0.024
   * - shift
     - +32.040
     - +35.296
     - +37.030
     - -0.069
     - -0.090
     - -0.111

Before its ECO round the stage read -0.685 ns of setup and -0.033 ns of hold on the command's
extraction, against -2.29 ns of setup in *routed-3*. The routing stage's repair at global route found
189 hold endpoints and inserted 126 hold buffers, against 609 in a first attempt of this run whose
routing stage still read the constraints before the parasitics (that attempt was stopped).

Left over, and why
------------------

- The shift-mode hold miss on ``core_rst_n`` was not seen by the flow: the flow reads its modes one
  after another in one session, and ``read_sdc`` keeps the exceptions of the mode read before, here the
  functional false hold path from the reset pins. The command reads each mode in a session of its own.
- The setup miss runs through a hold buffer (``hold14823``, 1.01 ns) on a net that fans out to the
  extract/insert network.
- The clock slew miss sits on a tree net that the tree stage's global route had kept under 0.2 ns at
  slow; on the extraction it had 0.43 ns.
- The SRAM clock pins, trimmed to 1.0 ns ahead on the global route, arrived 0.69 to 1.02 ns ahead on
  the ECO stage's extraction. In front of ``u_tables.poly``, the column net had 0.42 pF on the
  extraction against 0.18 pF on the global route, its slew rose from 0.085 to 0.143 ns, and the first
  delay cell of the branch took 0.909 ns instead of 0.709.

Next
----

Commit ``e331dc3`` adds the rest: each mode's exceptions are reset before the next mode's SDC is read;
a buffer isolates each clock branch's delay cells from its long net; the ECO stage gives register clock
pins over 0.22 ns at slow on the extraction a buffer of their own, runs ``repair_design`` on the
extraction, and repairs setup to a margin of 0.1 ns.
