Run 009: the five mutant survivors
==================================

RTL and bench at commit 9c3e11f. The function checks
``signoff run signoff/peahen_cmp.toml --only lock,design,bench,coverage,mutants -j 4`` pass, and the mutant
check catches 29 of 30 mutants over all modules and 16 of 20 in control logic. Five mutants survive. The
tool's proofs, which cut the SRAM macros out, do not settle them. For survivors 6 and 94 they stop at
their limit of eight frames, and for 97, 99 and 100 the miter differs in frames 0, 0 and 2, where the
macros' pins and the reset timing count as outputs::

   PASS  mutants      2 of 2 items passed, 263 s
           note: survivor 6 (all): rtl/bit_packer.sv:127: u_core_back.s2_packer.hold_word is never reset
           note: survivor 94 (control): rtl/block_buffer.sv:38: u_core_back.s1_buffer.write_next_done stuck at 1 in 'write_next_done & (write_next_addr[0] == b[0])', in the logic of u_core_back.s1_buffer.bank_next
           note: survivor 97 (control): rtl/block_buffer.sv:39: u_core_back.s2_buffer.bank_head[0] stuck at 1 in 'bank_read[b] | bank_head[b]', in the logic of u_core_back.s2_buffer.bank_enable
           note: survivor 99 (control): rtl/block_buffer.sv:39: u_core_back.s2_buffer.bank_next[0] stuck at 1 in 'bank_read[b] | bank_head[b] | bank_next[b]', in the logic of u_core_back.s2_buffer.bank_enable
           note: survivor 100 (control): rtl/peahen_cmp.sv:157: rst_core_root stuck at 1

None of the five can be caught by a test that the interface specification supports. Four change nothing
at the ports, and the fifth moves a timing that the specification leaves free. The bench is therefore
unchanged.

Method
------

Each mutant was applied to a copy of the RTL outside the repository (a second module for the one
instance) and the bench was built with the tool's Verilator command. Every mutant ran 74 times: the twelve
runs of design.json from Verilator's all-ones and random start values, and the format, stops, core_reset,
host_reset and buf_reset runs at seeds 3 to 12. The same procedure fails 14 of the 74 runs on mutant 0
(s2_buffer write_next_done stuck at 0), which the tool reports as caught by the format run.

A second copy of the unmutated RTL carried a monitor inside core_back. At every clk_core edge it counted
the accesses that each block-buffer mutant would add and classified the target slot against the ring
state, and it flagged any use of a hold register that had not been written since the last core reset.

.. list-table::
   :header-rows: 1

   * - figure, over the 74 runs on the unmutated RTL
     - value
   * - largest ring occupancy (produced pointer minus release pointer), Scheme 1 and Scheme 2
     - 502 and 451 words (format run, behind a stopped clk_buf)
   * - largest number of words waiting in the packer, Scheme 1 and Scheme 2
     - 3 and 2
   * - words produced after core_hold rose, at most
     - 1
   * - extra accesses of survivor 94 (Scheme 1, both macros)
     - 176 reads, 1,981,850 writes to dead slots, 570 writes to live slots not yet written
   * - extra accesses of survivors 97 and 99 (Scheme 2, even macro)
     - 0 reads, 1,698,057 writes to dead slots, 244 writes to live slots not yet written
   * - extra writes to a live slot that was already written
     - 0
   * - hold registers used before being written since a core reset (228 core resets)
     - 0
   * - runs that fail on survivors 6, 94, 97, 99 and 100
     - 0 of 74 each

Block buffer enables (94, 97, 99)
---------------------------------

The macro's write input is the inverse of the read claim, so an enable that a mutant forces on is a read
when the replay claims that macro and a write otherwise. A read that the replay did not ask for is never
used. The register beside the macro loads the macro output at the edge after each access, before a later
access can change it (block_buffer.sv lines 73 to 85), and the aligner takes it only in the second cycle
after a granted read, together with the chunk that asked for it (expansion_guard.sv lines 504 to 540).

A forced write goes to the address that the mux already selects (block_buffer.sv lines 40 to 47). In
survivor 94 that is written_pointer + 1 with the hold word for that slot. In survivors 97 and 99 it is the
even word of the pair at written_next, which is written_pointer or written_pointer + 1. The slot is
therefore never behind the written pointer. Either the packer already holds that slot's word, so the
write is early but correct, or the slot has not been produced. An unproduced slot is read only after
the packer's own write, since the replay reads the SRAM only below the written pointer
(expansion_guard.sv line 271) and takes the other words from the hold registers. The written pointer
advances only on the buffer's real grants, which the mutants do not change.

The only way left is the ring wrapping, so that slot written_pointer + 1 still holds a word of an earlier
block that has not been released. That needs 511 words between the release pointer and the produced
pointer. core_hold rises in the cycle after the occupancy passes RING_LIMIT (500), and from then on the
unpacker presents no byte (unpacker.sv line 40). At most two words are pushed per cycle, so the occupancy
is at most 502 in the cycle in which it passes the limit. The latency table of the specification (section
Latency and throughput) places a byte's last codeword in the packer four cycles after the byte is
presented, so at most five bytes still push words. Each gives at most one codeword of up to 23 bits, and
a block end adds a 9-bit literal and pushes the partial word. That is at most five more words, so the
occupancy stays at or below 507, and 502 is the largest seen. The three mutants are equivalent at the
ports.

Hold registers without reset (6)
--------------------------------

After a core reset the produced and written pointers are both 0, and a hold register is written by
every push at the produced pointer (bit_packer.sv lines 127 to 138). Its contents reach the ports in
three ways: the head write and the next write, which are requested only while pending is above 0 or
above 1 (bit_packer.sv lines 146 to 151), and the replay's peek, which is masked unless the word lies
between the written and produced pointers (expansion_guard.sv lines 272 and 318). Each of these names a slot that was pushed since the reset, so
the reset value is never read. The mutant is equivalent at the ports, and the monitor saw no such read
across 228 core resets.

Reset root (100)
----------------

With the root register stuck at 1 the leaf registers release one clk_core cycle earlier, and the core
and clk_ctl domains run exactly as before, one clk_core cycle sooner. A probe on the ports measured the
first high ctl_phase after rst_core_n is released at clk_core edge 5 instead of 6, and the AXI4-Lite
ready outputs one cycle earlier (for example ARREADY at edge 10 instead of 11). The mutant is therefore
not equivalent. The interface specification (section Clocks) states that no fact about the first clk_ctl
edge after a reset is guaranteed beyond ctl_phase, and (section Resets) bounds the return of the
AXI4-Lite port only from above, at 16 clk_core cycles. Both designs meet that, so a test that told them
apart would check a cycle count that the specification does not give.

Not run
-------

No formal proof of the three block-buffer mutants was made. Their equivalence rests on the argument
above and on the bound of 507 words, which comes from the latency table of the specification and not from
a proof. Gate-level simulation was not part of this work.
