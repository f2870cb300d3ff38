Run 018: release 1.2 layout, port-path delay cells trimmed
==========================================================

RTL at commit 71d86c1, bench and cases as locked, flow at commit 3c33085. The flow differs from run 016's
(commit 1c7ba11) by one step at the end of the ECO, the trim of port-path delay cells, and by splitting
the ECO's rerouting procedure in two. Built by ``make gds NUM_CORES=8`` in the working checkout on run
016's build folder: the route stage ran again, since flow/lib/eco.tcl had changed, and wrote the same
routed.odb (34e7bdbee628, first 12 hex digits of sha256); the ECO stage then ran its rounds as in run 016
and the trim after them, in 1,694 s.

Why
---

Run 016 left 80 delay cells on port paths, all sg13g2_dlygate4sd3_1, and the flow had no step that takes
one out. Timed one mode and corner a session, 12 of them would have left 50 to 89 ps of hold slack
without them and 22 more from 0 to 50 ps: sign-off needed neither group. Every such cell had been placed
by a hold repair on placement estimates (cts_shift_fast, cts_hold) or by an ECO round, each with the
repair margin of 50 ps, and the routed wires then added to the slack.

The trim
--------

After the last ECO round, four sessions (``func`` and ``shift`` at the slow and the fast corner) time
each delay cell that a chain of buffers and delay cells joins to a signal port, on the extracted wires of
the last database: the worst hold slack through the cell less its own delay on that path, and the worst
hold slack through it as sg13g2_dlygate4sd1_1 and sd2_1. A fifth session takes the cell out, or makes it
the lightest cell, whose worst estimate over the four is at least 20 ps, one cell per port, and routes
the changed nets again. After the final extraction, a check in each mode and corner times the paths of
every trimmed cell and fails the stage on a negative hold slack. The specification's section Timing
repair gives the reason for the 20 ps. The tool's lines::

   need: 80 port-path delay cells timed                (four times)
   eco_trim: 80 port-path delay cells, 36 to remove, 42 to make lighter
   eco_trim: 120 nets to route again
   trim_check func slow: 78 trimmed cells, 0 with negative hold slack
   trim_check func fast: 78 trimmed cells, 0 with negative hold slack
   trim_check shift slow: 78 trimmed cells, 0 with negative hold slack
   trim_check shift fast: 78 trimmed cells, 0 with negative hold slack

The detailed route of the trim ended with 0 violations and 0 antenna violations.

.. list-table::
   :header-rows: 1

   * - ports
     - cells
     - action
   * - s_axis_tdata, s_axis_tkeep, s_axis_tlast
     - 30
     - removed
   * - scan_in
     - 10
     - 6 removed, 4 made sg13g2_dlygate4sd1_1
   * - s_axil_rdata
     - 32
     - 26 made sd1_1, 4 made sd2_1, 2 kept as sd3_1
   * - s_axil_rresp[1]
     - 1
     - made sd2_1
   * - s_axil_arready, s_axil_awready and s_axil_wready (one cell), s_axil_bresp[1], s_axil_bvalid,
       s_axil_rvalid, irq_error, irq_stop
     - 7
     - made sd1_1

By the need step's estimate, each of the 44 cells that stay would leave negative hold slack if taken out. The two kept as sd3_1
(``hold15287`` on s_axil_rdata[0], ``hold15290`` on s_axil_rdata[5]) bind in ``shift`` at the slow
corner, where sd2_1 was estimated at +0.0104 and +0.0196 ns, under the 20 ps.

The estimates against the final wires, over the 78 trimmed cells (measured less estimated):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - smallest measured slack (ns)
     - difference, from and to (ns)
     - mean (ns)
   * - func slow
     - +0.1556
     - -0.0157 to +0.0178
     - -0.0032
   * - func fast
     - +0.0259
     - -0.0047 to +0.0052
     - -0.0011
   * - shift slow
     - +0.1556
     - -0.0159 to +0.0178
     - -0.0033
   * - shift fast
     - +0.0211
     - -0.0047 to +0.0051
     - -0.0012

