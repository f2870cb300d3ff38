Peahen-CMP specification
========================

Peahen-CMP is the SLDC compression and expansion-guard engine on the write path of a tape drive
controller. It takes host records as a 32-bit AXI4-Stream on clk_host, compresses one byte per clk_core
cycle at 137.5 MHz with two encoders in parallel, keeps for each 512-byte check block the smaller of the
two encoded forms, and sends the concatenated blocks to the buffer manager as a 32-bit AXI4-Stream on
clk_buf. Registers are reached over AXI4-Lite on clk_ctl, which the block divides from clk_core. The
encoded format is that of ECMA-321 (Streaming Lossless Data Compression algorithm). What is seen at the
ports and registers is stated in the Peahen-CMP interface specification, and this document does not
repeat it.

The block is one flat level, ``peahen_cmp``, in IHP SG13G2 with the kit's standard cells and six of its
SRAMs. At a window depth of 256 it is planned at about 31,000 cells. It has two modes, ``func`` and
``shift``.

Data path
---------

Bytes flow from west to east through the units below. Every unit except the FIFOs' far sides and the
registers runs on clk_core.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - function
   * - input FIFO
     - ``in_fifo``
     - clk_host, clk_core
     - AXI4-Stream slave, 2P 256x32 SRAM, record-end side array, drop handling
   * - unpacker
     - ``unpacker``
     - clk_core
     - one byte per cycle, marks each record end and every 512th byte of a record
   * - match window
     - ``match_window``
     - clk_core
     - WINDOW_DEPTH history bytes in flops, compare, match state, priority encoder
   * - Scheme 1 encoder
     - ``scheme1_encoder``
     - clk_core
     - literals and copy pointers, block size
   * - Scheme 2 encoder
     - ``scheme2_encoder``
     - clk_core
     - passthrough with 0xFF escapes, block size
   * - bit packers
     - ``bit_packer`` (two)
     - clk_core
     - codewords into 32-bit words, writes its scheme's ring
   * - block buffers
     - ``block_buffer`` (two)
     - clk_core
     - two 1P 256x32 SRAMs per scheme used as one 512-word ring, write and replay ports
   * - expansion guard
     - ``expansion_guard``
     - clk_core
     - decision per block, scheme-switch and record-end symbols, replay control
   * - bit aligner
     - ``bit_aligner``
     - clk_core
     - concatenates replayed blocks without padding, TLAST per block
   * - output FIFO
     - ``out_fifo``
     - clk_core, clk_buf
     - 2P 256x32 SRAM, TLAST side array, AXI4-Stream master, stop handshake
   * - registers
     - ``ctl_regs``
     - clk_ctl
     - AXI4-Lite slave, enable, status, counts, interrupts
   * - clocks and resets
     - ``clk_div2``, ``rst_sync``, ``sync_bit``, ``clk_gate``
     - all
     - divider with test mux, reset and bit synchronizers, clock gate
   * - SRAM wrappers
     - ``sram_2p_256x32``, ``sram_1p_256x32``
     -
     - kit macros with BIST inputs held off and A_DLY and B_DLY tied to 1

SRAMs, clock gates and synchronizers are used only through their wrappers.

Match window
~~~~~~~~~~~~

The window holds the latest WINDOW_DEPTH bytes of the history (256 planned, 192 to 320 accepted, a
multiple of 32). It shifts only when a byte is taken, under one clock gate per slice of 32 entries. Every
entry is compared with the incoming byte, and the compare stage registers one equal bit per entry.

The match stage closes the one loop that must finish in a cycle. Each entry's state is its left
neighbour's state AND its compare bit, and the continuation is the OR over all entries. When the
continuation is zero the match ends and every entry restarts from its compare bit alone. A match also ends
at length 271, at every block end and at a record end, and never reaches an invalid entry. The loop is
estimated at about 4.6 ns at the slow corner and the fan-out of each byte to the whole window at about
2.8 ns, against the 7.27 ns period.

At a match end the saved state vector enters a priority encoder of two pipeline stages that selects the
nearest entry. Its second stage forms the 10-bit displacement field, which addresses the decoder's
1,024-byte history. The history position counts modulo 1,024 from the last history reset.

The history bytes have no reset. A valid bit per entry qualifies them, so the core reset reaches about 300
flops in the window instead of about 2,300.

Encoders and expansion guard
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both encoders see every byte, and the history advances under both schemes. Codeword lengths are known at
the match stage, so both block sizes are final in cycle 5 of the latency table below, a cycle before the
displacement is.

The guard holds the scheme in force. At a block end it adds the 13-bit switch symbol to the size of the
scheme that is not in force, commits the smaller total (Scheme 2 on a tie) and makes it the scheme in
force. The first block after a history reset starts with Reset 1 or Reset 2, so there the plain sizes are
compared. The encoders are already working on the next block when the decision is taken, so it is applied
to their size counters a few cycles late as a constant. A record end closes the block early, and the guard
appends End of Record and the pad to the next word boundary. The control symbols are inserted by the
aligner and are not stored.

The largest block is 512 bytes at 9 bits (a literal or an escaped 0xFF), which is 4,608 bits or 144
words. A 512-word ring therefore holds three worst-case blocks, 432 words, with 80 words to spare.

Replay
~~~~~~

Each scheme's two 1P SRAMs form one ring of 512 words in which blocks lie back to back, each starting on a
word boundary at a recorded start address. The guard reads the chosen block from its first word into the
bit aligner, which keeps the bits left over from the previous block and emits full 32-bit words. TLAST
marks the last word that a block completes. Its remaining bits start the next block's first word, and a
record end always completes its word.

Every word of a block, its last one or two words included, is written into the ring. The packer's hold
registers serve the aligner only for a word whose SRAM write has not finished when the replay reaches its
address. In the latency case of the table below, the last words of a short block are still being written
when the replay reaches them and come from the hold registers. A block whose replay starts later, behind
a full output FIFO, is read wholly from the ring, although the packer has moved on to later blocks.

The replay reads at most three cycles in four, which is 24 bits a cycle. The packer produces at most 9
bits a cycle, so the replay drains a ring about 2.7 times faster than it fills, and the core stalls only
when a ring is full.

History across records
~~~~~~~~~~~~~~~~~~~~~~

