Run 026: first layout of release 1.3 with the reset repairs
===========================================================

Release 1.3's RTL (the forced Scheme 2 change with its entry queue, folded into rtl/, and the first form of
the reset repairs with the new port rst_power_n) laid out by the flow from an empty build folder, RTL of
commit 42a7bd3, flow of commit 32a1174, ``make gds NUM_CORES=8`` in 110 minutes. The layout ECO of runs 021
to 025 could not carry a new port, since its frozen table keeps the ports.

Result
------

The flow closed the layout: setup 0.089 ns (func, slow), hold 0.013 ns (shift, fast), no router violation,
0 DRC errors in sign-off's deck. A sign-off run of the layout checks (``--only`` without bench, gatesim,
coverage and mutants, since the bench did not yet drive rst_power_n) ended in ``SIGNOFF FAIL peahen_cmp:
21 passed; failed: power, ir, electrical, goals, faults``::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core_back.s1_buffer.even_sram.u_macro/A_ADDR[1] 0.6122 ns (at most 0.5952)
   fail die_area_um2/max: 2.2404e+06 (at most 2.178e+06)
   error fourstate_irq_stop_no_reset: patch exited with 1: 1 out of 1 hunk FAILED

power and ir failed because the workload ran with the old bench, which held rst_power_n low. The project's
own checks passed: scan flush through all 20 chains, clock insertion and skew (clk_core 0.404 ns at the slow
corner), four-state, trunk spacing and the floorplan and scan check.

Causes and fixes
----------------

The slew miss sat on a sg13g2_buf_1 driving 0.07 pF over about 240 um to an SRAM address pin. The ECO's
first round saw it on the extracted wires, but repair_design judges a routed net from placement and left
it, and no later round repairs slew. The ECO's design round now makes the driver of such a pin one size
larger. Its violator list also read the ruled line above the first violator of each report as a pin name,
so the first capacitance or slew violator was never repaired; both lists now read pin lines only. On this
database the new step made the driver sg13g2_buf_2 and left no slew violator.

The floorplan sized the core from the cell area at 52%, and release 1.3's 35,003 cells grew the die from
the 2,086.56 x 1,043.28 um fixed at RTL freeze to 2,116.80 x 1,058.40 um. The core height is now fixed at
268 rows, which gives release 1.3 a starting utilization of 54.1%. check_floorplan checks the outline
itself and fails on this run's floorplan.

The four-state run's planted fault no longer applied to the changed ctl_regs.sv and was written again.

The bench and the crossing model then found three faults of this RTL (design review row 36 and the rules
of section Resets): the east side loaded a word on the clk_buf edge at which the core reset takes effect,
one more than the rule allows; with clk_host stopped at a core reset the core read old input words again;
and a FIFO word withdrawn by rst_buf_n on the edge at which a core reset takes effect was lost. The RTL
was mended, so this layout is not the release.

The reset repairs themselves came from the crossing model: with the domain resets allowed to meet, it gave
a counterexample for each of design review rows 29 to 31 under release 1.2's reset rules (a presented word
lost when rst_buf_n follows a core reset, the record state cleared by two pulses during a stop, an
AXI4-Lite access never answered). On the RTL of this run it found the lost withdrawn word above and that
the core could read the input FIFO before the host side had taken the core reset (row 36).

.. list-table::
   :header-rows: 1

   * - figure
     - run 018 (release 1.2)
     - run 026
   * - synthesized cells
     - 32,965
     - 35,003
   * - setup slack, func slow (ns)
     - 0.101
     - 0.089
   * - hold slack, worst (ns)
     - 0.021
     - 0.013
   * - die (um)
     - 2,086.56 x 1,043.28
     - 2,116.80 x 1,058.40
   * - standard-cell area (um2)
     - 797,275
     - 833,517
   * - clk_core skew, slow (ns)
     - 0.392
     - 0.404

Not checked on this run: the bench, gatesim, power and IR drop with the new bench, hand-off views.
