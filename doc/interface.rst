Peahen-CMP interface specification
==================================

Peahen-CMP takes host records as a 32-bit AXI4-Stream on clk_host, compresses them one byte per clk_core
cycle under ECMA-321 (Streaming Lossless Data Compression algorithm), keeps the smaller of two encoded
forms for every check block, and sends the concatenated blocks to the buffer manager as a 32-bit
AXI4-Stream on clk_buf. Registers are reached over AXI4-Lite on clk_ctl. This document states what is seen
at the ports and registers, fully enough to build a testbench from it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - clk_core
     - in
     - 1
     -
     - core clock, 137.5 MHz
   * - rst_core_n
     - in
     - 1
     - async
     - core reset, active low
   * - rst_power_n
     - in
     - 1
     - async
     - power-up reset, active low
   * - clk_host
     - in
     - 1
     -
     - host protocol block clock, 125 MHz
   * - rst_host_n
     - in
     - 1
     - async
     - host reset (link drop), active low
   * - s_axis_tdata
     - in
     - 32
     - clk_host
     - host data, byte lane 0 (bits 7:0) first
   * - s_axis_tkeep
     - in
     - 4
     - clk_host
     - byte enables
   * - s_axis_tlast
     - in
     - 1
     - clk_host
     - last beat of a host record
   * - s_axis_tvalid
     - in
     - 1
     - clk_host
     - beat valid
   * - s_axis_tready
     - out
     - 1
     - clk_host
     - beat accepted
   * - clk_buf
     - in
     - 1
     -
     - buffer manager clock, 100 MHz
   * - rst_buf_n
     - in
     - 1
     - async
     - buffer reset, active low
   * - m_axis_tdata
     - out
     - 32
     - clk_buf
     - encoded stream, bit 31 first
   * - m_axis_tlast
     - out
     - 1
     - clk_buf
     - last word that a block completes
   * - m_axis_tuser
     - out
     - 1
     - clk_buf
     - abort word (record aborted)
   * - m_axis_tvalid
     - out
     - 1
     - clk_buf
     - word valid
   * - m_axis_tready
     - in
     - 1
     - clk_buf
     - word taken
   * - buf_stop_req
     - in
     - 1
     - clk_buf
     - request to stop clk_buf
   * - buf_stop_ack
     - out
     - 1
     - clk_buf
     - stop granted
   * - s_axil_awaddr
     - in
     - 8
     - clk_ctl
     - write address (byte address)
   * - s_axil_awvalid, s_axil_awready
     - in, out
     - 1
     - clk_ctl
     - write address handshake
   * - s_axil_wdata
     - in
     - 32
     - clk_ctl
     - write data
   * - s_axil_wstrb
     - in
     - 4
     - clk_ctl
     - write strobes (ignored, every write is a full word)
   * - s_axil_wvalid, s_axil_wready
     - in, out
     - 1
     - clk_ctl
     - write data handshake
   * - s_axil_bresp
     - out
     - 2
     - clk_ctl
     - write response
   * - s_axil_bvalid, s_axil_bready
     - out, in
     - 1
     - clk_ctl
     - write response handshake
   * - s_axil_araddr
     - in
     - 8
     - clk_ctl
     - read address
   * - s_axil_arvalid, s_axil_arready
     - in, out
     - 1
     - clk_ctl
     - read address handshake
   * - s_axil_rdata
     - out
     - 32
     - clk_ctl
     - read data
   * - s_axil_rresp
     - out
     - 2
     - clk_ctl
     - read response
   * - s_axil_rvalid, s_axil_rready
     - out, in
     - 1
     - clk_ctl
     - read data handshake
   * - irq_stop
     - out
     - 1
     - clk_ctl
     - stop interrupt, level
   * - irq_error
     - out
     - 1
     - clk_ctl
     - error interrupt, level
   * - ctl_phase
     - out
     - 1
     - clk_core
     - phase of clk_ctl
   * - test_mode
     - in
     - 1
     - static
     - test mode
   * - scan_en
     - in
     - 1
     - shift clocks
     - scan shift enable
   * - scan_in
     - in
     - 20
     - shift clocks
     - scan chain inputs
   * - scan_out
     - out
     - 20
     - shift clocks
     - scan chain outputs

