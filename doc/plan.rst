Design plan
===========

Hornbill-BMA is the bit-manipulation coprocessor on the transmit side of the baseband SoC. The DSP sends
blocks of bits on a 64-bit AXI4-Stream, each opened by a header beat that names the operation and a table
entry. The block scrambles, encodes, punctures, multiplexes or interleaves them and returns the result on a
second 64-bit stream. A 32-bit AXI4-Lite port reaches the four pattern tables and a few registers, and a
144-bit sample bus from the modulator to the digital front end crosses the block with two register stages.
The operations follow "Design of Bit Manipulation Accelerator for Communication DSP", sections III.1 and
III.2. What the ports show is specified in *Interface*, and this document gives the structure behind it.

The design is one level, ``hornbill_bma``, built flat in IHP SG13G2 at 122.88 MHz. It contains eight
two-port 512x32 SRAMs for the interleaver and four single-port 256x64 SRAMs for the tables.

.. list-table:: Units
   :header-rows: 1
   :widths: 30 22 48

   * - instance
     - module
     - function
   * - ``u_stream_in``
     - ``bma_stream_in``
     - input register, header decode, beat count, ``s_axis_tready``
   * - ``u_aligner``
     - ``bma_aligner``
     - window of W + 8 bits over the input register and a history register
   * - ``u_shift_xor``
     - ``bma_shift_xor``
     - masked shift-XOR array for scramble and convolutional encode
   * - ``u_sequencer``
     - ``bma_sequencer``
     - table read-ahead, register access grants, interleaver control
   * - ``u_tables``
     - ``bma_tables``
     - four 256x64 tables, their capture flops and the shared return bus
   * - ``u_extract_insert``
     - ``bma_extract_insert``
     - compress by the select mask, deposit by the position mask, merge groups
   * - ``u_packer``
     - ``bma_packer``
     - fill pointer and rotate into 64-bit words
   * - ``u_stream_out``
     - ``bma_stream_out``
     - output register, two-entry buffer, stall
   * - ``u_il``
     - ``bma_interleaver``
     - two ping-pong halves of four 512x32 SRAMs each
   * - ``u_reg_port``
     - ``bma_reg_port``
     - AXI4-Lite slave and register map
   * - ``u_sample_pipe``
     - ``bma_sample_pipe``
     - two stages of 144 flops
   * - ``u_core_reset``, ``u_reg_reset``, ``u_reg_reset_core``, ``u_core_reset_reg``
     - ``bma_reset_sync``
     - reset synchronizers

Each SRAM, clock gate and synchronizer is reached through its wrapper (``bma_sram_2p512x32``,
``bma_sram_1p256x64``, ``bma_clock_gate``, ``bma_reset_sync``), and no other kit cell appears in the RTL.


Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 15 25 60

   * - clock
     - period
     - use
   * - ``core_clk``
     - 8.138 ns (122.88 MHz)
     - streams, datapath, tables, interleaver, sample bus
   * - ``reg_clk``
     - 16.276 ns (61.44 MHz)
     - AXI4-Lite register port

``core_clk`` is four times the 30.72 Msps sample rate. ``reg_clk`` is divided from the same source outside the
block, and the rising edges of the two clocks are aligned. They are timed together in one set of constraints,
without clock groups, so a path between the domains is an ordinary synchronous path whose launching and
capturing edges are one ``core_clk`` period apart. A flop of one domain may therefore feed a flop of the other
directly, provided the path fits 8.138 ns. The two clock trees are balanced against each other so that these
paths need little hold repair. The table request between the domains uses a four-phase handshake only
because the core may take many cycles to grant it.

Each domain has its own active-low reset pin (``core_rst_n``, ``reg_rst_n``). Both the assertion and the
release of a reset pass a two-stage synchronizer clocked by the domain that uses it, so no flop sees a reset
edge unrelated to its clock. All flops use the synchronized reset as a synchronous clear, and datapath
registers have no reset. There is no asynchronous clear anywhere in the design. This matters most for the
flops that drive SRAM pins or the other domain: an asynchronous clear could move an SRAM address while its
enable is still high, or change a table request while the core copies it.