History persists from record to record. It is cleared after a core reset and after every host reset, and
the next record then starts with a Reset symbol, so every record that the block emits can be decoded from
the stream as delivered.

Latency and throughput
----------------------

The input side delivers up to 500 MB/s (four bytes at 125 MHz) and the output side takes 400 MB/s (four
bytes at 100 MHz). The core takes 137.5 MB/s, and its output is at most 9/8 of that plus the symbols,
about 155 MB/s. Neither crossing limits the core.

The core takes a byte every cycle across block and record ends, at any compressibility, for every record
of 16 bytes or more. It stalls only while the output FIFO or a buffer ring is full, for the record-end
symbols of records under 16 bytes, or while a drop is handled.

Latency is counted from the cycle in which the word that holds a block's last byte is in the input FIFO's
read register (cycle 0). A full block ends in byte lane 3, which is the worst case. The unpacker's lane
mux feeds the compare stage directly with no byte register, and the aligner's output is the output FIFO's
write data.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - word in the input FIFO read register, lane 0 presented
   * - 3
     - lane 3, the block's last byte, presented to the compare
   * - 4
     - compare register
   * - 5
     - match stage, both block sizes final, priority encoder stage 1
   * - 6
     - guard decision, chosen block's first word addressed, displacement field formed
   * - 7
     - SRAM read data registered beside the macro, last codeword in the packer
   * - 8
     - first word written into the output FIFO when it comes from the SRAM
   * - 9
     - first word written into the output FIFO when it comes from the packer's hold registers

The worst case is 9 cycles against the limit of 11, which leaves two cycles. Any register added on this
path must be paid for from them. The testbench measures every uncontended block.

Forced Scheme 2
---------------

CTRL.FORCE_SCHEME2 makes the guard commit every block of a record in Scheme 2, for drives that write
SLDC with compression turned off. The bit is the clk_ctl register ``ctrl_force_scheme2`` in
``ctl_regs``, read and written at CTRL bit 1 and reset to 0 by the clk_ctl reset with ENABLE. It applies to
whole records. Which records a write reaches is stated in port events in the interface specification.

Sampling
~~~~~~~~

The unpacker samples the bit when the core takes a record's first byte from the input FIFO, that is, the
first byte presented while ``record_start`` is set. That byte carries the bit itself, and the unpacker
keeps it in ``record_force`` for the rest of the record. The record's last byte and an abort set
``record_start`` again, so the next record takes a new sample. From the unpacker the sample travels with
the byte flags through the Scheme 2 encoder to the block decision. The cycles below are those of the
latency table.

.. list-table::
   :header-rows: 1

   * - cycle
     - signal or register
     - content
   * - 3
     - ``byte_force`` (unpacker, no register)
     - FORCE_SCHEME2 at the record's first byte, ``record_force`` at every other byte
   * - 4
     - ``stage_force`` (Scheme 2 encoder)
     - beside ``stage_block_end`` and ``stage_record_end``
   * - 5
     - ``s2_size_force`` (Scheme 2 encoder)
     - loaded at each block end with ``s2_size``, read by the guard as ``size_force`` with
       ``size_valid``, ``size_first`` and ``size_record_end``

Every byte of a record carries the same value, and each block's decision reads the value of the byte that
ends the block. All blocks of a record therefore follow the sample taken at its first byte, and a record
is never mixed. A write to CTRL while a record is in the core takes effect at the next record whose first
byte is taken after it. A host reset leaves the bit as it is, and the record after a link drop takes a
new sample at its first byte.

Forced decision
~~~~~~~~~~~~~~~

In a forced block the decision's ``choose_s2`` is driven high by one OR gate, whatever the two sizes. The
symbol logic is unchanged and follows the scheme in force:

- the first block after a history reset (``size_first``) starts with Reset 2;
- a block with Scheme 1 in force starts with the Scheme 2 symbol;
- any other block has no symbol.

Both encoders, both packers and both rings keep working on every byte, and the history advances under both
schemes. A forced record therefore changes no later record's bytes, only the scheme in force after it.
A forced block is a block committed in Scheme 2, so it is counted by EXPANDED, and STATUS.SCHEME reads 1
once one has been committed. The flag reaches the guard in cycle 5 with the block sizes and no register is
added, so the latency stays at 9 cycles.

Register path
~~~~~~~~~~~~~

``ctrl_force_scheme2`` drives the unpacker's first-byte select, and its paths end at ``stage_force`` and
``record_force``. They are ordinary clk_ctl to clk_core paths, like the counter clears. clk_ctl is divided
from clk_core, so its launching edge is a clk_core edge and the paths are timed in one clk_core period.
The route from the register file to the unpacker is estimated at about 1.5 mm. There is no timing
exception on these paths.

Entry queue
~~~~~~~~~~~

The guard replays one decided block at a time from its current entry and queues the blocks decided
meanwhile in an entry queue of QUEUE_DEPTH places. core_hold rises when the current entry and the queued
ones reach ENTRY_LIMIT. Up to four entries are already on their way when it rises, so the queue holds at
most ENTRY_LIMIT + 3 entries, and ENTRY_LIMIT is QUEUE_DEPTH - 3. A forced full block has a form of 128 to
145 words at any compressibility. Release 1.2 (QUEUE_DEPTH 8, ENTRY_LIMIT 5) holds the core behind such a
block when short records follow it. Unforced, this needs an incompressible block. The depth below keeps
every record of 16 bytes or more from waiting.

The replay reads at most three cycles in four, so W ring words take ceil(4W/3) - 1 cycles. The symbol
chunk is issued with the first read. The fixed overhead was measured in a directed
simulation of the RTL that is not kept in the repository, and the bound that it gives is checked by the
short_records run. It is one cycle for an End of Record chunk that does not fit the last word, and
one idle cycle before the next entry is loaded, since an entry is loaded only into an idle replay. The
replay time R below runs from the block's decision to the load of the next entry.

.. list-table::
   :header-rows: 1

   * - block
     - ring words
     - R (cycles)
   * - 512 bytes of 0xFF behind Reset 2 at a record end (13 + 4,608 + 13 bits, 145 words)
     - 144
     - 191 + 1 + 1 = 193
   * - the same block with the record going on
     - 144
     - 191 + 1 = 192
   * - 512 random bytes at a record end, in Scheme 2 with a few escapes
     - 129
     - 171 + 1 = 172
   * - 16-byte record of 0xFF, forced
     - 5
     - 6 + 1 = 7
   * - any 16-byte record (at most 16 x 9 + 13 + 13 = 170 bits)
     - 5
     - at most 6 + 1 + 1 + 1 = 9, with an End of Record chunk and a pad chunk

