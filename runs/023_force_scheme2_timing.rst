Run 023: forced Scheme 2 ECO with the new nets' buffer trees, setup from -3.003 to -0.439 ns
==============================================================================================

Run 022's setup miss came from the ECO's own netlist and repair, not from the copied logic alone. This run
changes the layout ECO's script (eco/force_scheme2/eco.tcl) and routes the same change list again on run
018's final.odb.

Frozen half of ``make signoff`` from a clean clone
--------------------------------------------------

``make signoff`` was started from a clean clone of commit 1596b80 with an empty build/ and HOME, in an
environment holding only PATH, HOME, TMPDIR and the machine's tool paths (PYTHON_EXE, FLOW_HOME,
PDK_ROOT), at 21:50 UTC. It built the frozen design to GDS in 92 minutes (route 2,189 s, the flow's ECO
2,611 s); final.odb has sha256 93936ee66c48..., run 018's byte for byte. The frozen sign-off ended in
``SIGNOFF PASS peahen_cmp: 30 passed; not applicable: lock, frozen, rebuilt, levels`` (lock is not
applicable outside the project's folder) after 27 minutes, and the project's own checks passed: scan
flush (20 chains), check_clocks (4 clocks at each corner), fourstate, trunk spacing and the floorplan and
scan check (67 checks). The run was then stopped at 23:52, in its ECO half (``make eco-changes``), to give
the cores to the work below, so ``make signoff`` as a whole, with the ECO, has not run from a clean clone.

What changed in the layout ECO, and why
---------------------------------------

Placement estimates of the apply step, read from its database after legalization (worst setup, slow
corner, func mode):

.. list-table::
   :header-rows: 1

   * - attempt (apply step alone)
     - worst setup (ns)
     - what the worst path showed
   * - as run 022, copied abc buffers left out
     - -4.831
     - a string of 75 ``rebuffer`` cells of sg13g2_buf_1 from the repair's buffering move
   * - no buffering move in the repair
     - -4.082
     - repair_design's fanout trees all sg13g2_buf_1, up to 0.14 pF at 0.7 ns of slew each
   * - as above, strings of rebuffer cells removed after a buffering repair
     - -1.935
     - the same weak fanout trees
   * - every cell that the ECO made free during the repair (this run)
     - -0.068
     - one endpoint under zero

The fanout trees stayed weak because the ECO's freeze of the start cells also froze every cell that
repair_design had just added: only the copied cells were named as free. With those free, the repair sizes
the trees. The copied cone itself held abc's buffer strings (the queue's read select ran through thirteen
buffers in series, which run 022 routed); the frozen flow removes abc's buffers before placement, and the
ECO now leaves the copied ones out and connects their loads to their sources. The buffering move of
repair_timing still strings rebuffer cells; strings are removed and a second repair without buffering
follows.

The layout run
--------------

``make eco-layout-gds ECO_CORES=8`` with the scripts of commits dc00aa0 to cb00b7d, and the same in a
second folder (``make eco-layout ECO_LAYOUT_DIR=build/force_scheme2/layout_repeat``) side by side. Both
stopped five times, each time at the same step, and each was resumed (``ECO_RESUME=1``, which keeps the
databases of finished rounds) after a change to the script; the six sessions of each build took 2,164,
1,833, 439, 133, 163 and 302 s (the first build's figures):

1. the second antenna round of the routed change list: repair_antennas left a diode over a locked clock
   buffer, which its legalizer could not place (DPL-0036); such a diode now takes the nearest fill, as one
   off the rows already did;
2. the antenna round after the eco_fast hold round: its detailed route stopped on a fill cell's pin
   (DRT-0106). The six nets that it was repairing were those that the previous database had left, with
   every ratio far under its limit; a round now runs only for nets that the previous database did not
   leave;
3. the eco_final setup round, three times: filler placement left one fill cell that failed the region
   check (DPL-0008) although it lies in no region's box, so a first change (a new fill cell inside a
   region joins its group, one across an edge goes) did not catch it; a second removed every new fill
   cell that fails the placement check, and the round's detailed route then stopped (DRT-0105, a
   component not found). eco_final is now left out of the default rounds, and the final database is
   that of the last hold round.