test_mode and scan_en are held low in functional operation. In the RTL scan_out is driven low, and the
chains are stitched after synthesis. Chains 0 to 15 are clocked by clk_core (and clk_ctl, which test mode
replaces with clk_core), chains 16 to 18 by clk_host and chain 19 by clk_buf.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - clk_core
     - 7.2727 ns
     - port
   * - clk_ctl
     - 14.5454 ns
     - clk_core divided by two on the block
   * - clk_host
     - 8.0 ns
     - port, asynchronous
   * - clk_buf
     - 10.0 ns
     - port, asynchronous

clk_ctl rises on a rising edge of clk_core. ctl_phase is a clk_core register output that is high in the
clk_core cycle that ends with a rising edge of clk_ctl and low in the other. Only rst_power_n holds the
divider: while it is asserted clk_ctl stays low and ctl_phase is low, and after its release clk_ctl toggles
on every rising edge of clk_core. The divider runs through a core reset, so the phase of clk_ctl changes only
at power-up. The interconnect that divides clk_core for itself aligns to ctl_phase, and no other fact about
the first clk_ctl edge after power-up is guaranteed.

Host stream
-----------

A beat is accepted on a rising edge of clk_host where s_axis_tvalid and s_axis_tready are both high. Its
bytes enter the record in lane order, lane 0 first. A record is the sequence of bytes from the beat after a
TLAST beat through the next TLAST beat. Every beat without TLAST must have s_axis_tkeep equal to 4'b1111,
and a TLAST beat must have 4'b0001, 4'b0011, 4'b0111 or 4'b1111. Any other TKEEP value is a protocol error.
The beat is then taken with all four bytes, and the error is counted in IRQ_STATUS.KEEP_ERROR when the core
reaches that word, so a record that contains the error is still compressed and emitted in order.

s_axis_tready is low while any of these holds:

- the input FIFO (256 words) is full;
- CTRL.ENABLE, applied at a record boundary, is low;
- rst_host_n is asserted, or the host side has not yet been reopened after a host reset;
- the data path is being realigned after a core reset (STATUS.REALIGN).

The one exception is the discard after a core reset, described next, during which s_axis_tready is high
whatever CTRL.ENABLE is.

CTRL.ENABLE is synchronized into clk_host and takes effect only between records, so a record that has
started is always taken to its end. A core reset clears CTRL.ENABLE, so software enables the block again
after it. After a core reset, while a host record is open (an accepted beat
without TLAST, not followed by its TLAST beat and not cut by rst_host_n), s_axis_tready is high and every
beat up to and including the TLAST beat is accepted and discarded, because the host is still inside a
record that the core no longer holds. A core reset between records discards nothing.

Encoded stream
--------------

The output is one bit stream cut into 32-bit words. The first bit of a word is m_axis_tdata bit 31. A
block is the encoded form of one check block of a record: the first 512 bytes of a record form its first
block, the next 512 its second, and the last block ends with the record and may be shorter. A record of
1 to 512 bytes is one block.

Each block consists of, in order:

1. a control symbol, if one is due: Reset 1 or Reset 2 on the first block after a history reset, else
   Scheme 1 or Scheme 2 when the chosen scheme differs from the scheme in force;
2. the block's bytes in the chosen scheme;
3. at a record end, the End of Record control symbol followed by 0 bits up to the next 32-bit boundary.

m_axis_tlast is set on the last word that a block completes, that is, the word that holds the block's last
bit when the block ends exactly on a word boundary, and otherwise the word before it. The bits of an
unfinished word are carried into the next block's first word. Every block completes at least one word
(a 512-byte block is at least 46 bits long, and a record end completes its word), so every block carries
exactly one TLAST.

