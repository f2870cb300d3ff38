Runs
====

Each row is one run of the flow. Slack is in ns at the slow corner in the func mode unless stated, hold at
the worst corner, area is standard-cell area without fill. Each run that decided something has a record
beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 001
     - synthesis at WINDOW_DEPTH 256, then 320
     -
     -
     -
     -
     -
     - 488,451 at 256, 536,439 at 320, before scan
     - first synthesis and the window depth
   * - 002
     - placement, clock tree
     - -0.218 placed, -0.143 after the tree
     - -0.915 placed, -0.611 after the tree
     - +0.051 after the tree (fast)
     -
     -
     - 707,178 placed
     - placement and clock tree
   * - 003
     - detailed route, GDS, sign-off without function and equivalence
     - -0.182 (sign-off)
     - -0.382 (sign-off)
     - -0.080 (slow), -0.066 (fast)
     - 0
     - 0 router markers; KLayout DRC 3,515 markers in 4 rules, all on one uncut row
     - about 1,171,690 with the tree, repair and diodes (57% of the core with macros)
     - first routed layout
   * - 004
     - RTL freeze at commit a3098f6
     -
     -
     -
     -
     -
     - 674,795 with scan at the floorplan
     - RTL freeze and the outline
   * - 005
     - whole sign-off run of the second routed layout
     - -0.193 (sign-off)
     - -0.405 (sign-off)
     - -0.079 (slow), -0.066 (fast)
     - 0
     - 3,515 KLayout markers, all on one uncut row; 0 router markers
     - 781,210 (sign-off cell area)
     - first whole sign-off run
   * - 006
     - whole sign-off run after the rows were cut around the macros
     - -0.817 (sign-off)
     - -1.398 (sign-off)
     - -0.021 (fast)
     - 0
     - 0 KLayout markers, 0 router markers
     - 783,390 (sign-off cell area)
     - rows cut around the macros
   * - 007
     - ECO stage after routing (timing, electrical, routing and antenna checks only)
     - -0.078 (sign-off)
     - -0.280 (flow, extracted)
     - +0.025
     - 0
     - 0 router markers; KLayout DRC not run
     - 58% of the core (flow report)
     - two-step side-array read and the ECO stage

   * - 008
     - whole sign-off run on the layout of flow commit fca8c2f
     - +0.096 (sign-off)
     - 0 (sign-off)
     - +0.018 (sign-off)
     - 0
     - 0 KLayout markers, 0 router markers
     - 793,905 (sign-off cell area)
     - hold cut between clocks in shift, and a second ECO setup round
   * - 009
     - function checks only (lock, design, bench, coverage, mutants) at RTL commit 9c3e11f
     -
     -
     -
     -
     -
     -
     - the five mutant survivors
   * - 010
     - formal attempt on the ring occupancy bound (SymbiYosys), RTL commit fff946d
     -
     -
     -
     -
     -
     -
     - ring occupancy proof, undecided
   * - 011
     - whole sign-off run on the Metal5 and TopMetal1 grid, flow commit 493ee03
     - -0.0006 (sign-off)
     - -0.0006 (sign-off)
     - -0.034 (shift, fast, sign-off)
     - 0
     - 0 KLayout markers, 0 router markers
     - 795,046 (sign-off cell area)
     - first layout on the Metal5 grid
   * - 012
     - whole sign-off run on the Metal5 and TopMetal1 grid after the ECO changes, flow commit 9e5b4b3
     - +0.016 (sign-off)
     - 0 (sign-off)
     - +0.032 (sign-off)
     - 0
     - 0 KLayout markers, 0 router markers
     - 795,079 (sign-off cell area)
     - closure on the specified grid
   * - 013
     - hand-off views of run 012 read back (LEF with the kit's, Liberty with the hand-off SDC)
     -
     -
     -
     -
     -
     -
     - views read back
   * - 014
     - release 1.0 (commit 3ce1e82): release run on run 012's layout, and make signoff and make handoff from a clean clone
     - +0.016 (release), +0.003 (clean rebuild)
     - 0
     - +0.032 (both)
     - 0
     - 0 KLayout markers, 0 router markers
     - 795,079 (release), 795,090 (rebuild)
     - release 1.0
   * - 015
     - route stage twice from run 012's clock-tree database, with the database written after each step
     -
     -
     -
     -
     -
     -
     - the step that made the route stage unrepeatable
   * - 016
     - whole sign-off run, then --release, on the release 1.1 layout, flow commit 1c7ba11, RTL 71d86c1
     - +0.101 (sign-off)
     - 0 (sign-off)
     - +0.032 (sign-off)
     - 0
     - 0 KLayout markers, 0 router markers
     - 797,939 (sign-off cell area)
     - release 1.1 layout, with setup margin and repeatable
   * - 017
     - release 1.1 (commit 39221ac): make signoff, make handoff and make model-readback from a clean clone
     - +0.101
     - 0
     - +0.032
     - 0
     - 0 KLayout markers, 0 router markers
     - 797,939, the same layout as run 016
     - release 1.1 from a clean clone
   * - 018
     - ECO with the trim of port-path delay cells, whole sign-off run, then --release, on the release 1.2
       layout, flow commit 3c33085, RTL 71d86c1; make signoff from a clean clone of 3c33085
     - +0.101 (sign-off)
     - 0 (sign-off)
     - +0.021 (sign-off)
     - 0
     - 0 KLayout markers, 0 router markers
     - 797,275 (sign-off cell area)
     - release 1.2 layout, port-path delay cells trimmed
   * - 019
     - hand-off views with a typical-corner model on the release 1.2 layout (run 018), flow commit dc607d5
     -
     -
     -
     -
     -
     - 797,275, the layout of run 018
     - a typical-corner timing model of the release 1.2 layout
   * - 020
     - make gds from a clean clone of commit 2c8115a (release 1.2's design)
     -
     -
     -
     -
     -
     - 797,275, the layout of run 018 byte for byte
     - the frozen release 1.2 database rebuilt for the functional ECO
   * - 021
     - forced Scheme 2 ECO: function passes on the patched RTL; layout ECO placed, global route not converging
     - -18.225 placed (flow, slow)
     - -10,634 placed (flow, slow)
     - -0.518 placed
     - 30,965
     - 38,532 router violations at 60%, stopped
     - 6,875 cells added, 2,495 removed
     - forced Scheme 2 as a functional ECO, function closed and layout not converging
   * - 022
     - forced Scheme 2 ECO routed on the release 1.2 layout; sign-off fails on setup and nets_rerouted only
     - -3.003 (sign-off, func, slow)
     - -106.6 (sign-off)
     - 0.0065 (sign-off)
     - 0
     - 0
     - 847,994
     - forced Scheme 2 ECO routed on the release 1.2 layout, setup missed
   * - 023
     - forced Scheme 2 ECO routed again with the new nets' buffer trees and a mend of six open nets; frozen half of make signoff from a clean clone
     - -0.439 (sign-off, func, slow)
     - -11.29 (sign-off)
     - 0.0054 (sign-off)
     - 0
     - 0
     - 835,446
     - forced Scheme 2 ECO with the new nets' buffer trees, setup from -3.003 to -0.438 ns
   * - 024
     - forced Scheme 2 ECO with new flops at the register trees' leaf depth and the antenna mends; one build from an empty folder
     - -0.431 (flow, func, slow)
     - -2.460 (flow)
     - -0.002 (flow, shift, fast)
     - 0
     - 0
     - 
     - forced Scheme 2 ECO with new flops at the leaf depth, clk_core skew back to 0.392 ns
   * - 025
     - forced Scheme 2 ECO with the queue's head entry in a register; built through six stops, eco_final not completed, one clock net left open
     - -0.127 (flow, func, slow)
     - -0.233 (flow)
     - 0.014 (flow, shift, fast)
     - 0
     - 0
     - 
     - forced Scheme 2 ECO with the head entry register, setup -0.127 ns by the flow, one open clock net
   * - 026
     - release 1.3 with the first form of the reset repairs, a new layout from an empty folder; routed, not the release
     - 0.089 (sign-off, func, slow)
     - 0
     - 0.013 (sign-off, shift, fast)
     - 0
     - 0
     - 833,517
     - first new layout of release 1.3: an SRAM pin's slew miss, a die grown past the fixed outline, three faults of the mend
   * - 027
     - release 1.3 with the reset repairs in their final form, a new layout from an empty folder; signed off
     - 0.132 (sign-off, func, slow)
     - 0
     - 0.013 (sign-off, shift, fast)
     - 0
     - 0
     - 830,411
     - release 1.3: SIGNOFF PASS, 30 passed, regression 8 of 8 stops runs on the final netlist
   * - 028
     - release 1.3 built again by make signoff from a clean clone and an empty folder
     - 0.132 (sign-off, func, slow)
     - 0
     - 0.013 (sign-off, shift, fast)
     - 0
     - 0
     - 830,411
     - repeat of run 027: every stage database, the GDS and the hand-off views the same, SIGNOFF PASS