Both folders ended with the same final.odb, sha256 b0056efe6231..., byte for byte. Sign-off on that
database then found six nets open (below), and a seventh session, ``mend``, was added and run in the first
folder only: it routes again, from a global route of their own, the nets that the antenna rounds left.
Its final.odb has sha256 eb23bada881d...; the second folder was not taken through the mend, so the repeat
is shown for the database before it.

Before each resume the antenna mark of the failed round's database (its count of failing nets, 3 and 6)
was written back outside the script, since the failed session had deleted it. One build from an empty folder with
the final scripts was not run, so that they rebuild this database without stops is expected from the order
of the steps but not shown.

Apply step (the same as the attempt above):

- 635 copied buffers left out, 4,248 pins connected to their sources; 4,361 cells added, 2,683 removed;
- 45 new clock leaf buffers (run 022: 42); 269 new flops, chain 6 at 396 and chains 7 to 15 at 400;
- repair with buffering -0.313 ns, 31 rebuffer cells in strings named for removal, then -> 0.056 ns before
  legalization; 5,192 cells added at the end of the step; new cells 120.6 um from their targets on
  average, 443 um at most;
- every signal net routed again (45,303 nets), global route estimate -0.598 ns, detailed route 0 violations.

Rounds, each one corner in a session of its own:

.. list-table::
   :header-rows: 1

   * - round
     - corner, mode, repair
     - result
   * - eco_setup
     - slow, func, setup (sizing and pin swaps)
     - 260 endpoints of new paths under the 70 ps margin, worst -0.734 ns; 141 cells placed, 489 nets rerouted
   * - eco_fast
     - fast, func, hold
     - 3 endpoints under the hold margin, worst -0.215 ns; delay cells on two SCD pins;
       ``core_hold`` D left (insert_buffer failed, RSZ-3017)
   * - eco_slow_hold
     - slow, func, hold
     - nothing under the margin
   * - eco_shift
     - fast, shift, hold
     - 1 endpoint under the margin (``core_hold`` D, 5.4 ps), left (RSZ-3017)
   * - eco_shift_slow
     - slow, shift, hold
     - nothing under the margin

The mend session routed the six nets again with no violation left by the detailed router; check_antennas
still lists one of them (net15384, whose listed ratios are all under their limits). The flow's extracted
timing of the final database: setup -0.439 ns in func at the slow corner, hold 0.005 ns in func and shift
at the fast corner (``core_hold``).

.. image:: 023_eco_cells.png

The picture shows the ECO's cells (red) over the layout, with the match window region in blue.

Sign-off
--------

A first sign-off (``--record``) on the database before the mend was stopped after 13 minutes, once the
layout had to change. By then it had failed antenna, parasitics, lvs and routing, all on the same six nets:
each had an antenna diode that an antenna round had moved to the nearest fill after repair_antennas had
routed the net, so the diode had no wire (``ANTENNA_175/A ... does not reach ANTENNA_47/A``), and slack
was open at -0.4385 ns (77 endpoints, 11.17 ns in all), with hold met. frozen, equiv, gatesim (24 of 24),
bench (17 of 17), coverage, crossings, clocks, electrical, ir, power and the rest that had finished passed.

The sign-off of the final database (``signoff run signoff/peahen_cmp-force_scheme2.toml -j 7 --record``):

::

   SIGNOFF FAIL peahen_cmp-force_scheme2 (not signed off): 27 passed; failed: antenna; open: slack, goals;
   not applicable: rebuilt, levels, faults, record
   OPEN  slack  setup/func/slow_1p08V_125C: -0.43872 ns, u_scheme1_encoder.s1_size_first$_DFFE_PN0P_/Q to
                u_core_back.guard.queue[534]$_DFFE_PN0P_/D; 73 of 14663 endpoints miss, by 11.29 ns in all
   FAIL  antenna  net15384 on Metal2 at place11253/A (ratio 218.25, at most 200.00)
   OPEN  goals  nets_rerouted: 36468 (at most 18897)

