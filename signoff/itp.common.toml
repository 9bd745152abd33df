# The parts of the sign-off that every configuration shares: the macros, the
# ports' drivers and shift-mode budgets, the crossings, the inserted scan and
# the allowed unread inputs. signoff/itp.toml (the specification's 850 MHz),
# signoff/itp_1ghz.toml (the 1.0 GHz grade) and signoff/itp_1ghz_trial.toml
# (the metal-only trial) include it beside the specification's limits. The
# committed views belong to the release's layout, so the first two list them.

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# Drivers and loads, and the scan ports' budgets in shift mode (the specification's)
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# The functional ports keep their budgets in shift mode
[[timing.port]]
name = "fetch_*"
modes = ["shift"]
input_ns = [0.0, 0.53]

[[timing.port]]
name = "itlb_*"
modes = ["shift"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "redirect_*"
modes = ["shift"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each raw reset enters the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.request_q", "u_registers.acknowledge_q", "u_clk_reset_sync.stage2_q"]
reason = "APB request and acknowledge levels, and the clk domain's reset state, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.held_addr_q", "u_registers.held_write_q", "u_registers.held_wdata_q", "u_registers.held_strobe_q"]
reason = "held by pclk while the request level is high; clk reads them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_data_q", "u_registers.response_error_q"]
reason = "loaded by clk while the acknowledge is low; pclk reads them only once the synchronized acknowledge is seen"

# Scan is added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after placement"

# Inputs the logic leaves unread
[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the specification ignores the protection type and the byte offset of the word registers"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave starts a transfer in its setup phase and its handshake to clk completes it no earlier than the access phase"

[[allow]]
what = "unread_input"
names = ["l2_rsp_pte[1]", "l2_rsp_pte[9]", "l2_rsp_pte[10]", "l2_rsp_pte[11]", "l2_rsp_pte[52]", "l2_rsp_pte[53]", "l2_rsp_pte[54]", "l2_rsp_pte[55]", "l2_rsp_pte[56]", "l2_rsp_pte[57]", "l2_rsp_pte[58]", "l2_rsp_pte[59]", "l2_rsp_pte[60]", "l2_rsp_pte[61]", "l2_rsp_pte[62]"]
reason = "a walk reads only the present, U/S or executable, accessed, large-page and no-execute bits, the reserved bits and memory type, and the frame of an entry; the writable and software bits do not change a prefetch"

[[allow]]
what = "constant_output"
names = ["l2_req_addr[0]", "l2_req_addr[1]", "l2_req_addr[2]"]
reason = "page-table entries are 8 bytes, so every read address is 8-byte aligned"