The step was first run as a one-off command on run 016's final database in a scratch folder, and its trimmed
database there (93936ee66c48) is the eco_trim.odb and the final.odb of this build, byte for byte.

The check seen to fail
----------------------

On a copy of the flow with the trim's margin set to -0.100 ns, the trim took out 71 cells and made 9
lighter, and the check ended::

   trim_check shift fast: 80 trimmed cells, 36 with negative hold slack
   [ERROR FLW-0057] 36 trimmed port paths miss hold in shift at fast, see trim_check_shift_fast.tsv

with exit code 1, the worst at -0.0628 ns (``hold15301``, estimated at -0.0699). A need table with one
slack written as ``0.0x3`` stopped the trim with FLW-0052 (cannot read the line). ``make port-hold``,
new in this run, stops with FLW-0060 when no port has a timed hold path (an empty SDC).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 016 (release 1.1)
     - run 018
   * - setup, worst (ns)
     - +0.101
     - +0.101
   * - hold, worst (ns)
     - +0.032
     - +0.021 (s_axil_rdata[6], shift, fast)
   * - delay cells and hold buffers (``make delay-cells``)
     - 584 (9,537 um2)
     - 548 (8,872 um2)
   * - of them on port paths
     - 80, all sd3_1
     - 44: 2 sd3_1, 5 sd2_1, 37 sd1_1
   * - placed cells (sign-off)
     - 44,156
     - 44,120
   * - standard-cell area (sign-off, um2)
     - 797,939
     - 797,275
   * - power (sign-off, mW)
     - 81.316
     - 81.310
   * - leakage (sign-off, uW)
     - 11.05
     - 11.03

Power falls by 6 uW only, since the trimmed cells sit on ports that the power check's activity barely
toggles. Worst hold slack at each port, from ``make port-hold`` on the final database (equal to sign-off's,
below):

.. list-table::
   :header-rows: 1

   * - mode
     - slow (ns), run 016
     - slow (ns), run 018
     - fast (ns), run 016
     - fast (ns), run 018
   * - func
     - +0.304 (scan_in[10])
     - +0.156 (scan_in[16])
     - +0.072 (scan_in[10])
     - +0.026 (scan_in[16])
   * - shift
     - +0.201 (s_axis_tdata[2])
     - +0.156 (scan_in[16])
     - +0.050 (s_axis_tdata[2])
     - +0.021 (s_axil_rdata[6])

Sign-off
--------

``signoff run signoff/peahen_cmp.toml -j 6 --record`` on the layout, in 18 minutes::

   PASS  slack        39 of 39 items passed, 209 s
   PASS  clocks       25 of 25 items passed, 383 s
   SIGNOFF PASS peahen_cmp: 30 passed; not applicable: frozen, rebuilt, levels, record

and ``--release -j 6``, in 8 minutes::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS peahen_cmp: 31 passed; not applicable: frozen, rebuilt, levels

The project's own checks pass on the same layout: scan_flush (20 chains), check_clocks (the figures of run
016 at both corners: clk_core slow insertion 1.082 to 1.473 ns, skew 0.392 ns), fourstate, trunk_spacing
(451 trunk nets, nothing closer than 0.42 um) and check_floorplan (67 checks, 57.87% after routing).
``make slack-compare`` finds the flow's final slack equal to sign-off's on the 100 worst setup and hold
endpoints of each mode and corner (mean 0.00 ps, spread 0.00 ps, none missing).

Hand-off views and model read-back
----------------------------------

``make handoff-views HANDOFF_RUN=018`` wrote the views in 265 s. The LEF abstract is byte-identical to run
016's (195287cf02ad), so the pin table of the integration notes stands. The regression result reads the
same as in run 016: 8 stops runs on the final netlist, each with 40 clk_buf stops and 40 link drops in
22,112 to 23,073 clk_core cycles, 564 blocks compared with the reference model, none lost, repeated or
corrupt. ``make model-readback``::

   slow: 226 ports, 321 slacks compared, 295 within 20 ps, 26 listed, 131 untimed and listed
   fast: 226 ports, 321 slacks compared, 296 within 20 ps, 25 listed, 131 untimed and listed

