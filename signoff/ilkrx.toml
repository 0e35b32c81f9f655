# Fafnir-ILKRX sign-off configuration
include = "signoff/ilkrx.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ilkrx/1_synth.v"
def = "build/ilkrx/final/ilkrx.def"
gds = "build/ilkrx/final/ilkrx.gds"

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
gated_by = ["u_rx_clock_mux.rate_sel_c"]
reason = "glitch-free clock switch: each source's enable is synchronized in its own clock on the falling edge and interlocked with the other source's enable, under the select register"
