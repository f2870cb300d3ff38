Run 028: release 1.3 built again from a clean clone
===================================================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=6`` in a fresh clone of commit 9c6063b (the RTL, constraints and
flow of run 027, commit dec7a52, with documents changed since), from an empty build folder, then ``make
handoff-views HANDOFF_RUN=028`` and ``make model-readback`` in the same clone. The clone has no lock folder
beside it, so sign-off's lock check did not apply. Wall time of ``make signoff``: 2 h 06 min (flow 88
minutes: route 2,347 s, ECO 2,540 s; sign-off and the project's own checks 38 minutes). Picture:
runs/028_layout.png, byte for byte run 027's.

Result
------

Every database, netlist and stream of the flow has the same sha256 as run 027's (first 16 digits)::

   synth.v          6041e0f759acce38     cts.odb          7c7952c3cb2309d6
   floorplan.odb    1490e0f74467dad8     routed.odb       799b28f1f2b9f0e0
   place.odb        f9bc6a3fa7ddef14     eco_slow.odb     9ec14bfa734bd10e
   cts_hold.odb     88b5041ed92eb4b1     final.odb        63a267b987458521
   route_detailed   a4dd277e316eb6ea     final.v          562efab71c017fd5
   final.gds        73c8db64a8e46bdd

Sign-off of the rebuilt layout::

   PASS  drc          3 of 3 items passed, 1748 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS peahen_cmp: 30 passed; not applicable: lock, frozen, rebuilt, levels

with setup 0.13225 ns, hold 0.013301 ns, 35,116 synthesized cells, cell area 830,411 um2 and 84.368 mW,
the figures of run 027. The same seven mutants survive as in run 027. The project's own checks pass: scan
flush through all 20 chains, check_clocks, fourstate, trunk_spacing and check_floorplan (68 of 68,
CHECK_FLOORPLAN PASS).

The hand-off views repeat too. The GDS, LEF (d0dcdbcbb66d...), both netlists and the three timing models
are the same files as run 027's; the three SPEF files differ from them only in their DATE line and the two
SDC files only in the header line that names the commit and run. ``make model-readback`` passes at the
slow, typical and fast corners (227 ports, 322 slacks compared, 299 within 20 ps, 23 listed). The
regression report reads the same 8 stops runs, 320 clk_buf stops and 320 link drops over 563 blocks, none
lost, repeated or corrupt.

Not run: ``signoff --release`` on this build (run 027's release run stands on the same layout), and the
flow-to-sign-off slack comparison.
