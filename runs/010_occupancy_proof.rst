Run 010: ring occupancy bound, formal attempt
=============================================

RTL at commit fff946d. Run 009 left the three block-buffer enable mutants (94, 97, 99) and the hold
register mutant (6) resting on an argument that the ring occupancy, produced pointer minus release pointer,
never exceeds 507 words of the 512-word ring, with 502 the largest seen in simulation. This run tried to
prove that bound with SymbiYosys. The result is UNDECIDED: no engine found a counterexample, and neither
PDR nor k-induction closed within the hour given to it. The four survivors therefore still rest on the
argument of run 009.

Harness
-------

``formal/occupancy/occupancy_harness.sv`` instantiates the unpacker, the match window, both encoders and
``core_back`` unchanged, and ``occupancy_check.sv`` is bound into ``expansion_guard`` with one assertion per
scheme, ``s1_occupancy <= 507`` and ``s2_occupancy <= 507``. The input FIFO and the output FIFO are left out.
Their outputs into the core (word, count, record end, keep error, abort, history reset, free count) are
free inputs, which covers every host sequence, drop, stop of clk_buf and buffer reset that the interface
specification allows, so the harness makes no assumption on the ports at all. The core reset is asserted
in the first cycle only, since a later core reset returns every register in the property's cone to its
reset value.

Three abstractions widen the design, so a proof would hold for the RTL:

- The window's ``extend`` vector and its byte outputs are cut points, so any match can continue or end
  at any byte. The length counter, the stage flags and the encoders stay as written.
- The SRAM macros are cut to free read data. The bound does not depend on read data, because the
  pointers and the release come from the packer and the guard, which read no SRAM word.
- The clock gate cells are cut as well. With ``extend`` and the bytes cut, no register on a gated clock
  is left in the property's cone (175 registers remain after ``prep``).

The design is read with the slang front end (``plugin -i slang``), which also takes the ``bind`` and
the hierarchical names of the lemma file.

Results
-------

.. list-table::
   :header-rows: 1

   * - task
     - engine
     - result
     - figure
   * - prove, bound 507, both schemes
     - abc pdr
     - undecided, stopped before an answer
     - frame 15 reached after 42 minutes, no counterexample
   * - bmc, bound 507, both schemes
     - abc bmc3
     - no counterexample
     - 22 steps in 31 minutes, step 23 still open 13 minutes later
   * - the same, first try
     - smtbmc yices
     - no counterexample, stopped before an answer
     - 16 steps, step 17 open after 7 minutes
   * - k-induction, no lemmas
     - smtbmc yices
     - induction fails
     - depth 10, in 2 s
   * - k-induction, Scheme 2 bound with lemmas
     - smtbmc yices
     - undecided
     - depth 2 with every lemma open after 10 minutes
   * - Scheme 2 bound with lemmas
     - abc pdr
     - 8 of 32 lemma checks proved, bound undecided
     - frame 147 reached after 20 minutes
   * - bad input, bound 4
     - abc bmc3
     - counterexample
     - step 8, in 3 s

The make target runs the ``prove`` task (PDR, stopped by SymbiYosys after an hour) and fails unless
SymbiYosys reports PASS, so an undecided run ends in TIMEOUT with a non-zero exit. The full hour was not
run through make, since the PDR run above was stopped first. ``OCCUPANCY_TASK`` selects
``kind``, ``bmc`` or ``bad`` instead::

   $ make proof-occupancy OCCUPANCY_TASK=bad
   SBY 20:55:32 [/var/cache/peahen_build/occupancy/bad] summary: engine_0 (abc bmc3) returned FAIL
   SBY 20:55:32 [/var/cache/peahen_build/occupancy/bad] summary:   failed assertion occupancy_harness.\u_core_back.guard.u_occupancy_check.s2_bound at occupancy_check.sv:20.7-20.48 step 8
   SBY 20:55:32 [/var/cache/peahen_build/occupancy/bad] DONE (FAIL, rc=2)
   make: *** [formal/model.mk:12: proof-occupancy] Error 2

The bad input is a bound of 4 words and not 400. Five one-byte records behind an output FIFO with fewer than
five free words put five Scheme 2 words in the ring by step 8, so the harness and the target do report a
violation. A bound of 400 needs about 1,450 cycles of bytes before the ring is that full, far beyond the 22
steps that BMC reached.

Why the induction fails
-----------------------

Without lemmas the induction starts from a state that no reset reaches: a queued block whose Scheme 2 end
lies outside the span from the release pointer to the produced pointer, so the release jumps past the
produced pointer and the occupancy wraps to 508. ``occupancy_lemmas.sv`` then adds, for Scheme 2 only:

- the encoder's bit count equals the packer's words since the block start times 32, plus its fill, plus
  the codeword in the register, and the block size equals the same sum at a block end
- the guard's next start equals the packer's block start, and the block start lies between the release
  and the produced pointer
- the ends of the current block and of every queued block rise from the release to the next start
- the queue never holds more than seven blocks, and its pointers agree with its count
- while core_hold is low the occupancy is at most 502, and the occupancy plus the words still owed by
  bytes already presented (fill, codeword register and stage byte, with a partial word for each block
  end) is at most 507
- the blocks queued plus those in the two stages before the guard are at most eight

PDR proved eight of the first set on their own, the queue bound among them (at frame 11), and left the
rest open at frame 147. The last two lemmas came later and PDR did not see them. Before the entry count
lemma, the induction failed at depth 1 and 2 on the queue bound, from a state with an abort one stage
before the guard and seven blocks already queued, and ran 8 minutes at depth 3 without an answer. With
every lemma, depth 2 ran 10 minutes without an answer. The solver time grows with the sums of the size
count, so the next step is either more of the pipeline written into the lemmas or a word-level engine.

Scheme 1 has no lemmas yet. Its packer's block start moves one cycle after the guard's next start, because
the final codeword waits a cycle for its displacement, and its abort reaches the packer a cycle after the
guard's abort marker. Its bit count must also include a string still open in the match stage, whose
codeword grows with the length counter. These relations are the missing invariant for the Scheme 1 bound.

Not covered
-----------

The bound is not proved for either scheme, so no mutant of run 009 changes status. The input and output
FIFOs are outside the harness, and the window's match is free, so a counterexample found by this harness
would still need a check against those units before it counted as a finding. None was found.