.. list-table:: Reset synchronizers
   :header-rows: 1
   :widths: 22 13 15 50

   * - instance
     - clock
     - pin
     - clears
   * - ``u_core_reset``
     - ``core_clk``
     - ``core_rst_n``
     - all core logic
   * - ``u_reg_reset``
     - ``reg_clk``
     - ``reg_rst_n``
     - the register port
   * - ``u_reg_reset_core``
     - ``core_clk``
     - ``reg_rst_n``
     - the core side of the table request (a pending request and its acknowledge)
   * - ``u_core_reset_reg``
     - ``reg_clk``
     - ``core_rst_n``
     - the ready and request flops of the register port

A pin change between two clock edges appears at the synchronizer output after the second edge, or after the
third if the first stage resolves late, and the flops behind it are cleared or released at the edge after
that. A reset pin must stay low for at least four cycles of its clock, which also gives the other
domain's synchronizer at least two of its edges. In test mode each synchronizer passes its pin straight
through, so that the reset pins control the flops directly during scan.

A reset of one domain alone leaves the other running. The behaviour at the ports is given in *Interface*,
section "Clocks and resets". It rests on four rules:

- The core reset also clears the ready and request flops of the register port, through
  ``u_core_reset_reg``, so that no transfer is accepted while the core is in reset. A table command already
  accepted ends with SLVERR, and its access is then made in full or not at all; a command whose access the
  core completed before the reset reached the register port ends with OKAY.
- The register reset, through ``u_reg_reset_core``, drops a pending request and its acknowledge in the core.
  The core copies the request's entry, table and data into core flops when it takes the request, so a
  register reset during the access cannot change what the SRAM sees.
- The core latches the block's configuration at each header, so a register reset in mid-block does not change
  a running operation.
- The sample-bus flops have no reset, and ``smp_out`` follows ``smp_in`` by two cycles through any reset.

The sign-off modes are:

