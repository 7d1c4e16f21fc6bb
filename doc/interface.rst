Interface
=========

Hornbill-BMA takes blocks of bits from the DSP on a 64-bit AXI4-Stream, applies one bit-manipulation
operation to each block, and returns the result on a second 64-bit AXI4-Stream. A 32-bit AXI4-Lite
port gives access to the four pattern tables and to identification and status registers. A 144-bit
sample bus passes through the block with two register stages. This document gives everything that can
be seen at the ports, and is the reference for the testbench and the reference model.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - description
   * - ``core_clk``
     - in
     -
     - core clock, 122.88 MHz
   * - ``reg_clk``
     - in
     -
     - register port clock, 61.44 MHz, divided from the source of ``core_clk`` with rising edges aligned
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``reg_rst_n``
     - in
     - async
     - register port reset, active low
   * - ``s_axis_tdata[63:0]``
     - in
     - core
     - input stream data
   * - ``s_axis_tvalid``
     - in
     - core
     - input stream valid
   * - ``s_axis_tready``
     - out
     - core
     - input stream ready
   * - ``s_axis_tlast``
     - in
     - core
     - last beat of a block
   * - ``m_axis_tdata[63:0]``
     - out
     - core
     - output stream data
   * - ``m_axis_tvalid``
     - out
     - core
     - output stream valid
   * - ``m_axis_tready``
     - in
     - core
     - output stream ready
   * - ``m_axis_tlast``
     - out
     - core
     - last beat of a flushed block
   * - ``s_axil_awaddr[7:0]``, ``s_axil_awvalid``, ``s_axil_awready``
     - 
     - reg
     - write address channel
   * - ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``, ``s_axil_wready``
     -
     - reg
     - write data channel
   * - ``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_bready``
     -
     - reg
     - write response channel
   * - ``s_axil_araddr[7:0]``, ``s_axil_arvalid``, ``s_axil_arready``
     -
     - reg
     - read address channel
   * - ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid``, ``s_axil_rready``
     -
     - reg
     - read data channel
   * - ``smp_in[143:0]``
     - in
     - core
     - sample bus from the modulator
   * - ``smp_out[143:0]``
     - out
     - core
     - sample bus to the digital front end
   * - ``test_mode``
     - in
     - static
     - 1 in scan test; 0 in functional operation
   * - ``scan_en``
     - in
     - static
     - scan shift enable; 0 in functional operation
   * - ``scan_in[7:0]``
     - in
     - both
     - scan chain inputs (chains 0 to 6 on ``core_clk``, chain 7 on ``reg_clk``)
   * - ``scan_out[7:0]``
     - out
     - both
     - scan chain outputs, low while ``scan_en`` is low

The stream and register ports follow the AXI4-Stream and AXI4-Lite protocols. AXI4-Lite has no
``prot`` signals here, and the stream has no ``tkeep`` or ``tuser``. Every output is driven from a
flip-flop. Functional operation needs ``test_mode`` and ``scan_en`` low.

Clocks and resets
-----------------

``reg_clk`` has twice the period of ``core_clk`` and its rising edges coincide with rising edges of
``core_clk``. Both resets are active low and may be asserted at any time. Each is sampled by a
two-stage synchronizer in its own clock domain, for both assertion and release, so the synchronized
reset changes at the second or third rising edge of its clock after the pin changes, and the flops
behind it are cleared or released at the next edge. Each reset must be held
for at least four cycles of its own clock. In test mode the synchronizers are bypassed.

A reset of one domain alone resets that domain only, with the following rules.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - behaviour
   * - ``core_rst_n`` low
     - The stream ports, the pipeline, the sequencer and the interleaver control return to idle.
       ``s_axis_tready`` and ``m_axis_tvalid`` are low while the core is in reset. A partly
       filled output word is lost. The contents of the tables and the interleaver memories are
       kept, but an interleaver half that was being written counts as written.
   * - ``core_rst_n`` low, register port
     - The register port accepts no transfer from the fifth ``reg_clk`` edge after ``core_rst_n``
       falls until the core has left reset: ``s_axil_awready``, ``s_axil_wready`` and
       ``s_axil_arready`` stay low. A table command accepted before then and not yet complete ends
       with SLVERR, and its access is then made in full or not at all; a command whose access the
       core completed before the reset reached the register port ends with OKAY. No other entry
       changes. Responses already owed are still given. The register values are kept.
   * - ``reg_rst_n`` low
     - The registers return to their reset values, the register port accepts nothing, and a
       response in progress is abandoned. A table access that has not yet been made is dropped.
       Streams and running operations are not affected.
   * - ``core_rst_n`` or ``reg_rst_n`` rises
     - The domain leaves reset within four edges of its clock. A transfer offered in the first
       cycle after the rise is accepted by the fifth edge of the port's clock after the rise, and
       completes normally.
   * - either reset
     - ``smp_out`` keeps following ``smp_in``. The sample bus registers have no reset.

