# The two-lane top with spare modules in its base layers and its scan chains ordered by clock branch
# (releases 2.2 and 2.4)
include = "signoff/fenite_ric_dual_lane.limits.toml"
name = "fenite_ric_dual_lane-spares"
design = "designs/fenite_ric_dual_lane-low_power.json"
patience = 3

[files]
synth = "build/spares/synth/fenite_ric_dual_lane.v"
def = "build/spares/results/ihp-sg13g2/fenite_ric_dual_lane/base/6_final.def"
gds = "build/spares/results/ihp-sg13g2/fenite_ric_dual_lane/base/6_final.gds"

# kit SRAMs. Their simulation model is the kit's behavioral core behind each macro's pins, with a
# stuck bit that a bench run may plant from its plusargs, so that the bench reads failing bits
# back through the self-test's registers without reaching into the design
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["dual_lane/tb/ric_tb_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["dual_lane/tb/ric_tb_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["dual_lane/tb/ric_tb_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# scan ports in the functional mode, where scan_en holds them idle
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# modes
[[mode]]
name = "func"
sdc = ["constraints/fenite_ric_dual_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fenite_ric_dual_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"

# registers are word-addressed, so the byte offset is never read
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB registers are 32-bit words; the byte offset within a word is ignored, as the interface states"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-stage reset synchronizer"

# handshake toggles and the peer resets
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.req_toggle", "u_cdc.req_ack", "u_cdc.stat_toggle", "u_cdc.stat_ack"]
gated_by = ["u_cdc.core_down", "u_cdc.apb_down"]
reason = "toggle request and acknowledge of the request and status channels; each side clears its synchronizers while the other domain is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage1", "u_pclk_reset_sync.stage1"]
reason = "each domain sees the other's local reset through a two-stage synchronizer (the peer reset)"

# payloads held stable from request to acknowledge
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.req_payload", "u_apb_regs.req_kernel", "u_apb_regs.req_bypass"]
reason = "request payload, its bypass bits and type, held from the request toggle to its acknowledge; the core takes them on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.req_ack_error"]
reason = "kernel write result, held with the acknowledge toggle; the pclk side takes it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.stat_hold"]
reason = "status snapshot, held from the status toggle to its acknowledge; the pclk side takes it on the synchronized toggle"

# memory self-test: start toggle, done and idle flags
[[crossing]]
scheme = "synchroniser"
from = ["u_bist.start_toggle", "u_bist.done", "u_bist.idle"]
gated_by = ["u_cdc.core_down", "u_cdc.apb_down"]
reason = "start request toggle to the core, done and idle flags to pclk; each side clears its synchronizers while the other domain is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_bist.any_fail", "u_bist.failed", "u_bist.first", "u_bist.fail_element", "u_bist.fail_step", "u_bist.fail_address", "*.u_bist.bits"]
reason = "self-test results, cleared when a test starts and held from its end; the pclk side reads them only while the synchronized done flag is set and busy is clear"

# A_BIST_EN changes only while the SRAM clock is low
[[allow]]
what = "latch"
names = ["*.u_bist.u_latch.u_cell"]
reason = "each SRAM's A_BIST_EN comes from a latch open while its clock is low, so the SRAM's clock selector switches only while both of its clocks are low"


# Workload power at the typical corner, release 2.1's goal kept: the spares are clocked by nothing
# and only leak, and the reordered chains change no functional path
[[goal]]
figure = "power_mw"
max = 30.0
