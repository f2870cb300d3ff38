Run 022: forced Scheme 2 ECO routed on the release 1.2 layout, setup missed
===========================================================================

The patches in eco/force_scheme2/ at commit 29cf3e4 (queue entries of 38 bits), the change list of
``make eco-changes`` with its sat check, and ``make eco-layout-gds ECO_CORES=8 ECO_ROUNDS=eco_setup`` on
run 018's final.odb (sha256 93936ee66c48...). The layout run took 2,738 s and wrote final.odb with sha256
eeb56f20be31... Sign-off ran on it with ``--record`` (``signoff run signoff/peahen_cmp-force_scheme2.toml
-j 7 --record``).

.. image:: 022_eco_cells.png

The picture shows the ECO's cells (red) over the layout, with the match window region in blue.

Change list
-----------

The first route of this run was made from a change list that lacked two registers. yosys's equiv_simple
had passed the cones of ``u_core_back.guard.scheme_in_force`` and of one unnamed guard register as equal to
their frozen cones, although each reads a register that the frozen cone lacks. Sign-off found it on that
layout: equiv failed on 22 registers and gatesim failed the five forced runs. A sat miter of every cone that
equiv_simple passes now checks them again, and found exactly those two. The list that was routed::

   registers changed 515, new 269, removed 0, cells copied 4727

Cells and chains
----------------

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - cells added, removed, resized, moved (sign-off's frozen figures)
     - 5,917, 2,683, 0, 0
   * - nets rerouted (sign-off)
     - 37,136, against the bound of 18,897
   * - new flops and their chains
     - 269: chain 6 holds 396, chains 7 to 15 hold 400 each, chains 0 to 5 are unchanged at 372 or 373
   * - clock leaves
     - 42 new leaf buffers on ungated clk_core and clk_ctl leaves, no leaf over 8 sinks
   * - antenna diodes
     - 77 over three rounds; check_antennas and sign-off find no net over the ratio
   * - detailed route
     - 0 violations after each route

Placement of the new cells as a group, by global placement with every start cell locked, left a global
route overflow of 0 (run 021: 30,965). The new cells lie 153 um on average and up to 760 um from the mean
of their pins, because the locked layout has room for them only around the guard. With only the changed
nets rerouted, the detailed router stalled at about 900 violations, since the neighbouring wires are fixed
shapes to it, so every signal net over the new cells was routed again.

Timing
------

Sign-off, extracted, both modes at the slow, typical and fast corners::

   FAIL  slack  setup/func/slow_1p08V_125C: -3.0028 ns, u_core_back.guard.queue_head[0]$_DFFE_PN0P_/Q
                to u_core_back.guard.current[6]$_DFFE_PN0P_/D; 205 of 14663 endpoints miss, by 106.6 ns in all

Setup at the typical and fast corners and in shift mode is met, and hold is met everywhere (worst
0.0065 ns). The worst path runs from ``queue_head[0]`` through a serial string of fanout buffers (fanout
2 each) and about 40 ``rebuffer`` cells that the ECO's setup repair added, 4.7 ns of buffers and more before
the read multiplexer. The copied cones are deep, but the miss is mainly this string, which a buffer tree of the
head's fanout, or the removal of the rebuffer strings before a new repair, would shorten.

The new clk_ctl to clk_core path, from ``u_ctl_regs.ctrl_force_scheme2`` to ``u_unpacker.record_force``,
timed with no exception in the ECO's own sessions:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup slack (ns)
     - hold slack (ns)
   * - func, slow
     - 5.248
     - 1.060
   * - func, fast
     - 6.480
     - 0.263
   * - shift, slow
     - 38.169
     - 0.704
   * - shift, fast
     - 39.163
     - 0.123

The path has 785 um of routed wire over three nets, 763 um of it on the ``ctrl_force_scheme2`` net, which
has other loads. The two registers are 124 um apart.

Against run 018
---------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 018
     - run 022
   * - setup slack
     - 0.101 ns
     - -3.003 ns
   * - hold slack
     - 0.021 ns
     - 0.0065 ns
   * - synthesized cells
     - 32,965
     - 34,618
   * - cells in all levels
     - 30,149
     - 31,684
   * - cell area
     - 797,275 um2
     - 847,994 um2
   * - power
     - 81.31 mW
     - 83.87 mW
   * - IR drop
     - 1.333 mV (0.111%)
     - 1.334 mV (0.111%)
   * - clock skew (sign-off figure)
     - 1.763 ns
     - 1.849 ns
   * - clk_core skew and insertion, slow (check_clocks)
     - 0.392 ns, up to 1.473 ns
     - 0.410 ns, 1.084 to 1.493 ns
   * - wire length
     - 2,127,431 um
     - 2,565,485 um

Sign-off
--------

::

   SIGNOFF FAIL peahen_cmp-force_scheme2 (not signed off): 28 passed; failed: slack, goals;
   not applicable: rebuilt, levels, faults, record

lock, design, bench (17 of 17), coverage, mutants, gatesim (24 of 24 on the synthesized and final
netlists), size, equiv, rtl, structure, crossings, frozen (with the except list written by
eco/force_scheme2/frozen_except.py), placement, macros, grid, routing, antenna, power, ir, drc, lvs,
corners, parasitics, clocks, electrical, sdc, constrained and exceptions pass. goals fails only on
nets_rerouted. Both failures are in signoff/pending with their causes, and the record wrote the 20 figures
of this run to runs/signoff.csv.

The project's own checks on this layout pass: scan_flush (20 chains), check_clocks (4 clocks at each corner),
fourstate, trunk_spacing (451 trunk nets), and check_floorplan on the ECO's own chains (67 checks).

Not done
--------

No hold repair round ran; hold is met, with 38 ps on new paths in shift at the fast corner. The repeat build
(``make eco-layout-repeat``) was not run, so the ECO's repeatability is not shown. ``--release`` was not run,
since the run fails. ``make signoff`` from a clean clone was not run in this session.