Sample bus
----------

``smp_out`` in cycle *n* equals ``smp_in`` in cycle *n* - 2 of ``core_clk``, whatever the resets and
the other ports do. The first two cycles after power-up give unknown values.

Blocks and headers
------------------

Every block starts with one header beat on ``s_axis``, followed by its data beats. The beat with
``s_axis_tlast`` high ends the block. A block with no data beats (an interleave read, or a length of
zero) is a header beat with ``s_axis_tlast`` high. The next beat after a block's last beat is a header.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 2:0
     - ``op``
     - 0 scramble, 1 convolutional encode, 2 puncture, 3 extract/insert, 4 interleave write,
       5 interleave read, 6 and 7 reserved
   * - 3
     - ``flush``
     - send the output word in progress with ``m_axis_tlast`` at the end of the block
   * - 4
     - ``half``
     - interleaver half (interleave write and read)
   * - 7:5
     - reserved
     - ignored
   * - 15:8
     - ``entry``
     - first table entry of the block
   * - 23:16
     - ``period``
     - number of table entries that the block cycles through, minus one (puncture, extract/insert)
   * - 25:24
     - ``generators``
     - number of generators for encode, 1 to 3; 0 is taken as 1
   * - 27:26
     - ``merge``
     - number of consecutive beats ORed into one output group, minus one (extract/insert)
   * - 31:28
     - reserved
     - ignored
   * - 48:32
     - ``length``
     - number of data bits in the block, 0 to 131,071
   * - 63:49
     - reserved
     - ignored

The data bits of a block form a sequence *x*\ [0] to *x*\ [*L* - 1], where *L* is ``length``. Bit
*i* of data beat *j* (counting from 0 after the header) is *x*\ [64\ *j* + *i*]. A block has
ceil(*L*/64) data beats. Bits of the last beat at and above *L* are ignored. The block always ends at
the beat that carries ``s_axis_tlast``; a ``length`` that disagrees with the beat count gives
undefined output bits for that block only.

Where an operation reads a table, data beat *j* uses entry *e*\ :sub:`j` = (``entry`` +
(*j* mod (``period`` + 1))) mod 256.

Output packing
--------------

Each operation produces a sequence of output bits, in order. The output bits of all blocks are packed
into 64-bit words in the order the blocks arrived: bit 0 of a word is filled first. A word is sent on
``m_axis`` as soon as it holds 64 bits. The bits of the next block continue in the same word, so a
word can hold bits of several blocks.

At the end of a block whose ``flush`` bit is set, the word in progress is sent with ``m_axis_tlast``
high, and the next block starts a new word. Its bits above the last bit placed are zero. If the word
in progress is empty at that point, an all-zero word with ``m_axis_tlast`` is sent, so every flushed
block ends with exactly one beat with ``m_axis_tlast``. This includes a block whose last bit completes a
word: that word is sent without ``m_axis_tlast``, and the all-zero word follows it. Interleave write blocks and blocks with a
reserved ``op`` produce no output bits, and leave the word in progress and ``m_axis_tlast`` alone:
their ``flush`` bit is ignored.

Operations
----------

Polynomial words in ``T_POLY`` hold generator *G*\ :sub:`0` in bits 8:0, *G*\ :sub:`1` in bits 24:16
and *G*\ :sub:`2` in bits 40:32. Bit *k* of a generator multiplies the input bit *k* positions
earlier, so constraint lengths up to 9 are possible. Input bits before the start of a block are
zero: the encoder history is cleared at every header.

Scramble (``op`` = 0)
  Output bit *n*, for 0 <= *n* < *L*, is the XOR over *k* = 0 to 8 of *G*\ :sub:`0`\ [*k*] AND
  *x*\ [*n* - *k*], with *G*\ :sub:`0` from ``T_POLY``\ [``entry``]. This is the feed-forward form of a
  self-synchronizing scrambler; with *G*\ :sub:`0` = 1 the data pass unchanged.

Convolutional encode (``op`` = 1)
  With *g* generators, the output has *g* \* *L* bits. Output bit *g* \* *n* + *m*, for generator
  *m* < *g*, is the XOR over *k* of *G*\ :sub:`m`\ [*k*] AND *x*\ [*n* - *k*], with the generators from
  ``T_POLY``\ [``entry``]. Tail bits are part of the data that the DSP sends.

