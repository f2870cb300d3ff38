Run 015: the step that made the route stage unrepeatable
=========================================================

Two builds of release 1.0's commit (run 012's layout and run 014's clean rebuild) started the route stage
from the same cts.odb (sha256 a374596ba447...) with the same script and thread count (their route stamps
are equal) and gave different routed databases. Their cts_func.def files also differed, in the
orientation of four clock delay buffers (``delaybuf_16_clk_core`` N against FN), although the cts stage's
later databases were equal again.

Method
------

The route stage was run on run 012's cts.odb in sessions of its own, at ``NUM_CORES=8``, with a scratch
copy of flow/route.tcl that writes the database after each step (global route, repair on the global
route, incremental global route with legalization, fill, detailed route, each antenna round). Runs a and b
ran the whole stage side by side, runs c and d the steps up to the incremental global route, 20 s apart.
The first 12 hex digits of each database's sha256:

.. list-table::
   :header-rows: 1

   * - step
     - a
     - b
     - c
     - d
   * - global route
     - b5d17a17f3f3
     - b5d17a17f3f3
     - b5d17a17f3f3
     - b5d17a17f3f3
   * - repair on the global route
     - b927f172d5d9
     - b927f172d5d9
     - b927f172d5d9
     - b927f172d5d9
   * - legalize, incremental global route
     - d87112caecfd
     - d87112caecfd
     - 68bbf896ded0
     - d87112caecfd
   * - detailed route
     - 2ae2f1726098
     - 2ae2f1726098
     -
     -
   * - routed.def
     - b3195b7793f9
     - b3195b7793f9
     -
     -

Run c differs from the other three at the legalization. Its log is the same line for line up to the
mirroring pass, detailed_placement's displacement and the HPWL before mirroring included, and then::

   a, b, d:  [INFO DPL-0020] Mirrored 17004 instances
             [INFO DPL-0022] HPWL after           1883700.3 u
   c:        [INFO DPL-0020] Mirrored 17006 instances
             [INFO DPL-0022] HPWL after           1883709.9 u

The logs of run 012's and run 014's route stages also read ``Mirrored 17005 instances`` there, and first
differ from each other in the track assignment that follows. So ``optimize_mirroring`` alone gives
different results from identical input at a pinned thread count, in the cts stage (the delay buffers'
orientation) and in the route stage. The same command on a database read from a file, outside the route
session, gave 17,006 four times in four sessions, so the difference does not show in every session.

Runs a and b also wrote different databases after the first antenna round and different routed.odb
files, although the DEF written from each is the same (the routed.def above). That difference is inside
the database only and did not reach the layout in this run.

Fix
---

The legalization that every stage calls (``legalize`` in flow/lib/flow.tcl) no longer runs
``optimize_mirroring``. It had taken 1.5% off the half-perimeter wire length of run 012's route stage
(1,913,151 to 1,883,700 um). The ECO's own placements never mirrored. The ECO also sorts the nets that it
reroutes by name, where it had sorted their database handles, whose names hold memory addresses.

Whether two builds now give the same layout is judged on the release 1.1 layout and its clean rebuild
(run 016).
