Run 016: release 1.1 layout, with setup margin and repeatable
=============================================================

RTL at commit 71d86c1, bench and cases as locked, flow at commit 1c7ba11 (the layout's databases are
those of flow commit f83c6ad, and 1c7ba11 only writes the GDS without time stamps). Built by ``make gds
NUM_CORES=8`` in the working checkout, and a second time beside it in a clone whose build folder started
empty at commit 6868d96 and was brought to f83c6ad by git pull, each stage being rebuilt there when its
inputs changed. ``signoff run signoff/peahen_cmp.toml -j 8 --record`` on it::

   PASS  slack        39 of 39 items passed, 127 s
   PASS  clocks       25 of 25 items passed, 309 s
   SIGNOFF PASS peahen_cmp: 30 passed; not applicable: frozen, rebuilt, levels, record

and then ``--release -j 6``::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS peahen_cmp: 31 passed; not applicable: frozen, rebuilt, levels

The project's own checks pass on the same layout: scan_flush (20 chains), check_clocks (all four clocks
at both corners), fourstate (420 cycles, no unknown control output), trunk_spacing (451 trunk nets,
67,239 um, nothing closer than 0.42 um) and check_floorplan (67 checks, 57.90% after routing).

Causes and fixes
----------------

Run 012's worst clk_core path spent 3.2 ns in a buffer tree on ``u_in_fifo.read_addr[0]``, which selected
the side-array entry in all 16 groups. Each group now steps its own copy of the four low read-address
bits (RTL commit 71d86c1, 64 flops). That path class now has 0.767 ns of slack
(``read_gray[0]`` to ``side_group[0]``). Bench, coverage and mutants pass with the same five survivors.

The flow's final timing did not agree with sign-off's, for two reasons found by scripts/slack_compare:

- write_corner_parasitics scaled the fast SPEF by 0.88/1.12 (0.786) and the typical one by 1/0.88,
  because each adjust_rc scales the values as extracted and not the last ones. Each corner now gets its
  own factor.