An aborted record ends with one abort word: m_axis_tdata is 0, m_axis_tlast and m_axis_tuser are both 1.
Bits of the aborted record still waiting to complete a word are discarded. Blocks of the aborted record
that were emitted before the abort stay in the stream; the buffer manager discards the whole record on
TUSER. m_axis_tuser is 0 on every other word.

ECMA-321 symbols used
---------------------

The format facts below are those of ECMA-321 (Streaming Lossless Data Compression algorithm), clauses on
Scheme 1, Scheme 2 and Control Symbols. Field values are written most significant bit first, in the order
they are sent.

.. list-table::
   :header-rows: 1

   * - symbol
     - bits
     - code
   * - Scheme 1 literal
     - 9
     - 0, then the byte
   * - Scheme 1 copy pointer
     - 13 to 23
     - 1, match count field, 10-bit displacement
   * - Scheme 2 byte other than 0xFF
     - 8
     - the byte
   * - Scheme 2 byte 0xFF
     - 9
     - 1111 1111, then 0
   * - control symbol
     - 13
     - 1 1111 1111, then a 4-bit code

.. list-table::
   :header-rows: 1

   * - match count
     - field
   * - 2 to 3
     - 0, then count - 2 in 1 bit
   * - 4 to 7
     - 10, then count - 4 in 2 bits
   * - 8 to 15
     - 110, then count - 8 in 3 bits
   * - 16 to 31
     - 1110, then count - 16 in 4 bits
   * - 32 to 271
     - 1111, then count - 32 in 8 bits

.. list-table::
   :header-rows: 1

   * - control symbol
     - code
   * - Flush
     - 0000
   * - Scheme 1
     - 0001
   * - Scheme 2
     - 0010
   * - File Mark
     - 0011
   * - End of Record
     - 0100
   * - Reset 1
     - 0101
   * - Reset 2
     - 0110
   * - End Marker
     - 1111

The block emits only Scheme 1, Scheme 2, End of Record, Reset 1 and Reset 2.

Compression rules
-----------------

The history holds every byte since the last history reset. Its position counts bytes from 0 at the history
reset, and a displacement addresses the decoder's 1,024-byte history by that position modulo 1,024. The
window is the latest WINDOW_DEPTH bytes of the history (320 in this design). A candidate for the byte at
position p is a distance d with 1 <= d <= WINDOW_DEPTH and d <= p whose byte at p - d equals the byte at p.

Scheme 1 takes the bytes of a block one at a time and keeps a pending string of length L (0 to 271) with a
set S of distances at which the whole string matches:

1. If L is at least 1 and some d in S is a candidate for the new byte, the byte extends the string: L
   grows by one and S keeps only those d.
2. Otherwise the pending string, if any, is emitted, and the new byte starts a string with L = 1 and S =
   all candidates of the new byte (possibly none).
3. After the byte, if L is 271, or the byte is the last of its block or of its record, the pending string
   is emitted and L becomes 0.

A string of length 1 is emitted as a literal. A longer string is emitted as a copy pointer with match count
L and the displacement (q - d) modulo 1,024, where q is the position of the string's first byte and d is
the smallest distance left in S (the nearest earlier copy). Scheme 2 emits every byte as given above. Both
schemes advance the history with every byte. A match never crosses a block or record end, but the window
keeps the earlier records' bytes, so a copy can point into an earlier record.

The history is reset after a core reset and after every host reset. The first record after a history reset
then starts at position 0 with an empty window.

Expansion guard
---------------

For each block, b1 and b2 are the numbers of bits of its bytes in Scheme 1 and in Scheme 2, control symbols
not counted. On the first block after a history reset, Scheme 1 is chosen if b1 < b2, else Scheme 2, and
the block starts with Reset 1 or Reset 2 accordingly. On any other block, with F the scheme in force, the
cost of each scheme is its size plus 13 if it is not F; Scheme 1 is chosen if its cost is smaller, else
Scheme 2 (so a tie goes to Scheme 2), and a Scheme 1 or Scheme 2 symbol is emitted if the chosen scheme is
not F. The chosen scheme is then in force.

