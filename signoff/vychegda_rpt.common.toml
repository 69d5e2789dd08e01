# The part of the sign-off configuration that follows the implementation rather than the
# specification: macros, modes, port budgets, crossings, inserted scan ports, allowed inputs and
# the power window. The design file and the layout files stay in vychegda_rpt_170.toml.

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v", "tb/models/sram_model.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.v", "tb/models/sram_model.v"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v", "tb/models/sram_model.v"]

[[mode]]
name = "func"
sdc = ["constraints/func_170.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# every input is driven by a buf_4 and every output carries 20 fF
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# scan ports and the bist status take 30% of their clock period in both modes
[[timing.port]]
name = ["scan_in*", "scan_out*", "mbist_done", "mbist_fail"]
input_pct = [0, 30]
output_pct = [0, 30]

# functional ports in shift mode, where only scan data move
[[timing.port]]
name = ["rx_data*", "tx_data*", "aud_*", "reg_*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
modes = ["func"]
reason = "each raw reset is asserted asynchronously and released through its own two-stage reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_reg_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so the tester drives every register's reset from the pin, held inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_start"]
reason = "asynchronous pin, its rising edge is taken after u_mbist.u_sync_start"

[[crossing]]
scheme = "synchroniser"
from = ["u_regif.req_level"]
reason = "request level of the register handshake, into u_regif.u_sync_req on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regif.ack_level_q", "u_regif.toggle_q", "u_csr.irq_q", "u_mbist.active_q"]
reason = "acknowledge level, clk activity toggle, interrupt and bist busy, into u_regif.u_sync_host on clk_reg"

[[crossing]]
scheme = "synchroniser"
from = ["u_resets.u_sync_clk.stage2_q"]
reason = "the released clk reset, into u_regif.u_sync_ready on clk_reg for STATUS.CLK_READY"

[[crossing]]
scheme = "qualified"
from = ["u_regif.cmd_addr", "u_regif.cmd_we", "u_regif.cmd_wdata"]
reason = "held on clk_reg while req_level is high, and loaded on clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regif.xfer_rdata_q"]
reason = "held on clk while ack_level_q is high, and loaded on clk_reg only after the synchronized acknowledge is seen twice"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flip-flops and stitches the chains, and the netlist from synthesis leaves scan_out tied low"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "register addresses are byte addresses of 32-bit words, so the two low bits are ignored"

# averaged over the workload's steady state, between two horizontal blank starts
[power]
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"
