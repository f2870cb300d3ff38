Run 024: forced Scheme 2 ECO with new flops at the register trees' leaf depth and the antenna mends
=====================================================================================================

Run 023 left three faults in the layout ECO's script: a new flop clocked from a leaf of the macro tree
(clk_core skew 0.924 ns), new leaf buffers hung on parents shallower than the register trees' leaves
(a capture clock 0.26 ns early on the worst setup path), and diodes moved to fill after their nets were
routed (one net over the antenna rule after the mend). This run routes the same change list as run 023
on run 018's final.odb with the script of commit 99d6ce6 (the sign-off configuration of commit c7b4a2c
differs only in the frozen except list).

What changed in the layout ECO
------------------------------

- Clock leaves: only leaves at the depth of most of their clock's leaves take a new flop or a new leaf
  buffer beside them (13 buffers on clk_core, 4 on clk_ctl), and no leaf of a macro tree. 47 new leaf
  buffers (run 023: 45).
- Antenna: a diode that repair_antennas cannot legalize takes the nearest fill as before, and its net is
  now routed afresh in a mend session of its own. After the last round, the nets that the antenna rounds
  leave are routed afresh and the antenna rounds run again on them.
- remove_rebuffer_strings names only cells that the session's repair made (12 removed; run 023 named two
  start cells as well, which remove_buffers refused).
- eco_final, the setup round after the hold rounds, is back; a round whose placement removes a failing
  fill cell is routed in a session of its own (this run removed none).

The layout run
--------------

``make eco-changes && make eco-layout-gds`` in build/force_scheme2, one build from an empty layout folder
without stops, 5,625 s for the layout step on 8 threads. final.odb has sha256 710f310934f9....

Apply step: 635 copied buffers left out (4,248 pins connected to their sources), 4,361 cells added and
2,683 removed; 269 new flops, chain 6 at 396 and chains 7 to 15 at 400; repair with buffering -0.560 ns,
12 rebuffer cells removed, then -0.169 ns on placement estimates; 5,189 cells added at the end of the
step. Every signal net routed again (45,300 nets), global route estimate -0.849 ns, detailed route 0
violations.

Antenna rounds of the routed change list: 69 diodes on 41 nets, then 2 on 2 nets, of which one could not
be legalized and took the nearest fill (1.4 um away); its net was routed afresh in a mend session of its
own (1 net), and a third round put 1 diode on the last net. No antenna violation was left.

.. list-table::
   :header-rows: 1

   * - round
     - corner, mode, repair
     - result
   * - eco_setup
     - slow, func, setup (sizing and pin swaps)
     - 304 endpoints of new paths under the 70 ps margin, worst -0.987 ns; 148 cells placed, 468 nets
       rerouted; one antenna round (2 diodes)
   * - eco_fast, eco_slow_hold, eco_shift, eco_shift_slow
     - hold, one corner and mode each
     - nothing under the margin on the new paths
   * - eco_final
     - slow, func, setup
     - 91 endpoints under the margin, worst -0.414 ns; 38 cells placed, 222 nets rerouted; one antenna
       round (3 diodes on 2 nets)

The flow's extracted timing of the final database (``final_paths_*.txt``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup (ns)
     - worst hold (ns)
   * - func, slow
     - -0.431 (TNS -2.460)
     - 0.088
   * - func, fast
     - 3.153
     - 0.001
   * - shift, slow
     - 5.969
     - 0.088
   * - shift, fast
     - 6.599
     - -0.002

The worst setup path runs from ``u_core_back.guard.queue_head[3]`` through the queue's 18-way read select
(a new ``sg13g2_nand4_1`` drives 53 fF at 0.93 ns there on the extracted database of the apply step) and
the rebuild of the ring and stream words into ``u_core_back.guard.current[9]``: about 3.3 ns in the select
and 3.2 ns in the two 9-bit sums and the load. The paths from ``s1_size_first`` into the queue's entries,
the worst in run 023, are no longer the worst, since their capture flops now sit at the leaf depth.

The hold miss in shift at the fast corner is a start path, ``scan_in[6]`` into
``u_core_back.s2_buffer.bank_read_register[46]`` (-2 ps): that flop's leaf took new flops, its clock arrives
later, and the hold rounds read only paths through new cells.

check_clocks passes at both corners: clk_core at the slow corner 1.082 to 1.473 ns, skew 0.392 ns, as run
018's; at the fast corner 0.177 ns. The new clk_ctl to clk_core path, ``u_ctl_regs.ctrl_force_scheme2`` to
``u_unpacker.record_force``, 126.2 um, timed with no exception: setup 4.702 ns and hold 1.473 ns at the
slow corner in func, setup 6.306 and hold 0.396 ns at the fast corner; hold 1.117 ns (slow) and 0.256 ns
(fast) in shift.

The ECO's LEF abstract: written from this database with release 1.2's pin order (the script of commit
ec5eb64), it has sha256 195287cf02ad..., release 1.2's LEF byte for byte.

.. image:: 024_eco_cells.png

The picture shows the ECO's cells (red) over the layout, with the match window region in blue.

make signoff from a clean clone, and the repeat
-----------------------------------------------

``make signoff`` was started from a clean clone of commit c7b4a2c (this run's scripts) with an empty
build/ and HOME, in an environment of PATH, HOME, TMPDIR and the tool paths (PYTHON_EXE, FLOW_HOME,
PDK_ROOT) only, at 03:47 UTC, beside this run. It ran as a whole for the first time, in 16,189 s (4 h 30
min, sharing the cores with this run and run 025), and exited with status 2:

- the frozen design: final.odb as run 018's; ``SIGNOFF PASS peahen_cmp: 30 passed; not applicable: lock,
  frozen, rebuilt, levels`` (lock is not applicable outside the project's folder); scan flush (20
  chains), check_clocks, fourstate, trunk spacing and the floorplan and scan check pass;
- the ECO: its final.odb has sha256 710f310934f9..., this run's byte for byte, so two builds from empty
  folders give the same database. Its sign-off:

::

   SIGNOFF FAIL peahen_cmp-force_scheme2 (not signed off): 27 passed; failed: antenna; open: slack, goals;
   not applicable: lock, rebuilt, levels, faults
   FAIL  antenna  fail pending/*: nothing fails under the pending row peahen_cmp-force_scheme2:antenna:
                  remove the row
   OPEN  slack    setup/func/slow_1p08V_125C: -0.43086 ns, u_core_back.guard.queue_head[0]$_DFFE_PN0P_/Q
                  to u_core_back.guard.current[9]$_DFFE_PN0P_/D; 23 of 14663 endpoints miss, by 2.46 ns
                  hold/shift/fast_1p32V_m40C: -0.001555 ns, scan_in[6] to
                  u_core_back.s2_buffer.bank_read_register[46]$_DFF_PN0_/SCD

  Antenna failed only on its stale pending row: no net breaks the rule (the row was removed in commit
  5123cd8). The goals row is nets_rerouted, as before. The project's own checks on the ECO layout (scan
  flush, check_clocks, fourstate, trunk spacing, floorplan and scan check) pass.

This sign-off was run without ``--record``, so runs/signoff.csv holds no figures of this run.

What this run led to
--------------------

Two faults remain in the layout ECO's rules and one in the patch's structure: the hold rounds do not read
start paths whose capture clock the ECO loaded, no hold round follows eco_final, and the queue's read
select lies on the path into ``current``. Run 025 takes all three.