The largest unlisted differences are 18.6 ps (s_axil_wvalid hold, slow) and 19.9 ps (scan_in[15] hold,
fast, over 20 ps and listed in run 016). Each corner's model is written in a session that loads that
corner alone; had the fast model taken the slow corner's clock-to-output delays, its output hold slacks
would differ from the fast netlist's by far more than 20 ps.

A rebuild at another thread count
---------------------------------

While the record run was reading the layout, ``make delay-cells NUM_CORES=2`` was started in the working
checkout. The thread count is part of each stage's command, so make rebuilt synth, floorplan, place and
the cts stages at two threads before the route stage was stopped, which had not written its database.
The rebuilt synth.v, place.odb and cts.odb are byte-identical to the eight-thread ones (63dfe6b75439,
7d17c94c65cd, 5fa7bc1120fd), so the files that sign-off read did not change. The delay-cell census was
then taken by running scripts/delay_cells.tcl directly.

From a clean clone
------------------

A clone of commit 3c33085, with build/ a link to an empty cache folder and HOME an empty folder, ran
``make signoff NUM_CORES=8 SIGNOFF_JOBS=6``, then ``make handoff HANDOFF_RUN=018`` and ``make
model-readback``, beside the working checkout's sign-off runs and a CI run. Commit 3c33085 has the RTL,
constraints, flow and sign-off configuration of the release commit; later commits add the port-hold
target to the Makefile, records and documents.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - make signoff (flow to GDS, sign-off, the project's own checks)
     - 4,350 s, 73 minutes (route 1,230 s, ECO 1,616 s)
   * - make handoff (views of the built layout)
     - 260 s
   * - make model-readback
     - about 70 s

``make signoff`` ended in::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS peahen_cmp: 30 passed; not applicable: lock, frozen, rebuilt, levels

and scan_flush (20 of 20), check_clocks (4 of 4 at each corner), fourstate, trunk_spacing and
check_floorplan passed. The record check there compared with runs/signoff.csv as commit 3c33085 holds
it, which is run 016's, and passed. The lock check has nothing to compare outside the project's folder.

The clone's routed.odb (34e7bdbee628), final.odb (93936ee66c48), final.def (23fd6587376f), final.v
(d867a831fa53) and final.gds (10502c31f39f) are those of the working checkout, byte for byte. Of its
hand-off views, the GDS, LEF, both netlists and both Liberty models have the working checkout's hashes;
the SPEF files differ in their DATE line only, the SDC files in the commit that their first line names,
and the regression result in the folder names that it reads. ``make model-readback`` on the clone's
views printed the same two lines as above.

``make ci``, the test command, passed from a fresh clone of commit eeab64d with an empty HOME: 8 of 8
steps in 5 minutes 45 seconds.

Release 1.2 is commit be61698, the tree on which ``--release`` ran.

Worst paths after the ECO
-------------------------

The worst setup and hold path of each path group, in both modes at the slow and fast corners, from
sign-off's reports of the record run, written by scripts/path_summary.py. Against run 016, the trimmed
port paths now lead the hold rows of clk_core and clk_host (scan_in[6], scan_in[16]) and of vclk_ctl
(s_axil_rdata[6]), and the vclk_ctl setup rows end at s_axil_rdata[5], which keeps its sd3_1 cell. The
other rows moved by 2 ps at most.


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
     - ``u_ctl_regs.s_axil_rdata[5]$_DFFE_PN0P_``
     - ``s_axil_rdata[5] (output port clocked by vclk_ctl)``
     - +6.316
     - ``hold15290/X (sg13g2_dlygate4sd3_1) 0.701``
   * - func
     - slow
     - setup
     - vclk_host
     - ``u_in_fifo.s_axis_tready$_DFF_PN0_``
     - ``s_axis_tready (output port clocked by vclk_host)``
     - +3.739
     - ``u_in_fifo.s_axis_tready$_DFF_PN0_/Q (sg13g2_sdfrbpq_2) 0.518``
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
     - ``scan_in[16] (input port clocked by clk_host)``
     - ``u_in_fifo.side[125][1]$_DFFE_PP_``
     - +0.156
     - ``clkbuf_leaf_109_clk_host_regs/X (sg13g2_buf_8) 0.140``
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
     - ``u_ctl_regs.s_axil_rdata[6]$_DFFE_PN0P_``
     - ``s_axil_rdata[6] (output port clocked by vclk_ctl)``
     - +0.549
     - ``u_clk_div2.u_clock_mux/X (sg13g2_mux2_2) 0.459``
   * - func
     - slow
     - hold
     - vclk_host
     - ``u_in_fifo.s_axis_tready$_DFF_PN0_``
     - ``s_axis_tready (output port clocked by vclk_host)``
     - +0.515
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
     - ``u_ctl_regs.s_axil_rdata[5]$_DFFE_PN0P_``
     - ``s_axil_rdata[5] (output port clocked by vclk_ctl)``
     - +7.101
     - ``hold15290/X (sg13g2_dlygate4sd3_1) 0.294``
   * - func
     - fast
     - setup
     - vclk_host
     - ``u_in_fifo.s_axis_tready$_DFF_PN0_``
     - ``s_axis_tready (output port clocked by vclk_host)``
     - +4.227
     - ``u_in_fifo.s_axis_tready$_DFF_PN0_/Q (sg13g2_sdfrbpq_2) 0.209``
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
     - ``scan_in[6] (input port clocked by clk_core)``
     - ``u_core_back.s2_buffer.bank_read_register[46]$_DFF_PN0_``
     - +0.026
     - ``u_match_window.g_slice[2].u_history_gate.u_cell/GCLK (sg13g2_slgcp_1) 0.096``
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
     - ``scan_in[16] (input port clocked by clk_host)``
     - ``u_in_fifo.side[125][1]$_DFFE_PP_``
     - +0.026
     - ``clkbuf_leaf_11_clk_host_regs/X (sg13g2_buf_8) 0.055``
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
     - ``u_ctl_regs.s_axil_rdata[6]$_DFFE_PN0P_``
     - ``s_axil_rdata[6] (output port clocked by vclk_ctl)``
     - +0.195
     - ``u_clk_div2.u_clock_mux/X (sg13g2_mux2_2) 0.157``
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
     - +27.247
     - ``_30399_/X (sg13g2_and4_1) 0.344``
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
     - ``scan_in[16] (input port clocked by clk_host)``
     - ``u_in_fifo.side[125][1]$_DFFE_PP_``
     - +0.156
     - ``clkbuf_leaf_109_clk_host_regs/X (sg13g2_buf_8) 0.140``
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
     - +28.602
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
     - ``u_ctl_regs.s_axil_rdata[6]$_DFFE_PN0P_``
     - ``s_axil_rdata[6] (output port clocked by clk_core)``
     - +0.021
     - ``u_clk_div2.u_clock_mux/X (sg13g2_mux2_2) 0.160``
   * - shift
     - fast
     - hold
     - clk_host
     - ``scan_in[16] (input port clocked by clk_host)``
     - ``u_in_fifo.side[125][1]$_DFFE_PP_``
     - +0.026
     - ``clkbuf_leaf_11_clk_host_regs/X (sg13g2_buf_8) 0.055``

Not checked
-----------

What sign-off leaves out is as in run 012: equivalence only with scan_en = 0 and test_mode = 0, crossings
by structure, the SRAMs as black boxes to DRC and LVS, DRC without density rules, and IR with ideal
supplies over the TopMetal1 pins. The trim's estimates for a removed cell take its delay off the worst
path through it and do not time the merged net; the check after the final extraction times it. The trim
covers port paths only: the 504 delay cells between registers, at macro pins and on the crossings keep
the repair margin of 50 ps and were not timed without it.
