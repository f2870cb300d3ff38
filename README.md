# Peahen-CMP

Peahen-CMP is the SLDC compression and expansion-guard engine on the write path of a tape drive
controller. It takes host records as a 32-bit AXI4-Stream on clk_host (125 MHz), compresses one byte per
clk_core cycle (137.5 MHz) with two ECMA-321 encoders in parallel, keeps for each 512-byte check block the
smaller encoded form, and sends the concatenated blocks to the buffer manager as a 32-bit AXI4-Stream on
clk_buf (100 MHz). Registers are reached over AXI4-Lite on clk_ctl, which the block divides from clk_core.
It is one flat level, `peahen_cmp`, in IHP SG13G2 with six of the kit's SRAMs and a 320-byte match window.

![layout of release 1.3 (run 027): SRAMs, match window region and pin edges](runs/layout.png)

## Status

Release 1.3 is the layout of run 027: release 1.2's design with CTRL.FORCE_SCHEME2 (every block of a
record committed in Scheme 2) and a deeper entry queue in the expansion guard, and the repairs of the
reset crossings at the stream and register ports, with a new power-up reset port, rst_power_n. The new
port rules out a functional ECO, whose frozen table keeps the ports, so the flow lays release 1.3 out anew
from its own RTL, in the outline fixed at RTL freeze. Figures below are from run 027, built by `make gds
NUM_CORES=8` from an empty build folder at commit dec7a52, and its sign-off.

