# Peahen-CMP

Peahen-CMP is the SLDC compression and expansion-guard engine on the write path of a tape drive
controller. It takes host records as a 32-bit AXI4-Stream on clk_host (125 MHz), compresses one byte per
clk_core cycle (137.5 MHz) with two ECMA-321 encoders in parallel, keeps for each 512-byte check block the
smaller encoded form, and sends the concatenated blocks to the buffer manager as a 32-bit AXI4-Stream on
clk_buf (100 MHz). Registers are reached over AXI4-Lite on clk_ctl, which the block divides from clk_core.
It is one flat level, `peahen_cmp`, in IHP SG13G2 with six of the kit's SRAMs and a 320-byte match window.

![floorplan of the release 1.2 layout (run 018): SRAMs, match window region and pin edges](runs/layout.png)

## Status

Release 1.2 (below) is the signed-off layout. Release 1.3 adds CTRL.FORCE_SCHEME2, which commits every
block of a record in Scheme 2, and a deeper entry queue in the expansion guard, as a functional ECO on the
release 1.2 layout. Its function passes, and its layout is routed with no start cell moved (run 025), but
it is not signed off: setup misses at the slow corner and nets_rerouted misses its bound (section
Release 1.3, functional ECO).

Release 1.2 is signed off on the specified grid: `signoff run signoff/peahen_cmp.toml --record` ends in `SIGNOFF PASS
peahen_cmp: 30 passed; not applicable: frozen, rebuilt, levels, record` on the layout of run 018, built by
the flow at commit 3c33085 from the RTL at commit 71d86c1 with the locked bench, and `--release` on it in
`SIGNOFF PASS peahen_cmp: 31 passed`, with the record check at 20 of 20. signoff/pending holds no row of peahen_cmp. The
figures are in runs/signoff.csv. Setup is met by 0.101 ns and hold by 0.021 ns, in both modes at every
corner. The project's own checks (scan flush through all 20 chains, clock insertion and skew, the
four-state run, the clock-trunk spacing, and the floorplan and scan check) pass on the same layout.

Builds of the flow repeat byte for byte: three builds of release 1.1's flow, one of them a clone with an
empty build folder, gave the same databases at every stage (runs 016 and 017), and a clone of release
1.2's flow with an empty build folder gave run 018's final database, DEF, netlist and GDS (run 018).
The step that made earlier builds differ was the placer's mirroring pass, which gave different results
from one database in different sessions (run 015). The flow's final timing agrees with sign-off's on
every endpoint compared (0.00 ps on the 100 worst setup and hold endpoints of each mode and corner, `make
slack-compare`, run 018), after two fixes: each corner's SPEF is scaled from the extraction (the fast one
had been 0.786 of nominal in place of 0.88), and every session loads its parasitics before the
constraints, which measure the clock tree for the virtual clocks.

Hold is repaired one corner a session for the ports and for the paths between clk_core and clk_ctl, and
with both corners loaded only between registers of one clock, where the corners' latencies do not mix.
After the last ECO round, the flow trims the delay cells on port paths: each is timed without it and as
each lighter delay cell, in both modes at both corners, and is taken out or made lighter where 20 ps of
hold remain (specification, Timing repair). Of run 016's 80 port-path cells, 36 were taken out and 42
made lighter; by the trim's estimate, each of the 44 that stay would leave negative hold slack without
it. The final netlist holds 548 delay cells and hold buffers (8,872 um2), against 584 in run 016 and
1,146 in run 012. The Liberty model of each corner (slow, typical and fast) has an arc for every timed
signal port, the AXI4-Lite ports and interrupts against clk_core, and `make model-readback` finds every
port of the layout within 20 ps of the netlist with its SPEF or listed with its cause (runs 018 and 019).

Open: the known weaknesses below. Two port cells (s_axil_rdata[0] and [5]) stay the heaviest delay cell,
where the next lighter one was estimated to leave 10.4 and 19.6 ps of hold slack, under the trim's 20 ps
margin (run 018). The trim covers the port paths only: the 504 delay cells between registers, at macro
pins and on the crossings keep the repair margin of 50 ps and were not timed without it.

## Release 1.3, functional ECO (open, not signed off)

The frozen design is unchanged: rtl/, constraints/, model/, tb/ and tests/cases/ are those of release 1.2,
and `make gds` from a clean clone gives run 018's final.odb (sha256 93936ee66c48...) byte for byte (runs
020, 023 and 024). Release 1.2 stays the frozen base that still builds, and its own sign-off is unchanged.
The change is three patches in eco/force_scheme2/ (RTL, model, bench), which `make eco-copy` applies to a
copy in build/force_scheme2/src, and the layout ECO `make eco-layout-gds`, a script on release 1.2's
database. It has its own sign-off configuration, `signoff/peahen_cmp-force_scheme2.toml`, with the locked
limits, a `[frozen]` table and goals on the new figures.

