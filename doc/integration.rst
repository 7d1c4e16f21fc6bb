Integration notes
=================

Hornbill-BMA is delivered as one hard block, ``hornbill_bma``, of 2,606.88 by 1,629.18 um in IHP SG13G2. Its
ports and their behaviour are specified in *Interface*. These notes give what the chip must provide at the
boundary, what the block assumes of it, and the views from which the chip is built and timed. The block
comes in two revisions: the base, and the changed revision, which holds both late changes (MSB-first packing
in ``CONTROL`` bit 0, and the overrun flag in ``STATUS`` bit 0, specified in *Interface*). The changed
revision keeps the base's outline, pins, SRAMs and clock tree, so either can be placed without a change to
the chip floorplan, and the notes below hold for both unless they name one.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 50

   * - pin
     - period
     - assumed driver
     - relation
   * - ``core_clk``
     - 8.138 ns (122.88 MHz)
     - ``sg13g2_buf_8``
     - the source clock, four times the 30.72 Msps sample rate
   * - ``reg_clk``
     - 16.276 ns (61.44 MHz)
     - ``sg13g2_buf_8``
     - ``core_clk`` divided by two from the same source, rising edges aligned

The block times paths between the two domains as ordinary synchronous paths of one ``core_clk`` period and
has no synchronizer on them. Its two clock trees are balanced against each other, so the chip must deliver
the two clocks to the pins with their rising edges aligned. Any skew between the two pins adds directly to
the setup and hold of the crossing paths. From ``reg_clk`` to ``core_clk`` they carry the table request and
its data, and in the changed revision ``msb_first``. From ``core_clk`` to ``reg_clk`` they carry the table
acknowledge and read data, and in the changed revision the overrun pulse. Their worst slack in run
*release-3* allows the skew below between the two pins, the same in both revisions. It was measured on each
routed database with the sign-off extraction and the functional constraints, after the 0.25 ns setup and
0.05 ns hold uncertainty (``make crossing_slack``), and hold slack sets every figure.

.. list-table:: Skew allowed between the clock pins
   :header-rows: 1
   :widths: 40 30 30

   * - corner
     - ``reg_clk`` later than ``core_clk``
     - ``reg_clk`` earlier than ``core_clk``
   * - slow (1.08 V, 125 C)
     - 0.702 ns
     - 0.685 ns
   * - typical (1.20 V, 25 C)
     - 0.420 ns
     - 0.402 ns
   * - fast (1.32 V, -40 C)
     - 0.254 ns
     - 0.249 ns

The Liberty views carry none of these paths, so a chip timed with them cannot see a miss. The chip must hold
the skew between the two pins within these figures, or time the block flat from the netlist and SPEF views.

Every port budget below counts from the mean clock arrival at the block's registers, not from the clock
pin. The Liberty views give the insertion delay of each clock pin, and a chip register that drives or
receives a block port must be clocked in step with that arrival.

In scan shift both clocks run at 20 MHz (50 ns).


Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and may be asserted and released at any time, without regard
to either clock. Inside the block each pin passes a two-stage synchronizer in each domain that uses it, for
assertion and release alike, and all flops are cleared synchronously. The chip needs no reset synchronizer
for these pins. A reset must be held low for at least four cycles of its clock, and it acts at the third or
fourth edge of that clock after the pin changes. In test mode (``test_mode`` = 1) the synchronizers are
bypassed and the reset pins act on the flops at the next edge of their clock.

