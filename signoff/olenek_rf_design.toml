# Olenek-RF: modes, crossings and coverage, shared by both outlines. Each outline's
# configuration names its design and includes its own supply table.

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The bank model is the kit's behavioural core, with stuck cells for the BIST fault run.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_2p_fault.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata"]
reason = "registers are word aligned, and the register map uses only the low bits of each field"

# asynchronous pins and resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.held", "u_core_reset_sync.meta", "u_core_reset_sync.g_fall.held_fall"]
reason = "core reset pin, released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.held", "u_apb_reset_sync.meta"]
reason = "APB reset pin, released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.held"]
to = ["u_cdc.u_core_reset_capture.meta", "u_cdc.u_core_reset_capture.held"]
reason = "the core reset is caught on pclk by a reset synchronizer, whose output the APB registers take only through the two-flop synchronizer u_cdc.u_core_live_sync and act on at a pclk edge"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "asynchronous start request, synchronized in the BIST controller"

# handshakes between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.config_ack", "u_cdc.config_request", "u_cdc.snap_ack", "u_cdc.snap_toggle", "u_cdc.handshake_cleared", "u_cdc.apb_active", "u_event_ctrl.core_ready", "u_event_ctrl.core_up", "u_mbist.bist_done", "u_mbist.bist_fail", "u_mbist.fail"]
reason = "toggle handshakes of the configuration and the counter snapshot, the APB side's clearing of both requests after a core reset (the core acts on no request until it has seen it), the APB reset seen from the core, and status bits that each stand alone, but for bist_done and bist_fail: those change on the same clk edge, and STATUS bit 2 rises two pclk edges after its synchronizer while bit 3 falls two edges after its own, so a read with bit 2 set shows the settled bist_fail"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.config_source"]
to = ["u_cdc.core_config"]
reason = "configuration set copied one pclk edge before the request toggles and held until the acknowledge; a copy that an APB reset may have cut is never announced"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot"]
to = ["u_apb_regs.prdata"]
reason = "counter snapshot loaded on the request and read only after the acknowledge; it has no reset, and a core reset makes it read 0 through u_apb_regs.snap_valid, which the APB side clears at a pclk edge"

# coverage
[[coverage.exclude]]
module = "olenek_mbist_ctrl"
text = ["default: begin"]
reason = "the state register holds one of five codes from reset on, so no input leads to the three unused codes of its three bits"

[[coverage.exclude]]
module = "olenek_apb_regs"
text = ["default: begin"]
reason = "the transfer state register holds one of five codes from reset on, so no input leads to the three unused codes of its three bits"