A record is forced when CTRL.FORCE_SCHEME2 applies to it (see Registers for which records it applies to).
Every block of a forced record is committed in Scheme 2 whatever b1 and b2 are: the first block after a
history reset starts with Reset 2, a block with Scheme 1 in force starts with the Scheme 2 symbol, and any
other block has no control symbol. Both schemes still encode every byte and the history advances as for any
other record, so a forced record changes the bytes of no later record, only the scheme in force after it.
A record is forced or not as a whole, never block by block.

Buffer stop handshake
---------------------

buf_stop_req and buf_stop_ack are levels on clk_buf. buf_stop_ack rises on the first rising edge of clk_buf
at which buf_stop_req is high, rst_buf_n is released, m_axis_tvalid is low, and no block is partly
transferred (the last word transferred carried TLAST, or nothing has been transferred since power-up). An
abort word still owed after a core reset is sent first. buf_stop_ack can still rise on clk_buf edge 3 of a
core reset; the abort word that the reset leaves owed then follows the stop. While buf_stop_ack is high,
m_axis_tvalid stays low. A block whose first word is already presented, or that is partly transferred, is
completed through its TLAST word first.
The buffer manager may stop clk_buf once it sees buf_stop_ack high. After clk_buf runs again, it lowers
buf_stop_req; buf_stop_ack falls on the first edge at which buf_stop_req is low, and words flow again from
the next edge on. Nothing is lost or repeated across a stop. While clk_buf is stopped the core fills the
output FIFO to within five words of full and then stalls, and the input FIFO then fills and s_axis_tready
falls.

rst_buf_n counts from the third clk_buf edge after it asserts, so buf_stop_ack can still rise on the first
two. A released rst_buf_n counts from the third clk_buf edge after its release, whether rst_buf_n was
asserted alone or together with rst_core_n, so buf_stop_ack can rise again on that edge at the earliest,
after an abort word that a core reset left owed.

Registers
---------

Registers are 32 bits at byte addresses, on clk_ctl. awaddr and araddr bits 1:0 are ignored, and the
port has no AWPROT or ARPROT. Unlisted addresses read 0 and ignore writes. Every response is OKAY except the SLVERR that answers an access cut by
a core reset (see Resets).

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - CTRL
     - RW
     - 0
     - 0 ENABLE, 1 FORCE_SCHEME2
   * - 0x04
     - STATUS
     - RO
     - 0x10
     - 0 STOPPED, 1 REALIGN, 2 DROP, 3 SCHEME (the scheme of the last block committed, 0 for Scheme 1, so 1
       once a forced block is committed, 0 after a core reset; a host reset leaves it), 4 HISTORY_RESET (next
       record starts with a Reset symbol)
   * - 0x08
     - IRQ_STATUS
     - RW1C
     - 0
     - 0 STOP, 1 KEEP_ERROR, 2 ABORT
   * - 0x0C
     - IRQ_ENABLE
     - RW
     - 0
     - 0 STOP, 1 KEEP_ERROR, 2 ABORT
   * - 0x10
     - IN_BYTES
     - RW0
     - 0
     - record bytes taken by the core, wraps
   * - 0x14
     - OUT_WORDS
     - RW0
     - 0
     - words written into the output FIFO, abort words included, wraps. The abort word that the east side
       sends after a core reset is counted in neither OUT_WORDS, ABORTS nor IRQ_STATUS.ABORT.
   * - 0x18
     - BLOCKS
     - RW0
     - 0
     - blocks committed, wraps
   * - 0x1C
     - EXPANDED
     - RW0
     - 0
     - blocks committed in Scheme 2, forced blocks included, wraps
   * - 0x20
     - ABORTS
     - RW0
     - 0
     - records aborted, wraps

