# 2,048-tone derivative of the noise spectrum estimator, IHP SG13G2: sign-off of the flat block
include = ["signoff/nse2k.limits.toml", "signoff/nse2k_power.toml"]
design = "design_nse2k.json"

[files]
synth = "build/synth_nse2k/nse.v"
def = "build/flow_nse2k/nse2k_final.def"
gds = "build/flow_nse2k/nse2k_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nse_shift.sdc"]

# port budgets in the modes that the limits leave free
# Shift mode keeps the functional budgets against the 40 ns clocks, so that
# every port is timed there too. In functional mode the scan ports carry
# nothing and are held to a 2 ns budget against clk.
[[timing.port]]
name = "feq_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "cov_*"
modes = ["shift"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "swap_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the lockup latch are put in after the floorplan, so the RTL ties scan_out low and leaves scan_in unread"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each released through its own nse_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode takes the synchronizers out of the reset path, and the tester holds both resets inactive while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.bridge_idle", "u_apb.core_idle", "u_apb.acknowledge", "u_apb.core_accepting"]
reason = "the bridge's idle level is the request, and the core answers with its idle, acknowledge and accepting levels"

[[crossing]]
scheme = "qualified"
from = ["u_apb.address_hold", "u_apb.write_hold", "u_apb.write_data_hold", "u_apb.read_data_hold", "u_apb.error_hold"]
reason = "transfer words held steady while the request or acknowledge level crosses, and taken under its synchronized level"

# structure
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are whole 32-bit words, so the interface ignores the two byte address bits"

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "the lockup latch that hands the scan chain from the APB flops to the core flops, with its reset tied inactive"
