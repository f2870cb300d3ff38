Run 017: release 1.1 from a clean clone
=======================================

Release 1.1 is commit 39221ac. A clone of it, with build/ a link to an empty cache folder, ran ``make
signoff NUM_CORES=8 SIGNOFF_JOBS=6``, then ``make handoff HANDOFF_RUN=017`` and ``make model-readback``,
while make ci ran in another clone on the same machine.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - make signoff (flow to GDS, sign-off, the project's own checks)
     - 3,951 s, 66 minutes (route 1,227 s, ECO 1,044 s)
   * - make handoff (views of the built layout)
     - 293 s
   * - make model-readback
     - about 90 s

``make signoff`` ended in::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS peahen_cmp: 30 passed; not applicable: lock, frozen, rebuilt, levels

and scan_flush (20 of 20), check_clocks (4 of 4 at each corner), fourstate, trunk_spacing (451 trunk nets,
nothing closer than 0.42 um) and check_floorplan (67 checks) passed. The lock check has nothing to compare
in a clone outside the project's own folder and reads not applicable there; it passes in the working
checkout (run 016) and in CI.

The clone's databases are those of run 016, byte for byte: final.odb 9a6aea8ec34b, final.def 66c976ca8c8a,
final.v ad946ec793cc and final.gds f39bdbb5e7a0 (first 12 hex digits of sha256), and its routed.odb
(34e7bdbee628) too. So three builds of the same flow stages, this one from an empty folder, gave one
layout. The hand-off views are the same as those written from run 016's layout in the
working checkout (GDS, LEF, netlist and both Liberty models have the same hash), except for the SPEF
files' DATE line and the run number that the SDC and the regression result name.

``make model-readback`` on the clone's views::

   slow: 226 ports, 321 slacks compared, 295 within 20 ps, 26 listed, 131 untimed and listed
   fast: 226 ports, 321 slacks compared, 295 within 20 ps, 26 listed, 131 untimed and listed

The differences that are listed are those of the integration notes (Timing model): ctl_phase and the scan
ports, whose budgets count from a register inside the block, and rst_host_n's driver. The largest
difference not listed is 18.5 ps.

Nothing here was run at another thread count, so the repeatability shown holds at NUM_CORES=8.
