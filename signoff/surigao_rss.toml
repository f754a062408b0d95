include = ["signoff/surigao_rss.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/surigao_rss.v"
def = "build/flow/results/asap7/surigao_rss/base/6_final.def"
gds = "build/flow/results/asap7/surigao_rss/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# the register file's view is a run-time copy whose supply straps end at its own M4 obstruction
[[macro]]
name = "fakeregfile_128x64"
lef = "build/macros/fakeregfile_128x64.lef"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# hand-off views: the committed abstract, timing models and pin order equal those that make handoff
# has just built from the final database
[[rebuilt]]
committed = "views/surigao_rss.lef"
built = "build/handoff/surigao_rss.lef"

[[rebuilt]]
committed = "views/surigao_rss_SS.lib"
built = "build/handoff/surigao_rss_SS.lib"

[[rebuilt]]
committed = "views/surigao_rss_FF.lib"
built = "build/handoff/surigao_rss_FF.lib"

[[rebuilt]]
committed = "views/surigao_rss.pins.csv"
built = "build/handoff/surigao_rss.pins.csv"

[[rebuilt]]
committed = "doc/pin_order.rst"
built = "build/handoff/pin_order.rst"

# scan is stitched after placement; the chains are flushed by the project's own shift simulation
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# the register port takes word accesses only, so the byte address, burst and protection carry nothing
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hburst", "hprot", "htrans[0]"]
reason = "word registers: haddr[1:0] is always 0 for a word, hburst and hprot do not change a register access, and htrans[1] alone tells a transfer from IDLE or BUSY"

# crossings: single bits, Gray counts and handshake toggles into two-stage synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["core.core_config.request", "core.core_config.request_taken", "core.core_counters.request_taken", "core.lanes[*].buffer.core_side.lane_flushing", "core.lanes[*].buffer.core_side.read_pointer_gray", "core.lanes[*].buffer.handshake.core_generation", "core.lanes[*].buffer.handshake.core_request", "core.lanes[*].buffer.handshake.core_run_status", "core.lanes[*].buffer.handshake.rx_acknowledge", "core.lanes[*].buffer.handshake.rx_flushing", "core.lanes[*].buffer.handshake.rx_generation", "core.lanes[*].buffer.rx_side.frame_count_gray", "core.lanes[*].buffer.rx_side.start_count_gray", "core.lanes[*].buffer.rx_side.watermark_gray", "core.lanes[*].buffer.rx_side.write_pointer_gray", "core.order.lookup.table_ready", "core.rx_config.request", "core.rx_config.request_taken", "core.rx_counters.request_taken", "core.snapshot.request", "core.table_crossing.acknowledge", "core.table_crossing.request"]
reason = "requests, acknowledges and flush states are single toggles or levels; pointers, frame counts and watermarks are Gray-coded in a source register that feeds the synchronizers directly"

# each reset pin is sampled by its own domain's two-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core.core_reset.stages.stage"]
reason = "core_rst_n is asynchronous and is synchronized in the core domain"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["core.rx_reset.stages.stage"]
reason = "rx_rst_n is asynchronous and is synchronized in the rx domain"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["core.register_reset.stages.stage"]
reason = "hresetn is asynchronous and is synchronized in the register domain"

[[crossing]]
scheme = "reset"
from = ["core.core_reset.stages.stage[1]", "core.rx_reset.stages.stage[1]"]
reason = "a lane buffer side's synchronized reset reaches the other side only through that side's synchronizer, which starts the flush handshake"

# held words: the source register is stable while its request toggle crosses, and the
# destination loads it only after its synchronizer shows the request
[[crossing]]
scheme = "qualified"
from = ["core.core_config.hold", "core.rx_config.hold"]
to = ["core.core_config.target", "core.rx_config.target"]
reason = "configuration words are held in the register domain while the request crosses, and loaded once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["core.core_counters.copy", "core.rx_counters.copy", "core.table_crossing.read_data"]
to = ["core.registers.hrdata"]
reason = "counter snapshots and table read data are held in their source domain and read by the register port only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["core.table_crossing.table_write", "core.table_crossing.table_index", "core.table_crossing.table_write_data"]
to = ["core.order.lookup.access_write", "core.order.lookup.access_index", "core.order.lookup.access_data"]
reason = "a table access is held in the register domain while its request crosses, and the ordering stage takes it once the synchronized request arrives"

# coverage runs beside the bench: register errors, handshakes, cut frames and runs of them, table
# traffic and resets, and the test modes
[[extra_bench]]
top = "coverage_rss_tb"
files = ["tb/surigao_tb_pkg.sv", "tests/bench/coverage_rss_tb.sv"]
inc = ["tests/bench"]
timescale = "1ns/1ps"
plusargs = ["+test=registers +seed=21", "+test=handshake +seed=22", "+test=cut_frames +seed=23",
            "+test=table_traffic +seed=24", "+test=table_reset +seed=25", "+test=scan +seed=26",
            "+test=cut_runs +seed=27"]

[[coverage.exclude]]
module = "ahb_regs"
text = ["default: begin"]
reason = "the state register is loaded only with the five named codes from reset on, so its other three codes never occur"

[[coverage.exclude]]
module = "bank_port"
text = ["end else if (drain) begin"]
reason = "POSTED_WRITE is 0 in the only instance, where bank_array keeps its default, so posted_valid stays 0 and the posted register is never drained"

# test modes, cut frames and bursts of them, a stalled long record, timeout order and each reset
# alone in traffic
[[extra_bench]]
top = "mutant_rss_tb"
files = ["tb/surigao_tb_pkg.sv", "tests/bench/mutant_rss_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=scan_modes +seed=1", "+test=scan_modes +seed=2", "+test=cut_frames +seed=3",
            "+test=stalled_record +seed=4", "+test=timeout_order +seed=5", "+test=cut_bursts +seed=6",
            "+test=rx_reset_alone +seed=6", "+test=core_reset_alone +seed=7", "+test=ahb_reset_alone +seed=8"]
