[[mode]]
name = "func"
sdc = ["flow/constraints/fpr_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/fpr_engine_shift.sdc"]

# the kit's own Liberty, since the flow platform's copy gives A_DOUT a
# max_capacitance a thousand times too small
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_fast_1p32V_m55C.lib" }

# the host reset is released on hclk like the ahb inputs
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 10.0]

# scan ports carry no data in the functional mode and keep a small budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# reset bypass in test mode
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so in shift the core reset reaches its registers directly, held inactive by the tester while shifting"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset, taken into core_clk by the two-stage u_core_reset"

[[crossing]]
scheme = "reset"
from = ["h_up_reg"]
modes = ["func"]
reason = "the host port's link-up register, cleared by hresetn, releases the core side of the link only through the two-stage u_link_reset"

# host handshake
[[crossing]]
scheme = "synchroniser"
from = ["h_req", "c_ack", "c_ready", "c_link_ready"]
reason = "request and acknowledge toggles and the two ready levels, each through a two-flop fpr_sync at the receiving side"

[[crossing]]
scheme = "qualified"
from = ["h_addr", "h_write", "h_wdata", "c_rdata", "c_error"]
reason = "hresetn does not clear them, and the host port loads address and write bit only in an accepted address phase and write data only in the cycle that toggles h_req, so they are stable while the toggles differ and the core copies a whole issued request when its synchronized h_req differs from c_ack; the host port takes read data and status only once c_ack has crossed"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow, and the RTL ties scan_out low until then"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave tells a transfer from IDLE and BUSY by HTRANS[1] alone; NONSEQ and SEQ are served alike"