- Every session read the constraints before the parasitics. The constraints measure the clock tree as
  they are read, so the virtual clocks took latencies from pin capacitance alone (vclk_ctl 1.008 ns
  against sign-off's 1.657 ns at the slow corner). The parasitics are now loaded first.

Hold was repaired with both corners loaded in the cts stage, which mixed the latencies of clk_ctl and of
the virtual clocks, and on the global route. Hold is now repaired between registers of one clock with
both corners loaded (so that repair sees the slow corner's setup slack), and for the ports and the
clk_core and clk_ctl paths one corner and one mode a session. A first attempt that repaired every hold
path at the fast corner alone put a 0.71 ns delay cell on ``u_core_back.guard.read_pointer[1]`` and left
a path to the Scheme 1 SRAM's A_MEN 0.194 ns short of setup at the slow corner (cts_slow report). A second
attempt that left hold on the global route to the ECO put 73 delay cells at SRAM pins in one round, whose
incremental global route overflowed (GRT-0116) and whose detailed route then stopped on congested guides
(DRT-0352). The route stage therefore repairs hold between registers again, on the global route.

The ECO repairs setup to 70 ps. Its rounds, with the lines that they printed::

   eco_clock: 0 clock pins over 0.140 ns
   eco_slow: 54 macro outputs reach further than 160 um
   eco_slow: 1643 nets to route again
   eco_setup: nothing to repair          (worst slack max 0.101)
   eco_hold: 675 nets to route again     (49 endpoints, 42 hold buffers)
   eco_fast: nothing to repair
   eco_slow_hold: nothing to repair
   eco_shift: 15 nets to route again
   eco_shift_slow: nothing to repair
   eco_final: nothing to repair

The stage took 1,214 s.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 012 (release 1.0)
     - run 016
   * - setup, worst (ns)
     - +0.016
     - +0.101
   * - hold, worst (ns)
     - +0.032
     - +0.032
   * - hold at the slow corner, func (ns)
     - +0.206
     - +0.175
   * - clock-pin slew at typical (ps)
     - 126.5
     - 130.7
   * - cells, sign-off count
     - 29,681
     - 30,149
   * - standard-cell area (um2)
     - 795,079
     - 797,939
   * - delay cells and hold buffers, their area (um2)
     - 1,146, 18,712
     - 584, 9,537
   * - power (mW)
     - 80.43
     - 81.32
   * - static IR, VDD and VSS (mV)
     - 1.22, 1.37
     - 1.33, 1.20
   * - wire length (um), of it on Metal5
     - 2,120,499, 241,755
     - 2,127,327, 262,359
   * - clk_core insertion and skew, slow (ns, check_clocks)
     - 1.582, 0.400
     - 1.473, 0.392
   * - utilization after routing (check_floorplan)
     - 57.76%
     - 57.90%

The standard-cell area rises by 2,860 um2 although the delay cells give back 9,175 um2. The other
12,035 um2 lie in the 64 new flops with their incrementers and in different tree and repair buffers,
which were not separated. Power rises by 0.88 mW, of which 0.42 mW in the clock tree (28.45 to 28.87 mW),
which now reaches 64 more flops.

Flow against sign-off
---------------------

``make slack-compare`` times the 100 worst setup and hold endpoints of each mode and corner on the
flow's final database as the ECO's report step loads it, and matches them with sign-off's slack of the
same endpoint (flow minus sign-off, in ps).

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - run 012, mean and spread
     - run 012, largest
     - run 016, mean and spread
     - run 016, largest
   * - func, slow, setup
     - 0.00, 0.00
     - 0.00
     - 0.00, 0.00
     - 0.00
   * - func, slow, hold
     - +0.61, 3.75
     - +21.80
     - 0.00, 0.00
     - 0.00
   * - func, fast, setup
     - +59.74, 33.63
     - +117.70
     - 0.00, 0.00
     - 0.00
   * - func, fast, hold
     - -7.24, 9.07
     - -32.85
     - 0.00, 0.00
     - 0.00
   * - shift, slow, setup
     - -0.20, 11.66
     - -19.92
     - 0.00, 0.00
     - 0.00
   * - shift, slow, hold
     - +0.50, 3.11
     - +18.02
     - 0.00, 0.00
     - 0.00
   * - shift, fast, setup
     - +13.67, 31.26
     - +64.08
     - 0.00, 0.00
     - 0.00
   * - shift, fast, hold
     - -9.07, 8.02
     - -33.08
     - 0.00, 0.00
     - 0.00

Run 012's column was measured with the flow's earlier loading (constraints before parasitics, fast SPEF
at 0.786). Across every endpoint, not only the worst 100, run 012's port paths differed by up to 648 ps
at the slow corner. What still separates a round's own view from sign-off is that a round times the
nets that it adds on placement estimates, until the next round extracts them, which the 70 ps margin
covers. eco_slow repaired to that margin and the next round read +0.101 ns on the extracted wires.

What limits the margin
~~~~~~~~~~~~~~~~~~~~~~

The worst clk_core paths now run from the unpacker's lane register to the window's compare registers,
the fan-out of each byte to all 320 entries that the requirements name as a known risk:
``u_unpacker.lane[0]`` to ``u_match_window.g_slice[9].slice_compare[18]`` at +0.101 ns, with the largest
stage a sg13g2_nor4_1 of 0.629 ns, and four more such endpoints under +0.19 ns. The next class is the
match loop itself (``slice_compare`` to ``slice_state``), from +0.220 ns.

Delay cells
-----------

``make delay-cells`` classes every delay cell and hold buffer of the final netlist by the stage that
inserted it and the path that it sits on. All are sg13g2_dlygate4sd3_1.

.. list-table::
   :header-rows: 1

   * - class
     - run 012
     - run 016
   * - input port
     - 83
     - 40
   * - output port
     - 199
     - 40
   * - macro pin
     - 170
     - 161
   * - crossing (clk_core and clk_ctl)
     - 239
     - 23
   * - register to register
     - 455
     - 320
   * - total
     - 1,146
     - 584

In run 012, 950 of them came from cts_func, the one hold repair with both corners loaded. In run 016
they come from cts_hold (378), cts_fast (16), cts_shift_fast (74), the route stage (31), eco_hold (80)
and eco_shift (5). The port chains are now one cell long, where s_axil_rdata had four in series. Every
port cell of run 016 but the scan inputs' was inserted in ``shift``, whose port budgets have a minimum
of 0.0 ns on every functional port (the west inputs have 0.4 ns in ``func``).

scripts/port_delay_need.tcl times the worst hold path through each of the 78 port-path cells, one mode
and corner a session, and subtracts the cell's own delay. The worst case of every cell is at the fast
corner in ``shift``:

.. list-table::
   :header-rows: 1

   * - hold slack without the cell
     - cells
   * - below 0
     - 44
   * - 0 to 50 ps, the repair margin
     - 22
   * - 50 to 89 ps
     - 12

The 12 cells of the last row (``s_axis_tdata`` and ``scan_in`` bits, for example hold15391 at +0.089 ns)
were inserted at placement, where the margin held, and the routed wires added the rest. Sign-off does not
need them, and the flow has no step that removes a delay cell. They stay, and are listed as open.

Worst port hold slack, at sign-off:

.. list-table::
   :header-rows: 1

   * - mode
     - slow (ns)
     - fast (ns)
   * - func
     - +0.304 (scan_in[10])
     - +0.072 (scan_in[10])
   * - shift
     - +0.201 (s_axis_tdata[2])
     - +0.050 (s_axis_tdata[2])

Repeatability
-------------

The second clone and the working checkout gave byte-identical databases at every stage, sha256 (first 12
hex digits):

.. list-table::
   :header-rows: 1

   * - file
     - both builds
   * - synth.v
     - 63dfe6b75439
   * - place.odb
     - 7d17c94c65cd
   * - cts.odb
     - 5fa7bc1120fd
   * - routed.odb
     - 34e7bdbee628
   * - final.odb
     - 9a6aea8ec34b
   * - final.def
     - 66c976ca8c8a
   * - final.v
     - ad946ec793cc
   * - final.gds (flow commit 1c7ba11)
     - f39bdbb5e7a0

The GDS files of flow commit f83c6ad differed between the two builds although both final.def files were
the same. Written again from those DEF files without KLayout's time stamps they were identical, so the
writer now leaves the stamps out. The SPEF files differ only in their DATE line. Run 015 names the step that
varied before.

Worst paths after the ECO
-------------------------

The worst setup and hold path of each path group, in both modes at the slow and fast corners, from
sign-off's reports, as in run 012. The last column is the largest single increment on the data path. The
table was written by scripts/path_summary.py.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - group
     - startpoint
     - endpoint
     - slack (ns)
     - largest stage (ns)
   * - func
     - slow
     - setup
     - asynchronous
     - ``rst_core_leaf[4]$_DFF_PN0_``
     - ``u_match_window.g_slice[4].slice_valid[14]$_DFF_PN0_``
     - +2.298
     - ``fanout15457/X (sg13g2_buf_1) 0.807``
   * - func
     - slow
     - setup
     - path delay
     - ``u_out_fifo.side[40][0]$_DFFE_PP_``
     - ``u_out_fifo.stage_code[0]$_DFFE_PN0P_``
     - +3.835
     - ``_35891_/Y (sg13g2_nor4_1) 0.569``
   * - func
     - slow
     - setup
     - clk_buf
     - ``m_axis_tready (input port clocked by vclk_buf)``
     - ``u_out_fifo.read_addr[7]$_DFFE_PN0P_``
     - +0.828
     - ``_25509_/Y (sg13g2_nor3_1) 0.302``
   * - func
     - slow
     - setup
     - clk_core
     - ``u_unpacker.lane[0]$_DFFE_PN0P_``
     - ``u_match_window.g_slice[9].slice_compare[18]$_DFF_P_``
     - +0.101
     - ``u_match_window.cell_2093/Y (sg13g2_nor4_1) 0.629``
   * - func
     - slow
     - setup
     - clk_ctl
     - ``u_ctl_regs.in_bytes[9]$_DFFE_PN0N_``
     - ``u_ctl_regs.s_axil_rdata[9]$_DFFE_PN0P_``
     - +4.930
     - ``u_ctl_regs.in_bytes[9]$_DFFE_PN0N_/Q (sg13g2_sdfrbpq_1) 0.479``
   * - func
     - slow
     - setup
     - clk_host
     - ``s_axis_tvalid (input port clocked by vclk_host)``
     - ``u_in_fifo.s_axis_tready$_DFF_PN0_``
     - +1.627
     - ``_29866_/Y (sg13g2_a21oi_1) 0.218``
   * - func
     - slow
     - setup
     - vclk_buf
     - ``u_out_fifo.m_axis_tuser$_DFFE_PN0P_``
     - ``m_axis_tuser (output port clocked by vclk_buf)``
     - +3.573
     - ``u_out_fifo.m_axis_tuser$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.703``
   * - func
     - slow
     - setup
     - vclk_ctl
     - ``u_ctl_regs.s_axil_rdata[31]$_DFFE_PN0P_``
     - ``s_axil_rdata[31] (output port clocked by vclk_ctl)``
     - +5.987
     - ``hold15543/X (sg13g2_dlygate4sd3_1) 0.843``
   * - func
     - slow
     - setup
     - vclk_host
     - ``u_in_fifo.s_axis_tready$_DFF_PN0_``
     - ``s_axis_tready (output port clocked by vclk_host)``
     - +3.740
     - ``u_in_fifo.s_axis_tready$_DFF_PN0_/Q (sg13g2_sdfrbpq_2) 0.517``
   * - func
     - slow
     - hold
     - asynchronous
     - ``u_rst_core_sync.second_stage$_DFF_PN0_``
     - ``u_rst_ctl_power_sync.first_stage$_DFF_PN0_``
     - +0.653
     - ``u_rst_core_sync.second_stage$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.329``
   * - func
     - slow
     - hold
     - clk_buf
     - ``u_out_fifo.read_addr[6]$_DFFE_PN0P_``
     - ``u_out_fifo.u_sram.u_macro``
     - +0.244
     - ``u_out_fifo.read_addr[6]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.471``
   * - func
     - slow
     - hold
     - clk_core
     - ``u_core_back.s1_packer.hold_word[126]$_DFFE_PN0P_``
     - ``u_core_back.s1_buffer.odd_sram.u_macro``
     - +0.175
     - ``u_core_back.s1_packer.hold_word[126]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.456``
   * - func
     - slow
     - hold
     - clk_ctl
     - ``s_axil_bready (input port clocked by vclk_ctl)``
     - ``u_ctl_regs.s_axil_bvalid$_DFFE_PN0P_``
     - +0.359
     - ``input5501/X (sg13g2_buf_4) 0.135``
   * - func
     - slow
     - hold
     - clk_host
     - ``u_in_fifo.beat_data[26]$_DFF_PN0_``
     - ``u_in_fifo.u_sram.u_macro``
     - +0.175
     - ``hold14951/X (sg13g2_dlygate4sd3_1) 0.554``
   * - func
     - slow
     - hold
     - vclk_buf
     - ``u_out_fifo.m_axis_tdata[1]$_DFFE_PN0P_``
     - ``m_axis_tdata[1] (output port clocked by vclk_buf)``
     - +0.403
     - ``u_out_fifo.m_axis_tdata[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.329``
   * - func
     - slow
     - hold
     - vclk_ctl
     - ``u_ctl_regs.s_axil_rresp[1]$_DFFE_PN0P_``
     - ``s_axil_rresp[1] (output port clocked by vclk_ctl)``
     - +0.896
     - ``hold15301/X (sg13g2_dlygate4sd3_1) 0.561``
   * - func
     - slow
     - hold
     - vclk_host
     - ``u_in_fifo.s_axis_tready$_DFF_PN0_``
     - ``s_axis_tready (output port clocked by vclk_host)``
     - +0.514
     - ``u_in_fifo.s_axis_tready$_DFF_PN0_/Q (sg13g2_sdfrbpq_2) 0.462``
   * - func
     - fast
     - setup
     - asynchronous
     - ``rst_core_leaf[4]$_DFF_PN0_``
     - ``u_match_window.g_slice[4].slice_valid[16]$_DFF_PN0_``
     - +5.279
     - ``fanout15457/X (sg13g2_buf_1) 0.276``
   * - func
     - fast
     - setup
     - path delay
     - ``u_out_fifo.side[40][0]$_DFFE_PP_``
     - ``u_out_fifo.stage_code[0]$_DFFE_PN0P_``
     - +5.827
     - ``_35891_/Y (sg13g2_nor4_1) 0.198``
   * - func
     - fast
     - setup
     - clk_buf
     - ``m_axis_tready (input port clocked by vclk_buf)``
     - ``u_out_fifo.read_addr[7]$_DFFE_PN0P_``
     - +3.216
     - ``_25509_/Y (sg13g2_nor3_1) 0.118``
   * - func
     - fast
     - setup
     - clk_core
     - ``u_clk_div2.ctl_phase$_DFF_PN0_``
     - ``ctl_phase (output port clocked by clk_core)``
     - +3.389
     - ``u_clk_div2.ctl_phase$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.265``
   * - func
     - fast
     - setup
     - clk_ctl
     - ``u_ctl_regs.in_bytes[9]$_DFFE_PN0N_``
     - ``u_ctl_regs.s_axil_rdata[9]$_DFFE_PN0P_``
     - +6.068
     - ``u_ctl_regs.in_bytes[9]$_DFFE_PN0N_/Q (sg13g2_sdfrbpq_1) 0.194``
   * - func
     - fast
     - setup
     - clk_host
     - ``s_axis_tvalid (input port clocked by vclk_host)``
     - ``u_in_fifo.s_axis_tready$_DFF_PN0_``
     - +3.396
     - ``_30039_/Y (sg13g2_nor4_1) 0.086``
   * - func
     - fast
     - setup
     - vclk_buf
     - ``u_out_fifo.m_axis_tuser$_DFFE_PN0P_``
     - ``m_axis_tuser (output port clocked by vclk_buf)``
     - +4.283
     - ``u_out_fifo.m_axis_tuser$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.258``
   * - func
     - fast
     - setup
     - vclk_ctl
     - ``u_ctl_regs.s_axil_rdata[31]$_DFFE_PN0P_``
     - ``s_axil_rdata[31] (output port clocked by vclk_ctl)``
     - +6.994
     - ``hold15543/X (sg13g2_dlygate4sd3_1) 0.339``
   * - func
     - fast
     - setup
     - vclk_host
     - ``u_in_fifo.s_axis_tready$_DFF_PN0_``
     - ``s_axis_tready (output port clocked by vclk_host)``
     - +4.227
     - ``u_in_fifo.s_axis_tready$_DFF_PN0_/Q (sg13g2_sdfrbpq_2) 0.208``
   * - func
     - fast
     - hold
     - asynchronous
     - ``rst_core_leaf[2]$_DFF_PN0_``
     - ``u_in_fifo.reopen$_DFFE_PN0P_``
     - +0.254
     - ``rst_core_leaf[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.132``
   * - func
     - fast
     - hold
     - clk_buf
     - ``u_out_fifo.read_addr[6]$_DFFE_PN0P_``
     - ``u_out_fifo.u_sram.u_macro``
     - +0.032
     - ``u_out_fifo.read_addr[6]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.191``
   * - func
     - fast
     - hold
     - clk_core
     - ``u_core_back.s1_packer.hold_word[16]$_DFFE_PN0P_``
     - ``u_core_back.s1_buffer.even_sram.u_macro``
     - +0.048
     - ``u_core_back.s1_packer.hold_word[16]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.164``
   * - func
     - fast
     - hold
     - clk_ctl
     - ``s_axil_bready (input port clocked by vclk_ctl)``
     - ``u_ctl_regs.s_axil_bvalid$_DFFE_PN0P_``
     - +0.119
     - ``input5501/X (sg13g2_buf_4) 0.055``
   * - func
     - fast
     - hold
     - clk_host
     - ``u_in_fifo.beat_data[28]$_DFF_PN0_``
     - ``u_in_fifo.u_sram.u_macro``
     - +0.056
     - ``hold14963/X (sg13g2_dlygate4sd3_1) 0.237``
   * - func
     - fast
     - hold
     - vclk_buf
     - ``u_out_fifo.m_axis_tdata[1]$_DFFE_PN0P_``
     - ``m_axis_tdata[1] (output port clocked by vclk_buf)``
     - +0.139
     - ``u_out_fifo.m_axis_tdata[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.138``
   * - func
     - fast
     - hold
     - vclk_ctl
     - ``u_ctl_regs.s_axil_rresp[1]$_DFFE_PN0P_``
     - ``s_axil_rresp[1] (output port clocked by vclk_ctl)``
     - +0.347
     - ``hold15301/X (sg13g2_dlygate4sd3_1) 0.244``
   * - func
     - fast
     - hold
     - vclk_host
     - ``u_in_fifo.s_axis_tready$_DFF_PN0_``
     - ``s_axis_tready (output port clocked by vclk_host)``
     - +0.170
     - ``u_in_fifo.s_axis_tready$_DFF_PN0_/Q (sg13g2_sdfrbpq_2) 0.186``
   * - shift
     - slow
     - setup
     - path delay
     - ``rst_host_n (input port clocked by clk_host)``
     - ``u_rst_drop_sync.first_stage$_DFF_PN0_``
     - +6.135
     - ``input5486/X (sg13g2_buf_4) 0.349``
   * - shift
     - slow
     - setup
     - clk_buf
     - ``m_axis_tready (input port clocked by clk_buf)``
     - ``u_out_fifo.read_addr[7]$_DFFE_PN0P_``
     - +25.694
     - ``_25509_/Y (sg13g2_nor3_1) 0.302``
   * - shift
     - slow
     - setup
     - clk_core
     - ``s_axil_wvalid (input port clocked by clk_core)``
     - ``u_ctl_regs.write_word[0]$_DFFE_PN0P_``
     - +27.246
     - ``_30399_/X (sg13g2_and4_1) 0.345``
   * - shift
     - slow
     - setup
     - clk_host
     - ``s_axis_tvalid (input port clocked by clk_host)``
     - ``u_in_fifo.s_axis_tready$_DFF_PN0_``
     - +26.611
     - ``_29866_/Y (sg13g2_a21oi_1) 0.218``
   * - shift
     - slow
     - hold
     - clk_buf
     - ``u_out_fifo.read_addr[6]$_DFFE_PN0P_``
     - ``u_out_fifo.u_sram.u_macro``
     - +0.244
     - ``u_out_fifo.read_addr[6]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.471``
   * - shift
     - slow
     - hold
     - clk_core
     - ``u_core_back.s1_packer.hold_word[126]$_DFFE_PN0P_``
     - ``u_core_back.s1_buffer.odd_sram.u_macro``
     - +0.175
     - ``u_core_back.s1_packer.hold_word[126]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.456``
   * - shift
     - slow
     - hold
     - clk_host
     - ``u_in_fifo.beat_data[26]$_DFF_PN0_``
     - ``u_in_fifo.u_sram.u_macro``
     - +0.175
     - ``hold14951/X (sg13g2_dlygate4sd3_1) 0.554``
   * - shift
     - fast
     - setup
     - path delay
     - ``rst_host_n (input port clocked by clk_host)``
     - ``u_rst_drop_sync.first_stage$_DFF_PN0_``
     - +6.666
     - ``input5486/X (sg13g2_buf_4) 0.130``
   * - shift
     - fast
     - setup
     - clk_buf
     - ``m_axis_tready (input port clocked by clk_buf)``
     - ``u_out_fifo.read_addr[7]$_DFFE_PN0P_``
     - +28.100
     - ``_25509_/Y (sg13g2_nor3_1) 0.118``
   * - shift
     - fast
     - setup
     - clk_core
     - ``s_axil_wvalid (input port clocked by clk_core)``
     - ``u_ctl_regs.write_word[0]$_DFFE_PN0P_``
     - +28.601
     - ``_30399_/X (sg13g2_and4_1) 0.142``
   * - shift
     - fast
     - setup
     - clk_host
     - ``s_axis_tvalid (input port clocked by clk_host)``
     - ``u_in_fifo.s_axis_tready$_DFF_PN0_``
     - +28.418
     - ``_30039_/Y (sg13g2_nor4_1) 0.086``
   * - shift
     - fast
     - hold
     - clk_buf
     - ``u_out_fifo.read_addr[6]$_DFFE_PN0P_``
     - ``u_out_fifo.u_sram.u_macro``
     - +0.032
     - ``u_out_fifo.read_addr[6]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.191``
   * - shift
     - fast
     - hold
     - clk_core
     - ``u_core_back.s1_packer.hold_word[16]$_DFFE_PN0P_``
     - ``u_core_back.s1_buffer.even_sram.u_macro``
     - +0.048
     - ``u_core_back.s1_packer.hold_word[16]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.164``
   * - shift
     - fast
     - hold
     - clk_host
     - ``s_axis_tdata[2] (input port clocked by clk_host)``
     - ``u_in_fifo.beat_data[2]$_DFF_PN0_``
     - +0.050
     - ``clkbuf_leaf_11_clk_host_regs/X (sg13g2_buf_8) 0.055``

Not checked
-----------

What sign-off leaves out is as in run 012: equivalence only with scan_en = 0 and test_mode = 0, crossings
by structure, the SRAMs as black boxes to DRC and LVS, DRC without density rules, and IR with ideal
supplies over the TopMetal1 pins. The "hold slack without the cell" figures subtract each cell's delay
from the slack through it and do not time the changed net. The second clone was built beside the working
checkout at the same thread count; the build of the release commit from an empty folder is run 017.
