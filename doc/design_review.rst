Peahen-CMP design review
========================

The plan was reviewed against the customer's requirements before any design work, by working concrete
cases through it and recomputing its budgets. The plan was fixed as shown below. The fixed plan was then
reviewed again in the same way, which found six further cases, also fixed. The Peahen-CMP specification
and the Peahen-CMP interface specification state the design after both reviews.

Every serious finding is covered by a testbench run, a case, one of the project's scripts or a Murphi
model. The testbench runs are workload, stops, core_reset, host_reset, buf_reset, registers and format.
The scripts are check_clocks (insertion and skew), check_floorplan, scan_flush and fourstate. The models
are crossing and replay. Every bench run passes on the RTL and, through sign-off's gate-level runs, on
the final routed netlist from three random starts and from all ones (runs 008, 012, 016 and 018). Both models
pass. check_clocks, scan_flush (20 of 20 chains) and fourstate pass on the final layout of run 018, and
check_floorplan on its floorplan, placement and routed database.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A 512-byte block of zeros ends in a copy pointer whose displacement leaves the priority encoder
       after the replay has read the ring address of the block's second word, so that read returns an
       older block's data.
     - serious
     - The aligner takes a word whose SRAM write has not finished from the packer's hold registers (as
       amended by 16).
     - format (blocks ending in a copy pointer, a literal and an escape, records of 1 to 40 bytes) and
       the replay model
   * - 2
     - With strict ping-pong buffers, 520-byte random records stall the core while the previous full
       block is replayed, 0.81 byte a cycle.
     - serious
     - Each scheme's pair is one 512-word ring with blocks back to back, and the replay reads at most
       three cycles in four.
     - workload (record lengths over every residue modulo 512 at three compressibilities, goal 1,000
       bytes per 1,000 cycles)
   * - 3
     - The latency table counted from the unpacker output and left out the priority encoder, so a
       4-byte record already in the window reached the output FIFO at cycle 12.
     - serious
     - Cycle 0 is the input FIFO read register, the lane mux feeds the compare directly, the
       displacement is formed in the encoder's second stage, and the aligner writes the output FIFO.
       Worst case 9 cycles.
     - workload (block_latency_cycles of every uncontended block, goal at most 11)
   * - 4
     - The north edge carried neither clk_ctl nor its phase. An interconnect whose divider started one
       clk_core edge apart left 0.37 ns inside the block on every AXI4-Lite path, unseen by sign-off.
     - serious
     - ctl_phase output, a clk_core register high in the cycle that ends with a clk_ctl rising edge,
       with its own budget.
     - registers and core_reset (ctl_phase checked against clk_ctl after each core reset) and the
       sign-off port budget of ctl_phase
   * - 5
     - With the divider as an ordinary clk_core sink, clk_ctl insertion reached 2.9 to 3.3 ns, over the
       2.7 ns limit, and paths between clk_core and clk_ctl missed hold by about 0.8 ns.
     - serious
     - Divider and test mux beside the clk_core pin, clocked from the tree root, and the clk_ctl tree
       balanced to the clk_core latency.
     - check_clocks on the routed database at both corners
   * - 6
     - A core reset in mid-record left both neighbours inside it. The rest of the host's record would go
       out as a new unflagged record, and the east side would drop TVALID without a handshake.
     - serious
     - The west side discards the rest of a cut record (as amended by 17). The east side completes a
       presented transfer and closes an open record with an abort word.
     - core_reset (in mid-traffic on each side, with an access in the first cycle after it)
   * - 7
     - A buffer reset cleared the prefetch registers and the flops that advance the read pointer. Three
       prefetched words were lost, and an assertion 50 ps before an edge could turn address 0x7F into
       0xFF or 0x00.
     - serious
     - The committed read pointer moves only on a completed transfer and the prefetch reloads from it.
       The advance uses flops that the local reset does not clear, gated by a synchronizer of it, and
       the crossing pointer is Gray. The host side is built the same way.
     - buf_reset (random phases, the edge of a transfer included) and the crossing model
   * - 8
     - A host drop with clk_host stopped left accepted words pending. When clk_host restarted with its
       reset still low, two words of the dropped record were committed as the start of the next one.
     - serious
     - rst_host_n clears the live bit and the pending commits asynchronously, the commit is a one-bit
       Gray step, and the three-edge window for a TLAST beat is specified.
     - stops (40 host drops with clk_host stopped at random phases), host_reset and the crossing model
   * - 9
     - Reopen cleared by the raw host reset either deadlocked, when a set pulse was lost while the link
       was down, or reopened early, when a 5 ns host reset let the host sample reopen high before the
       core lowered it. Its release had no recovery timing.
     - serious
     - One reset synchronizer of rst_host_n into clk_core sets the drop flag asynchronously and clears
       reopen, and reopen stays low while the drop flag is set.
     - host_reset (host reset pulses shorter than a clk_core period) and the crossing model
   * - 10
     - Scan could shift through the reset distribution, whose registers drive asynchronous resets.
     - minor
     - Scan hold-off and test bypass at each leaf output.
     - scan_flush through every chain and fourstate
   * - 11
     - The crossings table lacked the reset synchronizers and the commit and advance gates.
     - minor
     - Table completed.
     - sign-off crossing check, with every entry listed
   * - 12
     - On the first block after a history reset both forms carry a Reset symbol, but the switch cost was
       still added to one side, so 1,000 against 1,005 bits committed the larger form.
     - minor
     - Plain sizes are compared on that block.
     - format (the first block after each history reset, with sizes within 13 bits)
   * - 13
     - OpenSTA's set_max_delay has no -datapath_only, so the crossing bounds could not be written as
       planned.
     - minor
     - Crossings use set_max_delay -ignore_clock_latency with set_false_path -hold.
     - sign-off constraint checks
   * - 14
     - A 600 x 600 um window region, with about 0.27 mm2 of cells before the tree and repair, would be
       about 89% full after repair.
     - minor
     - Region of about 0.47 mm2 (720 x 650 um).
     - check_floorplan and the placement density report
   * - 15
     - A TLAST beat accepted up to two clk_host edges before a drop is never committed, so a record that
       the host saw accepted is aborted.
     - minor
     - None. Committing it would need the clk_host edges that a drop may not give. The window is stated
       exactly in the Peahen-CMP interface specification, section Resets.
     - host_reset (drops placed 0 to 4 edges after a TLAST beat)

