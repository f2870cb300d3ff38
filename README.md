# Peahen-CMP

Peahen-CMP is the SLDC compression and expansion-guard engine on the write path of a tape drive
controller. It takes host records as a 32-bit AXI4-Stream on clk_host (125 MHz), compresses one byte per
clk_core cycle (137.5 MHz) with two ECMA-321 encoders in parallel, keeps for each 512-byte check block the
smaller encoded form, and sends the concatenated blocks to the buffer manager as a 32-bit AXI4-Stream on
clk_buf (100 MHz). Registers are reached over AXI4-Lite on clk_ctl, which the block divides from clk_core.
It is one flat level, `peahen_cmp`, in IHP SG13G2 with six of the kit's SRAMs and a 320-byte match window.

![placed layout](runs/layout.png)

## Status

Not signed off. The RTL is complete at full size (WINDOW_DEPTH 320), the bench passes all twelve runs,
and `signoff run --only lock,design,bench,coverage,mutants` passes at commit 9c3e11f. The flow reaches a
routed layout, an ECO stage on it and a GDS (pictured above, run 007, flow at commit dd9d129).

Closed in the last whole sign-off run (run 006): the bench on RTL, coverage, mutants, equivalence, the
routed netlist against the RTL, every bench run on the routed netlist, crossings, structure, routing,
antenna, grid, DRC and LVS, clocks, power, IR drop and the planted fault. Run 007 checked only timing,
electrical, routing and antennas on the new layout: hold, removal and slew now pass in both modes at
every corner, and router DRC and antennas are clean.

Open (signoff/pending): setup misses by 0.078 ns on 7 endpoints into the match window, one SRAM output
(u_in_fifo B_DOUT[31]) drives 87.9 fF against 64, and the record of figures is partial. Run 007's layout
has not been through a whole sign-off run, so its DRC, LVS, gate-level bench, power and IR are unchecked.
`make signoff` and `make handoff` have not been run from a clean checkout, and flow/handoff.tcl was
rewritten without being run.

RTL freeze: the RTL was frozen at commit a3098f6 with WINDOW_DEPTH 320, 29,509 cells without ABC buffers,
674,795 um2 of standard cells with scan, and a core of 2,026.08 x 1,013.04 um (die 2,086.56 x 1,043.28 um)
at 51.9% starting utilization (run 004). One later change (commit 9c3e11f, 29,689 cells) reads the input
record-end array in two steps, for the setup miss that run 006 reported.

## Targets

| target | specification | measured | from |
|---|---|---|---|
| clock | 137.5 MHz, setup at slow (1.08 V, 125 C) with 5% OCV | WNS -0.078 ns, 7 of 13,996 endpoints | run 007 |
| hold | slow and fast, both modes | +0.025 ns | run 007 |
| recovery and removal | every asynchronously reset flop, both corners | met in both modes | run 007 |
| clock insertion | 2.7 ns at most | 1.487 ns (clk_core, slow) | run 003 |
| skew | 0.5 ns clk_core, 0.6 ns others | 0.303 ns clk_core, 0.239 ns clk_host (slow) | run 003 |
| latency | 11 core cycles at most | 9 (bench bound; 8 measured inside) | bench, 4f41d1c |
| throughput | one byte per core cycle | 1000 bytes per 1000 cycles | bench, 4f41d1c |
| outline | 2:1 at 52% starting utilization | core 2,026.08 x 1,013.04 um at 51.9% | run 002 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routing check passed with Metal5 as top layer | run 003 |
| static IR drop | 3% per rail | 0.10%, fed over all TopMetal1 pins (estimate) | run 003 |
| stop and restart regression | 40 clk_buf stops and 40 host drops under 50,000 cycles, RTL and final netlist | passes on RTL and on the routed netlist | bench 4f41d1c, run 003 |
| cells | about 31,000 | 29,509 without ABC buffers, 32,267 with them | run 001 |
| DRC and LVS | clean, no waiver | both pass (KLayout deck without density rules) | run 006 |

## Tools

The project needs the installed `signoff` command (the sign-off tool, version 1.6d), Yosys with
read_slang, OpenROAD, OpenSTA, KLayout, Verilator 5, Icarus Verilog 13, Python 3.11, rumur (for
`make model` only) and the IHP SG13G2 kit under `$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff` counts as
sign-off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, the model's unit tests, the four-state check, the flow through global placement with its own checks, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make synth floorplan place cts route gds` | the flow, stage by stage, into build/flow |
| `make signoff` | the flow from a clean checkout to GDS, then the whole `signoff` run and the project's own checks |
| `make model` | the two Murphi models of the crossing protocol and the replay pipeline (rumur, outside CI) |
| `make handoff` | GDS, LEF abstract, Liberty, netlist, SPEF and SDC for chip integration |

A stage is redone only when the content of its inputs changes. Results go to build/, which may be a link
to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, tests/ | the top-level testbench, its generated cases (tests/cases/, from tests/gen_cases.py), the four-state and scan flush benches, planted faults |
| model/ | the bit-exact reference model with its own decoder |
| formal/ | the Murphi models |
| constraints/ | SDC for the func and shift modes |
| flow/ | synthesis and OpenROAD scripts, per-block setup, floorplan, power grid and clock files |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| doc/ | specification, interface specification, integration notes and design review |
| runs/ | the table of runs and a record of each run that decided something |
