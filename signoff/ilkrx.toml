# Fafnir-ILKRX sign-off configuration
include = "signoff/ilkrx.limits.toml"
design = "design.json"
patience = 6

# The flow's build folder; a trial layout is judged with -D build=FOLDER
[vars]
build = "build/ilkrx"

[files]
synth = "$build/1_synth.v"
def = "$build/final/ilkrx.def"
gds = "$build/final/ilkrx.gds"

# The block keeps half of the 3% drop budget of each rail, and the chip grid above it the other half. The locked
# limit holds the whole budget, so the share is a goal on the same figure. The block is fed only at the landing
# sites of the chip's M8 straps (its M7 pin shapes), so the M7 run between landings counts in it.
[[goal]]
figure = "ir_drop_pct"
max = 1.5

# Hand-off views, committed and rebuilt by make handoff
[[rebuilt]]
committed = "views/ilkrx.lef"
built = "build/handoff/lef/ilkrx.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/handoff/lib/*.lib"

# Modes, main first
[[mode]]
name = "func_a"
sdc = ["constraints/func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros and their simulation models
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

# Scan port budget in shift mode: 40% of the scan_clk period on each side
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement; scan_out is gated by scan_mode"

# Clock domain crossings of the functional modes
[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "core_rst_n", "apb_rst_n"]
reason = "each raw reset enters its own domain and every peer domain through a two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.u_capture.write_gray", "u_elastic_buffer.read_gray", "u_elastic_buffer.u_capture.drop_gray"]
reason = "Gray-coded pointers and drop count of the elastic buffer, one synchronizer a bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.drain"]
reason = "the core side's drain level, a single bit held for many rx cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.rx_request", "u_reset_control.core_request", "u_reset_control.apb_request", "u_reset_control.u_rx_to_core.sync_out", "u_reset_control.u_core_to_rx.sync_out", "u_reset_control.u_core_to_apb.sync_out", "u_reset_control.u_apb_to_core.sync_out"]
reason = "four-phase reset request and acknowledge levels between the domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.reg_req", "u_core_regs.reg_ack", "u_core_regs.reg_irq"]
reason = "four-phase register request and acknowledge, and the interrupt level"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.reg_addr", "u_apb_slave.reg_wdata", "u_apb_slave.reg_strb", "u_apb_slave.reg_write"]
reason = "the access is held stable from the request until the acknowledge, and the core samples it after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.reg_rdata", "u_core_regs.reg_slverr"]
reason = "read data and error are held stable from the core's acknowledge until the request falls, and the APB side samples them after the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_clock_mux.rate_sel_c", "u_rx_clock_mux.u_switch.sync_out_a", "u_rx_clock_mux.u_switch.sync_out_b"]
gated_by = ["u_rx_clock_mux.rate_sel_c", "u_reset_control.interlock_clear_c"]
reason = "glitch-free clock switch: each source's enable is synchronized in its own clock on the falling edge and interlocked with the other source's enable, under the select register; the interlock clear gates source B's two flops"

[[crossing]]
scheme = "reset"
from = ["u_reset_control.interlock_clear_c"]
reason = "asynchronous clear of source B's two interlock flops, driven only from a core register; it rises 12 core cycles after the rate select returns to A, when a running rx_clk_b has already turned those flops off and a stopped one is low, and it is released while the select still holds A, when their D inputs equal the cleared state"

# Write data bits that no register reads
[[allow]]
what = "unread_input"
names = ["apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register field lies above bit 10 (the widest, BORROW_MAX, has 11 bits), so writes of bits 11 to 31 are ignored as the interface specification states and their flops are removed"

# Coverage exclusions: code that no input reaches at this channel count
[[coverage.exclude]]
module = "burst_parser"
text = ["close1_eop ? 1'b0 : run1_packet_err"]
reason = "a burst that opens and closes inside one beat holds at most six data words, and a burst without EOP must hold a multiple of eight, so such a close always sets eop"

[[coverage.exclude]]
module = "cell_cutter"
text = ["end else if (slot[k].cell_index[1]) begin"]
reason = "a segment carries at most two operations, so a continuing run releases or closes only its cells 0 and 1 in one segment, and cell index 2 never reaches a slot"

[[coverage.exclude]]
module = "flow_control"
text = ["end else if (scan_row == LAST_SLOT) begin", "assign pass_max = (row_s3 == '0 || pass_acc < row_max) ? row_max : pass_acc;", "if (row_s3 == '0) begin", "if (row_s3 == LAST_SLOT && (pass_clean || row_s3 == '0)) begin", "if (next_slot == LAST_SLOT) begin"]
reason = "at NUM_CHAN 16 the calendar has one slot, so the one-bit slot and row registers hold only slot 0, which is also the last slot"

[[coverage.exclude]]
module = "flow_control"
text = ["if (int'(rtt_rd_chan) < NUM_CHAN) begin"]
reason = "at NUM_CHAN 16 RTT_SELECT is four bits wide, so every value it can hold names a channel"
