include = "signoff/peahen_cmp.limits.toml"
design = "design.json"

# a stage's database can stand in while the layout is not routed: -D stage=place
[vars]
stage = "final"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/final.gds"

# the second seeds of the reset, stop and register runs, beside the twelve runs of the design's bench
[[extra_bench]]
top = "peahen_cmp_tb"
files = ["tb/peahen_cmp_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=stops +seed=2", "+test=core_reset +seed=2", "+test=host_reset +seed=2", "+test=buf_reset +seed=2", "+test=registers +seed=2"]

# forced workload and short records behind full blocks keep one byte per core cycle
[[goal]]
figure = "bench_forced_bytes_per_1000_cycles"
min = 1000

[[goal]]
figure = "bench_short_records_bytes_per_1000_cycles"
min = 1000

# every run's worst block latency, forced blocks included
[[goal]]
figure = "bench_max_block_latency_cycles"
max = 11

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/peahen_cmp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/peahen_cmp.shift.sdc"]

# the neighbours' virtual clocks carry the periods and uncertainties of the clocks they mirror
[[timing.clock]]
name = ["vclk_host"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["vclk_buf"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["vclk_ctl"]
modes = ["func"]
period_ns = 14.5454
uncertainty_ns = [0.05, 0.40]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words at word-aligned byte addresses, so the two low address bits select nothing"

[[allow]]
what = "unread_input"
names = ["s_axil_wstrb"]
reason = "write strobes are ignored, since every write is a full word"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[3]", "s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "the widest writable field is three bits (IRQ_STATUS and IRQ_ENABLE), and a write to a count register clears it whatever its data"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "responses are OKAY or SLVERR only, so the low response bit is always 0"

# A register is found by its instance or by the net it drives. Where a pointer register
# feeds a synchronizer bit by bit, that net is named after the synchronizer's input, and
# synthesis merges a Gray pointer's top bit with the binary address's.

[[crossing]]
scheme = "synchroniser"
from = ["u_in_fifo.g_write_sync[*].u_sync.d"]
reason = "input write pointer in Gray code, clk_host to clk_core, one bit changing a step"

[[crossing]]
scheme = "synchroniser"
from = ["u_in_fifo.g_read_sync[*].u_sync.d"]
reason = "input read pointer in Gray code, clk_core to clk_host, one bit changing a step"

[[crossing]]
scheme = "synchroniser"
from = ["u_in_fifo.reopen"]
reason = "reopen flag, clk_core to clk_host, held low while the drop flag is set"

[[crossing]]
scheme = "synchroniser"
from = ["u_in_fifo.g_started_sync[*].u_sync.d"]
reason = "record-start count in two-bit Gray code, clk_host to clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_in_fifo.host_released", "u_out_fifo.buf_released"]
reason = "host and buffer sides released from the core reset, each a level that the core side samples once to realign"

[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo.g_write_sync[*].u_sync.d"]
reason = "output write pointer in Gray code, clk_core to clk_buf, one bit changing a step"

[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo.g_read_sync[*].u_sync.d"]
reason = "output committed read pointer in Gray code, clk_buf to clk_core, one bit changing a step"

[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo.buf_stop_ack"]
reason = "stop acknowledge, clk_buf to clk_ctl, for the stop interrupt"

[[crossing]]
scheme = "synchroniser"
from = ["ctrl_enable"]
reason = "enable, clk_ctl to clk_host, applied at a record boundary"

[[crossing]]
scheme = "qualified"
from = ["u_in_fifo.side"]
to = ["u_in_fifo.side_group"]
reason = "record-end side array of the input words, written on clk_host and read on clk_core only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_out_fifo.side"]
to = ["u_out_fifo.stage_code"]
reason = "side array of the output words, written on clk_core and read on clk_buf only below the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_power_n", "rst_host_n", "rst_buf_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through its own synchronizer in every domain that it reaches; the commit and advance gates sample the host and buffer resets, and the stream and register ports the core reset, through plain synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_power_n", "rst_host_n", "rst_buf_n"]
modes = ["shift"]
reason = "while shifting, scan_en holds every internal reset released, and in test mode each reset port drives its domain directly, past its synchronizer"

# the project's own checks, each planted with a fault that it must catch
[[fault]]
patch = "tests/faults/fourstate_irq_stop_no_reset.patch"
command = "scripts/fourstate.sh"
says = "fourstate: 0 passed, 1 failed"
