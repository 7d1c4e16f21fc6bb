diff --git a/doc/interface.rst b/doc/interface.rst
index e918751..b8bf7e1 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -148,7 +148,8 @@ A reset of one domain alone resets that domain only, with the following rules.
    * - ``reg_rst_n`` low
      - The registers return to their reset values, the register port accepts nothing, and a
        response in progress is abandoned. A table access that has not yet been made is dropped.
-       Streams and running operations are not affected.
+       Streams and running operations are not affected. A running block keeps its packing order,
+       and the next header of a block that produces output takes LSB-first.
    * - ``core_rst_n`` or ``reg_rst_n`` rises
      - The domain leaves reset within four edges of its clock. A transfer offered in the first
        cycle after the rise is accepted by the fifth edge of the port's clock after the rise, and
@@ -224,12 +225,23 @@ Output packing
 --------------
 
 Each operation produces a sequence of output bits, in order. The output bits of all blocks are packed
-into 64-bit words in the order the blocks arrived: bit 0 of a word is filled first. A word is sent on
-``m_axis`` as soon as it holds 64 bits. The bits of the next block continue in the same word, so a
-word can hold bits of several blocks.
+into 64-bit words in the order the blocks arrived. In LSB-first order (``CONTROL`` bit 0 clear, the
+reset value) bit 0 of a word is filled first, and the *k*-th bit of a word goes to bit *k*. In MSB-first
+order (``CONTROL`` bit 0 set) bit 63 is filled first, and the *k*-th bit goes to bit 63 - *k*. A word is
+sent on ``m_axis`` as soon as it holds 64 bits. The bits of the next block continue in the same word, so
+a word can hold bits of several blocks.
+
+The order is taken from ``CONTROL`` bit 0 at the header of each block that produces output. A header
+transferred two or more ``reg_clk`` cycles after the write response of a ``CONTROL`` write uses the
+written value. A header transferred earlier uses the old or the new value: the order is taken when the
+block enters the pipeline, which can be after its transfer while ``m_axis`` is stalled, and before the
+block's first output bit is packed. Blocks that produce no output ignore the order. A change of order takes effect only on an empty word: if the header's order
+differs from that of a word in progress that holds at least one bit, that word is first sent with
+``m_axis_tlast`` high and its unfilled bits zero, and the block starts a new word. No all-zero word is
+sent when the word in progress is empty. A running block keeps the order taken at its header.
 
 At the end of a block whose ``flush`` bit is set, the word in progress is sent with ``m_axis_tlast``
-high, and the next block starts a new word. Its bits above the last bit placed are zero. If the word
+high, and the next block starts a new word. Its bits not yet filled are zero. If the word
 in progress is empty at that point, an all-zero word with ``m_axis_tlast`` is sent, so every flushed
 block ends with exactly one beat with ``m_axis_tlast``. This includes a block whose last bit completes a
 word: that word is sent without ``m_axis_tlast``, and the all-zero word follows it. Interleave write blocks and blocks with a
@@ -313,9 +325,8 @@ interleave read runs alongside the blocks that follow it:
    * - a block after a flushed block
      - starts a new word
    * - a write of ``CONTROL`` bit 0 (packing order)
-     - ignored in this revision, which packs LSB-first only; with MSB-first packing a new order takes
-       effect at the next header of a block that produces output, and a word in progress is first sent
-       with ``m_axis_tlast``
+     - takes effect at the next header of a block that produces output; a word in progress in the
+       other order is first sent with ``m_axis_tlast``, as under *Output packing*
 
 Without back-pressure, the block accepts one data beat each cycle for puncture, extract/insert and
 reserved operations, *W* input bits a cycle for scramble and encode with one or two generators, and
@@ -330,7 +341,8 @@ up to five cycles after its header, and one more when a table command is
 granted at that header. The header of a block that produces output is not accepted while an
 interleave read runs, or while output groups of a previous block of the other kind (scramble and
 encode, or puncture and extract/insert) are still in the pipeline, which costs at most a few cycles.
-The first-beat figures above hold for every block. A 6,144-bit
+The first-beat figures above hold for every block,
+a header that changes the packing order included. A 6,144-bit
 rate-1/2 encode takes at most 6,144/*W* + 8 cycles (200 at *W* = 32) from the header transfer to the
 transfer of the last output beat, both counted. Behind an interleave write the header can be
 transferred while the write's last beat still waits for the rows before it to be stored. The first
@@ -400,9 +412,9 @@ honour ``s_axil_wstrb`` byte by byte. A write to a read-only register is ignored
      - bits 5:0: shift-XOR window in bits (``WINDOW_BITS``); other bits zero
    * - 0x08
      - ``CONTROL``
-     - RO
+     - RW
      - 0
-     - bit 0 is reserved for the packing order; all bits read zero in this revision
+     - bit 0 ``MSB_FIRST``, the packing order (0 LSB-first, 1 MSB-first); other bits read zero
    * - 0x0C
      - ``STATUS``
      - RO
