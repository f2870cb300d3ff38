Run 021: forced Scheme 2 as a functional ECO, function closed and layout not converging
=======================================================================================

The patches in eco/force_scheme2/ (RTL with QUEUE_DEPTH 18 and ENTRY_LIMIT 15, model, bench) on the frozen
release 1.2 design, and the layout ECO on run 018's final.odb (sha256 93936ee66c48..., rebuilt in run 020).
The layout steps ran at 3 and 4 threads in the working checkout.

Function
--------

``make eco-bench`` (lock, design, bench, coverage, mutants of the patched copy)::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        17 of 17 items passed, 177 s
   PASS  coverage     3 of 3 items passed
   pass all: 100 % (at least 85), 30 of 30 caught (3 others proved equivalent, 1 set aside)
   pass control: 80 % (at least 70), 16 of 20 caught
   figures: bench_bytes_per_1000_cycles=1000 bench_block_latency_cycles=9
            bench_forced_bytes_per_1000_cycles=1000 bench_short_records_bytes_per_1000_cycles=1000

sign-off's gatesim ran the twelve runs on the patched design's synthesized netlist (35,739 cells against
32,965) and passed them all; the final-netlist half failed for want of a layout. On release 1.2's RTL the
patched bench's ``+test=short_records +unforced`` prints short_records_bytes_per_1000_cycles 967, release
1.2's miss. With a second mutant draw (``--seed 2``) 26 of 30 and 18 of 20 were caught; none of the
survivors of either draw lies in the new logic, and no test was added for them.

Change list
-----------

``make eco-changes``: 4,826 endpoints differ in structure from the frozen netlist, 2,841 of them outside
the changed modules. yosys proves all 2,841 equal to their frozen cones, which stay::

   registers changed 513, new 539, removed 0, cells copied 5533

Layout
------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - apply
     - 6,072 cells from the list, 70 new clock leaf buffers (ungated leaves of the register's own clock),
       872 buffers and resized cells from the repair of the new nets; 6,875 added, 2,495 removed, 0 start
       cells moved
   * - scan
     - chain 0 holds 396 flops, chains 1 to 15 hold 407, against 400 (check_floorplan: 65 checks, 15 failed)
   * - placement
     - new cells placed up to 589 um from their targets; placed timing at the slow corner WNS -18.225 ns,
       TNS -10,634 ns, hold -0.518 ns, on paths of about 25 levels of new gates with 0.05 to 0.15 pF a net
   * - global route of 7,611 nets
     - total overflow 30,965
   * - detailed route
     - stopped at 60% of the first pass with 38,532 violations

The chains cannot be fixed by stitching: 5,963 clk_core and clk_ctl flops and 542 new ones make 6,505
against 6,400 places on chains 0 to 15, whose ports are frozen. The placement spreads each new cell into the
nearest gap of the locked layout instead of placing the new logic as a group, which gives the long wires,
the setup miss and the congestion. The next attempt must take fewer flops (narrower queue entries) and
place the new cells by a global placement with every start cell locked, then detailed placement and fill.

Not run
-------

Extraction, timing repair, the final files, the GDS, the repeat build, check_clocks, trunk_spacing and the
timing of the new clk_ctl to clk_core path to the unpacker: none ran, because no layout was routed.