Puncture (``op`` = 2)
  Data beat *j* uses the mask *S* = ``T_PUNC``\ [*e*\ :sub:`j`]. Its output is the bits
  *x*\ [64\ *j* + *i*] for which *S*\ [*i*] = 1 and 64\ *j* + *i* < *L*, in increasing *i*.

Extract/insert (``op`` = 3)
  Data beat *j* uses the select mask *S* = ``T_SEL``\ [*e*\ :sub:`j`] and the position mask
  *P* = ``T_POS``\ [*e*\ :sub:`j`]. The selected bits *c*\ [0] to *c*\ [*s* - 1] are taken as for
  puncture. They are then deposited into a 64-bit word *D*: the *t*-th set bit of *P*, counting from
  bit 0, receives *c*\ [*t*] if *t* < *s*, and 0 otherwise. Every bit that is clear in *P* is 0 in
  *D*. The data beats are taken in groups of ``merge`` + 1 consecutive beats; the last group of a
  block may be shorter. The words *D* of a group are ORed together, and the group's output is the
  lowest *h* bits of that OR, where *h* is one more than the highest set bit of the OR of the
  group's position masks (*h* = 0 if they are all zero). Two beats of a group that deposit into
  different positions therefore interleave two bit streams in one group.

Interleave write (``op`` = 4)
  The block is a matrix of *R* = *L*/32 rows and 32 columns, written row by row: element
  (*r*, *c*) is *x*\ [32\ *r* + *c*]. It is stored in interleaver half ``half``. *L* must be a
  multiple of 32 with 16 <= *R* <= 2048. The block produces no output bits.

Interleave read (``op`` = 5)
  The header is the whole block. The output is the 32\ *R* bits of the matrix in interleaver half
  ``half``, column by column: output bit *k* is element (*k* mod *R*, *k* div *R*), with
  *R* = *L*/32 from this header. A read with an *R* other than that of the last block written to
  the half returns that half's bits in an order that this document does not define.

Reserved ``op`` values (6, 7)
  The data beats are accepted and discarded, and no output bits are produced.

Ordering, overlap and throughput
--------------------------------

Blocks are processed in the order of their headers, and the output bits follow that order. An
interleave read runs alongside the blocks that follow it:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - header of any block that produces output while an interleave read runs
     - waits (``s_axis_tready`` low) until the read has placed its last bit
   * - interleave write while a read of the other half runs
     - proceeds; this is the ping-pong order, with both directions at 32 bits a cycle
   * - interleave read of a half whose write block has ended
     - starts once the last rows of that block are stored, within 8 cycles of its last beat,
       and returns the new block
   * - interleave read header while a read runs
     - waits until the running read has placed its last bit
   * - interleave write of the half that a running read reads
     - proceeds; this is an overrun. Each bit that the read returns is then either the old or the new
       value of its element, and which one is not defined. A word that the memory reads in the same
       cycle as it is written returns undefined bits, since the SRAM has no collision handling
   * - back-to-back blocks without ``flush``
     - the second block's bits continue the first block's word
   * - a block after a flushed block
     - starts a new word
   * - a write of ``CONTROL`` bit 0 (packing order)
     - ignored in this revision, which packs LSB-first only; with MSB-first packing a new order takes
       effect at the next header of a block that produces output, and a word in progress is first sent
       with ``m_axis_tlast``