Setup at the typical (2.218 ns) and fast (3.145 ns) corners and in shift is met; hold is met everywhere
(worst 0.0054 ns, fast corner). lock, design, size, structure, frozen (cells added 5,201, removed 2,683,
moved 0, resized 0, with the except list written by eco/force_scheme2/frozen_except.py from this run's
lists), grid, crossings, parasitics, electrical, corners, bench (17 of 17), routing, equiv, power, clocks,
sdc, constrained, exceptions, ir, placement, lvs, gatesim (24 of 24), rtl, mutants, macros and drc pass.
The antenna row was added to signoff/pending after this run had started, so the run reports it as failed.
The record wrote this run's 20 figures to runs/signoff.csv.

The new clk_ctl to clk_core path
--------------------------------

From ``u_ctl_regs.ctrl_force_scheme2`` to ``u_unpacker.record_force``, timed with no exception in the
ECO's own report sessions: setup slack 4.754 ns and hold 1.430 ns at the slow corner in func, setup 6.328
and hold 0.377 ns at the fast corner; in shift, hold 1.073 ns (slow) and 0.237 ns (fast). The two
registers are 126.2 um apart.

Against run 018 and run 022
---------------------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 018
     - run 022
     - run 023
   * - setup slack
     - 0.101 ns
     - -3.003 ns
     - -0.439 ns
   * - hold slack
     - 0.021 ns
     - 0.0065 ns
     - 0.0054 ns
   * - cells in all levels
     - 30,149
     - 31,684
     - 31,684
   * - cell area
     - 797,275 um2
     - 847,994 um2
     - 835,446 um2
   * - power
     - 81.31 mW
     - 83.87 mW
     - 83.83 mW
   * - IR drop
     - 1.333 mV (0.111%)
     - 1.334 mV (0.111%)
     - 1.334 mV (0.111%)
   * - clock skew (sign-off figure)
     - 1.763 ns
     - 1.849 ns
     - 1.835 ns
   * - clk_core skew and insertion, slow (check_clocks)
     - 0.392 ns, up to 1.473 ns
     - 0.410 ns, 1.084 to 1.493 ns
     - 0.924 ns, 0.569 to 1.493 ns (fails 0.5 ns)
   * - wire length
     - 2,127,431 um
     - 2,565,485 um
     - 2,416,674 um
   * - nets rerouted
     - 
     - 37,136
     - 36,468

Not done
--------

- No build of the final scripts from an empty folder without stops; the repeat was shown on the database
  before the mend only.
- No antenna round after the mend, which left net15384 over the Metal2 ratio.
- No setup round after the hold rounds (eco_final stopped on DRT-0105 and is left out).
- ``--release`` was not run, since the run is not signed off.
- ``make signoff`` as a whole from a clean clone: only its frozen half ran.

The project's own checks on the final database: scan_flush passes (20 chains), fourstate passes,
trunk_spacing passes, check_floorplan passes; check_clocks fails at the slow corner on clk_core skew,
0.924 ns against 0.5 ns, with insertion from 0.569 ns at ``u_core_back.guard.queue[662]`` (a new flop on a
new leaf buffer) to 1.493 ns; it passes at the fast corner (0.400 ns) and for the other clocks. ``make
model-readback`` on the hand-off views fails at the slow corner on rst_host_n (41.5 ps against the 40 ps
listed) and stops there. The hand-off LEF has sha256 8aa0173468... (as run 022's), against 195287cf02...
for release 1.2's LEF written again from run 018's database; ``scripts/lef_compare.py`` finds the 228 pins
and the obstructions equal and the pin order different.
