Run 005: first whole sign-off run
=================================

The second routed layout (the flow at commit 60ed1a3 with the flow changes made while it ran, before the
row fix of commit ee5a1de) was taken through the whole sign-off run, every group in both modes at the
slow, typical and fast corners. The run read a copy of the configuration whose files named this layout's
database, GDS and synthesized netlist, kept apart so that the next flow run could not overwrite them::

   signoff run <copy of the configuration naming this layout> -j 10
   SIGNOFF FAIL peahen_cmp (not signed off): 22 passed; failed: equiv, antenna, goals;
                open: drc, lvs, slack, electrical, faults, record; not applicable: frozen, rebuilt, levels

The three failures were pending rows that this layout no longer needed: equivalence with its own
synthesized netlist passes, antenna repair left no net over its ratio, and both goals are met. The rows
were removed. Figures of the run::

   bench_bytes_per_1000_cycles=1000 bench_block_latency_cycles=9 synth_cells=32261
   die_area_um2=2.1769e+06 core_area_um2=2.0525e+06 cell_area_um2=7.8121e+05 wire_length_um=2.0939e+06
   power_mw=80.091 period_ns=7.2727 setup_slack_ns=-0.19343 hold_slack_ns=-0.079491

Passed: lock, design, size (29,501 of the 62,000-cell ceiling), placement, structure, crossings,
parasitics, corners, grid, coverage, routing, bench, macros, gatesim (every bench run on the synthesized
and routed netlists from three random starts and from all ones, so the stop and restart regression passes
on the final netlist), power, exceptions, constrained, clocks, sdc, IR, mutants and rtl.

Open, with the tool's lines:

::

   OPEN  slack   fail setup/func/slow_1p08V_125C: -0.19343 ns, u_core_back.s2_packer.written_pointer[2]$_DFF_PN0_/Q
                      to u_core_back.s2_buffer.odd_sram.u_macro/A_DIN[3]; 4 of 13898 endpoints miss, by 0.4054 ns in all
                 fail hold/func/fast_1p32V_m40C: -0.065764 ns, u_in_fifo.beat_data[8]$_DFF_PN0_/Q to
                      u_in_fifo.u_sram.u_macro/A_DIN[8]; 31 of 13870 endpoints miss, by 0.7607 ns in all
                 fail removal/shift/fast_1p32V_m40C: -0.029066 ns, rst_host_n to u_rst_drop_sync.first_stage$_DFF_PN0_/RESET_B
   OPEN  electrical  slew at the input FIFO's SRAM pins (0.73 ns against 0.595), 363 fF on place12495/X,
                 88 fF on an SRAM output, scan_out ports without a port buffer
   OPEN  lvs     1086 and 2466 faults at the north SRAMs' edges (the uncut row)
   OPEN  drc     M1.b 2846, M1.e 664, NW.b1 1, NW.f 4, all on the uncut row at y = 1,020.6 um
   OPEN  faults  error fourstate_irq_stop_no_reset: the command prints 'with an unknown control output' without the fault too
   OPEN  record  error run: runs/signoff.csv has no row for peahen_cmp

The fault entry's expected text also appeared in the clean run's summary line, so the tool could not
tell the two apart; it now expects the failing summary line ('fourstate: 0 passed, 1 failed'). The check
itself was seen to fail on the planted fault in a one-off run (31 cycles with an unknown control output). A
second run on the same layout with --record (placement, routing, slack, clocks, power, IR and faults) then
wrote runs/signoff.csv, and the fault entry passed::

   PASS  faults       1 of 1 items passed, 6 s
   note: 8 figures were written to runs/signoff.csv, not compared

Diagnosis and next fixes: the uncut row explains every DRC and LVS item (commit ee5a1de cuts the rows
itself and checks that none runs under a macro). The hold misses end on SRAM pins and need hold repair
after the route with margin at macro pins. The four setup misses end on the Scheme 2 ring's SRAM data
pins; repair after the route reached -0.31 ns at global route on the next layout and was still running.
The scan_out ports need an output buffer after stitching, and the long wires to the input FIFO's SRAM
pins need buffering ahead of the macro.
