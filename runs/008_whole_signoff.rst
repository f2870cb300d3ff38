Run 008: hold cut between clocks in shift, and a whole sign-off run
====================================================================

RTL at commit 9c3e11f. The flow at commit fca8c2f differs from run 007 in four ways, each from a finding of
run 007 or of this run's first try:

- The shift SDC cuts hold between clk_host, clk_core and clk_buf (with its reason in the file), so the
  shift-mode hold repair after the clock tree no longer puts delay cells on functional paths between those
  clocks; it inserted 17 hold buffers. The reset ports carry the same set_max_delay bound as in func, which
  the early run in CI had asked for.
- The ECO's slow round buffers every SRAM output whose farthest load lies more than 160 um away (46 pins),
  since sign-off's extraction read u_in_fifo B_DOUT[31] at 87.9 fF on a 306 um route where the ECO's own
  extraction stayed under 64 fF.
- The first try of the stage stopped in its fast round: the slow round's antenna repair had placed
  ANTENNA_79 across the match window region's edge (DPL-0033). New cells are now legalized after each
  antenna repair, in the route stage too.
- The second try left setup at -0.029 ns through a sg13g2_buf_1 that the slow round's repair_design had
  added on a net with 0.234 pF of extracted load. A second slow round now repairs setup on the extracted
  wires (4 nets routed again), and the ECO's repair_design no longer repairs fanout, which it counts with
  antenna diodes.

Flow stages at 8 threads: synthesis 17 s, floorplan 7 s, placement 101 s, clock tree 86 + 46 + 61 s,
route 835 s, ECO about 14 minutes.

.. list-table::
   :header-rows: 1

   * - item
     - routed (flow report, extracted)
     - after the ECO stage (sign-off)
   * - setup WNS, func slow
     - +0.057 ns
     - +0.096 ns, no endpoint misses
   * - hold WNS
     - -0.026 ns (fast)
     - +0.018 ns
   * - global route overflow
     - 0
     -
   * - router DRC, antennas
     - 0, 0
     - 0, 0; KLayout DRC passes (density not checked)
   * - cell area
     -
     - 793,905 um2 (57.7% of the core after routing, project check)
   * - wire length
     -
     - 2,115,390 um
   * - power
     -
     - 80.6 mW

The whole run ``signoff run signoff/peahen_cmp.toml --record -j 6`` (18 minutes) passed 28 checks, had
frozen, rebuilt and levels not applicable, and failed only on the three pending rows, which no longer
matched a failure. The tool's lines for those::

   FAIL  electrical   19 of 20 items passed, 288 s
           fail pending/*: nothing fails under the pending row peahen_cmp:electrical:*: remove the row
   FAIL  slack        39 of 40 items passed, 289 s
           fail pending/setup/*: nothing fails under the pending row peahen_cmp:slack:setup/*: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row peahen_cmp:record: remove the row
           note: 18 figures were written to runs/signoff.csv, not compared
   figures: bench_bytes_per_1000_cycles=1000 ... cell_area_um2=7.9391e+05 wire_length_um=2.1154e+06
            power_mw=80.603 period_ns=7.2727 setup_slack_ns=0.096438 hold_slack_ns=0.018208

The rows were removed (commit ecbc0cb) and the whole run ``signoff run signoff/peahen_cmp.toml -j 6`` was
made again on the same layout, with the same figures::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS peahen_cmp: 31 passed; not applicable: frozen, rebuilt, levels

Its notes say what the checks left out: equivalence and the RTL comparison only with scan_en = 0 and
test_mode = 0; crossings by structure only, with rst_core_n listed with a reason and not verified, and the
shift mode not searched; LVS and DRC not inside the kit's SRAMs; DRC without density rules; power from
activity without cell delays (no glitch power); static IR with ideal supplies over the TopMetal1 pins.

The project's own checks on this layout (the commands that ``make signoff`` runs):

- check_clocks: insertion at most 1.475 ns (clk_core, slow); skew 0.400 ns on clk_core, 0.239 ns on
  clk_host, 0.075 ns on clk_buf and 0.001 ns on clk_ctl at the slow corner; 0.180, 0.110, 0.031 and 0.000 ns
  at the fast corner. 8 passed, 0 failed.
- scan_flush on the final netlist: 20 passed, 0 failed.
- fourstate on the final netlist: 420 cycles, none with an unknown control output.
- check_floorplan: 64 checks, 0 failed; 20 chains traced, 57.70% of the core after routing.

``make signoff`` from a clean checkout of commit ecbc0cb, at 8 threads with sign-off at 4 jobs, took 54
minutes, rebuilt the layout and ended in ``SIGNOFF PASS peahen_cmp: 31 passed`` with the same figures
line (setup_slack_ns=0.096438, hold_slack_ns=0.018208, wire_length_um=2.1154e+06). Its own checks gave the
same results as above. The two GDS files have the same 5,270,145 records and differ only in the dates
of the BGNLIB record and of the 374 BGNSTR records. ``make handoff`` in that checkout took one minute.

The layout picture is runs/layout.png.