`signoff run signoff/peahen_cmp.toml --record` on run 027's layout ends in `SIGNOFF PASS peahen_cmp: 30
passed; not applicable: frozen, rebuilt, levels, record`, with its 20 figures in runs/signoff.csv. Setup is
met by 0.132 ns and hold by 0.013 ns, in both modes at every corner. The project's own checks (scan flush
through all 20 chains, clock insertion and skew, the four-state run, the clock-trunk spacing, and the
floorplan and scan check) pass on the same layout. `signoff run signoff/peahen_cmp.toml --release` on the
same layout ends in `SIGNOFF PASS peahen_cmp: 31 passed; not applicable: frozen, rebuilt, levels`, with
the record check at 22 of 22. signoff/pending holds no row. Release 1.3 is signed off.

Closed:

- Function: lock, design, bench (the 12 runs of the main bench and the 5 of the extra bench), coverage
  (lines 99.4%, branches 99.3%), mutants (27 of 30 caught over all modules and 16 of 20 in control
  logic, the seven survivors of Known weaknesses) and gatesim (24 of 24 on the synthesized and the final netlists) pass in
  the sign-off run. Figures: bytes_per_1000_cycles 1000, forced_bytes_per_1000_cycles 1000,
  short_records_bytes_per_1000_cycles 1000, block_latency_cycles 9.
- Hand-off: `make handoff-views HANDOFF_RUN=027` writes the 13 views (LEF sha256 d0dcdbcbb66d...), and the
  regression result reads 8 stops runs on the final netlist, each with 40 clk_buf stops and 40 link drops
  in 22,319 to 23,237 clk_core cycles, no block lost, repeated or corrupt. `make model-readback` passes at
  the slow, typical and fast corners (run 027). The LEF differs from release 1.2's by the new pin, and the
  north pins moved to make room for it (integration notes, Pins).
- `make model` passes every configuration of both Murphi models, the crossing model now with the domain
  resets meeting in any order.
- Repeat: `make signoff NUM_CORES=8` from a clean clone of commit 9c6063b and an empty folder (run 028)
  gave every stage database, final.odb, the GDS and the hand-off views of run 027 again (the SPEF and SDC
  views differ only in their header lines), and ended in `SIGNOFF PASS peahen_cmp: 30 passed; not
  applicable: lock, frozen, rebuilt, levels` (no lock folder beside the clone) with the project's own checks
  passing, in 2 h 06 min.

Open:

- The known weaknesses below.

`make ci`, the test command, passes through `.ci/run` from a fresh clone of commit 2bdb987 (the RTL, bench,
constraints, flow and checks of run 027, with later documents and run records) with an empty HOME and an
environment of PATH, HOME, TMPDIR and the tool paths only (8 of 8 steps, 12 minutes 53 seconds, with the
Makefile's default of NUM_CORES=8 and SIGNOFF_JOBS=6).

## Release 1.3

### Reset crossings

Release 1.3 makes every reset crossing at the stream and register ports act on the neighbour's clock
edges. It:

- adds rst_power_n, the only reset that clears the AXI4-Lite outstanding flags, the clk_ctl divider and the east
  side's port registers, block and record state and buf_stop_ack;
- takes the core reset into the clk_ctl, clk_host and clk_buf sides through a further synchronizer each
  and applies it there on the third edge of their clock, so every port output changes only on its own
  clock's edges; clk_ctl and ctl_phase run through a core reset;
- holds a word that rst_buf_n withdraws when the output FIFO no longer has it, and presents it again after
  the release;
- clears the host side's inside-record flag on an edge;
- reads the input FIFO only once realigned.

The interface specification (Resets, Buffer stop handshake, Registers), the integration notes (Resets,
ctl_phase, Buffer stop handshake) and the specification (Resets, Protocol model, Release 1.3 layout) state
the result, and design review rows 29 to 36 list each case. Each case of the reset crossings has a test in
the bench's runs (`+case=1a` to `+case=7` runs one alone): a neighbour model that samples the port through
its path budget (2.5 ns for the host, 5.0 ns for the buffer manager, 6.5 ns for the interconnect), and for
a reset near an edge a run with the reset 0.2 ns before and one 0.2 ns after the edge, whose port values
after the edge must agree. Every case but case 6 fails on release 1.3's unmended RTL (commit a6524f7) and
all pass on the mended one; case 6 passes on both (Known weaknesses). The crossing model now lets the domain
resets meet, and gives a counterexample for cases 1 to 3 under the old rules.

### Forced Scheme 2 and the ECO that preceded this layout

CTRL.FORCE_SCHEME2 and the entry queue were first made as a functional ECO on release 1.2's layout (runs
021 to 025), whose patches, layout ECO script and sign-off configuration stay in eco/force_scheme2/ and
signoff/ and run at commit 53a00b8. That ECO was never signed off: its best layout (run 025) missed setup
by 0.127 ns, left one clock net open and needed every signal net rerouted. Release 1.3 folds the patches
into rtl/, model/, the bench and the case generator. The main bench holds the seven first-seed runs and
the five forced runs (twelve, the most that sign-off allows), and the five second-seed runs stand in an
extra bench, which counts for coverage and mutants but not for the bench check or at a release.

Targets of release 1.3 (run 027):

| target | limit | run 027 |
|---|---|---|
| setup slack, both modes, every corner | 0 ns at least | 0.132 ns (func, slow) |
| hold slack, both modes, every corner | 0 ns at least | 0.013 ns (shift, fast) |
| bytes_per_1000_cycles, forced and short records included | 1000 | 1000, 1000, 1000 |
| block_latency_cycles | 11 at most | 9 |
| clk_core skew, slow (check_clocks) | 0.5 ns at most | 0.385 ns |
| flops a scan chain | 400 at most | 392 |
| die | 2,086.56 x 1,043.28 um, fixed at RTL freeze | 2,086.56 x 1,043.28 um (54.08% starting utilization) |
| stop and restart regression on the final netlist | 8 runs of 40 and 40 | 8, no block lost, repeated or corrupt |

## Release 1.2

Release 1.2 is commit be61698, with the layout of run 018: the flow of commit 3c33085, the RTL of
commit 71d86c1, the locked bench, and run 018's figures in runs/signoff.csv. Commits after be61698 add
records, documentation, the `make port-hold` report and a typical-corner hand-off view, and change
neither the RTL nor any stage of the flow.

- `signoff run signoff/peahen_cmp.toml --release` on that layout ends in `SIGNOFF PASS peahen_cmp: 31
  passed; not applicable: frozen, rebuilt, levels`, with the record check at 20 of 20.
- `make handoff-views` wrote the views from it (manifest run 018). The LEF abstract is the same as
  release 1.1's. The regression result reads 8 stops runs on the final netlist, each with 40 clk_buf
  stops and 40 link drops in 22,112 to 23,073 clk_core cycles, 564 blocks compared with the reference
  model in all, and no block lost, repeated or corrupt. All 12 bench runs pass on the final netlist from
  four starts each and on the RTL. `make model-readback` passes on those views.
- From commit dc607d5, `make handoff-views` also writes a typical-corner Liberty model and SPEF of the
  same layout, and `make model-readback` passes at all three corners (run 019); the slow and fast models
  are byte-identical to run 018's.
- `make signoff` from a clean clone of commit 3c33085 (the RTL, constraints, flow and sign-off
  configuration of the release commit), with an empty build/ and HOME, took 73 minutes and ended in
  `SIGNOFF PASS` (lock not applicable outside the project's folder), with the project's own checks
  passing. Its final.odb, final.def, final.v and GDS are byte-identical to run 018's. `make handoff` there
  took 4 minutes and gave the same GDS, LEF, netlists and Liberty, and `make model-readback` on those
  views passes (run 018).
- `make ci`, the test command, passes from fresh clones of commits eeab64d and 765a875 with an empty
  HOME (8 of 8 steps, in 5 minutes 45 seconds and 6 minutes 34 seconds at 8 threads).

Changes from release 1.1: the ECO's last step trims the port-path delay cells (36 taken out, 42 made
lighter), which takes 664 um2 of standard cells and 6 uW; hold slack falls from 0.032 to 0.021 ns, on the
trimmed s_axil_rdata[6] path. `make port-hold` reports the worst hold slack at each port.

## Release 1.1

Release 1.1 is commit 39221ac, with the layout of run 016: the flow of commit 1c7ba11, the RTL of commit
71d86c1, the locked bench, and run 016's figures (runs/signoff.csv at that commit). Setup was met by
0.101 ns and hold by 0.032 ns, and 80 delay cells sat on port paths (run 016), of which release 1.2 takes
out 36 and makes 42 lighter.

- `signoff run signoff/peahen_cmp.toml --release` on that layout ends in `SIGNOFF PASS peahen_cmp: 31
  passed; not applicable: frozen, rebuilt, levels`, with the record check at 20 of 20.
- `make handoff-views` wrote the views from it (manifest run 016). The regression result reads 8 stops
  runs on the final netlist, each with 40 clk_buf stops and 40 link drops in 22,112 to 23,073 clk_core
  cycles, 564 blocks compared with the reference model in all, and no block lost, repeated or corrupt.
  All 12 bench runs pass on the final netlist from four starts each and on the RTL.
- `make signoff` from a clean clone of commit 39221ac, with an empty build/, took 66 minutes and ended in
  `SIGNOFF PASS` (lock not applicable outside the project's folder) with the record check at 20 of 20
  and the project's own checks passing. Its final.odb, final.def, final.v and GDS are byte-identical to
  run 016's. `make handoff` there took 5 minutes and gave the same GDS, LEF, netlist and Liberty, and
  `make model-readback` on those views passes (run 017).
- `make ci`, the test command, passes from a fresh clone of commit fc7faaf with an empty HOME (8 of 8
  steps, 6 minutes 49 seconds at 8 threads).

Changes from release 1.0: each side-array group of the input FIFO keeps its own copy of the low read
address (run 012's worst path), the flow repairs hold by corner as above, its extraction and constraint
loading agree with sign-off, the ECO repairs setup to 70 ps, the flow no longer mirrors cells, the GDS
carries no time stamps, and the Liberty model times the AXI4-Lite ports and interrupts.

## Release 1.0

Release 1.0 is commit 3ce1e82, with the layout of run 012 (run 014). `signoff run --release` on that
layout ended in `SIGNOFF PASS peahen_cmp: 31 passed`, with setup met by 0.016 ns and hold by 0.032 ns. A
clean rebuild of that commit gave a different routed layout with setup met by 0.003 ns (run 014), which
run 015 traced to the mirroring pass. Its Liberty model had no arcs for the ports on clk_ctl.

RTL freeze: the RTL was frozen at commit a3098f6 with WINDOW_DEPTH 320, 29,509 cells without ABC buffers,
674,795 um2 of standard cells with scan, and a core of 2,026.08 x 1,013.04 um (die 2,086.56 x 1,043.28 um)
at 51.9% starting utilization (run 004). Two later changes read the input record-end array in two steps
(commit 9c3e11f, for the setup miss of run 006) and give each of its groups its own copy of the low read
address (commit 71d86c1, 30,149 cells by sign-off's count, for the worst path of run 012).

## Targets

Figures come from the release 1.3 layout of run 027 (commit dec7a52) and its sign-off.

| target | specification | measured | from |
|---|---|---|---|
| clock | 137.5 MHz, setup at slow (1.08 V, 125 C) with 5% OCV | met, WNS +0.132 ns | run 027 sign-off |
| hold | slow and fast, both modes | met, +0.013 ns | run 027 sign-off |
| recovery and removal | every asynchronously reset flop, both corners | met in both modes | run 027 sign-off |
| clock insertion | 2.7 ns at most | 1.467 ns (clk_core, slow) | run 027 check_clocks |
| skew | 0.5 ns clk_core, 0.6 ns others | 0.385 ns clk_core, 0.239 ns clk_host, 0.062 ns clk_buf, 0.001 ns clk_ctl (slow) | run 027 check_clocks |
| latency | 11 core cycles at most | 9 (bench figure block_latency_cycles) | run 027 bench |
| throughput | one byte per core cycle | 1000 bytes per 1000 cycles, forced and short records included | run 027 bench |
| outline | 2:1 at 52% starting utilization, fixed at RTL freeze | die 2,086.56 x 1,043.28 um as fixed at RTL freeze (51.9% then, run 004), 54.08% starting utilization with release 1.3's logic | run 027 check_floorplan |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routing check passes with Metal5 as top layer; Metal5 straps and TopMetal1 stripes, held by check_floorplan | run 027 |
| static IR drop | 3% per rail | 1.33 mV (0.11%) worst rail, ideal supplies over the TopMetal1 pins | run 027 sign-off |
| stop and restart regression | 40 clk_buf stops and 40 host drops under 50,000 cycles, RTL and final netlist | 40 and 40 in at most 23,237 cycles, no block lost, repeated or corrupt, on RTL and on the routed netlist (8 runs) | run 027 |
| cells | about 31,000 | 32,139 (sign-off count), 35,116 with ABC buffers | run 027 sign-off |
| DRC and LVS | clean, no waiver | both pass (KLayout deck without density rules) | run 027 sign-off |

## Known weaknesses

Release 1.2 holds the core behind a long form when short records follow it: the guard's entry queue
holds the core once the current entry and the queue reach 5, so behind an incompressible 512-byte record
16-byte records wait about 107 cycles. The release 1.3 bench's short_records run, unforced
(`+test=short_records +unforced`, the only form that release 1.2 has), gives
short_records_bytes_per_1000_cycles 967 on release 1.2's RTL (63,689 bytes in 65,871 cycles), against the interface specification's one byte
per cycle for every record of 16 bytes or more. Release 1.3's queue of 18 entries gives 1000.

The mutant check passes, but seven mutants survive the bench of release 1.3: the five of release 1.2
(`signoff` mutants, commit 71d86c1, the same five as at commit 9c3e11f), which run 009 examines, and two
in the power-up synchronizers. None can be caught by a test that the interface specification supports:

- bit_packer hold_word without its reset: equivalent at the ports, since every path out of the hold
  registers names a slot pushed since the last core reset.
- block_buffer bank enables (three mutants: write_next_done, bank_head and bank_next stuck at 1): the
  forced enable adds reads that nothing uses and writes at or beyond the written pointer, which land on
  dead or not yet written slots. They would corrupt a live word only at a ring occupancy of 511 words,
  and the ring hold keeps it at or below 507 (502 measured), so they are equivalent at the ports.
- rst_core_root stuck at 1: the reset leaves release one clk_core cycle earlier, so ctl_phase and the
  AXI4-Lite ready outputs come one cycle sooner after a core reset. The interface specification
  (Clocks and Resets) leaves that cycle free, so no bench check can tell the two apart without asking
  more than the specification says.
- u_out_fifo.u_core_live_sync.q without its reset, and u_rst_ctl_power_sync.first_stage stuck at 1: the
  east side's live flag and the clk_ctl power-up reset leave power-up one clk_buf or clk_ctl edge sooner,
  which moves the realignment and the first AXI4-Lite access after power-up by that edge. The interface
  specification leaves the first edges after power-up free (Clocks), so the bench cannot tell them apart.
  Found by reasoning over the RTL, not by a proof.

The occupancy bound that the first four rest on is not proved. Run 010 tried it with SymbiYosys for about
an hour (`make proof-occupancy`): no counterexample to 22 steps of BMC, but PDR reached only frame 15 and
k-induction fails at depth 10 without the lemmas and stays open at depth 2 with them. The result is
undecided, and those four survivors rest on run 009's argument and simulation.

The test of the reset crossing at rst_host_n (`+test=host_reset +case=6`) compares the abort count with
rst_host_n falling 0.2 ns before and after a clk_host edge. In a zero-delay run the two clears of
rst_host_n land together, so the test also passes on the unmended RTL; the mend (the inside-record flag
cleared on an edge) rests on the argument of the specification, section Resets, rule 4. The torn-pointer
argument of the same section (the core reset reaches the east and west live flags ahead of the pointer
that it clears through the core reset tree) rests on the structure of the reset tree and has not been
timed as a constraint.

The core reset now reaches the clk_ctl, clk_host and clk_buf sides on their third edge, so a core reset
shorter than those edges still stops the ports for the realignment, and up to two more words of a cut
record reach the buffer manager before its abort word (interface specification, Resets).

Release 1.3's netlist has 32,139 logic cells by sign-off's count at a window depth of 320, against the
estimate of about 31,000. A smaller window would come nearer, but the depth was not chosen again for this
release, since the cases, the compression figures and the layout would all change with it.

Setup margin now rests on the match window: the worst clk_core paths carry each byte from the unpacker to
the compare registers (+0.132 ns, run 027).

The timing model is pessimistic by up to 0.182 ns on ctl_phase and up to 0.151 ns on the scan outputs,
whose budgets count from a register inside the block, since a model cannot credit the clock tree that the
launching and the reference register share (integration notes, Timing model). Its typical corner (run
019) rests on the kit's typical views and is for estimates: sign-off times setup and hold at the slow and
fast corners only.

## Tools

The project needs the installed `signoff` command (the sign-off tool, version 1.6d), Yosys with
read_slang, OpenROAD, OpenSTA, KLayout, Verilator 5, Icarus Verilog 13, Python 3.11, rumur (for
`make model` only), SymbiYosys with Yices and ABC (for `make proof-occupancy` only), xvfb-run (for
`make congestion` only, whose heat map needs OpenROAD's GUI) and the IHP SG13G2 kit under `$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff` counts as
sign-off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, the model's unit tests, the four-state check, the flow through global placement with its own checks, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make synth floorplan place cts route eco gds` | the flow, stage by stage, into build/flow; eco repairs the routed database one corner a session |
| `make signoff` | the flow from a clean checkout to GDS, then the whole `signoff` run and the project's own checks |
| `make model` | the two Murphi models of the crossing protocol and the replay pipeline (rumur, outside CI) |
| `make handoff` | the flow to GDS, then `make handoff-views` of it into build/handoff |
| `make handoff-views` | GDS, LEF abstract, netlists, Liberty and SPEF at the slow, typical and fast corners, SDC, regression result and manifest from the database in FLOW_DIR (build/flow unless given) and the sign-off output in SIGNOFF_DIR |
| `make model-readback` | the Liberty model of each corner against the hand-off netlist with its SPEF, port by port, after `make handoff-views` |
| `make slack-compare` | the flow's final slack against sign-off's on the 100 worst setup and hold endpoints of each mode and corner, after a sign-off run |
| `make delay-cells` | the delay cells and hold buffers of the final netlist by inserting stage and path class |
| `make port-hold` | the worst hold slack at each signal port, one mode and corner a session, on the final database |
| `make congestion REPORT_STAGE=cts` | a global route of a stage's database and a congestion heat map of each routing layer |
| `make proof-occupancy` | the SymbiYosys attempt on the ring occupancy bound (outside CI) |
| `python3 scripts/lef_compare.py A.lef B.lef` | two LEF abstracts compared pin by pin with their obstructions, pin order aside |