Each reset can be asserted alone while the other domain runs. *Interface*, section "Clocks and resets",
gives the full rules.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset alone
     - effect
   * - ``core_rst_n``
     - The streams, the pipeline, the sequencer and the interleaver control return to idle, and
       ``s_axis_tready`` and ``m_axis_tvalid`` stay low until the core leaves reset. A partly filled output
       word is lost. The tables and the interleaver memories keep their contents. The register port keeps its
       register values but accepts no new transfer from the fifth ``reg_clk`` edge after the pin falls until
       the core has left reset. A table command that was accepted and not completed ends with SLVERR, and
       its access is then made in full or not at all; a command whose access the core completed before the
       reset reached the register port ends with OKAY.
   * - ``reg_rst_n``
     - The registers return to their reset values, the register port accepts nothing, and a response in
       progress is abandoned. A table access that has not yet been made is dropped. The streams and running
       operations are not affected.
   * - either
     - ``smp_out`` keeps following ``smp_in`` two cycles later, because the sample bus registers have no reset.

A transfer offered in the first cycle after a reset ends is accepted by the fifth edge of the port's clock
after the rise, and completes normally.


Port budgets
------------

Inputs are assumed to be driven by ``sg13g2_buf_2``. Every output is driven straight from a flop with no logic
after it. The time left inside the block is the period less the budget and the 0.25 ns setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 22 16 10 10 10 10 22

   * - ports
     - clock
     - input (ns)
     - output (ns)
     - load (fF)
     - left inside (ns)
     - note
   * - ``s_axis_*``, ``m_axis_*``
     - ``core_clk``
     - 3.3
     - 3.3
     - 10
     - 4.59
     - the DSP is an adjacent neighbour
   * - ``smp_in[143:0]``
     - ``core_clk``
     - 4.4
     -
     -
     - 3.49
     - the modulator is far away
   * - ``smp_out[143:0]``
     - ``core_clk``
     -
     - 4.1
     - 20
     - 3.79
     - to the digital front end
   * - ``s_axil_*``
     - ``reg_clk``
     - 6.5
     - 6.5
     - 10
     - 9.53
     - against ``reg_clk``
   * - resets, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` in functional mode
     - ``core_clk``, or ``reg_clk`` for ``reg_rst_n`` and chain 7
     - 3.3
     - 3.3
     - 10
     -
     - ``scan_out`` is constant low here
   * - every pin in scan shift
     - both at 50 ns
     - 10
     - 10
     - 10
     - 39.75
     -

The reset pins reach only the first stages of their synchronizers, and those paths are bounded to one
``core_clk`` period.

The sample bus has exactly two cycles of latency from ``smp_in`` to ``smp_out``. Its input and output
budgets leave 3.5 ns and 3.8 ns for the wire between the pins and the flops inside, which the block covers
by placing each stage within 300 um of its pins.


Pins
----

The signal pins are 0.2 by 1.0 um rectangles that end on the die edge. Positions below are pin centres in
um from the lower left corner of the die, and ``hornbill_bma_pins.txt`` among the views lists every pin
shape. Signals use Metal1 to Metal5 only, and the LEF abstract obstructs Metal1 to TopMetal1 over the whole
block outside the pins. TopMetal2 is free for the chip.

.. list-table:: Pins, the north edge from west to east, then the west and east edges
   :header-rows: 1
   :widths: 34 12 12 24 18

   * - pins
     - edge
     - layer
     - centres (um)
     - pitch (um)
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``
     - north
     - Metal4
     - x 252.00 to 284.64
     - 1.92, in and out alternating
   * - ``reg_clk``, ``reg_rst_n``
     - north
     - Metal4
     - x 898.08, 900.00
     - 1.92
   * - ``s_axil_*`` (98 pins, in order of name)
     - north
     - Metal4
     - x 901.92 to 1,088.16
     - 1.92
   * - ``core_clk``, ``core_rst_n``
     - north
     - Metal4
     - x 1,509.60, 1,511.52
     - 1.92
   * - ``s_axis_tdata[63:0]``, ``s_axis_tlast``, ``s_axis_tready``, ``s_axis_tvalid``
     - north
     - Metal4
     - x 1,860.96 to 1,987.68
     - 1.92
   * - ``m_axis_tdata[63:0]``, ``m_axis_tlast``, ``m_axis_tready``, ``m_axis_tvalid``
     - north
     - Metal4
     - x 2,275.20 to 2,401.92
     - 1.92
   * - ``smp_in[143:0]``
     - west
     - Metal3
     - y 28.56 to 88.62
     - 0.42
   * - ``smp_out[143:0]``
     - east
     - Metal3
     - y 28.56 to 88.62
     - 0.42

``smp_out[i]`` is at the same height as ``smp_in[i]``, so that the bus can pass through the block and on to the
east in a straight line. Bits are in order within each bus, bit 0 lowest or westmost.


Power
-----

The block's supply pins are vertical TopMetal1 straps, 2.2 um wide, VDD and VSS alternating 37.8 um apart,
so each net repeats every 75.6 um. The full-height straps run from y 7.34 um (VDD) or 6.93 um (VSS) to about
1,622 um. Under them the grid has Metal1 followpins, and horizontal Metal5 straps over the SRAMs connect the
macros' Metal4 supply pins. The chip joins the block by east-west TopMetal2 straps across the TopMetal1 pins,
with a TopVia2 array at each crossing of the same net.

.. list-table:: Supply pins
   :header-rows: 1
   :widths: 12 40 48

   * - net
     - full-height straps, centres x (um)
     - short straps
   * - VDD
     - 66.30, then every 75.6 to 2,561.10 (34 straps)
     - x 21.32, three pieces between y 109.0 and 1,312.3
   * - VSS
     - 28.50, then every 75.6 to 2,523.30 (34 straps)
     - x 2,569.88, two pieces between y 248.9 and 915.4

The block's static IR drop is analysed with each rail fed only at assumed crossings, not along the whole
length of its pins. The pitch of the chip's TopMetal2 straps is not known yet, and the analysis assumes one
VDD strap every 100 um from y 25 um and one VSS strap every 100 um from y 75 um, each crossing all TopMetal1
pins of its net. If the chip's straps are sparser, the block's drop must be analysed again with the real
crossings.

The specification allows 3% static drop on each rail, 36 mV of the 1.2 V supply. In a hierarchy the drops of
the levels add, so the limit is shared between them. The block's analysis measures from the crossings down to
its cells. In the whole sign-off of run *clean-5* it gave a worst drop of 0.19% (2.28 mV) on VDD and
0.22% (2.61 mV) on VSS, at the 41.9 mW that sign-off took from the testbench's workload, with VDD fed at 554
crossings and VSS at 550. The block therefore uses 0.22% of the 3% on the worse rail, and the chip's own drop,
from its supply to the crossings, must stay within the remaining 2.78% (33.4 mV).

The block contains no decoupling cells, so the chip's decoupling must cover its switching current.


Scan
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - port
     - use
   * - ``test_mode``
     - 1 in scan test. It bypasses the reset synchronizers and holds the clock gates open.
   * - ``scan_en``
     - 1 to shift. In functional mode it must be 0, and it holds ``scan_out`` low.
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - chains 0 to 6, on ``core_clk``
   * - ``scan_in[7]``, ``scan_out[7]``
     - chain 7, on ``reg_clk``

Every flop of the block is in a chain, and no chain crosses a clock domain. In the base of run *clean-5*
(commit ``8c24b26``) chains 0 to 6 hold 575 or 576 flops each and chain 7 holds 119, 4,150 flops in all. Each
late change adds its new flops to existing chains: in the changed revision chains 0 to 6 hold 576 flops each
but chain 3, which holds 578, and chain 7 holds 121, 4,155 flops in all. The scan step writes a listing of each chain with its length and the order of its flops (``4_scan_chains.txt`` in the stage
folder). Only shift (``test_mode`` = 1, ``scan_en`` = 1) is timed and signed off as a test mode. Functional
operation needs ``test_mode`` and ``scan_en`` low.


Register port
-------------

The register port is an AXI4-Lite slave on ``reg_clk`` with 8-bit addresses and 32-bit data. It has no
``AWPROT`` or ``ARPROT`` inputs, so the interconnect leaves them unconnected. A write's address and data are
accepted together, and the port handles one write and one read at a time. An unmapped or unaligned
address gets SLVERR.

A write to ``TABLE_COMMAND`` that starts a table access gets its write response only when the access is made.
For an idle table that is within five ``reg_clk`` cycles of the command's acceptance, but behind a running
block that reads the same table it can take as long as one run of operation reads (*Interface*, section "Tables"). An interconnect timeout on the
register path must allow for this.


Streams
-------

Both streams are 64-bit AXI4-Stream with ``tdata``, ``tvalid``, ``tready`` and ``tlast`` only, without
``tkeep``, ``tuser``, ``tid`` or ``tdest``. ``s_axis_tready`` may be low in any cycle, and ``m_axis_tready``
may be held low at any time without loss.


Views
-----

Each revision is delivered as the views below, which ``make views`` builds from the routed database in the
stage folder (``FLOW``, by default ``build/flow``) into ``build/views/REVISION/``. None of them is committed.

.. code-block:: text

    make views                                  the base, from build/flow/6_final.odb
    make views VIEWS_REVISIONS="base eco2"      the base and the changed revision, from build/eco2
    make views_check                            each Liberty view against flat timing
    make views_check_bad                        the same check on a view of the wrong corner, which must fail

.. list-table:: Views of one revision
   :header-rows: 1
   :widths: 36 64

   * - file
     - contents and origin
   * - ``hornbill_bma.odb``
     - the routed database, ``6_final.odb`` of the stage folder
   * - ``hornbill_bma.gds``
     - the layout with the kit's cells and SRAMs merged in, ``6_final.gds`` of the stage folder
   * - ``hornbill_bma.lef``
     - the abstract (``write_abstract_lef -bloat_occupied_layers``): outline, pins, and Metal1 to TopMetal1
       obstructed over the block
   * - ``hornbill_bma.v``
     - the netlist without filler cells and without supply pins (``write_verilog``)
   * - ``hornbill_bma_pins.txt``
     - every pin shape with its edge, layer and corners
   * - ``hornbill_bma_slow_1p08V_125C.spef``, ``_typ_1p20V_25C.spef``, ``_fast_1p32V_m40C.spef``
     - parasitics of each corner from the sign-off command's own extraction (``signoff run --only
       parasitics``), with which sign-off times the block
   * - ``hornbill_bma_func.sdc``, ``hornbill_bma_shift.sdc``
     - the constraints of each mode as the flow reads them on that extraction, written out by ``write_sdc``
       with each port budget's reference register named
   * - ``hornbill_bma_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``, ``_fast_1p32V_m40C.lib``
     - timing models in the functional mode (``write_timing_model``)

Each Liberty view is written in an OpenROAD session that holds only its own corner, because with several
corners loaded the faster view takes the slower clock-to-output delays and would hide hold misses at the
chip. The session reads the routed database, that corner's Liberty files and SPEF, and the delivered
functional SDC. ``write_timing_model`` would count each input's driving cell into every arc of that pin, and
the chip adds its own driver again, so the drivers are taken off and each input keeps the transition that its
driver gave at the pin. The tool sets port delays, loads and derates aside, so the arcs carry no OCV derate
and no uncertainty, and the chip applies its own. Inputs have one setup and one hold value against their
clock pin, outputs have clock-to-output tables over the load, and each clock pin has its minimum and maximum
insertion delay (``min_clock_tree_path``, ``max_clock_tree_path``).

.. list-table:: Clock insertion delay in the Liberty views of the base, rising edge at the pin (ns)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - corner
     - ``core_clk`` min
     - ``core_clk`` max
     - ``reg_clk`` min
     - ``reg_clk`` max
   * - slow_1p08V_125C
     - 1.916
     - 3.744
     - 2.633
     - 3.494
   * - typ_1p20V_25C
     - 1.258
     - 2.406
     - 1.660
     - 2.197
   * - fast_1p32V_m40C
     - 0.860
     - 1.660
     - 1.122
     - 1.497

In the changed revision's views (run *release-1*) the insertion delays differ from the base's by at most
4.2 ps: at slow ``core_clk`` 1.920 to 3.748 ns and ``reg_clk`` 2.631 to 3.492 ns, at typical 1.258 to
2.408 and 1.659 to 2.200 ns, at fast 0.861 to 1.661 and 1.122 to 1.496 ns.

The ``core_clk`` minimum is at the SRAM clock pins, which the tree sets ahead of the registers, and the
maximum at the table capture registers (``u_tables.captured``), as a flat timing run of the netlist and SPEF
views at the slow corner shows. Each input's setup and hold values already count the insertion delay to the
registers that capture it, and each output's clock-to-output delay counts the insertion delay to the register
that drives it.

The Liberty views leave out what the functional SDC does not time as a path from a clock:

* ``core_rst_n`` and ``reg_rst_n`` have no arc. Inside the block their paths up to the synchronizers are
  bounded by ``set_max_delay`` to one ``core_clk`` period, and the chip needs no timing for them at the pins,
  since each passes a synchronizer (section "Resets").
* ``test_mode`` and ``scan_en`` are held at 0 and have no arc, and ``scan_out`` and bit 0 of ``s_axil_bresp``
  and ``s_axil_rresp`` are constant. No view of the scan shift mode is built, so the chip times scan shift
  from the netlist, the SPEF and ``hornbill_bma_shift.sdc``.

The LEF abstract carries no antenna figures (no ``ANTENNAGATEAREA`` or ``ANTENNADIFFAREA``), so the chip's
antenna check cannot see the gates behind the block's inputs. The chip must protect each net that enters the
block, for example with an ``sg13g2_antennanp`` diode beside the pin, and its own DRC of the merged GDS is
the check.
The kit's antenna deck (``antenna.drc`` in KLayout), run on the block's GDS alone for both revisions (the
layouts of runs *clean-5* and *release-1*, which run *release-2* rebuilt), marks
four of them already without the chip's wiring: ``smp_in[15]``, ``smp_in[27]``, ``smp_in[51]`` and
``smp_in[63]`` each run about 107 um on Metal3 from the west edge to a hold delay cell and reach a cumulative
ratio of 202.0 to 204.7 against 200. These four need the chip's diode most.


Checks on the views
-------------------

Each Liberty view is checked against flat timing of the netlist and SPEF views at its own corner by
``scripts/view_check.tcl`` in OpenSTA (``make views_check``). Both sides read the delivered functional SDC
with its clocks, case analysis, drivers and loads, but with every port budget set to zero against the clock
at the pin, because the view knows no internal reference register, and without uncertainty, derates and
exceptions, which the view does not carry. The view side instantiates the block's Liberty cell in a wrapper
with the same ports. Every port is compared on its own. An input gives its setup and hold at the pin, which
is the period less its worst setup slack and the negative of its worst hold slack, and an output gives its
late and early clock-to-output delay into the SDC's load (20 fF on ``smp_out``, 10 fF elsewhere). The check fails where any port differs by more than 10 ps, or is timed
on one side only, and before that the flat side fails unless the SPEF annotates every net that has a load.

.. list-table:: Liberty views of the base against flat timing (ns), ``make views_check`` on run *clean-5*
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - corner
     - input setup, view / flat
     - input hold, view / flat
     - output late, view / flat
     - output early, view / flat
     - largest difference at one port
   * - slow_1p08V_125C
     - 3.492 / 3.492
     - 2.216 / 2.216
     - 4.065 / 4.065
     - 3.248 / 3.247
     - +5.2 ps (``smp_in[4]``), outputs -1.9 ps (``smp_out[59]``)
   * - typ_1p20V_25C
     - 1.893 / 1.893
     - 1.381 / 1.381
     - 2.521 / 2.521
     - 2.029 / 2.028
     - +4.4 ps (``smp_in[4]``), outputs -1.8 ps (``smp_out[59]``)
   * - fast_1p32V_m40C
     - 1.002 / 1.002
     - 0.941 / 0.941
     - 1.694 / 1.695
     - 1.356 / 1.355
     - -3.4 ps (``smp_in[4]``), outputs -1.8 ps (``smp_out[59]``)

.. list-table:: Liberty views of the changed revision against flat timing (ns), ``make views_check
   VIEWS_REVISIONS=eco2`` on run *release-1*
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - corner
     - input setup, view / flat
     - input hold, view / flat
     - output late, view / flat
     - output early, view / flat
     - largest difference at one port
   * - slow_1p08V_125C
     - 3.861 / 3.861
     - 2.216 / 2.216
     - 4.067 / 4.067
     - 3.259 / 3.258
     - +5.1 ps (``smp_in[4]``), outputs -1.8 ps (``smp_out[59]``)
   * - typ_1p20V_25C
     - 2.068 / 2.068
     - 1.381 / 1.381
     - 2.522 / 2.522
     - 2.037 / 2.036
     - +4.4 ps (``smp_in[4]``), outputs -1.8 ps (``smp_out[59]``)
   * - fast_1p32V_m40C
     - 1.113 / 1.113
     - 0.941 / 0.941
     - 1.694 / 1.695
     - 1.362 / 1.361
     - +3.4 ps (``smp_in[4]``), outputs -1.8 ps (``smp_out[59]``)

In the changed revision the worst input setup at the pin is ``s_axil_araddr[2]``, 3.861 ns at slow against
3.492 ns in the base: the address decode of ``CONTROL`` and ``STATUS`` that the late changes added lies on
that path. It stays within the port budget, since sign-off's slack and constrained checks passed on that
revision.

The figures are the worst of 276 inputs and 250 outputs. The reset pins are not compared, because only
exceptions bound them, nor are ``test_mode`` and ``scan_en``, which case analysis holds. ``scan_out`` and bit 0
of ``s_axil_bresp`` and ``s_axil_rresp`` are reached by no path on either side. Each SPEF annotates every net
with a load. The 257 driver pins without parasitics drive no net: the unused ``A_DOUT`` outputs of the eight
two-port SRAMs, and the clock buffer ``clock_far_7``, whose output net has no load in this layout.

The check was seen to fail on bad views. ``make views_check_bad`` compares the slow view with fast flat
timing, and fails with 2,488 ps at ``s_axil_araddr[3]``. A slow view written once with the input drivers left
in place, by a copy of ``flow/views_liberty.tcl`` without the two lines that take them off, failed with
78.8 ps at ``smp_in[11]`` and 17.2 ps at ``m_axis_tdata[2]``.

Also checked on the base:

* The extraction's own check passed at all three corners (``parasitics``).
* The functional SDC read without a warning in each Liberty session. The shift SDC, read once in OpenSTA with
  the netlist and the slow SPEF, gave a clean ``check_setup``.
* The netlist links at every corner against the cell Liberty that sign-off reads (the flow platform's) and
  the kit's SRAM Liberty.

Not checked on the views:

* The LEF abstract was not compared with the GDS by any tool. Both come from the same database, and the GDS
  is judged by sign-off's DRC and LVS, which were not repeated on the copy.
* The LEF carries no antenna figures (section "Views").
* The Liberty views have no power data (no ``pg_pin``, leakage or internal power) and no noise or current
  source models, and there is no view of the scan shift mode.
* The hand-off SDC was not read by any tool other than OpenROAD and OpenSTA.
* The changed revision's views were built from run *release-1*'s database (which run *release-2* rebuilt
  byte for byte; the views were not built again from it) and checked by ``make views_check``; ``make views_check_bad`` was run on the base's views only.

``make views views_check views_check_bad`` took 8 min 8 s for the base (run *clean-5*'s database), and
``make views views_check VIEWS_REVISIONS=eco2`` about 10 minutes for the changed revision, each on a
machine shared with whole sign-off runs.
