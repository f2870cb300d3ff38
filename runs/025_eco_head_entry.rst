Run 025: forced Scheme 2 ECO with the queue's head entry in a register of its own
==================================================================================

Run 024 missed setup by 0.431 ns on the load of a queued block: from ``queue_head`` through the queue's
18-way read select and the rebuild of the ring and stream word counts into ``current``, in one clk_core
cycle. This run changes the RTL patch so that the entry at the head is held in a register of its own,
``head_entry``, which equals the slot that the head pointer names in every cycle (specification, section
Entry queue; design review row 28). It also changes the layout ECO's hold rounds and antenna rounds, as
below, and routes the new change list on run 018's final.odb.

Function of the patched RTL
---------------------------

``make eco-bench`` (signoff ``--only lock,design,bench,coverage,mutants`` on the patched copy) in a
second checkout of the same commit: design 14 of 14, bench 17 of 17, coverage 3 of 3 (lines 99.4% and
branches 99.3% by the design's own bench), mutants 2 of 2 with the same five survivors as release 1.2
(run 009); lock was not applicable outside the project's folder. Figures: bytes_per_1000_cycles 1000,
forced_bytes_per_1000_cycles 1000, short_records_bytes_per_1000_cycles 1000, block_latency_cycles 9.

The change list (``make eco-changes``, ``make eco-bounds``): 512 registers whose cones changed, 310 new
registers (the queue's 260, the head entry's 38, the head pointer's 5, 3 of the wider tail and count, and
the 4 forced-scheme flops), 3 removed (the head pointer is now loaded every cycle, so its three old bits
are flops of another name), 4,992 gates to copy. Bounds: cells_added 7,079, cells_removed 3,419,
nets_rerouted 19,828.

The layout run and its stops
----------------------------

``make eco-layout-gds`` at 8 threads, in a folder of its own, stopped six times; each stop was mended in
the script and the build resumed (``ECO_RESUME=1``), keeping the databases of finished rounds:

- Stop 1: the first antenna round crashed in repair_antennas (setDiodeLoc, a null instance): the ECO had removed
  the start diode ANTENNA_54 with its dead net, and repair_antennas names its diodes from the first free
  ANTENNA_k and counts up without looking again, so it met the taken ANTENNA_55. Each gap is now held by
  an unplaced cell while it runs. (Fill beside the failing nets is now also cleared before the
  session's global router starts, a change made before the cause was found.) The first resume needed
  the antenna mark of eco_apply written back outside the script (35 nets), since the crashed session had deleted
  it; the mark is now deleted only with the database rewrite.
- Stops 2 and 3: the eco_fast hold round stopped twice on the new walk of loaded clock nets: a bracket error
  wrote net handles in place of names, and the tree's dummy loads (buffers whose output drives nothing)
  have no output net. The nets are now found from the apply step's leaf report.
- Stops 4 to 6: the eco_final setup round (6 endpoints of new paths under the 70 ps margin, worst -0.019 ns)
  placed and routed, but its antenna round could not legalize one diode, which lay inside an exclusive
  region; removing a failing fill cell in that session left a database that read_db crashed on, and so
  did destroying the diode name holders after the failed repair; the third attempt failed to place the
  diode. eco_final and the two hold rounds after it are now left out of the default rounds, and the final
  database is that of the last hold round, finished in a copy of the folder.

The apply log of the first session was overwritten by the resumed ones; its figures, read while it ran:
672 copied buffers left out (4,524 pins connected to their sources), 4,630 cells added and 2,691 removed,
55 new clock leaf buffers at the leaf depth, repair with buffering -2.277 ns, 116 rebuffer cells
removed, then +0.071 ns on placement estimates; 5,577 cells added at the end of the step; 45,682 nets
routed again, global route estimate -0.474 ns (run 024: -0.849). New flops on chains 4 (6, 379 in all)
and 5 to 15 (400 each).

.. list-table::
   :header-rows: 1

   * - round
     - result
   * - eco_apply antenna rounds
     - 62 diodes on 35 nets, then 1 diode that took the nearest fill and whose net a mend session routed
       again, then no violation
   * - eco_setup (slow, func, setup)
     - 322 endpoints of new paths under the margin, worst -0.614 ns; 32 cells placed, 84 nets rerouted
   * - eco_fast, eco_slow_hold, eco_shift_slow (hold)
     - nothing under the margin on the new paths and the 1,369 start flops on loaded clock nets
   * - eco_shift (fast, shift, hold)
     - two misses: ``guard.queue_tail[4]`` SCD (-0.026 ns) and ``u_ctl_regs.expanded[5]`` D (0.049 ns,
       a start flop), a delay cell at each

The project's floorplan and scan check then found one net without wires, ``clknet_leaf_91_clk_core_regs``
(the leaf of ``u_ctl_regs.expanded[5]``): the eco_shift round had routed again every net of the start flop
that took a delay cell, its clock net included, and the incremental route left that clock net without
wires. A mend session (``ECO_STEP=mend`` on the final database, the net named in a file, then
``ECO_STEP=finish`` and the GDS written again) ran with 0 router violations, but the net still has no
wires afterwards: the incremental route does not route that clock net. The final database (sha256
eea6239f521a...) therefore has one open clock net, and the script still names a start flop's clock net
in the list of a hold round. The mend's antenna check lists one net (ctrl_enable).

The flow's extracted timing before that mend (``final_paths_*.txt``): setup -0.127 ns in func at the slow
corner (TNS -0.233), worst on the byte fan-out from ``u_unpacker.lane[0]`` to the match window, through a
``sg13g2_buf_1`` of the ECO's fan-out repair (``fanout15454``, 0.94 ns into 0.17 pF) on a start net; the new
paths' worst setup is -0.019 ns. Hold is met in both modes at both corners (worst 0.014 ns, shift, fast).
The new clk_ctl to clk_core path, ``ctrl_force_scheme2`` to ``record_force``, now 518.7 um apart: setup
4.743 ns and hold 1.573 ns at the slow corner in func, hold 0.425 ns at the fast corner, hold 0.284 ns in
shift at the fast corner.

The project's own checks on this layout: check_clocks passes (clk_core at the slow corner 1.084 to
1.473 ns, skew 0.390 ns; 0.176 ns at the fast corner), scan_flush passes (20 chains), fourstate passes,
trunk_spacing passes; check_floorplan failed on the unwired clock net above (67 checks, 1 failed).

.. image:: 025_eco_cells.png

The picture shows the ECO's cells (red) over the layout, with the match window region in blue.

Sign-off
--------

``signoff run signoff/peahen_cmp-force_scheme2.toml -j 8 --record`` on that database (started 08:47 UTC).
It ended in ``SIGNOFF FAIL peahen_cmp-force_scheme2 (not signed off): 23 passed; failed: frozen, routing,
antenna, lvs, parasitics; open: slack, goals; not applicable: rebuilt, levels, faults, record``; drc
passed (1,852 s), goals missed only nets_rerouted, and the record wrote 20 figures to runs/signoff.csv:

::

   FAIL  antenna     ctrl_enable on Metal3 at u_in_fifo.u_enable_sync.first_stage$_DFF_PN0_/D
                     (ratio 1100.22, at most 200.00)
   FAIL  frozen      1 frozen.except names that match no change: ANTENNA_54
   FAIL  parasitics  clknet_leaf_91_clk_core_regs has no parasitics (slow, typical, fast)
   OPEN  slack       setup/func/slow_1p08V_125C: -0.1267 ns, u_unpacker.lane[0]$_DFFE_PN0P_/Q to
                     u_match_window.g_slice[3].slice_compare[22]$_DFF_P_/D; 5 of 14739 endpoints miss,
                     by 0.2328 ns in all
   FAIL  routing     opens: clknet_leaf_91_clk_core_regs
   FAIL  lvs         opens: clknet_leaf_91_clk_core_regs is in 9 pieces

Hold is met at every corner and mode. lock, design, size, structure, placement, equiv, crossings, grid,
bench (17 of 17), electrical, corners, macros, coverage, clocks, constrained, sdc, exceptions, power, ir,
gatesim (24 of 24), rtl, mutants and drc pass. Not examined in this
session: why the frozen check finds ANTENNA_54 unchanged although the apply step removed it, and where
ctrl_enable's long Metal3 wire came from (the flow's check after the mend session lists the same net).

Not done
--------

- eco_final and the hold rounds after it (their antenna round failed, see above).
- The open clock net is not routed; the hold rounds still reroute a start flop's clock net.
- No build of the final scripts from an empty folder, so no repeat of this database.
- Hand-off views, model-readback and the regression on this netlist; ``--release``.