CTRL.FORCE_SCHEME2 makes every block of a record a Scheme 2 block (see Expansion guard). It applies per
record and is taken by the core when it takes the record's first byte from the input FIFO. That moment is
not visible at any port, so the records that a change of the bit reaches are defined by port events, counted
from the clk_ctl edge at which the write to CTRL is accepted (AWVALID, WVALID, AWREADY and WREADY high):

- a record whose first beat is accepted on s_axis after that edge follows the new value;
- a record whose first output word was transferred on m_axis before that edge follows the old value;
- a record between the two follows one of them, chosen by the block, and every one of its blocks follows
  the same value.

Note that the records in between can be many: while clk_buf is stopped the input FIFO can hold every record
accepted before the write. Software that needs a given record forced sets the bit before the record's first
beat is sent. The bit is cleared by a core reset, with ENABLE. A host reset and a buffer reset leave it
unchanged, so the first record after a link drop starts with Reset 2 when the bit is set.

RW0 registers are counts that any write clears to 0, whatever its data. STATUS.REALIGN is high from a core
reset until both FIFOs have been realigned, which needs clk_host and clk_buf edges, so it stays high while
either clock is stopped. STATUS.DROP is high from a host reset until the core has ended the dropped record
and reopened the host side. STATUS.STOPPED is buf_stop_ack as seen through a
synchronizer in clk_ctl. IRQ_STATUS.STOP is set when STOPPED rises, KEEP_ERROR when the core reaches a word
with a TKEEP error, and ABORT when a record is aborted. A core reset leaves STATUS.STOPPED, so an
acknowledge held across it sets no IRQ_STATUS.STOP. irq_stop is IRQ_STATUS.STOP AND IRQ_ENABLE.STOP.
irq_error is high when KEEP_ERROR or ABORT is set together with its enable bit.

Where requests meet:

- A write of 1 to an IRQ_STATUS bit in the same clk_ctl cycle as a new event for that bit leaves the bit
  set.
- A write that clears a counter loses no event and counts none twice: an event in the clk_core cycle in
  which the clear takes effect, or later, is counted after the clear.
- A read and a write accepted in the same cycle on one address return the value from before the write.
- A write that changes CTRL.FORCE_SCHEME2 while records are in flight reaches them by the record rule
  above: later records follow the new value, earlier ones the old, and no record is mixed.
- The slave accepts a write only when AWVALID and WVALID are both high, and takes AW and W in the same
  cycle. It holds one write and one read outstanding at most; AWREADY and WREADY stay low while BVALID is
  high, and ARREADY stays low while RVALID is high. The order between a read and a write is free otherwise.

Resets
------

Each of rst_core_n, rst_host_n and rst_buf_n asserts asynchronously and is released through its own
two-stage synchronizer. While scan_en is high every internal reset is held released. In test mode each
reset port drives its domain directly.

rst_power_n is the power-up reset. It must be asserted at power-up, with or without the domain resets, and
may also be asserted whenever the chip resets the interconnect and the buffer manager with the block. While
it is asserted the block is held as at power-up, and each domain leaves it through its own synchronizer.
Only rst_power_n clears the AXI4-Lite outstanding flags, the clk_ctl divider, and the east side's port
registers, block and record state and buf_stop_ack. The three domain resets asserted together without
rst_power_n act as each does alone.