Blocks are decided in input order at one byte a cycle, so the time between two decisions is the later
block's length in bytes. With every record of 16 bytes or more, two decisions come closer than 16 cycles
only where a record longer than 512 bytes ends with a block of fewer than 16 bytes after a full block.
Such pairs are at least 512 cycles apart. A block of n bytes, with n from 16 to 512, replays in fewer
than n cycles, so records longer than 16 bytes join the queue more slowly than 16-byte records and leave
it faster. The worst case is a record of 513 bytes followed by 16-byte records, with decisions at t,
t + 1, t + 17, t + 33 and so on. A full block is decided at least 512 cycles after the decision before it.
The replay is idle after a reset. If it is idle at one full block's decision, the blocks decided before the
next one need at most 193 + 32 x 9 = 481 cycles of replay, so it is idle again at the next full block's
decision. While a block replays for R cycles, at most 1 + floor((R - 1) / 16) entries
join the queue. For R = 193 that is 13, and the current entry and the queue reach at most 14.

No record of 16 bytes or more waits if ENTRY_LIMIT is at least 15, which needs QUEUE_DEPTH 18, so
QUEUE_DEPTH is 18 and ENTRY_LIMIT 15. The head and tail pointers are 5 bits wide and wrap from 17 to 0.
core_hold would rise behind a 16-byte stream only for a replay of 209 cycles or more, which leaves 16 cycles
beyond the longest form. After the long replay each further 16-byte record adds at most 9 cycles of replay
in 16, so the queue drains. During the longest replay each ring holds the long block's form, at most 13
forms of 5 words and the block being encoded, about 215 words against RING_LIMIT 500, so the rings do not
hold the core in this case. A depth of 32 would keep the pointers plain counters, but its 14 further
entries would add 532 flops, more than the scan chains have room for in the released layout.

A queued entry holds 38 bits. The block's ring words and stream words are not stored, because both are
rebuilt when the entry is loaded. The current entry keeps the full fields, with both counts. The entry at
the queue's head is held once more in a register of its own, head_entry, which equals the slot that the
head pointer names in every cycle: each cycle it takes the slot that the head moves to, or the entry that
is written to that slot in the same cycle. The load then reads no 18-way select, whose path from the head
pointer through the select and the rebuild into the current entry was the layout's worst setup path
without it (run 024).

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - content
   * - ``abort_entry``
     - 1
     - the entry ends an aborted record
   * - ``symbol``
     - 1
     - a switch or Reset symbol comes before the block's data
   * - ``scheme``
     - 1
     - committed scheme, 1 for Scheme 2
   * - ``reset_symbol``
     - 1
     - the symbol is Reset 1 or Reset 2
   * - ``s1_end``, ``s2_end``
     - 10 each
     - ring pointer after the block, in each ring
   * - ``last_bits``
     - 5
     - bits in the block's last ring word, 0 for a full word
   * - ``lead``
     - 5
     - bit position at which the block's data starts in an output word
   * - ``word_delta``
     - 3
     - stream words less ring words, in two's complement
   * - ``record_end``
     - 1
     - the block ends its record

An entry is loaded only into an idle replay, after the entry before it has finished and set
``s1_release`` and ``s2_release`` to its two ends. Each decision sets the next-start pointers to the
block's two ends, and an abort entry's ends are the next-start pointers as they stand. At the load, the
release pointer of a queued block's ring is therefore the start that the block was given at its decision,
and the block's ring words are its end less that pointer. A block takes at most 144 ring words, fewer
than 512, so the low nine bits of the end and of the pointer are enough.

The stream words are the block's whole words plus 0 to 3 tail words, which carry its last bits behind the
lead and, at a record end, End of Record and the pad. The ring words are the whole words plus one for a
partial last word. ``word_delta`` is therefore -1 to 3. At the load the guard subtracts each ring's release
pointer from that ring's end, selects the committed ring and adds the sign-extended ``word_delta``. The two
results go into ``ring_words_left`` and the stream words of the current entry, so the replay that follows
is the same as with both counts stored.

An abort entry ends where it starts, so it rebuilds zero ring words and a stream-word count equal to its
``word_delta``, where a stored entry held counts from the sizes of the last decided block. The abort phase
reads neither count except as the word count of the abort chunk, and the aligner reads a word count only
from a block's first chunk. An abort chunk is never a first chunk, so the output does not change. A block
that is loaded in the cycle of its decision, with the queue empty (``take_incoming``), takes both counts
from the decision as before.

A lockstep simulation compared the guard with stored counts and the guard with rebuilt counts, each
followed by the aligner, under random decisions, aborts, record ends, core resets and output stalls, for
four seeds of one million cycles with the queue at up to 16 entries. Every aligner output and every guard
output agreed in every cycle, apart from the word count of the 2,936 abort chunks loaded from the queue.
The simulation is not kept in the repository.

The load path runs from the queue's read multiplexer through a 9-bit subtractor, the ring select and a
9-bit adder into ``current`` and ``ring_words_left``. In the synthesized netlist of the patched copy,
timed at the slow corner with ideal clocks and without wires, it arrives at 3.77 ns. The decision path
into the same registers (``take_incoming``) arrives at 3.96 ns, and at 4.16 ns in release 1.2's
synthesized netlist. These are estimates, since the ECO layout has not been timed.

Release 1.2's limit of 5 is reached when the fourth record is queued behind the long block. Behind an
incompressible 512-byte record the 16-byte records are decided at t + 16, 32, 48 and 64, core_hold rises
at t + 66 and falls after the next entry is loaded at t + 172, so the core waits 107 cycles. The testbench
run short_records measures the rate of short records behind full blocks (FIGURE
short_records_bytes_per_1000_cycles). The queue grows from 8 entries of 53 bits (424 flops) to 18 entries
of 38 bits (684 flops), which is 260 more flops with their write enables and read multiplexers. The wider
head, tail and count add 5 flops and the head entry 38. No other size in the guard changes.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup and hold uncertainty
     - registers
   * - clk_core
     - port
     - 7.2727 ns
     - 0.20 and 0.05 ns
     - window, encoders, guard, FIFO core sides
   * - clk_ctl
     - ``clk_div2``, clk_core divided by 2
     - 14.5454 ns
     - 0.40 and 0.05 ns
     - AXI4-Lite slave and registers
   * - clk_host
     - port
     - 8.0 ns
     - 0.25 and 0.05 ns
     - input FIFO write side
   * - clk_buf
     - port
     - 10.0 ns
     - 0.30 and 0.05 ns
     - output FIFO read side, stop handshake

