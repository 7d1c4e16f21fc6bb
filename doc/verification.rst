Verification
============

The function of ``hornbill_bma`` is verified by a self-checking testbench of the whole block that compares
every output word with a reference model. The model and the testbench are written from *Interface* alone,
independently of the RTL, and the testbench reaches the design only through its ports. The sign-off command
runs the same testbench on the RTL and on the netlists. The project's scripts cover what the command
does not: the four-state behaviour after reset, scan shift, and the floorplan targets.


Reference model
---------------

The model is the SystemVerilog package ``bma_model_pkg`` (``model/bma_model_pkg.sv``). It holds the four
tables and both interleaver halves, and turns each block into the output words that *Interface* requires:

- scramble and convolutional encode with up to three generators and constraint lengths up to 9, with the
  history cleared at each header,
- puncture, and extract/insert with merge groups,
- interleave write and read for all row counts from 16 to 2048,
- the packer, with flush, the all-zero word of an empty flush, and back-to-back blocks in one word,
- reserved operations, which produce nothing.

Where *Interface* leaves a result open, the model marks the bits that it cannot predict and the testbench
does not compare them. These are the bits whose old and new values differ in a half read during an overrun,
the bits of a half that was being written when the core was reset, and all bits of a read whose row count
differs from that of the half's last write. All other bits are compared, including the zeros above the last
bit of a flushed word.

At the start of each run, once reset has acted, the model checks itself against known answers worked by
hand from the operation definitions: the rate-1/2 K = 7 code with generators 171 and 133 (octal), a K = 9
code with three generators, a scramble, a puncture, an extract/insert, two bit streams merged as a0 b0 a1
b1, a sequence of packing cases, and one column of a written matrix. It also checks two properties of
itself: an interleave read returns the transpose of what was written (16, 33 and 70 rows), and a scramble
with generator 1 returns its input.


Testbench
---------

The testbench is the module ``hornbill_bma_tb`` (``tb/hornbill_bma_tb.sv``). It drives ``core_clk`` at the
period that sign-off passes as ``+period_ns`` and ``reg_clk`` at twice that period with rising edges aligned,
applies both resets, and judges no output until reset has acted. Every run has a watchdog, ends with
``BENCH PASS`` or ``BENCH FAIL``, and runs in a few seconds, because sign-off repeats the runs on netlists and
mutants. Each run is selected by its ``+test`` argument.

.. list-table:: Runs
   :header-rows: 1
   :widths: 22 78

   * - run
     - checks
   * - ``workload``
     - sustained back-to-back 6,144-bit rate-1/2 encodes with puncture and interleave ping-pong, without
       back-pressure, and prints the figures below
   * - ``operations``
     - every operation code, reserved codes included, with random tables and data
   * - ``backpressure``
     - random ``m_axis_tready`` and random gaps in ``s_axis_tvalid`` on all operations, and the stream rules
       (``tdata`` and ``tlast`` stable while ``tvalid`` is high and ``tready`` low), and 150 short
       back-to-back puncture and extract/insert blocks, so that a beat taken before its mask shows
   * - ``packing``
     - back-to-back blocks with and without flush, the empty-word flush, merge groups, and latency after an
       unflushed block
   * - ``core_reset``
     - core reset alone in mid-traffic with register accesses in flight, SLVERR for a pending table command
       with the other entries intact, ``smp_out`` two cycles behind ``smp_in`` throughout, and an access in
       the first cycle after release
   * - ``reg_reset``
     - register reset alone with a table access pending, the streams unaffected, and an access in the first
       cycle after release
   * - ``table_contention``
     - table writes and reads during back-to-back blocks on the same table, a read of the streaming table
       while the output is stalled, reads of ``T_POS`` and ``T_POLY`` while a puncture block reads
       ``T_PUNC``, and an access during an input pause in mid-block
   * - ``interleave_pingpong``
     - a write followed at once by a read of the same half, a write of the other half during a read, and a
       write into the half being read
   * - ``interleave_shapes``
     - write and read of 16, 17, 30, 31, 32, 33, 40, 47, 63, 64, 65, 100, 129, 255 and 2048 rows, each
       direction at 32 bits a cycle or more (a read of R rows sends its R/2 words within R cycles)
   * - ``encode_k9``
     - K = 9 with three generators at rate 1/3, including the first window after a header, and rate-1/3
       blocks with a pause of 1 to 8 cycles between header and first data beat, checked for latency
   * - ``registers``
     - every register, byte strobes, SLVERR for unmapped and unaligned addresses, writes to read-only
       registers, and ``FEATURES``