The block takes rst_core_n into the clk_ctl, clk_host and clk_buf sides through a further synchronizer
each, so every output on those clocks changes only on their rising edges. Counting the first edge of the
clock after rst_core_n asserts as edge 1, the core reset takes effect on that side at edge 3, and until then
the port works as before the reset. A reset port that falls shortly before an edge therefore acts from a
later edge, never at that one.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - rst_core_n
     - The core, the ctl registers and both FIFOs' pointers are reset, and every word and byte in flight in
       the input FIFO, the core and the output FIFO is lost. s_axis_tready falls on clk_host edge 3 and
       stays low until the FIFOs are realigned (STATUS.REALIGN). The host side then discards beats up to
       the end of a record that the host is inside, counted from the beats accepted through edge 3, so a
       core reset between records discards nothing. Records held wholly inside the block vanish without an
       abort word, and the counters and IRQ_STATUS are cleared with the other registers. On clk_ctl edge 3
       AWREADY, WREADY, ARREADY, BVALID and RVALID fall and the registers are cleared, while clk_ctl and
       ctl_phase run on. The port accepts accesses again at most 16 clk_core cycles after rst_core_n is
       released, even with clk_host or clk_buf stopped. An access accepted through edge 3 whose response was
       not transferred through edge 3 is answered after the reset with SLVERR (read data 0). A read accepted
       after rst_core_n asserts returns the value that it finds, which can already be the reset value. The
       flags that remember an outstanding access are cleared only by rst_power_n. The east side presents and
       transfers the words that it loads before clk_buf edge 3 as usual, completes the word presented then,
       and, if a record was open on the output, sends one abort word. The next record starts with a history
       reset.
   * - rst_host_n
     - Link drop. Records whose TLAST beat was committed are still emitted. A record that was open on the host
       side is aborted: the core ends it with an abort word and counts it in ABORTS and IRQ_STATUS.ABORT,
       even if none of its words was committed. A record that the host side is discarding after a core reset
       is not aborted again by a drop. The next record starts with a history reset. s_axis_tready stays low
       until the core has finished the abort and reopened the host side.
   * - rst_buf_n
     - m_axis_tvalid and buf_stop_ack fall on the third clk_buf edge after rst_buf_n asserts, the edge at
       which the output register sees the synchronized reset close the read pointer's advance, whether or
       not rst_core_n is asserted too. A transfer on the first three edges counts as usual. A pulse that no
       clk_buf edge samples has no effect. The read pointers and the block and record state survive, and the
       stream resumes with the first word that was not transferred, so no word is lost or repeated. A word
       that the output FIFO still holds is read from it again, and one that it no longer holds (the word that
       a core reset left presented, or an abort word) is presented again from the output register. An abort
       word owed by a core reset is sent after the release.
   * - rst_power_n
     - Power-up. Every effect above, and the AXI4-Lite outstanding flags, the clk_ctl divider, the east port
       registers and buf_stop_ack are cleared at once. No response is owed after it.

A record whose TLAST beat was accepted fewer than three clk_host edges before rst_host_n asserted, or before
clk_host stopped, is treated as partial and aborted. Counting the accepting edge as edge 0, the beat is
committed at edge 3.

Crossing timing
---------------

These stages are fixed and the testbench may rely on them.

Input FIFO: a beat accepted at clk_host edge H0 is written into the SRAM at H1 and committed (its write
pointer register changes) at H3. The core side samples the pointer through two clk_core flops at the first
two clk_core edges after H3 (C1, C2), reads the SRAM at C3, and loads the read register at C4 if the
unpacker is waiting for the word.

Output FIFO: a word written at clk_core edge W changes the write pointer at W. The read side samples the
pointer through two clk_buf flops at the first two clk_buf edges after W (B1, B2), reads the SRAM at B3 and
loads the output register, which drives m_axis_tdata and raises m_axis_tvalid, at B4 if the output register
was empty.

Latency and throughput
----------------------

Block latency is counted in clk_core cycles. Cycle 0 is the cycle after the edge that loads the word holding
a block's last byte into the input FIFO's read register. The latency is the number of the cycle at whose end
the first word of the block's chosen form is written into the output FIFO. Without contention (an empty
output FIFO and no stall) it is at most 11 cycles.

The core takes one byte per clk_core cycle across block and record ends for every record of 16 bytes or
more, whatever the data and whether the records are forced or not, short records behind full blocks
included. It stalls only while the output FIFO or a buffer ring is full, for the record-end
symbols of records shorter than 16 bytes, or while a drop is handled.