clk_ctl is a generated clock defined on the cell that follows the divider register, and its paths to and
from clk_core are timed. The divider and the test mux are placed beside the clk_core pin and clocked from
the root of its tree. The clk_ctl tree is then balanced to the clk_core latency. As an ordinary clk_core
sink the divider would add about 1.1 ns to clk_ctl, 2.9 to 3.3 ns of insertion in all, and the paths
between the two clocks would miss hold by about 0.8 ns. At the root both clocks stay under the 2.7 ns
insertion limit and the paths between them need only ordinary hold repair. Skew is held to 0.5 ns on
clk_core and to 0.6 ns on clk_ctl, clk_host and clk_buf.

The clock nets above the leaf level (the root, the trunks and the branches that drive other clock
buffers) are routed with double spacing, 0.42 um on Metal2 to Metal5, so that no signal runs at minimum
spacing beside them. The leaf nets, which drive registers and SRAM clock pins over short spans, keep the
default rule, because they are many and short and their coupling is part of the ordinary extraction. The
rule is applied before global routing, after the tree is built without one, because timing repair after a
tree built with a non-default rule can stop with ODB-0445 in this flow.

The interconnect divides clk_core for itself and takes the phase of clk_ctl from ctl_phase. ctl_phase is
a clk_core register output that is high in the clk_core cycle that ends with a rising edge of clk_ctl.
While the core reset is asserted the divider is held and clk_ctl is low. If the interconnect's half-rate
clock were one clk_core cycle off, every AXI4-Lite path would have 7.2727 ns less its 6.5 ns budget and
0.40 ns of uncertainty, 0.37 ns, inside the block.

In test mode the mux replaces clk_ctl with clk_core. clk_host and clk_buf are asynchronous to the rest and
to each other. In ``shift`` every clock port runs at 25 MHz.

The SRAMs' clock-to-output at the slow corner is 5.1 to 5.4 ns. With the 0.20 ns uncertainty and a 5%
late derate (5.67 ns) a read leaves about 1.4 ns of the 7.27 ns period for the wire, the setup and the
skew, about 1.0 ns of slack in all. Every SRAM read therefore lands in a register beside the macro with no
logic before it, and the SRAM clock pins hang on the same tree branch as those registers.

Timing repair
~~~~~~~~~~~~~

Sign-off times one mode at one corner in each session, and the flow repairs the same way wherever a
mixed session would judge a path wrongly. With both corners loaded, the timer gives the divided clk_ctl
the slow corner's latency up to the divider at the fast corner too, and a virtual clock has one early
and one late source latency, the fast corner's and the slow corner's. A port's hold check then compared
the slow corner's late latency with the fast corner's early one. Run 012's netlist holds 1,146 delay
cells, 950 of them from one hold repair with both corners loaded, and 282 of all on port paths (four in
series on every bit of s_axil_rdata).

.. list-table::
   :header-rows: 1

   * - step
     - corners loaded
     - repairs
   * - after the clock tree
     - slow
     - setup
   * - after the clock tree, hold between registers of one clock
     - slow and fast
     - hold, with the ports and the paths between clk_core and clk_ctl set aside
   * - on the global route
     - slow and fast
     - slew, capacitance, setup, and hold set aside as above
   * - every other hold path, ``func`` then ``shift``
     - fast, then slow
     - hold
   * - ECO on the routed database
     - as above, one round each, then slow once more
     - clock-pin slew at typical, setup, hold
   * - trim after the last ECO round
     - each mode at each corner, one a session
     - takes out or makes lighter the port-path delay cells that leave 20 ps of hold

The sessions with both corners loaded are kept because a hold repair that sees only the fast corner
cannot see the slow corner's setup slack. Tried alone, the fast round put a 0.71 ns delay cell on
``u_core_back.guard.read_pointer[1]``, which shares a buffer with the path to the Scheme 1 SRAM's A_MEN,
and left that path 0.194 ns short of setup at the slow corner. Between registers of one clock the two
corners' latencies do not mix. On the global route such a session also repairs setup, which there is
exact for every path but the output ports, whose required time takes the fast corner's early latency of
the virtual clock and is pessimistic by the difference of the two mean arrivals (about 0.3 to 1.0 ns).
The ECO's slow rounds time the output ports exactly.