.. list-table:: Modes
   :header-rows: 1
   :widths: 15 15 15 55

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` 8.138 ns, ``reg_clk`` 16.276 ns
   * - ``shift``
     - 1
     - 1
     - both 50 ns (20 MHz)

In shift mode the clock gates are held open through their test enable, which is tied to ``test_mode``.


Datapath and stages
-------------------

A header beat opens each block and its data beats follow (*Interface*, section "Blocks and headers"). S0
decodes the header and latches the block's fields, and each operation then uses only the stages it needs.

.. list-table:: Pipeline stages
   :header-rows: 1
   :widths: 8 28 64

   * - stage
     - unit
     - work
   * - S0
     - ``u_stream_in``, ``u_aligner``
     - input register, header decode, window multiplexer over the input register and the history register
   * - S1
     - ``u_extract_insert``
     - the beat and its masks are registered with the prefix counts of both masks
   * - S2
     - ``u_shift_xor``
     - masked shift-XOR over W + 8 bits
   * - S3
     - ``u_extract_insert``
     - compress by the select mask (six levels of 1, 2, 4 up to 32 places)
   * - S4
     - ``u_extract_insert``
     - deposit by the position mask, and the OR over a merge group
   * - S5
     - ``u_packer``, ``u_stream_out``
     - fill pointer, rotate and merge into the output register that drives ``m_axis_tdata``

.. list-table:: Paths
   :header-rows: 1
   :widths: 32 28 40

   * - operation
     - stages
     - table reads
   * - scramble
     - S0, S2, S5
     - ``T_POLY`` once at the header
   * - convolutional encode
     - S0, S2, S5
     - ``T_POLY`` once at the header
   * - puncture
     - S0, S1, S3, S4, S5
     - ``T_PUNC`` for each beat (used as the select mask)
   * - extract/insert
     - S0, S1, S3, S4, S5
     - ``T_SEL`` and ``T_POS`` for each beat
   * - interleave write
     - S0, interleaver write side
     - none
   * - interleave read
     - interleaver read side, S5
     - none

In puncture S4 passes the compressed word unchanged. S1 and S2 sit at the same depth behind S0, and no
operation uses both.

The extract/insert network is built as two log-depth networks rather than a crossbar. Compress moves each
selected bit towards bit 0 by the number of clear select bits below it, in six levels, and the levels taken
from the least significant distance bit upwards do not collide. Deposit is the inverse network, driven by the
same distances computed for the position mask. The prefix counts that steer both are computed from the
masks and registered in S1, so S3 and S4 hold only multiplexer levels.

One registered stall holds the whole pipeline. ``u_stream_out`` raises it in the cycle after a word enters
the buffer behind the output register. The packer can hand over two words in one cycle (a full word and the
rest of a flushed block), so the buffer has two entries for what arrives before the stall acts. While the
stall is high, S0 to S5, the sequencer, the mask registers and the interleaver read pipeline hold, and no
operation read is issued. A table read issued in the cycle before the stall still reaches its SRAM, one
cycle later, because the SRAM inputs are registered beside the macro; its word lands in the mask queue. A
word already read is kept at the SRAM output, which holds its last read, or in the flops behind it. A producer keeps offering the same group until a cycle without stall.


Shift-XOR window
----------------

The window width W is the parameter ``WINDOW_BITS``, planned at 32 and accepted from 16 to 32. A code of
constraint length K = 9 makes each output bit depend on its input bit and the 8 before it, so S2 reads
W + 8 bits: W new bits and the 8 that precede them. The 8 history bits are cleared at each header, so the
first bits of a block see zeros. With g generators each input bit gives g output bits, and the stages
behind S2 take at most 64 bits a cycle, so the window advances

   a = min(W, floor(64 / g))

bits a cycle. Scramble is the case g = 1 with generator 0.

.. list-table:: Window advance
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - generators g
     - a at W = 32
     - output bits a cycle at W = 32
     - a at W = 16
     - output bits a cycle at W = 16
   * - 1
     - 32
     - 32
     - 16
     - 16
   * - 2
     - 32
     - 64
     - 16
     - 32
   * - 3
     - 21
     - 63
     - 16
     - 48

Output bit g·n + m of a window comes from generator m at input bit n (*Interface*, section "Operations"),
so a window's group is g·a bits long, and the last window of a block may be shorter.


Output packing
--------------

The packer holds a fill pointer p (0 to 63) and the word in progress. A group of l bits (0 to 64) is
rotated left by p and merged above the bits already placed. When p + l reaches 64 the full word goes to the
output register and the p + l - 64 bits that spill over start the next word. The pointer and the rotate
update each cycle, so groups of consecutive blocks pack into one word without a gap.

At the last group of a block with ``flush`` set, the word in progress leaves with ``m_axis_tlast`` and the
pointer returns to 0. If that group also fills a word, the full word and the flushed remainder leave in the
same cycle, and the two-entry buffer behind the output register takes the second. A flushed block whose
bits end exactly on a word boundary therefore ends with an all-zero word that carries ``m_axis_tlast``.

For extract/insert the group is the OR of the deposited words of ``merge`` + 1 consecutive beats, and its
length h is one more than the highest set bit of the OR of their position masks. The pointer thus moves
past all positions that a deposit in the group can use, gaps included, and two beats of a group can fill
each other's gaps (two bit streams multiplexed into one).


Latency
-------

Latency is counted as in *Interface*: in ``core_clk`` edges from the transfer of an input beat to the transfer
of the output beat that holds the beat's last output bit, with ``m_axis_tready`` high. Edges are numbered
from the input transfer (edge 0), which loads the S0 input register. The packer's merge lies in front of the
output register, so a group taken at edge t is on ``m_axis`` after edge t and is transferred at edge t + 1.

- Scramble and encode: a beat that needs n windows enters S2 at edges 1 to n, its last group is taken at
  edge n + 1, and the word holding its last bit is transferred at edge n + 2.
- Puncture and extract/insert with ``merge`` = 0: the beat and its masks enter S1 at edge 1, S3 at edge 2 and
  S4 at edge 3, the group is taken at edge 4 and its word is transferred at edge 5.
- Where a flushed block's last group also completes a word, the beat's last bits leave in the second word,
  one edge later.

.. list-table:: Latency without back-pressure
   :header-rows: 1
   :widths: 40 10 25 25

   * - operation
     - W
     - windows or stages after S0
     - edges
   * - scramble, encode with 1 or 2 generators
     - 32
     - 2 windows
     - 4, or 5 with a spill word
   * - scramble, encode with 1 or 2 generators
     - 16
     - 4 windows
     - 6 or 7
   * - encode with 3 generators
     - 32
     - 4 windows (64 = 3 × 21 + 1)
     - 6 or 7
   * - encode with 3 generators
     - 16
     - 4 windows
     - 6 or 7
   * - puncture, extract/insert with ``merge`` = 0
     - any
     - S1, S3, S4
     - 5 or 6

The specification allows 7. W = 16 meets it with no edge to spare, which is why the window is not made
narrower. At rate 1/3 with W = 32, the fourth window of a beat also holds bits of the next beat, and its
figure of 6 or 7 holds when that beat is offered without a gap.


Throughput
----------

Without back-pressure the input takes one beat every 64/a cycles for scramble and encode, and one beat a
cycle for puncture, extract/insert and reserved operations.

The goal is a flushed 6,144-bit rate-1/2 block at W = 32, counted from the header transfer to the transfer
of the last output beat, both included, within 6,144/W + 8 = 200 cycles (8 being the header beat and the
latency of 7). The block has 96 beats of two windows each, and its 12,288 output bits fill exactly 192
words, so the flush adds an all-zero word.

.. list-table:: Rate-1/2 block of 6,144 bits at W = 32
   :header-rows: 1
   :widths: 70 30

   * - term
     - edges
   * - header transfer to the transfer of the first data beat, while the polynomial word is read
     - 3
   * - 95 further beats, two windows each
     - 190
   * - last beat to the transfer of the last full word
     - 4
   * - all-zero word with ``m_axis_tlast``
     - 1
   * - cycles counted, both ends included
     - 199

This leaves one cycle of the goal. A register access that is pending at the header is granted before the
first read and delays the block by one cycle, which still meets the goal. At rate 1/3 the same block needs
ceil(6,144/21) = 293 windows, about 300 cycles in all, and gives 18,432 bits (288 words). Puncture takes one
beat a cycle. The interleaver takes and sends 32 bits a cycle or more, as derived below.


Tables and register access
--------------------------

.. list-table:: Tables
   :header-rows: 1
   :widths: 10 14 12 64

   * - number
     - table
     - instance
     - contents and path
   * - 0
     - ``T_SEL``
     - ``u_tables.sel``
     - select masks for extract/insert, on a separate bus to the network
   * - 1
     - ``T_POS``
     - ``u_tables.pos``
     - position masks for extract/insert, on the shared return bus
   * - 2
     - ``T_PUNC``
     - ``u_tables.punc``
     - puncture masks, used as select masks, on the shared return bus
   * - 3
     - ``T_POLY``
     - ``u_tables.poly``
     - generator polynomials, on the shared return bus

Each table is one 256x64 single-port SRAM. Every SRAM input (enable, write, read enable, address and
write data) is driven by a flop beside the macro with no logic after it, so the arbitration finishes a
cycle before the access and only a short wire reaches the macro. Its read data goes straight into capture
flops beside the macro. ``T_POS``, ``T_PUNC`` and ``T_POLY`` then return on one 64-bit bus, selected three
cycles after the read is issued, because no operation streams from two of them at once. A word reaches the
sequencer four edges after its read is issued.

For puncture and extract/insert the sequencer computes the entry of each coming beat (*Interface*, section
"Blocks and headers") and reads its masks ahead into a queue of four words, so that a beat finds its masks
waiting when it leaves S0. Reads are issued only while the queue and the reads in flight leave room, so an
input gap or a stall stops them, and words in flight land in the queue even during a stall. For scramble and
encode ``T_POLY`` is read once at the header, and ``u_shift_xor`` uses the word in the cycle it arrives
on the return bus and holds it for the block. In both cases the first read is issued in the header's first
cycle in S0. A scramble or encode header leaves S0 at the third edge with the first data beat behind it. A
puncture or extract/insert header waits for three unstalled cycles after its first read and leaves S0 at
the fourth edge, so that a stall during the first reads cannot leave a beat ahead of its mask.

A register access reaches the core through one request and acknowledge pair (a four-phase handshake) with
the entry, table, direction and write data held stable while the request is high. The sequencer grants it in
any cycle in which no operation read would collide with it:

.. list-table:: Register access grant
   :header-rows: 1
   :widths: 40 60

   * - access
     - granted in a cycle without an operation read of
   * - write to any table
     - that table
   * - read of ``T_SEL``
     - ``T_SEL``
   * - read of ``T_POS``, ``T_PUNC`` or ``T_POLY``
     - any of these three, because the word uses the shared return bus

The grant does not depend on the stall. No operation read is issued in a stalled cycle, in an input gap once
the queue is full, or at a header while an access is pending, because the block's first read then waits
for the access. Each of these cycles grants a pending access. The longest wait behind a running block is
therefore one run of consecutive operation reads, which ends at the next header, stall or input gap, and an
access does not wait for the streams to drain. Operation words already read are held in the sequencer's
queue, where an access cannot overwrite them, and the register read data has separate flops.


Interleaver
-----------

The block is a matrix of R rows (16 to 2048) and 32 columns, written row by row and read column by column
(*Interface*, section "Operations"). Each half holds 64 kbit in four 512x32 two-port SRAMs: banks 0 to 3 for
half 0 and banks 4 to 7 for half 1, with port A writing and port B reading.

The matrix is stored in tiles of 16 rows by 2 columns, one 32-bit word each. Tile (rg, cg), with row group rg
(0 to 127) and column pair cg (0 to 15), holds column 2cg of rows 16rg to 16rg + 15 in bits 15:0 and column
2cg + 1 in bits 31:16. It is stored in

- bank (rg + cg) mod 4 of the half,
- at address 4rg + floor(cg/4).

For a given rg the four column pairs that share a bank differ in floor(cg/4), so each address is used once
and 128 row groups fill the 512 words of each bank.

Write side
   The write side gathers 16 rows (8 beats) in a 512-bit buffer and writes its 16 tiles in 4 cycles, four
   at a time. In cycle k it writes column pairs 4k to 4k + 3 (byte k of each row), which fall in four
   different banks at the same address. The buffer takes no beat in the first three of those cycles, and the
   next group's first beat enters while the last tiles are written, so 512 bits take 11 cycles, or 46.5 bits
   a cycle. A last partial group of R mod 16 rows is written in the same way. The half stays write-pending
   until its last tiles are stored, 4 cycles after the block's last beat.

Read side
   For R > 32 the read side reads one column at a time, taking up to four consecutive row groups of the
   column in a cycle. Consecutive row groups of one column pair lie in different banks. For 16 <= R <= 32 it
   reads row groups 0 and 1 of a column pair in one cycle and takes column 2cg's R bits, then column
   2cg + 1's. Each read word goes straight into a capture flop. The fetched bits join a drain buffer that
   sends 32-bit groups in column order across column boundaries, and reads continue ahead while the buffer
   has room.

The read side fetches at least 32 bits in each read cycle, for all R in range:

- For R > 32, a column's R bits take ceil(R/64) read cycles. With R = 64m + r and 1 <= r <= 64, that is
  R/(m + 1) bits a cycle, and 64m + r > 32(m + 1) holds for all m >= 1, and for m = 0 because R > 32.
- For 16 <= R <= 32, one read cycle gives a column pair, 2R >= 32 bits.

The drain buffer therefore sends 32 bits each cycle after its first group, and a read of R rows sends the
word that holds its last bit R + 8 cycles after it starts, and one more when its last 32 bits complete a
word and spill into the next. The write side, at 46.5 bits a cycle, needs no such argument.

An interleave read runs alongside the blocks that follow it. Write headers and their beats pass, which is the
ping-pong order with both directions at 32 bits a cycle. A header of a block that produces output, and a
second read, wait until the read has placed its last bit. A read of a half that is write-pending waits only
for the drain. A write into the half that a running read reads proceeds, and each bit that the read then
returns is the old or the new value of its element. The exception is a word that a bank reads in the same
cycle as it is written, whose bits are undefined because the SRAM has no collision handling. That case is
the overrun of the second late change.


Memories
--------

.. list-table:: Memories
   :header-rows: 1
   :widths: 24 34 18 24

   * - instance
     - macro
     - size (um)
     - use
   * - ``u_il.bank[0..7]``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - interleaver, banks 0 to 3 half 0, 4 to 7 half 1
   * - ``u_tables.{sel,pos,punc,poly}``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - the four tables

Each wrapper ties the BIST inputs off and ``A_DLY`` and ``B_DLY`` high, and presents one read and one write
port. The macros' timing at the slow corner (1.08 V, 125 C) sets two rules. Each read data bit goes
straight into a flop beside its pin, with no logic before it. The SRAM clock pins are clocked a fixed
0.9 ns (slow corner) ahead of the mean register clock. That covers the input hold times and adds the same
amount to the read paths.

.. list-table:: SRAM timing at the slow corner, ``core_clk`` period 8.138 ns
   :header-rows: 1
   :widths: 52 24 24

   * - item
     - 2P 512x32
     - 1P 256x64
   * - clock to output, Liberty
     - 6.56 ns
     - 5.15 ns
   * - with 5% derate
     - 6.89 ns
     - 5.41 ns
   * - less the 0.9 ns clock advance
     - 5.99 ns
     - 4.51 ns
   * - left of 7.89 ns (period less 0.25 ns uncertainty) for wire and flop setup
     - 1.90 ns
     - 3.38 ns
   * - input hold to cover, up to
     - 1.0 ns
     - 1.0 ns
   * - hold left to cover after the advance, with 0.05 ns uncertainty
     - 0.15 ns
     - 0.15 ns

A launching flop's clock-to-output of about 0.33 ns covers the remaining 0.15 ns of hold without delay
cells. Without the advance the same paths would miss hold by about 0.7 ns on about 1,000 SRAM inputs. The
paths into the SRAMs lose 0.9 ns of setup to the advance. With setup times of up to about 1.0 ns on the
enables, the logic in front of an SRAM input has about 6.0 ns (8.138 less 0.25, 0.9 and 1.0), so the
address and enable logic of the sequencer and the interleaver is kept shallow.


Floorplan
---------

The floorplan, its pin plan and the nets through each gap are given in *Floorplan*. It follows the data
flow. The extract/insert network lies against the north band under the stream ports with ``T_SEL`` facing it
from below, the interleaver banks form two columns on the west, and the table column is on the east. Each
SRAM has its signal pins on one long edge and faces a logic region with it. The sample bus has a separate band
along the south edge, about 100 um tall and kept clear of other logic, with the stage-1 flops within 300 um
of the west pins and the stage-2 flops within 300 um of the east pins.

Utilization is the floorplan utilization that the flow itself uses, as ``initialize_floorplan -utilization``
and ``report_design_area`` count it in OpenROAD. It is the area of every instance, SRAMs included, over the
core area, measured on the synthesized netlist with scan flops. The outline is a 1.6:1 rectangle, long
east-west. It is no larger than the core that gives 46% by this count, and no smaller than the smallest core
that holds the macro arrangement with its gaps and bands. The density of the standard cells in the core less
the SRAMs is reported beside the utilization as a figure for routability, not as a target.

.. list-table:: Outline at the estimate
   :header-rows: 1
   :widths: 60 40

   * - item
     - value
   * - cell area (5,000 scan flops at 64 um², 26,000 cells at 15 um²)
     - 0.70 mm²
   * - macro area (8 x 0.1506 mm², 4 x 0.0932 mm²)
     - 1.58 mm²
   * - core at 46% ((0.70 + 1.58) / 0.46)
     - 4.96 mm², 2,816 x 1,760 um
   * - smallest core that holds the arrangement
     - about 2,300 x 1,440 um (69%)

The frozen netlist has 24,361 cells with 0.479 mm² of standard cells, and 1.578 mm² of SRAMs. Its 46% core
is 4.47 mm² (2,675 by 1,672 um), and with the margins the die may take up to 4,545,000 um², which is the goal
on ``die_area_um2`` in the sign-off limits. The outline is the arrangement's minimum, 2,606.88 by 1,629.18 um
of die, which gives 49.3% with a standard-cell density of 18.4%. The derivation is in *Floorplan*, section
"Outline". Should the arrangement outgrow the 46% core, a tighter arrangement is tried first, and the outline
otherwise stands as a listed miss with this cause.

An earlier version of this plan counted standard-cell area over the core less the SRAMs. That is not the
count that the flow uses for a starting utilization, and with these SRAMs it asked for a die narrower than the
SRAMs' own width (design review, R24).


Power, clock tree and scan
--------------------------

The grid has Metal1 followpins and vertical TopMetal1 straps, which are the block's supply pins, joined by
via stacks. TopMetal2 belongs to the chip. Horizontal Metal5 straps lie over the SRAMs only, where they cross
the macro's Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and connect them to TopMetal1. Metal5
straps across the standard-cell rows were left out because they cut the via stacks of the rails beside
them (PDN-0179). Static drop is held within 3% of the
supply on each rail, measured from the points where the chip's TopMetal2 straps cross the block's TopMetal1
pins (*Integration notes*, section "Power").

Each clock has a separate tree with a fanout of at most 8. ``reg_clk`` is balanced against ``core_clk``, and the
SRAM clock pins are advanced as derived above. The tree stage sets the advance to 1.0 ns on its global route.
On the extraction of runs *routed-6* and *routed-7* the column nets of four SRAMs carried more wire delay than
that estimate, and their pins came out only 0.71 to 0.73 ns ahead, so the ECO stage trims each SRAM branch
more than 0.08 ns short of 0.90 ns on the sign-off extraction, making its delay cells smaller one step at a
time. Clock gates are ``sg13g2_slgcp_1`` cells behind
``bma_clock_gate``, with the test enable tied to ``test_mode``. There are 22 of them, for the eight table data
bytes and the read data of the register port, and for the gather slots, capture, chunk, buffer and group
registers of the interleaver, and they clock 1,088 flop bits. The other 1,904 flop bits with a load enable,
among them the extract/insert counts, the sequencer's mask queue, the stream port's skid and beat registers
and the tables' access copy, hold their value through a multiplexer and are clocked every cycle, so clock
gating falls short of the specification's "throughout" (``make clock_gating`` gives the counts).

Every flop is a scan flop. There are eight chains, stitched by location after global placement:

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 20 60

   * - chain
     - clock
     - rule
   * - 0 to 6
     - ``core_clk``
     - lengths within 10% of each other
   * - 7
     - ``reg_clk``
     - the ``reg_clk`` flops (register port and two synchronizers), shorter

No chain crosses a clock domain, and no chain ends on the first stage of a reset synchronizer. At the
estimate of 5,000 flops a core chain holds about 700. ``scan_out`` is held low by ``scan_en`` in functional
mode, so the test ports have no functional path.


Cell budget
-----------

The estimate is 31,000 cells: about 5,000 scan flops and 26,000 logic cells. The limits' ceiling of 62,000
is twice that, because synthesis settings alone move the count by half. The planned size is held by the
count per unit, taken from each synthesis, and by ``WINDOW_BITS``: the window stays at 32 unless the measured
count runs well over the estimate, and is then lowered towards 16, with the throughput falling in
proportion. No cell is added to reach a size, and there are no spare cells.


Late changes
------------

The netlist freezes after the first clean sign-off. Two functional changes then follow as ECOs on the routed
base database, each within 400 cells added or moved, with the SRAMs, the clock tree, the sample-bus flops
and the pins unchanged. New flops join existing clock leaves and scan chains, and new cells go into the free
row space near the packer and the register port. Each change is an RTL and testbench patch in ``eco/``,
which make applies to a copy, and has a separate sign-off configuration (``hornbill_bma_eco1``,
``hornbill_bma_eco2``) with the same limits. Neither change is built yet.

MSB-first packing
   ``CONTROL`` bit 0 becomes read-write and selects the fill order (0 LSB-first, 1 MSB-first). It is
   latched at each header of a block that produces output. In MSB-first order output bit k of the stream is
   placed at bit 63 - (k mod 64) of word floor(k/64), independent of how the bits were grouped inside the
   block. The packer bit-reverses each 64-bit group before the rotate, so that its first bit enters at bit
   63, and then rotates right by the fill pointer. The pointer counts as before, and the bits that spill
   start the next word from bit 63 downwards. The reversal costs about 64 two-input multiplexers, and the
   rotate direction and spill mask a few more, within the 400-cell limit.

   A change of order takes effect only on an empty word. A header whose order differs from that of a
   non-empty word in progress first sends that word, with its unfilled bits zero and ``m_axis_tlast`` high,
   as if the previous block had been flushed.

Overrun flag
   ``STATUS`` bit 0 becomes the sticky overrun flag. It is set when a read and a write are active in the
   same interleaver half at once, whichever started first. A write is active from its header to its last
   data beat, and a read from its header until it has placed its last bit. Both headers arrive on the one
   input stream, so in practice the flag is set by a write header for the half that a running read reads. A
   read of a write-pending half waits for the drain and is not an overrun. The data returned are as in the
   base revision. The core holds the event for two ``core_clk`` cycles so that a ``reg_clk`` edge samples
   it. Writing 1 to ``STATUS`` bit 0 clears the flag, and so does the register reset. The core reset leaves
   it as it is.