Review of the fixed plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 16
     - A run of 1-byte records arrives while the output FIFO is full. Each block lives only in the
       packer's hold registers, and the next block overwrites them before the delayed replay reads
       them, so the replay emits the wrong tail.
     - serious
     - Every block's tail words are written into its ring too. The hold registers serve only a word
       whose SRAM write has not finished when the replay reaches it.
     - format (short records back to back), stops (replay held behind a stopped clk_buf) and the
       replay model
   * - 17
     - A core reset between records, or after the host's last record, made the west side discard the
       whole next record.
     - serious
     - The west side discards only while a clk_host inside-record flag is set. An accepted beat without
       TLAST sets it, TLAST or rst_host_n clears it, and the core reset leaves it alone.
     - core_reset (between records, inside a record and with rst_host_n asserted)
   * - 18
     - A core reset while clk_buf was stopped for self-refresh held the AXI4-Lite ready outputs low until
       clk_buf ran again, since realignment needs every FIFO clock, so software could not read STATUS.
     - serious
     - The AXI4-Lite ready outputs depend only on the clk_ctl reset. The stream ports and the data path
       wait for realignment, shown in STATUS.REALIGN.
     - core_reset (with clk_buf stopped) and registers (an access in the first cycle after each
       reset)
   * - 19
     - rst_buf_n cleared m_axis_tvalid at once while the pointer gate closed on a later clk_buf edge. An
       assertion near an edge let the buffer manager take a word that the pointer did not count, which
       came again after the reset, or let the pointer count a word that was never taken, which was lost.
     - serious
     - m_axis_tvalid is withdrawn on the clk_buf edge that closes the pointer gate, and is cleared
       asynchronously only when rst_core_n is asserted too.
     - buf_reset (random phases, the edge of a transfer included) and the crossing model
   * - 20
     - A host drop within three clk_host edges of a record's first beat left no word of it committed, so
       the core saw no open record and no abort word reported the cut record.
     - serious
     - A 2-bit count of record starts on clk_host, not cleared by rst_host_n, tells the core how many
       records a drop cut, and the core reports each abort before it reopens the host side. The crossing
       model showed that a single flag misses a second record.
     - host_reset (one-beat records dropped inside the three-edge window) and the crossing model
   * - 21
     - A core reset between an AXI4-Lite request and its response cleared the slave's state, so the
       response never came and the interconnect hung.
     - serious
     - The outstanding read and write flags survive a core reset alone and are answered with SLVERR
       after it.
     - registers (a core reset at each step of a read and a write) and core_reset