The ``workload`` run prints the figures that the limits judge:

.. list-table:: Figures
   :header-rows: 1
   :widths: 22 56 22

   * - figure
     - definition
     - limit
   * - ``window_bits``
     - W, read from ``FEATURES``
     - 16 to 32
   * - ``encode_cycles``
     - header transfer to the transfer of the last output beat, both counted, for a flushed 6,144-bit
       rate-1/2 block without back-pressure
     - at most 6,144/W + 8
   * - ``encode_latency``
     - the largest rate-1/2 encode latency seen, as defined in *Interface*
     - at most 7
   * - ``encode13_latency``
     - the largest rate-1/3 encode latency seen, with back-to-back beats
     - at most 7 (a goal of the project's configuration)
   * - ``puncture_latency``
     - the largest puncture latency seen
     - at most 7
   * - ``sample_latency``
     - ``core_clk`` cycles from ``smp_in`` to ``smp_out``
     - exactly 2

The sign-off command builds the testbench with Verilator and also runs it on the synthesized and the final
netlist from random and all-ones start states. It measures line and branch coverage over all runs, and
injects mutants into the RTL that the runs must catch.


Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - check
     - what it does
     - state
   * - ``scripts/xcheck.sh``
     - a four-state simulation in Icarus Verilog of the whole RTL with the kit's cell and SRAM models, in
       which no control output may be unknown once reset has acted: after both resets from power-up, after
       the core reset alone and after the register reset alone. Its testbench is ``tests/xcheck_tb.sv``.
     - written
   * - ``scripts/scan_shift.sh``
     - writes the netlist of a laid-out database and shifts 64 fixed bits and a pseudo-random sequence
       longer than each chain through all eight chains in Icarus Verilog, with ``test_mode`` and ``scan_en``
       high. Each ``scan_out`` must show the pattern after exactly the chain's listed length, and each listed
       flop must hold the bits of its position. The kit's flop models get a 100 ps clock-to-output delay in a
       generated copy, because with zero delay five of eight chains lost bits behind the clock tree.
       ``tests/cases/scan_shift_bad.sh`` makes it fail on a swapped and a skipped flop, a missing and an
       unparsed chain list.
     - written
   * - ``scripts/check_floorplan.tcl``
     - holds the placed design and the scan chain listing to the floorplan and scan targets: macro
       orientation and facing, the sample band and its keep-out, pin edges, utilization and outline,
       routing layers, the nets through each gap against its tracks, and the chains
     - written
   * - benches of the late changes
     - MSB-first packing including a change of order between unflushed blocks, and the overrun flag for a
       write into the half being read
     - planned

Each of these checks fails on a missing tool, a missing file or an output it cannot read.


Physical checks
---------------

CI runs ``make ci``: the testbench, coverage and mutants (``signoff run --only
lock,design,bench,coverage,mutants``), the four-state reset check, the flow through detailed placement, the
floorplan check with its bad input, and ``signoff run --early`` on the placed database, which holds the
constraints and port budgets of both modes to the limits before routing. ``make signoff`` builds the GDS and
runs the whole sign-off, in which setup and hold at every corner, the power grid, IR drop, DRC and LVS are
judged, and then the own checks, the scan shift simulation on the final database among them.


Not yet run
-----------

The benches of the late changes are not written, and capture mode (``scan_en`` low with ``test_mode``
high) is not simulated by any own check.