The constraints measure the clock tree as they are read, to give each virtual clock the mean arrival at
the port registers. Every session therefore loads its wires or parasitics first and reads the
constraints afterwards, as sign-off does. Read the other way round, the virtual clocks took their
latency from pin capacitance alone (vclk_ctl 1.008 ns against sign-off's 1.657 ns at the slow corner).
The ECO extracts with the kit's OpenRCX rules and the technology LEF's cut resistances and scales each
corner's SPEF from the extracted values (1.12 slow, 0.88 fast, 1.0 typical), as sign-off does.

The ECO repairs setup to 70 ps at the slow corner, for the 50 ps that sign-off must find. Its rounds time
the nets that they add on placement estimates until the next round extracts them. Hold is repaired to a
margin of 50 ps at every step, because placement, clock tree and routing each move the clock arrivals.

After the last round, the ECO trims the delay cells on port paths, those that a chain of buffers and
delay cells joins to a signal port. Four sessions, ``func`` and ``shift`` at the slow and the fast
corner, time each such cell on the extracted wires: the worst hold slack through it less its own delay
on that path, and the worst hold slack through it as each lighter delay cell (sg13g2_dlygate4sd1_1 and
sd2_1). The trim takes the cell out, or makes it the lightest cell, whose worst slack over the four
sessions is at least 20 ps, and leaves it where none is, one cell per port. The 50 ps repair margin is not
kept here: no later step moves a clock arrival, and the flow's slack on the extracted wires equals
sign-off's, so the margin has only the estimate to cover, the merged net of a removed cell or the pins of
a lighter one. A check per mode and corner on the final wires then fails the stage if a trimmed path has
negative hold slack. Delay cells between registers, at macro pins and on the crossings keep the repair
margin.

Resets
------

Each of rst_core_n, rst_host_n and rst_buf_n is active low, asserts asynchronously and is released
through its own two-flop synchronizer. Two further synchronizers carry the core reset into clk_host and
clk_buf, one carries it into clk_ctl, and one carries rst_host_n into clk_core. rst_power_n, the power-up
reset, is ANDed into rst_core_n and rst_host_n at the pins and has its own synchronizer in each clock.

.. list-table::
   :header-rows: 1

   * - synchronizer
     - port
     - clock
     - clears
   * - core
     - rst_core_n, rst_power_n
     - clk_core
     - window valid bits, encoders, packers, guard, aligner, core sides of both FIFOs
   * - ctl
     - rst_core_n, rst_power_n
     - clk_ctl
     - registers and AXI4-Lite handshake registers, synchronously through the ctl live flag
   * - core in host
     - rst_core_n, rst_power_n
     - clk_host
     - input FIFO write pointer, beat registers and record-start count, synchronously through the host
       live flag
   * - core in buf
     - rst_core_n, rst_power_n
     - clk_buf
     - output FIFO read pointers, staging register and cut flag, synchronously through the buffer live flag
   * - host
     - rst_host_n, rst_power_n
     - clk_host
     - s_axis_tready, pending commits and the reopen synchronizer
   * - host in core
     - rst_host_n, rst_power_n
     - clk_core
     - sets the drop flag and clears reopen, both asynchronously
   * - power
     - rst_power_n
     - each clock
     - the clk_ctl divider, the AXI4-Lite outstanding flags, the east port registers with the block and
       record state, and every live flag and plain synchronizer

rst_buf_n has no reset synchronizer. The output gate samples it through a plain synchronizer, and nothing
is cleared by it.

The core reset leaves its synchronizer through a two-stage registered distribution, one root register and
eight leaf registers placed in their regions. Every register of the tree is cleared asynchronously, so
assertion reaches every flop at once, while the release reaches every flop within one 7.27 ns cycle from
its leaf. Recovery across the window is estimated at about 1.2 ns of slack.

The scan hold-off and the test bypass act at each synchronizer and leaf output. While scan_en is high every
reset is held deasserted, and in test mode each reset port drives its domain directly.

Each reset alone
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - rst_core_n
     - The core, the registers and both FIFOs' pointers are reset, and everything in flight is lost. The
       clk_ctl, clk_host and clk_buf sides take the reset on the third edge of their clock, from their live
       flags, and work as before until then. The AXI4-Lite port answers again at most 16 clk_core cycles
       after the release, even with clk_host or clk_buf stopped. The stream ports and the data path wait
       until both FIFOs are realigned, which STATUS.REALIGN shows. The west side then discards beats while
       its inside-record flag is set. The east side completes a transfer that it was presenting and, if a
       record was open on the output, sends one abort word. The next record starts with a history reset.
   * - rst_host_n
     - Link drop. Records whose TLAST beat was committed are still emitted. A record accepted without a
       committed end is aborted with an abort word and counted, even if none of its words reached the core.
       The host side reopens only after that, and the next record starts with a history reset.
   * - rst_buf_n
     - m_axis_tvalid and the stop handshake are withdrawn through the output gate. The read pointers, the
       block and record state and a held word survive, and the stream resumes with the first word that was
       not transferred.
   * - rst_power_n
     - Everything, and the state that outlives the domain resets.

These rules hold across every reset:

1. A reset never reaches the flops that advance a FIFO pointer in another domain, because an asynchronous
   assertion near an edge could leave a binary address half updated. The pointers belong to the core
   reset, synchronized into each FIFO clock. On each side the pointer advances from flops that the local
   reset does not clear, gated by a plain synchronizer of that reset, and the pointer that crosses is a
   Gray register that moves one bit per step. An edge that meets a reset then resolves to the old or the
   new value.
2. A register that a port drives or that feeds a port register of another clock never changes between
   that clock's edges because of the core reset. The core reset reaches the clk_ctl, clk_host and clk_buf
   sides through a live flag, a plain synchronizer of the core reset synchronized into that clock, and is
   applied there synchronously, so a neighbour and the block count every handshake alike and a port
   register never captures a mix of cleared and live inputs. Only rst_power_n clears them asynchronously.
3. clk_ctl runs through a core reset, since the AXI4-Lite side needs its edges to apply the reset. The
   divider is cleared only by rst_power_n, so ctl_phase keeps its phase.
4. After a core reset the west side discards beats only while a clk_host inside-record flag is set. An
   accepted beat without TLAST sets it, and TLAST clears it, as does a closed pointer gate (rst_host_n). The
   core reset does not touch it, so a core reset between records discards nothing. The flag is cleared on
   an edge, never at once, because the record-start count steps from it and s_axis_tready together and
   would count a second record if the two clears of rst_host_n landed on either side of an edge.
5. m_axis_tvalid is withdrawn on the clk_buf edge at which the synchronized rst_buf_n closes the pointer
   gate, so the port and the pointer agree on every edge. It is cleared at once only by rst_power_n. A word
   withdrawn by the gate that the FIFO no longer holds (one that a core reset cut off, or an abort word)
   is held in the output register and presented again when the gate opens.
6. A clk_host open-record flag shows an accepted record whose end has not been committed. An accepted beat
   sets it, and the commit of the record's TLAST beat clears it. rst_host_n does not clear it. The core
   reads it after a drop and reports the abort before it reopens the host side, and the host side clears
   it when it sees reopen. The core reset clears it through its clk_host live flag, since the record is
   lost then anyway.
7. The AXI4-Lite slave's outstanding read and write flags survive every domain reset and follow every
   handshake edge. BVALID and RVALID fall on the clk_ctl edge at which the core reset takes effect, and
   after the reset every outstanding access is answered with SLVERR (read data 0). Only rst_power_n clears
   the flags, because no coincidence of the domain resets tells the block that the interconnect was reset.

The core reset reaches the clk_buf live flag through the port and one synchronizer, ahead of the output
FIFO's write pointer, which it clears through the core reset tree. Reads have therefore stopped by the edge
at which a torn pointer could leave the write synchronizers. The same holds on the host side, where the
read pointer's synchronizers have one more register before room is computed.

Host side
~~~~~~~~~

A word accepted on clk_host is written into the SRAM one edge later and committed two edges after that.
rst_host_n clears the live bit and the pending commits asynchronously, so nothing accepted before a drop
is committed after clk_host restarts. A word whose commit meets the reset edge was written two edges
earlier, so committing it is harmless. A record whose TLAST beat was accepted fewer than three clk_host
edges before rst_host_n asserted, or before clk_host stopped, is treated as partial and aborted.

The core sees a host reset through its synchronizer into clk_core, whose output sets the drop flag
asynchronously so that no pulse is missed, and clears reopen. The core reads the drop flag through a
synchronizer, waits until the write pointer has settled, reads out what is committed, and reads the
open-record flag. If the flag is set it ends the record with an abort word. It clears the drop flag once
the synchronized host reset has ended and then sets reopen. The host side samples reopen through a
synchronizer that its own reset clears, so it never acts on a stale value.

Stop and restart
----------------

clk_buf stops only after the block acknowledges a stop. The buffer manager raises buf_stop_req, and the
read side finishes the block being transferred through its TLAST word, holds m_axis_tvalid low and raises
buf_stop_ack. The buffer manager may then stop clk_buf. The core goes on until the output FIFO is full,
the input FIFO then fills, and s_axis_tready falls. After the restart the buffer manager lowers
buf_stop_req, the block lowers buf_stop_ack and the stream resumes with the next block. Nothing in the
clk_buf domain is reset. The Gray pointers stay correct across the stop because at most one of their bits
changes at any sampling instant. The stop interrupt is raised when buf_stop_ack is seen in clk_ctl.

clk_host can stop without warning, with rst_host_n asserted, as described under Resets. clk_core and
clk_ctl never stop while the block is in use.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signal
     - scheme
   * - clk_host
     - clk_core
     - input write pointer, Gray
     - synchronizer
   * - clk_core
     - clk_host
     - input read pointer, Gray, and reopen
     - synchronizer
   * - clk_host
     - clk_core
     - input data words and record-end side array
     - qualified by the write pointer
   * - clk_host
     - clk_core
     - open-record flag
     - synchronizer
   * - clk_host, clk_buf
     - clk_core
     - side released after a core reset, for STATUS.REALIGN
     - synchronizer
   * - clk_core
     - clk_buf
     - output write pointer, Gray
     - synchronizer
   * - clk_buf
     - clk_core
     - output committed read pointer, Gray
     - synchronizer
   * - clk_core
     - clk_buf
     - output data words and side array
     - qualified by the write pointer
   * - clk_buf
     - clk_ctl
     - buf_stop_ack, for STATUS.STOPPED and the interrupt
     - synchronizer
   * - clk_ctl
     - clk_host
     - CTRL.ENABLE, applied at a record boundary
     - synchronizer
   * - rst_core_n
     - clk_core, clk_ctl, clk_host, clk_buf
     - core reset, FIFO pointers on each side
     - reset synchronizer
   * - rst_core_n, synchronized
     - clk_ctl, clk_host, clk_buf
     - live flags, which apply the core reset on each side's edges
     - synchronizer
   * - rst_power_n
     - clk_core, clk_ctl, clk_host, clk_buf
     - power-up reset
     - reset synchronizer
   * - rst_host_n
     - clk_host, clk_core
     - host reset, drop flag and reopen
     - reset synchronizer
   * - rst_host_n, rst_buf_n
     - clk_host, clk_buf
     - commit and advance gates
     - synchronizer
   * - rst_buf_n
     - clk_buf
     - buffer reset
     - reset synchronizer

Each crossing is bounded by set_max_delay -ignore_clock_latency of at most 7.0 ns, below the shortest
period, with set_false_path -hold, and carries a comment on the line above it.

The core reads the input record-end array in two steps. With the SRAM read, each of its 16 groups of 16
entries gives the entry at the low four address bits, and the high bits are kept. The load into the read
register picks the group. A single 256-to-1 read missed setup by 0.82 ns in the first whole sign-off of
the routed layout (run 006), because the array is spread across the host side of the die. Only the entry
below the synchronized write pointer is selected, so the other groups may change while they are held.
Each group keeps its own copy of the four low read-address bits, stepped with the read address, because
a single copy fanned out to all 256 entries through a buffer tree that took 3.2 ns of the worst clk_core
path of run 012.

Protocol model
--------------

The messages between the three domains (commit and free pointers, the drop flag and reopen, the
record flags, stop request and acknowledge, each reset) form a link protocol whose ordering and replay
rules are a main job of the block. Two Murphi models check it, and ``make model`` runs them with rumur
outside CI, each configuration under five minutes at 4 threads. A message that a state does not expect is
an error. The models check ownership, data, order and deadlock (every state can reach a quiet state).
The whole crossing space is too large for the quiet-state search within five minutes, so that search runs
in two narrower configurations, one with the core and buffer events and one with the core and host events.

.. list-table::
   :header-rows: 1

   * - run
     - scope
     - states
     - time
   * - crossing
     - data path of both FIFOs at a depth of 4, two records of 3 beats, every reset, stop and clock event,
       the domain resets meeting in any order (at most 3 disruptive events a run), without the quiet-state
       search
     - 57,842,354
     - 221 s
   * - crossing_east
     - the same with core and buffer events only, rst_host_n at power-up only
     - 5,819,119
     - 119 s
   * - crossing_west
     - the same with core and host events only, at most 2 a run, rst_buf_n at power-up only
     - 6,182,485
     - 140 s
   * - crossing_ctl
     - AXI4-Lite port alone under the same events
     - 1,898,648
     - 42 s
   * - replay
     - guard, rings of 8 words, hold registers, output FIFO and stop acknowledge, cycle by cycle
     - 1,580,729
     - 131 s
   * - replay_ring
     - the same with rings of 6 words, so that a ring fills and wraps
     - 919,817
     - 72 s

Each model was also run with single faults planted in a copy (30 in the crossing model, 7 in the replay
model), and each fault was caught. Power-up is the models' start state only, and each synchronizer is one
stage in them.

The models found these faults in the plan as first written, and the design follows the fix of each:

- A single unfinished-record flag cannot count two records lost in one drop (a TLAST beat and the next
  record's first beat accepted just before rst_host_n). The host side keeps a 2-bit count of record
  starts that rst_host_n does not clear; after the drain the core sends one abort word for each record
  the counts differ by, and counts each in ABORTS.
- Such a flag also races the commit pointer when rst_host_n asserts at the committing edge. The
  record-start count changes only on accepting edges, so it has no such race. The model's sweep of the
  reset across the committing edge needs a netlist simulation with delays, which has not been run.
- A stale drop synchronizer after reopen aborts a live record. Reopen is set only once the drop
  synchronizer reads clear.
- TLAST alone cannot tell the east side that a core reset cut a record. The output FIFO's side array holds
  a record-end bit as well, and the east side's record-open flag decides the abort word.
- With the replay holding a single-port ring three cycles in four, the packer can run out of hold
  registers. The rings interleave their two SRAMs by address, the packer's writes avoid the SRAM that the
  replay may read, the replay gives way while words wait, and the packer has four hold registers. This
  arbitration differs from the model's (packer first on one port), so the model's pass does not carry over
  to it unchanged; the unit runs of the back end and the bench cover it.

With the domain resets meeting in any order, the crossing model checks the rules of section Resets: a
presented word survives rst_buf_n after a core reset, two reset pulses during a stop clear the record state
once, every AXI4-Lite access is answered, a FIFO word withdrawn on the edge at which both resets take effect
is held and presented again, and the core reads the input FIFO only after the host side has taken the core
reset (design review rows 29 to 31 and 36).

The models confirmed review fixes 2 and 3 (the older text fails, the fixed text passes) and found no
fault in fixes 4 and 6 or in the three-edge window of a TLAST beat.

They leave out the bit aligner and the control symbols, codeword sizes (the replay model bounds them at
9 bits a cycle), record shapes other than one, TKEEP errors and the enable, metastability other than the
commit pointer's old-or-new sample, more than three disruptive events a run (two in crossing_west), the
quiet-state search with host and buffer events in one run, synchronizer depth, separate AXI4-Lite read
and write channels, rst_power_n during operation, delays within a clock edge, and latency.

Ports
-----

Every port registers its signal with no logic outside the register. Budgets are referred to the virtual
clocks vclk_host, vclk_buf and vclk_ctl, whose source latency is the block's own mean clock arrival at its
port registers of the matching clock. ctl_phase is referred to clk_core in the same way. The share left
inside the block is the period less the budget and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - clock
     - budget
     - inside
   * - west
     - clk_host, rst_host_n, s_axis_tdata[31:0], s_axis_tkeep[3:0], s_axis_tlast, s_axis_tvalid,
       s_axis_tready
     - clk_host, 8.0 ns
     - input 0.4 min and 3.2 max, output 3.2
     - 4.55 ns
   * - east
     - clk_buf, rst_buf_n, m_axis_tdata[31:0], m_axis_tlast, m_axis_tuser, m_axis_tvalid,
       m_axis_tready, buf_stop_req, buf_stop_ack
     - clk_buf, 10.0 ns
     - input and output 5.0
     - 4.70 ns
   * - north
     - clk_core, rst_core_n, s_axil_* (8-bit address, 32-bit data), irq_stop, irq_error
     - clk_ctl, 14.5454 ns
     - input and output 6.5
     - 7.65 ns
   * - north
     - ctl_phase
     - clk_core, 7.2727 ns
     - output 3.25, the north share of the period
     - 3.82 ns
   * - south
     - test_mode, scan_en, scan_in[15:0], scan_out[15:0]
     - shift clocks, 40 ns
     - input and output 10.0
     - 29.6 ns

The 0.4 ns minimum on the west inputs leaves 0.35 ns after the 0.05 ns hold uncertainty for the port
registers' hold time and their spread about the mean arrival. Inputs are driven by sg13g2_buf_4 and clock
ports by sg13g2_buf_8. Outputs see 10 fF, and 20 fF on the east edge, whose neighbour is across the die.

Floorplan
---------

The die is a rectangle twice as wide as it is tall, with data flowing from west to east. Its size comes
from the first area estimate.

.. list-table::
   :header-rows: 1

   * - item
     - count
     - size
     - area
   * - standard cells with scan
     - about 31,000
     -
     - about 0.64 mm2
   * - 2P 256x32 SRAM (FIFOs)
     - 2
     - 702.83 x 136.97 um
     - 0.193 mm2
   * - 1P 256x32 SRAM (block buffers)
     - 4
     - 416.64 x 118.78 um
     - 0.198 mm2
   * - total placed
     -
     -
     - about 1.03 mm2

At 52% starting utilization the core needs 1.03 / 0.52 = 1.98 mm2, which at 2:1 is a core of about
1,990 x 995 um.

The SRAMs stand in two strips, one along the north edge in R0 and one along the south edge in MX. Their
signal pins lie on one long edge, which the two orientations turn towards the central band where the data
flows. North, from the
west, stand the input FIFO and then the Scheme 1 buffer pair. South, from the east, stand the output FIFO
and then the Scheme 2 buffer pair. Each strip holds 702.83 + 2 x 416.64 = 1,536 um of macros and two
channels of about 50 um, at least 40 um, about 1,640 um in all. The channels take soft blockages. This
leaves about 350 um at the north-east corner for the AXI4-Lite pins and the register file, and as much at
the south-west corner for the test pins. clk_core enters at the north edge in the channel east of the
input FIFO, above the window.

The central band is 995 - 2 x 136.97 = 721 um tall between the FIFOs and about 757 um between the buffer
pairs. The match window is placed as a compact region of about 0.47 mm2 (720 x 650 um) in the west half of
the band, since its loop crosses it twice a cycle. Its cells take about 0.27 mm2 before the clock tree and
repair, 58% of the region. A 600 x 600 um region would start at 75% and reach about 89% after repair.
Encoders and packers follow east of the window, between their buffer pairs, and then the guard and aligner
beside the output FIFO.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - host stream, clk_host, rst_host_n
   * - east
     - buffer stream, stop handshake, clk_buf, rst_buf_n
   * - north
     - clk_core in the channel east of the input FIFO, and rst_core_n, AXI4-Lite, interrupts and
       ctl_phase at the north-east corner
   * - south
     - test_mode, scan_en, scan_in, scan_out at the south-west corner

Signals route on Metal2 to Metal5. The power grid uses Metal5 and TopMetal1, with the block's supply pins
on TopMetal1. TopMetal2 belongs to the chip. Static drop is held to 3% of each rail, 36 mV at 1.2 V,
measured from the block's supply pins. This is the block's share. In the chip the drop of the chip's grid
down to those pins adds to it, so the chip's limit is shared out between the two levels.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - width
     - pitch per net
     - direction
   * - Metal1
     - rails along the rows
     - 0.44 um
     - 7.56 um (two rows)
     - horizontal
   * - Metal5
     - straps across the standard-cell rows, each on a rail of its own net
     - 2.0 um
     - 75.6 um (20 rows), VSS nine rows above VDD
     - horizontal
   * - Metal5
     - stripes over each SRAM, crossing its Metal4 supply pins
     - 2.0 um
     - 16.0 um
     - horizontal
   * - TopMetal1
     - stripes over the whole core, the block's supply pins
     - 2.2 um
     - 75.6 um, VSS 12.2 um east of VDD
     - vertical

Every rail is joined to each TopMetal1 stripe of its net by a stack of Via1 to Via4 (five cuts a level)
and TopVia1 (two cuts). Metal5 is the horizontal signal layer, so the straps run in its own direction and
parallel to the rails. They therefore cross no rail, and they replace none of the rail stacks. Each strap
lies on one rail of its net and takes up that rail's stacks on their way up, so it is joined to the rail
below and to every TopMetal1 stripe of its net above at each crossing. The straps tie the TopMetal1 stripes
together across the core, and their vertical positions are taken from the rails that the grid generator
laid, by query, centred on the band between the SRAM strips. Beside the SRAM strips a strap runs only
where its rail meets a TopMetal1 stripe of its net. The SRAM stripes are kept as they are.

The block draws 67 mA from each rail (80.6 mW at 1.2 V, from the power sign-off of the closure run before
the straps were added). Over the 2.05 mm2 core that is 33 nA/um2, so one rail carries 0.25 uA per um of
its length. Between two stripes 75.6 um apart, fed at both ends, the rail itself drops 0.05 mV. The stack
that feeds it carries 19 uA through about 18 ohms, 0.3 mV. Sign-off found 1.45 mV on the grid without
straps, fed at every TopMetal1 pin, so the 36 mV budget sets no lower bound on the straps. Their width is
set by the current that a strap can take between two stripes if one of them is fed poorly from the chip.
At the kit's limit of 2 mA per um of Metal5, a 2.0 um strap carries 4 mA, more than the 2.5 mA that one
stripe feeds, and it holds one TopVia1 row of two cuts (2.8 mA) at each crossing. The same width serves
the SRAM stripes.

The pitch is set by the Metal5 tracks that the straps take from signal routing. A 2.0 um strap blocks the
tracks within 1.34 um of its centre (half its width, 0.24 um spacing to a wide wire and half a 0.20 um
wire), six or seven of the 0.42 um tracks. Two straps every 75.6 um (180 tracks) take about 7% of the
Metal5 tracks over the rows. At half that pitch they would take 14%, on the layer that carries the long
horizontal wires across the band.

Test
----

Scan replaces every flop except the synchronizers' first stages. The chains are split by clock, so no
chain crosses between asynchronous clocks. Test mode makes clk_ctl equal to clk_core, so the clk_ctl
registers share the clk_core chains.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - capacity
   * - 0 to 15
     - clk_core and clk_ctl
     - 6,400 flops
   * - 16 to 18
     - clk_host
     - 1,200 flops
   * - 19
     - clk_buf
     - 400 flops

The host side holds the input FIFO's record-end array of 256 entries in flops, about 860 flops in all, so
clk_host needs three chains.

No chain is longer than 400 flops, so one load at 25 MHz takes 16 us. Clock gates are sg13g2_slgcp_1 with
the test enable driven by scan_en. While scan_en is high every reset is held deasserted, so shifting
through the reset distribution cannot clear the chains.

The project's own scripts flush every chain in simulation (scan_flush), check in a four-state simulation
that no control output is unknown after reset (fourstate), measure insertion delay and skew on the routed
database at both corners (check_clocks), and hold the placed design to the floorplan and scan targets
(check_floorplan).

Release 1.3 layout
------------------

Release 1.3 holds the forced Scheme 2 change with its entry queue and the reset repairs of section Resets.
The power-up reset is a new port, and a functional ECO keeps the ports of the frozen layout, so release 1.3
is laid out anew by the flow from its own RTL. The forced Scheme 2 change was first made as a functional ECO
on release 1.2's layout: patches that make applied to a copy, a script on the frozen database that copied
the changed cones with every start cell locked, and a sign-off configuration of its own with a frozen
table. Those scripts stay in eco/force_scheme2 and run at commit 53a00b8, where rtl/ still holds
release 1.2. The ECO's layout never met setup, and its router needed every signal net rerouted (runs 021
to 025).

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - release 1.3
   * - flops on chains 0 to 15
     - 5,963 (6,400 places)
     - 6,271
   * - synthesized cells
     - 32,965
     - 35,116

The chains' new flops are the queue's 260, the head entry's 38, the 5 of its head pointer and the 3 of its
wider tail and count, the 4 that carry the forced scheme (``ctrl_force_scheme2`` on clk_ctl,
``record_force``, ``stage_force`` and ``s2_size_force`` on clk_core) and the reset repairs' live flags and
power-up synchronizers. With the queue's entries at 53 bits the change would add 542 flops, 6,505 in all,
and the chains would not hold them, as run 021 showed.

Sizes fixed at RTL freeze
-------------------------

The cell count, WINDOW_DEPTH and the outline were fixed at RTL freeze from the measured cell area.

.. list-table::
   :header-rows: 1

   * - item
     - planned
     - fixed at RTL freeze
   * - cells
     - about 31,000
     - 29,509 without ABC buffers
   * - WINDOW_DEPTH
     - 256 (192 to 320 accepted)
     - 320, the depth whose count comes nearest 31,000
   * - cell area with scan
     - about 0.64 mm2
     - 0.675 mm2
   * - core outline
     - about 1,990 x 995 um
     - 2,026.08 x 1,013.04 um, die 2,086.56 x 1,043.28 um

The routed layout of run 018, on the grid above, holds 30,149 cells by sign-off's count, 797,275 um2 of
standard cells and 57.9% of the core after routing.