The ECO's layout is run 025 (RTL patch and ECO scripts of commit 5123cd8, with the default rounds; final
database after one mend session, see below), shown in runs/025_eco_cells.png. Against run 023 it clocks
new flops only from register-tree leaves at the trees' leaf depth (clk_core skew back to 0.390 ns), routes
again the nets of diodes that an antenna round moves, reads hold into start flops whose clock leaf took
new loads, and holds the queue's head entry in a register of its own (specification, sections Entry queue
and Functional ECO of release 1.3). Its final database has one open clock net (below), and its sign-off (`signoff run signoff/peahen_cmp-force_scheme2.toml --record`) fails: routing, lvs and parasitics on that net, antenna on ctrl_enable (ratio 1,100 on Metal3), frozen on one except entry (ANTENNA_54) that matches no change, and setup open at -0.127 ns; hold and the function checks pass (runs/025_eco_head_entry.rst). Release 1.3 is not signed off.

`make signoff` from a clean clone of commit c7b4a2c (run 024's scripts), with an empty build/ and HOME and
an environment of PATH, HOME, TMPDIR and the tool paths only, ran as a whole for the first time: it built
the frozen design to run 018's final.odb, signed it off (`SIGNOFF PASS peahen_cmp: 30 passed`, lock not
applicable outside the project's folder) with the project's own checks passing, then built the ECO to
run 024's final.odb byte for byte (sha256 710f310934f9..., the same as the build in the project's folder)
and ended in `SIGNOFF FAIL peahen_cmp-force_scheme2 (not signed off): 27 passed; failed: antenna; open:
slack, goals`, where antenna failed only because its pending row had nothing left under it (the row is
now removed), in 16,189 s (4 h 30 min, sharing the cores with runs 024 and 025) (run 024).

Closed:

- Function of the patched RTL (head entry included): lock, design, bench (the 12 runs of the main bench
  and the five second-seed runs of the extra bench), coverage (lines 99.4%, branches 99.3%) and mutants
  (the same five survivors as release 1.2, Known weaknesses) pass in `make eco-bench`. Figures:
  bytes_per_1000_cycles 1000, forced_bytes_per_1000_cycles 1000, short_records_bytes_per_1000_cycles
  1000, block_latency_cycles 9.
- Each new run fails on a planted fault of the RTL: the decision not forced (all five new runs), the bit
  sampled per block (force_switch), a core reset that keeps the bit and a host reset that clears it
  (force_resets, force_stops). With the queue back at 8 entries the short-record figure falls to 950, which
  the goal of 1000 fails.
- The model's unit tests pass in the patched copy, and the patched generator writes the 21 frozen case
  files byte for byte.
- The change list (`make eco-changes`) names 512 registers whose cones changed, 310 new registers, 3
  removed and 4,992 gates to copy; cells_added, cells_removed and nets_rerouted have bounds of 7,079,
  3,419 and 19,828 (specification, Functional ECO of release 1.3).
- The ECO repeats: run 024's database was built twice from empty folders, in the project's folder and in
  the clean clone, with the same final.odb byte for byte (sha256 710f310934f9...).
- Clock insertion and skew (check_clocks) pass on runs 024 and 025; run 023's failure came from a new flop
  on a macro tree's leaf and from new leaf buffers above the leaf depth.
- Antenna: no net breaks the rule on runs 024 (sign-off in the clean clone) and 025 (flow check); the
  diodes that an antenna round moves to fill have their nets routed again in a session of their own.
- The new clk_ctl to clk_core path ends at the unpacker and is timed with no exception (run 025: setup
  4.743 ns and hold 1.573 ns at the slow corner, hold 0.284 ns at the fast corner in shift, the registers
  518.7 um apart).
