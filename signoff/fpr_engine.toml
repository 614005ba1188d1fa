include = "signoff/fpr_engine.limits.toml"
design = "design.json"

[files]
synth = "build/fpr_engine/1_synth.v"
odb = "build/fpr_engine/6_final.odb"
gds = "build/fpr_engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/fpr_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/fpr_engine_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

# the host reset is released on hclk like the ahb inputs
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 10.0]

# scan ports keep their shift budget in the functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# reset bypass in test mode
[[crossing]]
scheme = "other"
from = ["core_rst_n", "hresetn"]
modes = ["shift"]
reason = "scan_mode bypasses both reset synchronizers, so in shift the tester drives each reset straight to its registers, timed as an input of its own clock"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset, taken into core_clk by the two-stage u_core_reset"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_link_reset.*"]
modes = ["func"]
reason = "the host reset reaches core_clk only through the two-stage u_link_reset, which clears the core side of the host link"

[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["func"]
reason = "the AHB-Lite host releases hresetn on hclk, so at the host port registers its release is timed as recovery and removal against its input delay"

# host handshake
[[crossing]]
scheme = "synchroniser"
from = ["h_req", "c_ack", "c_ready", "c_link_ready"]
reason = "request and acknowledge toggles and the two ready levels, each through a two-flop fpr_sync at the receiving side"

[[crossing]]
scheme = "qualified"
from = ["h_addr", "h_write", "h_wdata", "c_rdata", "c_error"]
reason = "held stable while the toggles differ, so the core copies the request only when its synchronized h_req differs from c_ack, and the host port takes read data and status only once c_ack has crossed"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow, and the RTL ties scan_out low until then"
