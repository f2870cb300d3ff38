Run 027: release 1.3 layout, reset repairs in their final form
==============================================================

Release 1.3's RTL with the reset repairs as mended after run 026 (no word loaded on the clk_buf edge at
which the core reset takes effect, the input FIFO read only once realigned, a withdrawn FIFO word held on
that edge too), the flow with the slew-driver step and the outline fixed at 268 rows. Built by ``make gds
NUM_CORES=8`` from an empty build folder with the RTL, constraints and flow of commit dec7a52, in 94
minutes (route 2,170 s, ECO 2,633 s). Picture: runs/027_layout.png.

The ECO's first round found four slew misses at the Scheme 1 even buffer's address pins on the extracted
wires and upsized their drivers::

   slew driver place10407: sg13g2_buf_1 to sg13g2_buf_2
   slew driver place10408: sg13g2_buf_1 to sg13g2_buf_2

and the rounds then ran as in run 026 (eco_final: nothing to repair, setup 0.132 ns). The trim took out 4
port-path delay cells and made 32 lighter::

   eco_trim: 53 port-path delay cells, 4 to remove, 32 to make lighter
   trim_check shift fast: 36 trimmed cells, 0 with negative hold slack

Sign-off
--------

``signoff run signoff/peahen_cmp.toml --record -j 10``::

   PASS  drc          3 of 3 items passed, 2042 s
   PASS  gatesim      24 of 24 items passed, 640 s
   PASS  electrical   (no slew or capacitance miss)
   SIGNOFF PASS peahen_cmp: 30 passed; not applicable: frozen, rebuilt, levels, record

The 20 figures are in runs/signoff.csv. The worst setup path carries a byte from the unpacker's lane
register to the match window's compare registers (+0.132 ns, func, slow); the worst hold is a scan input
in shift at the fast corner (+0.013 ns). The project's own checks pass on the same layout: scan flush
through all 20 chains (the longest 392 flops), check_clocks, fourstate, trunk_spacing and check_floorplan
(68 of 68, the outline 2,086.56 x 1,043.28 um at 54.08% starting utilization, 59.48% routed).

``make handoff-views HANDOFF_RUN=027`` wrote the 13 views (LEF sha256 d0dcdbcbb66d..., GDS 73c8db64a8e4...,
final.odb 63a267b98745...). The regression report reads 8 stops runs on the final netlist (stops and
force_stops from four starts each), each with 40 clk_buf stops and 40 link drops in 22,319 to 23,237
clk_core cycles, no block lost, repeated or corrupt. ``make model-readback`` passes at the slow, typical
and fast corners (227 ports, 299 slacks within 20 ps, 23 listed).

.. list-table::
   :header-rows: 1

   * - figure
     - run 018 (release 1.2)
     - run 026
     - run 027
   * - setup slack (ns)
     - 0.101
     - 0.089
     - 0.132
   * - hold slack (ns)
     - 0.021
     - 0.013
     - 0.013
   * - synthesized cells
     - 32,965
     - 35,003
     - 35,116
   * - standard-cell area (um2)
     - 797,275
     - 833,517
     - 830,411
   * - power, workload (mW)
     -
     -
     - 84.4
   * - static IR drop
     - 1.33 mV
     -
     - 1.33 mV (0.11%)
   * - clk_core skew, slow (ns)
     - 0.392
     - 0.404
     - 0.385
   * - die (um)
     - 2,086.56 x 1,043.28
     - 2,116.80 x 1,058.40
     - 2,086.56 x 1,043.28

``signoff run signoff/peahen_cmp.toml --release -j 12`` on the same layout, after the record was
committed::

   SIGNOFF PASS peahen_cmp: 31 passed; not applicable: frozen, rebuilt, levels

Not run: a second build for the repeat, ``make signoff`` from a clean clone, and the flow-to-sign-off
slack comparison.