- The ECO's LEF abstract lists its pins in release 1.2's order (`make handoff` writes the order from the
  start database), and written so from run 024's database it is release 1.2's LEF byte for byte (sha256
  195287cf02ad..., the LEF written again from run 018's database).
- The regression report counts the stops and force_stops runs and fails below 8 of them on the final
  netlist (seen to fail with 4); run 023's hand-off passed it with 8 stops runs, 320 clk_buf stops and 320
  link drops.

Targets of release 1.3, from run 024's sign-off in the clean clone and run 025's flow reports:

| target | limit | run 024 (sign-off) | run 025 (flow) |
|---|---|---|---|
| setup slack, both modes, every corner | 0 ns at least | -0.431 ns (func, slow) | -0.127 ns (func, slow) |
| hold slack, both modes, every corner | 0 ns at least | -0.0016 ns (shift, fast) | 0.014 ns (shift, fast) |
| forced_bytes_per_1000_cycles | 1000 | 1000 | 1000 (eco-bench) |
| short_records_bytes_per_1000_cycles | 1000 | 1000 | 1000 (eco-bench) |
| block_latency_cycles | 11 at most | 9 | 9 (eco-bench) |
| start cells moved | 0 | 0 | 0 (apply step) |
| cells added, removed | 6,671 and 3,421 at most (run 024), 7,079 and 3,419 (run 025) | within | 5,577 and 2,691 at the apply step |
| nets rerouted | 18,897 (run 024), 19,828 (run 025) at most | 36,468, missed | every signal net, missed |
| clk_core skew, slow (check_clocks) | 0.5 ns at most | 0.392 ns | 0.390 ns |
| flops a scan chain | 400 at most | 400 | 400 |

Open:

- Setup: run 024 misses by 0.431 ns on the queue head's select into ``current``; run 025 holds the head
  entry in a register and its flow report misses by 0.127 ns on the byte fan-out from the unpacker to the
  match window, through a weak fan-out buffer that the ECO's repair put on a start net; the new paths
  miss by 0.019 ns. The last setup round, eco_final, could not be completed in run 025: its antenna round
  could not legalize a diode inside an exclusive region, and the sessions after that failure stopped
  (read_db crashed on the database twice, then the diode's placement failed); it is left out of the
  default rounds. signoff/pending.
- Run 025's final database has one open clock net, ``clknet_leaf_91_clk_core_regs``: the eco_shift hold
  round gave a start flop (``u_ctl_regs.expanded[5]``) a delay cell and routed every net of that flop
  again, its clock net included, which the incremental route left without wires; a mend session did not
  route it either. The project's floorplan and scan check fails on it, and sign-off's routing checks
  are expected to.
- nets_rerouted misses its bound: the detailed router did not converge with only the changed nets
  rerouted (run 022), so every signal net is routed again; signoff/pending.
- Run 025 was built through six stops and resumes with the scripts of commits 082147b to 5123cd8;
  the final scripts have not rebuilt it from an empty folder, so its repeat is not shown (run 024's is).
- Hand-off views (`make handoff`), `make model-readback` and the regression on the ECO netlist were not
  run on runs 024 or 025; the last ones are run 023's (model-readback failed there on rst_host_n, 41.5 ps
  against the 40 ps listed).
- `--release` was not run, since the ECO is not signed off.
- The registers run of the patched bench writes 0xFFFFFFFD to CTRL where the frozen run wrote all ones,
  since all ones now sets FORCE_SCHEME2; the write of all ones and its read of 3 moved to force_switch.
- Sign-off allows twelve runs per bench, so the five second-seed runs stand in an extra bench, which
  counts for coverage and mutants but not for the bench check or at a release; gatesim does not simulate
  it, so the ECO's final netlist has 4 runs of the stops test itself against release 1.2's 8.

`make ci`, the test command, passes through `.ci/run` from a fresh clone of commit 0e72878 with an empty HOME
and an empty environment but PATH (9 of 9 steps, 10 minutes 47 seconds at 8 threads), with the ECO's function
checks as its third step.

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

Figures come from the release 1.2 layout of run 018 (flow commit 3c33085, RTL 71d86c1).

| target | specification | measured | from |
|---|---|---|---|
| clock | 137.5 MHz, setup at slow (1.08 V, 125 C) with 5% OCV | met, WNS +0.101 ns | run 018 sign-off |
| hold | slow and fast, both modes | met, +0.021 ns | run 018 sign-off |
| recovery and removal | every asynchronously reset flop, both corners | met in both modes | run 018 sign-off |
| clock insertion | 2.7 ns at most | 1.473 ns (clk_core, slow) | run 018 check_clocks |
| skew | 0.5 ns clk_core, 0.6 ns others | 0.392 ns clk_core, 0.239 ns clk_host, 0.023 ns clk_buf, 0.002 ns clk_ctl (slow) | run 018 check_clocks |
| latency | 11 core cycles at most | 9 (bench figure block_latency_cycles) | run 018 bench |
| throughput | one byte per core cycle | 1000 bytes per 1000 cycles | run 018 bench |
| outline | 2:1 at 52% starting utilization | core 2,026.08 x 1,013.04 um at 51.9%, die 2,086.56 x 1,043.28 um | run 004 |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routing check passes with Metal5 as top layer; Metal5 straps and TopMetal1 stripes, held by check_floorplan | run 018 |
| static IR drop | 3% per rail | VDD 1.33 mV (0.11%), VSS 1.20 mV (0.10%), ideal supplies over the TopMetal1 pins | run 018 sign-off |
| stop and restart regression | 40 clk_buf stops and 40 host drops under 50,000 cycles, RTL and final netlist | 40 and 40 in at most 23,073 cycles, no block lost, repeated or corrupt, on RTL and on the routed netlist | run 018 |
| cells | about 31,000 | 30,149 (sign-off count), 32,965 with ABC buffers | run 018 sign-off |
| DRC and LVS | clean, no waiver | both pass (KLayout deck without density rules) | run 018 sign-off |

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

Release 1.3's netlist has 32,043 logic cells by sign-off's count at a window depth of 320, against the
estimate of about 31,000. A smaller window would come nearer, but the depth was not chosen again for this
release, since the cases, the compression figures and the layout would all change with it.

Setup margin now rests on the match window: the worst clk_core paths carry each byte from the unpacker to
all 320 compare registers (+0.101 ns), and the match loop follows from +0.220 ns (run 016).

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
