diff --git a/doc/interface.rst b/doc/interface.rst
index b8bf7e1..ae27e6e 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -317,9 +317,10 @@ interleave read runs alongside the blocks that follow it:
    * - interleave read header while a read runs
      - waits until the running read has placed its last bit
    * - interleave write of the half that a running read reads
-     - proceeds; this is an overrun. Each bit that the read returns is then either the old or the new
-       value of its element, and which one is not defined. A word that the memory reads in the same
-       cycle as it is written returns undefined bits, since the SRAM has no collision handling
+     - proceeds; this is an overrun, and it sets ``STATUS`` bit 0. Each bit that the read returns is
+       then either the old or the new value of its element, and which one is not defined. A word that
+       the memory reads in the same cycle as it is written returns undefined bits, since the SRAM has no
+       collision handling
    * - back-to-back blocks without ``flush``
      - the second block's bits continue the first block's word
    * - a block after a flushed block
@@ -417,10 +418,11 @@ honour ``s_axil_wstrb`` byte by byte. A write to a read-only register is ignored
      - bit 0 ``MSB_FIRST``, the packing order (0 LSB-first, 1 MSB-first); other bits read zero
    * - 0x0C
      - ``STATUS``
-     - RO
+     - RW1C
      - 0
-     - bit 0 is reserved for the interleaver overrun flag and reads zero; bit 1 ``TABLE_BUSY``, set
-       from the acceptance of a table command until its write response is offered; other bits zero
+     - bit 0 ``OVERRUN``, sticky, cleared by writing 1 (see *Overrun flag*); bit 1 ``TABLE_BUSY``, set
+       from the acceptance of a table command until its write response is offered, read-only; other
+       bits zero
    * - 0x10
      - ``TABLE_SELECT``
      - RW
@@ -451,6 +453,27 @@ or that ``TABLE_DATA0`` and ``TABLE_DATA1`` hold it. A command with neither bit
 While a command is in progress no other write is accepted; reads are, and a read of a ``TABLE_DATA``
 register during a read command returns the old or the new value.
 
+Overrun flag
+~~~~~~~~~~~~
+
+An interleave write is active from its header to its last data beat. An interleave read is active from
+its header until it has placed its last bit. An overrun occurs when a write and a read are active in the
+same interleaver half at once. Because both headers arrive on the input stream and a read of a half that a
+write has not finished waits for the write to drain, an overrun begins when the header of a write to the
+half that a running read reads is transferred. That transfer is the overrun event, and it sets ``STATUS``
+bit 0 (``OVERRUN``) within four ``reg_clk`` cycles. Ping-pong use, with each write to the half that is not
+being read, never sets it.
+
+The flag stays set until a write to ``STATUS`` with ``s_axil_wstrb[0]`` high and bit 0 set clears it.
+Writing 0 to bit 0 leaves it alone, and the other bits of ``STATUS`` ignore writes. An overrun event that
+reaches the flag in the same ``reg_clk`` cycle as a clearing write leaves the flag set, so no event is
+lost. A clear during an overrun that is still in progress clears the flag, and it is set again only by
+the next overrun event.
+
+``reg_rst_n`` clears the flag, and an event while the register domain is in reset is lost. ``core_rst_n``
+leaves the flag as it is, and an overrun in progress ends with the reset, since the interleaver control
+returns to idle.
+
 Table commands meet the running operations as follows:
 
 .. list-table::
