Run 007: two-step side-array read and the ECO stage
===================================================

The RTL at commit 9c3e11f reads the input record-end array in two steps, which run 006 called for
(-0.817 ns through the 256-to-1 read multiplexer). The flow at commit dd9d129 repairs to a 1.0 ns slew,
treats the reset ports as having no hold relation in shift as well as in func, and adds the ECO stage on
the routed database. The timing, electrical, routing and antenna checks were run on the routed database
before and after the ECO stage, through a copy of the configuration that names its files::

   signoff run <copy> --only corners,parasitics,slack,electrical,clocks,routing,antenna -j 8

A whole sign-off run of this layout was not made in the session, so bench, gatesim, equivalence, DRC, LVS,
power and IR were not run on it.

.. list-table::
   :header-rows: 1

   * - item
     - run 006
     - run 007, routed
     - run 007, after the ECO stage
   * - setup WNS (slow, func)
     - -0.817 ns, 4 endpoints
     - -0.277 ns, 1 endpoint
     - -0.078 ns, 7 endpoints
   * - hold WNS
     - -0.021 ns (fast)
     - -0.019 ns (fast), 2 endpoints
     - +0.025 ns
   * - removal (shift)
     - -0.044 ns
     - met
     - met
   * - slew over the limit
     - 7 pins
     - 0
     - 0
   * - capacitance over the limit
     - 1 pin
     - 2 pins (SRAM outputs)
     - 1 pin, u_in_fifo.u_sram.u_macro/B_DOUT[31], 87.9 fF
   * - router DRC, antennas
     - 0, 0
     - 0, 0
     - 0, 0

Tool lines after the ECO stage::

   FAIL  slack   fail setup/func/slow_1p08V_125C: -0.077721 ns (at least 0), u_unpacker.lane[0]$_DFFE_PN0P_/Q
                      to u_match_window.g_slice[9].slice_compare[1]$_DFF_P_/D; 7 of 13996 endpoints miss
   OPEN  electrical  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_in_fifo.u_sram.u_macro/B_DOUT[31]
                      87.86 fF (at most 64)
   figures: wire_length_um=2.1158e+06 period_ns=7.2727 setup_slack_ns=-0.077721 hold_slack_ns=0.02515

The routed database (before the ECO stage) missed by -0.277 ns from read_addr[0] to side_group[9], because
the shift-mode hold repair at the clock tree had put three delay cells (sg13g2_dlygate4sd3_1, 0.66 ns each)
on the side-array path, where clk_host and clk_core are timed together at 25 MHz. The ECO stage sized that
path up, and the worst path moved to the unpacker's lane register feeding the window. Its setup repair
uses only sizing and pin swaps, and its own estimate (+0.040 ns) was 0.118 ns better than sign-off's.
Its flow report (eco_func_slow) reads -0.078 ns, equal to sign-off's.

Open: the 7 setup endpoints, the one SRAM output load, a false path for hold between clocks in shift so
that the tree stage no longer adds delay cells on functional inputs, and a whole sign-off run with
--record. make signoff and make handoff were not run from a clean checkout.