Review of the forced Scheme 2 change
------------------------------------

The change of release 1.3 (CTRL.FORCE_SCHEME2, made as a functional ECO on the release 1.2 layout) was
reviewed in the same way before any work on it, with the requirements, the plan, and the released design's
documents and RTL. The forced decision adds one gate and no register at cycle 6, so the block latency stays
at 9 cycles. The largest forced form is 13 + 4,608 bits, 145 words, and three of them fit the 512-word ring.
Both rings take every block and are released together, so the ring occupancy does not depend on the choice.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 22
     - Forced, all-zero data: a 512-byte record (128 words in Scheme 2, about 171 cycles of replay)
       followed by four 16-byte records. Queue count plus the current entry reaches ENTRY_LIMIT 5 and
       the core holds for about 100 cycles. Release 1.2 does the same behind an incompressible full
       block.
     - serious
     - The entry queue is deepened so that no record of 16 bytes or more waits on it. The depth is
       derived in the specification from the 145-word form and 16-byte records.
     - short_records (forced and unforced, figure short_records_bytes_per_1000_cycles, goal 1000), also
       run unforced on the release 1.2 RTL to record its miss
   * - 23
     - A new flop joined to the nearest clock leaf lands on a gated branch (the input FIFO read
       register's), so it misses the first byte of a record that starts in a word loaded earlier, or on
       a leaf that already drives eight sinks against the fanout limit of eight.
     - serious
     - Each new flop is clocked from an ungated leaf of its own clock with fewer than eight sinks, or
       from a new leaf buffer listed under the frozen exceptions.
     - sign-off equiv, electrical and frozen on the ECO layout, and check_clocks
   * - 24
     - A new clk_core flop beside the input FIFO is nearest to a clk_host chain (16 to 18). The
       floorplan check fails that chain, and the shift constraints leave hold between the two clocks
       untimed.
     - serious
     - Each new flop joins the nearest chain of its own clock (0 to 15 for clk_core and clk_ctl), and
       its shift hold is repaired.
     - check_floorplan and scan_flush on the ECO netlist, sign-off slack in shift
   * - 25
     - clk_buf is stopped and the input FIFO holds 64 records of 16 bytes accepted while the bit was 0.
       Firmware sets FORCE_SCHEME2, and after the restart all 64 are forced. The moment at which the
       core takes a first byte is no port event and its lag is unbounded, so a boundary stated as one
       record or a window of cycles can neither be met nor checked.
     - serious
     - The rule is stated in port events: forced if the record's first beat is accepted after the write
       is accepted, not forced if its first output word was transferred before, either in between,
       never mixed.
     - force_switch (writes at random points in mid-traffic and during a clk_buf stop, every record
       checked with a setting that the rule allows)
   * - 26
     - The bit is sampled at the unpacker, but the ECO's new path was routed to the guard. A write
       between a one-byte record's byte (cycle 3) and its decision (cycle 6) would then force that
       record against the stated rule, and the route is about 1.5 mm against 0.8 mm.
     - minor
     - The unpacker is the sampling point and the endpoint of the new clk_ctl to clk_core path, which is
       timed with no exception.
     - force_switch, and the timing of the new path in the ECO's run record
   * - 27
     - The review found that the clk_core chains stay short with a few more flops. The queue of 18
       entries adds 542 flops to the 5,963 on chains 0 to 15, 6,505 against 16 chains of 400, so chains
       1 to 15 hold 407 flops (found by check_floorplan on the ECO placement, not by the review).
     - serious
     - The queued entry drops its ring and stream word counts, which are rebuilt at the load from the
       ring ends, the release pointers and a 3-bit difference (specification, section "Entry queue").
       Entries are 38 bits, the ECO adds 269 flops, and chains 0 to 15 hold 6,232 against 6,400.
       With the head entry of row 28 the ECO adds 310 flops and removes 3, 6,270 against 6,400.
     - check_floorplan on the ECO layout, which counts every chain
   * - 28
     - The load of a queued block reads the queue's 18-way select and then rebuilds the ring and stream
       word counts (two 9-bit sums) on the way into the current entry, all in one clk_core cycle. On the
       routed ECO this path missed setup by 0.431 ns at the slow corner (run 024, found on the layout,
       not by the review).
     - serious
     - The entry at the head is held in a register of its own, which always equals the slot that the
       head pointer names (specification, section "Entry queue"); the select moves ahead of that
       register.
     - bench (all runs compare every block with the model), coverage and mutants on the patched RTL, and
       sign-off slack on the ECO layout (run 025)
   * - 29
     - rst_buf_n asserted within two clk_buf edges of a core reset's release, or pulsed while clk_buf is
       stopped after a core reset, cleared m_axis_tvalid and buf_stop_ack at once, because the
       "both asserted" clear was formed from the two clk_buf synchronizers' outputs, which stay asserted
       after their ports release. The presented word was lost and no abort word followed (found on
       release 1.3's RTL, not by the review, which the crossing model also missed since it never let the
       two resets meet).
     - serious
     - Only rst_power_n clears the east port registers at once. rst_buf_n acts through the output gate
       whether or not rst_core_n is asserted.
     - buf_reset (+case=1a), core_reset (+case=1b) and the crossing model
   * - 30
     - After a core reset the presented word lives only in the output register. When rst_buf_n then closed
       the gate, the word was withdrawn and never presented again, so a record lost its last word or its
       first.
     - serious
     - A withdrawn word that the FIFO no longer holds is held in the output register and presented again
       when the gate opens, then the abort word if the record is still open.
     - buf_reset (+case=1c) and the crossing model
   * - 31
     - The AXI4-Lite outstanding flags were cleared whenever the three resets' synchronizers were asserted
       together, which an unsampled rst_buf_n pulse during a stop, or a meeting of the domain resets in
       operation, also gives. The accesses were never answered.
     - serious
     - A power-up reset port, rst_power_n, is the only reset that clears the flags, the divider and the
       east side's record state. A port change, so a new layout.
     - core_reset, registers and the crossing model
   * - 32
     - A core reset cleared s_axis_tready asynchronously through the clk_host synchronizer, between
       clk_host edges. The host, which samples the pin through its budget, counted a beat that the
       inside-record flag did not.
     - serious
     - The core reset reaches the host side through a live flag and is applied on clk_host edges, so
       s_axis_tready changes only on them.
     - host_reset, with the host sampling s_axis_tready 2.5 ns before its edge
   * - 33
     - A core reset cleared the registers that feed the east port registers asynchronously, each at its
       own reset-tree delay, so a port register could capture a mix of cleared and live inputs.
     - serious
     - The core reset reaches the east side through a live flag and is applied on clk_buf edges.
     - buf_reset, with the reset falling just before and just after a clk_buf edge
   * - 34
     - rst_host_n cleared the inside-record flag one gate ahead of s_axis_tready, so an edge between the
       two clears stepped the record-start count and a drop gave two abort words.
     - minor
     - The flag is cleared on an edge while the pointer gate is closed.
     - host_reset (+case=6), which compares the abort count with rst_host_n 0.2 ns before and after the
       edge; in a zero-delay run both clears land together, so it passes on the unmended RTL too
   * - 35
     - A core reset cleared the AXI4-Lite ready and response outputs asynchronously, with clk_ctl held.
       An interconnect that sampled them through its 6.5 ns path completed a handshake that the block
       did not count.
     - serious
     - clk_ctl runs through a core reset, and the reset reaches the AXI4-Lite side through a live flag
       and is applied on clk_ctl edges, so the outputs and the outstanding flags change only on them.
     - registers, with the interconnect sampling through its budget
   * - 36
     - The first form of the mend applied the core reset to the host side's write pointer only on a
       clk_host edge, while the core side read the input FIFO whenever the pointers differed. With clk_host
       stopped at a core reset the core read old words again, and a record that the reset had cut came out
       a second time. On the same edge as a core reset, rst_buf_n withdrew a FIFO word that the reset
       emptied from the FIFO (found by the bench and the crossing model on the mended RTL).
     - serious
     - The core side reads nothing until realigned, each side shows its release one edge after its pointer
       has settled, and a word withdrawn on that edge is held.
     - core_reset, buf_reset and the crossing model

Figures recomputed and found to hold
------------------------------------

The first review recomputed these figures of the plan and found them to hold: the macro sizes and pin
edges, the core outline (1.98 mm2, 1,990 x 995 um), the SRAM clock-to-output of 5.08 to 5.32 ns at the
slow corner into an adjacent register with about 1.0 ns of slack, the match loop (about 4.6 ns), the byte
fan-out (about 2.8 ns), reset recovery across the window (about 1.2 ns of slack), the pin counts per edge,
the worst-case buffer occupancy of 144 words, and a static IR drop well below 3%. All of them are
estimates until the routed database is signed off.