The layout ECO of the forced Scheme 2 change on release 1.2's database (eco/force_scheme2/, with
signoff/peahen_cmp-force_scheme2.toml and designs/) is no longer built: its make rules (`make eco-bench`,
`eco-layout-gds`, `eco-signoff` and the rest) run at commit 53a00b8, where rtl/ still holds release 1.2.

A stage is redone only when the content of its inputs or its command changes, so a target that builds on
a stage (congestion, reports, check-floorplan, delay-cells) must be given the flow's NUM_CORES, or it rebuilds the
stages below it at another thread count. Results go to build/, which may be a link
to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, tests/ | the top-level testbench, its generated cases (tests/cases/, from tests/gen_cases.py), the four-state and scan flush benches, planted faults |
| model/ | the bit-exact reference model with its own decoder |
| formal/ | the Murphi models and the ring occupancy harness |
| constraints/ | SDC for the func and shift modes |
| flow/ | synthesis and OpenROAD scripts, per-block setup, floorplan, power grid and clock files |
| scripts/ | the project's own checks, and generators of the regression report, manifest, pin and path tables |
| signoff/ | the sign-off configuration, the locked limits, the open items, and the configuration of the forced Scheme 2 ECO of commit 53a00b8 |
| eco/force_scheme2/ | the forced Scheme 2 ECO of commit 53a00b8: patches, change list generator, layout ECO script and make rules, outside the build |
| designs/ | the design description of that ECO's patched copy |
| doc/ | specification, interface specification, integration notes and design review |
| runs/ | the table of runs and a record of each run that decided something |