Without back-pressure, the block accepts one data beat each cycle for puncture, extract/insert and
reserved operations, *W* input bits a cycle for scramble and encode with one or two generators, and
min(*W*, 21) input bits a cycle for encode with three generators, where *W* is the shift-XOR window
(``FEATURES``, 32 in this design: one beat every two cycles). A flushed block whose last group also
completes a word holds the pipeline for one cycle while its second word leaves, and a reserved or
interleave write block right behind it loses that cycle. Interleave write accepts at least 32 bits a
cycle on average. Interleave read sends 32 bits a cycle, and sends the word that holds its last bit
*R* + 8 cycles after it starts, and one more when its last 32 bits complete a word and spill into the
next. The first data beat of a block is accepted once the tables that the block reads have delivered,
up to five cycles after its header, and one more when a table command is
granted at that header. The header of a block that produces output is not accepted while an
interleave read runs, or while output groups of a previous block of the other kind (scramble and
encode, or puncture and extract/insert) are still in the pipeline, which costs at most a few cycles.
The first-beat figures above hold for every block. A 6,144-bit
rate-1/2 encode takes at most 6,144/*W* + 8 cycles (200 at *W* = 32) from the header transfer to the
transfer of the last output beat, both counted. Behind an interleave write the header can be
transferred while the write's last beat still waits for the rows before it to be stored. The first
data beat then comes up to three cycles later, or six for an interleave write behind another, and the
6,144-bit encode takes up to three cycles more.

Latency is counted in ``core_clk`` edges from the transfer of an input beat to the transfer of the
output beat that holds the last output bit of that beat, with ``m_axis_tready`` high and the input
beats of the block offered back to back (a window that straddles two beats waits for the second). It is at most 7
for scramble, encode, puncture and extract/insert with ``merge`` = 0, for every beat whose output
word is completed by that beat's own bits or ended by a flush. The output stream may be stalled by ``m_axis_tready`` at
any time without loss, and ``s_axis_tready`` may be low in any cycle.

Tables
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - number
     - table
     - use
   * - 0
     - ``T_SEL``
     - select masks for extract/insert
   * - 1
     - ``T_POS``
     - position masks for extract/insert
   * - 2
     - ``T_PUNC``
     - puncture masks
   * - 3
     - ``T_POLY``
     - generator polynomials for scramble and encode

Each table holds 256 entries of 64 bits. Their contents are unknown after power-up and are not changed
by either reset. A block reads the table entries it needs at its header and as its beats arrive, so a
table written while a block that uses it runs gives that block old or new entries, in an order that is
not defined.

Registers
---------

The register port decodes ``s_axil_awaddr`` and ``s_axil_araddr`` in full. An address that is not in
this table, or not a multiple of 4, gets SLVERR and has no effect; a read of it returns zero. Writes
honour ``s_axil_wstrb`` byte by byte. A write to a read-only register is ignored with OKAY.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 12 50

   * - offset
     - register
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x48424D41
     - identification
   * - 0x04
     - ``FEATURES``
     - RO
     - see text
     - bits 5:0: shift-XOR window in bits (``WINDOW_BITS``); other bits zero
   * - 0x08
     - ``CONTROL``
     - RO
     - 0
     - bit 0 is reserved for the packing order; all bits read zero in this revision
   * - 0x0C
     - ``STATUS``
     - RO
     - 0
     - bit 0 is reserved for the interleaver overrun flag and reads zero; bit 1 ``TABLE_BUSY``, set
       from the acceptance of a table command until its write response is offered; other bits zero
   * - 0x10
     - ``TABLE_SELECT``
     - RW
     - 0
     - bits 7:0 entry, bits 9:8 table number; other bits read zero
   * - 0x14
     - ``TABLE_DATA0``
     - RW
     - 0
     - bits 31:0 of the table word
   * - 0x18
     - ``TABLE_DATA1``
     - RW
     - 0
     - bits 63:32 of the table word
   * - 0x1C
     - ``TABLE_COMMAND``
     - WO
     - 0
     - bit 0 write ``TABLE_DATA1``:``TABLE_DATA0`` into the entry named by ``TABLE_SELECT``;
       bit 1 read that entry into ``TABLE_DATA1``:``TABLE_DATA0``. Bit 0 wins if both are set.
       Reads return zero.

The port accepts a write's address and data together, once both are valid, and handles one write and
one read at a time. A write to ``TABLE_COMMAND`` that sets bit 0 or bit 1 gets its write response
only when the table access is complete, so the response tells the firmware that the entry is written
or that ``TABLE_DATA0`` and ``TABLE_DATA1`` hold it. A command with neither bit set does nothing.
While a command is in progress no other write is accepted; reads are, and a read of a ``TABLE_DATA``
register during a read command returns the old or the new value.

Table commands meet the running operations as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - the table is idle
     - the access is made within 8 ``core_clk`` cycles, and the write response follows within five
       ``reg_clk`` cycles of the command's acceptance
   * - a block reads the same table, or, for a read of ``T_POS``, ``T_PUNC`` or ``T_POLY``, another
       of these three
     - the access is made in the first cycle in which the operation does not read; every cycle
       without an input beat to process, every stalled cycle and every header gives one, so the
       access never waits for the streams to drain
   * - back-to-back blocks on the same table
     - the access is made at the latest at the next header, before the block's first read
   * - the core enters reset
     - the command ends with SLVERR, and its access is then made in full or not at all; a command
       whose access the core completed before the reset reached the register port ends with OKAY
   * - ``reg_rst_n`` is asserted
     - the command is abandoned; the access is either made or not made
