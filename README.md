# Peahen-CMP

Peahen-CMP is the SLDC compression and expansion-guard engine on the write path of a tape drive
controller. It takes host records as a 32-bit AXI4-Stream on clk_host (125 MHz), compresses one byte per
clk_core cycle (137.5 MHz) with two ECMA-321 encoders in parallel, keeps for each 512-byte check block the
smaller encoded form, and sends the concatenated blocks to the buffer manager as a 32-bit AXI4-Stream on
clk_buf (100 MHz). Registers are reached over AXI4-Lite on clk_ctl, which the block divides from clk_core.
It is one flat level, `peahen_cmp`, in IHP SG13G2 with six of the kit's SRAMs and a 320-byte match window.

![final layout of run 008](runs/layout.png)

## Status

Signed off: `signoff run signoff/peahen_cmp.toml` ends in `SIGNOFF PASS peahen_cmp: 31 passed; not
applicable: frozen, rebuilt, levels` on the layout of run 008 (pictured above), built by the flow at commit
fca8c2f from the RTL at commit 9c3e11f, with an empty pending list. Its figures are in runs/signoff.csv
(written by `--record` in the same run 008). Setup is met by 0.096 ns at the slow corner and hold by
0.018 ns, in both modes at every corner; bench, gate-level bench, coverage, mutants, equivalence,
crossings, DRC, LVS, power and IR pass. The project's own checks (clock insertion and skew, scan flush
through all 20 chains, the four-state run and the floorplan and scan check) pass on the same layout.

What the checks leave out, as the tool's notes state: equivalence compares only with scan_en = 0 and
test_mode = 0; crossings are judged by structure, with rst_core_n listed with a reason and not verified;
the kit's SRAMs are black boxes to DRC and LVS; DRC runs without density rules; power comes from activity
without cell delays; static IR is an estimate with ideal supplies over the TopMetal1 pins.

`make handoff` writes the hand-off views from this layout: GDS, LEF abstract, netlist, both SDC files,
and Liberty and SPEF for the slow and fast corners, each corner in a session of its own.

`make signoff` from a clean checkout of commit ecbc0cb rebuilt the design to GDS and ended in the same
`SIGNOFF PASS` with the same figures, and the project's own checks passed (54 minutes at 8 threads,
sign-off at 4 jobs). `make handoff` in that checkout wrote the views as well.

`make ci`, the test command, passes from a fresh clone of commit 3cef290 with an empty HOME (8 of 8 steps,
6 minutes).

Open: nothing in signoff/pending. The known weaknesses below stay.

RTL freeze: the RTL was frozen at commit a3098f6 with WINDOW_DEPTH 320, 29,509 cells without ABC buffers,
674,795 um2 of standard cells with scan, and a core of 2,026.08 x 1,013.04 um (die 2,086.56 x 1,043.28 um)
at 51.9% starting utilization (run 004). One later change (commit 9c3e11f, 29,689 cells) reads the input
record-end array in two steps, for the setup miss that run 006 reported.

## Targets

| target | specification | measured | from |
|---|---|---|---|
| clock | 137.5 MHz, setup at slow (1.08 V, 125 C) with 5% OCV | met, WNS +0.096 ns | run 008 |
| hold | slow and fast, both modes | met, +0.018 ns | run 008 |
| recovery and removal | every asynchronously reset flop, both corners | met in both modes | run 008 |
| clock insertion | 2.7 ns at most | 1.475 ns (clk_core, slow) | run 008 |
| skew | 0.5 ns clk_core, 0.6 ns others | 0.400 ns clk_core, 0.239 ns clk_host, 0.075 ns clk_buf (slow) | run 008 |
| latency | 11 core cycles at most | 9 (bench figure block_latency_cycles) | run 008 bench |
| throughput | one byte per core cycle | 1000 bytes per 1000 cycles | run 008 bench |
| outline | 2:1 at 52% starting utilization | core 2,026.08 x 1,013.04 um at 51.9% | run 004 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routing check passes with Metal5 as top layer | run 008 |
| static IR drop | 3% per rail | passes (ideal supplies over the TopMetal1 pins) | run 008 |
| stop and restart regression | 40 clk_buf stops and 40 host drops under 50,000 cycles, RTL and final netlist | passes on RTL and on the routed netlist | run 008 |
| cells | about 31,000 | 29,681 (sign-off count), 32,441 with ABC buffers | run 008 |
| DRC and LVS | clean, no waiver | both pass (KLayout deck without density rules) | run 008 |

## Known weaknesses

The mutant check passes, but five mutants survive the bench (`signoff` mutants, commit 9c3e11f). Run 009
examines each of them, and none can be caught by a test that the interface specification supports:

- bit_packer hold_word without its reset: equivalent at the ports, since every path out of the hold
  registers names a slot pushed since the last core reset.
- block_buffer bank enables (three mutants: write_next_done, bank_head and bank_next stuck at 1): the
  forced enable adds reads that nothing uses and writes at or beyond the written pointer, which land on
  dead or not yet written slots. They would corrupt a live word only at a ring occupancy of 511 words,
  and the ring hold keeps it at or below 507 (502 measured), so they are equivalent at the ports. This
  rests on an argument and on simulation, not on a proof.
- rst_core_root stuck at 1: the reset leaves release one clk_core cycle earlier, so ctl_phase and the
  AXI4-Lite ready outputs come one cycle sooner after a core reset. The interface specification
  (Clocks and Resets) leaves that cycle free, so no bench check can tell the two apart without asking
  more than the specification says.

## Tools

The project needs the installed `signoff` command (the sign-off tool, version 1.6d), Yosys with
read_slang, OpenROAD, OpenSTA, KLayout, Verilator 5, Icarus Verilog 13, Python 3.11, rumur (for
`make model` only) and the IHP SG13G2 kit under `$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff` counts as
sign-off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, the model's unit tests, the four-state check, the flow through global placement with its own checks, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make synth floorplan place cts route eco gds` | the flow, stage by stage, into build/flow; eco repairs the routed database one corner a session |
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
